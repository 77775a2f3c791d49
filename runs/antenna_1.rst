.. ---------------------------------------------------------------------------
.. antenna_1.rst  slit-free pad links and hardened-block diodes, R17 and S17
.. ---------------------------------------------------------------------------

===================================================================
Run Record: Pad Link Width and Hardened-Block Diodes, R17 and S17
===================================================================

1 Faults
========

A run of commit c4bc709 from a clean checkout found two kinds of fault in
its GDS that the sign-off command does not show.

.. table:: Faults in the GDS of c4bc709 and their mends (commit 5a0068a)

   ======================  ==========================================  ==========================================
   Fault                   Cause                                       Mend
   ======================  ==========================================  ==========================================
   Slt.c.TM1 at three      ``flow/pad_links.tcl`` took up to 60 um of  A link is at most 24 um wide, in the
   VSS pads, Slt.c.TM2 at  each supply pad's free lane, so the links   middle of the lane, and the floorplan
   three VDD pads: top     into the north and south supply pads were   stops (FLW-0167) if a link reaches 30 um.
   metal over 30 um wide   34.6 to 53.5 um wide. The kit's maximal     On R17's floorplan the nine links are
   without slits           deck holds the slit rules; the sign-off     24.0 um wide.
                           run leaves it out on this design.
   Antenna ratio 261 on    The ratio counted on the GDS includes the   Before global routing a diode
   Metal3 against 200 at   macro's own wire and gates, and a driver    (``sg13g2_antennanp``) goes beside every
   the twiddle table's     or diode only from the metal that joins     input pin of an SRAM or pad and beside
   ``A_ADDR[7]``           it. check_antennas sees neither, and only   every gate that an SRAM or pad output
                           the output pads' inputs had diodes.         drives: 3,627 and 846 on R17.
   ======================  ==========================================  ==========================================

The same link script, with 60 um lanes, and the output pad diodes alone
also built release 1.0 (commit 40b7c74). Neither new check has been run on
release 1.0's GDS.

2 New Checks
============

Both run in ``make signoff``, beside the whole sign-off run, and are
written in ``scripts/check_kit_drc.sh``.

* ``check_kit_windows`` cuts a window round each of the twelve core
  supply pads (the pad grown by 80 um, so that it holds the core ring and
  the link) and runs the kit's main deck and its maximal deck on each, in
  flat mode. A finding that lies wholly within 5 um of the window's edge,
  or an acute angle with a corner on the edge, is made by the cut (a via,
  fill square or slanted seal ring shape cut in two) and is counted, not
  judged. A finding of a recommended rule (Pad.kR, Pad.gR, Pad.d1R,
  Pad.fR_*) is listed and not judged. Every other finding fails.
* ``check_antenna_gds`` makes a stricter copy of the kit's antenna deck at
  run time, by the three substitutions in the script, and runs it on the
  whole GDS with 4 threads. The copy counts a diode for a gate only from
  the metal that joins it. A cumulative metal ratio (Ant.b) up to 220
  against the rule's 200 stands, since the copy's count lies above the
  kit's; any other finding fails.

``tests/kit_checks/run.sh``, a CI step, builds four small layouts and shows
both checks failing on a 40 um TopMetal1 and TopMetal2 plate (Slt.c.TM1,
Slt.c.TM2) and on a gate with 250 um2 of Metal1 and no diode (ratio 1,923),
and passing on the same plates as 17 um strips and on the gate with a
diode. It also shows the window filter failing a finding inside the window
and counting one at the cut.

3 Flow Run R17
==============

R17 is ``make gds NUM_CORES=8`` at the flow inputs of commit 5a0068a,
built in an empty build folder from 16:28. ``flow/pad_links.tcl`` was
edited after the first floorplan (the link width, then a comment), so the
floorplan ran again each time, and R17's stages from the floorplan on
are those of the run that started at 16:58.

