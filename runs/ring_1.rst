.. ---------------------------------------------------------------------------
.. ring_1.rst  core ring spacing (TM2.bR), R19 and S19
.. ---------------------------------------------------------------------------

=====================================================
Run Record: Core Ring Spacing, R19 and S19
=====================================================

1 Miss
======

The core ring is two 10 um rings, VDD and VSS, on TopMetal1 along the
west and east sides and on TopMetal2 along the north and south sides.
Up to commit e54f020 (and in release 1.0) they stood 3 um apart, the
inner one 6 um off the core. Along the north and south sides that puts
two TopMetal2 lines wider than 5 um 3 um apart over a run of 3,586.4 um,
against the kit's recommended rule TM2.bR: 5 um beside a TopMetal2 line
wider than 5 um over a run of more than 50 um.

.. table:: TM2.bR before the change

   ===================================  =====================================
   Finding                              Place (centre of the pair, um)
   ===================================  =====================================
   ``oboe_vtx:drc:rule/TM2.bR``, south  (2132.40, 337.82): rings at 326.32 to
                                        336.32 and 339.32 to 349.32
   ``oboe_vtx:drc:rule/TM2.bR``, north  (2132.40, 3574.48): rings at 3562.98
                                        to 3572.98 and 3575.98 to 3585.98
   ===================================  =====================================

Sign-off's DRC check leaves the kit's extra rules out on this design
(``signoff/oboe_vtx.toml``, ``[decks]``) and passed with 0 findings in
every whole run. The kit's main deck, run here with its recommended rules
on the top metal tables (topmetal1, topvia2, topmetal2) of a GDS of the
floorplan at commit e54f020's ring, found nothing in flat, deep and
tiling mode. The deck computes TM2.bR as the separation of TopMetal2 from
its own lines wider than 5 um; a pair of two wide lines is then shielded
by each line's own edge, which lies on its wide copy, and KLayout drops
it. A two-line test layout (10 um lines, 3 um apart, 200 um long) gives
the same: no finding from the deck's form, two with shielding turned off.
``check_kit_windows`` runs the same deck, with the same form of the rule,
on its windows round the supply pads, and lists recommended rules without
judging them.

The floorplan GDS was made here from R19's synthesis with commit
e54f020's ``flow/pdn.tcl`` (``make floorplan``, then the stock GDS merge
on its database in a scratch folder); it holds the pads, macros, grid and
ring, and no standard cell or signal wire.

2 Change
========

Commit 9822a09:

* ``flow/pdn.tcl``: the rings are 5 um apart on both top metals (TopMetal1
  keeps the same spacing so that the corners meet), and the inner ring is
  4 um off the core instead of 6, so that the outer ring still ends 29 um
  from the core and leaves 6 um to the pads, where the pad links change
  layer. The link script places its links from the ring's drawn
  geometry and joined the same nine pads, with the same four strap vias
  removed under the links.
* ``check_top_metal_gds`` (``make check-top-metal-gds``, part of ``make
  signoff``; ``scripts/check_kit_drc.sh topmetal``): copies the five
  layers that the kit's top metal tables read (IND, EdgeSeal, TopMetal1,
  TopVia2, TopMetal2; ``scripts/kit_layers.py``), runs those tables with
  their recommended rules on the copy of the whole GDS in flat mode, then
  runs ``scripts/tm2_wide_space.drc``, which measures TM2.bR as the kit
  states it: the space of all TopMetal2 lines with the projection metric,
  over a run of more than 50 um, where one edge of the pair touches a line
  wider than 5 um, with the values read from the kit's rule table. Every
  finding of either fails. The check fails to run when the tables read a
  layer that the copy leaves out, when the copy holds no TopMetal2, or
  when a report or a table's log line is missing.
* ``tests/kit_checks/run.sh`` (a CI step) builds two 10 um TopMetal2 lines
  200 um long, 3 um and 5 um apart, and a layout without TopMetal2. The
  check fails on the first (TM2.bR), passes on the second and fails to run
  (exit 2) on the third.

.. table:: check_top_metal_gds on the floorplan GDS before and after

   ==========================  ====================  ==========================
   Floorplan GDS               Kit's tables          ``tm2_wide_space.drc``
   ==========================  ====================  ==========================
   e54f020's ring (3 um)       0 findings            2 findings, TM2.bR, at the
                                                     south and north rings: FAIL
   9822a09's ring (5 um)       0 findings            0 findings: PASS
   ==========================  ====================  ==========================

