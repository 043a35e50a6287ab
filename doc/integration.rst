Aedicule-DEMOD integration notes
================================

The gateway chip places four ``demod`` engines between the channelizer and the
trellis decoders. Each engine is one hard macro with its own clocks, resets and
test controls, and nothing is shared between engines inside the macro. This is
release 1.4. Its figures come from run n3, the recorded sign-off of commit
e9bd536 (run records *Area recovery of the six-channel engine*, *Restarts,
resets and the output FIFO* and *Re-choice after a disable of the chosen
channel*), unless another run is named. The sections Pins, Clocks and Power
below still give release 1.2's layout (run r12), the section Release 1.4 gives
what 1.4 changes, and the section Release 1.3 what 1.3 changed. Each release is
built from its release commit: ``make release RELEASE=1.2`` (or 1.0, 1.1)
extracts the commit into a tree of its own, builds it with that tree's
``make`` and checks the result against the release run's checksum.

The chip's next version places four ``demod8`` engines, eight channels each, in
the same way. The section "Eight-channel derivative" gives what differs for
them, and the section "Speed grade demod8_150" what its speed grade changes.

Releases
--------

==========  =======  =======  ===================================================  ==================
Level       Release  Commit   Change                                               Signed off by
==========  =======  =======  ===================================================  ==================
demod       1.0      d70301b  the block, RTL frozen at a4f8d7a                     run r1 (c1e47d7),
                                                                                   r2 (d70301b)
demod       1.1      309b8bf  timing integrator that holds the frequency, made     run r11 (309b8bf)
                              as a functional ECO on the routed 1.0 layout
demod       1.2      66f0f11  clock gates on the wide register banks, a new        run r12 (66f0f11)
                              layout in 1.1's floorplan and pins
demod8      1.0      a381c31  eight channels from the same source at N_MULT =      run d2 (a381c31)
                              16, with its own floorplan and outline
demod       1.2      9ff69d5  hand-off revision of 1.2's layout, unchanged:        run r12 (layout),
                              Liberty models of func, shift and capture at         run v1 (views)
                              three corners with power, by the current scripts
demod8      1.0      9ff69d5  hand-off revision of d2's layout, unchanged, as      run d2 and d3
                              for demod                                            (layout), run v1
                                                                                   (views)
demod       1.2      a838687  hand-off revision of 1.2's layout, unchanged:        run r12 (layout),
                              Liberty models with derated slopes, never            run v2 (views)
                              optimistic at the probe's drivers and loads
demod8      1.0      a838687  hand-off revision of d2's layout, unchanged, as      run d2 and d3
                              for demod                                            (layout), run v2
                                                                                   (views)
demod8_150  1.0      aaa7bd6  speed grade demod8_150 at clk_core 150 MHz: the      run q1 (aaa7bd6),
                              FFE tap update's rounding as a carry, a layout of    run o1
                              its own in demod8's floorplan
demod       1.3      418aaa9  area recovery: shared tie cells and exact            run n2 (418aaa9)
                              arithmetic rewrites, a layout of its own at 53% in
                              a smaller outline, ports and pin order of 1.2; the
                              mends of restarts, resets and the output FIFO
demod8_150  1.1      418aaa9  the mends of restarts, resets and the output         run n2 (418aaa9)
                              FIFO, a new layout in 1.0's floorplan
demod       1.4      e9bd536  the scheduler chooses again without waiting for      run n3 (e9bd536)
                              the visit's end when the chosen channel is
                              disabled; a new layout in 1.3's floorplan,
                              outline height and pins
demod8_150  1.2      e9bd536  the same mend, a new layout in 1.1's floorplan       run n3 (e9bd536)
==========  =======  =======  ===================================================  ==================

Releases are named by their commit; the repository holds no tags. A hand-off
revision keeps its release's layout, byte for byte, and replaces only views
that are written from it.

Release 1.3 of ``demod`` and 1.1 of ``demod8_150`` carry a fault of the
scheduler: when the channel chosen for the next visit is disabled, the next
choice waits for the end of the visit in service, so the next visit starts 19
cycles after the old visit's last symbol (15 dead cycles in ``demod``, 16 in
``demod8``, against 12). The run record *Re-choice after a disable of the
chosen channel* gives the test that shows it. Releases 1.0 to 1.2 of
``demod``, ``demod8`` 1.0 and ``demod8_150`` 1.0 do not carry it, but carry
four faults of restarts and resets: a restart of the channel chosen for the
next visit can be lost, an enable, disable or front-end reset during a
FIFO-full stop can be missed or acted on late, a quick restart of a
continuously fed channel can keep one sample from before the disable, and at a
core reset the output FIFO can take a half-cleared symbol. Their hand-off LEFs
leave TopMetal1 open except over the supply stripes. The run record
*Restarts, resets and the output FIFO* gives each fault with the test that
shows it. The RTL of this checkout is proved against no earlier release's: up
to commit 0aa24f0 it was equal to release 1.2's at ``N_MULT = 12`` and to
a381c31's at ``N_MULT = 16`` register by register (``make release_equiv`` and
``make equiv_d2``, which fail on the mended logic). Each level's netlist
after global placement is proved equal to this RTL (``make equiv``), and the
sign-off command proves the final netlist equal to the synthesized one and
compares it with the RTL.
``make release RELEASE=d2`` builds ``demod8`` from run d2's commit; d2 recorded
no checksum, so the one held there is that of the rebuild (final DEF
5d4b5228...), which run d3 tied to d2's figures by the record check.

Release 1.4
-----------

