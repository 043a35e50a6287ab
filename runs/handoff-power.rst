Power by clock domain and the hand-off power models
===================================================

The chip team wants Liberty models of func, shift and capture at each corner
that carry the block's power, so that a power tool given the model and the
clock activity at its pins reports the mode's power. A check on the total
alone cannot see a small pin's energy left out or put on the wrong pin: pclk
in func is 235 flops behind a write-only gate, and in shift clk_core and
clk_fe reach only the OCCs' control flops. In capture the OCC passes two
pulses per pattern while clk_core keeps toggling at 137.5 MHz, so a tool that
charges every pin edge as a capture pulse is off by three orders of magnitude.
We therefore measured each mode by clock domain on the flat layout, put each
domain's energy on its own pin, and checked every pin against its domain
through the timer.

What was run
------------

Both levels were measured on their hand-off views in run v1, ``make
handoff`` on this record's commit: ``demod8`` on those of run d2's layout in
``build/demod8/handoff`` and ``demod`` on release 1.2's in
``build/handoff-1.2``. For each level the Makefile runs

.. code-block:: sh

   scripts/handoff_power.sh --top LEVEL --handoff VIEWS --out WORK/power --jobs 4
   python3 scripts/model_power.py WORK/models/timing/LEVEL_MODE_CORNER.timing.lib \
     --power WORK/power/MODE_CORNER.json --top LEVEL --out VIEWS/LEVEL_MODE_CORNER.lib
   python3 scripts/model_power_check.py --top LEVEL --netlist VIEWS/LEVEL.v \
     --timing WORK/models/timing --power WORK/power --models VIEWS --out WORK/power/check

with ``model_power.py`` once per mode and corner (nine models a level), on the
timing models of the run record *Timing models per mode and corner*. The
power script took 7 to 8 minutes a level with four timer sessions side by
side, and the check 20 seconds. The figures below were first measured by the
same scripts outside the Makefile, and run v1 gave every figure again
unchanged.

The simulations run the final netlist without cell delays. Func mode is the
idle script's full-load run: every channel fed at the nominal rate, dumped
over 12 us. Shift (``tests/shift_power_tb.sv``) holds ``test_mode`` and
``scan_en`` high, the resets high and the other inputs still, with clk_core
and clk_fe running and pclk still, as the shift constraints have it. It shifts
random data into every ``scan_in`` for the longest chain's length (1,234 or
1,073 cycles), which fills every flop with random data, and then dumps the
next 250 cycles of scan_clk at 40 ns. Capture (``tests/capture_power_tb.sv``)
writes a random word into every SRAM address, loads random data the same way
and then drops ``scan_en`` with both OCC enables set. Each OCC passes its two
pulses, and the pclk domain captures on two scan_clk pulses. The dump covers
the capture phase, 99.5 ns from the fall of the last shift pulse, and the
bench counts the pulses at the OCC and test mux outputs. A pattern is the
longest chain's shift cycles plus the two capture cycles, 49.44 us in
``demod8`` and 43.00 us in ``demod``.

The SRAM fill matters. A first run without it read unknown words at the
random addresses, and the unknowns spread through the captured logic: the
capture window came out at 28.14 mW in ``demod8`` against 26.07 mW with the
SRAMs filled.

Each mode and corner is one timer session (``flow/handoff_power.tcl``) with
that corner's standard-cell and SRAM libraries, the hand-off SPEF scaled for
the corner, the mode's hand-off SDC and the same activity at every corner.

Assigning power to clocks
-------------------------

Every instance's power is read from the timer and goes to the clock named by
the arrival tags at its outputs. A clock-network tag ("clock prop") marks a
tree buffer, gate or mux, which goes to the clock it carries. A register's
output carries its clock's data tag, and a combinational cell's output the
tags of the clocks that launch its data, input delays of ports included. The
mode's case analysis decides what a tag can reach, so in shift every
functional flop is on scan_clk and only 34 cells are on clk_core.

The special cases, at typ in ``demod8``:

* Cells with tags of two clocks are split in proportion to the clocks'
  frequencies. In func there are 313 such cells with no power in the window.
  In capture they draw 3.5 uW of 26.07 mW.
