.. ---------------------------------------------------------------------------
.. route_2.rst  detailed route, final database and GDS of run R2
.. ---------------------------------------------------------------------------

==============================================
Run Record: Second Routed Chip and Its GDS
==============================================

1 Run
=====

Run R2 is ``make route`` and ``make gds`` on the global route G2
(``cts_2.rst``), flow of commit 6a5dd61, eight threads. Unlike R1, every step
ran inside its make stage. The picture ``oboe_vtx_routed.png`` shows the SRAMs
and pads in grey and the routing on Metal2 to Metal5; it was drawn from
``6_final.def`` with the layer setup of commit b32a6f5, because the final
stage's own picture step of commit 6a5dd61 drew no layer.

2 Detailed Route
================

The router cleared 19,562 markers in five iterations, and checked antennas.
The antenna repair inserted 50 diodes, and the router cleared the 295
markers that they caused in four more iterations. The stage took 72 minutes
and 5.7 GB.

.. table:: Router markers by iteration

   ==============  =======  =====  =====  ===  ===
   Pass            0        1      2      3    4
   ==============  =======  =====  =====  ===  ===
   Main route      19,562   5,163  4,379  141  0
   Antenna (50)    295      31     14     0    \-
   ==============  =======  =====  =====  ===  ===

The routed chip has 5.30 m of signal wire and 615,101 vias::

   Total wire length = 5301447 um.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

3 GDS
=====

``flow/gds_finish.py`` added the seal ring and filled every metal, Activ and
GatPoly in 301 s. Against R1 it adds 0.6 um squares on Metal1 and Metal2 and
pairs of an Activ square with a GatPoly bar across it, for the density
floors that the first sign-off run found missed. Whether they are now met is
decided by the decks of the sign-off run S2 (``signoff_2.rst``).

.. table:: Fill cells in 6_final.gds

   ==========  =================================================
   Layer       Fill cells (squares)
   ==========  =================================================
   Metal1      68,504 of 4 um, 97,636 of 1 um, 322,236 of 0.6 um
   Metal2      135,181 of 4 um, 234,938 of 1 um, 248,289 of 0.6 um
   Metal3      135,558 of 4 um, 232,380 of 1 um
   Metal4      154,194 of 4 um, 339,867 of 1 um
   Metal5      225,615 of 4 um, 467,181 of 1 um
   TopMetal1   61,411 of 8 um
   TopMetal2   54,347 of 8 um
   Activ       82,737 pairs with GatPoly, 25,531 squares of 1.6 um
   ==========  =================================================

4 Project Checks on the Final Database
======================================

These ran by their make targets on ``6_final.odb``, its netlist and the
flow's own extraction (``6_final.spef``):

.. table:: Project checks of run R2

   ======================  =======  ==================================================
   Check                   Verdict  Figures
   ======================  =======  ==================================================
   x_check                 PASS     no X or Z on any control output in 400 cycles
   check_scan              PASS     8 chains, 1,392 to 1,393 flops, 25.03% per edge
   chain_sim (final)       PASS     22,490 shift pulses, 22,704 bits, no mismatch
   check_hold_buffers      PASS     1,548 cells, 1.58% of the standard-cell area
   check_floorplan         PASS     54.88% over the L at global placement, 90 pads
   shift_ir                PASS     VDD 0.499%, VSS 0.362% at 58.3 mW, limit 1.6%
   check_clocks            FAIL     group skew 0.82 to 1.01 ns, SRAM lead 0.29 to 1.70 ns
   ======================  =======  ==================================================

The shift group skew comes out at 0.82, 0.90, 1.01 and 0.82 ns for groups 0
to 3 with extracted clock wires, against 0.53 to 0.71 ns at the tree. The
SRAM lead spreads with the group skew: the balance sets each macro 1.2 ns
ahead of the mean of the registers that face it, and those registers spread
by up to 1 ns (mean leads 0.64 to 1.39 ns)::

   FAIL  group 2 skew 1.013 ns, at most 0.6 ns: u_core.u_coef_mem.u_bank2.rdata[30]$_DFF_P_/CLK at 2.599, ...
   FAIL  u_core.u_coef_mem.u_bank2.u_macro leads u_core.u_precoder.u_coef_update.hold_data[2][50]$_DFFE_PP_/CLK by 0.289 ns, at least 1.0 ns required
   FAIL  u_core.u_line_mem0.u_buf0.u_macro leads u_core.u_precoder.pc_point0[28]$_DFFE_PP_/CLK by 1.703 ns, at most 1.4 ns allowed
