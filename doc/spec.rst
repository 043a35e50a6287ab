Aedicule-DEMOD specification
============================

Aedicule-DEMOD is one engine of a time-shared J.83 Annex B QAM demodulator with a
decision-feedback equalizer, built in IHP SG13G2. One engine serves six channels
in turn, 64 symbols per visit, between the channelizer and the trellis decoder.
The gateway chip carries four engines for its 24 downstream channels. The block
is one flat level named ``demod``.

Samples enter on the channelizer's word clock. An input conditioner removes DC,
applies each channel's gain and writes the channel's sample ring, a two-port
SRAM that also carries the samples across to the core clock. On the core clock a
cubic interpolator and a derotator close the timing and carrier loops, a
12-tap complex T/2 feedforward equalizer (FFE) runs on 12 real multipliers, and a
slicer with 8 complex feedback taps and sign-error LMS completes the DFE. The
scheduler swaps channel contexts between visits, using two single-port SRAMs
that hold each channel's taps and state. Soft symbols leave as a valid/ready
stream, and software controls the engine over APB3.

Port and register behaviour is in *Aedicule-DEMOD interface*; the chip team's
notes are in *Aedicule-DEMOD integration notes*.

Sizing
------

The multiplier count ``N_MULT`` (8, 12 or 16) sizes the engine. It sets the
channel count to ``N_MULT/2`` and the symbol slot to ``48/N_MULT`` core cycles,
because one symbol needs 48 real products (12 complex taps, 4 products each).
The engine is built with ``N_MULT = 12``. The choice and the cell count that led
to it are in the run records.

The RTL is frozen at commit a4f8d7a, and the outline with it. A later RTL change
needs a reason from a report, a review finding or a failing test, and its
commit message names that reason. Release 1.1 is such a change, made as a
functional ECO: the frozen RTL still builds release 1.0, and the change is a
patch that ``make`` applies to a copy (section "Release 1.1" below). Release
1.2 adds clock gates to the wide register banks, as patches over 1.1's copy
and a new layout in 1.1's floorplan (section "Release 1.2").

======================================  =====================================
Figure                                  Value at ``N_MULT = 12``
======================================  =====================================
clk_core period                         7.272 ns (137.5 MHz)
Symbol slot                             4 cycles
Visit                                   64 x 4 + at most 12 dead = 268 cycles
Rotation of six visits                  1,608 cycles = 11.69 us
Rate per channel                        64 / 11.69 us = 5.473 Msym/s
Required rate                           5.361 Msym/s (2.1% margin)
Input rate per channel                  2 x 5.361 = 10.72 Msample/s nominal
======================================  =====================================

The ring holds 256 samples. A channel is ready for a visit when its ring holds
133 unread samples: a visit consumes 128 samples at the nominal rate and at most
129 at the clamp of the timing loop (0.24%), plus margin. Between two visits of
one channel the other five take at most 5 x 268 cycles, during which
5 x 268 x 7.272 ns x 10.73 Msample/s = 105 samples arrive, so the fill at a
visit's start stays below 133 + 105 = 238 for a channel fed at the nominal rate.

Clocks, resets and modes
------------------------

==========  ===========================  ========  =========================================
Clock       Source                       Period    Domain
==========  ===========================  ========  =========================================
clk_core    chip PLL, through OCC        7.272 ns  ring read ports, context SRAMs, core
clk_fe      channelizer, through OCC     9.765 ns  input conditioner, ring write ports
pclk        APB fabric, test clock mux   20 ns     APB slave and register file
scan_clk    tester                       40 ns     every scan flop in shift mode
==========  ===========================  ========  =========================================

The three functional clocks are asynchronous to each other. Each has its own
active-low reset (``core_rst_n``, ``fe_rst_n``, ``presetn``). A reset is asserted
asynchronously and released through a two-flop synchronizer on its own clock.
In both test modes the synchronizers are bypassed so that the tester controls
every reset directly.

