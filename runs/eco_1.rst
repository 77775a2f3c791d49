.. ---------------------------------------------------------------------------
.. eco_1.rst  first trials of the post-route ECO on the chip
.. ---------------------------------------------------------------------------

=======================================
Run Record: First Post-route ECO Trials
=======================================

1 Runs
======

Trial E1 ran ``flow/eco.tcl`` on a copy of run R2's ``5_route.odb`` in a
scratch folder, on four threads, with the fast corner alone loaded, so that
the sample clock's two-corner latency could not show hold misses that the
one-corner sign-off sessions do not have. Its edit hook put delay cells ahead
of the scan input and reset pins that ``flow/eco_test_pins.tcl`` had listed
from the shift and capture constraints at both corners. The stage is not in
the Makefile, and nothing of these trials reached the sign-off run S2.

2 Test-mode Pins
================

The listing found three chain heads whose scan input misses hold in shift,
and six reset pins whose removal misses in capture, on the routed database
of R2. The edit put 54 delay cells ahead of them::

   [INFO FLW-0343] u_core.u_link_rx.second_data\[2\]$_DFF_N_/SCD: 11 delay cells
   [INFO FLW-0343] u_core.u_clk_rst.u_fall_sync.q$_DFF_NN0_/RESET_B: 6 delay cells
   [INFO FLW-0344] 9 test-mode pins, 54 delay cells

The D pins of the 26 falling-edge link capture registers miss hold in capture
by up to 5.81 ns at the slow corner, and the rising-edge ones by up to
0.14 ns. Both are left out, since delay there would close the functional link
window.

3 Attempts
==========

The first attempt stopped at the first delay cell, because the stage held
every cell on a clock net, registers included, as dont_touch. The second
freed each listed register for its delay cells, and stopped in
``repair_design`` at the other registers::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_precoder.rd_addr\[2\]$_DFFE_PN0P_/RESET_B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net27778

The third held only the cells that drive a clock net, and registers only
while setup was sized. It repaired 188 nets for slew, fanout and capacitance
and 464 hold endpoints with 102 hold cells, then stopped at its own clock
check::

   [INFO FLW-0304] before    fast  setup WNS   -0.520 TNS    -0.790  hold WNS   -1.168 TNS   -47.858 ns
   [INFO FLW-0304] estimate  fast  setup WNS   -2.551 TNS    -3.964  hold WNS    0.050 TNS     0.000 ns
   [ERROR FLW-0309] The repair changed clock net net33616.

4 Diagnosis and Next Steps
==========================

The flow constraints time the link pins into the scan inputs of the link
capture registers as link_clk paths, which the func constraints drop, so the
11 delay cells on the ``second_data[2]`` scan input show as a setup miss of
2.55 ns in the ECO session that sign-off would not see. The flow constraints
need the same false path to the scan inputs. The clock check stopped on a
register whose cell the repair changed: ``repair_design`` or hold repair
sized a register that sits on a clock net. The stage must keep registers at
their size while it buffers their data nets, which the resizer's dont_touch
does not allow. Both are the next work for the ECO stage, before it goes
into the Makefile.
