.. ---------------------------------------------------------------------------
.. test.rst  scan chains, test pins and test-mode results
.. ---------------------------------------------------------------------------

================================
Oboe-VTX Test and Scan Datasheet
================================

1 Design
========

Oboe-VTX is tested through eight scan chains that hold 11,151 of its 11,153
flip-flops. Every flip-flop is a scan cell of the kit
(``sg13g2_sdfrbpq_1`` or ``sg13g2_sdfrbpq_2``). The chains are split over four shift groups, two
chains to a group, and each group is clocked from the ``clk`` pad through
its own latch-based clock gate. The two flip-flops of the shift slot counter
(``u_clk_rst.slot[1:0]``) are left off the chains, because they run on the
ungated ``clk`` and pick the group that each shift pulse reaches. They are
cleared by every ``clk`` pulse with scan_en low, so their state is known in
every pattern.

In test mode the chains take their inputs on ``link_data[7:0]`` and drive
``out_data0[3:0]`` and ``out_data1[3:0]`` through the test multiplexers of
the top level. Each scan input reaches its chain head through an AND gate
with ``test_mode``, so the link pins drive no scan input in functional
mode. The group clocks replace ``link_clk``, ``ring_clk`` and the sample
clock, so the tester drives only ``clk``. The memories are disabled in test
mode (``A_MEN`` low) and are not tested by scan. The reset synchronizers are
bypassed, so ``rst_n`` acts on the flip-flops directly.

Instance names in this datasheet are given below ``u_core``. The figures
come from the release run of 1.0, ``make signoff -j2`` at commit 40b7c74
from a clean checkout and an empty build folder: the flow run R14, its
whole sign-off run S15, the shift-mode power and drop run on R14, and the
project's check scripts and chain simulation on R14's final database and
netlist.

2 Test Pins
===========

The pins take the levels below in each mode. The modes are those of the
Oboe-VTX Specification, section 5.

===========================  ======================  ==========================  ==========================
Pin                          func                    shift                       capture
===========================  ======================  ==========================  ==========================
``test_mode``                0                       1                           1
``scan_en``                  0                       1                           0
``rst_n``                    Functional reset        1 (a low level clears       1, or 0 to clear every
                                                     every flip-flop with a      flip-flop with a reset
                                                     reset)
``clk``                      88.32 MHz core clock    100 MHz, 5 ns high, each    One pulse 5 ns high in a
                                                     group takes every fourth    40 ns cycle, to all four
                                                     pulse (25 MHz)              groups
``link_data[7:0]``           Link data               Scan inputs of chains 0     No effect
                                                     to 7
``out_data0[3:0]``,          Output buses            Scan outputs of chains 0    Last flip-flop of each
``out_data1[3:0]``                                   to 7                        chain
``link_clk``, ``ring_clk``   Functional clocks       No effect, held low         No effect, held low
``link_data[23:8]``,         Link word               No effect, held low         No effect, held low
``link_ctl[1:0]``
``sym_strobe``,              Functional inputs       No effect, held low         Captured by the strobe
``ring_frame``, ``ring_in``                                                      synchronizer and the ring
                                                                                 interface
Other outputs                Functional outputs      Follow the chain contents   Follow the captured state
===========================  ======================  ==========================  ==========================

"No effect" means that the pin reaches no flip-flop in that mode. In shift
every D input is deselected, and in test mode the link capture registers
keep their value, so the link pins reach no register in capture. The chain
simulation holds these pins low, and the levels given for them are its
levels. The outputs other than the scan outputs keep their functional
drivers. Their values follow the flip-flops that feed them, and no
simulation compares them.

3 Shift Clocks and Pin Timing
=============================

3.1 Shift
---------

In shift, counting the first ``clk`` pulse after scan_en rises as pulse 0,
pulse 4i+g reaches group g. The shift constraints create one clock per group on its gate output
and place it in a 40 ns cycle whose time 0 is the rising edge of a group 0
pulse. The specification's test-mode timing is 0 to 10 ns of input and
output delay at every pin, with a board driver of the strength of
``sg13g2_buf_4`` and a 10 pF load. An input changes from the falling edge of
its group's pulse to 10 ns after it. An output bit is valid from 10 ns
before the group's next rising edge until that edge. The next table gives
these windows in the 40 ns cycle. Times above 40 ns fall in the next cycle.

=====  ======  ==============  ===========  ============  ===============  ================
Group  Chains  Shift clock     Rises (ns)   Falls (ns)    Inputs change    Outputs strobed
                                                          (ns)             (ns)
