.. ---------------------------------------------------------------------------
.. route_5.rst  runs R7 and R9, and the blockage taken out
.. ---------------------------------------------------------------------------

=====================================================
Run Record: Fifth Chip, Scan Input Gate and Fill
=====================================================

1 Runs
======

The machine was replaced between sessions, and with it went every build
folder: runs R5 and R6 (commits 771c11b and f0c71c3), E5's views and the
sign-off folders of S6 to S8. Nothing of R5 and R6 was recorded beyond the
figures already in ``runs/eco_2.rst``. Both runs below start from an empty
build folder, on eight threads.

R7 ran ``make gds`` with the flow of commit 90c94fb from synthesis to the
clock tree, and of commit dce5de9 from global route on (the same stages,
with 50 rip-up rounds in global route). It was stopped before detailed
routing (section 3). R9 runs the flow of commit 066b871 from synthesis,
and of commit 0492fa9 from the GDS stage on, which changes only the fill.

2 Scan Input Gate
=================

In func the link pins also reach the chain heads' scan inputs, whose setup
check has no scan-enable condition. Sign-off's constrained check accepts
neither scan_en held low nor a false path as a reason to leave such a path
unbounded, and a bound of one core period fails on the paths' test-mode
delay cells (up to 17.6 ns). Scan stitching now puts an AND gate with
test_mode between each link pad and its chain head (commit 90c94fb), so in
func the scan inputs are constants and the false path is gone.
``scripts/check_scan.py`` traces each chain through the gate. It passes on
R7's and R9's stitched databases and fails on a copy of R7's in which
chain 3's gate takes scan_en instead of test_mode::

   FAIL  chain 3: link_data[3] feeds 0 gates enabled by test_mode, 1 planned

Sign-off's early run on R7's global-route database (``--early``, 6
minutes) passed constrained (0 unconstrained endpoints in func, shift and
capture), exceptions (19, each with a reason and a matched path) and sdc.

3 Blockage and Global Route in R7
=================================

R7 was the first run to route with the placement blockage east of column 3
(commit f0c71c3). With the stock 30 rip-up rounds global route stopped::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion reports show where the overflow started and how it fell.

.. table:: Overflow of R7's first global route by rip-up round

   =====  ==================  ========
   Round  Overflowed gcells   Overflow
   =====  ==================  ========
   5      4,034               4,403
   10     789                 934
   15     284                 322
   20     167                 197
   25     33                  37
   30     1                   1
   end    2                   2
   =====  ==================  ========

The first reports put the overflow round the twiddle macro and below
coefficient bank 1 (x 1,900 to 2,060 um, y 1,880 to 2,290 um), where the
clock roots sit. The blockage takes 0.73 mm2 of the middle band east of
column 3 away from the placer, which is the one change against R5 in this
part of the floorplan; no run has tried the two apart. The two edges left were one Metal3 edge at line 2's buffer 1
(capacity 3, usage 4) and one Metal5 edge beside coefficient bank 0
(capacity 0, usage 1).

With 50 rounds (commit dce5de9) the overflow reached 0 (13.14% of the
resources), but the stage report of that global route showed what the
rounds had done to the clock nets:

.. table:: Group latency of R7 in func at the slow corner (ns)

   =====  ==========================  ==========================
   Group  Tree, placement parasitics  Global route
   =====  ==========================  ==========================
   0      4.653-5.160 (0.507)         5.341-6.894 (1.554)
   1      4.677-5.014 (0.336)         4.674-5.741 (1.067)
   2      4.590-5.190 (0.600)         5.106-15.513 (10.407)
   3      4.431-5.238 (0.806)         4.341-7.455 (3.114)
   =====  ==========================  ==========================

The guides of the clock nets were detoured round the buffer 1 row. One
group 3 net, ``clknet_4_11_0`` below the group gate, has its five pins
inside 780 x 88 um but guides over 2,571 x 836 um, down to y = 1,274 um in
the line channels. No trim can take 10 ns out of a group, so R7 was
stopped before detailed routing, and commit 066b871 takes the blockage out
again. R5, with 600 um columns and no blockage, had routed globally with
no overflow (12.57%) in 30 rounds before the machine was replaced.

4 Global Route of R9
====================

Without the blockage, a global route of R9's placed database without the
clock nets (``flow/route_trial.tcl``, a trial outside the stages) ended
with no overflow and 9.52% of the resources. The stage itself, with the
trees, started with more overflow than R7 but in other places, along the
buffer 1 row and in the line channels below it, and cleared it within 15
rounds.

