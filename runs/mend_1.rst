.. ---------------------------------------------------------------------------
.. mend_1.rst  slew mends after the last SRAM round, R18, S18 and S18b
.. ---------------------------------------------------------------------------

=====================================================================
Run Record: Slew Mends after the Last SRAM Round, R18, S18 and S18b
=====================================================================

1 Misses
========

Sign-off run S17 on flow run R17 (commit 5a0068a) failed the clocks check
and took the electrical check's slew miss at the twiddle table past the
figure listed for it (``runs/antenna_1.rst``).

.. table:: The two misses of S17

   ============================  ===============  =====================================================
   Pin                           S17              Cause
   ============================  ===============  =====================================================
   ``u_out_stream``              162.25 ps        The tree hangs the register on the leaf net
   ``s1_weight[9]`` clock pin    against 150 ps   ``clknet_4_0_0_u_core.u_clk_rst.u_fall_sync.clk_regs``,
                                 (typical, every  whose ``sg13g2_buf_8`` also drives six tree buffers
                                 mode)            over 976 um of wire, 553 um from the register.
   Twiddle table ``A_ADDR[6]``   0.709 ns         A ``sg13g2_buf_2`` placed at placement
                                 against          (``place26685``) drives 664 um of wire, the macro pin
                                 0.5952 ns        and the diode beside it.
                                 (slow, every
                                 mode)
   ============================  ===============  =====================================================

Both pins already had these figures on R17's last SRAM round
(``5_6_sram1.odb``), before the last hold pass. The touch stage repairs
only pins past their limits on its own input, and neither pin was past
its limit there; no stage after it repaired slew.

The flow's extraction (OpenRCX with the platform's rules, which equal the
kit's, and the tech LEF's cut resistances) was compared with sign-off's on
R17. Read with the same Liberty views and SDC, the slews at every SRAM and
pad input and every register clock pin were equal to 0.1 ps (both 0.7091
ns at ``A_ADDR[6]`` and 0.1622 ns at ``s1_weight[9]``). The probe read
R17's ``5_7_hold.odb`` with its SPEF, and sign-off's ``final.odb`` with
S17's SPEF files; it was a scratch script and is not in the tree. On the
flow's extraction, sixteen SRAM inputs lay above 0.50 ns: ``A_ADDR[6]``
and fifteen more between 0.515 and 0.595 ns (``line_mem2`` ``A_ADDR[5]``
at 0.5946 ns, 0.6 ps under the limit). No core-side pad input lay above
0.55 ns, and the next clock pins read 136.7 ps, seven registers on one
word-gate leaf net of ``u_out_stream`` lane 3.

2 The Mend Stage
================

Commit 62adfc8 adds ``flow/mend.tcl`` (settings in ``flow/mend.mk``,
target ``make mend``) between the last SRAM round and the last hold pass,
which now reads its database. It reads the last SRAM round's database
with its own extraction (capacitance times 1.12 at the slow corner, as
sign-off scales it) and mends:

* every SRAM input above 0.50 ns at the slow corner (limit 0.5952 ns) and
  every core-side pad input above 1.0 ns (limit 1.2 ns or more): where the
  driver's slew is 40% of the pin's or more, a ``sg13g2_buf_8`` beside the
  driver takes every load; otherwise a ``sg13g2_buf_4`` beside the pins
  takes them;
* every register or macro clock pin above 140 ps at the typical corner: a
  ``sg13g2_buf_8`` beside the pins takes up to eight of them.

