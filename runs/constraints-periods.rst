Constraints from one period per clock
=====================================

The speed grade ``demod8_150`` is demod8 with clk_core at 6.667 ns. Until now
the three mode SDCs wrote every period as a number, in ``create_clock`` and in
every bound tied to a period, so a second period for clk_core would have meant
a second copy of the constraints. Each clock now has one environment variable,
and the SDCs read it with ``$::env(...)``, which works in every session scope.

==================  ========  =====  ======  ==========
Variable            Clock     demod  demod8  demod8_150
==================  ========  =====  ======  ==========
CLK_CORE_PERIOD_NS  clk_core  7.272  7.272   6.667
CLK_FE_PERIOD_NS    clk_fe    9.765  9.765   9.765
PCLK_PERIOD_NS      pclk      20.0   20.0    20.0
SCAN_CLK_PERIOD_NS  scan_clk  40.0   40.0    40.0
==================  ========  =====  ======  ==========

The Makefile exports the four from ``period_ns`` of the level's design file
(``DESIGN``, by default ``design8.json``), and stops before any stage when the
file lacks one. The speed grade's flow is selected by
``make DESIGN=design8_150.json BUILD=build/demod8_150``. Sign-off sets them in
each ``[[mode]]`` of the three configurations through ``vars``, and
``scripts/sdc_written.sh`` fails when those differ from the design file.

Every bound that was one period of a clock is now that clock's variable. These
are the scan port, reset, OCC enable and capture port bounds and the shift
mode's clk_core and clk_fe. A crossing takes the shorter period of its pair,
and the held ports in shift take a quarter of the scan_clk period. The port
budgets (APB 10 ns in func, tester 18, 22 and 5 ns) and the clock uncertainties
stay as numbers, since the specification gives them as such. The setup
uncertainty of each clock is 3% of its period, rounded up to the picosecond,
which gives the limits' 0.219 ns at 7.272 ns and 0.200 ns at 6.667 ns. The
0.1 ps taken off before rounding absorbs the period's own rounding, since 3%
of 6.667 ns is 0.20001 ns.

Constraints as the timer reads them
-----------------------------------

``scripts/sdc_written.sh LEVEL OUT [REVISION]`` reads each mode's SDC in an
OpenROAD session with the level's final netlist and the libraries of
``flow/libraries.tcl``, writes it back with ``write_sdc``, and does this once
for the constraints at the revision (HEAD, before this change) and once for
the working tree. It compares them command by command, since the timer breaks
long commands over lines and joins exceptions of equal value. Runs w6, w8
and w150 are ``scripts/sdc_written.sh demod``, ``demod8`` and ``demod8_150``
against HEAD 72ad942, with the setup uncertainty derived, written to
``build/s7_sdc_LEVEL``. The speed grade
has no layout yet, so it is read with d2's netlist.

===========  ==================  ==========  =====  =====  =======
Run          Netlist             clk_core    func   shift  capture
===========  ==================  ==========  =====  =====  =======
w6 (demod)   release 1.2, final  7.272       same   same   same
w8 (demod8)  run d2, final       7.272       same   same   same
w150         run d2, final       6.667       8      2      9
===========  ==================  ==========  =====  =====  =======

The figures of w150 are changed commands. In each of them 7.2720 became
6.6670, or clk_core's setup uncertainty 0.2190 became 0.2000, and nothing else
moved. The changed commands are these:

- every mode: ``create_clock`` and the setup uncertainty of clk_core,
- func: the four crossings with clk_core, and the bounds from core_rst_n and
  scan_in, and to scan_out,
- capture: the four crossings with clk_core, the bound from core_rst_n,
  occ_core_en, scan_in and sym_ready, and the bounds to scan_out and to the
  symbol outputs.

The timer joins the reset bound with the scan input bound into one
``set_max_delay``, which is why func shows no command of its own for
core_rst_n. No 7.2720 is left in any written file of w150.

The hand-off sessions read the constraints through the flow's own reader
(``flow/constraints.tcl``) in the router. With the Makefile's environment,
``flow/handoff_sdc.tcl`` on d2's DEF and hand-off SPEF wrote func, shift and
capture files identical to demod8's committed hand-off SDCs. Synthesis through
the Makefile (run n8, ``make BUILD=build/t2_synth synth``) wrote a netlist byte
for byte equal to that of the checkout's demod8 build, whose stamp differs only
in the hash of ``constraints/func.sdc``. With ``DESIGN=design8_150.json`` (run
n150) it built for a 6.67 ns clock, with 70,623 cells against n8's 69,247.
That netlist is a scratch build and no layout was made from it.

Timing on d2's layout
---------------------