.. table:: Overflowed gcells after five rip-up rounds, by 400 um tile (x, y of its corner)

   =====================  ======  =====================  ======
   R7 tile                Gcells  R9 tile                Gcells
   =====================  ======  =====================  ======
   1,600, 2,000           802     2,800, 1,200           799
   1,200, 2,400           737     2,000, 1,200           761
   1,200, 2,000           613     2,400, 1,200           756
   2,000, 1,600           382     3,200, 1,200           648
   =====================  ======  =====================  ======

R9's global route used 12.25% of the resources with no overflow, and its
groups spread 0.79 to 1.93 ns below their gates (func, slow corner,
global-route parasitics), against 0.54 to 0.78 ns at the tree.

5 Routing, Trim and ECO of R9
=============================

Detailed routing took 70 minutes and ended with 0 violations, after two
antenna rounds that put 43 diodes in. The clock trim measured the groups
on the routed extraction and added 57 delay cells in its first round and
6 in its second.

.. table:: Shift group latency below the gates in R9 (ns, slow corner)

   =====  =============  =============  ===================
   Group  Routed         After round 1  ECO database (E6)
   =====  =============  =============  ===================
   0      2.482-3.324    2.851-3.317    2.812-3.312 (0.501)
   1      2.621-3.243    2.709-3.156    2.681-3.122 (0.441)
   2      2.400-3.557    2.735-3.454    2.955-3.443 (0.488)
   3      2.360-3.147    2.680-3.132    2.640-3.107 (0.468)
   =====  =============  =============  ===================

The last column is ``scripts/check_clocks.tcl`` on the ECO's database.

The ECO's slow pass (4.5 minutes) gave 860 drivers a buffer for their
slew, delayed one test-mode scan input and added 1,060 cells in all. Its
flow constraints leave test_mode free, so they also time paths from clk
through the sample clock's test multiplexer into out_ddr registers on the
sample clock, which no mode has. Those paths set the pass's worst figures
(hold -4.156 ns before and -2.492 ns after at ``out_ddr.fall_half[22]``'s
scan input), and a one-corner session on the same database with the func
constraints reads +0.524 ns of hold at that pin. The fast pass repaired
hold at the fast corner and routed 2,343 nets again:

.. table:: ECO of R9 at the fast corner, flow constraints (ns)

   ===========  =========  =========  ========  =========
   Stage        Setup WNS  Setup TNS  Hold WNS  Hold TNS
   ===========  =========  =========  ========  =========
   before       +2.408     0          -0.662    -3.588
   estimate     +2.408     0          +0.050    0
   after        +2.328     0          -0.016    -0.024
   ===========  =========  =========  ========  =========

The router again drew 80 clock nets anew, and a clock pin moved by
0.661 ns. Hold cells are 1.93% of the cell area, and 352 diodes went in
over two antenna rounds, with 0 router violations and 0 antenna nets left.

6 Sign-off Timing on E6
=======================

E6 is R9's ECO database (``5_4_eco.odb``), before the hold touch-up. S9a
ran ``signoff run signoff/oboe_vtx.toml --only timing,gatesim,equiv,
structure,crossings,size,lock,design,rtl -j 4`` on copies of E6 and R9's
synthesized netlist, from a checkout of commit 2fb09e1, beside the touch
stage. It is not a sign-off run and wrote no ``runs/signoff.csv``.

.. table:: S9a verdicts on E6

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   PASS     lock          2 of 2
   PASS     design        14 of 14
   PASS     size          2 of 2
   PASS     structure     6 of 6
   PASS     equiv         6 of 6, with scan_en = 0 and test_mode = 0
   PASS     rtl           6 of 6 (819 s), every register of the final netlist
   PASS     crossings     15 of 15
   PASS     gatesim       24 of 24
   PASS     parasitics    3 of 3
   OPEN     electrical    10 of 28
   OPEN     slack         52 of 57
   PASS     corners       15 of 15
   PASS     constrained   26 of 26
   PASS     exceptions    3 of 3
   OPEN     clocks        27 of 30
   PASS     sdc           34 of 34
   =======  ============  ====================================================

S9a ended ``SIGNOFF PARTIAL`` after 48 minutes: 13 passed; open: slack,
clocks, electrical.

The rtl check passes for the first time. The netlist keeps the precoder's
pick registers (commit 16e691b), and the check pairs every register. Its
pending row is gone.

.. table:: Worst slack of E6 by mode and corner, setup / hold (ns)

   =========  ================  ================  ================
   Mode       slow              typical           fast
   =========  ================  ================  ================
   func       -1.300 / -0.003   +4.093 / +0.425   +4.520 / -0.002
   shift      +8.542 / +0.609   +8.969 / +0.361   +9.215 / -0.002
   capture    +19.363 / +0.601  +21.505 / +0.221  \- / -0.002
   =========  ================  ================  ================