Each reset must stay low for at least 200 ns with every clock running. This is
ten pclk periods, long enough for the slowest synchronizer and handshake that a
reset must clear (a pclk-side acknowledge takes three pclk periods, a status
request four).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``core_rst_n`` clears the core pipeline, the scheduler, the output FIFO and the
  context valid flags, so every channel restarts from its initial context. Both
  pointers of every ring are cleared. ``sym_valid`` is cleared by a reset that is
  asserted and released on clk_core, so it falls on a clock edge within three
  cycles of ``core_rst_n`` falling, and a symbol whose transfer completes before
  that edge is a whole symbol.
* ``fe_rst_n`` clears the input conditioner and both pointers of every ring. The
  core sees the reset through a synchronizer, ends the visit in progress, and
  marks every context invalid. A symbol whose ring reads meet the reset is not
  delivered, because its samples are gone. Symbols already past the
  interpolator and in the output FIFO are delivered.
* ``presetn`` returns the register file to its reset values, which disable every
  channel, and then transfers that configuration to both other domains.

The ring pointers are cleared only by clock-synchronous resets in their own
domain. The core side sees a foreign reset within three clk_core cycles and holds
every ring empty from then on, before the cleared write pointers can reach it
four clk_fe cycles after the raw reset. The fe side sees a core reset within
three clk_fe cycles and holds every ring full, so nothing is written, before the
cleared read pointers can reach it six clk_core cycles after the raw reset. Each
side counts every ring as empty (core) or full (fe) until both sides are out of
reset and the pointers read zero.

Every reset ends with one configuration transfer. After reset the core and fe
copies of the configuration are invalid, and each domain requests the whole
configuration from the register file, so that the copies match what software
last wrote whatever happened earlier.

Modes
~~~~~

=======  =========  =======  ===================================================================
Mode     test_mode  scan_en  Clocks timed
=======  =========  =======  ===================================================================
func     0          0        clk_core, clk_fe, pclk
shift    1          1        scan_clk at every flop, through the OCC muxes and the pclk test mux
capture  1          0        clk_core and clk_fe from their OCCs, scan_clk on the pclk domain
=======  =========  =======  ===================================================================

Each OCC passes its functional clock in func mode and scan_clk in shift mode. In
capture mode, after scan_en falls and has been synchronized to the functional
clock, the OCC whose ``occ_core_en`` or ``occ_fe_en`` is high gives exactly two
pulses at the functional period, then stays low until scan_en rises again. The
tester enables one OCC in a pattern, so paths between the capture clocks are not
timed at speed. They keep a bound like every other crossing
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``). The
OCC's own control flops run on the raw functional clock and are the only flops
without scan.

Each functional domain has a root clock gate (``clock_gate``, an
``sg13g2_slgcp_1``) right after its OCC, with its test enable tied to
``test_mode`` so that it is open in both test modes. Its enable comes from one
register on the ungated branch. The enable is high while any channel is enabled,
while the pipeline, output FIFO or a context write-back is busy, and while a
configuration update or status request is pending. The reset synchronizers, the
receiving side of every pclk crossing, the ring pointers and the output FIFO sit
on the ungated branch, so a closed gate never hides a configuration write, a
status read or a reset release.

The core's gate also closes while the output FIFO holds six or more symbols.
This stops the whole pipeline, SRAMs included, with its state, so back-pressure
from ``sym_ready`` changes no symbol and no loop latency. The FIFO has room for
the symbol that can still arrive after the gate closes.
Insertion delay is at most 2.7 ns per domain, OCC and root gate included, and
skew within a domain at most 0.6 ns. The same holds for scan_clk in shift mode,
over every flop and SRAM of all three domains.

Scan clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

In shift mode scan_clk enters each domain's tree at its test clock mux: the two
OCC muxes beside the clk_core and clk_fe pins, about 1,800 um apart at the two
ends of the south edge, and the pclk test mux beside the pclk pin. The three
trees differ in depth (about 1.4 ns behind the core's mux, 1.1 ns behind the
fe's and 0.6 ns behind pclk's at the slow corner), so scan_clk must reach each
mux at a different time for the flops of all three to be clocked together.

