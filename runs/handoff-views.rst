Hand-off views timed against sign-off (h1)
==========================================

A chip team will time the block from the hand-off netlist, SPEF and SDC, so we
timed exactly those files in a fresh timer session for each mode and corner,
and compared the worst slack with the whole sign-off run f3 on the same layout.
The first comparison showed three faults in the views, all now fixed.

SPEF. Each corner's SPEF was the router's own extraction with its capacitance
scaled. That extraction runs on the layout database, which holds the
resistances of the flow's wire estimates (2 ohm a via against the kit's 20),
so the nets carried less than a quarter of the kit's resistance, and the layout
tool's extractor gave 2.9% more capacitance than sign-off's (550.2 against
534.7 pF). Setup at the slow corner read 70 ps worse than sign-off and hold up
to 21 ps off either way. The hand-off SPEF is now extracted in OpenROAD from
the final DEF with the kit's LEFs and rules, and scaled by 1.12 at slow and
0.88 at fast, which is how sign-off defines its corners. The three files equal
sign-off's parasitics of f3 line for line below the six header lines.

SDC at the fast corner. The written SDC named the slow library in every
``set_driving_cell``, so a session with the fast Liberty stopped reading it:

.. code-block:: text

   Error 115: demod_func.sdc line 438, library 'sg13g2_stdcell_slow_1p08V_125C' not found.

The library name is now taken out, and ``make handoff`` reads each mode's SDC
with the netlist at slow, typical and fast, failing on any warning or any
query that matches nothing.

Port budgets. ``at_mean_arrival`` refers each port to the register nearest the
mean clock arrival. The hand-off SDC was written without parasitics, and the
register it chose was clocked 50 to 75 ps later than the one sign-off chose at
either corner. Hold from ``fe_tag[2]`` at the slow corner then read 71 ps better
than sign-off, and setup into ``sym_ready``'s register at the fast corner 24 ps
worse. The SDC session now reads the hand-off SPEF first. One register still serves both
corners, where sign-off chooses one per corner, so port paths may differ by a
few picoseconds (3.8 ps at most in h1).

Worst slack in ns, hand-off views against f3. "Old SPEF" is the router's scaled
extraction with the final SDC, "old SDC" the final SPEF with the SDC written
without parasitics.

=======  ======  =====  ===========  =========  =========  =========
Mode     Corner  Check  Sign-off f3  Old SPEF   Old SDC    h1
=======  ======  =====  ===========  =========  =========  =========
func     slow    setup  +0.3275      +0.2573    +0.3275    +0.3275
func     slow    hold   +0.2077      +0.2152    +0.2790    +0.2110
func     fast    setup  +2.5542      +2.5861    +2.5301    +2.5541
func     fast    hold   +0.0557      +0.0549    +0.0557    +0.0519
shift    slow    setup  +4.6434      +4.6411    +4.6434    +4.6434
shift    slow    hold   +0.3521      +0.3394    +0.3521    +0.3521
shift    fast    setup  +6.0485      +6.0519    +6.0485    +6.0485
shift    fast    hold   +0.1146      +0.1269    +0.1146    +0.1146
capture  slow    setup  +0.3275      +0.2573    +0.3275    +0.3275
capture  slow    hold   +0.2827      +0.2617    +0.2827    +0.2827
capture  fast    setup  +4.3569      +4.3632    +4.3569    +4.3569
capture  fast    hold   +0.0557      +0.0549    +0.0557    +0.0557
=======  ======  =====  ===========  =========  =========  =========

At the typical corner h1 is within 2.1 ps of f3 in every mode. Every figure of
h1 that differs from f3 is a port path (``fe_tag[2]`` or ``sym_ready``); the
register paths agree to 0.1 ps. The comparison fails above 10 ps, and failed so
on both earlier states (six and two figures).

The Liberty views are still written one corner per session. Clock-to-output of
``sym_valid`` is 3.530, 2.171 and 1.412 ns at slow, typical and fast, so the
fast view carries fast times.

How it was run: ``make handoff BUILD=build/ho THREADS=4`` on a copy of the f3
layout with the constraints of f3, with ``-o`` on the final stage's four
results so that nothing upstream reran (under a minute), then ``make
handoff_timing BUILD=build/ho SIGNOFF_REPORT=build/signoff/full3/report.json``
(nine sessions, under a minute on four threads). The checks of the views run on
a small case with one bad copy each in ``scripts/handoff_bad_inputs.sh``.

Not checked: the Liberty model's arcs against flat timing of the same paths,
and power, which the model does not carry. The hand-off SDCs were also read
and timed with the shift and capture constraints that give the tester ports
delays against scan_clk; all nine reads were clean and the worst slacks were
those above, but those constraints are not part of the f3 run.

In the release run r1, ``make signoff`` built the views from the clean checkout
and ``make handoff_timing`` compared 18 figures with r1's own sign-off report:
all within 0.01 ns, the largest difference 7.3 ps (hold at the slow corner in
func mode, from ``fe_tag[1]``, a port path). The Liberty clock-to-output of
``sym_valid`` there is 3.422, 2.107 and 1.366 ns at slow, typical and fast.