Release 1.4 mends a fault of release 1.3's scheduler. When the channel chosen
for the next visit is disabled, the scheduler now makes the new choice without
waiting for the visit in service to end. It takes the last scan's ready channel
if that is another enabled channel, and otherwise the result of the first scan
of the channels that begins after the disable. The new channel is then
prefetched in time and its first symbol follows the old visit's last one by the
usual 12 cycles, unless the disable is late (its write ends less than 32
cycles before the old visit's last symbol leaves), when it follows after at
most 53 cycles (*Aedicule-DEMOD interface*, section "Soft-symbol output"). In
1.3 the choice waited for the end of the visit and the next visit started 19
cycles after the last symbol. The ports, registers, software and test procedure are
unchanged. It is a new layout in 1.3's floorplan and die height, 0.96 um
narrower. Every port stays on its edge and in 1.2's order along it, as
sign-off's frozen check confirms, and the pins below sit where 1.3's did to
the micron, those of the east edge on the new edge. The chip team needs the
new LEF.

=====================  =========================  =========================
Figure                 Release 1.3 (run n2)       Release 1.4 (run n3)
=====================  =========================  =========================
Die                    2330.40 x 1455.30 um       2329.44 x 1455.30 um
Standard cells         990,682 um2                986,419 um2
Utilization            53.0%                      52.9%
Workload power         63.678 mW                  62.331 mW
Setup / hold slack     +0.365 / +0.071 ns         +0.178 / +0.077 ns
=====================  =========================  =========================

=========================  ================================================================
View                       Against 1.3
=========================  ================================================================
LEF                        the same pins, layers and shapes; the outline and the east
                           edge's pins 0.96 um further west
SDC                        the same constraints; the register named as each port's
                           ``-reference_pin`` may differ
Liberty                    new figures from the new layout, in the same form; output
                           transition tables now match flat timing's slew
Netlist, SPEF, GDS         new
=========================  ================================================================

Pins of release 1.4, in um from the die's lower left corner (die 2329.44 x
1455.30 um):

=====  ======  ==================================================  ======================
Edge   Layer   Pins                                                Position
=====  ======  ==================================================  ======================
west   Metal3  ``fe_valid``, ``fe_tag[2:0]``, ``fe_data[23:0]``    y 631 to 722
east   Metal3  ``sym_valid``, ``sym_ready``, ``sym_tag[2:0]``,     y 631 to 651
               ``sym_i[9:0]``, ``sym_q[9:0]``
south  Metal2  ``clk_fe``                                          x 104
south  Metal2  APB, ``pclk`` (x 658), resets, ``test_mode``,       x 217 to 1,099
               ``scan_en``, ``occ_core_en``, ``occ_fe_en``,
               ``scan_in[7:0]``, ``scan_out[7:0]``
south  Metal2  ``clk_core`` (x 1,903), ``scan_clk`` (x 1,920)      east of the state SRAM
=====  ======  ==================================================  ======================

Insertion delay and skew in ns on 1.4's final layout (own script in run n3,
with sign-off's parasitics and the 5% late derate):

========  ===========  ===================  ===================
Clock     Mode         Slow (1.08 V 125 C)  Fast (1.32 V -40 C)
========  ===========  ===================  ===================
clk_core  func         2.17 / 0.36          0.96 / 0.19
clk_fe    func         1.83 / 0.30          0.80 / 0.14
pclk      func         1.03 / 0.01          0.43 / 0.02
scan_clk  shift        2.16 / 0.36          0.97 / 0.19
========  ===========  ===================  ===================

Power of release 1.4, at the typical corner (1.20 V, 25 C) with the final
layout's parasitics and activity from simulation without cell delays:

=====================================  ==================  ==============================================
Mode                                   Power               Run
=====================================  ==================  ==============================================
Workload, sign-off's figure            62.331 mW in all,   n3, sign-off's power check on the bench's
                                       SRAMs 2.087         workload run (1.3: 63.678 mW)
Full load, six channels                66.200 mW in        own idle script in run n3
                                       standard cells
Idle                                   8.856 mW in         same script: every channel disabled; 13.4% of
                                       standard cells      full load (limit 15%)
Scan shift at 25 MHz                   27.206 mW in all,   own power script of ``make handoff`` on the
                                       SRAMs 0.521         hand-off views of run n3's layout (run v11)
Capture cycles                         23.315 mW in all,   same script: both OCCs give their two pulses
                                       SRAMs 0.537         and scan_clk two
=====================================  ==================  ==============================================

Release 1.3
-----------

Release 1.3 takes back standard-cell area at release 1.2's function and mends
the four faults of restarts and resets listed under Releases. The ports,
registers, software and test procedure are unchanged, and the engine differs
from 1.2 only where 1.2 broke the interface's rules on restarts and resets:
an enable empties the ring and ``ACTIVE_CORE`` rises whether or not the FIFO
holds the core's clock gate closed, and the front end acknowledges a
configuration write six clk_fe cycles later than 1.2, so a write to the front
end that follows it can wait about three pclk cycles more. The area comes
from tie cells shared between the registers without a reset and between neighbouring tied SRAM pins, and
from exact rewrites of the FFE tap update's rounding, the carrier loop's
rounding, the derotator's sine tables and two adder trees. It is a new layout
in an outline of its own, sized for 53% utilization at 1.6:1, with 1.2's
floorplan: the west band, the ring column of three mirrored pairs, the taps
SRAM on the north edge and the state SRAM on the south edge. Every port stays
on its edge and in its order along the edge, as sign-off's frozen check
confirms against 1.2's final layout, and each pin sits at the same share of
its edge's length as in 1.2. The chip team needs the new LEF.

=====================  =========================  =========================
Figure                 Release 1.2 (run r12)      Release 1.3 (run n2)
=====================  =========================  =========================
Die                    2400.48 x 1500.66 um       2330.40 x 1455.30 um
Standard cells         1,060,673 um2              990,682 um2
Utilization            51.9%                      53.0%
Workload power         64.628 mW                  63.678 mW
Setup / hold slack     +0.384 / +0.083 ns         +0.365 / +0.071 ns
=====================  =========================  =========================

=========================  ================================================================
View                       Against 1.2
=========================  ================================================================
LEF                        new outline and pin positions; the same pins, layers, shapes,
                           edges and order along each edge
SDC                        the same constraints; the register named as each port's
                           ``-reference_pin`` may differ
Liberty                    new figures from the new layout, in the same form
Netlist, SPEF, GDS         new
=========================  ================================================================

Release 1.2
-----------

Release 1.2 lowers the block's power at the same function. Clock gates in
front of the wide register banks (the shadow context, the FFE and DFE taps, the
FFE delay line, the DFE odd multiples and history, and the DC accumulators)
stop their clocks in the cycles in which they do not load. Sign-off's workload
power fell from 79.774 mW to 64.628 mW (-19.0%). Every register loads the same
value in the same cycle as in 1.1, which an equivalence run of the two RTLs
proves, so ports, registers, software and the test procedure are unchanged. It
is a new layout in 1.1's floorplan: the outline, the SRAM places, the power
grid and every pin's layer, shape and place are those of 1.1, as sign-off's
frozen check confirms against the 1.1 final layout.

=========================  ================================================================
View                       Against 1.1
=========================  ================================================================
LEF                        the same outline, pins and obstructions; the pins' antenna
                           figures differ, since the wiring behind them is new