The scan_clk pin sits beside clk_core's. The core's tree is the deepest and
sets the insertion delay, so its branch is kept as short as possible, and the
branches to the other two muxes need added delay anyway, so their length costs
nothing. Each branch is a chain of an even number of inverters from the pin to
its mux, one beside the pin, one beside the mux and one every 700 um or less
between them, routed along the south edge and above the state SRAM, with clock
trunks on Metal4 and Metal5. The clock tree stage then delays each branch in
front of its last inverter until the middle of its sinks' arrivals meets the
latest middle of the three, so the spread over all sinks is that of the widest
tree alone.

The pclk domain is balanced by delay on the scan_clk side of its test mux, not
by a deeper pclk tree. A pclk tree built to the core's latency would change
functional timing and the APB port budgets for the sake of a test mode, while
delay in the scan_clk branch touches shift and capture only and sits in one
place beside the mux. The distribution's cells are kept from later repair, so
the balance made at the clock tree stage holds to the routed layout.

Data flow
---------

=============  ==================  ===================================================================
Unit           Clock               Function
=============  ==================  ===================================================================
``fe_cond``    clk_fe              input register, DC removal, gain, rounding, ring write
``ring_ram``   clk_fe / clk_core   two-port 256x32 SRAM per channel, read data captured at its pins
``ring_ptr``   both                Gray-coded 9-bit pointers, synchronizers, fill and full
``sched``      clk_core            channel choice, visit and slot sequencing, context exchange
``interp``     clk_core            ring reads, cubic interpolator, Gardner detector, timing loop
``derot``      clk_core            carrier NCO, sine table, complex derotation
``ffe``        clk_core            12-tap complex FFE on 12 multipliers, delay line, operand muxes
``dfe``        clk_core            8 complex feedback taps, slicer, soft-symbol quantizer
``lms``        clk_core            sign-error LMS for FFE and DFE taps, carrier phase detector
``ctx_ram``    clk_core            single-port 256x64 SRAM, read data captured at its pins
``out_fifo``   clk_core            eight-entry soft-symbol FIFO, valid/ready handshake
``apb_regs``   pclk                APB3 slave, configuration, status, interrupt
``occ``        raw clocks          on-chip clock controller
=============  ==================  ===================================================================

``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync`` are wrappers of
kit cells or of one flop chain. SRAMs sit behind ``ring_ram`` and ``ctx_ram``.
Every SRAM output is registered at the macro with no logic in between, because
read data arrives 5.25 to 5.57 ns after the clock at the slow corner (up to 5.85
ns with the 5% derate), which leaves about 0.9 ns of a clk_core period.

Signal processing
-----------------

This section defines the arithmetic exactly. The reference model and the RTL
follow it bit for bit. Notation: ``>>>`` is an arithmetic right shift (floor),
``sat(x, n)`` clamps to a signed n-bit range, ``clamp(x, lo, hi)`` clamps to
[lo, hi], ``rnd(x, s) = (x + 2^(s-1)) >>> s`` for s > 0 and ``rnd(x, 0) = x``.
Every channel has
its own copy of each state variable.

Input conditioner
~~~~~~~~~~~~~~~~~

``fe_data`` carries ``{Q, I}``, each a signed 12-bit value. For each rail x with
DC accumulator A (signed 24 bits, reset and initial value 0), shift
``s = DC_SHIFT`` and gain g (unsigned 10 bits, 256 = 1.0)::

    d     = x - (A >>> 12)                 # 13 bits
    A     = A + (((x << 12) - A) >>> s)    # cannot overflow for 1 <= s
    out   = sat(rnd(d * g, 8), 12)

