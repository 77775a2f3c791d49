.. ---------------------------------------------------------------------------
.. README.rst  table of flow runs and their records
.. ---------------------------------------------------------------------------

=============
Oboe-VTX Runs
=============

Each row below is one run of the flow on the full-size design. Slack is at the
slow corner (1.08 V, 125 C) in the func mode, with 5% OCV and 0.34 ns of setup
uncertainty. A dash means that the stage was not reached or that the figure was
not measured in that run. Area is the standard-cell area after synthesis for
the placement runs and at the stage reached for the later ones, where the
clock tree, its balance cells and the hold cells count too. From the clock
tree on, slack is that of the propagated clocks, with placement parasitics
before routing.

====  ========  =========  ========  ========  =========  ========  =====  ==========  ====================
Run   Commit    Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)  Record
====  ========  =========  ========  ========  =========  ========  =====  ==========  ====================
P1    91f3dbb   placement  -8.43     -1,412    \-         0         \-     1.042       placement_1.rst
P2    3b8eac7   placement  -2.82     -61.0     \-         \-        \-     1.096       placement_1.rst
P3    61fe174   scan       -2.66     -56.7     \-         \-        \-     1.097       placement_1.rst
C5    61fe174   cts        0.366     0         0.091      \-        \-     1.640       cts_1.rst
G1    61fe174   grt        0.324     0         0.085      0         \-     1.657       cts_1.rst
R1    9333c23   gds        \-        \-        \-         \-        0      \-          route_1.rst
S1    9333c23   signoff    0.681     \-        -0.430     \-        \-     \-          signoff_1.rst
P4    8f53851   scan       -2.61     -51.4     \-         \-        \-     1.097       cts_2.rst
C6    b89e825   cts        \-        \-        \-         \-        \-     1.598       cts_2.rst
G2    6a5dd61   grt        \-        \-        \-         0         \-     1.598       cts_2.rst
R2    6a5dd61   gds        \-        \-        \-         \-        0      1.601       route_2.rst
E1    7fb9207   eco        \-        \-        \-         \-        \-     \-          eco_1.rst
S2    6a5dd61   signoff    \-        \-        -5.557     \-        \-     \-          signoff_2.rst
C7    3124da6   cts        0.654     0         0.070      \-        \-     1.654       route_3.rst
G3    3124da6   grt        \-        \-        \-         0         \-     1.654       route_3.rst
E2    b764f23   eco        \-        \-        -0.011     \-        0      1.667       route_3.rst
R3    b764f23   gds        -0.686    -1.42     -0.297     \-        0      1.667       route_3.rst
S3    b764f23   signoff    \-        \-        \-         \-        \-     \-          signoff_3.rst
E3    95e0932   eco        0.213     0         -0.028     \-        \-     \-          signoff_3.rst
S4    0dc703b   signoff    -1.522    \-        -0.572     \-        \-     \-          signoff_4.rst
C8    8d76cda   cts        \-        \-        \-         \-        \-     1.621       route_4.rst
G4    4d10b24   grt        \-        \-        \-         0         \-     1.621       route_4.rst
E4    32e3fff   eco        \-        \-        -0.047     \-        0      1.631       route_4.rst
R4    32e3fff   gds        0.011     0         -0.111     \-        0      1.631       route_4.rst
S5    067c7ff   signoff    -0.756    -6.08     -0.103     \-        \-     \-          route_4.rst
S6    07b96c6   signoff    -0.756    -6.08     -0.103     \-        \-     \-          signoff_6.rst
P5    07b96c6   placement  \-        \-        \-         \-        \-     \-          placement_2.rst
E5    c6af28e   eco        \-        \-        -0.048     \-        0      1.650       eco_2.rst
S7    dd896db   signoff    0.632     0         -0.248     \-        \-     \-          eco_2.rst
C9    ad54377   cts        \-        \-        \-         \-        \-     1.606       eco_2.rst
R7    dce5de9   grt        \-        \-        \-         0         \-     1.618       route_5.rst
C10   066b871   cts        \-        \-        \-         \-        \-     1.608       route_5.rst
G5    066b871   grt        \-        \-        \-         0         \-     1.608       route_5.rst
E6    066b871   eco        \-        \-        -0.016     \-        0      1.638       route_5.rst
S9a   2fb09e1   signoff    -1.300    -20.94    -0.003     \-        \-     \-          route_5.rst
R9    0492fa9   gds        \-        \-        \-         \-        0      1.641       route_5.rst
S9c   2fb09e1   signoff    -1.314    -21.37    0.074      \-        \-     \-          route_5.rst
R10   a1cc865   gds        \-        \-        \-         0         0      1.641       route_6.rst
S10   672d701   signoff    0.202     0         0.070      \-        \-     \-          route_6.rst
R11   792f45d   gds        \-        \-        0.070      0         0      \-          route_7.rst
R12   ccdc859   gds        \-        \-        0.068      0         0      1.644       route_8.rst
S13   ccdc859   signoff    \-        \-        \-         \-        \-     \-          route_8.rst
S13b  ccdc859   signoff    0.195     0         0.068      \-        383    \-          route_8.rst
R13   037a787   gds        \-        \-        0.073      0         0      1.646       route_9.rst
S14   037a787   signoff    0.180     0         0.037      \-        0      \-          route_9.rst
R14   40b7c74   gds        \-        \-        0.073      0         0      1.646       release_1.rst
S15   40b7c74   signoff    0.180     0         0.037      \-        0      \-          release_1.rst
C11   46040e8   cts        \-        \-        \-         \-        \-     1.514       power_1.rst
R15   bcc3f77   touch      \-        \-        \-         0         0      1.551       power_1.rst
R16   aeb923a   gds        \-        \-        0.064      0         0      1.575       reset_1.rst
S16   47b3515   signoff    0.125     0         0.064      \-        0      \-          reset_1.rst
R17   5a0068a   gds        \-        \-        0.055      0         0      1.592       antenna_1.rst
S17   5a0068a   signoff    0.013     0         0.055      \-        0      \-          antenna_1.rst
R18   62adfc8   gds        \-        \-        0.055      0         0      1.592       mend_1.rst
S18   62adfc8   signoff    0.013     0         0.055      \-        0      \-          mend_1.rst
S18b  62adfc8   signoff    0.013     0         0.055      \-        0      \-          mend_1.rst
R19   9822a09   gds        \-        \-        0.059      0         0      1.592       ring_1.rst
S19   9822a09   signoff    -0.004    -0.004    0.059      \-        0      \-          ring_1.rst
R20   3209033   gds        \-        \-        0.059      \-        0      1.592       func_1.rst
S20   3209033   signoff    0.277     0         0.059      \-        0      \-          func_1.rst
S20b  3209033   signoff    0.277     0         0.059      \-        0      \-          func_1.rst
====  ========  =========  ========  ========  =========  ========  =====  ==========  ====================

