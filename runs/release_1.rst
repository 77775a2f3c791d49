.. ---------------------------------------------------------------------------
.. release_1.rst  release run of 1.0, flow R14 and sign-off S15
.. ---------------------------------------------------------------------------

=========================================
Run Record: Release 1.0, Runs R14 and S15
=========================================

1 Run
=====

Release 1.0 is commit 40b7c74. Its release run is ``make signoff -j2
NUM_CORES=8`` in a fresh clone of that commit with an empty build folder,
started at 05:58, followed by ``make handoff NUM_CORES=8`` in the same
checkout. Nothing was resumed or stamped by hand. The flow run is R14, and
its whole sign-off run is S15.

A first attempt at the same command on commit e6700e9 stopped after 5 s:
with ``-j2`` the stock flow's goals of the synthesis stage ran side by side,
and the second found no canonical RTLIL. Commit 40b7c74 calls the stock
flow with ``-j1`` and builds the flow serially before the checks run two at
a time. It changes no stage's inputs other than the command line that each
stage's hash holds.

Every database of R14 that was compared is identical to R13's, byte for
byte, by its sha256 sum: the synthesis netlist, the floorplan, the global
and detailed routes, both group trim rounds, both SRAM lead rounds, the
touch stage, the last SRAM round, the final database (12798f19...) and the
final netlist. The GDS files differ as bytes, and KLayout's ``strmcmp``
finds the same layout in both. The reports of the project's checks on the
final database are R13's line for line, apart from the paths. R14
therefore repeats R13's figures, which ``runs/route_9.rst``, section 2,
gives stage by stage. The flow took 2 hours 50 minutes to the GDS, and
R13's stages took 2 hours 47 minutes added up.

.. table:: R14 by stage

   ===============  =====  ====================================================
   Stage            Ended  Figures
   ===============  =====  ====================================================
   synthesis        05:59  71,055 logic cells
   floorplan        06:00  9 supply pads linked, 7 strap vias removed
   placement        06:05  spill as R13 (precoder 58.0% outside its channel)
   clock tree       06:18
   global route     06:25  12.25% usage, 0 overflow
   detailed route   07:00  0 violations
   group trim       07:18  worst shift group skew 0.489 ns
   SRAM lead trim   07:42  two rounds
   ECO              08:14  hold +0.020 ns at fast by the flow's timing
   touch            08:35  hold +0.073 ns at fast
   last SRAM round  08:42  113 flop delay cells, 0 router violations
   final and GDS    08:48  831,822 of 1,110,355 filler cells taken out;
                           filled and sealed GDS
   ===============  =====  ====================================================

2 Verdicts
==========

``make signoff -j2`` ended at 09:51, 3 hours 53 minutes after its start and
63 minutes after the GDS, and printed the lines below.

