.. ---------------------------------------------------------------------------
.. route_9.rst  run R13 with the grid, fill and trim fixes
.. ---------------------------------------------------------------------------

======================================================
Run Record: Thirteenth Chip, Grid, Fill and Last Trim
======================================================

1 Causes and Trials
===================

Sign-off run S13b on R12 left DRC open with 383 findings in three classes,
and the project's clock check read the SRAM lead at 0.965 to 1.481 ns on
the final database. Each class was traced on R12's own databases and its
fix judged on the cheapest stage that shows it, before the rebuild R13.

1.1 TopVia2 and TopMetal2 spacing at the supply pads
----------------------------------------------------

The 368 TV2.b findings lie in six places, each at a core supply pad that
``flow/pad_links.tcl`` joins to the ring (for example ``u_pad_vdd_e0`` at
x 3,929 to 3,938 um, y 1,959 to 1,987 um). There the link's TopVia2 array
over the ring covers the array that pdngen drew where a TopMetal2 strap of
the same net meets the ring::

   VDD VIA pad_link_via_4x14               3929.5 1959.285 3937.7 1987.215
   VDD VIA via6_7_10000_6000_3_5_1960_1960 3928.6 1965.52  3938.6 1971.52

At ``u_pad_vdd_w0`` the link ended at y 453.50 um and the VDD strap began
at 453.52 um, the one TM2.b finding. The link script now widens a link to
abut any strap of its own net that ends within the TopMetal2 spacing, and
removes the strap's TopVia2 array inside or beside the link's array, since
the link's array joins strap, link and ring there::

   [INFO FLW-0164] 9 core supply pads joined to the core ring.
   [INFO FLW-0166] 7 strap vias removed under the pad links.

The grid was judged on the floorplan alone (pdngen and the link script on
R12's ``2_3_floorplan_tapcell.odb``, merged to GDS with the flow's layer
file). A two-rule spacing deck (TopVia2 1.06 um, TopMetal2 2.0 um) and the
kit's deck (``ihp-sg13g2.drc``, back end, on the ten windows of 420 x
420 um round the twelve supply pads, cut to Metal5 and the top layers)
gave:

.. table:: Spacing findings on the floorplan, before and after

   ========================  ===============  =============
   Deck                      R12's floorplan  New floorplan
   ========================  ===============  =============
   Spacing deck, TV2.b       368              0
   Spacing deck, TM2.b       2                0
   Kit's deck, TV2.b         736              0
   Kit's deck, TM2.b         2                0
   ========================  ===============  =============

The kit's deck counts each TV2.b pair from both sides. Its other markers
on the windows (TopVia1 and TopVia2 size and enclosure, acute angles) are
the same in both, and every one lies inside a pad cell, where the cut to
the top layers removed the layers that the deck reads there. No VDD or
VSS grid shape overlaps a supply pin of the other net on any pad, in R12's
floorplan or the new one (a probe over all 90 pads). A first run of the
whole kit's deck on the floorplan GDS was stopped after an hour in its
layer derivations.

1.2 Density windows
-------------------

The windows that fail lie over sparse standard-cell rows and over the
routed channel between the two lower SRAM rows. Measured with the deck's
own window grid (800 um, step 400 um):

.. table:: Failing windows of R12, what lies under them

   ========  ==============================  =============================  ================
   Rule      Windows (lower left, um)        Under them                     R12 (deck), %
   ========  ==============================  =============================  ================
   AFil.g2   (2800, 1600), (3200, 1600)      78 to 84% filler rows          23.73, 23.61
   M1Fil.h   (2000, 2000), (2000, 2400),     61 to 84% filler rows          17.55 to 24.84
             (2000, 2800), (2400, 1600),
             (2800, 1600)
   M3Fil.h   six from (800, 800) to          28% SRAM, 25 to 50% routed     23.2 to 23.7
             (2800, 800)                     channel
   M4Fil.h   (2000, 800)                     the same channel               24.63
   ========  ==============================  =============================  ================

