Aedicule-DEMOD specification
============================

Aedicule-DEMOD is one engine of a time-shared J.83 Annex B QAM demodulator with a
decision-feedback equalizer, built in IHP SG13G2. One engine serves several
channels in turn, 64 symbols per visit, between the channelizer and the trellis
decoder. One RTL source gives two flat levels. ``demod`` serves six channels,
and the gateway chip carries four of them for its 24 downstream channels.
``demod8`` serves eight, so that the gateway's next version carries 32 channels
in the same four engines. Everything below holds for both levels unless a
section names one of them.

Samples enter on the channelizer's word clock. An input conditioner removes DC,
applies each channel's gain and writes the channel's sample ring, a two-port
SRAM that also carries the samples across to the core clock. On the core clock a
cubic interpolator and a derotator close the timing and carrier loops, a
12-tap complex T/2 feedforward equalizer (FFE) runs on ``N_MULT`` real
multipliers (12 in ``demod``, 16 in ``demod8``), and a slicer with 8 complex
feedback taps and sign-error LMS completes the DFE. The scheduler swaps channel
contexts between visits, using two single-port SRAMs that hold each channel's
taps and state. Soft symbols leave as a valid/ready stream, and software
controls the engine over APB3.

Port and register behaviour is in *Aedicule-DEMOD interface*; the chip team's
notes are in *Aedicule-DEMOD integration notes*.

Sizing
------

The multiplier count ``N_MULT`` sizes the engine. It sets the channel count
``N_CH`` to ``N_MULT/2`` and the symbol slot to ``48/N_MULT`` core cycles,
because one symbol needs 48 real products (12 complex taps, 4 products each).
Only 12 and 16 are supported, and the RTL stops at elaboration on any other
value. The top file declares ``demod`` with ``N_MULT = 12``, or ``demod8`` with
``N_MULT = 16`` when the macro ``DEMOD8`` is defined, so instance names are the
same in both levels. Synthesis, simulation and sign-off of ``demod8`` pass that
define, and nothing overrides the parameter. The choice of 12 for the first
engine and the cell count that led to it are in the run record *First
synthesis and the multiplier count*.

At ``N_MULT = 12`` the source holds release 1.2's function. ``make
release_equiv`` proves it equal to release 1.2's RTL register by register
(7,067 registers paired, with the clock gates taken as enables). A change to
the RTL of a released configuration needs a reason from a report, a review
finding or a failing test, and its commit message names that reason.

==================================  ==================================  ==================================
Figure                              ``demod`` (``N_MULT = 12``)         ``demod8`` (``N_MULT = 16``)
==================================  ==================================  ==================================
Channels                            6                                   8
clk_core period                     7.272 ns (137.5 MHz)                7.272 ns (137.5 MHz)
Symbol slot                         4 cycles                            3 cycles
Visit, at most                      64 x 4 + 12 dead = 268 cycles       64 x 3 + 12 dead = 204 cycles
Rotation, at most                   6 x 268 = 1,608 cycles = 11.69 us   8 x 204 = 1,632 cycles = 11.87 us
Rate per channel, 12 dead cycles    64 / 11.69 us = 5.473 Msym/s        64 / 11.87 us = 5.392 Msym/s
Margin over 5.361 Msym/s            2.1%                                0.6%
Rate per channel, testbench         5.5561 Msym/s (8 dead cycles)       5.4461 Msym/s (10 dead cycles)
Input rate per channel              2 x 5.361 = 10.72 Msample/s         2 x 5.361 = 10.72 Msample/s
Ring need, of 256 samples           133 + 105 = 238                     133 + 111.4 = 244.4
Front-end load, nominal input       64.3 Msample/s, 62.8% of clk_fe     85.8 Msample/s, 83.8% of clk_fe
Context words a channel             13 taps and 9 state, of 16          13 taps and 9 state, of 16
Context SRAM words used             0 to 95 of 256                      0 to 127 of 256
==================================  ==================================  ==================================

The required rate is 5.361 Msym/s a channel. The testbench rates come from
its workload run, whose worst visit has the dead cycles given (section
"Scheduling and context swap"), in the run record *Bench, coverage and
mutants* for ``demod`` and in the same run on ``demod8``. The scheduler model
gives the same rates at these dead cycles, with the ring fills and front-end
loads of the table (run record *Scheduler budgets at eight channels*).

