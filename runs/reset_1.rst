.. ---------------------------------------------------------------------------
.. reset_1.rst  reset-edge mends, flow R16 and sign-off S16
.. ---------------------------------------------------------------------------

=============================================
Run Record: Reset Edges, Runs R16 and S16
=============================================

1 Faults
========

Three faults lay at the edges of a reset, against the Oboe-VTX Interface
Specification, section 8, and the rule that no port accepts a transfer
while the logic behind it is in reset. They were found on the RTL of commit
871840f and mended in commit aeb923a.

.. table:: Reset-edge faults and their mends

   =====================  ==========================================  ==========================================
   Fault                  Cause                                       Mend
   =====================  ==========================================  ==========================================
   A strobe high across   ``u_strobe_sync`` and ``strobe_previous``   Both reset high (``sync_2ff`` gains
   a release of           reset low, so a level held through the      ``RESET_VALUE``), so the strobe must be
   ``rst_n`` or the core  reset rose from 0 after the release and     sampled low after the release before a
   soft reset set         fired ``strobe_rise``                       rise counts
   ``strobe_realign``
   A ring frame high      ``rst_n`` left the decoder in the state of  ``frame_armed`` holds the decoder idle
   across ``rst_n`` was   a frame about to start, so the next edge    until ``ring_frame`` has been sampled low
   decoded as a frame     with ``ring_frame`` high was edge 0         after the reset
   A falling ``rst_n``    The registers behind the coefficient        Those registers are cleared at a clock
   could cut or corrupt   banks' and twiddle table's enables, write   edge from the synchronized reset, and the
   a kept row             enables, addresses and data were cleared    table's core-reset gate reads a
                          asynchronously, so the pins moved inside a  registered copy of the reset
                          cycle
   =====================  ==========================================  ==========================================

The third mend touches ``precoder`` (``rd_en``, ``rd_addr``),
``coef_update`` (``hold_valid``), ``fft_seq`` (``eng_tw_en``,
``eng_tw_addr``), ``regs`` (``tw_req``, ``tw_we``, ``tw_addr``,
``tw_wdata``) and ``twiddle_mem`` (``ring_busy``, ``core_running``). A
twiddle request still pending at a reset keeps ``config_clk`` running, so
its synchronous clear takes effect. A request made just before the reset
can still complete its access at the next edge, with its own address and
data, which is a whole write and not a corrupted one. The line buffers are
left as they were, since their contents are dropped by the valid bits at
every reset and never streamed again (Interface Specification, section 8).

Every synchronizer of the RTL was read for the same hazard. The others
carry toggles or reset releases whose two sides reset together, so a level
held across a reset is never an event. The link has no frame signal of its
own. A coefficient run opens only on a header word, so a run cut by a reset
is not taken up again, while the point words of a burst in progress at a
release open the first symbol's burst, as the Interface Specification,
section 3.2, defines. Such a burst is incomplete and is abandoned at symbol
cycle 7,120. That case is listed here and was not changed.

2 Checks
========

The testbench gained four phases at the end of existing runs, and the
project gained a structural check, because a zero-delay simulation cannot
show the third fault.

.. table:: New checks, on the RTL before and after the mend

   ==========================  ===========  ==============================  ==============================
   Check                       Where        871840f                         aeb923a
   ==========================  ===========  ==============================  ==============================
   Strobe rises just after     reset_chip,  STATUS 0x8, passes              STATUS 0x8, passes
   the release                 reset_core
   Strobe held across          reset_chip   STATUS 0x8, fails               STATUS 0, passes
   ``rst_n``
   Strobe held across the      reset_core   STATUS 0x8, fails               STATUS 0, passes
   core soft reset
   Ring frame held across      ring         CONTROL 3, GAIN 0xFFFF, clocks  CONTROL 0, GAIN 0x1000, clocks
   ``rst_n``                                stopped, fails                  run, passes
   ``check_memory_reset.py``   make         21 drivers with an              0 drivers, passes
                               signoff, CI  asynchronous clear, fails
   ==========================  ===========  ==============================  ==============================

``scripts/check_memory_reset.py`` elaborates the core with Yosys in the
functional mode (``test_mode`` and ``scan_en`` tied low), follows every
data, address, enable and mask pin of the four coefficient banks and the
twiddle table back through the combinational logic, and fails on a
register with an asynchronous clear, set or load, or on an input port. On
871840f it lists ``rd_en``, ``rd_addr`` and ``hold_valid`` at each bank and
nine drivers at the table, ``rst_core_n`` among them. A strobe check that
rises in the first cycles after a release was also tried against an RTL
copy that ignores strobes early in a symbol, and it failed there as it
should.

The mutant check on aeb923a (``--only mutants``, 4 threads) caught 27 of
30 and 16 of 20. Its new survivor 6 (``twiddle_mem.sv`` line 49,
``ring_skip`` stuck at 0) leaves a TWIDDLE request made inside a core soft
reset unacknowledged, which stalls the ring. A fifth phase at the end of
reset_core (commit f7930b6) reads and writes a TWIDDLE row inside the soft
reset, reads ID, then releases and reads the row's configured value. A
hand-applied copy of the mutant fails it.

3 Flow Run R16
==============

R16 is ``make signoff-flow NUM_CORES=8`` in a fresh clone of commit aeb923a
with an empty build folder, started at 15:14 and finished with the final
netlist at 18:08. The same checkout was then brought to commit 47b3515,
which changes no input of any flow stage (only the testbench, the
documents, ``signoff/pending`` and the memory check), and ``make signoff
-j2 NUM_CORES=8`` there found every stage current and ran the whole
sign-off run S16 and the project's scripts on R16's final database.

