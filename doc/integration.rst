Aedicule-DEMOD integration notes
================================

The gateway chip places four ``demod`` engines between the channelizer and the
trellis decoders. Each engine is one hard macro with its own clocks, resets and
test controls, and nothing is shared between engines inside the macro. This is
release 1.2. Figures below come from its release run r12 (``make signoff
RELEASE=1.2`` on a clean checkout of commit 66f0f11, see the run records) unless
another run is named; release 1.1's are in the run record of r11 and release
1.0's in that of r1. Each release is built from its release commit: ``make
release RELEASE=1.2`` (or 1.0, 1.1) extracts the commit into a tree of its own,
builds it with that tree's ``make`` and checks the result against the release
run's checksum.

The chip's next version places four ``demod8`` engines, eight channels each, in
the same way. The section "Eight-channel derivative" gives what differs for
them.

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
LEF                            outline, pins, obstructions on Metal1 to Metal5 and the
                               TopMetal1 supply pins
Liberty                        timing model of func mode at the slow, typical and fast
                               corners
Verilog netlist                the final netlist with scan chains
SPEF                           extracted parasitics at each corner
SDC                            one file per mode (func, shift, capture)
=============================  ======================================================

The views of ``demod`` are built in the tree of its release commit, which
``make release RELEASE=1.2`` writes into ``build/release-1.2``. There ``make
RELEASE=1.2 handoff`` builds every view into ``build/demod-1.2/handoff`` and
checks them against each other. The LEF's pins, their sides and shapes must
equal the final DEF's, the Liberty pins must equal the netlist's ports, and each
mode's SDC must read with the netlist at every corner without a warning or a
query that matches nothing. The LEF blocks Metal1 to Metal5 over the whole block,
so the chip routes over it on TopMetal2 only and reaches VDD and VSS on the
TopMetal1 stripes.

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

The Liberty views are written one corner per session, from constraints without a
driving cell on the inputs, so the fast view carries fast clock-to-output times.
They model func mode only. No arc refers to scan_clk, so shift and capture are
not in them, and test_mode, scan_en and the OCC enables carry no timing. The scan
ports appear as in func mode, scan_in with a setup check against the functional
clock of its chain and scan_out with a clock-to-output from it, without the
tester timing of the test modes. The views carry no power.

The scan ports are therefore timed in shift mode from the netlist, the SPEF and
``demod_shift.sdc``, which gives scan_in and scan_out input and output delays
against scan_clk with hold checked (see Test below). At the chip level that is
flat timing, with each engine's netlist and ``read_spef -path`` for its
instance. On the block alone it is a session such as:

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

Timed this way in every mode, the views agree with the sign-off run of the same
layout (``make handoff_timing``). Worst slack in ns:

=======  ======  ============  ===============  ===========  ==============
Mode     Corner  Setup, views  Setup, sign-off  Hold, views  Hold, sign-off
=======  ======  ============  ===============  ===========  ==============
func     slow    +0.242        +0.242           +0.327       +0.333
func     typ     +1.893        +1.894           +0.202       +0.200
func     fast    +2.552        +2.552           +0.106       +0.106
shift    slow    +4.865        +4.865           +0.317       +0.317
shift    typ     +5.698        +5.698           +0.173       +0.173
shift    fast    +6.142        +6.142           +0.060       +0.060
capture  slow    +0.242        +0.242           +0.333       +0.333
capture  typ     +2.838        +2.838           +0.210       +0.210
capture  fast    +4.309        +4.309           +0.106       +0.106
=======  ======  ============  ===============  ===========  ==============

Every figure that differs is a port path (``fe_tag``, ``sym_ready``). The
Liberty clock-to-output of ``sym_valid`` in r1 was 3.42, 2.11 and 1.37 ns at slow,
typical and fast.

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

``core_rst_n``, ``fe_rst_n`` and ``presetn`` are active low, asserted
asynchronously and released through a synchronizer on their own clock. Each must
stay low for at least 200 ns with every clock running. They may be asserted and
released in any order, alone or together, and the block comes out of each in a
defined state (*Aedicule-DEMOD interface*, section "Resets"). No port accepts a
transfer while the logic behind it is in reset. In both test modes the
synchronizers are bypassed and the tester drives the resets directly; it holds
them high during shift and capture.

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
   ``scan_en`` rises again. The pclk domain captures on scan_clk pulses given in
   this phase, with the APB inputs changed and the APB outputs strobed on the
   same tester timing as scan_in and scan_out.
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