The ring holds 256 samples. A channel is ready for a visit when its ring holds
133 unread samples: a visit consumes 128 samples at the nominal rate and at most
129 at the clamp of the timing loop (0.24%), plus margin. Between two visits of
one channel the other channels take at most ``N_CH - 1`` visits. In ``demod``
that is 5 x 268 cycles, during which 5 x 268 x 7.272 ns x 10.73 Msample/s = 105
samples arrive, so the fill at a visit's start stays below 133 + 105 = 238 for a
channel fed at the nominal rate. In ``demod8`` it is 7 x 204 x 7.272 ns x 10.73
Msample/s = 111.4 samples, so the fill stays below 244.4, and the scheduler
model's highest fill is 245, the same bound rounded up to a whole sample.

The front end takes every channel's samples through one port, at most one a
clk_fe edge. Eight channels at 10.72 Msample/s use 83.8% of the edges of the
102.4 MHz clk_fe, and a sample that finds the port busy waits for the next edge.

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
active-low reset (``core_rst_n``, ``fe_rst_n``, ``presetn``). ``fe_rst_n`` and
``presetn`` are asserted asynchronously and released through a two-flop
synchronizer on their own clock. ``core_rst_n`` passes its two flops both
ways, so the core's flops change only on clk_core edges, as the output FIFO,
which samples them and is cleared on the clock, needs. In both test modes the synchronizers are bypassed so that the tester controls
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

A symbol reads its one to three ring samples in the clk_core cycles 1 to 3
after its start. If the core sees a front-end reset, or finds the ring short, in
the symbol's fault window, the symbol is taken out before its stage 6, and the
visit ends. In ``demod`` the window covers cycles 1 to 4, where cycle 4 holds no
read. In ``demod8`` cycle 4 is already the first read of the next symbol, so the
window is the symbol's own three read cycles. For example, when the core sees
the reset in the first read of symbol n + 1, symbol n is delivered and n + 1 and
every later symbol of the visit are taken out. The samples of symbol n were read
before the reset and written before it, because the front end writes nothing
until both sides are out of reset, so they are valid.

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
status read or a reset release. An enable that the core takes empties the
channel's ring on the next ungated edge, gate closed or not, and ``ACTIVE_CORE``
rises on that edge. The scheduler sees each enable, and each front-end reset,
through a flag on the ungated branch that stays up until the gated clock has
ticked with it, so an event that begins and ends while the gate is closed is
acted on when it opens. The front end acknowledges a configuration one ungated
edge after its pipeline has ticked five times more, when the last sample that
it accepted under the old configuration has reached the Gray write pointer, so
the flush that a following enable starts in the core always finds that sample.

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
OCC muxes beside the clk_core and clk_fe pins, near the two ends of the south
edge (about 1,800 um apart in ``demod``), and the pclk test mux beside the pclk
pin. The three trees differ in depth (in ``demod`` about 1.4 ns behind the
core's mux, 1.1 ns behind the fe's and 0.6 ns behind pclk's at the slow
corner), so scan_clk must reach each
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

===============  ==================  ===================================================================
Unit             Clock               Function
===============  ==================  ===================================================================
``fe_cond``      clk_fe              input register, DC removal, gain, rounding, ring write
``ring_ram``     clk_fe / clk_core   two-port 256x32 SRAM per channel, read data captured at its pins
``ring_ptr``     both                Gray-coded 9-bit pointers, synchronizers, fill and full
``sched``        clk_core            channel choice, visit and slot sequencing, context exchange
``interp``       clk_core            ring reads, cubic interpolator, Gardner detector, timing loop
``derot``        clk_core            carrier NCO, sine table, complex derotation
``ffe``          clk_core            12-tap complex FFE on ``N_MULT`` multipliers, delay line, operand muxes
``dfe``          clk_core            8 complex feedback taps, slicer, soft-symbol quantizer
``lms``          clk_core            sign-error LMS for FFE and DFE taps, carrier phase detector
``ctx_ram``      clk_core            single-port 256x64 SRAM, read data captured at its pins
``out_fifo``     clk_core            eight-entry soft-symbol FIFO, valid/ready handshake
``apb_regs``     pclk                APB3 slave, configuration, status, interrupt
``tag_monitor``  clk_fe              count of samples dropped for their tag (``demod`` only)
``occ``          raw clocks          on-chip clock controller
===============  ==================  ===================================================================