SDC                        the same constraints; the register named as each port's
                           ``-reference_pin`` may differ
Liberty                    new figures from the new layout, in the same form; the clk_core
                           minimum period is 6.888 ns at the slow corner (7.032 in 1.1)
Netlist, SPEF, GDS         new
=========================  ================================================================

In the test modes the bank gates take ``scan_en`` as test enable: they are open
in shift, and in capture they pass the two pulses only where the loaded state
opens them, like any functional enable. ATPG sees them as logic on the clock
path of those banks. The root gates keep ``test_mode``.

Release 1.1
-----------

Release 1.1 changed the timing loop filter only: the integrator holds the
timing frequency, so a ``LOOP`` write that changes ``KI_T`` no longer steps it,
and software can pull in at a strong integral gain and track at a weak one
(section Software bring-up). It was made as a functional ECO on the routed 1.0
layout: 679 cells of the old filter were removed and 745 added, 1,642 nets
rerouted, and no other cell resized or moved. The pins, their order and shapes,
the outline, the power grid, the SRAMs and the clock tree are those of 1.0, as
sign-off's frozen check confirms against the 1.0 final layout.

=========================  ================================================================
View                       Against 1.0
=========================  ================================================================
LEF                        the same file
SDC, capture               the same file
SDC, func and shift        the same constraints; the register named as each port's
                           ``-reference_pin`` differs for some ports
Liberty                    the clk_core minimum period 7.032 ns at the slow corner (7.017
                           in 1.0), port arcs within 8.3 ps, area +0.5 um2
Netlist, SPEF, GDS         changed where the ECO went
=========================  ================================================================

Insertion delay and skew, idle power ratio, IR drop, utilization and outline
are as in 1.0 to the figures given below; setup slack is +0.242 ns (r1 +0.256)
and hold +0.060 ns. The GDS merge now writes no time stamps, so a rebuild of
the same release gives a GDS with the same checksum. The 1.0 GDS files of r1
and r2 differ from each other, and from a rebuild, only in the time fields of
the library and cell headers.

Views
-----

=============================  ======================================================
View                           Contents
=============================  ======================================================
GDS                            the routed block, merged with the kit's cells and SRAMs
LEF                            outline, pins, obstructions over the whole die on Metal1
                               to Metal5 and on TopMetal1 around its supply pins
Liberty                        timing model of each mode (func, shift, capture) at the
                               slow, typical and fast corners, with leakage and the
                               energy per edge of each clock pin
Verilog netlist                the final netlist with scan chains
SPEF                           extracted parasitics at each corner
SDC                            one file per mode (func, shift, capture)
Checksums                      ``<level>.sha256``: every view and the layout files they
                               were written from
=============================  ======================================================

``make handoff`` builds the views of every level with one set of scripts:
those of ``demod`` 1.4 into ``build/demod/handoff`` from its own layout in
``build/demod``, held to run n3's checksums (``runs/layout-n3-demod.sha256``)
and slacks (``runs/slacks-n3-demod.json``), those of ``demod8`` into
``build/demod8/handoff`` from
run d2's final layout, which ``make release RELEASE=d2`` rebuilds from its
commit, and those of the speed grade (section Speed grade demod8_150).
Release 1.2's views were built in the same way from its rebuilt layout (runs
v1, v2) and are not built by this checkout. The ports come from the netlist. Every
session reads the layout from its final DEF, never from a database. Before the
first session and again after the last one, the build compares the DEF, the
GDS and the netlist with the signed-off layout's checksums and stops on any
difference. On a copy whose DEF has one signal wire moved by 10 database units
it stops before its first session (``make handoff_bad_layout``).

==============  ===========================  ===================  ===========================
Level           Layout                       Final DEF, sha256    Recorded from
==============  ===========================  ===================  ===========================
``demod``       release 1.4, commit e9bd536  81f58f5c...          run n3
``demod8_150``  release 1.2, commit e9bd536  ff4bb56f...          run n3
``demod8``      commit a381c31               5d4b5228...          a rebuild of run d2's
                                                                  commit (``make release
                                                                  RELEASE=d2``), tied to d2
                                                                  by run d3
==============  ===========================  ===================  ===========================

Run d2's build folder was not part of its record. Its commit rebuilt in a tree
of its own gives the DEF above, and so does this checkout. Run d3 is a whole
sign-off of that layout from a clean checkout whose record check compared
every main figure with d2's (section Eight-channel derivative).

The LEF's pins, their sides and shapes must equal the final DEF's, the Liberty
pins must equal the netlist's ports, and each mode's SDC must read with the
netlist at every corner without a warning or a query that matches nothing. The
LEF blocks Metal1 to Metal5 over the whole block, and TopMetal1 everywhere but
the VDD and VSS stripes, so the chip routes over it on TopMetal2 only and
reaches VDD and VSS on the TopMetal1 stripes.

The SPEF files are the sign-off extraction itself. The final layout is extracted
once with the kit's rules and the kit's layer and via resistances, and the
capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one, with
the resistance unchanged. Each corner is timed with its own Liberty and SPEF, and
the SDC carries the 5% early and late derates.

Each SDC holds every value resolved and needs no Tcl of ours. Port delays refer
to the clock arrival at one register near the mean of its domain
(``-reference_pin``). Sign-off picks that register at each corner, while the
hand-off file uses one register for both, so a port path can read a few
picoseconds apart from sign-off.

Liberty models
~~~~~~~~~~~~~~

Each level has nine models, one for each mode at each corner. The file
``<level>_<mode>_<corner>.lib`` holds the library ``<level>_<mode>_<corner>``
with one cell named as the level's top module, so ``demod_shift_fast.lib``
times the scan ports of ``demod`` against scan_clk at the fast corner. A chip
session loads the model of the mode it times, at the corner of its own
libraries, and only that one for each engine. Each model states its mode's
constant pins in its header and at each such pin.

=======  ====================================  =====================================
Mode     Clocks at the block's pins            Pins held constant
=======  ====================================  =====================================
func     clk_core, clk_fe, pclk                test_mode, scan_en, occ_core_en and
                                               occ_fe_en at 0
shift    scan_clk, clk_core, clk_fe            test_mode and scan_en at 1
capture  clk_core, clk_fe, scan_clk            test_mode at 1, scan_en at 0
=======  ====================================  =====================================

