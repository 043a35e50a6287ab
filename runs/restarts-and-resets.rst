Restarts, resets and the output FIFO
====================================

Four faults of the RTL, each seen at the ports in simulation, and one of the
hand-off LEF were mended in one pass, and every level that the flow lays out
was laid out and signed off again from the mended RTL. The RTL is one source
for ``demod``, ``demod8`` and ``demod8_150``, so all three carried the faults.

Faults and causes
-----------------

=====================================  ==========================================================
Fault                                  Cause
=====================================  ==========================================================
A restart of the channel chosen for    On a disable of the chosen channel the scheduler took the
the next visit was lost (a visit from  choice scan's last result, which could still name that
the old context and old samples)       channel; in the cycle its enable rose again, ``ready``
                                       still counted the old fill and ``start`` still saw the
                                       prefetched shadow
Events during a FIFO-full stop were    The stop closes the core's root gate whatever its wake
missed or acted on late                inputs, while the scheduler saw enables and the front-end
                                       hold only as levels on the gated clock, and flushed a
                                       ring on the gated clock too
A quick restart of a continuously fed  The core emptied the ring from its copy of the write
channel kept one old sample            pointer two cycles after it took the enable, with nothing
                                       ordering that after the front end's last write of the
                                       old enable period
The output FIFO could take a           The FIFO samples the core's outputs on the free clock and
half-cleared symbol at a core reset    is cleared on the clock, while the flops that feed it were
                                       cleared asynchronously by the raw reset
The hand-off LEF left TopMetal1 open   The hand-off script replaced the whole-die TopMetal1
                                       obstruction with the supply stripes themselves
=====================================  ==========================================================

Mends
-----

The core's configuration receiver runs on the ungated clock. When it takes an
update that enables a channel, it empties that channel's ring on the next edge
and raises a restart flag that stays up until the gated scheduler has ticked
with it. ``ACTIVE_CORE`` rises on the flush edge, so every sample that software
sends after reading both ACTIVE bits stays in the ring. The scheduler's own
enable edge detector and its gated flush are gone. A channel is not ready in
the cycle that its restart is seen, a restart of the channel in service stops
its visit like a disable, and on a disable of the chosen channel a new choice
is taken only from a scan result that names another enabled channel. The ring
pointers keep the front-end hold flagged until the core has ticked once after
it, so a front-end reset inside a stop still ends the visit and invalidates
every context.

Once a ring has been emptied or cleared under a visit, every later read of
that visit is dropped and its symbol taken out. The first version of the mend
still let those reads advance the read pointer. At eight channels a stop can
leave a symbol with reads still to make, and the restarted visit then missed
its first new samples (``stall_restart`` and ``stall_fe_reset`` at
``design8_150.json``: "3 of 64 match"). The reads are now dropped rather than
only marked.

The front end acknowledges a configuration only after its pipeline has
ticked five more times and one more ungated edge has passed, which is when the
last sample accepted under the old configuration has reached the Gray write
pointer. The core's flush after the next enable write therefore always finds
that sample. The front end's gate stays open until the acknowledge has left.

The core's reset synchronizer now asserts on the clock as well as releasing on
it, so nothing that the output FIFO samples changes between clk_core edges.
The FIFO is still cleared by its own two-flop copy of the pin, and
``sym_valid`` still falls within three cycles of ``core_rst_n``.

The hand-off script writes TopMetal1's obstruction as the die less the VDD and
VSS pin shapes, and the hand-off check holds TopMetal1 to obstructions and
supply pins that cover the die without overlap.

Tests
-----

``tests/restart_tb.sv`` is a second bench of the engine, driven only at its
ports, that the sign-off configurations run as an extra bench and
``tests/restart.sh`` runs with the simulator. It needs no model. Each run first
records a channel's first visit after a fresh enable, fed a fixed random
sequence with a DC offset, and after the event it feeds the same sequence and
requires the same visit again. Up to 10 symbols of the old visit may come first
(18 when the core was stopped). ``tests/reset_edge_tb.sv``, for the simulator
alone since it watches the FIFO's inputs inside the engine, drops
``core_rst_n`` at 50 points over the clk_core period and requires that the
FIFO's inputs change only on a rising edge of its clock, and at the ports that
``sym_valid`` falls within three cycles and every symbol is whole.

Results before the mend (commit 0aa24f0) and after it, with the simulator:

====================  ===============================================  ====================  ====================  ======
Run                   Drives                                           6 ch, before          8 ch, before          After
====================  ===============================================  ====================  ====================  ======
fresh_restart         slow disable and enable of a lone channel        pass                  pass                  pass
restart_chosen        the chosen channel disabled and enabled at once  fails at symbols      fails at 55 to 59     pass
                      during symbols 40 to 63 of another's visit       57 to 59
