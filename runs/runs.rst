Runs of the demod block
=======================

One line per run that decided something. Slack is in ns at the slow corner with
5% OCV and the specification's uncertainty, hold at the fast corner. Before the
clock tree the clocks are ideal. Area is standard cells plus SRAMs.

====  ==================  =======  =====================  ======  ======  ========  =======  ======  ==========
Run   Stage reached       Commit   WNS core / fe / pclk   TNS     Hold    Overflow  DRC      Cells   Area (um2)
====  ==================  =======  =====================  ======  ======  ========  =======  ======  ==========
s1    synthesis           5a079b2  -1.26 (estimate)       -607.7  n/a     n/a       n/a      63,695  1,615,954
s2    synthesis           b7a9775  -1.01 (estimate)       -439.1  n/a     n/a       n/a      64,138  1,644,207
p1    detailed placement  b7a9775  +0.68 / +2.36 / +5.53  0       -0.23   2 edges   not run  64,138  1,832,448
f1    whole sign-off      0b73eaf  +0.307 (worst of all)  0       +0.039  none      0        64,130  1,865,842
f2    whole sign-off      355b988  +0.328 (worst of all)  0       +0.057  none      0        64,130  1,869,364
f3    whole sign-off      e4df114  +0.328 (worst of all)  0       +0.056  none      0        64,130  1,869,381
t1    sign-off timing     768fbfb  +0.256 (worst of all)  0       +0.033  none      not run  64,130  n/a
r1    whole sign-off      c1e47d7  +0.256 (worst of all)  0       +0.060  none      0        64,130  1,861,762
r2    whole sign-off      d70301b  +0.256 (worst of all)  0       +0.060  none      0        64,130  1,861,762
r11   whole sign-off      309b8bf  +0.242 (worst of all)  0       +0.060  none      0        63,895  1,862,395
a1    whole sign-off      93b5355  +0.534 (worst of all)  0       +0.074  none      0        60,012  1,830,347
r12   whole sign-off      66f0f11  +0.384 (worst of all)  0       +0.083  none      0        60,012  1,824,634
L8    detailed route      7e2e3df  +0.228 (flow, worst)   0       +0.106  1 edge    0        69,247  2,154,466
d1    whole sign-off      32a293a  +0.273 (worst of all)  0       +0.102  none      1        69,237  2,154,466
d2    whole sign-off      a381c31  +0.317 (worst of all)  0       +0.088  none      0        69,237  2,154,481
r12t  sign-off timing     6b6d129  +0.384 (worst of all)  0       +0.083  none      not run  60,012  n/a
d3    whole sign-off      6b6d129  +0.317 (worst of all)  0       +0.088  none      0        69,237  2,154,481
c8    sign-off timing     9607199  +0.317 (worst of all)  0       +0.088  none      not run  69,237  n/a
g1    sign-off timing     9607199  -0.269 (worst of all)  -22.81  +0.088  none      not run  69,237  n/a
b1    whole sign-off      dc012dc  +0.157 (worst of all)  0       +0.059  1 edge    not run  70,697  n/a
b2    final layout        50a7b7f  +0.10 / +3.19 / +5.87  0       +0.099  1 edge    0        69,339  2,164,480
q1    whole sign-off      aaa7bd6  +0.154 (worst of all)  0       +0.075  none      0        69,329  2,164,480
m0    final layout        c8c8aa2  +0.18 / +3.37 / +5.46  0       +0.024  none      0        59,447  1,821,533
m12   final layout        c8c8aa2  +0.42 / +3.10 / +5.39  0       +0.086  none      0        59,447  1,784,443
m15   final layout        c8c8aa2  +0.03 / +3.01 / +5.42  0       +0.088  none      0        59,447  1,768,304
m6    final layout        6b8ab8d  +0.31 / +2.91 / +5.38  0       +0.101  none      0        57,690  1,756,761
m7    final layout        6b8ab8d  +0.13 / +3.24 / +5.28  0       +0.068  none      0        57,690  1,753,549
m8    sign-off to lvs     6b8ab8d  see run record         0       n/a     none      not run  57,690  1,753,549
m9    final layout        7866ab4  +0.43 / +3.00 / +5.69  0       +0.063  none      0        57,690  1,753,536
m10   whole sign-off      7866ab4  +0.490 (worst of all)  0       +0.062  none      12       57,682  1,753,541
m11   final layout        2dd1e47  +0.26 / +3.41 / +5.74  0       +0.040  none      0        57,690  1,757,517
m12   whole sign-off      2dd1e47  +0.330 (worst of all)  0       +0.040  none      0        57,682  1,757,517
n1    groups, demod       5acd45b  +0.395 (worst of all)  0       +0.087  none      0        57,628  1,757,410
n1    groups, 8_150       5acd45b  +0.401 (worst of all)  0       +0.078  none      0        69,488  2,168,466
n2    sign-off, demod     418aaa9  +0.365 (worst of all)  0       +0.071  none      0        57,578  1,754,643
n2    sign-off, 8_150     418aaa9  +0.282 (worst of all)  0       +0.056  none      0        69,595  2,168,853
n3    sign-off, demod     e9bd536  +0.178 (worst of all)  0       +0.077  none      0        57,424  1,750,380
n3    sign-off, 8_150     e9bd536  +0.221 (worst of all)  0       +0.089  none      0        69,790  2,165,390
====  ==================  =======  =====================  ======  ======  ========  =======  ======  ==========