``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync`` are wrappers of
kit cells or of one flop chain. SRAMs sit behind ``ring_ram`` and ``ctx_ram``.
Every SRAM output is registered at the macro with no logic in between, because
read data arrives 5.25 to 5.57 ns after the clock at the slow corner (up to 5.85
ns with the 5% derate), which leaves about 0.9 ns of a clk_core period.

Every sample and every soft symbol carries a 3-bit channel tag. In ``demod``
tags 6 and 7 have no channel, so the input conditioner drops such samples and
``tag_monitor`` counts them. In ``demod8`` every tag is a channel, and
``tag_monitor`` with its count and flag is not built. A range check on a tag
is written four bits wide, because ``3'(8)`` is 0 and a check written as
``tag < 3'(N_CH)`` would drop every sample at eight channels.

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

Within a visit, an update derived from symbol n takes effect from symbol n + L.
L is one symbol longer in ``demod8`` for every loop, because the stage that
writes an update keeps its number while the next symbols start three cycles
apart instead of four.

==================  ==========  ==========  ==========================================================
Loop                L, demod    L, demod8   What symbol m sees
==================  ==========  ==========  ==========================================================
timing step W       3           4           both fraction steps of symbol m (for ``y[2m]`` and
                                            ``y[2m+1]``) use the W made by symbol m - L
carrier F and kick  3           4           F and the kick of symbol m - L land together, at the edge
                                            that steps the phase after the lookup for ``y[2m-1]``.
                                            That step still adds the old F, the kick is added with
                                            it, and ``z[2m]`` is the first output turned with the
                                            new F.
FFE and DFE taps    2           3           the taps of symbol m hold the LMS updates of symbols up
                                            to m - L and none of later symbols, in every tap group,
                                            including groups whose update could land sooner
==================  ==========  ==========  ==========================================================

The decisions fed back to the DFE are not delayed, so symbol m uses ``a[m-1]``
to ``a[m-8]`` in both levels.