Each run took about 20 s, most of it the copy of the layers. The same
tables of the kit's deck on the whole floorplan GDS without the copy were
stopped after 30 minutes in flat mode, still in the deck's general
derivations.

3 Flow Run R19
==============

R19 is ``make gds NUM_CORES=8`` at the flow inputs of commit 9822a09 in an
empty build folder, started at 10:04 on 27 December after the synthesis
of 09:31 (whose inputs the change leaves alone). Its only flow input that
differs from R18's is ``flow/pdn.tcl``. It reached the GDS at 13:03, 2
hours 59 minutes from the floorplan.

.. table:: R19 by stage (27 December)

   ===============  =====  ====================================================
   Stage            Ended  Figures
   ===============  =====  ====================================================
   synthesis        09:31  67,845 cells (R17: 67,845)
   floorplan        10:04  9 core supply pads joined to the ring, 4 strap vias
                           removed under the links (as before the change);
                           VDD and VSS grids connected (``check_grid.tcl``)
   global route     10:31  no overflow, 11.74% of resources (R18: 11.74%)
   detailed route   11:06  0 violations
   ECO, touch       12:29  router 0 violations, 0 antenna nets
   mend             12:47  16 driver buffers, 1 clock buffer (``s1_weight[9]``,
                           0.147 to 0.023 ns), 16 diodes moved
   last hold pass   12:58  hold +0.028 ns before, +0.059 ns after at fast (the
                           flow's timing), 215 delay cells
   final and GDS    13:03  picture ``oboe_vtx_routed_r19.png``
   ===============  =====  ====================================================

The layout differs from R18's: the mend stage found
sixteen SRAM inputs above its 0.50 ns bar as in R18, but not the same
sixteen (``u_coef_mem`` bank 3 ``A_ADDR[6]`` at 0.596 ns, the twiddle
table's ``A_DIN[21]`` at 0.638 ns and ``A_ADDR[6]`` at 0.603 ns the
highest), and mended all of them to 0.059-0.218 ns. At which stage R19
first departs from R18 was not traced; R18's databases were not kept.

``make check-top-metal-gds`` on R19's final GDS (13:12)::

   411 TopMetal2 polygons, 395 wide, 0 close pairs, 0 findings
   .../topmetal.lyrdb: 0 findings
   .../tm2_wide_space.lyrdb: 0 findings
   2 reports, 0 failing findings, 0 standing, 0 unreadable
   PASS

4 Sign-off S19
==============

S19 is ``make signoff-full NUM_CORES=8`` on R19, from 13:10 to 14:25,
with nothing else running until its rtl check had passed at 13:53 (an ABC
proof with a conflict limit of 100 at 13:23, then one with 3,000). The
project's scripts were then made as their own targets with the sign-off
target's settings (``CHECK_STAGE=final``, the final netlist and database),
at ``-j3`` beside the rest of the run; ``make signoff`` itself was not
run, since its whole-run stamp is made only by a run that does not fail.
S19 ended::

   SIGNOFF FAIL oboe_vtx (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The slack check fails on one item::

   fail output_setup/func/slow_1p08V_125C: -0.004064 ns (at least 0), u_core.u_out_ddr.fall_half[2]$_DFF_N_/Q to out_data0[2]; 1 of 29 endpoints miss, by 0.004064 ns in all

.. table:: The failing path (S19, func, slow corner; sign-off's setup report)

   ========================================  =========  ==========  ========
   Point                                     Slew (ns)  Delay (ns)  Cap (fF)
   ========================================  =========  ==========  ========
   ``u_out_ddr.fall_half[2]`` clock pin      0.045      \-          \-
   ``fall_half[2]`` Q (``sdfrbpq_1``)        0.109      0.388       16.1
   ``place25351`` (``buf_1``)                0.048      0.151       6.2
   ``_41310_`` (``and3_2``)                  0.052      0.151       8.6
   ``_41308_`` (``nor3_2``)                  0.719      0.591       70.5
   ``u_scan_out_mux2`` (``mux2_1``)          0.100      0.399       9.0
   ``place25004`` (``buf_8``)                0.068      0.171       60.9
   ``u_pad_out_data0_2`` (``IOPadOut16mA``)  3.748      4.486       board
   ========================================  =========  ==========  ========

Data arrives at 42.649 ns. The forwarded clock ``out_clk0`` leaves its
pad at 54.494 ns (from the falling edge at 45.288 ns, through
``forward_rise``, ``u_fwd_or`` and the pad), and with 0.34 ns of
uncertainty, 0.491 ns of reconvergence pessimism and the 12 ns output
delay the data is required at 42.645 ns. The
``nor3_2`` drives 70.5 fF at a 0.719 ns slew, the slowest stage on the
core side. The flow's own constraints time ``out_data0[2]`` as chain 2's
scan output, so no flow stage repairs the func path, and no ECO was run
on R19 for it. S18b's figure for the same endpoint on R18 was +0.013 ns.

.. table:: S19 by check

   ============  =======  =====================================================
   Check         Verdict  Figures
   ============  =======  =====================================================
   slack         FAIL     56 of 57 items: func output setup -0.004 ns at
                          ``out_data0[2]`` (slow); every other setup item
                          passes (func setup +1.750 ns at slow); hold
                          +0.059 ns (fast, every mode)
   electrical    PASS     28 of 28
   clocks        PASS     30 of 30: worst clock pin slew 136.67 ps at
                          ``g_lane[3].pair[19]`` (typical, every mode)
   power         PASS     80.90 mW on the full-load workload (typical)
   ir            PASS     VDD 0.378%, VSS 0.4125% (limit 1.6%)
   antenna       PASS     1 of 1 item
   mutants       PASS     28 of 30, control 16 of 20 (the survivors of S18)
   coverage      PASS     lines 98.69%, branches 98.13%
   size          PASS     67,843 cells, buffers and ties aside
   routing       OPEN     5 of 6 items, top_layer the 'tool:' row (the same
                          66 ports)
   rtl           PASS     6 of 6 items
   drc           PASS     3 of 3 items, 0 findings; the kit's extra rules
                          not run, as configured
   lvs           PASS     26 of 26 items, 378,842 instances
   goals         PASS     3 of 3 items
   ============  =======  =====================================================

The shift run (``make signoff-shift``, beside the scripts) gave 82.91 mW
with 0.255% and 0.261% of drop.

.. table:: The project's scripts on R19

   ========================  =======  ==============================================
   Script                    Verdict  Figures
   ========================  =======  ==============================================
   x_check, memory_reset     PASS     no X or Z on the outputs after reset; no kept
                                      memory's register cleared asynchronously
   check_scan                PASS     8 chains of 1,397-1,398 flops, 25.01-25.02%
                                      a shift edge
   check_floorplan           PASS     90 pads (34, 37, 14, 5); 54.66% over the L at
                                      global placement
   check_top_layer           PASS     no signal wire above Metal5
   check_clocks              FAIL     shift group 0 skew 0.795 ns (limit 0.6 ns);
                                      groups 1 to 3 at 0.469, 0.482 and 0.444 ns;
                                      SRAM lead 1.056-1.371 ns; link_clk capture
                                      insertion 0.915-1.109 ns
   check_hold_buffers        PASS     3.94% of the cell area
   check_kit_windows         PASS     12 windows, no failing finding, no Slt
                                      finding; 154 to 425 recommendations a window
   check_antenna_gds         PASS     10 findings stand, at one gate pair at
                                      (2115.14, 1812.16) and (2115.14, 1814.19):
                                      cumulative ratio 219.0 from Metal3 to
                                      TopMetal2 (rule 200, stand 220); R18 had
                                      no finding
   check_top_metal_gds       PASS     0 findings of the kit's tables, 0 of TM2.bR
   chain_sim                 PASS     22,784 bits, no mismatch
   check_shift_ir            PASS     VDD 0.312%, VSS 0.374%
   ========================  =======  ==============================================

5 What Is Left
==============

* Func output setup at ``out_data0[2]``: -0.004 ns in S19, the one
  failing item of the whole run. A buffer after ``_41308_`` or a larger
  cell there would be a first candidate for an ECO on the routed
  database; none has been written or run.
* Shift group 0's skew, 0.795 ns against 0.6 ns (a row of
  ``signoff/pending``), needs the clock tree work of the Oboe-VTX Design
  Review, item G1.
* The routing check's top_layer item, a 'tool:' row: S19 read the same 66
  ports with the same command, version 1.6d.
* The strict antenna deck finds a cumulative ratio of 219.0 at one gate
  pair at (2115.14, 1812-1814) um, under the stand of 220 and over the
  rule's 200; the kit's deck in sign-off passes. Which gates these are
  was not traced.
* Release 1.0's GDS keeps its 3 um rings (``oboe_vtx:drc:rule/TM2.bR``);
  it was not rebuilt.
* ``scripts/tm2_wide_space.drc`` is the project's reading of TM2.bR; the
  kit's deck passes the pairs that it finds. Whether other rules of the
  deck pass shielded pairs in the same way was not looked at.