For S2 the hold figure is that of the capture mode at the slow corner, since
its func timing sessions had not run when the session ended.

From C7 on, slack comes from ``make corner-timing``, one corner a session:
setup at the slow corner, hold the worse of the two corners (E2 is the fast
corner alone, as the ECO reports it). E3 is a trial of the two-pass ECO on
a copy of R3's routed database in a scratch folder, not a flow run. The flow's own two-corner reports give
the divided sample clock the slow latency at the fast corner and are not
used. S3 had not reported its timing checks when its record was written.
S4 ran on R3's views, and its figures are the worst paths of the timing
reports that it wrote before its main process was killed, without a
verdict (setup in func at the slow corner, hold the worst over every mode
and corner). S5 is sign-off's timing group alone on R4, with sign-off's
RC scaling (func at the slow corner). For R4 the hold figure is capture
at the slow corner on the flow's extraction. Func and shift at the fast corner
read -0.047 ns there. S6 is a whole run on R4's views that the kernel killed after its
rtl check; its timing figures equal S5's. P5 is a placement trial of 600 um
line columns in a second checkout, judged by where the cells lie. E5 is
the ECO stage of R4 run again with sign-off's parasitics, with R4's trim,
and its hold figure is the ECO's own at the fast corner. S7 is two runs
with ``--only`` on E5's views (timing and netlist groups; layout and deck
groups), with hold the worst over every mode and corner. C9 is the tree stage
alone on R5's scan database in a scratch folder, a trial of the group gate
drivers. Runs R5 (commit 771c11b) and R6 (commit f0c71c3, four threads)
were lost with the machine before they finished, and R8 (commit 16e691b,
four threads) was stopped in its global route, since it carried the same
blockage as R7. R7 stopped before detailed routing; its overflow is that
of its second global route, with 50 rip-up rounds. E6 is R9's ECO stage,
and its hold figure is the ECO's own at the fast corner under the flow
constraints. S9a is sign-off's timing and netlist groups on E6, with
setup the func output setup at the slow corner (TNS over the out_data
pins) and hold the worst over every mode and corner. R9's final database
is the touch stage of commit 0492fa9 on E6 (``runs/route_5.rst``, section
7), and S9c is sign-off's timing group on it, with figures as for S9a. R10 is the
flow rebuilt from an empty build folder on a replaced machine: commit
9bb912e to detailed routing and a1cc865 from the clock trim on. S10 is
sign-off's timing group and routing check on R10's final database, with
setup the worst at the slow corner in func and hold the worst over every
mode and corner. R11 is the flow of commit 792f45d rebuilt from an
empty build folder on another replaced machine. Its figures equal R10's
wherever compared, and its hold figure is the touch stage's own at the
fast corner. R12 is the flow of commit 6f18644 to detailed routing and
ccdc859 from the clock trim on, with the SRAM lead trim, rebuilt from an
empty build folder; its hold figure is the touch stage's own at the fast
corner under the flow constraints. S13 is a whole run on R12 that the
kernel killed for memory after its power check. S13b is its rerun, the
first whole run to finish: setup the worst at the slow corner in func,
hold the worst over every mode and corner, and DRC the findings that the
command counts. R13 is the flow rebuilt from an empty build folder in a
second checkout, commit 6f222f6 to the group trim, 809aed9 from the SRAM
lead trim to the last SRAM round and 037a787 for the final and GDS stages;
its hold figure is the touch stage's own at the fast corner. S14 is the
whole run of ``make signoff -j2`` on R13 at 037a787, the first to end
``SIGNOFF OPEN`` with only a 'tool:' row open, with figures as for S13b.
R14 and S15 are the release run of 1.0: ``make signoff -j2`` at commit
40b7c74 in a fresh clone with an empty build folder, with nothing resumed.
Every database of R14 equals R13's, so its figures are R13's.
C11 is the clock stage of the gated RTL of release 1.1 in a trial checkout
with the flow of commit 46040e8, whose figures R15 repeats. R15 is ``make
signoff -j2`` at commit bcc3f77 in a fresh clone with an empty build folder;
it stopped in the touch stage (ODB-0373), its area is the ECO's, and it
was resumed from commit 22414bc, and its results were lost with the
session. R16 is ``make signoff-flow NUM_CORES=8`` at commit aeb923a in a
fresh clone with an empty build folder; its hold figure is the last hold
pass's own at the fast corner, and its area is sign-off's cell area on the
final database. S16 is ``make signoff -j2`` in the same checkout at commit
47b3515, which changes no flow input, with setup the func output setup at
the slow corner and hold the worst over every mode and corner. R17 is
``make gds NUM_CORES=8`` at the flow inputs of commit 5a0068a in an empty
build folder, and S17 ``make signoff -j3`` on its final database; their
figures are read as for R16 and S16. R18 is R17's
stages to the last SRAM round, then the mend stage, the last hold pass,
the final database and the GDS at commit 62adfc8 in R17's build folder;
S18 is ``make signoff -j3`` and S18b ``make signoff-full`` alone on its
final database, with figures read as for S16. R19 is ``make gds
NUM_CORES=8`` at commit 9822a09 in an empty build folder, and S19 ``make
signoff-full`` on its final database, alone until its rtl check had
passed and then beside the project's scripts; their figures are read as
for R16 and S16. R20 is ``make gds NUM_CORES=8`` at commit 3209033 in
R19's build folder: R19's stages to the last SRAM round, then the mend
stage, the func output stage, the last hold pass, the final database and
the GDS. S20 and S20b are ``make signoff-full`` on its final database, each
alone until its rtl check had ended, S20b then beside the project's
scripts; their figures are read as for R16 and S16.

``runs/signoff.csv`` is written by the sign-off command itself (``signoff
run --record``, which ``make signoff-full`` runs) and is never edited by
hand; the committed copy holds the figures of S20b.
