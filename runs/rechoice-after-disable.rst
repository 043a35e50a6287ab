Re-choice after a disable of the chosen channel
===============================================

The mend of the lost restart of the chosen channel (record *Restarts, resets
and the output FIFO*) made a disable of the channel chosen for the next visit
cost seven dead cycles beyond the limit. The scheduler chose again only once
the visit in service had ended, so the new channel's context was prefetched
after the visit instead of during it. The RTL is one source for ``demod``,
``demod8`` and ``demod8_150``, so every level carried the fault. We mended it
in the scheduler and laid out and signed off both levels that the flow builds
again.

Cause
-----

On a disable of the chosen channel, the scheduler takes the choice scan's last
result only if it names another enabled channel. That result can be up to two
scans old, and it names the disabled channel whenever that channel had the
most samples, which is why it was chosen. ``next_valid`` then fell, and while
the visit ran no other branch made a choice. The choice came one cycle after
the old visit's last symbol started, and the 18-cycle prefetch followed, so
the next visit started 19 cycles after the old visit's last symbol instead of
12 (``demod``) or 13 (``demod8``).

Mend
----

After such a disable the scheduler keeps a re-choice pending, waits for the
next scan to begin, and takes that scan's result when it ends, while the visit
runs. The choice then reads neither the disabled channel's old fill nor a ring
that a restart has emptied, so a restart of the chosen channel still starts
from the initial context on an empty ring. The pending re-choice is dropped at
the next visit start.

Test
----

The restart bench gained the run ``disable_chosen``, written from the
specification. Channel 5's visit runs with channel 4 holding 180 unread
samples and channel 3 holding 150, so channel 4 is chosen half-way and
channel 3 is ready. Channel 4 is then disabled after 36 to 43 of channel 5's
symbols have left the output (eight points), and nothing else is written or
sent. The run checks the gap from channel 5's last symbol to channel 3's
first at the output with ``sym_ready`` high, that channel 3's visit matches
its first visit after a fresh enable, and that channel 5 delivers 64 symbols
and channel 4 none.