Hold misses by 3 ps at one SRAM data pin at the slow corner and by 2 ps at
two ``fft_line3`` registers at the fast corner, and the capture removal
miss of E5 is gone. The setup miss is at the out_data pins against the
forwarded clock (``setup.rpt``, func, slow corner, lines of the clock
and data paths left out)::

                       0.0353    0.0001   33.8242 ^ u_core.u_clk_rst.sample_fall$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
        2  447.0742    2.3164    1.8161   35.6403 v u_core.u_clk_rst.sample_fall$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
        1   70.2403    0.2548    0.9036   36.5439 v u_core.u_clk_rst.u_sample_or.u_cell/X (sg13g2_or2_2)
                       0.0364    0.0001   38.1060 ^ u_core.u_out_ddr.fall_half[27]$_DFF_N_/CLK (sg13g2_sdfrbpq_1)
        2 10000.0000    3.7483    4.4942   44.2078 ^ u_pad_out_data1_13/pad (sg13g2_IOPadOut16mA)
                                          44.2078   data arrival time
        2   35.5034    0.1981    0.4236   49.9827 v u_core.u_clk_rst.forward_rise$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       2.6588    0.0000   54.7558 v out_clk1 (out)
                               -12.0000   42.9074   output external delay
                                          -1.3004   slack (VIOLATED)

The sample clock's divider flop ``sample_fall`` is also a scan flop, and
the chain took its output 1.1 mm to the next flop, ``u_fall_sync.meta``,
over 2.84 mm of wire. The forwarded clock's flop drives 217 um. The ECO
leaves that net alone, since its driver is held as a cell of the clock
network. Commit c537e6b puts a buffer beside each flop that feeds a
generated clock's cell, ahead of its scan load, as the first step of the
touch stage (4 nets in R9: ``sample_fall``, ``sample_rise``,
``forward_fall``, ``forward_rise``).

Clocks: 13 register clock pins over 150 ps of slew at the typical corner
(E5: 14), worst ``u_fft_line3.coef_diff[9]/CLK`` at 591.69 ps. Its leaf
net, ``clknet_6_55__leaf`` of group 3, has a ``buf_16`` at (2,898, 1,741) um
above line 3's buffer 1 row and seven registers down to y = 1,238 um below
it, so its 2,326 um of wire run round the macro. The tree builder's
clusters do not see the macro rows, and the other 12 pins were not traced.

Electrical: 22 pins over the slew limit and 7 over 300 fF at the slow
corner (E5: 245 and 114). The worst slew is at the twiddle macro's
``A_ADDR[7]`` (1.436 ns against 0.595 ns), the worst load at
``fanout40868/X`` (478.8 fF) and ``sample_fall``'s output (447.2 fF).

7 Touch-up and GDS
==================

The touch stage of commit c537e6b was started on E6 at 17:33. Its first
step moved the scan inputs of four generator flops (``sample_fall``,
``sample_rise``, ``forward_fall``, ``forward_rise``) to new buffers. Its
slow pass then read, under the flow constraints::

   [INFO FLW-0304] before    slow  setup WNS   -0.107 TNS    -0.709  hold WNS   -0.003 TNS    -0.003 ns

against -1.449 and -0.791 ns on E6 without the splits, since the
test-multiplexer paths of section 5 also started at ``sample_fall``. Its
route pass stopped::

   [WARNING ODB-0232] Net scan_split_net_041175 is not routed.
   [ERROR FLW-0314] Some nets are not routed.

Each pass routes only the nets that change in its own session, so the
four nets that the split session made were never routed. The split step
now routes them itself (incremental global route, detailed route, fill
cells) before it writes its database. On a copy of E6, on three threads,
that step took 43 minutes (21 in the detailed router) and left 0 router
violations and no unrouted net. The touch passes and the final stages have
not run after it.

The touch run of commit 0492fa9 (without the splits), which was meant to
be stopped at 17:33 for the one above, ran on: the command that stopped
it matched the worktree's path, which the router's own command line
lacks. Its route pass finished at 17:34 and wrote ``5_5_touch.odb`` and
its report, which the second run did not overwrite before it failed:

.. table:: Touch stage of commit 0492fa9 on E6, fast corner, flow constraints (ns)

   ===========  =========  =========  ========  =========
   Stage        Setup WNS  Setup TNS  Hold WNS  Hold TNS
   ===========  =========  =========  ========  =========
   before       +2.328     0          -0.002    -0.002
   estimate     +2.328     0          +0.081    0
   after        +2.324     0          +0.074    0
   ===========  =========  =========  ========  =========