In shift the tester ports are scan_in, timed with setup and hold against
scan_clk, and scan_out, timed clock-to-output from it. In capture the APB ports
are timed against scan_clk, which clocks the pclk domain there, and clk_core and
clk_fe reach their registers through the OCCs.

Each model is written from the final DEF with that corner's libraries alone and
the mode's constraints without a driving cell. The writer leaves out the 5%
early and late derates. On the block's own clock tree, up to 2.2 ns long at
slow, they are worth up to 0.15 ns, and they also scale every change of a
port path with the chip's driver and load. So each table's dependence on slew
and load is first derated the way flat timing derates the paths behind it,
and the arcs of every clocked port are then shifted until the model gives the
same setup and hold slack as flat timing of the hand-off netlist, SPEF and
SDC, 6 ps tighter for setup and 8 ps for hold. The derates are therefore in the arcs, and the chip must
apply no timing derate to the block's cell, while its own cells keep theirs.
An output has two clock-to-output groups: the one with an ``sdf_cond`` holds
the early times, which the timer takes for hold, and the other the late
times for setup. Pin capacitance is the port net's load as laid out, and an
output's max_capacitance is what its driver allows beyond the net it already
has. The timer derates no slew, so the output transition tables are not
derated. The writer's tables are exact at their loads, but their first step
runs from the port net alone to 23.4 fF, and a weak driver's slew bends inside
it (``sym_tag[1]`` of ``demod8_150``, which a hold-repair delay cell drives,
read 9 ps short at 20 fF). Each output's transition tables therefore get one
more breakpoint, at the interface's load, with flat timing's slew there.

The 6 and 8 ps keep the models at or under flat timing away from the
interface's driver (``sg13g2_buf_2``) and load (20 fF) too. Hold gets the
larger margin because the hold of ``scan_in[5]`` of ``demod``, on a long port
net, read 1.3 ps optimistic at the strong driver with 6 ps on run n3's
layout. ``make handoff_probe`` times
them and flat timing with every input driven by ``sg13g2_buf_8`` and every
output loaded with 5 fF, and with ``sg13g2_buf_1`` and 60 fF. In runs v10
and v11 every port of ``demod8_150`` and ``demod`` read 2.9 to 10.8 ps under
flat timing there, in every mode and corner, and every output slew was within
3.9 ps of flat timing's.
Drivers and loads beyond those two are not checked.

The port budgets of the interface count from the mean clock arrival at the
registers. With the clocks propagated from the block's pins, an input delay is
the budget plus that mean arrival, and an output delay the budget less it. The
mean arrivals in ns, which each model also states in its header:

=======  ========  ===========  =====  =====  ==========  =====  =====
Mode     Clock     demod8 slow  Typ    Fast   demod slow  Typ    Fast
=======  ========  ===========  =====  =====  ==========  =====  =====
func     clk_core  2.157        1.376  0.936  2.120       1.358  0.928
func     clk_fe    1.685        1.083  0.742  1.682       1.066  0.714
func     pclk      1.075        0.670  0.445  0.933       0.586  0.389
shift    scan_clk  2.159        1.382  0.948  2.152       1.379  0.946
capture  scan_clk  2.080        1.320  0.895  2.159       1.369  0.929
=======  ========  ===========  =====  =====  ==========  =====  =====

A chip session with one ``demod`` engine in func mode at the slow corner, here
for ``sym_ready`` and the symbol outputs:

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty demod_func_slow.lib
   read_verilog chip.v
   link_design chip
   create_clock -name clk_core -period 7.272 [get_ports clk_core]
   set_propagated_clock [all_clocks]
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05
   set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells u_demod]
   set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells u_demod]
   set_case_analysis 0 [get_ports {test_mode scan_en occ_core_en occ_fe_en}]
   set_input_delay -clock clk_core -max [expr {3.3 + 2.120}] [get_ports sym_ready]
   set_input_delay -clock clk_core -min [expr {0.0 + 2.120}] [get_ports sym_ready]
   set_output_delay -clock clk_core -max [expr {2.9 - 2.120}] [get_ports {sym_valid sym_tag* sym_i* sym_q*}]
   set_output_delay -clock clk_core -min [expr {0.0 - 2.120}] [get_ports {sym_valid sym_tag* sym_i* sym_q*}]
   report_checks -path_delay min_max -through [get_pins u_demod/sym_ready]

The models hold no path inside the block: register-to-register timing and the
crossings are signed off with the block. Ports bounded only by ``set_max_delay
-ignore_clock_latency`` in a mode (the resets and scan ports in func, the
functional ports, resets and OCC enables in shift, and the sample, symbol,
scan, reset and OCC enable ports in capture) keep the writer's arcs without
correction, and the model says so at each such pin. paddr[1:0] and
pwdata[31:26] reach no cell.

Each model is checked in context by ``make handoff``: the model alone in a
chip-like top with one instance, the mode's clocks, constants and port budgets
counted from the mean arrival, and the derates on the top's port drivers but
not on the block, against flat timing of the hand-off netlist, SPEF and SDC of
the same mode and corner. The flat sessions must give
sign-off's worst setup and hold of each mode and corner within 0.01 ns, against
run d2 for ``demod8`` and against run r12t, a sign-off timing run on the rebuilt
release 1.2 layout, for ``demod``. Every port group must read at most 10 ps
under flat timing and never over it. In hand-off run v2 every port read 6 ps
under flat timing, and every flat worst figure was within 0.8 ps of sign-off.
The check fails on the writer's own models, on another mode's models, on
another corner's models and on budgets without the mean arrival. The figures
of every group, mode and corner are in the run record *Timing models per mode
and corner*.

Flat timing with the netlist, the SPEF and the SDC of a mode remains the
reference. On the block alone it is a session such as:

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog demod.v
   link_design demod
   read_sdc demod_shift.sdc
   read_spef demod_slow.spef
   report_checks -path_delay min_max -from [get_ports scan_in*]
   report_checks -path_delay min_max -to [get_ports scan_out*]

Pins
----

Signal pins are on Metal2 on the south edge and on Metal3 on the west and east
edges, and VDD and VSS are TopMetal1 stripes over the whole block. Positions are
in um from the die's lower left corner (die 2400.48 x 1500.66 um).

=====  ======  ==================================================  ======================
Edge   Layer   Pins                                                Position
=====  ======  ==================================================  ======================
west   Metal3  ``fe_valid``, ``fe_tag[2:0]``, ``fe_data[23:0]``    y 651 to 745
east   Metal3  ``sym_valid``, ``sym_ready``, ``sym_tag[2:0]``,     y 651 to 672
               ``sym_i[9:0]``, ``sym_q[9:0]``