Between visits the pipeline drains, so the first symbol of a visit sees every
update of the channel's earlier symbols. In short, an update from symbol n takes
effect from symbol ``min(n + L, first symbol of the channel's next visit)``.
Visits cover symbols 64k to 64k + 63 of a channel, so the rule is the same
whatever the order of channels.

The figures of ``demod8`` follow from its stages. W is written at the end of
symbol n's stage 11. Symbol n + 3 steps its fraction in n's stage 9, and n + 4
starts in n's stage 12, so W reaches n + 4. The derotator looks up the phase in
stages 7 and 9 of each symbol, and an update must land after one symbol's odd
lookup and before the next one's even lookup. The carrier update therefore
moves from stage 17 to stage 18, because stage 17 falls between the lookups of
symbol n + 3 in n's stages 16 and 18. The first FFE tap group is read in stage
10 and its update is seen from stage 17, seven cycles later, which is more than
two slots of three cycles. The run record *Slot study for the eight-channel
derivative* works these out stage by stage, and the reference model takes L
from ``N_MULT``.

Initial context
~~~~~~~~~~~~~~~

A channel's context is invalid after ``core_rst_n``, after ``fe_rst_n``, and when
its enable is set. Its next visit then starts from the initial context instead of
the context SRAMs: every tap zero except ``cI[5] = 2^17``, every delay line,
window, decision and Gardner sample zero, ``frac``, ``acc``, ``W``, ``theta`` and
``F`` zero. Setting the enable also empties the channel's ring. If that channel
is in service, its visit ends at the next slot boundary, and a symbol that reads
the ring after it was emptied, or after a front-end reset cleared it, is taken
out like one that finds the ring short. The ring read pointer is not part of
the context. Each channel's only copy is in ``ring_ptr``,
which every ring reset clears.

Scheduling and context swap
---------------------------

A visit runs 64 symbols of one channel in consecutive symbol slots. The
scheduler counts a channel as ready when it is enabled and its ring holds at
least 133 unread samples. For the channel in service, only the samples beyond
what its current visit still needs count (129 minus what it has consumed).
Once its visit has ended, one slot after its last symbol starts, every unread
sample counts.

Half-way through a visit (when its symbol 32 starts) the scheduler chooses the
next channel: the enabled channel with the most unread samples, ties going to
the first channel after the one in service in the order 0 to ``N_CH - 1``
(channel 0 follows the last). The choice is made whether or not that channel is
ready, and its context is prefetched. It starts as soon as the current visit
has drained and it is ready. The choice is made again, among ready channels,
when the chosen channel is disabled, or when it is still not ready 64 cycles
after the current visit ended while another channel is ready, which is 68
cycles after the start of the visit's last symbol in ``demod`` and 67 in
``demod8``. After a disable, the new choice is the last scan's ready channel if
that is another enabled channel, and otherwise comes from the first scan of the
channels (one channel a cycle) that begins after the disable. Either way it
does not wait for the visit in service to end. The channel chosen then is
prefetched, and its first symbol starts 18 cycles later, or at the usual gap
after the old visit's last symbol if that is later. The channel in service
needs no prefetch and starts 2 cycles later. With the engine idle, the first channel to
become ready starts.

A channel's context is at most 16 64-bit words in each context SRAM (13 in the
taps SRAM and 9 in the state SRAM), at word address ``16 * channel + k``, so
``demod`` uses words 0 to 95 of each SRAM and ``demod8`` words 0 to 127. The
taps SRAM holds the 12 FFE and 8 DFE taps. The state SRAM holds the FFE delay
line, the decisions, the interpolator window and fraction, the Gardner samples,
the timing and carrier loop state. Both SRAMs are read together, so the restore
bus is 128 bits wide. Every context register has a shadow. During a visit the
scheduler writes the previous channel's context from the shadows back to the
SRAMs, then prefetches the next channel's context into the shadows. Each
pipeline section swaps working and shadow registers in one cycle once the last
symbol of the old visit has passed it and its loop updates have landed.

Dead cycles are the clk_core cycles strictly between the last FFE product of one
visit and the first of the next, less the cycles in which the chosen channel was
not ready. Within a visit the multipliers work in every cycle, so at the output,
with ``sym_ready`` high, the first symbol of a visit follows the last symbol of
the previous one after one slot plus the dead cycles. There are at most 12 dead
cycles per visit.

When the next channel is ready and its context has been prefetched, its first
symbol starts 12 cycles after the last symbol of the old visit in ``demod`` and
13 in ``demod8``. The extra cycle lets the carrier update of the old visit's
last symbol, in its stage 18, land before the derotator swaps in its stage 19.
When the next channel is the channel in service, nothing is swapped or
prefetched, but the pipeline drains all the same, and if the channel is ready
its next visit starts after the same 12 or 13 cycles. The FFE products of a
symbol take stages 9 to 12 in ``demod`` and 10 to 12 in ``demod8``, so such a
visit has 8 and 10 dead cycles, the worst that the testbench's workload run
measures (section Sizing). Four kinds of visit are exempt, because their
context cannot be prefetched in time: a visit that starts from an idle engine,
one whose channel was chosen again after the half-way choice failed, one that
follows a visit cut short by a disable or a front-end reset, and one chosen
again after a late disable of the chosen channel. A disable is late when its
write ends less than 32 cycles (35 in ``demod8``) before the old visit's last
symbol leaves the output, or later but before the chosen channel's first
symbol leaves. The first symbol of the visit chosen then leaves at most 53
cycles after the old visit's last symbol in ``demod`` and 54 in ``demod8``
(49 and 51 dead cycles).

Three-cycle slots
~~~~~~~~~~~~~~~~~

Every unit that decodes the slot takes its length from ``N_MULT``. In
``demod8`` the stage numbers of ``demod`` are kept wherever the next symbol,
now three stages behind instead of four, does not collide, and only the work
that would collide is moved or duplicated. Stage s of symbol n is stage
s - 3 of symbol n + 1.

