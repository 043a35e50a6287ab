First whole sign-off run
========================

Run f1 took the first routed layout (flow of commit 0b73eaf, copied aside at
07:08 so that later layout runs could not change it mid-run) through every check
of the sign-off command, with the configuration of commit 13d39c3 minus its
crossing entries. It took 38 minutes on six cores.

=============================  ==========================  ===========================
Figure                         Value                       Limit
=============================  ==========================  ===========================
Setup slack, slow corner       +0.307 ns (func, capture)   0
Hold slack, fast corner        +0.039 ns (func, capture)   0
Hold slack, shift, fast        +0.103 ns                   0
Clock latency, slowest         2.227 ns (scan_clk, shift)  2.7 ns (own script)
Port skew                      0.054 ns                    2% of the period
Router violations, DRC         0, 0                        0
Static IR drop                 0.07% (0.88 mV)             3%
Power, workload                82.06 mW (SRAMs 2.10 mW)    none
Utilization                    51.4%                       53% (own script)
Cells, synthesized             64,130                      96,000 (1.5 x 64,000)
Wire length                    3.73 m, none on TopMetal    Metal1 to Metal5
=============================  ==========================  ===========================

Lock, design, size, bench, coverage (98.8% of lines, 95.6% of branches),
mutants (28 of 30, 17 of 20), constrained, sdc, exceptions, slack, clocks,
corners, parasitics, placement, macros, grid, antenna, routing, power, ir,
equiv, rtl, drc and lvs passed their items, and the goal (5.5561 Msym/s against
5.361) was met. The checks failed on these items:

* structure: eight unread inputs (``paddr[1:0]`` and ``pwdata[31:26]``). The
  interface ignores the byte address bits and has no field above bit 25, so they
  are now listed under ``[[allow]]`` with that reason.
* crossings: no entries yet, so 272 crossings in func mode and 3,211 in capture
  were unlisted. Entries were written by scheme: synchronizers for the toggles,
  acknowledges, flags and Gray pointers, qualified data for the held
  configuration and count, resets for the three reset inputs, and one capture
  entry for inputs and cross-domain registers, which the tester holds static
  while one OCC pulses.
* electrical: the ring SRAMs' write address pins saw up to 1.02 ns of slew
  against 0.595 ns at the slow corner, from the front end's address fan-out to
  six macros across the ring column, and 55 ports met logic without a buffer of
  their own. The layout flow now buffers every switching port and keeps 15% of
  slew and load in hand at global route.
* gatesim: the bench's capture pattern left test mode before dropping scan_en,
  so on the stitched netlist functional clocks shifted the chains for a few
  cycles and the idle run failed on the final netlist from every start. The
  bench now drops scan_en first, and all 24 gate-level runs pass on the same
  netlist.
* record: no row yet.

The other failures were pending rows written before the run for checks that then
passed, which the command asks to remove.

Not checked by the command: the SRAMs' insides (black boxes in DRC and LVS),
metal density, and glitch power.