The diodes beside the pins that move go to the new net with them, so each
SRAM and pad input keeps its diode. Only the new cells are placed; every
other cell is locked. The changed nets are routed, antennas are checked
and repaired, and the written database is extracted again and judged. The
stage stops (FLW-0409) if a mended pin is still above its bar or if any
SRAM or pad input (by the timer's own Liberty limit check) or any clock
pin (150 ps at typical) is past its limit.

With ``MEND_CHECK_ONLY=1`` the stage edits nothing and judges its input.
Run so on R17's ``5_6_sram1.odb`` (4 threads, a scratch output folder), the
check failed::

   [WARNING FLW-0407] slow slew past the limit at u_core.u_twiddle_mem.u_sram.u_macro/A_ADDR[6]
   [WARNING FLW-0408] typ clock slew u_core.u_out_stream.s1_weight\[9\]$_SDFF_PN0_/CLK: 0.162 ns past 0.150
   [INFO FLW-0410] mends: 0 driver, 0 load, 0 clock buffers, 0 diodes moved; worst clock pin 0.162 ns
   [ERROR FLW-0409] 0 mended pins above their bars and 2 pins past their limits after the mends.

3 Flow Run R18
==============

R18 is ``make signoff -j3 NUM_CORES=8`` at commit 62adfc8 in the build
folder of R17. Every stage up to the last SRAM round has the same inputs
as R17's and was not run again; the mend stage, the last hold pass, the
final database and the GDS ran (the first attempt of the mend stage
stopped on a naming fault of the script before any edit and is not part
of R18).

.. table:: R18 by stage (25 December)

   ===============  =====  ====================================================
   Stage            Ended  Figures
   ===============  =====  ====================================================
   mend             22:22  16 driver buffers (``sg13g2_buf_8``), 1 clock buffer,
                           16 diodes moved, 1 antenna diode added; router 0
                           violations, 0 antenna nets; 17 minutes
   last hold pass   22:33  hold +0.034 ns before, +0.055 ns after at fast (the
                           flow's timing), 213 delay cells, largest clock
                           arrival change 0.0053 ns
   final and GDS    22:40  picture ``oboe_vtx_routed_r18.png``
   ===============  =====  ====================================================

.. table:: The mend stage's figures on its own extraction of its output

   ==============================================  ===========  ===========
   Pin                                             Before (ns)  After (ns)
   ==============================================  ===========  ===========
   ``u_twiddle_mem`` ``A_ADDR[6]``                 0.709        0.192
   ``u_twiddle_mem`` ``A_DIN[21]``, ``[24]``,      0.522-0.555  0.089-0.097
   ``[26]``
   ``u_line_mem2.u_buf1`` ``A_ADDR[3]``, ``[5]``,  0.531-0.595  0.062-0.066
   ``[6]``
   ``u_line_mem1.u_buf1`` ``A_ADDR[6]``, ``[8]``   0.563-0.573  0.063-0.064
   ``u_coef_mem`` banks 0, 1, 3 (seven pins)       0.515-0.567  0.060-0.066
   ``s1_weight[9]`` clock pin (typical)            0.162        0.023
   Worst register clock pin (typical)              0.162        0.137
   ==============================================  ===========  ===========

On each of the sixteen data nets the driver's own slew was 0.386 to 0.527
ns, 74% of the pin's or more, so each got a buffer beside the driver. The
clock buffer stands at (2267.5, 1145.3) um, beside the register.

4 Sign-off S18 and S18b
=======================

``make signoff -j3 NUM_CORES=8`` ran the whole sign-off run S18 on R18
from 22:41 and every project script beside it, and ended at 00:08 on 26
December. It printed (paths shortened)::

   Sign-off of oboe_vtx
   PASS     flow                   build/flow/logs/ihp-sg13g2/oboe_vtx/base
   FAIL     signoff_full           build/flow/signoff/signoff_full.log
   PASS     x_check                build/flow/signoff/x_check.log
   PASS     memory_reset           build/flow/signoff/memory_reset.log
   PASS     check_scan             .../check_scan.txt
   PASS     check_floorplan_final  .../check_floorplan_final.txt
   PASS     check_top_layer_final  .../check_top_layer_final.txt
   PASS     check_kit_windows      .../check_kit_windows.txt
   PASS     check_antenna_gds      .../check_antenna_gds.txt
   FAIL     check_clocks_final     .../check_clocks_final.txt
   PASS     check_hold_final       .../check_hold_final.txt
   PASS     chain_sim              build/flow/logs/ihp-sg13g2/oboe_vtx/base/3_9_chain_sim.log
   PASS     check_shift_ir_final   .../check_shift_ir_final.txt
   PARTIAL  signoff_shift          SIGNOFF PARTIAL oboe_vtx_shift (not signed off): 2 passed; not run: ...

S18 ended::

   SIGNOFF FAIL oboe_vtx (not signed off): 27 passed; failed: rtl; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The clocks and electrical checks passed (30 of 30, 28 of 28). The rtl
check failed with the signature of S13's (``runs/route_8.rst``, section
4)::

   fail registers: 610 of 11242 registers' next states differ from the RTL: u_core.u_fft_line0.part_im[10], ...
   note: 38 registers of the RTL have no partner: u_core.u_fft_line1.part_re[0], u_core.u_fft_line1.coef_diff[0], ...

The command ran its ABC proof with a conflict limit of 100 (``&fraig -x
-C 100; &sat -a -z -C 100``, its ``rtl/abc.log.cmd``), 39 minutes after
the check started on a loaded machine. ``signoff run signoff/oboe_vtx.toml
--only rtl -j 2 --out build/s18_rtl`` on the same views at 23:44 ran it
with a limit of 3,000 and passed, 6 of 6 items in 94 s, with 28 points
left in its point list. The RTL is that of R17, whose rtl check passed
in S17, and R18's netlist adds only buffers and delay cells to R17's.

S18b is ``make signoff-full NUM_CORES=8`` on R18 alone, started at 00:09
with nothing else running, so that a whole run judges R18 with the
command's own choices.

S18b ended at 01:26::

   SIGNOFF OPEN oboe_vtx (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Its rtl check passed, 6 of 6 items in 2,156 s: an ABC proof with a
conflict limit of 100 at 00:15, then one with 3,000 (its last
``rtl/abc.log.cmd``), with 28 points left in its point list. Every figure
of S18b equals S18's but the rtl check's simulation time.

After S18b, the check_clocks row of ``signoff/pending`` took R18's
figures and the top_layer row a note of S18 and S18b; no key changed, and
the rows of S17's two misses had been removed before S18 started.

.. table:: S18 by check (S18b where it differs)

   ============  =======  =====================================================
   Check         Verdict  Figures
   ============  =======  =====================================================
   slack         PASS     func output setup +0.013 ns at ``out_data0[2]``
                          (slow; 12.772 ps against S17's 12.786 ps), hold
                          +0.055 ns (fast, every mode)
   electrical    PASS     28 of 28: no pin over its slew, load or fanout
                          limit in any mode or corner
   clocks        PASS     30 of 30: worst clock pin slew 136.66 ps at
                          ``g_lane[3].pair[19]`` (typical, every mode)
   power         PASS     80.90 mW on the full-load workload (typical)
   ir            PASS     VDD 0.378%, VSS 0.4125% (limit 1.6%)
   antenna       PASS     1 of 1 item
   mutants       PASS     28 of 30, control 16 of 20 (the survivors of S17)
   coverage      PASS     lines 98.69%, branches 98.13%
   size          PASS     67,843 cells, buffers and ties aside
   routing       OPEN     5 of 6 items, top_layer the 'tool:' row (the same
                          66 ports)
   rtl           FAIL,    S18: 5 of 6 items (last proof at a conflict limit
                 PASS     of 100); S18b: 6 of 6 items
   drc           PASS     3 of 3 items, 0 findings
   lvs           PASS     26 of 26 items, 378,838 instances
   goals         PASS     3 of 3 items
   ============  =======  =====================================================

The shift run gave 82.91 mW with 0.256% and 0.261% of drop.

.. table:: The project's scripts on R18 (S18)

   ========================  =======  ==============================================
   Script                    Verdict  Figures
   ========================  =======  ==============================================
   check_clocks              FAIL     shift group 0 skew 0.796 ns (limit 0.6 ns);
                                      groups 1 to 3 at 0.470, 0.483 and 0.446 ns;
                                      SRAM lead 1.053-1.371 ns; link_clk capture
                                      insertion 0.915-1.109 ns
   check_hold_buffers        PASS     3.95% of the cell area
   check_kit_windows         PASS     12 windows, no failing finding, no Slt
                                      finding; 154 to 425 recommendations a window
   check_antenna_gds         PASS     0 findings on the whole GDS
   chain_sim                 PASS     22,784 bits, no mismatch
   check_shift_ir            PASS     VDD 0.312%, VSS 0.377%
   ========================  =======  ==============================================

5 What Is Left
==============

* Shift group 0's skew, 0.796 ns against 0.6 ns (a row of
  ``signoff/pending``), needs the clock tree work of the Oboe-VTX Design
  Review, item G1. The mends left it unchanged.
* The routing check's top_layer item, a 'tool:' row: S18 and S18b read the
  same 66 ports with the same command, version 1.6d.
* The mend stage runs before the last hold pass, whose routing is not
  followed by another slew repair; S18 found no pin past a limit after
  it. The worst clock pins, at 136.7 ps, are under the mend stage's bar
  of 140 ps and were not touched.
* The rtl check's verdict depends on the conflict limit of the command's
  last ABC proof: 100 in S13 and S18, which failed, and 3,000 in S13b and
  S18b, which passed on the same views. S13 and S18 ran beside other
  work.