=============  ===============================================  ===============================================
Unit           ``demod``                                        ``demod8``
=============  ===============================================  ===============================================
``sched``      a symbol every 4 cycles, start gap 12            a symbol every 3 cycles, start gap 13
``interp``     one multiplier a rail for Horner steps 1 and     step 2 on a multiplier of its own (17 x 11
               2, first Gardner half in stage 6                 bits) a rail, first Gardner half in stage 7
``ffe``        three complex taps a cycle in stages 9 to 12     four complex taps a cycle in stages 10 to 12
``dfe``        b2 to b8 in pairs in stages 9 to 12, odd         b2 to b8 three, two and two in stages 10 to
               multiples of b1 and history shift in stage 12    12, odd multiples and history shift in stage 13
``lms``        taps written in stages 16 to 19, carrier         FFE taps four a cycle in stages 16 to 18, DFE
               update in stage 17                               taps in 17 to 19, carrier update in stage 18
``derot``      lookups in stages 7 and 9                        unchanged, busy in two cycles of three
=============  ===============================================  ===============================================

A symbol advances the interpolator's window by one to three samples, because
the fraction and two steps of 65,536 + W with ``|W| <= 160`` span 1.995 to
3.005 samples. Its reads go out one a cycle in cycles 1 to 3 after its start and
those of the next symbol in cycles 4 to 6, so in ``demod8`` the ring's read
port can be busy in every cycle but never gets two reads in one.

In ``demod8`` the decision ``a[n-1]`` is made at the end of symbol n's stage 12,
its last product cycle, so the history takes it in stage 13. In stage 10 the
history is then still one step behind, so when symbol n - 1 belongs to the same
visit the operand mux of that stage takes ``a[n-2]`` from the decision register
and the older two from the history. A symbol therefore sees the same history
whether or not symbol n - 1 was in its visit, as in ``demod``, and the context
format is unchanged.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall. Samples enter on the west
edge and soft symbols leave on the east, and the floorplan follows that flow:

* West band: ``fe_cond``, with the ``fe_`` pins at mid-height.
* Ring column: the ring SRAMs (703 x 137 um, pins on one long edge) in mirrored
  pairs stacked north to south, three pairs in ``demod`` and four in
  ``demod8``, each pair's pins facing a shared channel.
* Core: ``interp`` and ``derot`` beside the ring column, the FFE multipliers in the
  middle, then ``dfe``, ``lms`` and ``out_fifo``, with the ``sym_`` pins at mid-height on
  the east edge.
* Context SRAMs (784 x 119 um): taps on the north edge with pins facing south,
  state on the south edge with pins facing north.
* South edge: APB, clock, reset and test pins. Each clock pin is nearest its
  domain's centre, with the OCC and root gate beside it.

The layout scripts find the rings by their SRAM cell, take the ring count
from the netlist, and size the outline and the column from it. The released
layouts of ``demod`` come from the scripts of their release commits.

Utilization (standard cells, including scan flops, the tree and repair buffers,
plus macros, over the core) is 53% on the final layout. Scan adds about 14.5
um2 per flop, and the tree and repairs more, so the outline is sized from
the synthesized cells with every flop counted as its scan twin, plus the 12%
that the tree and repair added on the first routed layout:

==================================  ===============================  ===============================
Figure                              ``demod``                        ``demod8``
==================================  ===============================  ===============================
Synthesized cells                   64,130 (release 1.0)             69,247
Standard cells with scan flops      982,612 um2                      1,065,672 um2
Allowance for tree and repair       x 1.12                           x 1.12
SRAMs (rings and two contexts)      763,961 um2                      956,494 um2
Core at 53%                         3,518,000 um2                    4,056,692 um2
Core                                2380.32 x 1477.98 um             2556.00 x 1587.60 um
Die (margins 10.08 and 11.34 um)    2400.48 x 1500.66 um, 3.602 mm2  2576.16 x 1610.28 um, 4.148 mm2
Utilization, final layout           53% (1.0), 51.9% (1.2)           53.1%
==================================  ===============================  ===============================