Synthesis slack is the synthesis tool's own estimate from fan-out wire loads,
before any repair. Hold at placement is before the clock tree and hold repair.

Run t1 is the sign-off command's timing checks alone (parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) on the first layout with the scan
clock distribution, before the ECO read sign-off's parasitics; its sdc check
failed for want of budgets on the newly clocked tester ports. Run t3 repeated
those checks with crossings on the layout that r1 rebuilt, and all passed.

Records: *First synthesis and the multiplier count* (s1, s2), *First placement*
(p1), *Loop convergence of the first arithmetic*, *Bench, coverage and mutants*
(m2, g2), *First whole sign-off run* (f1), *Outline, ECO and the recorded
sign-off run* (f2, f3), *Scan clock in shift mode, tester timing and sign-off's
parasitics in the flow* (t1, t3), *Hand-off views timed against sign-off* (h1), *256-QAM cold start
with a gear shift of LOOP* (gear1), *Release run r1*, *Timing integrator that
holds the frequency*, *Gear shift at 1,000 ppm with the 1.1 timing integrator*,
*Functional ECO of the timing integrator* (p1 to p5, scratch runs of the ECO
stage), *Release run r11*, *Where the power of release 1.1 goes*, *Clock gates
on the wide register banks* (a1) and *Release run r12*. Run r1 ended in
SIGNOFF PASS with every own script passing, and is recorded in
``runs/signoff.csv``, with its verdict lines in ``runs/signoff-r1.txt`` (those of
f3 in ``runs/signoff-f3.txt``). Run r11 signed off release 1.1 with the ECO's
configuration, whose rows in ``runs/signoff.csv`` are named ``demod-eco``; its
verdict lines are in ``runs/signoff-r11.txt``. Cells of the ECO runs are those
of the new synthesis; the layout keeps 1.0's mapping outside the patch. Run a1 was the
whole sign-off run of the first 1.2 layout, which failed the frozen pins and
pin order and one port buffer check; run r12 signed off release 1.2 with
``signoff/demod_power.toml`` (rows named ``demod-power``, verdict lines in
``runs/signoff-r12.txt``).

The eight-channel derivative ``demod8`` has the records *Slot study for the
eight-channel derivative*, *Cold starts at eight channels*, *Scheduler budgets
at eight channels*, *Floorplan of the eight-channel derivative* (L1 to L8, of
which L8 is the layout that ``make`` rebuilt byte for byte), *Bench and
mutants at eight channels* and *Derivative run d2* (d1, d2). Run d1 failed
drc on one Metal1 space beside a ring; run d2, on the fixed flow, is recorded
in ``runs/signoff.csv`` under ``demod8``, with its verdict lines in
``runs/signoff-d2.txt``.

Run d3 is ``make signoff`` without ``--record`` on a clean checkout of commit
6b6d129 inside the project's parent folder, with an empty build folder. It
rebuilt the layout of d2 (final DEF sha256 5d4b5228..., the checksum that a
rebuild of d2's commit by ``make release RELEASE=d2`` gives) and ended in
SIGNOFF PASS with 30 checks passed, the record check comparing its 16 main
figures with d2's rows of ``runs/signoff.csv``, and all eleven own scripts
passed, the new ``layout_d2`` among them (verdict lines in
``runs/signoff-d3.txt``). Run r12t is the sign-off command's timing group
(``--only timing``) on release 1.2's layout rebuilt from its commit, in 17
minutes; its worst setup +0.384 ns and hold +0.083 ns equal r12's, and its 18
figures by mode and corner are in ``runs/slacks-r12t.json``, as d2's are in
``runs/slacks-d2.json``. Run v1 is ``make handoff`` on commit 9ff69d5, which
built the hand-off views and Liberty models of both levels with their checks
(records *Timing models per mode and corner* and *Power by clock domain and
the hand-off power models*). On commit 12cc325, ``make handoff_probe`` rebuilt
them with byte-identical ``demod8`` views and timed them at other port drivers
and loads. The acquisition procedure with its fallback is in
the record *Acquisition with a fallback from procedure A to B*.

Runs c8 and g1 time d2's layout (``make release RELEASE=d2``) with the
constraints that read one period per clock, by ``signoff run --only timing -D
layout=build/release-d2/build/demod8``: c8 at 7.272 ns with
``signoff/demod8.toml``, which repeats d2's 18 figures, and g1 at the speed
grade's 6.667 ns with ``signoff/demod8_150.toml`` (records *Constraints from one
period per clock* and *Speed grade analysis*). Run c8 was made on the tree
just before commit 9607199, whose only change to the constraints was to derive
the setup uncertainty; written back by the timer, demod8's constraints are the
same in both (run w8).

