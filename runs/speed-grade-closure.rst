Speed grade closure
===================

The speed grade ``demod8_150`` is ``demod8`` with clk_core at 6.667 ns. Run
g1 had timed d2's layout, repaired for 7.272 ns, at the new period and found
361 endpoints short by up to 0.269 ns (run record *Speed grade analysis*). The
plan was RTL changes for the classes whose cause is logic, then the layout for
the rest. What decided it was a layout built for the new period from the
unchanged RTL: its repair at placement already sized the weak drivers that g1
blamed, and sign-off timing passed. The one RTL change that was proved and
shortened its path was kept, and the speed grade was signed off from that RTL.

.. image:: layout-q1.png
   :width: 600

The routed speed grade of run q1. The floorplan is demod8's: the input
conditioner in the west band, the eight rings in one column of four mirrored
pairs, the taps SRAM on the north edge and the state SRAM on the south edge.

Layout first (run b1)
---------------------

Run b1 is ``make DESIGN=design8_150.json BUILD=build/demod8_150 final`` at
four threads on the RTL of commit dc012dc, which is a381c31's, followed by
the sign-off command on ``signoff/demod8_150.toml``. The outline comes from
the speed grade's own netlist: 70,697 cells and 1,924,649 um2 after synthesis
(d2: 69,237), sized at 53% in 1.6:1 to 2585.28 x 1614.06 um (4.173 mm2).
The flow ran in 12 minutes. Its own timing of clk_core at the slow corner:

===========================  ===========  ==============================================
Stage                        Setup (ns)   Note
===========================  ===========  ==============================================
detailed placement           +0.49        ideal clocks, after repair; worst
                                          ``u_ffe.product_qq[0][22]``
clock tree                   +0.354       propagated clocks, after repair
global route                 +0.380       overflow resolved, 1 edge at capacity
detailed route               +0.272
final (extracted)            +0.096       hold +0.127 at fast
===========================  ===========  ==============================================

The sign-off command's timing group on this layout read setup +0.157 ns (func
and capture, slow corner, ``u_ffe.taps[197]``) and hold +0.059 ns (shift,
fast corner, a ring pointer synchronizer). The whole run passed every group it
reached: lock, design, size, structure, bench, placement, coverage, crossings,
antenna, grid, equiv, macros, parasitics, electrical, slack, corners, power,
rtl, clocks, constrained, exceptions, sdc, routing, gatesim, ir, mutants and
lvs. It was stopped during drc, after 50 minutes, to start the recorded run on
the new RTL, so b1 has no drc verdict and no goals line.

Placed timing was within the 5% of the period (-0.33 ns) that bounds the RTL
work from the start, so no RTL change was needed to reach the layout stage.
The changes below were still made and judged, since each buys margin on a
class that g1 found short.

RTL changes
-----------

Each change was proved against a381c31's RTL at eight channels with
``tools/equiv_release.sh --design design8.json`` (``make equiv_d2`` for the
current RTL), and the six-channel configuration against release 1.2 (``make
release_equiv``). The bench ran its twelve runs at 6.667 ns and 7.272 ns at
eight channels and at six channels after each change. Synthesis figures are
at 6.667 ns.

==============================  ================================  ================================  ====================================  ========
Change                          Proof                             Bench                             Effect                                Kept
==============================  ================================  ================================  ====================================  ========
LMS update of the FFE taps:     register by register, 7,722       12 of 12 at each period and       69,339 cells (-1,358); placed slack   yes
rounding bit as the carry of    pairs, 13 s; fails with the       level; coverage 98.0% / 94.3%,    +0.59 ns (+0.49 before); mu_f to the
the subtract (c + ~step +       ``mu_f != 0`` guard removed       mutants 28 of 30 and 16 of 20     taps 24 stages in synthesis (34
!round), N_MULT = 16 only                                         as before                         before)
Slot select copied per unit     free registers after settling:    12 of 12                          +409 cells; synthesis paths from      no
(``u_ffe.cycle`` for units 1    no answer after 227 s (5,129                                        ``cycle`` 0.04 to 0.05 ns shorter
to 3, ``u_dfe.cycle`` for 1     golden registers unknown); from
and 2)                          reset: no answer after 660 s
Interpolator ``g_split``: the   register by register, 7,722       12 of 12                          the same netlist, byte for byte:      no
c2 add written into the         pairs                                                               synthesis already builds c2 << 10
product's tree                                                                                      as a row of the product's tree
Carrier loop: rounding bit as   register by register, 7,722       12 of 12 (with the                -635 cells, but synthesis spent the   no
the carry of the F and theta    pairs; fails on a bad rounding    interpolator change)              time on area: ``theta`` -0.713 and
adds                            bit                                                                 ``freq`` -0.539 ns in its estimate,
                                                                                                    against -0.689 and -0.386
