.. ---------------------------------------------------------------------------
.. route_3.rst  rebuild on the test-mode RTL change, with the post-route ECO
.. ---------------------------------------------------------------------------

=====================================================
Run Record: Third Chip, Test-mode Pins and Hold ECO
=====================================================

1 Runs
======

Run R3 is ``make gds`` from synthesis to the sealed GDS, on eight threads,
with the RTL of commit 412a4d1 and the flow of commit 3124da6, except the
ECO stage, which ran as committed in b764f23. The RTL change holds the link
capture registers in test mode, for the capture-mode hold miss of run S2
(``signoff_2.rst``). Synthesis gave 70,982 logic cells and 11,148 flops
(1.0983 mm2), against 70,798 for the frozen RTL. The outline was kept, and
utilization over the L came out at 54.89% at global placement.

The stage names below are those of the run table: C7 the clock tree, G3
global route, R3 detailed route and final database, E2 the post-route ECO.
Detailed routing took 44 minutes before its antenna round, and the ECO 40.

2 Test-mode Pins at the Tree
============================

The tree stage measured the chain heads' scan inputs and the reset pins
against the shift and capture constraints, one mode and one corner per
session, and put delay cells ahead of twelve pins::

   [INFO FLW-0238] Test pins capture slow_1p08V_125C: 12 scan and reset pins listed, 0 other pins left
   [INFO FLW-0343] u_core.u_link_rx.second_data\[3\]$_DFFE_NN_/SCD: 12 delay cells
   [INFO FLW-0343] u_core.u_clk_rst.u_fall_sync.q$_DFF_NN0_/RESET_B: 6 delay cells
   [INFO FLW-0344] 12 test-mode pins, 66 delay cells

The chain head ``second_data[3]`` needed 3.12 ns at the fast corner in
capture, and its twelve cells gave 2.88 ns, about 0.24 ns each where the
edit counted 0.30 ns. The ECO therefore measured the pins again on the
routed chip and added twelve more cells to seven pins.

3 Timing at One Corner a Session
================================

With both corners in one session, the flow's own reports give the divided
sample clock the slow latency at the fast corner, and read -5.61 ns of setup
at the tree where one-corner sessions read +0.65 ns. The figures below come
from ``make corner-timing``, which times each mode and corner in a session
of its own, with placement parasitics at the tree and the flow's extraction
on the final database.

.. table:: One-corner slack of run R3 (ns, worst setup / worst hold)

   =========  ===============  ===============  ===============  ===============
   Mode       C7 slow          C7 fast          R3 final slow    R3 final fast
   =========  ===============  ===============  ===============  ===============
   func       +0.654 / +0.079  +2.694 / +0.070  -0.686 / -0.297  +2.823 / -0.011
   shift      +3.780 / +0.138  +4.308 / +0.070  +3.782 / +0.068  +4.283 / +0.037
   capture    +2.648 / +0.138  +3.804 / -0.241  +2.814 / -0.393  +3.818 / -0.218
   =========  ===============  ===============  ===============  ===============

The three func misses on the final database have three causes::

   u_core.u_clk_rst.u_fall_sync.q$_DFF_NN0_/RESET_B (recovery)   -0.236
   u_core.u_fft_line2.part_im[27]$_DFF_P_/D                      -0.686
   u_core.u_coef_mem.u_bank2.u_macro/A_DIN[7] (hold, slow)       -0.297

The recovery miss is the half-cycle path from the soft-reset register into
the falling-edge synchronizer, which now runs through the eight test-mode
delay cells put at its reset pins. The setup miss ends on a net of
2,776 um from one ``xnor2_1`` with 6.3 ns of slew, which the router drew
that long and which no repair after global route sees. The hold miss at the
SRAM data pins is at the slow corner, which the ECO did not load.

4 Detailed Route and ECO
========================

The router cleared 20,649 markers in six passes, inserted 67 diodes, and
cleared their 353 markers in four more. The routed chip has 5.46 m of
signal wire on Metal2 to Metal5::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 67 diodes.
   [INFO ANT-0002] Found 0 net violations.

The ECO read the routed chip with the fast corner alone, repaired hold with
570 delay cells where the fast setup slack stayed above 6 ns, routed the
1,152 changed nets, and inserted 23 diodes in one antenna round::

     stage     corner  setup WNS  setup TNS   hold WNS   hold TNS
     before    fast        2.823      0.000     -0.360    -27.655
     estimate  fast        2.823      0.000      0.050      0.000
     after     fast        2.823      0.000     -0.011     -0.011
   [WARNING FLW-0318] A clock sink moved by 0.0301 ns, more than ECO_CLOCK_DRIFT (0.010 ns).

No clocked cell changed its size, and the hold cells take 3.08% of the
standard-cell area.

5 Project Checks on the Final Database
======================================

.. table:: Project checks of run R3

   ======================  =======  ==================================================
   Check                   Verdict  Figures
   ======================  =======  ==================================================
   x_check                 PASS     no X or Z on any control output in 400 cycles
   check_scan              PASS     8 chains, 1,392 to 1,393 flops
   chain_sim (final)       PASS     22,490 shift pulses, 22,704 bits, no mismatch
   check_hold_buffers      PASS     3,147 cells, 3.08% of the standard-cell area
   check_floorplan         PASS     54.89% over the L at global placement, 90 pads
   check_clocks            FAIL     group skew 0.94 to 1.06 ns, SRAM lead 0.24 to
                                    2.08 ns, link_clk insertion 2.39 ns
   ======================  =======  ==================================================

The ``link_clk`` tree below its test mux came out at 2.28 ns at the tree
(1.22 ns in C6) and 2.39 ns on the final database, against the 1.5 ns of
review B5. The cause has not been found yet.