.. table:: R16 by stage

   ===============  =====  ====================================================
   Stage            Ended  Figures
   ===============  =====  ====================================================
   synthesis        15:15  67,843 cells, 11,231 flip-flops, 1.0770 mm2
   placement        15:20  54.66% over the L at global placement
   clock tree       15:28  common latency 4.856 ns, 1,393 balance cells
   global route     15:35  11.65% usage, 0 overflow
   detailed route   15:59  0 violations
   group trim       16:17  group 0 stays at 0.753 ns after two rounds
   SRAM lead trim   16:42  0.723-1.357 ns, then 0.845-1.364 ns
   ECO              17:05  hold buffers 3.54% of cell area
   touch            17:39  hold +0.055 ns at fast by the flow's timing
   last SRAM round  17:49  0.938-1.386 ns, 466 delay cells
   last hold pass   18:01  hold -0.013 to +0.064 ns at fast
   final and GDS    18:08  850,310 of 1,129,606 filler cells taken out
   ===============  =====  ====================================================

The flow took 2 hours 54 minutes to the final netlist. The picture
``oboe_vtx_routed_r16.png`` is R16's final database.

4 Sign-off S16
==============

``make signoff -j2 NUM_CORES=8`` started at 18:13 and ended at 19:38. It
printed the lines below (paths shortened).

::

   Sign-off of oboe_vtx
   PASS     flow                   build/flow/logs/ihp-sg13g2/oboe_vtx/base
   FAIL     signoff_full           build/flow/signoff/signoff_full.log
   PASS     x_check                build/flow/signoff/x_check.log
   PASS     memory_reset           build/flow/signoff/memory_reset.log
   PASS     check_scan             .../check_scan.txt
   PASS     check_floorplan_final  .../check_floorplan_final.txt
   PASS     check_top_layer_final  .../check_top_layer_final.txt
   FAIL     check_clocks_final     .../check_clocks_final.txt
   PASS     check_hold_final       .../check_hold_final.txt
   PASS     chain_sim              build/flow/logs/ihp-sg13g2/oboe_vtx/base/3_9_chain_sim.log
   PASS     check_shift_ir_final   .../check_shift_ir_final.txt
   PARTIAL  signoff_shift          SIGNOFF PARTIAL oboe_vtx_shift (not signed off): 2 passed; not run: ...

The whole run S16 ended::

   SIGNOFF FAIL oboe_vtx (not signed off): 25 passed; failed: electrical, goals; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

.. table:: S16 by check

   ============  =======  =====================================================
   Check         Verdict  Figures
   ============  =======  =====================================================
   bench         PASS     17 of 17 items, the runs 40 s in all
   slack         PASS     func output setup +0.125 ns (slow), hold +0.064 ns
                          (fast, func and capture), shift hold +0.079 ns
   electrical    FAIL     25 of 28: twiddle ``A_DIN[9]`` slew 0.645 ns against
                          0.595 ns at slow in func, shift and capture
   clocks        PASS     clock-pin slew at most 128.9 ps at typical
   power         PASS     82.62 mW on the full-load workload (typical); clock
                          21.6, sequential 17.8, macros 24.0, pads 12.3
   ir            PASS     VDD 0.377%, VSS 0.392% (limit 1.6%)
   mutants       PASS     28 of 30, control 16 of 20
   coverage      PASS     lines 98.69%, branches 98.13%
   routing       OPEN     5 of 6 items, top_layer the 'tool:' row
   drc           PASS     0 findings
   lvs           PASS     26 of 26 items
   goals         FAIL     4,000 symbols/s, die 16,688,945 um2, power 82.616 mW
                          all pass; the power goal's pending row had nothing
                          under it
   ============  =======  =====================================================

Every other check passed, and lock read N/A because the clone lay outside
the project's folder (it passes there, and in CI). The shift run gave 83.51
mW with 0.251% and 0.247% of drop. After S16 the power goal's row was
removed from ``signoff/pending``, and rows were added for the slew miss and
for the two ``check_clocks`` misses. A run of the electrical check alone on
R16 with that list (S16e, ``--only electrical``) ends ``OPEN``.

.. table:: check_clocks on R16 (slow corner, final extraction)

   ===========================  ===========  ==================================
   Figure                       Limit        R16
   ===========================  ===========  ==================================
   Shift group skew             0.6 ns       0.800, 0.558, 0.535, 0.566 ns
   SRAM clock lead              1.0-1.4 ns   0.937-1.392 ns, six macros under
                                             1.0 ns
   link_clk capture insertion   1.5 ns       0.915-1.114 ns
   ===========================  ===========  ==================================

Group 0's window runs from three link FIFO storage registers at 2.717 ns,
below the link clock mux, to line buffer 0's read registers and the
precoder's result registers at 3.517 ns. The group trim stopped at 0.753
ns after both rounds, since below the mux it may delay only the mux's group
input. The six SRAM leads under 1.0 ns are each set by one facing register
(``pc_point2`` behind the precoder's sum gate for line buffers 2,
line buffer 3's read registers, ``rd_addr`` for bank 2, ``tw_wdata`` for
the twiddle table). The link_clk capture insertion, 1.496 ns in release
1.0, has 0.39 ns of room on the new tree.

5 Not Done
==========

- No ECO was run for the ``A_DIN[9]`` slew, and no flow change for the
  group 0 skew or the SRAM lead. Each is a row of ``signoff/pending``.
- The link's burst in progress at a reset release is left as the Interface
  Specification defines it (section 1).
- ``make handoff`` was not run on R16, since R16 is not a release.
- Mutant 98 (the operand gate's enable) still survives, as it changes
  only power.