=====  ======  ==============  ===========  ============  ===============  ================
0      0, 1    ``shift_clk0``  0            5             5 to 15          30 to 40
1      2, 3    ``shift_clk1``  10           15            15 to 25         40 to 50
2      4, 5    ``shift_clk2``  20           25            25 to 35         50 to 60
3      6, 7    ``shift_clk3``  30           35            35 to 45         60 to 70
=====  ======  ==============  ===========  ============  ===============  ================

The other pins are timed on the group that they serve. ``link_data[23:8]``,
``link_ctl[1:0]`` and ``sym_strobe`` are timed on ``shift_clk0``,
``out_clk0``, ``out_clk1`` and ``out_data0[13:4]`` and ``out_data1[13:4]``
on ``shift_clk2``, and ``ring_frame``, ``ring_in`` and ``ring_out`` on
``shift_clk3``.

3.2 Capture
-----------

In capture every port is timed on ``clk`` with a period of 40 ns and a pulse
5 ns high, ``rst_n`` and ``sym_strobe`` included. Inputs change 0 to 10 ns
after the falling edge of the pulse (5 to 15 ns), and outputs are valid from
30 ns until the next rising edge.

3.3 Between Modes
-----------------

scan_en is a constant in the constraints of each mode, so its change is
not timed. It must change while ``clk`` is low. The group gates are latch
based, so all four group clocks are low then and no group sees an edge. At
a rising edge the slot counter could take the change a pulse early, and the
bench therefore raises scan_en at a falling edge. The time from the last
shift pulse to the capture pulse, and from the capture pulse to the next
shift pulse, is not timed by either mode. The capture constraints time each
pulse in a 40 ns cycle, so a tester that leaves 40 ns on both sides of the
capture pulse stays within timed conditions. ``rst_n`` changes only in
capture, where it is timed as an input.

3.4 Measured Pin Timing
-----------------------

S15 on R14 timed the scan pins against these windows. The worst slack at
each is listed below.

=======  ======  ==============  ==============  ==============  ==============
Mode     Corner  Scan-in setup   Scan-in hold    Scan-out setup  Scan-out hold
                 (ns)            (ns)            (ns)            (ns)
=======  ======  ==============  ==============  ==============  ==============
shift    slow    +22.705         +2.806          +19.120         +7.319
shift    fast    +24.816         +1.131          +24.840         +2.925
capture  slow    +24.330         +0.970          +17.918         +8.360
capture  fast    +25.533         +0.360          +24.335         +3.364
=======  ======  ==============  ==============  ==============  ==============

The scan-in hold is worst at ``link_data[5]`` into the head of chain 5
(``u_out_ddr.fall_half[16]``, a falling-edge flip-flop), and the scan-out
hold at ``out_data0[2]``. In capture, ``rst_n`` meets removal by +0.631 ns
at the slow and +0.200 ns at the fast corner, at
``u_link_rx.second_ctl[1]``.

4 Chains
========

4.1 Chain Map
-------------

The chains on R14's final database are listed below. Position 1 is the head
beside the scan input, and the last position drives the scan output.

=====  =====  =================  =================  ======  ==================  =====================================  =================================
Chain  Group  Scan in            Scan out           Length  Clock, rises (ns)   First flip-flop (position 1)           Last flip-flop
=====  =====  =================  =================  ======  ==================  =====================================  =================================
0      0      ``link_data[0]``   ``out_data0[0]``   1,394   ``shift_clk0``, 0   ``u_fft_line0.bank[2]``                ``u_out_stream.sample0[0]``
1      0      ``link_data[1]``   ``out_data0[1]``   1,394   ``shift_clk0``, 0   ``u_link_rx.second_data[6]``           ``u_sym_timer.u_strobe_sync.q``
2      1      ``link_data[2]``   ``out_data0[2]``   1,394   ``shift_clk1``, 10  ``u_fft_line1.operand[3]``             ``u_out_stream.sample1[0]``
3      1      ``link_data[3]``   ``out_data0[3]``   1,394   ``shift_clk1``, 10  ``u_precoder.s0_slot[9]``              ``u_fft_line1.part_im[54]``
4      2      ``link_data[4]``   ``out_data1[0]``   1,394   ``shift_clk2``, 20  ``u_out_ddr.fall_half[3]``             ``u_out_ddr.rise_half[2]``
5      2      ``link_data[5]``   ``out_data1[1]``   1,393   ``shift_clk2``, 20  ``u_out_ddr.fall_half[16]``            ``u_fft_seq.rot_c[11]``
6      3      ``link_data[6]``   ``out_data1[2]``   1,394   ``shift_clk3``, 30  ``u_out_stream.s2_low[15]``            ``u_out_stream.sample3[1]``
7      3      ``link_data[7]``   ``out_data1[3]``   1,394   ``shift_clk3``, 30  ``u_coef_mem.u_bank3.rdata[0]``        ``u_fft_line3.rot_im[1]``
=====  =====  =================  =================  ======  ==================  =====================================  =================================