south  Metal2  ``clk_fe``                                          x 105
south  Metal2  APB (``paddr``, ``psel``, ``penable``, ``pwrite``,  x 220 to 1,111
               ``pwdata``, ``prdata``, ``pready``, ``pslverr``,
               ``irq``), ``pclk`` (x 666), resets, ``test_mode``,
               ``scan_en``, ``occ_core_en``, ``occ_fe_en``,
               ``scan_in[7:0]``, ``scan_out[7:0]``
south  Metal2  ``clk_core`` (x 1,917), ``scan_clk`` (x 1,937)      east of the state SRAM
=====  ======  ==================================================  ======================

Inputs are expected to be driven by an ``sg13g2_buf_2`` or stronger, and outputs
see up to 20 fF. Every port that switches has its own buffer inside the block.

Clocks
------

Every clock enters on the south edge. clk_core, clk_fe and pclk may come from
sources asynchronous to each other. Each engine's insertion delay is at most 2.7
ns from its clock pin to any register or SRAM clock pin, OCC and root gate
included, and the skew within a domain at most 0.6 ns, so the four engines can
be balanced with each other at the chip level. In shift mode scan_clk reaches
every flop and SRAM of all three domains within the same limits. In capture
mode clk_core and clk_fe run through the same trees as in func mode, and the
pclk domain runs on scan_clk through the same path as in shift.

Insertion delay (latest arrival) and skew (latest less earliest) in ns, on the
final layout with sign-off's parasitics and the 5% late derate:

========  ===========  ===================  ===================
Clock     Mode         Slow (1.08 V 125 C)  Fast (1.32 V -40 C)
========  ===========  ===================  ===================
clk_core  func         2.12 / 0.40          0.98 / 0.20
clk_fe    func         1.97 / 0.42          0.88 / 0.17
pclk      func         0.99 / 0.04          0.42 / 0.03
scan_clk  shift        2.25 / 0.42          1.04 / 0.20
========  ===========  ===================  ===================

Each figure is insertion / skew over every register and SRAM clock pin of the
domain (for scan_clk, of all three). The arrival at the registers on port paths
is within 0.09 ns of their domain's mean at every corner (sign-off's clocks
check), which is what the port budgets count from.

Resets
------

``core_rst_n``, ``fe_rst_n`` and ``presetn`` are active low. ``fe_rst_n`` and
``presetn`` are asserted asynchronously, and ``core_rst_n`` on the second
clk_core edge after it falls. Each is released through a synchronizer on its own
clock. Each must stay low for at least 200 ns with every clock running. They may
be asserted and released in any order, alone or together, and the block comes
out of each in a defined state (*Aedicule-DEMOD interface*, section "Resets").
No port accepts a transfer while the logic behind it is in reset. In both test
modes the synchronizers are bypassed and the tester drives the resets directly;
it holds them high during shift and capture.

Test
----

Every flop is a scan flop except the control flops of the two OCCs, on eight
chains of 959, 958, 959, 958, 959, 958, 1,073 and 203 flops. Chains 0 to 5 are
in the clk_core domain, chain 6 in clk_fe and chain 7 in pclk, so no chain
crosses a clock tree. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

A pattern runs as follows.

1. Set ``test_mode`` high and keep it high for the whole test. The root clock
   gates are then open, the reset synchronizers bypassed and the SRAM enables
   forced off during shift.
2. Shift: set ``scan_en`` high and give scan_clk pulses (25 MHz at most). The
   tester changes ``scan_in`` 20 ns after each rising edge of scan_clk, within
   2 ns, and strobes ``scan_out`` 5 ns before the next rising edge. Like every
   port budget of the block, these count from the mean arrival of the clock at
   the registers, which is within 2.7 ns of the scan_clk pin. clk_core and
   clk_fe keep running from their sources.
3. Set ``occ_core_en`` or ``occ_fe_en`` (one of them) and hold the functional
   inputs still.
4. Capture: set ``scan_en`` low. Once the OCC has synchronized it, it gives
   exactly two pulses at its functional period and then stays low until
   ``scan_en`` rises again. Change ``scan_en`` only while scan_clk is low, and
   hold it low for at least two scan_clk periods (80 ns) in capture. It selects
   scan_clk at each OCC's clock mux straight from the pin, so a rise while
   scan_clk is high gives the clk_core and clk_fe flops an extra edge. The
   clk_fe OCC's second pulse can come nearly 60 ns after the fall. The pclk
   domain captures on scan_clk pulses given in this phase, with the APB inputs
   changed and the APB outputs strobed on the same tester timing as scan_in and
   scan_out.
5. Set ``scan_en`` high and shift the result out while the next pattern shifts
   in.

The capture simulation of the final netlist (run r11) shows two clk_core pulses
7.272 ns apart from the clk_core OCC, two clk_fe pulses 9.765 ns apart from the
clk_fe OCC, none from the other OCC, and only scan_clk's pulses at every probe
during shift. The scan shift simulation passes a pattern through all eight
chains. Paths between the capture clocks are not timed at speed, because one
OCC fires in a pattern; they keep a bound of the faster period.

Software bring-up
-----------------

After reset every channel is disabled, ``LOOP`` is 0x000AA1B1 and ``DC_SHIFT`` is
12. A channel is brought up as follows.

1. Write ``FE_CTRL`` and ``LOOP`` if other values are wanted, and ``IRQ_EN``.
2. Write ``CH_CFGn`` with GAIN (256 = 1.0), QAM256 and ENABLE in one write
   (for example 0x01400001 for 64-QAM at a gain of 1.25).
3. Poll ``STATUS`` until ``ACTIVE_CORE[n]`` and ``ACTIVE_FE[n]`` both read 1.
   Samples sent after that are kept. The first symbols appear once the ring
   holds 133 samples.

From a cold start software acquires a channel with a level step and three
``LOOP`` writes, *Aedicule-DEMOD interface*, section "Acquisition": procedure A
(``LOOP`` 0x000FA1B1 before the enable, release with 0x0017A1C2 once visit 98
has been read) for 256-QAM up to about 500 ppm of timing offset, and procedure
B (0x000FA182, release once visit 158 has been read) for 64-QAM and for
256-QAM beyond. Both set GAIN from the soft power after visit 39 and track with
0x0005A1C2 once lock shows. ``LOOP`` is common to all channels. Procedure B
needs release 1.1, in which a ``KI_T`` change leaves the timing frequency in
place.