restart_presetn       presetn with the 133rd sample near its release   fails at 13 points    fails at 1 point      pass
stall_fe_reset        fe_rst_n during a stop                           4 of 4 fail           4 of 4 fail           pass
stall_restart         disable and enable during a stop                 3 of 3 fail           3 of 3 fail           pass
stall_enable_other    another channel enabled during a stop            4 of 4 fail           4 of 4 fail           pass
quick_restart         800 quick restarts, one sample a clk_fe cycle    26 of 800 fail        44 of 800 fail        pass
reset_edge            50 core resets over the period                   75 changes off edges  76 changes off edges  pass
====================  ===============================================  ====================  ====================  ======

At 6.667 ns (``design8_150.json``) the same runs failed before the mend and
pass after it. ``--bad reference`` flips a bit of every recorded reference and
makes every run fail, and ``--bad edge`` times the FIFO inputs against the
falling edge, which the reset edge bench then fails with over 6,000 errors.
The locked bench passes 12 of 12 runs at six channels, at eight and at 6.667 ns
on the mended RTL.

``quick_restart`` is statistical: every failing restart before the mend ended
its disable write within half a nanosecond after a clk_fe edge, and the run
caught 26 of 800 restarts at six channels. The form of the first fault in which
the channel in service is restarted at the end of its own visit and chosen
again never failed, before or after; it stays in ``restart_chosen``.

Layouts and sign-off
--------------------

Both levels were laid out again by the flow, with no change to its settings.
A first pass (run n1, on the RTL of commit 5acd45b) ran the sign-off
command's logic, layout, timing and lvs groups and drc in runs of their own.
Everything passed but the crossings check of ``demod``, whose configuration
still named the second stage of the core's reset synchronizer as a
destination of ``core_rst_n``; the raw reset now reaches only the first stage,
and the entry was removed. The read drop above came after n1, so both levels
were laid out once more, and run n2, ``make signoff SIGNOFF_ARGS=--record`` on
commit 418aaa9, signed them off:

================================  ==================  ==================  ==================
Figure                            demod before (m12)  demod, n2           demod8_150, n2
                                                                          (before: q1)
================================  ==================  ==================  ==================
Verdict                           PASS but record     PASS, 30 checks     PASS, 29 checks
Synthesized cells                 57,682              57,578              69,595 (69,329)
Standard cells                    993,560 um2         990,682 um2         1,212,358 um2
                                                                          (1,207,990)
Die                               3,392,868 um2       3,391,431 um2       4,152,204 um2
                                                                          (4,149,885)
Utilization                       53.1%               53.0%               53.4% (53.3%)
Setup / hold slack                +0.330 / +0.040 ns  +0.365 / +0.071 ns  +0.282 / +0.056 ns
                                                                          (+0.154 / +0.075)
Workload power                    63.860 mW           63.678 mW           79.586 mW (80.030)
Mutants, all / control            93% / 80%           93% / 85%           93% / 85% (93% /
                                                                          80%)
================================  ==================  ==================  ==================

The own scripts passed 21 of 21 in n2, among them the restart and reset edge
benches at each level's periods, idle power 9.095 of 67.627 mW (13.4%) for
``demod`` and 11.161 of 85.226 mW (13.1%) for the speed grade, and clock
trees within 2.33 / 0.39 ns at worst. The core's reset synchronizer's stuck
output survived the mutant check at the speed grade until the restart bench
gained its ``core_reset`` run, which catches it through ``ACTIVE_CORE`` during
the reset. Five survivors remain at each level, of the kinds that the record
*Bench and mutants at eight channels* argues.

Hand-off
--------

Runs v7 and v8 built the views of ``demod8_150`` and ``demod`` from n2's
layouts, with the checksums and slacks of n2, and run v9 those of ``demod8``
from d2's release tree, all with the mended LEF:

====================================  ========================  ========================
Check                                 demod8_150 (v7)           demod (v8)
====================================  ========================  ========================
TopMetal1 in the LEF                  obstructed but the 85     obstructed but the 77
                                      supply stripes            supply stripes (131
                                                                rectangles, 89.6% of the
                                                                die)
Context check                         0 faults, every port      0 faults, every port
                                      group 6 ps under flat     group 6 ps under flat
                                      timing; 4 bad inputs      timing; 4 bad inputs
                                      fail                      fail
Power check                           pass, totals within       pass, totals within
                                      0.06%                     0.05%
Views timed alone against n2          18 of 18 within 0.01 ns   18 of 18 within 0.01 ns
Probe, strong / weak driver           3.4 to 7.2 / 4.8 to 9.4   3.3 to 7.4 / 4.8 to 9.5
                                      ps under, none            ps under, none
                                      optimistic; the writer's  optimistic; the writer's
                                      slopes 58 optimistic      slopes 78 optimistic
====================================  ========================  ========================

Run v9 passed every check of ``demod8``'s views as before, with TopMetal1
now obstructed but its 85 stripes (150 rectangles, 89.6% of the die): the
context check found 0 faults and failed on its four bad inputs, and the power
checks passed.

What was not run: the sign-off command's rtl check of ``demod8``, whose
configuration would compare this RTL with d2's netlist, and the restart bench
on the RTL of any release, since each carries the faults by construction of
the bench.