Overflow of a ring and samples with a tag of 6 or 7 set sticky flags in
``STATUS``, which ``CLEAR`` clears and ``irq`` reports as ``IRQ_EN`` allows.

Power
-----

The block's grid uses Metal5 and TopMetal1. VDD and VSS pins are TopMetal1
stripes, which the chip connects from TopMetal2.

The figures below are for one engine at the typical corner (1.20 V, 25 C),
func mode, with the final layout's extracted parasitics and activity from
simulation without cell delays, so glitch power is left out. The own script's
standard-cell figures leave the SRAMs out; they are given apart.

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
=====================================  ==================  ===========  ==============================================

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

Eight-channel derivative
------------------------

``demod8`` is the same design at ``N_MULT = 16``, the same RTL read with the
macro ``DEMOD8`` defined. It serves eight channels with eight ring SRAMs and
the same two context SRAMs, and has its own outline, layout and sign-off
configuration. Port names, clocks, modes, resets, port budgets and the test
procedure are those of ``demod``, and everything above holds for it except
what this section gives. ``make`` builds its layout in ``build/demod8`` and
``make signoff`` signs it off. The figures here come from the flow's own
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

``make handoff`` builds the views of ``demod8`` from the checkout into
``build/demod8/handoff``, with the same checks as those of ``demod``. They are
named after the level:

=============================  ======================================================
View                           Files
=============================  ======================================================
GDS                            ``demod8.gds``
LEF                            ``demod8.lef``
Liberty                        ``demod8_slow.lib``, ``demod8_typ.lib``, ``demod8_fast.lib``
Verilog netlist                ``demod8.v``, top module ``demod8``
SPEF                           ``demod8_slow.spef``, ``demod8_typ.spef``,
                               ``demod8_fast.spef``
SDC                            ``demod8_func.sdc``, ``demod8_shift.sdc``,
                               ``demod8_capture.sdc``
=============================  ======================================================

Every view is new. A timing session like the one under Views reads
``demod8.v``, links ``demod8`` and takes the SDC and SPEF of ``demod8``. In run d2
the views, timed alone, gave the 18 figures of sign-off within 0.01 ns
(``make handoff_timing``).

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
The gap between two visits is at most 15 clk_core cycles. The decoder must take
symbols at the average rate, or the output FIFO fills and the core stops as in
``demod`` (*Aedicule-DEMOD interface*, section "Soft-symbol output").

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

In the reference model, 32 cold starts at 3 kHz lock as follows (run record
*Cold starts at eight channels*). The RTL of ``demod8`` has not run them.

=========  =========  =========================  ==========  ===========
Signal     Offset     Procedure                  ``demod``   ``demod8``
=========  =========  =========================  ==========  ===========
256-QAM    250 ppm    A                          28          24
256-QAM    500 ppm    B                          23          23
256-QAM    1,000 ppm  B                          17          15
64-QAM     250 ppm    B, 25 dB threshold         32          32
64-QAM     500 ppm    B, 25 dB threshold         32          32
64-QAM     1,000 ppm  B, 25 dB threshold         32          32
=========  =========  =========================  ==========  ===========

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
==========================================  ===============  =======  =======================

Power is at the typical corner, with activity from runs without cell delays.
Idle is 12.6% of full load (limit 15%). Static IR drop in run d2 is
0.075% on VDD and 0.048% on VSS, against 3%.

Known limits
------------

The specification's section Known limits lists them. In the reference model
256-QAM locks from a cold start in 28, 23 and 17 of 32 runs at 250, 500 and
1,000 ppm of timing offset in ``demod`` and in 24, 23 and 15 in ``demod8``, and
the 64-QAM cold start with the reset ``LOOP`` depends on the data. ``demod`` has
60,012 cells, nearly twice the first estimate, and ``demod8`` 69,247. The
Liberty views model func mode only and carry no power, as described under
Views.