Software does not know the offset, so a 256-QAM channel starts with procedure
A. If the soft MER has not reached the lock threshold once visit 271 has been
read, software writes ``CH_CFGn`` with ENABLE 0, writes ``LOOP`` 0x000FA182,
writes ``CH_CFGn`` again with the starting GAIN, QAM256 and ENABLE, and runs
procedure B from the level step on, with visits counted from the new enable.
The channel restarts from its initial context, as at a first enable. A 64-QAM
channel uses procedure B from the enable.

Overflow of a ring and samples with a tag of 6 or 7 set sticky flags in
``STATUS``, which ``CLEAR`` clears and ``irq`` reports as ``IRQ_EN`` allows.

Power
-----

The block's grid uses Metal5 and TopMetal1. VDD and VSS pins are TopMetal1
stripes, which the chip connects from TopMetal2.

The figures below are for one engine at the typical corner (1.20 V, 25 C),
func mode unless the row names a test mode, with the final layout's extracted
parasitics and activity from simulation without cell delays, so glitch power
is left out. The own script's standard-cell figures leave the SRAMs out; they
are given apart.

=====================================  ==================  ===========  ==============================================
Mode                                   Standard cells      SRAMs        Run
=====================================  ==================  ===========  ==============================================
Workload, sign-off's figure            62.525 mW           2.103 mW     r12, sign-off's power check: the bench's
                                                                        workload run, 64.628 mW in all
Full load, six channels                68.526 mW           1.927 mW     own script on the r12 layout: six channels
                                                                        of the workload case at the nominal rate
One channel enabled                    37.886 mW           0.235 mW     same script with ``--idle-channels 01``:
                                                                        channel 0 fed at its nominal rate, the
                                                                        others disabled
Idle                                   9.140 mW            0.001 mW     same script: every channel disabled, all
                                                                        clocks running at the pins, no samples,
                                                                        ``sym_ready`` high, APB idle; 13.3% of full
                                                                        load (limit 15%)
Scan shift at 25 MHz                   27.244 mW           0.530 mW     own power script on the hand-off views of
                                                                        1.2 (command A below): random data into
                                                                        every chain, clk_core and clk_fe running
Capture, average over a pattern        70.89 uW            3.24 uW      same script: both OCCs give their two
                                                                        pulses and scan_clk two, once every 43.0 us
                                                                        (1,073 shift and 2 capture cycles)
=====================================  ==================  ===========  ==============================================

Command A is ``scripts/handoff_power.sh --top demod --handoff
build/handoff-1.2 --out build/handoff-1.2-work/power``, which ``make handoff``
runs (run v1). It simulates the final netlist in each mode, measures the power of every instance on the hand-off SPEF and
assigns it to the clock that switches it (run record *Power by clock domain
and the hand-off power models*). Its full-load run gives 68.117 mW in
standard cells on the hand-off SPEF, 0.6% below the own idle script's figure
on the flow's SPEF.

One channel costs more than a sixth of full load because the core runs its
pipeline, trees and context swaps for every visit whatever the number of
channels; the bank gates save only in the cycles in which a bank does not
load. The own scripts ran on a rebuild of commit 66f0f11 whose final DEF has
the same checksum as r12's. Release 1.1 drew 79.774 mW in sign-off's figure,
83.311 mW at full load and 9.060 mW idle (run r11).

Static IR drop is 0.090% on VDD and 0.071% on VSS (limit 3% per rail, run
r12) at the workload power, with the supplies ideal at the 39 and 40 TopMetal1
pin stripes.

The drop is the block's alone; the chip's grid down to the TopMetal1 stripes
adds its own, within the chip's share of the budget.

Power in the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty model of each mode and corner carries the block's power in two
parts. ``cell_leakage_power`` is the leakage of the standard cells and SRAMs.
Each clock pin has an ``internal_power`` group whose ``rise_power`` is the
energy per rising edge in pJ, with ``fall_power`` 0, so a power tool charges
that energy at the pin's edge rate. The energy of a pin is the power of its
clock domain on the flat layout divided by the clock's frequency. In shift,
clk_core and clk_fe reach only the OCCs' control flops, which is why their
energy is small. The func and shift models then give the mode's power with
the clocks at their constrained periods, and at other frequencies in
proportion.

The capture model carries the energy of one capture pulse on clk_core, clk_fe
and scan_clk, and the scan_clk energy includes the fall and rise of
``scan_en`` around the capture. Give each of these pins an activity of two
pulses per pattern, not its clock frequency. A pattern takes 1,234 shift and 2
capture cycles of scan_clk in ``demod8`` (49.44 us) and 1,073 and 2 in
``demod`` (43.00 us). OpenSTA takes a clock pin's activity from its clock and
ignores ``set_power_activity`` on it, so in such a session the capture pins
get no ``create_clock`` and ``set_power_activity -input_ports clk_core
-density`` 4 / T, with T the pattern length in ns (two rises and two falls).
At their full clock frequencies the capture model overstates capture power
more than 2,000 times.

Energy per rising edge at the typical corner in pJ (capture: per pulse), and
leakage in uW:

=========  ========  =======  =======  ========  =======  =======
Pin        ``demod``                     ``demod8``
---------  --------------------------  --------------------------
\          func      shift    capture  func      shift    capture
=========  ========  =======  =======  ========  =======  =======
clk_core   441.73    1.17     1017.66  521.51    1.16     1036.83
clk_fe     87.07     0.98     183.16   102.55    1.21     175.96
pclk       7.35      \-       \-       7.86      \-       \-
scan_clk   \-        1099.79  77.09    \-        1208.20  83.28
Leakage    14.64     14.73    14.68    16.66     16.77    16.72
=========  ========  =======  =======  ========  =======  =======

``scripts/model_power_check.py`` times each model alone in a chip-like top
and compares its power with the flat figures: the mode's total, each clock
pin with only its clock toggling, every clock 20% slower, and for capture the
session at full clock frequency, which must disagree. It also checks that a
model with any one pin's energy left out, or with one pin's power moved to
another, fails.

Eight-channel derivative
------------------------