.. table:: R17 by stage

   ===============  =====  ====================================================
   Stage            Ended  Figures
   ===============  =====  ====================================================
   synthesis        16:30  67,845 cells, 11,231 flip-flops, 1.0770 mm2
   floorplan        16:58  nine pad links of 24.0 um
   placement        17:03  54.66% over the L at global placement
   clock tree       17:10  hold cells 2.61% of cell area
   global route     17:16  4,473 diodes placed (largest move 41.9 um), 11.74%
                           usage, 0 overflow
   detailed route   17:45  0 violations, 0 antenna nets
   group trim       18:03  group 0 stays at 0.757 ns after two rounds
   SRAM lead trim   18:27  0.935-1.362 ns, then 1.020-1.362 ns
   ECO              18:57  hold buffers 3.36% of cell area
   touch            19:23  hold +0.055 ns at fast by the flow's timing
   last SRAM round  19:32  1.053-1.372 ns
   last hold pass   19:42  hold +0.055 ns at fast, 0 antenna nets
   final and GDS    19:48  849,390 of 1,124,966 filler cells taken out
   ===============  =====  ====================================================

The picture ``oboe_vtx_routed_r17.png`` is R17's final database.

4 Sign-off S17
==============

``make signoff -j3 NUM_CORES=8`` started at 19:49 on R17 and ended at
21:00. It printed the lines below (paths shortened).

::

   Sign-off of oboe_vtx
   PASS     flow                   build/flow/logs/ihp-sg13g2/oboe_vtx/base
   FAIL     signoff_full           build/flow/signoff/signoff_full.log
   PASS     x_check                build/flow/signoff/x_check.log
   PASS     memory_reset           build/flow/signoff/memory_reset.log
   PASS     check_scan             .../check_scan.txt
   PASS     check_floorplan_final  .../check_floorplan_final.txt
   PASS     check_top_layer_final  .../check_top_layer_final.txt
   FAIL     check_kit_windows      .../check_kit_windows.txt
   PASS     check_antenna_gds      .../check_antenna_gds.txt
   FAIL     check_clocks_final     .../check_clocks_final.txt
   PASS     check_hold_final       .../check_hold_final.txt
   PASS     chain_sim              build/flow/logs/ihp-sg13g2/oboe_vtx/base/3_9_chain_sim.log
   PASS     check_shift_ir_final   .../check_shift_ir_final.txt
   PARTIAL  signoff_shift          SIGNOFF PARTIAL oboe_vtx_shift (not signed off): 2 passed; not run: ...