Runs b1, b2 and q1 are the speed grade ``demod8_150`` at 6.667 ns (record
*Speed grade closure*). Run b1 laid out the unchanged RTL of a381c31 with
``make DESIGN=design8_150.json BUILD=build/demod8_150 final`` and ran the whole
sign-off on it, which passed every group it reached and was stopped during
drc. Run b2 is the same flow on the RTL with the LMS rounding carry, with the
flow's own final timing (overflow is global routing's, resolved before
detailed routing). Run q1 is ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of aaa7bd6 in the project's parent folder; its final DEF, GDS and
netlist equal b2's byte for byte. Run o1 is the gated capture and idle power
scripts on that layout at the speed grade's periods, with ``--design
design8_150.json``, since q1 ran them at demod8's.

Run v3 is ``make handoff_level LEVEL=demod8_150``, ``make handoff_timing
LEVEL=demod8_150`` against q1's report and ``make handoff_probe
LEVEL=demod8_150`` on the tree of commit cd1cb20, from the checkout's rebuild
of q1's layout, whose checksums the build compared with q1's before and after
its sessions. The context check read every port group 6 ps under flat timing
with 0 faults, and each of its four bad inputs failed (1,302, 99, 835 and
1,302 faults). The power check passed with 0 faults and caught its bad inputs,
the views timed alone equal q1's 18 figures within 0.5 ps, and the probe read
3.3 to 7.2 ps under flat timing with the strong driver and 5.0 to 10.1 ps with
the weak one, none optimistic, where the writer's slopes give 71 optimistic
ports.

Runs m0 to m9 are the six-channel engine laid out by the current flow for
release 1.3 (record *Area recovery of the six-channel engine*); their slack
and hold are the flow's own final timing, hold the worst of the three modes.
m0 is the unchanged RTL in the floorplan's old outline, m12 and m15 the shared
ties (registers, then SRAM pins too) on m0's netlist with the flow changes of
6b8ab8d applied by hand, m6 the provisional layout of 1.3's netlist, m7 the
outline sized from m6, m9 the pins in release 1.2's order and m11 the SRAM
ties kept apart where pins are closer than 1 um. Run m8 was the whole
sign-off of m7: it failed the frozen pin order and was stopped in its drc
check, after every other group had passed. Run m10, the whole sign-off of m9,
failed drc on 12 M2.b notches at shared ring ties (and the record check, which
compares with ``runs/signoff.csv`` outside a recorded run); every other group
passed.

Runs n1 and n2 are the first layouts of the RTL with the mends of restarts,
resets and the output FIFO (record *Restarts, resets and the output FIFO*).
Run n1 is the sign-off command's logic, layout, timing and lvs groups on both
levels' layouts of the RTL of commit 5acd45b, with drc in runs of its own (both passed,
42 and 53 minutes). Its crossings check failed on ``demod`` because the
configuration still named the second stage of the core's reset synchronizer,
which ``core_rst_n`` no longer reaches; with that entry removed it passed, and
every other check passed at both levels. n1's layouts predate the last mend,
which drops the reads of a ring emptied under its visit, so they were laid
out again. Run n2 is ``make signoff SIGNOFF_ARGS=--record`` in the checkout of
commit 418aaa9 (85.7 minutes), with the builds of both levels already in
place and equal to what it would have built: SIGNOFF PASS for ``demod`` (30
checks) and ``demod8_150`` (29), 21 of 21 own scripts, and its figures in
``runs/signoff.csv`` (excerpt ``runs/signoff-n2.txt``).