``demod8`` is the same design at ``N_MULT = 16``, the same RTL read with the
macro ``DEMOD8`` defined. It serves eight channels with eight ring SRAMs and
the same two context SRAMs, and has its own outline, layout and sign-off
configuration. Port names, clocks, modes, resets, port budgets and the test
procedure are those of ``demod``, and everything above holds for it except
what this section gives. Its layout is run d2's, which ``make release
RELEASE=d2`` rebuilds from commit a381c31 in ``build/release-d2``. The figures here come from the flow's own
reports on that layout (run record *Floorplan of the eight-channel
derivative*), which the Metal1 frame round the SRAMs then changed in its
routing only, and from its sign-off, run d2 (run record *Derivative run d2*).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2,576.16 x 1,610.28 um (4.148 mm2, against at most 4.80 mm2, the
0.600 mm2 a channel of ``demod``), 53.1% used on the final layout. The pins
are on the same edges and layers as in ``demod``. The ``fe_`` pins are on
Metal3 at mid-height on the west edge, the ``sym_`` pins on Metal3 at
mid-height on the east edge, and the APB, clock, reset and test pins on Metal2
on the south edge, with ``clk_core`` and ``scan_clk`` east of the state SRAM.
VDD and VSS are TopMetal1 stripes over the whole block. The positions follow
the larger outline, so the chip takes them from the LEF of ``demod8``, not from
the table under Pins.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views of ``demod8`` from run d2's layout, rebuilt
from its commit, into ``build/demod8/handoff``, with the same scripts and
checks as those of ``demod``. They are named after the level:

=============================  ======================================================
View                           Files
=============================  ======================================================
GDS                            ``demod8.gds``
LEF                            ``demod8.lef``
Liberty                        ``demod8_MODE_CORNER.lib`` for MODE func, shift or
                               capture and CORNER slow, typ or fast
Verilog netlist                ``demod8.v``, top module ``demod8``
SPEF                           ``demod8_slow.spef``, ``demod8_typ.spef``,
                               ``demod8_fast.spef``
SDC                            ``demod8_func.sdc``, ``demod8_shift.sdc``,
                               ``demod8_capture.sdc``
Checksums                      ``demod8.sha256``
=============================  ======================================================

Every view is new. A timing session like the one under Views reads
``demod8.v``, links ``demod8`` and takes the SDC and SPEF of ``demod8``. In run d2
the views, timed alone, gave the 18 figures of sign-off within 0.01 ns
(``make handoff_timing``), and so they did in run d3.

Registers and software
~~~~~~~~~~~~~~~~~~~~~~

==================================  ===============================  ===============================
Item                                ``demod``                        ``demod8``
==================================  ===============================  ===============================
``ID``                              0x444D0001                       0x444D0002
``CH_CFGn``                         0x010 to 0x024                   0x010 to 0x02C (``CH_CFG6`` at
                                                                     0x028, ``CH_CFG7`` at 0x02C)
``STATUS`` and ``CLEAR``            channel fields in bits 5:0 of    channel fields in bits 7:0 of
                                    their byte                       their byte
Tags 6 and 7                        dropped and counted              channels 6 and 7
``BAD_TAG`` and ``BAD_TAG_COUNT``   set and counted by a dropped     read 0
                                    tag
==================================  ===============================  ===============================

Software reads the channel count from the ``ENGINE`` field of ``ID`` (1 for six
channels, 2 for eight), so one driver can serve both engines. In ``demod8``
only ring overflow sets a sticky flag in ``STATUS``. The bring-up steps are
those of ``demod``, with n from 0 to 7 (*Aedicule-DEMOD interface*, section
"Configurations").

Output rate
~~~~~~~~~~~

``demod8`` delivers at most one symbol every three clk_core cycles, 45.8 Msym/s
at 137.5 MHz, against one every four cycles (34.4 Msym/s) in ``demod``.
Averaged over a rotation in which every channel is ready, it delivers about
43.6 Msym/s, eight times the 5.4461 Msym/s a channel of its testbench workload
run at 10 dead cycles, and at least 43.1 Msym/s at the bound of 12 dead cycles.
The gap between two visits is at most 15 clk_core cycles, and 54 after a late
disable of the channel chosen for the next visit (*Aedicule-DEMOD interface*,
section "Soft-symbol output"). The decoder must take symbols at the average
rate, or the output FIFO fills and the core stops as in ``demod``.

Acquisition
~~~~~~~~~~~

In ``demod8`` every loop takes effect one symbol later than in ``demod``
(specification, section "Loop latency"). Software acquires a channel with
procedures A and B as in section Software bring-up, with the same ``LOOP``
words, the level step after visit 39 and the release once visit 98 (A) or 158
(B) has been read. Only the lock threshold on the 64-QAM grid changes, from 24
to 25 dB. At 24 dB a 64-QAM start at 1,000 ppm can see lock before the
equalizer has converged, and the track setting then shrinks the constellation.
The threshold on the 256-QAM grid stays at 27 dB. The 25 dB threshold changes
nothing in ``demod``, so software can use it for both engines.

The fallback from A to B of section Software bring-up is the same for both
engines, with the restart after visit 271.

In the reference model, 32 cold starts at 3 kHz lock as follows. The first two
columns give the procedure chosen for the offset (run record *Cold starts at
eight channels*, 24,000 symbols). The last two give the procedure that starts
256-QAM with A and falls back to B, over 41,600 symbols so that B after a
fallback runs as long as B alone (run record *Acquisition with a fallback from
procedure A to B*). The RTL of ``demod8`` has not run them.

=========  =========  ===================  ==========  ==========  ==============  ==============
Signal     Offset     Procedure            ``demod``   ``demod8``  With fallback,  With fallback,
                                                                   ``demod``       ``demod8``
=========  =========  ===================  ==========  ==========  ==============  ==============
256-QAM    250 ppm    A                    28          24          31              31
256-QAM    500 ppm    B                    23          23          31              26
256-QAM    1,000 ppm  B                    17          15          21              18
64-QAM     250 ppm    B, 25 dB threshold   32          32          32              32
64-QAM     500 ppm    B, 25 dB threshold   32          32          32              32
64-QAM     1,000 ppm  B, 25 dB threshold   32          32          32              31
=========  =========  ===================  ==========  ==========  ==============  ==============

A 256-QAM start that falls back sees lock after 27,968 symbols (5.2 ms) at the
earliest. At 500 ppm, where 19 of 32 starts fall back, the median time to lock
is 28,160 symbols in ``demod`` and 28,064 in ``demod8``, against 10,880 and
11,296 with B alone on the same signals. For 64-QAM the last two columns
are B from the enable. One 64-QAM start at 1,000 ppm in ``demod8`` sees no lock
over the longer run.