No chain inverts its data between the scan input and any flip-flop, and
every flip-flop of a chain is clocked by that chain's group.

4.2 Falling-Edge Flip-Flops
---------------------------

Falling-edge flip-flops stand at the head of their chain. They shift on the
falling edge of their group's pulse, after the rising-edge flip-flops of the
same chain have taken their bits, so each pulse moves every bit of the chain
by one place. The next table lists them.

=====  =========  ==============================================================================
Chain  Positions  Flip-flops
=====  =========  ==============================================================================
1      1 to 26    The link capture registers of the falling edge, ``u_link_rx.second_data[23:0]``
                  and ``u_link_rx.second_ctl[1:0]``
4      1 to 19    The 15 flip-flops ``u_out_ddr.fall_half[0]`` to ``[13]`` and ``[15]``, then
                  ``u_clk_rst.forward_fall``, ``u_clk_rst.sample_fall`` and the two stages of
                  ``u_clk_rst.u_fall_sync``
5      1 to 13    ``u_out_ddr.fall_half[14]`` and ``[16]`` to ``[27]``
=====  =========  ==============================================================================

The other five chains hold rising-edge flip-flops only. Group 0 therefore
holds 26 falling-edge flip-flops and group 2 holds 32, as the shift skew
check counts them.

4.3 Membership File
-------------------

Each chain's flip-flops in shift order are listed in ``doc/scan_chains.csv``,
one row per flip-flop with its chain, group, position, clock edge,
inversion, cell and instance name. The file is generated by
``scripts/scan_chains.py``, which traces every chain from its scan-input
pad to its scan-output multiplexer in a database and fails on a missing
database, a pad or multiplexer not found, or a chain that branches or ends
on the wrong pin, and on a flip-flop whose clock reaches no group gate. The
file in the repository was generated from R14's final database (sha256
12798f19..., the database that S15 read) with::

   openroad -no_init -exit -python scripts/scan_chains.py \
     build/flow/results/ihp-sg13g2/oboe_vtx/base/6_final.odb doc/scan_chains.csv

The order on the final database is the same as in the scan step's report
of the placed database.

5 Patterns
==========

5.1 Group Order
---------------

The slot counter is cleared while ``rst_n`` is low and on every ``clk``
rising edge with scan_en low. After a reset, and after every capture pulse,
the first shift pulse therefore reaches group 0, and the groups follow in
the order 0, 1, 2, 3, 0 from there, whatever came before.

5.2 Load, Capture and Unload
----------------------------

A load takes 1,394 pulses per group, which is 4 x 1,394 = 5,576 ``clk``
pulses. The k-th bit shifted into a chain of length L (k from 1 to L) ends
at position L - k + 1. Chain 5 is one flip-flop shorter than the others,
so the first of its 1,394 bits leaves at its scan output, and the tester
puts one unused bit ahead of its data. The pattern holds scan_en high for
a multiple of four pulses.

After the capture pulse the last flip-flop of each chain already drives the
scan output. The first bit of the response is strobed before the group's
first shift pulse, and each further pulse of the group brings the next
position to the pin. The unload of one pattern and the load of the next
share the same pulses.

5.3 Chain Simulation
--------------------

``scripts/chain_sim.sh`` runs ``tests/scan/chain_tb.sv`` on a netlist with
cell models made from the kit's Liberty, without delays, and with ``clk`` at
10 ns and 5 ns high. It compares every unloaded bit of known value against a
model of the chains, and checks that each pulse reaches exactly the expected groups and that
every group clock is low while ``clk`` is low. Its sequence is given below,
with L the longest chain (1,394).

========  ========  =========================  ================================================
Step      scan_en   clk pulses                 Action
========  ========  =========================  ================================================
Reset     0         5                          ``rst_n`` low for four pulses, released while
                                               ``clk`` is low, then one pulse