::

   Sign-off of oboe_vtx
   PASS  flow                   build/flow/logs/ihp-sg13g2/oboe_vtx/base
   PASS  signoff_full           SIGNOFF OPEN oboe_vtx (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   PASS  x_check                build/flow/signoff/x_check.log
   PASS  check_scan             build/flow/reports/ihp-sg13g2/oboe_vtx/base/check_scan.txt
   PASS  check_floorplan_final  build/flow/reports/ihp-sg13g2/oboe_vtx/base/check_floorplan_final.txt
   PASS  check_top_layer_final  build/flow/reports/ihp-sg13g2/oboe_vtx/base/check_top_layer_final.txt
   PASS  check_clocks_final     build/flow/reports/ihp-sg13g2/oboe_vtx/base/check_clocks_final.txt
   PASS  check_hold_final       build/flow/reports/ihp-sg13g2/oboe_vtx/base/check_hold_final.txt
   PASS  chain_sim              build/flow/logs/ihp-sg13g2/oboe_vtx/base/3_9_chain_sim.log
   PASS  check_shift_ir_final   build/flow/reports/ihp-sg13g2/oboe_vtx/base/check_shift_ir_final.txt
   PASS  signoff_shift          SIGNOFF PARTIAL oboe_vtx_shift (not signed off): 2 passed; not run: lock, design, ...

The paths are given from the checkout's root, and the shift run's list of
checks not run is cut short here. That run checks only power and ir.

The whole sign-off run S15 ended::

   SIGNOFF OPEN oboe_vtx (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open check is the routing check's top_layer item, the 'tool:' row of
``signoff/pending``, which reads 66 nets above Metal5, each a pad port on
its bond pad's TopMetal2 pin (``clk`` at 2262, 3808 um first). The other
five routing items pass, and ``scripts/check_top_layer.py`` finds no signal
wire above Metal5. A routing-only run of the command at version 1.6d on
R13's final database (``signoff run --only routing``, 5 minutes) read the
same 66 ports before the release run began, so the row stays.

.. table:: S15 by check, with the seconds from the run's start at which each ended

   ============  =======  =====  ===============================================
   Check         Verdict  Ended  Figures
   ============  =======  =====  ===============================================
   lock          PASS     0      the limits equal the locked ones
   bench         PASS     34     17 of 17 items, the runs 26 s in all
   slack         PASS     287    func setup +0.180 ns (recovery, slow), hold
                                 +0.037 ns (fast, every mode)
   electrical    PASS     284    28 of 28 items
   clocks        PASS     718    clock-pin slew at most 109.8 ps
   power         PASS     1,648  137.2 mW on the full-load workload (typical)
   ir            PASS     1,908  VDD 0.634%, VSS 0.629% (limit 1.6%)
   mutants       PASS     1,677  27 of 30, control 17 of 20
   coverage      PASS     219    lines 99.05%, branches 98.08%
   routing       OPEN     1,873  5 of 6 items, top_layer the 'tool:' row
   drc           PASS     3,614  3 of 3 items, 0 findings
   lvs           PASS     3,767  26 of 26 items
   goals         PASS     \-     4,000 symbols/s, die 16,688,945 um2
   ============  =======  =====  ===============================================

Every other check (design, size, placement, structure, antenna, equiv,
crossings, parasitics, corners, grid, constrained, sdc, exceptions,
gatesim, macros and rtl) passed. Every figure of S15's report equals S14's,
and the command wrote the same ``runs/signoff.csv``. The shift run gave
89.65 mW and 0.277% and 0.281% of drop.

The project's scripts on R14's final database and netlist, run by ``make
signoff``, gave the figures below.

.. table:: Project checks in the release run

   ===================  =======  ================================================
   Check                Verdict  Figures
   ===================  =======  ================================================
   x_check              PASS     no control output unknown after reset
   check_scan           PASS     8 chains of 1,393 to 1,394 flops, 25.02% at
                                 most on one shift edge
   check_floorplan      PASS     54.92% over the L at global placement, pads
                                 34, 37, 14, 5, keep-out corner empty
   check_top_layer      PASS     no signal wire above Metal5
   check_clocks         PASS     SRAM lead 1.051 to 1.387 ns, shift skew 0.451,
                                 0.560, 0.465, 0.548 ns, link_clk capture
                                 insertion 1.181 to 1.496 ns
   check_hold_buffers   PASS     2,072 hold buffers, 2.06% of cell area
   chain_sim            PASS     22,506 shift pulses, 22,710 bits, no mismatch
   check_shift_ir       PASS     90.84 mW, VDD 0.425%, VSS 0.459%
   ===================  =======  ================================================

Hold is thin at the fast corner only. In S15's func timing at that corner,
4 of 23,659 hold endpoints have less than 0.06 ns of slack and 169 less
than 0.1 ns, 103 of them scan inputs (SCD). At the slow corner none has
less than 0.1 ns.

3 Hand-off
==========

``make handoff NUM_CORES=8`` in the same checkout took 79 s (10:12 to
10:13) and wrote every view into ``build/handoff/`` with its
``SHA256SUMS``. The read-back found the abstract at 4,265.00 x 3,913.00 um
with 70 pins, and each timing model with 74 pins and four checks on
``link_data[0]``. Each model's session reported 994 drivers without
parasitics: the 35 input ports and the 31 pad outputs, which join their
bond pads without a wire, and 928 clock-tree dummy loads whose outputs
drive nothing. The timing models and the abstract equal those that the same
commands wrote from R13 and S14, and the parasitics differ only in their
date line.

.. table:: Hand-off set of release 1.0

   ===================================  ==========  ============
   View                                 Size        sha256
   ===================================  ==========  ============
   ``oboe_vtx.gds``                     227 MB      49b719f28fdb
   ``oboe_vtx.lef``                     13 kB       d5242fe7ba25
   ``oboe_vtx.v``                       48 MB       b78d8671a0ec
   ``oboe_vtx_slow_1p08V_125C.lib``     38 kB       aa21d1b9a0c7
   ``oboe_vtx_typ_1p20V_25C.lib``       38 kB       a218e3811e4a
   ``oboe_vtx_fast_1p32V_m40C.lib``     38 kB       06bbd4b0d63b
   ``oboe_vtx_slow_1p08V_125C.spef``    107 MB      3af914972430
   ``oboe_vtx_typ_1p20V_25C.spef``      107 MB      e3a77f56b153
   ``oboe_vtx_fast_1p32V_m40C.spef``    107 MB      49429a115ae5
   ``sdc/func.sdc``                     \-          ec149496918c
   ``sdc/shift.sdc``                    \-          99397f89b3f8
   ``sdc/capture.sdc``                  \-          28c43f3c3fca
   ``scan_chain_map.rst``               2 kB        3da75e4058df
   ===================================  ==========  ============

The drop maps in ``runs/`` were drawn from S15's tables and the shift
run's by ``make drop-maps`` at commit fd26d47, and ``doc/scan_chains.csv``
generated again from R14's final database equals the committed file.

4 Next
======

- The routing check's top_layer item stays open as a 'tool:' row until the
  command stops counting pad ports on their bond pads.
- Hold margin at the fast corner: a hold pass after the last SRAM round,
  kept off the clock nets and aimed at the 169 endpoints under 0.1 ns,
  would restore margin without moving the SRAM leads.
- link_clk capture insertion reads 1.496 ns against 1.5 ns.