* ``scan_en`` has no input delay, only case analysis, but the timer still
  takes its activity from the dump. Its buffers to the SE pins carry no tag.
  Their fall and rise around the capture cost 1.085 mW over the window, 108 pJ
  a pattern or 4.2% of the capture's dynamic power. The tester moves
  ``scan_en`` on scan_clk's timing, so a port without an input delay goes to
  scan_clk, and the capture model charges it with the two scan_clk pulses.
* A two-port ring SRAM is split by port. Its power with the B pins at zero
  activity (``set_power_activity``) is port A's and goes to A_CLK's clock
  (clk_fe). With the A pins at zero it is port B's and goes to B_CLK's clock
  (clk_core). The single-port context SRAMs go to their one clock. What the
  two halves do not add up to is left unassigned: 2.1 uW in func (0.003% of
  the mode), 2.6 uW in shift and capture. The activities were put back from
  the timer's own figures, which are rounded, and each SRAM came back to
  within 0.4% of its first figure.

Nothing else was left unassigned at any corner. The instances add up to the
timer's ``report_power`` total within 0.01% in every session.

Per-domain power
----------------

Power in mW in the dumped window at typ, and energy per rising edge in pJ
(capture: per pulse) at each corner. Leakage is apart.

=======  ========  ==========  ==========  =========  =========  =========
Level    Mode      Clock       Typ, mW     Slow, pJ   Typ, pJ    Fast, pJ
=======  ========  ==========  ==========  =========  =========  =========
demod8   func      clk_core        71.714     431.47     521.51     637.09
demod8   func      clk_fe          10.502      84.44     102.55     129.13
demod8   func      pclk             0.393       6.27       7.86       9.57
demod8   shift     scan_clk        30.205    1005.03    1208.20    1480.91
demod8   shift     clk_core         0.160       0.93       1.16       1.45
demod8   shift     clk_fe           0.124       0.96       1.21       1.50
demod8   capture   clk_core        20.841     842.52    1036.83    1265.66
demod8   capture   clk_fe           3.537     141.93     175.96     216.90
demod8   capture   scan_clk         1.674      65.69      83.28     102.77
demod    func      clk_core        60.743     365.94     441.73     539.04
demod    func      clk_fe           8.917      71.46      87.07     108.44
demod    func      pclk             0.368       5.86       7.35       8.97
demod    shift     scan_clk        27.495     915.88    1099.79    1347.17
demod    shift     clk_core         0.162       0.94       1.17       1.46
demod    shift     clk_fe           0.101       0.79       0.98       1.22
demod    capture   clk_core        20.456     828.76    1017.66    1245.53
demod    capture   clk_fe           3.682     148.14     183.16     228.19
demod    capture   scan_clk         1.550      60.93      77.09      95.04
=======  ========  ==========  ==========  =========  =========  =========

Totals in mW, standard cells and SRAMs with leakage:

=======  ========  ==========  ==========  ==========  ===========  =============
Level    Mode      Slow        Typ         Fast        SRAMs, typ   Leakage, typ
=======  ========  ==========  ==========  ==========  ===========  =============
demod8   func      68.383      82.628      101.356     2.764        0.0167
demod8   shift     25.443      30.508      37.422      0.584        0.0168
demod    func      58.009      70.044      85.717      1.927        0.0146
demod    shift     23.184      27.773      34.044      0.530        0.0147
=======  ========  ==========  ==========  ==========  ===========  =============

Leakage is 75 uW at slow and 39 uW at fast in ``demod8``, 66 and 34 uW in
``demod``.