==============================  ================================  ================================  ====================================  ========

The slot-select copies were the analysis's first fix, for the worst class of
g1. Their proof needs a relation that maps each copy to the original
register, which neither the settled nor the from-reset mode of the
equivalence checker found, and the project's proof script has no way to give
it one. Under the rule for this work a change whose proof does not decide is
dropped, and its path is closed in the layout: on b1 and q1 the operand selects
pass. The interpolator and carrier-loop changes are exact and proved, but gain
nothing in the netlist that synthesis builds from them, so they were left out
to keep the RTL as it was. The DFE loop kept its RTL. No ``last_select`` copy
was made, since the layout closed it.

Closure (run q1)
----------------

Run b2 is the flow of b1 on the RTL with the LMS change (commit 50a7b7f):
clk_core +0.59 ns at placement, +0.371 ns after the clock tree, +0.392 ns at
global route, +0.277 ns after detailed routing and +0.097 ns on the final
layout in the flow's own timing, for 69,339 cells.

Run q1 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
aaa7bd6 in the project's parent folder, with an empty build folder. It
synthesized the speed grade, laid it out, ran the sign-off command on
``signoff/demod8_150.toml`` and then the project's own scripts on the final
layout. The layout equals the one that the same RTL gave in the checkout at
four threads (final DEF, GDS and netlist byte for byte), so the hand-off views
and the path tables below were made from the checkout's copy.

The verdict is SIGNOFF PASS with 29 checks passed and none open, and the goals
on die area, workload power and dead cycles met (excerpt in
``runs/signoff-q1.txt``):

.. code-block:: text

   PASS  slack        57 of 57 items passed, 390 s
   PASS  drc          3 of 3 items passed, 5532 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_dead_cycles=10 bench_channel_msym_per_s=5.9403 synth_cells=69329 die_area_um2=4.1499e+06 ...
            power_mw=80.03 period_ns=6.667 setup_slack_ns=0.15443 hold_slack_ns=0.074661 ...
   SIGNOFF PASS demod8_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own scripts: 11 passed, 0 failed

=====================================  ==================================  ==================================
Figure                                 demod8 (run d2, 7.272 ns)           demod8_150 (run q1, 6.667 ns)
=====================================  ==================================  ==================================
Setup slack, slow corner               +0.317 ns                           +0.154 ns (func and capture)
Hold slack, fast corner                +0.088 ns                           +0.075 ns (shift)
Workload power                         72.596 mW                           80.030 mW (SRAMs 2.799)
Rate per channel, dead cycles          5.4461 Msym/s, 10                   5.9403 Msym/s, 10
Die, utilization                       4,148,339 um2, 53.1%                4,149,885 um2, 53.3%
Synthesized cells                      69,237                              69,329
Insertion, skew (worst clock, mode)    2.41 / 0.36 ns (scan_clk)           2.40 / 0.36 ns (scan_clk)
Static IR drop, VDD and VSS            0.075%, 0.048%                      0.087%, 0.062%
Coverage, mutants                      98.0% / 94.3%, 93% / 80%            98.0% / 94.3%, 93% / 80%
=====================================  ==================================  ==================================

At the clock tree stage the project's own report read clk_core 2.29 / 0.28 ns
and at most 2.32 / 0.31 ns (scan_clk) over every clock and mode, on wires
estimated from the placement. On the final layout, with extracted wires,
clk_core reads 2.37 / 0.32 ns at the slow corner. The worst enable path of
the bank clock gates has +1.695 ns of setup (``make gate_paths``,
``u_core.u_shadow.u_taps_gate``). The enables of the root gates and of the
OCC pulse gates are timed at the new period in sign-off's timing, where every
clock gate enable passes with at least +1.724 ns in func (class clock gate
enables below).