Release 1.2 keeps the outline of 1.0, which was sized for 1.0's cells, so its
utilization is lower. In ``demod8`` the cells grew 12.4% from the scan netlist
to the final layout, so its final utilization is within 0.1 point of 53%.

In ``demod`` the ring column of three pairs with 80 um channels and 30 um gaps
is 1,024 um tall, which the core's height covers with room above and below. The
west band for the input conditioner is 197 um wide, from its share of the flops.

In ``demod8`` the column nearly sets the core's height. Where the core has the
height, the gaps are 30 um and the margins to the core's edges 60 um, as in
``demod``. Where it has not, the gaps shrink first, down to the two 5 um halos,
then the margins, down to the 45 um that the pclk entry region and the south
pins need, then the channels, down to 60 um. Only then would the die grow taller
than 53% gives. The gaps come out at 17.2 um, so the column is 8 x 136.97 + 4 x
80 + 3 x 17.2 + 2 x 60 = 1,587.4 um in a core 1,587.6 um tall. Gaps and
channels are rounded to the 5 nm manufacturing grid, because a shrunk size off
the grid put the SRAMs below it off the grid too, and the power grid then lost
their straps. The west band is 208 um wide.

We keep one ring column in ``demod8``. Two columns of two pairs would leave
2,556 - 208 - 2 x 703 = 942 um of core width, against about 1,240 um that the
core logic and the context SRAMs need, and the west column's read data would
have to cross the east column to reach the interpolator. In one column the
farthest channel lies about 550 um from the column's mid-height, and its read
data leave from capture flops at the SRAM pins with a whole clk_core cycle to
travel.

In ``demod`` each ring's capture flops are kept in a placement region over its
channel. Rebuilt with the current flow, that let the placer pull a capture flop
160 um along the channel towards its loads, and the read data, behind six
buffers that repair had added, missed setup by 0.144 ns. In ``demod8`` every
flop that captures an SRAM output is therefore placed in the rows right in front
of its pin and fixed there (320 flops), as the tie cells of the SRAM inputs
are. The channels are soft blockages, so global placement keeps logic out of
them while clock and repair buffers may still go in.

Each clock pin has its OCC, root gate and gate enable register in an 80 x 40 um
region right above it, and clk_core's pin stands east of the state SRAM, nearer
the core's centre than the space west of it. The functional trees are the tree
builder's, with trunks on Metal4 and Metal5, and scan_clk keeps its own branches
(section "Scan clock distribution"). The tree serves the SRAM clock pins 0.2
to 0.3 ns before the flops, and we leave them early. The SRAMs' read paths gain
by it, their inputs have over 1.5 ns of setup in hand, and skew stays at about
half its limit. On the routed ``demod8`` layout the flow's clock report reads
2.34 / 0.29 ns of insertion delay and skew for clk_core and 2.41 / 0.37 ns for
scan_clk in shift at the slow corner.

The figures of ``demod8`` in this section come from the run record *Floorplan
of the eight-channel derivative* (run L8, whose final layout ``make`` rebuilds
byte for byte), with the die and cell count of the derivative's netlist.

Power and test
--------------

The block grid uses Metal5 and TopMetal1, with supply pins on TopMetal1.
TopMetal2 is left to the chip. Signals route on Metal1 to Metal5. Metal5 straps
cross the SRAMs' Metal4 supply pins. Static IR drop is at most 3% on each rail,
the block's share of the chip's budget.

Every flop but the OCC control flops is a scan flop, on eight chains balanced
within their clock domains, so no chain crosses a clock tree. The chains go to
the domains by flop count. Each domain gets one, and each further chain goes to
the domain whose chains are longest. That gives six chains on clk_core and one
each on clk_fe and pclk in ``demod``, and in ``demod8`` five chains of 1,234
flops on clk_core, two of 636 on clk_fe and one of 235 on pclk, because the
eight-channel front end has more flops. SRAM enables are forced off during
shift. With every channel disabled and all clocks running at the pins, only the
OCCs, the trunks up to the root gates, the ungated enable registers and the APB
interface toggle; the bank gates of release 1.2 sit behind the root gates and
change nothing in idle. Idle standard-cell power is at most 15% of full-load
power.