Flush     1         8L + 2 = 11,154            Random data through every chain for twice its
                                               length, compared once the chain is full. The two
                                               extra pulses leave the slot counter at group 2.
Capture   0         1                          All groups clocked once, slot counter cleared
Load      1         4L = 5,576                 New random data in, captured bits out (not
                                               compared, since no expected response exists)
Unload    1         4L = 5,576                 Loaded bits out and compared
Activity  1         200                        Random shifting, dumped for the shift drop check
Capture   0         1                          Closing pulse
========  ========  =========================  ================================================

On R14's final netlist the run ended after 225 us of simulated time
with::

   CHAIN SIM PASS: 22506 shift pulses, 22710 bits compared

Chains 0 to 3 compared 2,839 bits each, chains 4, 6 and 7 compared 2,838
and chain 5 compared 2,840, all without a mismatch. The bench's own
shift_power run on the same netlist, the workload of the shift-mode power
run, found every chain returning its scan-input bits after exactly its
length (1,394 pulses, 1,393 for chain 5).

6 Results
=========

6.1 Timing
----------

Sign-off times every mode at each corner with extracted parasitics, 5% OCV
and 0.05 ns of hold and 0.34 ns of setup uncertainty. The worst hold slack
of S15 on R14 (commit 40b7c74) is given below. The typical corner lies
between the two and is left out.

=======  ======  =========  =======================================  ===========================================
Mode     Corner  Hold (ns)  Startpoint                               Endpoint
=======  ======  =========  =======================================  ===========================================
func     slow    +0.140     ``u_line_mem2.u_buf0.rdata[20]``         ``u_out_stream.g_lane[2].tail[6][1]`` (SCD)
func     fast    +0.037     ``u_fft_line1.bank[248]``                ``u_line_mem1.u_buf0.rdata[23]`` (SCD)
shift    slow    +0.140     ``u_line_mem2.u_buf0.rdata[20]``         ``u_out_stream.g_lane[2].tail[6][1]`` (SCD)
shift    fast    +0.037     ``u_fft_line1.bank[248]``                ``u_line_mem1.u_buf0.rdata[23]`` (SCD)
capture  slow    +0.140     ``u_line_mem2.u_buf0.rdata[20]``         ``u_out_stream.g_lane[2].tail[6][1]`` (SCD)
capture  fast    +0.037     ``u_fft_line1.bank[248]``                ``u_line_mem1.u_buf0.rdata[23]`` (SCD)
=======  ======  =========  =======================================  ===========================================

Every worst hold path ends at a scan input (SCD). The cell's hold check at
SCD has no scan-enable condition, so the scan hops are timed in func and
capture too, and the same paths lead all three modes. At the fast corner it
is a hop into a facing flip-flop of a line buffer, whose clock the last SRAM
lead round delayed (Oboe-VTX Integration Notes, section 10).

The worst setup slack of the same run at the slow corner is given below.

=======  ==========  ========================================  ======================================
Mode     Setup (ns)  Startpoint                                Endpoint
=======  ==========  ========================================  ======================================
func     +0.180      ``u_clk_rst.u_core_sync.q``               ``u_out_stream.sample3[8]`` (recovery)
shift    +2.687      ``u_out_ddr.rise_half[15]``               ``u_out_ddr.fall_half[15]`` (D)
capture  +2.687      ``u_out_ddr.rise_half[15]``               ``u_out_ddr.fall_half[15]`` (D)
=======  ==========  ========================================  ======================================

The shift path is a functional D path, which the timer checks in shift
because the scan flip-flop's setup check has no scan-enable condition. It
runs from the rising to the falling edge of ``shift_clk2``, 5 ns.

6.2 Hold Buffers
----------------

``scripts/check_hold_buffers.py`` on R14's final database counted the cells
below. Every hold buffer is a ``sg13g2_dlygate4sd3_1``.
The limit is below 10% of the standard-cell area.

=========================================  ========  ===========  =======
Cells                                      Count     Area (um2)   Share
=========================================  ========  ===========  =======
Inserted by hold repair (named hold*)      2,020     32,986       2.00%
Other delay cells off the clock tree       52        849          0.05%
Hold buffers                               2,072     33,835       2.06%
Clock tree delay cells, not counted        1,424     22,368       1.36%
Standard cells, fill and decap aside       103,048   1,645,672    100%
=========================================  ========  ===========  =======

6.3 Shift Group Skew
--------------------