Scan chains
~~~~~~~~~~~

``demod8`` has the same scan ports and pattern procedure as ``demod``, and the
same OCCs. Its chains are five of 1,234 flops on clk_core, two of 636 on clk_fe
and one of 235 on pclk, so no chain crosses a clock tree and a shift takes
1,234 scan_clk cycles. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

Power and grid
~~~~~~~~~~~~~~

The grid is that of ``demod``, with VDD and VSS on TopMetal1 stripes. The
power goal of ``demod8`` is that of ``demod`` a channel, 10.77 mW, on a
workload run that feeds eight channels as that of ``demod`` feeds six, so at
most 86.17 mW in all.

==========================================  ===============  =======  =======================
Mode                                        Standard cells   SRAMs    Run
==========================================  ===============  =======  =======================
Workload (sign-off's power check)           70.048 mW        2.548    sign-off, run d2
Full load, eight channels                   80.366 mW        2.764    own idle script, d2
Idle, every channel disabled                10.097 mW        0.002    own idle script, d2
One channel enabled                         40.385 mW        0.263    own idle script
Scan shift at 25 MHz                        29.924 mW        0.584    own power script (B)
Capture, average over a pattern             66.72 uW         2.44 uW  own power script (B)
==========================================  ===============  =======  =======================

Command B is ``scripts/handoff_power.sh --top demod8 --handoff
build/demod8/handoff --out build/demod8/handoff_work/power``, which ``make
handoff`` runs (run v1) on the hand-off views of run d2's layout. A capture pattern is 1,234 shift and 2 capture cycles of
scan_clk, 49.44 us. Its full-load run gives 79.864 mW in standard cells on
the hand-off SPEF, 0.6% below the idle script's figure on the flow's SPEF.

Power is at the typical corner, with activity from runs without cell delays.
Idle is 12.6% of full load (limit 15%). Static IR drop in run d2 is
0.075% on VDD and 0.048% on VSS, against 3%.

Speed grade demod8_150
----------------------

``demod8_150`` is ``demod8`` run at 150 MHz. The function, registers, ports,
pins, modes, resets, port budgets and test procedure are those of ``demod8``,
and clk_core runs at 6.667 ns instead of 7.272 ns. Its RTL differs from
``demod8`` 1.0's in how the FFE tap update rounds, in the mends of restarts
and resets that release 1.1 brought and in the scheduler's choice after a
disable of the chosen channel that release 1.2 mends (section Releases). It
has a layout of its own, built by ``make LEVEL=demod8_150 final``, so it
shares no view with ``demod8``. Release 1.2's die is 2,580.48 x 1,614.06 um
(4.165 mm2), 53.1% used, with the pins of 1.0 on the same edges and in the
same order.

A chip that runs its engines at 150 MHz loads the ``demod8_150`` views, which
``make handoff`` builds into ``build/demod8_150/handoff``:

=============================  ======================================================
View                           Files
=============================  ======================================================
GDS                            ``demod8_150.gds``
LEF                            ``demod8_150.lef``, macro ``demod8``
Liberty                        ``demod8_150_MODE_CORNER.lib`` for MODE func, shift or
                               capture and CORNER slow, typ or fast, library
                               ``demod8_150_MODE_CORNER``, cell ``demod8``
Verilog netlist                ``demod8_150.v``, top module ``demod8``
SPEF                           ``demod8_150_slow.spef``, ``demod8_150_typ.spef``,
                               ``demod8_150_fast.spef``
SDC                            ``demod8_150_func.sdc``, ``demod8_150_shift.sdc``,
                               ``demod8_150_capture.sdc``
Checksums                      ``demod8_150.sha256``
=============================  ======================================================

The file names carry the level, while the module inside keeps the name
``demod8``. A chip session must therefore load the views of one level only,
because the models of both levels define a cell ``demod8``.

In each of the three SDC files clk_core has a period of 6.667 ns and a setup
uncertainty of 0.200 ns. clk_fe (9.765 ns), pclk (20 ns) and scan_clk (40 ns)
are those of ``demod8``, and so are the port budgets, which the specification
gives in ns. The build checks that every clock in the SDC files has the period
of the level's design file. A chip session like the one under Views creates
clk_core with the speed grade's period:

.. code-block:: tcl

   create_clock -name clk_core -period 6.667 [get_ports clk_core]

The Liberty models are timed against these SDC files, and the energy per edge
of their clock pins comes from simulations at the same periods. The build
reads the layout's checksums from ``runs/layout-n3-demod8_150.sha256`` and
the sign-off slacks that the models are held to from
``runs/slacks-n3-demod8_150.json``, both of run n3, which signed the layout
off. In the chip-like top every port group of every mode and corner reads 6
to 8 ps under flat timing, and the models' power agrees with the flat layout
within 0.06% (run v10).

Power at the typical corner, with activity from runs without cell delays:

==========================================  ===============  =======  =======================
Mode                                        Standard cells   SRAMs    Run
==========================================  ===============  =======  =======================
Workload (sign-off's power check)           75.638 mW        2.782    sign-off, run n3
Full load, eight channels                   83.983 mW        2.640    own idle script, run n3
Idle, every channel disabled                10.696 mW        0.002    own idle script, run n3
Scan shift at 25 MHz                        30.193 mW        0.580    own power script, run v10
Capture cycles                              27.944 mW        0.537    own power script, run v10
==========================================  ===============  =======  =======================

Idle is 12.7% of full load (limit 15%), against 12.6% for ``demod8`` at
137.5 MHz, since the clock trees and the gated banks' clock pins run faster
while the idle logic stands still. Static IR drop in run n3 is 0.088% on VDD
and 0.058% on VSS, against 3%.

Known limits
------------

The specification's section Known limits lists them. In the reference model,
with the fallback from procedure A to B, 256-QAM locks from a cold start in 31,
31 and 21 of 32 runs at 250, 500 and 1,000 ppm of timing offset in ``demod``
and in 31, 26 and 18 in ``demod8``, and the 64-QAM cold start with the reset
``LOOP`` depends on the data. ``demod`` 1.4 has 57,424 cells, nearly twice the
first estimate, and ``demod8`` 69,247. The Liberty models hold no path inside
the block and are exact only for the interface's driver and load, as described
under Views, and their power comes from simulations without cell delays, so
glitch power is left out.