It added 126 cells (122 delay cells, 4 diodes), left 0 router violations
and 0 antenna nets, redrew 5 clock wires and moved no clock pin by more
than 0.006 ns. Hold cells are 2.11% of the cell area. That database is
the output of commit 0492fa9's touch stage. Its stamp was set by hand to
that commit's hash, and the final and GDS stages of commit 0492fa9 were
run from it at 18:25. This is R9's final database, without the scan
splits.

8 Sign-off Timing on R9
=======================

S9c ran ``signoff run signoff/oboe_vtx.toml --only timing -j 4`` on a copy
of the touch stage's database (``5_5_touch.odb``, from which the final
stage copies R9's final database), from the checkout of commit 2fb09e1,
from 18:26 for 35 minutes. It is not a sign-off run and wrote no
``runs/signoff.csv``.

.. table:: Worst slack of R9 by mode and corner, setup / hold (ns)

   =========  ================  ================  ================
   Mode       slow              typical           fast
   =========  ================  ================  ================
   func       -1.314 / +0.082   +1.021 / +0.095   +2.324 / +0.074
   shift      +2.609 / +0.088   +3.467 / +0.095   +3.906 / +0.078
   capture    +2.609 / +0.088   +3.467 / +0.095   +3.906 / +0.074
   =========  ================  ================  ================

Hold is met in every mode and corner, for the first time. The only slack
miss is the func output setup at the out_data pins (-1.314 ns, 28 of 29
pins), the divider flop's scan link of section 6, which this database
still has. Without the output paths, func setup at the slow corner is
+0.148 ns (a recovery check). The worst hold path (func, fast corner)::

                       0.0591    0.0210    1.6809 ^ u_core.u_out_stream.s5_high[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        4   29.1099    0.0840    0.1829    1.8638 ^ u_core.u_out_stream.s5_high[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.0253    0.0001    2.0501 v u_core.u_out_stream.s6_scaled[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           2.0501   data arrival time
                       0.0187    0.0036    2.0736 ^ u_core.u_out_stream.s6_scaled[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.0966    1.9760   library hold time
                                            0.0741   slack (MET)

Electrical is as on E6: 22 slew and 7 capacitance misses at the slow
corner. constrained, exceptions and sdc pass, and clocks is open on the
same clock slew as in S9a. S9c ended ``SIGNOFF PARTIAL`` after 47
minutes: 5 passed; open: slack, clocks, electrical.

9 Own Checks on R9's Final Database
===================================

.. table:: Own checks on R9's final database (make targets of commit 0492fa9)

   =================  ======  ==================================================
   Check              Result  Figures
   =================  ======  ==================================================
   check_scan         PASS    8 chains of 1,393 to 1,394 flops through their gates
   check_floorplan    PASS    54.92% over the L at global placement
   check_hold         PASS    hold buffers 2.11% of the cell area
   check_clocks       FAIL    shift skew 0.501 / 0.442 / 0.488 / 0.468 ns (pass);
                              SRAM lead 0.716 to 1.807 ns (21 findings);
                              link_clk insertion 1.521 ns (limit 1.5 ns)
   chain_sim          PASS    22,710 bits, no mismatch, on the final netlist
   check_shift_ir     PASS    VDD 0.421%, VSS 0.449% (0.526% and 0.561% at 1.25 x)
   x_check            PASS    no X or Z on the control outputs in 400 cycles
   =================  ======  ==================================================

The GDS stage wrote ``6_final.gds`` with the new fill in 230 s. A global
density count of our own on it (``scripts/density_report.py``, over the die's 16.689 mm2,
drawn and fill shapes merged) read Activ 35.34%, GatPoly 16.19%, Metal1
36.92%, Metal2 36.21%, Metal3 43.09%, Metal4 45.37% and Metal5 45.18%,
against the kit's floors of 35% for Activ and the metals and 15% for
GatPoly (R3, by the kit's deck: Activ 34.17%, Metal1 34.28%, Metal2
30.94%). These are estimates, not the kit's deck, and no window was
counted. The decks have not run on it.

10 Next
=======

The touch stage of commit 4f216a2, with the routed scan splits, then the
final and GDS stages and the timing group again, should clear the output
setup miss. The decks need the machine to themselves for some hours and
have not judged a GDS since S1. The electrical misses sit at the twiddle
macro's address pins and at ``fanout40868``, and the worst clock slew at a
leaf net that the tree builder spread across a macro row; none of these
has been traced further.