The full-load figures sit a little below the idle script's on the flow's
SPEF: 79.864 mW in standard cells against 80.366 in ``demod8`` (-0.6%) and
68.117 against 68.526 in ``demod`` (-0.6%). The runs differ only in the
parasitics (the hand-off extraction against the router's) and the timer.

Capture, per pattern
~~~~~~~~~~~~~~~~~~~~

The capture window holds 2,592 pJ of dynamic energy in ``demod8`` (2,556 in
``demod``). Spread over a pattern, with leakage:

=======  ========  ===========  =========  ========  ========  ===========
Level    Pattern   clk_core     clk_fe     scan_clk  Leakage   Average
=======  ========  ===========  =========  ========  ========  ===========
demod8   49.44 us  41.94 uW     7.12 uW    3.37 uW   16.72 uW  69.160 uW
demod    43.00 us  47.33 uW     8.52 uW    3.59 uW   14.68 uW  74.127 uW
=======  ========  ===========  =========  ========  ========  ===========

The clk_core energy per pulse includes the OCC's control flops, which toggle on
every clk_core edge of the window, about 14 of them. A whole pattern, shift
included, averages 30.51 mW in ``demod8`` and 27.78 mW in ``demod``, so the
capture adds 0.2% to the shift's power.

The models and the check
------------------------

``scripts/model_power.py`` writes ``cell_leakage_power`` and, on each clock
pin, an ``internal_power`` with ``rise_power`` equal to the pin's energy and
``fall_power`` 0. The file's comment states the mode, corner and the activity
each energy assumes. In the timer the model gives exactly E times the edge
rate, so the models match the flat figures to within the unassigned power.
An excerpt of the check on ``demod8``:

.. code-block:: text

   func typ                                 total, clocks at their periods                  82.627800    82.625813    -0.00%  pass
   func typ                                 pclk alone                                       0.392772     0.392773    +0.00%  pass
   func typ                                 every clock 20% slower                          66.103995    66.103993    -0.00%  pass
   shift typ                                clk_core alone                                   0.159800     0.159801    +0.00%  pass
   capture typ                              total, pulses per pattern                        0.069160     0.069155    -0.01%  pass
   capture typ                              clocks at full frequency (must disagree)         0.069160   162.696925 +235146.16%  pass
   MODEL POWER CHECK PASS: demod8, modes func shift capture, corners slow typ fast, 0 faults

All 48 rows of each level pass, the largest deviation being -0.06% (shift
slow total, ``demod8``). The capture model at full clock frequency reads 163
mW for ``demod8`` and 161 mW for ``demod``, so that session disagrees, as it
must.

Bad inputs
~~~~~~~~~~

At typ the check builds a model with each pin's energy left out in turn,
smallest first, and one with the smallest pin's power moved onto the largest
pin, and requires each to fail. All 24 (12 a level) failed. The two that a
total cannot see:

.. code-block:: text

   shift typ, bad: drop clk_fe              total, clocks at their periods                  30.507720    30.381566    -0.41%  pass
   shift typ, bad: drop clk_fe              clk_fe alone                                     0.123749     0.000000  -100.00%  FAIL
   MODEL POWER CHECK FAIL: demod8 shift typ with drop clk_fe, 1 of 5 checks failed
   func typ, bad: move pclk:clk_core        total, clocks at their periods                  82.627800    82.625783    -0.00%  pass
   func typ, bad: move pclk:clk_core        pclk alone                                       0.392772     0.000000  -100.00%  FAIL
   MODEL POWER CHECK FAIL: demod8 func typ with move pclk:clk_core, 1 of 5 checks failed

Both exit 1. ``handoff_power.sh`` fails when the instances do not add up to
the timer's total. With 200 flops taken out of the func table it stopped on
``func typ: instances add up to 81.6441 mW, report_power 82.6278 mW``.

Not checked
-----------

* Glitch power. The simulations have no cell delays, as in every power
  figure of the project.
* One seed of random scan data and one 10 us shift window. Shift power
  follows the share of flops that change, about half with random data. A real
  pattern set with fill can draw less.
* The capture bench enables both OCCs in one pattern. The test procedure
  enables one, and the pin of the other then has no pulses. The energies are
  per domain, so this changes only which pins carry activity.
* The SRAMs' power is their Liberty's, with write and read energies by port
  and the BIST pins still.
* When ``scan_en`` falls and the pulses arrive, the cell models' own wires go
  unknown for an instant. The timer reads only cell pins, and three pin
  changes in the capture window went through an unknown value.
* The check compares the models with the same flat figures that gave their
  energies, so it shows that the timer reads every pin's energy as intended,
  not that the flat figures are right. The func figure was compared with the
  own idle script's full-load run on the flow's SPEF: 0.6% lower in standard
  cells at both levels.