The ring word is ``{8'b0, Q_out, I_out}``. The accumulator update uses the old A
for ``d``. Back-to-back samples of one channel see each other's updates.

Interpolator and timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator keeps a window of four ring samples ``w0..w3`` (oldest first)
and a 16-bit fraction ``frac``. Each symbol n produces two outputs, ``y[2n]`` on
the symbol and ``y[2n+1]`` half-way to the next. For each output::

    sum   = frac + 65536 + W_eff           # W_eff: timing step, see below
    adv   = sum >> 16                      # 0, 1 or 2 new samples
    shift adv new samples into the window (w0 <- w1 ...)
    frac  = sum & 0xFFFF
    mu    = frac >> 6                      # 10 bits

and then, on each rail, the cubic (Catmull-Rom) interpolator at ``w1 + mu``::

    c3 = w3 - w0 + 3*(w1 - w2)             # 2x the cubic coefficients
    c2 = 2*w0 - 5*w1 + 4*w2 - w3
    c1 = w2 - w0
    h  = ((c3 * mu) >>> 10) + c2
    h  = ((h * mu) >>> 10) + c1
    h  = ((h * mu) >>> 10) + 2*w1
    y  = sat(rnd(h, 1), 12)

The Gardner detector runs after ``y[2n]`` and uses the outputs of the previous
symbol, summed over both rails::

    e_t  = sum over I, Q of y[2n-1] * (y[2n-2] - y[2n])
    e_s  = e_t >>> 10                      # 16 bits
    acc  = sat(acc + (e_s << (15 - KI_T)), 24)
    W    = clamp((acc >>> 15) + (e_s >>> KP_T), -160, 160)

``W`` is the timing step that the window advance uses (``W_eff``), subject to
the loop latency below. The clamp bounds the rate offset to 0.24%. ``acc`` is
the timing frequency in units of W with 15 fraction bits (+-256 units), so a
new ``KI_T`` changes the gain but leaves the frequency in place. Release 1.0
summed ``e_s`` unscaled and read ``acc >>> KI_T``; at a constant ``LOOP`` both give
the same W until one of them saturates.

Derotator and carrier loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier NCO keeps a phase ``theta`` (unsigned 20 bits, 2^20 = one turn) and
a frequency ``F`` (signed 20 bits). Each interpolator output is derotated::

    j      = theta >> 10                   # 10-bit table index
    sin    = S(j), cos = S(j + 256 mod 1024)
    zI     = sat(rnd(yI * cos + yQ * sin, 11), 12)
    zQ     = sat(rnd(yQ * cos - yI * sin, 11), 12)
    theta  = (theta + F) mod 2^20

where ``S`` is built from a 256-entry quarter-wave table
``T[i] = round(2047 * sin(pi/2 * (i + 0.5) / 256))``: for ``j = 256q + r``,
``S(j)`` is ``T[r]``, ``T[255-r]``, ``-T[r]`` and ``-T[255-r]`` for q = 0 to 3.

After each symbol's decision the phase detector and loop filter give::

    pe     = sQ * aI - sI * aQ             # slicer input s, decision levels a
    F      = sat(F + rnd(pe, KI_C), 20)
    kick   = rnd(pe, KP_C)

and the kick is added once to ``theta`` when the update takes effect.

Feedforward equalizer
~~~~~~~~~~~~~~~~~~~~~

The FFE holds 12 complex taps ``c0..c11`` (signed 20 bits, 2^17 = 1.0). The
products use only the upper 16 bits, ``C = c >>> 4`` (8192 = 1.0), and the four
guard bits below them let the LMS take steps smaller than one product LSB.
Symbol n uses the derotated samples ``z[2n+1-i]`` for tap i, so tap 5 sits on
the symbol's own sample ``z[2n-4]``::

    accI = sum over i of (CI[i] * zI[2n+1-i] - CQ[i] * zQ[2n+1-i])
    accQ = sum over i of (CI[i] * zQ[2n+1-i] + CQ[i] * zI[2n+1-i])
    yI   = sat(rnd(accI, 11), 16), likewise yQ

Decision-feedback equalizer and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel is 64-QAM or 256-QAM (``QAM256`` in its configuration). The decision
grid has levels ``a * 2^G`` for odd a, with G = 9 and ``|a| <= 7`` for 64-QAM and
G = 8 and ``|a| <= 15`` for 256-QAM. The DFE holds 8 complex taps ``b1..b8``
(signed 20 bits, 2^17 = 1.0, used as ``B = b >>> 4``) and the decisions
``a[n-1]..a[n-8]``::

    TI   = sum over j of (BI[j] * aI[n-j] - BQ[j] * aQ[n-j])
    TQ   = sum over j of (BI[j] * aQ[n-j] + BQ[j] * aI[n-j])
    sI   = sat(((yI << (13 - G)) - TI) >>> (13 - G), 16), likewise sQ
    aI   = clamp(2 * (sI >>> (G + 1)) + 1, -M, M)     # M = 7 or 15
    eI   = sI - (aI << G)
    soft = sat(sI >>> (G - 5), 10)

The soft symbol places level a at ``32 * a`` for both modes. The term of ``b1``
uses the decision of the symbol just before, so the path from one decision to
the next slicer input is one clock cycle. The odd multiples of ``b1`` are
precomputed in the other cycles of the slot, and the loop holds an 8:1 mux, a
negation, a three-input add and the slicer. It is timed at the full period with
no multicycle exception.

Sign-error LMS
~~~~~~~~~~~~~~

With ``sgn(v) = +1`` for v >= 0 and -1 otherwise, ``gI = sgn(eI)`` and
``gQ = sgn(eQ)``, each symbol updates::

    cI[i] = sat(cI[i] - rnd(gI * zI[2n+1-i] + gQ * zQ[2n+1-i], MU_F), 20)
    cQ[i] = sat(cQ[i] - rnd(gQ * zI[2n+1-i] - gI * zQ[2n+1-i], MU_F), 20)
    bI[j] = sat(bI[j] + ((gI * aI[n-j] + gQ * aQ[n-j]) << MU_D), 20)
    bQ[j] = sat(bQ[j] + ((gQ * aI[n-j] - gI * aQ[n-j]) << MU_D), 20)

with the samples and decisions that symbol n itself used. The FFE and carrier
updates round to nearest because a floor shift adds a bias of half an LSB in
every symbol, which walks the taps and the carrier frequency away from lock.

Loop latency
~~~~~~~~~~~~

Within a visit, an update derived from symbol n takes effect from symbol n + L:

============================  ===  ==============================================================
Loop                          L    What symbol m sees
============================  ===  ==============================================================
timing step W                 3    ``W_eff`` for ``y[2m]`` and ``y[2m+1]`` is W after symbol m - 3
carrier F and kick            3    applied before ``z[2m]`` is derotated
FFE and DFE taps              2    the taps of symbol m include the updates of symbol m - 2
============================  ===  ==============================================================

Between visits the pipeline drains, so the first symbol of a visit sees every
update of the channel's earlier symbols. In short, an update from symbol n takes
effect from symbol ``min(n + L, first symbol of the channel's next visit)``.
Visits cover symbols 64k to 64k + 63 of a channel, so the rule is the same
whatever the order of channels.

Initial context
~~~~~~~~~~~~~~~

A channel's context is invalid after ``core_rst_n``, after ``fe_rst_n``, and when
its enable is set. Its next visit then starts from the initial context instead of
the context SRAMs: every tap zero except ``cI[5] = 2^17``, every delay line,
window, decision and Gardner sample zero, ``frac``, ``acc``, ``W``, ``theta`` and
``F`` zero. Setting the enable also empties the channel's ring. The ring read
pointer is not part of the context. Each channel's only copy is in ``ring_ptr``,
which every ring reset clears.

Scheduling and context swap
---------------------------

A visit runs 64 symbols of one channel in consecutive symbol slots. The
scheduler counts a channel as ready when it is enabled and its ring holds at
least 133 unread samples. For the channel in service, only the samples beyond
what its current visit still needs count (129 minus what it has consumed).

Half-way through a visit (when its symbol 32 starts) the scheduler chooses the
next channel: the enabled channel with the most unread samples, ties going to
the first channel after the one in service in the order 0 to 5. The choice is
made whether or not that channel is ready, and its context is prefetched. It
starts as soon as the current visit has drained and it is ready. The choice is
made again, among ready channels, when the chosen channel is disabled, or when
it is still not ready 64 cycles after the current visit ended while another
channel is ready. With the engine idle, the first channel to become ready
starts.

A channel's context is at most 16 64-bit words in each context SRAM (13 in the
taps SRAM), at word address
``16 * channel + k``. The taps SRAM holds the 12 FFE and 8 DFE taps. The state
SRAM holds the FFE delay line, the decisions, the interpolator window and
fraction, the Gardner samples, the timing and carrier loop state. Both SRAMs are
read together, so the restore bus is 128 bits wide. Every context register has a
shadow. During a visit the scheduler writes the previous channel's context from
the shadows back to the SRAMs, then prefetches the next channel's context into
the shadows. Each pipeline section swaps working and shadow registers in one
cycle once the last symbol of the old visit has passed it and its loop updates
have landed. When the next channel is the channel in service, nothing is
swapped or prefetched, and the pipeline drains all the same.

Dead cycles are the clk_core cycles strictly between the last FFE product of one
visit and the first of the next, less the cycles in which the chosen channel was
not ready. Within a visit the multipliers work in every cycle, so at the output,
with ``sym_ready`` high, the first symbol of a visit follows the last symbol of
the previous one after 4 + dead cycles. There are at most 12 dead cycles per
visit. Three kinds of visit are exempt, because their context cannot be
prefetched in time: a visit that starts from an idle engine, one whose channel
was chosen again after the half-way choice failed, and one that follows a visit
cut short by a disable or a front-end reset.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall. Samples enter on the west
edge and soft symbols leave on the east, and the floorplan follows that flow:

* West band: ``fe_cond``, with the ``fe_`` pins at mid-height.
* Ring column: the six ring SRAMs (703 x 137 um, pins on one long edge) in three
  mirrored pairs stacked north to south, each pair's pins facing a shared channel
  that holds its write fan-out and read capture registers.
* Core: ``interp`` and ``derot`` beside the ring column, the FFE multipliers in the
  middle, then ``dfe``, ``lms`` and ``out_fifo``, with the ``sym_`` pins at mid-height on
  the east edge.
* Context SRAMs (784 x 119 um): taps on the north edge with pins facing south,
  state on the south edge with pins facing north.
* South edge: APB, clock, reset and test pins. Each clock pin is nearest its
  domain's centre, with the OCC and root gate beside it.

Utilization (standard cells, including scan flops, the tree and repair buffers,
plus macros, over the core) is 53% on the final layout. Scan adds about 14.5
um2 per flop, and the tree and repairs more, so the outline is sized from
the synthesized cells with every flop counted as its scan twin, plus the 12%
that the tree and repair added on the first routed layout:

=====================================  ================
Figure                                 Value
=====================================  ================
Standard cells with scan flops         982,612 um2
Allowance for tree and repair          x 1.12
SRAMs (six rings, two contexts)        763,961 um2
Core at 53%                            3,518,000 um2
Core                                   2380.32 x 1477.98 um
Die (10 um margin, 1.600:1)            2400.48 x 1500.66 um
=====================================  ================

The ring column of three pairs with 80 um channels and 30 um gaps is 1,024 um
tall, which the core's height covers with room above and below. The west band
for the input conditioner is 197 um wide, from its share of the flops.

Power and test
--------------

The block grid uses Metal5 and TopMetal1, with supply pins on TopMetal1.
TopMetal2 is left to the chip. Signals route on Metal1 to Metal5. Metal5 straps
cross the SRAMs' Metal4 supply pins. Static IR drop is at most 3% on each rail,
the block's share of the chip's budget.

Every flop but the OCC control flops is a scan flop, on eight chains balanced
within their clock domains, so no chain crosses a clock tree. SRAM enables are
forced off during shift. With every channel disabled and all clocks running at
the pins, only the OCCs, the trunks up to the root gates, the ungated enable
registers and the APB interface toggle; the bank gates of release 1.2 sit
behind the root gates and change nothing in idle. Idle standard-cell power is at most 15%
of full-load power.

Release 1.1
-----------

Release 1.1 changes only the timing loop filter in ``interp`` (section
"Interpolator and timing loop"), and is made as a functional ECO on the routed
1.0 layout. The registered Gardner error of stage 9 is shifted by
``15 - KI_T`` and summed into ``acc`` in stage 10, and W follows from ``acc`` in
stage 11, the last cycle before symbol n + 3 starts and before a context swap
(which comes 12 cycles after the last symbol starts). The shift sits between two
carry chains, so the sum cannot stay in stage 9 as in 1.0. The loop latency and
the context layout are unchanged: ``acc`` keeps its 24 bits and its slot.

The ECO synthesizes the changed RTL, finds the 33 registers whose next state
changed (``acc`` and ``step`` of ``interp``) by simulating both netlists, and
replaces their fan-in cones in the routed database. Floorplan, macros, pins,
power grid, scan chains and clock tree are those of 1.0. The figures are in the
run records and in *Aedicule-DEMOD integration notes*.

Release 1.2
-----------

Release 1.2 cuts workload power at the same function. Behind each root gate,
22 bank gates (``clock_gate``, the same cell) clock the wide register banks
only in the cycles in which they load:

=============================  =====  =====  ===========================================
Bank                           Gates  Bits   Enable
=============================  =====  =====  ===========================================
Shadow taps                    1      832    write-back or prefetch shift, or back swap
Shadow state, by section       4      576    state shift, or that section's swap
FFE taps, by group of three    4      480    back swap, or the group's update write
FFE delay line                 1      336    back swap, or stage 9 or 11
DFE taps, by pair              4      320    back swap, or the pair's update write
DFE odd multiples              1      320    stage 12
DFE decision history           1      90     back swap, or stage 12
DC accumulators, by channel    6      288    a sample of that channel in stage 1
=============================  =====  =====  ===========================================

A gate's enable is exactly the condition under which its bank loaded in 1.1,
and behind it the condition picks the input, so the bank has no hold path.
Every register loads the same value in the same cycle as in 1.1, which the
release's equivalence proves. The bank gates' test enable is ``scan_en``: they
are open in shift and work from the loaded state in capture, so the capture
pulses reach a gated bank only where its enable holds. The root gates keep
``test_mode``. The gated branches add about 0.4 ns to the core's latest clock
arrival, within the 2.7 ns limit.

The outline, the bands, the SRAM places and every pin are those of 1.1: the
floorplan is sized for 1.0's cells and the pins are copied from the 1.1 final
layout, so utilization falls to the figure in the run records.

Known limits
------------

The engine is about 64,000 cells, twice the first estimate, because the 20-bit
taps and every context register have working and shadow copies with exchange
muxes. The slot schedule of the RTL is written for 12 multipliers, so a change
of ``N_MULT`` needs a new schedule.

With the reset loop gains, the reference model locks 64-QAM from a cold start at
250 ppm, 3 kHz and a 0.37-symbol timing phase (27.6 dB after settling), but not
256-QAM. The cause is mainly the level: with the signal 4% below nominal at the
slicer, sign-error LMS shrinks a 256-QAM constellation whose decisions are
mostly wrong, and the FFE must not adapt while the timing loop is still pulling
in. Software therefore acquires with a level step and three ``LOOP`` writes
(*Aedicule-DEMOD interface*, section "Acquisition"). Over 32 cold starts of the
model at 3 kHz, 256-QAM locks in 28 at 250 ppm, 23 at 500 ppm and 17 at 1,000
ppm with the better of the two procedures, and 64-QAM in all 32 at each of
these offsets. In release 1.0, whose integrator steps the frequency at a KI_T
change, 256-QAM locked in 6 at 500 ppm and neither kind at 1,000 ppm. A
256-QAM start beyond 1,000 ppm, or a more certain one at 500 ppm, needs a
quieter timing detector. The 64-QAM cold start with the reset ``LOOP`` also
depends on the data: one 12,000-symbol stream of the loop check ends with the
carrier loop at a wrong frequency and no lock. The figures are in the run
records.