Releases of demod
-----------------

``demod`` has three releases, each built from its release commit: 1.0 from
d70301b, 1.1 from 309b8bf and 1.2 from 66f0f11. ``make release RELEASE=1.0``
(or 1.1, 1.2) extracts that commit from the repository's history into a tree
of its own, runs the tree's own ``make``, and compares the checksum of the
result with the release run's (the final DEF of r1, the GDS of r11 and the
final DEF of r12). It fails when the checkout has no history or lacks the
commit. The sections below give what each release changed.

Release 1.1
~~~~~~~~~~~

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
~~~~~~~~~~~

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

``demod8`` keeps the bank gates, grouped by its own schedule. The FFE taps have
three gates of four taps and the DFE taps three gates of three, three and two
taps, each enabled by a back swap or its group's write in stage 16, 17 or 18
(FFE) and 17, 18 or 19 (DFE). The odd multiples load in stage 13, the history
in a back swap or stage 13, and there are eight DC accumulator gates. That is
22 gates again, 14 of them on clk_core.

Known limits
------------

``demod`` has 60,012 cells in release 1.2, nearly twice the first estimate,
because the 20-bit taps and every context register have working and shadow
copies with exchange muxes. ``demod8`` has 69,247 synthesized cells, against the
78,000 planned. The RTL supports ``N_MULT`` of 12 and 16 only.

With the reset loop gains, the reference model locks 64-QAM from a cold start at
250 ppm, 3 kHz and a 0.37-symbol timing phase (27.6 dB after settling), but not
256-QAM. The cause is mainly the level: with the signal 4% below nominal at the
slicer, sign-error LMS shrinks a 256-QAM constellation whose decisions are
mostly wrong, and the FFE must not adapt while the timing loop is still pulling
in. Software therefore acquires with a level step and three ``LOOP`` writes
(*Aedicule-DEMOD interface*, section "Acquisition"). The offset is not known,
so 256-QAM starts with procedure A, and the channel is restarted with procedure
B when no lock has shown once visit 271 has been read. Over 32 cold
starts of the model at 3 kHz and 41,600 symbols, 256-QAM then locks in 31 at
250 ppm, 31 at 500 ppm and 21 at 1,000 ppm, and 64-QAM, which uses B from the
enable, in all 32 at each of these offsets. A start that falls back sees lock
after 5.2 ms at the earliest. Over 24,000 symbols, the procedure chosen for the
offset locked 256-QAM in 28, 23 and 17. In release 1.0, whose integrator steps
the frequency at a KI_T change, 256-QAM locked in 6 at 500 ppm and neither kind
at 1,000 ppm. A more certain 256-QAM start at 1,000 ppm, or one beyond, needs a
quieter timing detector. The 64-QAM cold start with the reset ``LOOP`` also
depends on the data: one 12,000-symbol stream of the loop check ends with the
carrier loop at a wrong frequency and no lock. The figures are in the run
records, the cold starts in *Timing integrator that holds the frequency* and
*Acquisition with a fallback from procedure A to B*.

In ``demod8`` every loop takes effect one symbol later, and the model acquires a
little worse. With the reset ``LOOP`` it still locks 64-QAM on the loop check's
stream (26.4 dB after settling). With the fallback from A to B it locks
256-QAM in 31, 26 and 18 of 32 cold starts at 250, 500 and 1,000 ppm, against
31, 31 and 21 in ``demod``, and 64-QAM with procedure B in 32, 32 and 31. Over
24,000 symbols, the procedure chosen for the offset locked 256-QAM in 24, 23
and 15 against 28, 23 and 17, and 64-QAM in all 32 at each offset, provided
that the lock threshold on the 64-QAM grid is 25 dB instead of 24. At 24 dB one
64-QAM start at 1,000 ppm saw lock before the equalizer had converged, and the
track setting then shrank its constellation to 7% of its size. The 25 dB
threshold changes no count in ``demod``, so software can use it for both levels.
The threshold on the 256-QAM grid stays at 27 dB. These figures are the model's,
from the run records *Cold starts at eight channels* and *Acquisition with a
fallback from procedure A to B*, and the RTL of ``demod8`` has not run the cold
starts.