``scripts/check_clocks.tcl`` on R14's final database and parasitics
measured the clock arrival at the flip-flops of each group below
its gate, at the slow corner without derates. The limit is 0.6 ns.

=====  ==========  ============  ============  ============  ==========
Group  Flip-flops  Falling-edge  Earliest      Latest        Skew (ns)
                   flip-flops    (ns)          (ns)
=====  ==========  ============  ============  ============  ==========
0      2,788       26            2.857         3.308         0.451
1      2,788       0             2.728         3.288         0.560
2      2,787       32            2.990         3.454         0.465
3      2,788       0             2.672         3.220         0.548
=====  ==========  ============  ============  ============  ==========

6.4 Static Drop
---------------

The specification's drop limit is 2% per rail at 1.25 times the power of
each mode's workload, which is 1.6% at the simulated power. The functional
figure is S15's, on the full-load workload. The shift figure is that of
the shift-mode power and drop run on R14, on the bench's shift_power run
(a window of 1,024 pulses from 61,535 to 71,775 ns after every chain is
full of random data). Both runs are at commit 40b7c74, and both leave the
pads' own power out of the drop. The column at 1.25 times the power is the
measured drop scaled by 1.25. The power and the drop rest on the typical
corner only, so these figures are estimates.

=====  ====  ==========  ==========  ========  ======  ========  =======
Mode   Rail  Power (mW)  Grid (mW)   Drop      Drop    x 1.25    Limit
                                     (mV)      (%)     (%)       (%)
=====  ====  ==========  ==========  ========  ======  ========  =======
func   VDD   137.20      124.87      7.61      0.634   0.793     2.0
func   VSS   137.20      124.87      7.54      0.629   0.786     2.0
shift  VDD   89.65       58.48       3.33      0.277   0.347     2.0
shift  VSS   89.65       58.48       3.37      0.281   0.351     2.0
=====  ====  ==========  ==========  ========  ======  ========  =======

The grid column is the power less the pads' share (12.33 mW in func,
31.16 mW in shift). In func the worst VDD drop lies at a clock buffer below group
1's gate (``clkbuf_0_u_core.u_clk_rst.u_group_gate1.gclk_regs``, at 1634.64,
1704.27 um), and in shift at a clock buffer below group 3's gate
(``clkbuf_6_49__f_u_core.u_clk_rst.u_group_gate3.gclk_regs``, at 2151.6,
1531.41 um). In both modes the worst VSS drop lies at a clock buffer of
``u_fall_sync`` (``clkbuf_1_1_1_u_core.u_clk_rst.u_fall_sync.clk_regs``, at
2151.6, 1466.25 um).

``scripts/shift_ir.tcl``, the project's stand-in for the shift drop, ran on
R14's final database with the chain simulation's activity dump of 2,010 ns
(200 shift pulses and the closing capture). It found 90.839 mW, 59.425 mW
of it without the pads, and a drop of 0.425% on VDD and 0.459% on VSS
(0.531% and 0.574% at 1.25 times). The script feeds each rail where its top
wires reach into the six core supply pads, while sign-off feeds each rail
at six points of its configuration, and the script's window is shorter.

The sign-off runs write the voltage of every supply pin as a table only.
``make drop-maps`` draws each table with ``scripts/drop_map.py`` in 10 um
cells over the die, each cell at the worst drop of the pins inside it, from
dark blue (none) to red (the rail's worst), with grey where no pin lies. The
macros and the rows emptied of filler cells show grey. The maps below were
drawn from S15's tables and those of the shift run on R14, at commit
fd26d47.

.. image:: ../runs/drop_func_VDD.png
   :width: 320
   :alt: VDD drop in func, S15 on R14 (red 7.61 mV)

.. image:: ../runs/drop_shift_VDD.png
   :width: 320
   :alt: VDD drop in shift, shift run on R14 (red 3.33 mV)

The VSS maps are ``runs/drop_func_VSS.png`` and ``runs/drop_shift_VSS.png``.
The scale of each map runs to its own worst drop, so the func map's red is
7.61 mV and the shift map's 3.33 mV.

7 Not Covered
=============

The following are not defined or were not run:

* No test pattern set and no fault coverage figure exist, and the
  specification sets no coverage target for scan.
* The chain simulation does not compare the captured response, since no
  expected value exists for it, and it runs without cell delays.
* The spacing of the capture pulse from the shift pulses around it is not
  timed by either mode (section 3.3).
* The outputs other than the scan outputs are not compared in test mode.
* Test-mode power and drop rest on the typical corner only.