Rows of abutted filler cells hold about 22% Activ, and the GDS fill keeps
1.2 um off every cell, so it never reached them (review finding F1). The
metal windows had two faults of the fill script: ``fill_region`` returns
the polygons too small for one 4 um square apart from the rest, and they
were dropped, so the 1 um squares never reached the strips between the
rails of filler rows (Metal1 11.5% there); and the 1 um squares of Metal3
to Metal5 stood 0.9 um off the wires on a 1.9 um pitch. The flow now takes
filler cells out wherever four neighbouring rows are all filler over 20 um
or more (``flow/fill_gaps.tcl``, in the final stage), and the fill keeps the
slivers and uses 1 um squares on a 1.44 um pitch, 0.45 um off the wires,
on every metal. Every sg13g2 cell carries its own ties under its rails and
the rails are the grid's followpins, so a gap leaves no well untied.

A trial on R12's database (fill gaps, merge with the flow's layer file,
fill, then the kit's density deck with two threads, 22 minutes)::

   [INFO FLW-0434] 831878 of 1110878 filler cells removed from 847 rows, 3.0157 mm2, blocks of 4 rows and 20.0 um

.. table:: Lowest 800 um window per layer, trial on R12 (own window script, matching the deck to 0.01%)

   ======  =====  =====================  =========================
   Layer   R12    Fill fix only          Fill fix and filler gaps
   ======  =====  =====================  =========================
   Activ   23.6   23.7                   33.3
   Metal1  17.5   31.0                   31.0
   Metal3  23.2   23.7                   28.3
   Metal4  24.6   25.3                   34.2
   ======  =====  =====================  =========================

The density deck found no window under its floor on the trial (14 on R12),
with chip densities of Activ 41.25% (R12 35.34%), GatPoly 16.99%, Metal1
39.45% and Metal2 to Metal5 36.4 to 49.6%. The kit's fill and well tables
and the front-end tables found no marker. The back-end deck was not run
on the trial.

1.3 SRAM clock lead
-------------------

``scripts/check_clocks.tcl`` on copies of R12's databases shows where the
leads moved after the trim:

.. table:: SRAM lead and shift skew through R12's last stages

   ================  ===============  ========  ===========================
   Database          SRAM lead, ns    Findings  Shift skew g0/g1/g2/g3, ns
   ================  ===============  ========  ===========================
   SRAM trim         0.971 to 1.396   3         0.459/0.451/0.447/0.470
   ECO               0.965 to 1.469   7         0.507/0.484/0.480/0.485
   touch (final)     0.965 to 1.481   9         0.513/0.484/0.461/0.477
   ================  ===============  ========  ===========================

The ECO moved macro clock pins by -0.053 to +0.086 ns and their facing
flops by -0.065 to +0.115 ns, through redrawn clock wires, antenna diodes
on clock nets and coupling to its new wires; hold buffers are not on clock
nets. The touch stage's clock-pin slew buffer moved one facing flop by
0.206 ns. In the trim itself, the 0.1 ns aim short left seven macros just
under 1.4 ns once the routed delay came within 0.03 ns of its estimate,
flop delays were planned from the planned macro delay instead of the one
applied, and the shift group limits counted falling-edge and ring-clock
flops.

The trim now plans from the routed macro delay, aims 0.03 ns short, and
holds each facing flop to its group's true limit, and a last round
(stage ``sram_last``) trims the touched chip on its own extraction and
gives the final database. A trial round on a copy of R12's touched chip
(four threads, 820 s):

.. table:: Trial of the last round on R12's touched chip

   ===========================  ========================  ========================
   Figure                       R12 final                 After the last round
   ===========================  ========================  ========================
   SRAM lead                    0.965 to 1.481 ns, 9      1.027 to 1.381 ns, 13 of
                                findings, 4 of 13 inside  13 inside, PASS
   Shift skew g0/g1/g2/g3       0.513/0.484/0.461/0.477   0.513/0.572/0.461/0.537
   Func setup / hold, slow      0.555 / 0.113 ns          0.555 / 0.124 ns
   Func setup / hold, fast      2.452 / 0.055 ns          2.452 / 0.011 ns
   Shift, capture hold, fast    0.073 and 0.055 ns        0.011 and 0.011 ns
   ===========================  ========================  ========================

The round added 7 macro and 197 flop delay cells with no router or
antenna violation. Hold stays met at the fast corner by 0.011 ns in the
flow's own timing; the worst path is a scan hop into a delayed facing flop
(``u_line_mem1.u_buf1.rdata[54]``, pin SCD).

