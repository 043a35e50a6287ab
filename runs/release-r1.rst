Release run r1
==============

Run r1 is ``make signoff SIGNOFF_ARGS=--record`` as one command, on a clean
checkout of commit c1e47d7 with an empty build folder. It built the layout from
the RTL (synthesis to the routed, filled GDS with the ECO stage), the hand-off
views with their checks, and equivalence, ran the sign-off command with every
check, and then the project's own scripts on the final layout. It took 38
minutes and ended with exit status 0. Its figures are in ``runs/signoff.csv``
and its verdict lines in ``runs/signoff-r1.txt``.

.. code-block:: text

   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_channel_msym_per_s=5.5561 synth_cells=64130 die_area_um2=3.6023e+06 core_area_um2=3.5181e+06
     cell_area_um2=1.0978e+06 wire_length_um=3.7125e+06 power_mw=79.723 period_ns=7.272 setup_slack_ns=0.25558
     hold_slack_ns=0.059841 timed_endpoints=45815 exceptions=30 excepted_endpoints=5454 max_delays_ns=87.037
   pass  clock_tree: CLOCK TREE PASS: insertion/skew ns clk_core slow 2.12/0.40, clk_core fast 0.98/0.20,
     clk_fe slow 1.97/0.42, clk_fe fast 0.88/0.17, pclk slow 0.99/0.04, pclk fast 0.42/0.03,
     scan_clk slow 2.25/0.42, scan_clk fast 1.04/0.20 (limits 2.7/0.6)
   pass  idle_power: IDLE POWER PASS: idle 9.060 mW, full load 83.252 mW, ratio 10.9% (limit 15%)
   own scripts: 7 passed, 0 failed

Against the recorded run f3, the open miss is closed and the rest moved as the
changes of the run record *Scan clock in shift mode, tester timing and
sign-off's parasitics in the flow* lead one to expect.

=======================================  ======================  ======================
Figure                                   f3 (e4df114)            r1 (c1e47d7)
=======================================  ======================  ======================
Sign-off verdict                         PASS, 29 checks         PASS, 29 checks
Own scripts                              one miss (scan_clk)     7 of 7 pass
scan_clk in shift, insertion / spread    2.94 / 1.01 ns          2.25 / 0.42 ns
Setup slack, slow, all modes             +0.328 ns               +0.256 ns
Hold slack, fast, all modes              +0.056 ns               +0.060 ns (shift)
Hold slack, fast, func                   +0.056 ns               +0.106 ns
Slack items (modes x corners x kinds)    51                      57 (scan and APB ports
                                                                 now clocked in the test
                                                                 modes)
Mutants caught, all / control            93% / 85%               93% / 90%
Workload power, typical                  81.6 mW                 79.7 mW
Idle power against full load             10.4%                   10.9%
Cell area                                1,105,420 um2           1,097,800 um2
Utilization, final layout                53.1%                   52.9%
Hand-off views against sign-off          not compared            within 0.01 ns (18
                                                                 figures)
=======================================  ======================  ======================

Setup lost 72 ps because the ECO and final stages now read sign-off's
parasitics and the ECO repairs hold on them; the worst path is the same FFE
operand select as in f3. Cell area fell by 7,600 um2, because with the three
trees lined up in shift mode the crossings need fewer hold buffers, and
utilization reads 52.9% against the 53% that sized the outline.

Not checked by this run: DRC density (the sign-off command notes it as not
checked), the SRAM macros' insides (black boxes to DRC and LVS), and glitch
power (activity comes from a run without cell delays). The equivalence of the
RTL with the final netlist rests, for 942 of 23,586 compare points, on 20,000
random cycles rather than a proof (the rtl check's note). Four mutants survive;
their arguments are in *Bench, coverage and mutants*.

Confirmation on the release commit (r2)
---------------------------------------

Run r2 repeated ``make signoff`` (without ``--record``) on a clean checkout of
the release commit d70301b, whose build inputs equal c1e47d7's. Release 1.0 is
named by that commit; no tag marks it in the repository.
It ended in SIGNOFF PASS with 30 checks passed (the record check now compared
the 16 figures with those r1 recorded, and all matched) and all 7 own scripts
passing, in 38 minutes. Its figures line is the same as r1's, and the final DEF
is byte for byte the same as r1's. The two GDS files differ in 2,304 bytes,
all in the modification and access times of the library and cell headers. The
GDS merge has since written zero times, so the same DEF gives the same GDS
(run record *Functional ECO of the timing integrator*).