Two of the own scripts read the wrong periods in q1. ``scripts/signoff.sh``
set ``DESIGN`` in their environment, which ``gate_capture.sh`` and
``idle_power.sh`` do not read, so both ran at demod8's 7.272 ns and said so in
their last line ("at the periods of design8.json"). Both passed (idle 10.626
of 82.577 mW, 12.9%). The script now passes ``--design`` to them, and run o1
repeated both on q1's layout, rebuilt byte for byte in the checkout, at the
speed grade's periods:

.. code-block:: text

   GATED CAPTURE PASS: u_core.u_dfe.u_multiple_gate u_fe_cond.g_acc[0].u_acc_gate each no pulse with the
     enable low and two with it high; ... at the periods of design8_150.json in 15 s
   IDLE POWER PASS: idle 11.159 mW, full load 85.278 mW, ratio 13.1% (limit 15%), standard cells at typ
     1.20 V 25 C; ... at the periods of design8_150.json; simulations 23 s, all 247 s

Paths by class, before and after
--------------------------------

``scripts/speed_grade_paths.py`` ran its sessions on q1's netlist and
parasitics, and every session's worst setup and hold slack equals q1's within
1 ps in every mode at both corners. No endpoint fails in any mode. The worst
path of each class in func at the slow corner, against run g1 (d2's layout at
6.667 ns):

==============================  =======  =======  ========================================================
Class                           g1       q1       Worst path in q1
==============================  =======  =======  ========================================================
slot selects and operand muxes  -0.269   +0.341   ``u_ffe.cycle[0]`` to ``u_ffe.product_qq[1][22]``
DFE products and sum            -0.227   +0.481   ``u_dfe.product_iq[1][3]`` to ``u_dfe.feedback_q[23]``
derotator products              -0.225   +0.364   ``u_derot.sine_reg[0]`` to ``u_derot.i_sin[22]``
LMS updates                     -0.204   +0.225   ``u_sched.mu_f[0]`` to ``u_ffe.taps[125]``, 24 stages
interpolator and timing loop    -0.154   +0.154   ``u_interp.y_i[5]`` to ``u_interp.gardner_early_i[22]``
DFE loop                        -0.083   +0.262   ``u_dfe.last_select[6]`` to ``u_dfe.error_i_positive``
FFE products and sum            -0.065   +0.252   ``u_ffe.line[182]`` to ``u_ffe.product_qq[0][22]``
phase error and carrier loop    -0.033   +0.302   ``u_sched.kp_c[1]`` to ``u_derot.theta[15]``
ports                           -0.011   +0.504   ``sym_ready`` to ``u_out_fifo.sym_i[3]``
first-tap odd multiples         +0.117   +0.441   ``u_dfe.taps[5]`` to ``u_dfe.multiple_i[117]``
scheduler                       +0.159   +0.544
SRAM capture flops              +0.517   +0.447   ring 1's read data
context shadow                  +0.946   +1.485
clock gate enables              +1.320   +1.724
SRAM pins                       +1.778   +1.929
==============================  =======  =======  ========================================================

Every class that g1 found short now passes, and the two groups that keep their
RTL stay passing: the odd multiples gained 0.32 ns, and the SRAM capture flops
lost 0.07 ns at ring 1, where the SRAM's clock arrives 0.26 ns after its
capture flops', and keep +0.447 ns. The DFE loop passes by +0.262 ns without a
copy of ``last_select``. The worst class is now the interpolator, on the
Gardner detector's early sample rather than the ``g_split`` stage that g1
named. The tables of all three modes are in the script's output
(``tables.rst``), which is not committed.

Not checked
-----------

Run b1 has no drc verdict. The gains of the RTL change are read from
synthesis and placement, since no layout of the unchanged RTL was routed
beside q1's under the same conditions but b1, whose final flow slack equals
q1's within 1 ps (+0.096 and +0.097 ns). The dropped slot-select copies were
not laid out.
