.. ---------------------------------------------------------------------------
.. signoff_3.rst  third whole sign-off run, on run R3
.. ---------------------------------------------------------------------------

==========================================
Run Record: Third Sign-off of the Chip
==========================================

1 Runs
======

``make signoff-full`` started ``signoff run signoff/oboe_vtx.toml -j 10 --out
build/signoff_full --record`` at 21:59 on run R3 (``route_3.rst``): the RTL
of commit 412a4d1, the routed and ECO-repaired ``6_final.odb`` and the
sealed, filled ``6_final.gds`` (flow of commit b764f23). ``make
signoff-shift`` ran the shift-mode configuration with ``--only power,ir``
beside it, and the project's scripts ran by their make targets on the same
database.

2 Verdicts
==========

The lines below are those that the whole run had printed when this record
was written, after two hours, in the order they finished. The DRC decks and
the LVS extraction had then run for half an hour, and the timing, drop,
routing, macro, grid and electrical checks had not reported, so
``runs/signoff.csv`` was not written.

.. table:: Verdict lines of S3

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   PASS     lock          2 of 2
   N/A      frozen        the configuration freezes nothing
   N/A      rebuilt       no [[rebuilt]] view is listed
   PASS     design        14 of 14
   PASS     size          2 of 2
   PASS     bench         17 of 17 (twelve runs, 62 s)
   PASS     coverage      3 of 3
   PASS     structure     6 of 6
   PASS     equiv         6 of 6, with scan_en = 0 and test_mode = 0
   PASS     antenna       1 of 1
   PASS     gatesim       24 of 24
   PASS     mutants       2 of 2 (eight survivors, listed in the README)
   PASS     placement     3 of 3
   FAIL     crossings     15 of 16, the one failure being the pending row
   PASS     power         5 of 5 (functional workload)
   =======  ============  ====================================================

The crossings check now passes every crossing and asynchronous input, with
the func exception through the link pads' core pins. Its only failure is
the pending row that S2 left, which must go::

   fail pending/*: nothing fails under the pending row oboe_vtx:crossings: remove the row

The shift-mode run passed its power and drop checks again on R3 (``SIGNOFF
PARTIAL``, 2 passed, 92.0 mW in the shift window). The stand-in script read a shift drop of 4.70 mV
(0.392%) on VDD and 4.52 mV (0.377%) on VSS on the chain simulation's
activity.

3 Own Timing Before the Verdict
===============================

Since the timing checks had not reported, the one-corner figures of
``make corner-timing`` on the same database (``route_3.rst``, section 3)
give the expected timing verdict: func misses setup by 0.686 ns and hold by
0.297 ns at the slow corner and hold by 0.011 ns at the fast one, capture
misses hold by 0.393 ns (slow) and 0.218 ns (fast), and shift meets both at
both corners. Those figures use the flow's extraction, not sign-off's.

4 Next
======

The pending row for crossings is removed. The ECO stage now runs two
sessions, slow then fast, measures the test-mode pins on the routed chip's
extraction, and puts the reset pins' test-mode delay on the rst_n branch of
their reset gates. Trial E3 ran both passes on a copy of R3's routed
database in a scratch folder, at four threads beside this run, with the
test-mode pins still measured on placement estimates. ``make
corner-timing``'s script on its result read:

.. table:: One-corner slack of trial E3 against R3 (ns, worst setup / worst hold)

   =========  ===============  ===============  ===============  ===============
   Mode       R3 slow          R3 fast          E3 slow          E3 fast
   =========  ===============  ===============  ===============  ===============
   func       -0.686 / -0.297  +2.823 / -0.011  +0.213 / +0.031  +2.823 / -0.028
   capture    +2.814 / -0.393  +3.818 / -0.218  +2.818 / -0.411  +3.819 / -0.247
   =========  ===============  ===============  ===============  ===============

The capture misses of E3 sit at the scan inputs of ``fall_half[0]`` and
``fall_half[16]``, whose clock the placement estimate put 0.4 ns early; a
session on E3's extraction lists both (-0.411 and -0.312 ns), and the stage
now measures on the extraction. The fast pass moved one clock sink by
0.115 ns. The tree stage reads the same delay edit, so the next make
starts again from the clock tree. A whole sign-off run takes more than two
hours on this chip, and must start with at least that much of the session
left.