Run n3 is ``make signoff SIGNOFF_ARGS=--record`` in the checkout of commit
e9bd536 (90.3 minutes), the first layouts of the RTL with the scheduler's
re-choice after a disable of the chosen channel (record *Re-choice after a
disable of the chosen channel*): SIGNOFF PASS for ``demod`` (30 checks) and
``demod8_150`` (29), 21 of 21 own scripts, its figures in
``runs/signoff.csv`` (excerpt ``runs/signoff-n3.txt``). Runs v10 and v11 are
the hand-off builds of ``demod8_150`` and ``demod`` on n3's layouts, whose
first attempt failed the context check and the probe on output slews and
led to the models' slew correction and an 8 ps guard (same record).

Run v7 is ``make handoff_level``, ``make handoff_timing`` and ``make
handoff_probe`` for ``demod8_150`` on run n2's layout, and v8 the same for
``demod``: both build the views with the mended LEF and read the checksums
and slacks of n2. Run v9 is ``make handoff_level LEVEL=demod8`` from d2's
release tree with the mended LEF. Their figures are in the record *Restarts,
resets and the output FIFO*.

Run m12 is the sign-off command on run m11's layout (``signoff run
signoff/demod.toml -D layout=build/demod-m11``) in two parts at once, drc
alone (66 minutes) and every other group (23 minutes): every check passed but
the record check, which outside a recorded run compares with release 1.2's
rows of ``runs/signoff.csv``. The own scripts ran on the checkout's rebuild of
the same layout (equal to m11's byte for byte) and all passed: four-state,
scan shift through 8 chains, capture and gated capture at 7.272 and 9.765 ns,
gates, floorplan (53.1%), clock tree at the tree stage (2.11/0.36 ns worst)
and on the final layout (2.24/0.47 ns, scan_clk at the slow corner), idle
power 8.667 of 67.768 mW (12.8%).

``make signoff`` itself was tried on commit 910816b with a stand-in for the
sign-off command that only printed its arguments, in the checkout's build
folder (16 minutes): release 1.2 was built first, the speed grade's netlist
and layout equalled q1's checksums, both levels' own scripts passed at their
periods (25 of 25, the speed grade's idle power 11.161 of 85.231 mW at exact
periods), and the equivalences and release rebuilds passed. It signed nothing
off and is not in the table.

Run v6 is ``make handoff_level LEVEL=demod`` and ``make handoff_probe
LEVEL=demod`` on commit 2dd1e47 with run m12's slacks, reading the layout
from ``build/demod`` (17 and 9 minutes). The context check found no fault and
failed on its four bad inputs, the power check passed within its bounds, flat
timing of the views equals m12's worst slacks in every mode and corner, and
``make handoff_timing`` gave 18 of 18 figures within 0.01 ns of m12's report.
The probe read every port group 3.3 to 7.2 ps (strong driver) and 4.8 to 9.0
ps (weak) under flat timing, none optimistic, and the writer's own slopes 63
ports optimistic, as they must be.

Run v5 is ``make handoff_level LEVEL=demod8`` on commit 1d3ac96 into fresh
folders (18 minutes), from d2's release tree, to compare ``demod8``'s views
with run v2's. v2 kept no checksums of its own, but changed only the nine
Liberty files from v1's recorded ones. Against v1, v5's GDS, LEF, netlist and
three SDC files are byte-identical. Its three SPEF files differ from the
morning's build of the same views (run v4's tree) only in the extraction's
``*DATE`` line, so they carry the same parasitics as v1's unless the
extraction itself changed, which nothing here shows. The timing parts of its
nine Liberty files equal that build's byte for byte, and their power differs
because the power benches now run each period exactly (clk_fe's energy per
edge at the slow corner in func mode 84.4411 to 84.4893 pJ, +0.06%). v2's own
Liberty files were not kept, so they were not compared.

Run v4 is ``make handoff_level LEVEL=demod8`` and ``make handoff_level
LEVEL=demod`` on commit ed21245, which read demod8's layout from d2's release
tree and run the power benches at each level's periods from its design file.
Both passed every check and bad input, with the layouts' checksums equal to
d2's and r12's before and after the sessions (19 and 16 minutes).

Run v2 is ``make handoff_level LEVEL=demod`` and ``make handoff_level
LEVEL=demod8 LAYOUT_FINAL=build/release-d2/build/demod8/final``, each followed
by ``make handoff_probe`` for its level, on the tree of commit a838687, which
derates the models' slopes. The checkout's own ``demod8`` layout was not
used, because the new constraints change the stamps of every layout stage, so
``make`` would have laid it out again. d2's release tree holds the same final
DEF, and the build compared its checksum before and after its sessions. Only
the nine Liberty files of each level changed from v1, and a second build of
both levels after a comment-only edit gave byte-identical views (record
*Timing models per mode and corner*).