The ECO's warning FLW-0318 of 0.767 ns came from the check, not the clock:
``flow.sdc`` leaves ``test_mode`` free, so its data arrival at the select of
the ring clock mux counted into the arrival at
``u_core.u_clk_rst.u_ring_sync.meta`` and rose 0.83 ns once the nets were
routed, while the clock latency there moved 0.031 ns. The check now
compares clock-path arrivals only and names the sink. On R12's two ECO
databases it reads 0.171 ns at ``u_core.u_fft_seq.rot_s[13]``, a real move
from nine antenna diodes and coupling.

2 Run R13
=========

R13 is ``make place-report gds NUM_CORES=8`` in a second checkout with an
empty build folder: the flow of commit 6f222f6 (grid fix and spill report)
up to the group trim, and from the SRAM lead trim on the flow of commit
809aed9 (trim changes and the last round), once the trial of section 1.3
had landed. The make of 6f222f6 had reached the ECO when it was stopped;
its trim stage kept its stamp, since its inputs did not change. The final
and GDS stages, with the filler gaps and the new fill, and ``make signoff
-j2`` ran at commit 037a787, whose flow files differ from 809aed9 only in
those two stages and in the order of the sign-off checks.

.. table:: R13 by stage

   ===============  =====  ====================================================
   Stage            Ended  Figures
   ===============  =====  ====================================================
   floorplan        00:47  9 supply pads linked, 7 strap vias removed
   placement        00:51  the same placement as R12, spill below
   clock tree       01:03
   global route     01:09  12.25% usage, 0 overflow (as R12)
   detailed route   01:37  0 violations
   group trim       01:54  worst shift group skew 0.718, then 0.489 ns
   SRAM lead trim   02:50  round 1: 17 macro and 385 flop delay cells, 23
                           flops short of room; round 2: 20 cells; lead 0.904
                           to 1.387 ns
   ECO              03:23  slow pass 1,100 cells; fast pass 71 cells and 345
                           antenna diodes, hold +0.020 ns at fast, 0 antenna
                           nets; FLW-0318 names clkload334/A at 0.155 ns
   touch            03:49  130 cells, hold +0.073 ns at fast
   last SRAM round  03:58  113 flop delay cells, no macro cell, 0 flops short
                           of room, 0 router violations, lead 1.051 to 1.387
                           ns by its own timing
   final and GDS    04:07  831,822 of 1,110,355 filler cells taken out
                           (3.02 mm2); filled and sealed GDS
   ===============  =====  ====================================================

The ECO's clock drift warning now names its sink, ``clkload334/A``, one of
the tree's dummy loads, which moved 0.155 ns when the router redrew its
leaf net. It clocks nothing, and the leads are trimmed again afterwards.

The placement report gives each unit's cells against its channel:

.. table:: Spill of R13's placement (3_place_spill.rpt)

   ==============  ======  =======  =====  =====  ======  ======
   Unit            Cells   Channel  Above  Below  Beside  Spill
   ==============  ======  =======  =====  =====  ======  ======
   u_fft_line0     10,632  7,864    0      0      2,768   26.0%
   u_fft_line1     10,606  10,256   0      0      350     3.3%
   u_fft_line2     10,620  9,763    0      0      857     8.1%
   u_fft_line3     10,678  7,746    2,080  0      852     27.5%
   u_line_mem0     997     928      2      0      67      6.9%
   u_line_mem1     995     993      2      0      0       0.2%
   u_line_mem2     995     993      2      0      0       0.2%
   u_line_mem3     996     929      2      0      65      6.7%
   u_precoder      15,599  6,552    37     4,942  4,068   58.0%
   u_coef_mem      1,453   1,448    4      1      0       0.3%
   u_link_rx       2,809   2,142    146    521    0       23.7%
   ==============  ======  =======  =====  =====  ======  ======

More than half of the precoder lies outside the coefficient channel,
below it in the middle band and west of the bank stack (review finding F4).
R13 still routes without overflow, so the floorplan was left as it is.

The project's checks on R13's final database, run by ``make signoff``:

