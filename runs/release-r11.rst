Release run r11
===============

Run r11 is ``make signoff SIGNOFF_ARGS=--record`` as one command, on a clean
checkout of commit 309b8bf with an empty build folder. It built the 1.0 layout
from the frozen RTL, applied the patches of ``eco/`` to a copy, synthesized it,
wrote the logic patch and made the functional ECO on the routed 1.0 database,
then the final stage, the GDS, the equivalence proofs and the hand-off views. It
ran the sign-off command on the ECO's configuration ``signoff/demod_eco.toml``
with every check, and the project's own scripts on the ECO's final layout. It
took 48 minutes and ended with exit status 0. Its figures are in
``runs/signoff.csv`` under ``demod-eco`` and its verdict lines in
``runs/signoff-r11.txt``; the routed picture is ``runs/layout-r11.png``.

.. code-block:: text

   functional_patch: 33 registers changed, 720 cells and 720 nets added, 33 pins reconnected
   functional_eco: 745 added, 679 removed, 0 resized, 0 moved, 960 nets rerouted; setup WNS 0.149 at slow, ...
   PASS  frozen       5 of 5 items passed, 322 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_channel_msym_per_s=5.5561 synth_cells=63895 die_area_um2=3.6023e+06 core_area_um2=3.5181e+06
     cell_area_um2=1.0984e+06 wire_length_um=3.7322e+06 power_mw=79.774 period_ns=7.272 setup_slack_ns=0.24162
     hold_slack_ns=0.059861 timed_endpoints=45815 exceptions=30 excepted_endpoints=5454 max_delays_ns=87.037
   pass  idle_power: IDLE POWER PASS: idle 9.060 mW, full load 83.311 mW, ratio 10.9% (limit 15%)
   pass  handoff_timing: handoff timing: 18 figures against build/signoff/demod-eco/report.json, within 0.01 ns: yes
   own scripts: 7 passed, 0 failed

The record check is not applicable in a recording run; ``runs/signoff.csv`` had
no ``demod-eco`` row before. An earlier whole run on the same layout, before the
power workload was named with its cases folder, failed the power and IR checks
on that name alone, and its other 28 checks passed.

The 1.0 final DEF that r11 rebuilt is byte for byte r1's (SHA-256 7ce06af2...),
and the 1.1 GDS of r11 has the same checksum (8ad37b65...) as one built
separately in a working copy from the same inputs.

Against r1
----------

Only the timing loop's logic changed, so most figures are 1.0's. Setup lost 14
ps. The worst path of r1 ran in the FFE (``cycle[0]`` to ``product_qi[2][25]``,
+0.256 ns); that of r11 runs from the scheduler's ``stage_delay[10]``, the
stage-11 strobe that now also enables ``step``, to the DFE's ``feedback_q[21]``
(+0.242 ns), so the patch's extra load on that register is the likely cause.

=======================================  ======================  ======================
Figure                                   r1 (1.0, c1e47d7)       r11 (1.1, 309b8bf)
=======================================  ======================  ======================
Sign-off verdict                         PASS, 29 checks         PASS, 30 checks (with
                                                                 frozen)
Own scripts                              7 of 7 pass             7 of 7 pass
Setup slack, slow, all modes             +0.256 ns               +0.242 ns
Hold slack, fast, shift / func           +0.060 / +0.106 ns      +0.060 / +0.106 ns
Insertion / skew, worst (scan_clk)       2.25 / 0.42 ns          2.25 / 0.42 ns
Workload power                           79.723 mW               79.774 mW
Idle / full load                         9.060 / 83.252 mW       9.060 / 83.311 mW
                                         (10.9%)                 (10.9%)
IR drop VDD / VSS                        0.093% / 0.081%         0.093% / 0.081%
Utilization                              52.9%                   52.9%
Cell area                                1.0978e6 um2            1.0984e6 um2
Wire length                              3.7125e6 um             3.7322e6 um
Synthesized cells                        64,130                  63,895 (new synthesis)
Mutants, all / control                   93% / 90%               93% / 90%
Line / branch coverage                   98.8% / 95.6%           98.8% / 96.0%
Hand-off views against sign-off          7.3 ps at most          6.1 ps at most
ECO: added / removed / rerouted          n/a                     745 / 679 / 1,642
=======================================  ======================  ======================

The four mutant survivors are the four of 1.0, and their arguments stand. The
final netlist and the sign-off netlist both come from layout, so sign-off's
equiv check compares the layout with the new synthesis (files.synth) and its rtl
check with the patched RTL, and both passed.

Not checked
-----------

DRC density, the SRAMs' insides and glitch power, as in 1.0. The ECO's final
netlist against the RTL directly was not proved by the project's own
equivalence script (see *Functional ECO of the timing integrator*).