Both runs are ``signoff run CONFIG --only timing -j 4 -D
layout=build/release-d2/build/demod8``, with ``--out build/t2_timing8`` (c8) and
``--out build/t2_timing150`` (c150). Run c8 repeats every figure of run d2:

.. code-block:: text

   figures: period_ns=7.272 setup_slack_ns=0.31731 hold_slack_ns=0.088373 timed_endpoints=50350 exceptions=30 excepted_endpoints=6226 max_delays_ns=87.037
   SIGNOFF PARTIAL demod8 (not signed off): 8 passed; not run: lock, design, ...

Its 18 worst slacks by mode, corner and check equal those of d2 to the last
digit. Run c150 times the same layout at 6.667 ns, and misses setup as
expected:

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 497 s
           fail setup/func/slow_1p08V_125C: -0.28769 ns (at least 0), u_core.u_ffe.cycle[0]$_DFF_P_/Q to u_core.u_ffe.product_qq[3][26]$_DFF_P_/D; 440 of 15855 endpoints miss, by 30.5 ns in all
           fail setup/capture/slow_1p08V_125C: -0.28769 ns (at least 0), u_core.u_ffe.cycle[0]$_DFF_P_/Q to u_core.u_ffe.product_qq[3][26]$_DFF_P_/D; 438 of 15858 endpoints miss, by 30.45 ns in all
   PASS  sdc          32 of 32 items passed, 1212 s
   figures: period_ns=6.667 setup_slack_ns=-0.28769 hold_slack_ns=0.088373 timed_endpoints=50350 exceptions=30 excepted_endpoints=6226 max_delays_ns=86.432
   SIGNOFF FAIL demod8_150 (not signed off): 7 passed; failed: slack; ...

Its sdc check passed the period and uncertainty of every mode and the target
of each clock (``target/clk_core``: 6.667 ns, at most 6.667). The other six
timing checks passed too.

=============  ======  ========  =========  =====
Worst slack    d2      c8        c150       moved
=============  ======  ========  =========  =====
func slow      +0.317  +0.317    -0.288     -0.605
capture slow   +0.317  +0.317    -0.288     -0.605
shift slow     +4.263  +4.263    +3.877     -0.386
hold, fast     +0.088  +0.088    +0.088     0
=============  ======  ========  =========  =====

Run c150 was made before the setup uncertainty was derived, so clk_core
still had 0.219 ns of it. The run record *Speed grade analysis* times the
layout with the speed grade's 0.200 ns. Every setup figure of c150 by mode and corner is 0.605 ns (the change of
period) below c8's, except shift at the slow corner, where another path
becomes the worst. No hold figure moved.

A missing variable
------------------

A timer session stops on the first read of a missing period. Every run of
``scripts/sdc_written.sh`` reads func.sdc once without CLK_CORE_PERIOD_NS,
and fails if that session writes an SDC:

.. code-block:: text

   missing CLK_CORE_PERIOD_NS: ERROR: Error: func.sdc, 14 can't read "::env(CLK_CORE_PERIOD_NS)": no such variable

Synthesis is the exception, because it reports a failed SDC command as a
warning and goes on. On a small module with the real func.sdc it dropped
clk_core and ended with exit 0, so the Makefile must stop first. It does, for
example on a copy of the design file without clk_fe:

.. code-block:: text

   Makefile:55: *** build/t2_make/no_clk_fe.json gives no single period for CLK_FE_PERIOD_NS.  Stop.

The script was seen to fail on its own bad inputs: with one mode's
CLK_CORE_PERIOD_NS at 7.3 in a copy of the demod8 configuration, and with a
default period written into a copy of func.sdc.

The layout with the new constraints
-----------------------------------

``make final`` then laid out ``demod8`` again in the checkout, with the
constraints and stamps of commit 9607199 (tree of commit cb56e26, four
threads). Synthesis to placement had been rerun by an earlier stopped hand-off
build with the same constraints. Every stage's output equals that of d2's
release tree (``make release RELEASE=d2``) byte for byte, from the synthesized
netlist through the placed, clock tree, globally and detailed routed DEFs to
the final DEF (sha256 5d4b5228...), GDS and netlist. The clock tree to the
final stage took about five minutes. So the flow reads the constraints exactly
as before at 7.272 ns.

What was not run
----------------

The speed grade's own layout was not built, and no whole sign-off run was made
with the new constraints. The hand-off views were rebuilt with them in run v2
(record *Timing models per mode and corner*). The clock tree and idle power
scripts time the constraints with the periods that ``make signoff`` passes on
to them, so run by hand they need the four variables set first. Every stage's
stamp holds the SDC files' hashes and the four periods, so a build folder
that changes level is built again.
