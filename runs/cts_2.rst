.. ---------------------------------------------------------------------------
.. cts_2.rst  frozen outline, second clock tree and global route
.. ---------------------------------------------------------------------------

=========================================================
Run Record: Frozen Outline, Second Tree and Global Route
=========================================================

1 Runs
======

The RTL of commit 61fe174 was synthesized again (70,798 logic cells, 1.0972
mm2) and the outline fixed from it at 52% over the L: core 3,554.40 x
3,201.66 um on a die of 4,265 x 3,913 um. Run P4 is ``make scan`` on that
outline (flow of commit 8f53851), C6 is ``make cts`` (commit b89e825) and G2
is ``make global_route`` (commit 6a5dd61), all on eight threads. A second
global placement of the same inputs, and a detailed placement of it in a
scratch folder, gave databases identical to the first byte for byte, so the
stages repeat exactly at eight threads.

2 Placement
===========

At global placement the utilization over the L is 54.88%, and the floorplan
check passes. With ideal clocks the placed chip misses setup by 2.61 ns at
the slow corner (TNS -51.4 ns), against -2.66 ns on the earlier outline::

   utilization over the L   54.88 %  (cells 1.3941 mm2, macros 4.1578 mm2, L 10.1172 mm2)
   [INFO FLW-0130] Placed, slow corner, func: setup WNS -2.609 ns, TNS -51.432 ns

The stitch gave eight chains of 1,392 to 1,393 flops, as before.

3 Clock Tree
============

Three changes went into C6. Timing repair keeps its buffers, clock nets over
a fanout of 8 are split before the balance (the ``ring_clk`` root had 16
loads), and trim cells use delays measured in the tree::

   [INFO FLW-0235] clknet_0_u_core.core_ring_clk: 16 loads split over 2 buffers
   [INFO FLW-0210] common register latency 5.502 ns
   [INFO FLW-0210] 1529 clock pins balanced, 298 outside the window, 3635 cells added

The chain heads' scan input branches got no delay cells, because the flow
constraints let the test inputs change 10 ns after the falling edge. A trial
of the balance on global route parasitics (``CTS_BALANCE_ROUTED = 1``, in a
scratch folder on four threads) stopped after the first global route::

   [ERROR EST-0104] inconsistent parasitics state

4 Global Route
==============

The first G2 attempt ran the flow's repair after global route. With both
corners in one session the sample clock takes the slow latency up to its
divider at the fast corner too, and hold repair worked on misses at the
``out_ddr`` scan inputs that no one-corner session has, ten endpoints in four
minutes, stuck at the same worst path::

     310 |       0 |     363 |            0 |    +0.1% |  -6.144 | -376.447 | u_core.u_out_ddr.fall_half[24]$_DFF_N_/SCD

It was stopped after 33 minutes, and the stage now skips the flow's repair
(``SKIP_INCREMENTAL_REPAIR = 1``). Repair moves to an ECO stage on the routed
database with one corner a session. The second attempt routed with no
overflow, 12.4% of the resources, and no antenna violation.

5 Clock Figures
===============

The table compares the tree (placement parasitics) with global route, where
the clock nets carry routed parasitics. Skew is the spread of all registers
of a group in the shift view, at the slow corner.

.. table:: Clock figures of C6 and G2 (slow corner)

   ===========================  ===========  ===========  ===========
   Figure                       Target       C6 (CTS)     G2 (route)
   ===========================  ===========  ===========  ===========
   Skew, group 0                0.60 ns      0.53 ns      2.87 ns
   Skew, group 1                0.60 ns      0.58 ns      1.83 ns
   Skew, group 2                0.60 ns      0.58 ns      1.54 ns
   Skew, group 3                0.60 ns      0.71 ns      0.90 ns
   SRAM lead, least             1.0 ns       1.09 ns      0.74 ns
   SRAM lead, most              1.4 ns       1.41 ns      1.47 ns
   SRAM clock slew, most        0.2 ns       0.054 ns     0.056 ns
   Link insertion below mux     1.5 ns       1.22 ns      1.06 ns
   Hold cells, share of area    10%          1.58%        1.58%
   ===========================  ===========  ===========  ===========

The balance holds with placement parasitics and is lost once the clock nets
are routed, more than in G1: registers of group 0 start at 3.55 ns against
a mean of 5.59 ns. A trim on extracted clock parasitics of the routed
database is the next step for the skew target.
