.. ---------------------------------------------------------------------------
.. route_7.rst  run R11 and the SRAM clock lead trim trial
.. ---------------------------------------------------------------------------

==============================================
Run Record: Eleventh Chip and SRAM Lead Trim
==============================================

1 Run R11
=========

The machine was replaced again and every build folder was lost. R11 is
``make gds NUM_CORES=8`` from an empty build folder, flow of commit
792f45d (the same flow inputs as R10). This machine is slower: detailed
routing took 71 minutes (R10: 27), and the whole flow ran from 11:24 to
16:38.

R11 repeats R10 figure for figure wherever the two were compared: global
route 12.25% with 0 overflow, detailed route 0 violations, the trim's 57
and 6 delay cells and group spreads (worst 0.489 ns after round 2), the
ECO's 860 slew buffers and 1,060 cells in its slow pass, its fast pass
(106 cells, hold -0.016 ns before the touch stage), and the touch fast
pass (122 cells, hold +0.070 ns at the fast corner). S10's sign-off timing
figures on R10 are therefore taken to hold for R11, which was not timed
by sign-off itself in this session.

2 SRAM Lead Trim Trial
======================

``flow/sram_trim.tcl`` measures each SRAM's lead over its facing flops in
func at the slow corner on the routed extraction, delays a macro clock pin
whose latest facing flop leads by more than 1.35 ns, and delays clusters
of facing flops (up to eight on one clock net, buffer last for the slew)
that lead by less than 1.05 ns, never past the top of their shift group.
One round ran on a copy of R11's ``5_4_trim2.odb`` (four threads): 13
macro and 307 flop delay cells, 0 router violations, 3 antenna nets (which
the ECO repairs in the flow). ``scripts/check_clocks.tcl`` on its output:

.. table:: SRAM lead and shift skew before and after one round (ns)

   =========================  ================  ================
   Figure                     R10 final         trial round 1
   =========================  ================  ================
   SRAM lead, all macros      0.722 to 1.820    0.912 to 1.394
   macros inside 1.0 to 1.4   0 of 13 (21       5 of 13
                              findings)
   shift group skew           0.442 to 0.511    0.447 to 0.470
   link_clk insertion         1.522             1.549
   =========================  ================  ================

The eight macros still short are the line buffers and the twiddle table,
all low by 0.016 to 0.088 ns: their clock delay cells came out up to
0.1 ns longer after routing than estimated. A second round on the same
database added 42 flop delay cells and moved the worst lead only from
0.912 to 0.912 ns, since the early flops sit at their group's top. A
give-back step (shorter masters for a macro's own trim cells) was added to
the script and tried once; it changed nothing in that trial, and the cause
was not found before the session's end. The trial's databases were not
taken through the ECO, so its hold cost is not known. The flow now runs
two rounds of the trim after the group rounds (``flow/trim.mk``); no full
run has used it yet, and the link_clk figure above is from the trial's
database before any ECO.

3 Deck Run S12
==============

``signoff run --only drc,lvs,routing -j 8`` on R11's final views
(checkout 5c55af6, without the kit's extra DRC rules as the release run
does) started at 16:42 and had not finished when these records were
written, so drc and lvs still have no verdict.