.. table:: Project checks on R13

   ===================  =======  ================================================
   Check                Verdict  Figures
   ===================  =======  ================================================
   check_clocks         PASS     SRAM lead 1.051 to 1.387 ns, all 13 macros
                                 inside (R12 0.965 to 1.481 ns); shift skew
                                 0.451, 0.560, 0.465, 0.548 ns; link_clk
                                 capture insertion 1.181 to 1.496 ns
   check_hold_buffers   PASS     2,072 hold buffers, 2.06% of cell area
   check_scan           PASS     8 chains, 1,393 to 1,394 flops
   check_floorplan      PASS     54.92% over the L at global placement, pads
                                 34, 37, 14, 5
   check_top_layer      PASS     no signal wire above Metal5
   ===================  =======  ================================================

3 Whole Run S14
===============

``make signoff -j2`` on R13 (05:15 end, 68 minutes after the GDS, the
whole sign-off run on ten threads with the project's scripts beside it)
ended::

   SIGNOFF OPEN oboe_vtx (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open check is the routing check's top_layer item, a 'tool:' row,
which again counts the 66 pad ports on their bond pads; the project's
``scripts/check_top_layer.py`` stands in and passes. Every script of
``make signoff`` passed:

.. table:: make signoff on R13

   =====================  =======  ==============================================
   Check                  Verdict  Figures
   =====================  =======  ==============================================
   signoff_full (S14)     OPEN     28 passed, routing open ('tool:' row)
   x_check                PASS     no control output unknown after reset
   check_scan             PASS     8 chains of 1,393 to 1,394 flops
   check_floorplan        PASS     54.92% over the L at global placement
   check_top_layer        PASS     no signal wire above Metal5
   check_clocks           PASS     SRAM lead 1.051 to 1.387 ns, shift skew at
                                   most 0.560 ns, link_clk at most 1.496 ns
   check_hold_buffers     PASS     2.06% of cell area
   chain_sim              PASS     22,506 shift pulses, 22,710 bits compared
   check_shift_ir         PASS     VDD 0.425%, VSS 0.459% (limit 1.6%)
   signoff_shift          PASS     power 89.65 mW, drop VDD 0.277%, VSS 0.281%
   =====================  =======  ==============================================

.. table:: S14 against S13b

   =========================  ==========================  ==========================
   Figure                     S13b on R12                 S14 on R13
   =========================  ==========================  ==========================
   Func setup, slow           +0.195 ns (recovery)        +0.180 ns (recovery)
   Worst hold                 +0.068 ns (func, fast)      +0.037 ns (fast, every
                                                          mode)
   Power, func workload       136.76 mW                   137.20 mW
   Static drop VDD / VSS      0.64% / 0.63%               0.634% / 0.629%
   DRC                        383 findings, 3 of 9 items  0, 3 of 3 items
   LVS                        26 of 27 (stale row)        26 of 26
   Goals                      1 of 1                      2 of 2 (die area
                                                          16,688,945 um2)
   =========================  ==========================  ==========================

The worst hold path, at the fast corner in all three modes, is a scan hop
into a facing flop that the last SRAM round delayed::

   slack hold  0.037112  u_core.u_line_mem1.u_buf0.rdata[23]$_DFF_P_/SCD <- u_core.u_fft_line1.bank[248]$_DFFE_PP_/Q

so hold now has 0.037 ns of margin where it had 0.068 ns. The back-end
deck's raw database lists only the 1,113 pad exit-length markers inside
the kit's pad cells, which the command does not count; the front-end and
well decks list none, and the density deck (30 minutes) finds no window
under its floor. The command wrote ``runs/signoff.csv`` (19 figures).

R13's build folder started empty in this checkout, but the make was
resumed twice at later commits, as section 2 gives, so it is not one
uninterrupted run of one commit from an empty folder. Stages before the
SRAM lead trim ran at commit 6f222f6 and had the same inputs at the later
commits. The release run repeats ``make signoff`` at one commit from an
empty build folder.

4 Next
======

- Release run: ``make signoff`` and ``make handoff`` from a clean checkout
  and an empty build folder at one commit.
- Hold margin: the last SRAM round leaves 0.037 ns at the fast corner on
  scan hops into delayed facing flops; a hold pass after the last round
  that keeps off the clock nets would restore margin without moving the
  leads.
- link_clk capture insertion reads 1.496 ns against 1.5 ns.