==================  ===========================  ===========
Design file         Before the mend (e9bd536's   After
                    bench on d9015f7's RTL)
==================  ===========================  ===========
design.json         19 cycles at every point,    12, pass
                    fail
design8.json        19 cycles, fail              13, pass
design8_150.json    19 cycles, fail              13, pass
==================  ===========================  ===========

Both the simulator and the sign-off command's bench build gave these gaps.
Every other run of the restart and reset edge benches passes with the mend at
all three design files, and the locked bench passes 12 of 12 runs at
``demod``.

Layouts and sign-off
--------------------

Both levels were laid out again by the flow with no change to its settings.
A first look with the sign-off command's logic, layout and timing groups
passed every check at both levels, and run n3, ``make signoff
SIGNOFF_ARGS=--record`` in the checkout of commit e9bd536 (90.3 minutes, with
those builds in place), signed them off:

================================  ==================  ==================  ==================  ==================
Figure                            demod, n2 (1.3)     demod, n3 (1.4)     demod8_150, n2      demod8_150, n3
                                                                          (1.1)               (1.2)
================================  ==================  ==================  ==================  ==================
Verdict                           PASS, 30 checks     PASS, 30 checks     PASS, 29 checks     PASS, 29 checks
Synthesized cells                 57,578              57,424              69,595              69,790
Standard cells                    990,682 um2         986,419 um2         1,212,358 um2       1,208,895 um2
Die                               2330.40 x 1455.30   2329.44 x 1455.30   2578.56 x 1610.28   2580.48 x 1614.06
Utilization                       53.0%               52.9%               53.4%               53.1%
Setup / hold slack                +0.365 / +0.071 ns  +0.178 / +0.077 ns  +0.282 / +0.056 ns  +0.221 / +0.089 ns
Workload power                    63.678 mW           62.331 mW           79.586 mW           78.420 mW
Idle against full load            13.4%               13.4%               13.1%               12.7%
Mutants, all / control            93% / 85%           93% / 85%           93% / 85%           93% / 85%
Line / branch coverage            99.1% / 96.0%       99.1% / 96.1%       98.2% / 94.6%       98.2% / 94.6%
================================  ==================  ==================  ==================  ==================

The own scripts passed 21 of 21 in n3, among them the restart and reset edge
benches (10 of 10 runs at each level's periods), scan shift through 8 chains
(7,030 and 7,678 flops) and clock trees within 2.22 / 0.36 ns at worst. The
five mutant survivors at each level are of the same kinds as before. Setup
slack of ``demod`` fell from +0.365 to +0.178 ns with the new placement. Its
worst path is inside the interpolator (``y_q[3]`` to
``gardner_early_q[21]``), which the scheduler change does not touch, so we
read the loss as a different placement of the same logic, not as new logic
on the path. It was not traced further. Sign-off's rtl check rests 922 of 23,595
compare points of ``demod`` (the derotator's octant table) on random cycles, as
before.

Hand-off
--------

The first hand-off build of ``demod8_150`` on n3's layout failed its context
check with 6 faults, all on the output slew of ``sym_tag[1]``:

.. code-block:: text

   ERROR: func slow: sym_tag[1] rise max slew: model 0.1612 ns, flat 0.1663 ns
   ERROR: func slow: sym_tag[1] fall max slew: model 0.1472 ns, flat 0.1561 ns

Hold repair drives that port through a ``sg13g2_dlygate4sd3_1``, whose slew
bends with load. The writer's transition tables are exact at their loads, but
their first step runs from the port net alone (1.3 fF) to 23.4 fF, and
interpolation inside it read 9 ps short at the interface's 20 fF. A first
correction shifted each output's tables to flat timing's slew there, which
passed the context check but failed the probe at 5 fF (up to 10.5 ps high)
and, for ``sym_tag[1]``, at 60 fF (6.6 ps high). The tables now get a
breakpoint at the interface's load with flat timing's slew, and stay the
writer's elsewhere. The same probe found the hold of ``scan_in[5]`` of
``demod``, whose port net is long, 1.3 ps optimistic at the strong driver
with the 6 ps guard; with 8 ps on both checks its setup read 15.2 ps under
flat timing at the weak driver, against the probe's 15 ps. Hold now has 8 ps
of guard and setup keeps 6.

Runs v10 (``demod8_150``) and v11 (``demod``) are ``make handoff_level``,
``make handoff_timing`` and ``make handoff_probe`` on n3's layouts with those
models:

====================================  ========================  ========================
Check                                 demod8_150 (v10)          demod (v11)
====================================  ========================  ========================
TopMetal1 in the LEF                  obstructed but the 85     obstructed but the 77
                                      supply stripes (148       supply stripes (131
                                      rectangles, 89.6%)        rectangles, 89.6%)
Context check                         0 faults, port groups 6   0 faults, port groups 6
                                      to 8 ps under flat        to 8 ps under flat
                                      timing; 4 bad inputs      timing; 4 bad inputs
                                      fail                      fail
Power check                           pass, within 0.06%        pass, within 0.05%
Views timed alone against n3          18 of 18 within 0.01 ns   18 of 18 within 0.01 ns
Probe, strong / weak driver           2.9 to 8.2 / 5.7 to 10.4  3.1 to 8.5 / 4.8 to 10.8
                                      ps under, none            ps under, none
                                      optimistic; slews -2.4    optimistic; slews -0.6
                                      to +3.9 ps                to +2.6 ps
====================================  ========================  ========================

The writer's own slopes, kept as a reference, give 80 and 67 optimistic ports
at the weak driver. ``make handoff_level LEVEL=demod8`` rebuilt ``demod8``'s
views from d2's release tree with the new models (run v12).

The RTL of commit d9015f7, on which the new run fails, equals that of commit
418aaa9, from which releases 1.3 and 1.1 were built. What was not run: a
disable of the chosen channel in the last symbols of a visit, where the choice
and prefetch cannot end before the visit does.