``check_kit_windows`` failed in that run with the script of commit
5a0068a, which ran the decks in deep mode and judged every finding of a
window: 15,809 findings, nearly all in the kit's pad, corner and filler
cells and fill squares cut at the window's edge, and the recommended pad
rules. Its script was then changed to run flat and to set apart the cut's
findings and the recommendations (section 2), and ``make
check-kit-windows`` on the same GDS passed: no failing finding in any of
the 24 reports, 154 to 425 recommendation findings and 952 to 1,906 cut
findings a window, and no Slt.c finding. ``check_antenna_gds`` ran from
19:50 to 20:53 and found nothing on the whole GDS. Excerpts of the two
reports (window names give the window's middle in um)::

   vdd_230_423   0 failing findings, 179 recommendations, 1240 made by the cut
   vss_230_1040  0 failing findings, 159 recommendations, 1138 made by the cut
   vdd_230_3548  0 failing findings, 318 recommendations, 1458 made by the cut
   vss_369_230   0 failing findings, 290 recommendations, 1293 made by the cut
   vdd_412_3683  0 failing findings, 177 recommendations, 1142 made by the cut
   vss_1707_3683 0 failing findings, 154 recommendations, 1906 made by the cut
   vdd_2133_230  0 failing findings, 425 recommendations, 1696 made by the cut
   vdd_3335_3683 0 failing findings, 179 recommendations, 1697 made by the cut
   vss_3896_230  0 failing findings, 290 recommendations, 1631 made by the cut
   vss_4035_647  0 failing findings, 154 recommendations, 1542 made by the cut
   vdd_4035_1957 0 failing findings, 177 recommendations, 952 made by the cut
   vss_4035_3266 0 failing findings, 154 recommendations, 987 made by the cut
   PASS: every window

   build/flow/checks/antenna_gds/antenna.lyrdb: 0 findings
   1 reports, 0 failing findings, 0 standing, 0 unreadable
   PASS

The whole run S17 ended::

   SIGNOFF FAIL oboe_vtx (not signed off): 26 passed; failed: clocks; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: S17 by check

   ============  =======  =====================================================
   Check         Verdict  Figures
   ============  =======  =====================================================
   bench         PASS     17 of 17 items
   slack         PASS     func output setup +0.013 ns at ``out_data0[2]``
                          (slow), hold +0.055 ns (fast, every mode)
   electrical    OPEN     25 of 28: twiddle ``A_ADDR[6]`` slew 0.709 ns against
                          0.595 ns at slow in func, shift and capture, under
                          the pending rows of S16's ``A_DIN[9]``
   clocks        FAIL     27 of 30: ``s1_weight[9]`` clock pin 162.25 ps
                          against 150 ps at typical in every mode
   power         PASS     80.89 mW on the full-load workload (typical); clock
                          19.8, sequential 17.7, macros 24.0, pads 12.3
   ir            PASS     VDD 0.378%, VSS 0.412% (limit 1.6%)
   antenna       PASS     1 of 1 item
   mutants       PASS     28 of 30, control 16 of 20 (the survivors of S16)
   coverage      PASS     lines 98.69%, branches 98.13%
   routing       OPEN     5 of 6 items, top_layer the 'tool:' row
   drc           PASS     3 of 3 items, 0 findings
   lvs           PASS     26 of 26 items, with the 4,473 diodes
   goals         PASS     3 of 3 items
   ============  =======  =====================================================

Every other check of the whole run passed. The shift run gave 82.89 mW
with 0.255% and 0.261% of drop. ``check_clocks`` failed on shift group 0
(0.796 ns against 0.6 ns; groups 1 to 3 at 0.471, 0.483 and 0.446 ns) and
passed the SRAM clock lead of every macro (1.053 to 1.372 ns) and the
link_clk capture insertion (0.915 to 1.109 ns). After S17,
``signoff/pending`` took the new slew figure, rows for the clock pin miss,
and group 0's new figure, and lost the SRAM lead row. A run of the clocks
and electrical checks alone on R17 with that list (S17b, ``--only
clocks,electrical``) gave::

   OPEN  electrical   25 of 28 items passed, 183 s
   OPEN  clocks       27 of 30 items passed, 357 s
   SIGNOFF PARTIAL oboe_vtx (not signed off): 0 passed; open: clocks, electrical; not run: ...

5 What Is Left
==============

* The clock pin slew at ``s1_weight[9]`` and the slew at the twiddle
  table's ``A_ADDR[6]`` are new to R17 and rows of ``signoff/pending``.
  Both are mended by a scripted ECO on the routed database (a clock buffer
  beside the register, a stronger driver at the pin), which has not been
  run. The same RTL gave 67,843 cells in R16's synthesis and 67,845 in
  R17's, so the two chips differ from synthesis on, and how much of each
  miss the diodes cause was not measured.
* Shift group 0's skew needs the clock tree work of the Oboe-VTX Design
  Review, item G1.
* The kit's maximal deck has been run only on the supply pad windows. Its
  recommended pad rules flag the platform's bond pad cell (TopVia2 under
  the pad, Pad.kR, and Pad.gR, Pad.d1R, Pad.fR), which was not changed.
* The routing check's top_layer row stays a 'tool:' row and was not tried
  again with a newer command here.
