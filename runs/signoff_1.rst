.. ---------------------------------------------------------------------------
.. signoff_1.rst  first whole sign-off run on the routed chip
.. ---------------------------------------------------------------------------

==========================================
Run Record: First Sign-off of the Chip
==========================================

1 Run
=====

``signoff run signoff/oboe_vtx.toml -j 8 --out build/signoff_full`` judged
run R1 (``route_1.rst``): the netlist of commit 61fe174, the routed
``6_final.odb`` and ``6_final.gds`` with seal ring and fill. The power
sources are now the feed points of the twelve core supply pads.

2 Verdicts
==========

The checks printed the lines below, in the order they finished. A FAIL whose
only item is "nothing fails under the pending row" is a pass whose row in
``signoff/pending`` has been removed since.

.. table:: Verdict lines of the run

   =======  ============  ===================================================
   Verdict  Check         Items
   =======  ============  ===================================================
   PASS     lock          2 of 2
   N/A      frozen        the configuration freezes nothing
   N/A      rebuilt       no [[rebuilt]] view is listed
   PASS     design        14 of 14
   PASS     size          2 of 2
   PASS     bench         16 of 16
   FAIL     structure     6 of 7, pending row only
   PASS     coverage      3 of 3
   FAIL     equiv         6 of 7, pending row only
   FAIL     crossings     15 of 16, pending row only
   FAIL     antenna       1 of 2, pending row only
   FAIL     placement     3 of 4, pending row only
   FAIL     gatesim       22 of 23, pending row only
   FAIL     grid          11 of 12, pending row only
   FAIL     parasitics    3 of 4, pending row only
   OPEN     electrical    4 of 28
   OPEN     slack         43 of 57
   FAIL     power         5 of 6, pending row only
   FAIL     corners       15 of 16, pending row only
   PASS     mutants       2 of 2
   FAIL     constrained   26 of 27, pending row only
   OPEN     clocks        23 of 30
   FAIL     exceptions    3 of 4, pending row only
   FAIL     sdc           34 of 35, pending row only
   FAIL     macros        15 of 16, pending row only
   =======  ============  ===================================================

3 Misses
========

Slack. The slow corner meets setup in the func mode (+0.681 ns) but not hold
(-0.430 ns, 180 endpoints): the worst is an update word into coefficient
bank 2, whose clock lead came out at 0.85 ns once routed, and the next are
coefficient read registers against the precoder, where the routed tree moved
the two by 0.4 ns. The fast corner misses setup by 1.10 ns on the scan input
of two chain heads (``link_data[5]`` into ``out_ddr.fall_half[27]``), a path
that the func constraints time because the scan input's setup check has no
scan-enable condition. Shift misses hold by 3.32 ns at those chain heads, and
capture misses hold by 5.70 ns on the functional D pins of the falling-edge
link capture registers and removal by 3.59 ns on ``rst_n`` into the divider's
falling-edge synchronizer::

   fail hold/func/slow_1p08V_125C: -0.43048 ns (at least 0), u_core.u_precoder.u_coef_update.hold_data[2][63]$_DFFE_PP_/Q to u_core.u_coef_mem.u_bank2.u_macro/A_DIN[63]; 180 of 23646 endpoints miss
   fail setup/func/fast_1p32V_m40C: -1.1012 ns (at least 0), link_data[5] to u_core.u_out_ddr.fall_half[27]$_DFF_N_/SCD; 2 of 23759 endpoints miss
   fail hold/shift/slow_1p08V_125C: -3.3249 ns (at least 0), link_data[1] to u_core.u_link_rx.second_data[0]$_DFF_N_/SCD; 4 of 22247 endpoints miss
   fail hold/capture/slow_1p08V_125C: -5.7046 ns (at least 0), link_data[1] to u_core.u_link_rx.second_data[1]$_DFF_N_/D; 130 of 22272 endpoints miss

Electrical. 291 pins exceed the slow corner's 2.507 ns slew, the worst
5.85 ns, and 157 outputs exceed 300 fF. Timing repair had removed the buffers
on single-load nets and left gates such as ``u_core.u_fft_line2._17304_``
(an ``xnor2_1``) driving a flop 320 um away, which no later step repaired.
The ``ring_clk`` root buffer drives 16 buffers (the limit is 8).

Clocks. The falling-edge ``link_clk`` capture registers sit 0.79 ns from the
mean of the link's port registers (0.68 ns allowed), because the input pad
falls 0.7 ns slower than it rises. In capture, the two slot counter
registers, clocked ahead of the group gates at 0.91 ns, lie 4.43 ns from the
mean of the port registers (1.2 ns allowed).

4 Fixes for the Next Run
========================

Timing repair keeps every buffer (``SKIP_BUFFER_REMOVAL``), clock nets over a
fanout of 8 are split before the balance, and trim cells use delays measured
in the tree. The func constraints get a false path from the link pins to the
scan inputs, which ``scan_en`` deselects in that mode. The falling-edge link
capture registers and the slot counter are listed as registers clocked apart,
with their reasons.

A minimum input delay of 10 ns after the falling test clock edge was tried in
the shift and capture constraints. The early sign-off run rejected it, since
the specification's test-mode port limit asks for a minimum of at most 0 ns::

   fail input_delay/capture: link_ctl[0], link_ctl[1], link_data[0] and 27 more: [10, 10] ns as written at slow_1p08V_125C (min at most 0, max at least 10)

The test constraints keep a minimum of 0 ns. The chain heads' scan input
branches are given delay cells against the shift constraints in the ECO
stage on the routed database. The capture-mode hold on the D pins of the
falling-edge link capture registers cannot be met by delay, which would close
the functional link window, and needs those registers to hold their value in
test mode (an RTL change).

5 Not Reported
==============

Routing, the VSS drop, DRC and LVS had not reported when the session that ran
them ended, and their results were lost with its build folder. The VDD drop
read 0.71% at the simulated power (1.6% allowed). The density part of DRC
read Activ 33.59%, GatPoly 12.46%, Metal1 33.37% and Metal2 30.25% against
floors of 35%, 15%, 35% and 35%; the other metal layers lay between 43% and
47%. The GDS step of the next run adds Activ and GatPoly pairs and smaller
Metal1 and Metal2 squares for these floors.
