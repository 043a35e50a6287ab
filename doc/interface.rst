Aedicule-DEMOD interface
========================

This is what is seen at the ports and registers of the engine. One RTL source
builds two engines: ``demod``, with six channels at ``N_MULT = 12``, and
``demod8``, with eight channels at ``N_MULT = 16``, which is the same source read
with the macro ``DEMOD8`` defined. Both have the same ports, clocks, resets and
transfer rules. They differ in the channel count and what follows from it: the
tags that are channels, the ``CH_CFGn`` registers, the width of the ``STATUS``
fields, the ``ID`` value and the output rate. The arithmetic behind the soft
symbols is in *Aedicule-DEMOD specification*, section *Signal processing*.

Configurations
--------------

=============================  ===============================  ===============================
Item                           ``demod``                        ``demod8``
=============================  ===============================  ===============================
``N_MULT``                     12                               16
Channels                       6 (tags 0 to 5)                  8 (tags 0 to 7)
Symbol slot                    4 clk_core cycles                3 clk_core cycles
Output peak                    34.4 Msym/s                      45.8 Msym/s
Gap between visits, at most    16 clk_core cycles, 53 after a   15 clk_core cycles, 54 after a
                               late disable of the chosen       late disable of the chosen
                               channel                          channel
``ID``                         0x444D0001                       0x444D0002
``CH_CFGn``                    0x010 to 0x024                   0x010 to 0x02C
0x028 and 0x02C                unmapped                         ``CH_CFG6`` and ``CH_CFG7``
``STATUS`` and ``CLEAR``       channel fields in bits 5:0 of    channel fields in bits 7:0 of
                               their byte                       their byte
Tags 6 and 7                   dropped and counted              channels 6 and 7
``BAD_TAG``                    set by a dropped tag             reads 0
``BAD_TAG_COUNT`` read         waits for the front end          ends in its first access cycle
                                                                and reads 0
=============================  ===============================  ===============================

Below, N is the channel count.

Ports
-----

Every synchronous port belongs to one clock. Inputs are expected to be driven by
an ``sg13g2_buf_2`` and outputs to see 20 fF.

==============  ===  =====  =========  =====  ==========================================
Port            Dir  Width  Clock      Edge   Function
==============  ===  =====  =========  =====  ==========================================
fe_valid        in   1      clk_fe     west   a sample is present
fe_tag          in   3      clk_fe     west   channel of the sample
fe_data         in   24     clk_fe     west   ``{Q, I}``, signed 12 bits each
sym_valid       out  1      clk_core   east   a soft symbol is present
sym_ready       in   1      clk_core   east   the decoder takes the symbol
sym_tag         out  3      clk_core   east   channel of the symbol
sym_i, sym_q    out  10     clk_core   east   soft symbol, level a at 32 a
paddr           in   12     pclk       south  byte address, bits 1:0 ignored
psel            in   1      pclk       south  APB3 select
penable         in   1      pclk       south  APB3 access phase
pwrite          in   1      pclk       south  write
pwdata          in   32     pclk       south  write data
prdata          out  32     pclk       south  read data, zero when not reading
pready          out  1      pclk       south  transfer ends
pslverr         out  1      pclk       south  transfer failed, with pready
irq             out  1      pclk       south  interrupt, active high, level
clk_core        in   1                 south  137.5 MHz core clock
clk_fe          in   1                 south  102.4 MHz front-end word clock
pclk            in   1                 south  50 MHz APB clock
scan_clk        in   1                 south  tester clock, shift only
core_rst_n      in   1      async      south  core reset, active low
fe_rst_n        in   1      async      south  front-end reset, active low
presetn         in   1      async      south  APB reset, active low
test_mode       in   1      static     south  1 in both test modes
scan_en         in   1      static     south  1 in shift mode
occ_core_en     in   1      static     south  clk_core OCC gives capture pulses
occ_fe_en       in   1      static     south  clk_fe OCC gives capture pulses
scan_in         in   8      scan_clk   south  scan chain inputs
scan_out        out  8      scan_clk   south  scan chain outputs
==============  ===  =====  =========  =====  ==========================================

In functional mode ``test_mode``, ``scan_en``, ``occ_core_en`` and ``occ_fe_en``
are low and ``scan_in`` is ignored.

Sample input
------------

A sample is taken on each rising clk_fe edge with ``fe_valid`` high. A
channel's DC accumulators restart from zero whenever the channel becomes active
in the front end, so its samples are conditioned as in a fresh run of the
specification's arithmetic. In ``demod``, bad tags are counted whenever the
front end is out of reset, also while every channel is disabled. There is no
back-pressure, and one sample can arrive in every cycle, including back-to-back
samples of one channel. A sample is dropped when:

* its tag is 6 or 7 in ``demod``, which has no such channel: ``BAD_TAG_COUNT``
  counts it and ``BAD_TAG`` is set (in ``demod8`` every tag is a channel);
* its channel is not active in the front end (``ACTIVE_FE`` clear);
* its channel's ring holds 256 unread samples: ``OVERFLOW`` of that channel is set,
  and the sample does not update the channel's DC loop;
* the front end or the core is in reset, or has not yet taken its configuration
  after a reset (``ACTIVE_FE`` is then clear for every channel).

Soft-symbol output
------------------

A symbol transfers on a rising clk_core edge with ``sym_valid`` and ``sym_ready``
both high. ``sym_tag``, ``sym_i`` and ``sym_q`` hold still while ``sym_valid`` is
high and ``sym_ready`` low, and ``sym_valid`` stays high until the symbol
transfers, unless ``core_rst_n`` falls. Each channel's symbols leave in order.
The engine delivers 64 symbols of a channel per visit, one per symbol slot. With
``sym_ready`` high and the next channel ready, the first symbol of a visit
follows the last of the previous visit after at most one slot and 12 dead
cycles. After a late disable of the channel chosen for the next visit, it
follows after at most 53 clk_core cycles in ``demod`` and 54 in ``demod8``. A
disable is late when its ``CH_CFGn`` write ends less than 32 clk_core cycles
(35 in ``demod8``) before the previous visit's last symbol leaves, or later but
before the chosen channel's first symbol leaves. *Aedicule-DEMOD
specification*, section *Scheduling and context swap*, gives how the next
channel is chosen. The peak is one symbol per slot, which at 137.5 MHz gives
the output peaks of the table above. Averaged over a rotation in which every
channel is ready, the rate is at least 32.8 Msym/s in ``demod`` (six visits in 1,608
cycles) and 43.1 Msym/s in ``demod8`` (eight visits in 1,632 cycles).
A decoder that takes symbols more slowly than that for long fills the output
FIFO, and the engine then stops as described next.

``sym_ready`` may stay low for any time. The output FIFO holds eight symbols.
Once it holds six, the core pipeline stops, with all its state, and it goes on
from the same point when the FIFO holds fewer than six. The stop takes effect
one clock after the sixth symbol enters, so at most one more symbol enters and
the FIFO never holds more than seven, at either symbol slot. Meanwhile the rings
fill and can overflow. The symbols of a channel are unchanged by such a stop.

APB3 transfers
--------------

The slave decodes ``paddr[11:2]``. A transfer ends in the first access cycle
(``pready`` high) unless this table says otherwise.

=====================================  =========================================================
Transfer                               Outcome
=====================================  =========================================================
read of a register                     ``prdata`` holds the value, ``pslverr`` low
read of ``BAD_TAG_COUNT``              waits while the front end is in reset and then for its
                                       answer (about 6 pclk cycles) in ``demod``, reads 0 at once
                                       in ``demod8``; a read already waiting when ``fe_rst_n``
                                       falls may return the cleared count
read of ``CLEAR``                      reads zero, ``pslverr`` high
write to a configuration register      waits while the previous update of a domain that the
                                       register feeds has not been taken, and while such a domain
                                       is in reset, then takes the value; the register file sees
                                       a domain's reset up to five pclk cycles after it falls or
                                       after ``presetn`` rises, whichever is later, and a write
                                       that ends before then reaches the domain with the
                                       configuration sent after its reset
write to ``CLEAR``                     waits like a configuration write
write to a read-only register          no effect, ``pslverr`` high
read or write of an unmapped address   no effect, reads zero, ``pslverr`` high
transfer in progress at reset release  ends with ``pslverr`` high and has no effect
=====================================  =========================================================

A configuration register reads back what software wrote, which may not yet be in
effect. Each domain takes the whole configuration at once, never part of a
write. A domain that a write feeds takes it within four cycles of its own clock
after the write ends, unless the domain is in reset.

Registers
---------

=======  ===================  ====  ============  ==========================================
Offset   Name                 Type  Reset         Fields
=======  ===================  ====  ============  ==========================================
0x000    ID                   RO    see below     [31:16] 0x444D, [15:0] ENGINE
0x004    FE_CTRL              RW    0x0000000C    [3:0] DC_SHIFT
0x008    LOOP                 RW    see below     [3:0] KP_T, [7:4] KI_T, [11:8] KP_C,
                                                  [15:12] KI_C, [19:16] MU_F, [21:20] MU_D
0x00C    IRQ_EN               RW    0x00000000    [0] OVERFLOW, [1] BAD_TAG
0x010    CH_CFG0 to           RW    0x01000000    [0] ENABLE, [1] QAM256, [25:16] GAIN
         CH_CFG(N-1)
         (0x010 + 4 ch)
0x040    STATUS               RO    0x00000000    [N-1:0] ACTIVE_CORE, [8+N-1:8] ACTIVE_FE,
                                                  [16+N-1:16] OVERFLOW, [24] BAD_TAG
0x044    CLEAR                WO                  [16+N-1:16] clear OVERFLOW, [24] clear
                                                  BAD_TAG and BAD_TAG_COUNT
0x048    BAD_TAG_COUNT        RO    0x00000000    [15:0] samples dropped for their tag,
                                                  saturating
=======  ===================  ====  ============  ==========================================

``ENGINE`` is 1 in ``demod`` (``ID`` reads 0x444D0001) and 2 in ``demod8``
(0x444D0002), and software takes the channel count from it. In ``demod`` the
addresses 0x028 and 0x02C are unmapped, as are 0x030 to 0x03C in both engines.
In ``demod8`` no sample is dropped for its tag, so ``BAD_TAG`` and
``BAD_TAG_COUNT`` stay 0. Both registers are still mapped, and writes to
``IRQ_EN[1]`` and ``CLEAR[24]`` are accepted and have no effect there.
``IRQ_EN[1]`` reads back what was written.

Unlisted bits read zero and are ignored on write. ``LOOP`` resets to ``KP_T`` 1,
``KI_T`` 11, ``KP_C`` 1, ``KI_C`` 10, ``MU_F`` 10 and ``MU_D`` 0 (0x000AA1B1), with
which the reference model locks 64-QAM from a cold start at 250 ppm, 3 kHz and
a 0.37-symbol timing offset, and ``DC_SHIFT`` resets to 12. ``DC_SHIFT``
goes to the front end, ``LOOP`` and ``QAM256`` to the core, ``GAIN`` to the front
end and ``ENABLE`` to both.

``STATUS`` is read from synchronized copies and can lag an event by up to four
pclk cycles. ``ACTIVE_CORE`` and ``ACTIVE_FE`` show each domain's copy of
``ENABLE``, and are clear while that domain is in reset or waits for its
configuration. ``ACTIVE_FE`` is also clear while the core is in reset.
``OVERFLOW`` and ``BAD_TAG`` are sticky. They and ``BAD_TAG_COUNT`` are cleared
through ``CLEAR``, by ``presetn`` and by ``fe_rst_n``. An event that meets a
clear of its own flag either stays set or is cleared (the order is free).

``irq`` is high while ``OVERFLOW & {N{IRQ_EN[0]}}`` or ``BAD_TAG & IRQ_EN[1]`` is
non-zero.

Channel enable
--------------

Setting ``ENABLE`` marks the channel's context invalid, so its next visit starts
from the initial context, and empties its ring. Samples of the channel that
arrive after the enable write is set up and before both ``ACTIVE_CORE`` and
``ACTIVE_FE`` read 1 may be kept or dropped. Those kept follow those dropped,
and the first one kept meets zero DC accumulators. Every sample that arrives
after both read 1 is kept, up to overflow. The first visit starts when the ring
holds 133 samples.

Clearing ``ENABLE`` ends the channel's visit, if one is running, after at most
one more symbol, and the front end stops writing its ring. Symbols already
computed are delivered. With ``sym_ready`` high, at most six symbols of the
channel in ``demod``, and eight in ``demod8``, follow the end of the write. A
later enable starts again from the initial context, whatever write-back or
prefetch of the old context was in progress.

Changes to ``GAIN`` or ``DC_SHIFT`` of a running channel take effect between two
samples, and changes to ``QAM256`` or ``LOOP`` at the start of the next visit.
Which sample or visit is free. This holds for the transfer that follows
``presetn`` too, so the symbols that a channel still delivers after that
transfer disables it keep the ``LOOP`` of their visit.

Acquisition
-----------

With the reset ``LOOP`` a 256-QAM channel acquires only from a level at or a
little above nominal, and only once the timing loop has pulled in before the
FFE adapts. Software acquires a channel from a cold start with a level step and
three ``LOOP`` writes: a hold in which the FFE is frozen (``MU_F`` 15) and the
timing loop pulls in, a release, and a track setting once lock shows. A
``KI_T`` change leaves the stored timing frequency in place, so the hold can use
a strong integrator. Visits of a channel are counted from its enable, and
software sees a visit's end in the symbols of its tag (64 a visit).

The procedures serve both engines. In ``demod8`` each loop takes effect one
symbol later (specification, section *Loop latency*), and the model's cold
starts lock a little less often there (run record *Cold starts at eight
channels*), so its 64-QAM lock threshold is 25 dB. That threshold costs
nothing in ``demod``, so software can use 25 dB for both.

Procedure A suits 256-QAM at offsets up to about 500 ppm, and procedure B
64-QAM at any offset and 256-QAM beyond 500 ppm.

=======  =========================================  ============================  ===============================
Step     Write                                      Procedure A                   Procedure B
=======  =========================================  ============================  ===============================
Enable   ``LOOP`` (hold), then ``CH_CFGn`` with     ``LOOP`` 0x000FA1B1           ``LOOP`` 0x000FA182
         GAIN, QAM256 and ENABLE                    (KP_T 1, KI_T 11)             (KP_T 2, KI_T 8)
Level    ``CH_CFGn`` with GAIN x sqrt(N / P)        after visit 39                after visit 39
Release  ``LOOP`` 0x0017A1C2 (KP_T 2, KI_T 12)      once visit 98 has been read   once visit 158 has been read
Track    ``LOOP`` 0x0005A1C2                        once the soft MER of the      as in A
                                                    last four visits reaches the
                                                    lock threshold
=======  =========================================  ============================  ===============================

P is the mean of ``sym_i^2 + sym_q^2`` over visits 8 to 39, and N the nominal
soft power, 174,080 for 256-QAM and 43,008 for 64-QAM (32^2 times the mean
power of the odd grid levels, 170 and 42). The soft MER is taken on the
channel's grid: each soft symbol divided by 32, each rail sliced to the nearest
odd level up to 15 (256-QAM) or 7 (64-QAM), and the power of the levels over
the power of the differences. An unlocked channel reads about 24 dB on the
256-QAM grid and 18 dB on the 64-QAM grid, so the lock thresholds are 27 dB and
24 dB (25 dB for ``demod8``, as above).

``LOOP`` is common to all channels, so the sequence is for bringing up one
channel, or several together. In the reference model, 32 cold starts at 3 kHz
lock as follows (run records, timing integrator that holds the frequency).

=========  =========  ================  ================  =================
Signal     Offset     A                 B                 Release 1.0, A
=========  =========  ================  ================  =================
256-QAM    250 ppm    28                24                28
256-QAM    500 ppm    16                23                6
256-QAM    1,000 ppm  0                 17                0
64-QAM     250 ppm    32                32                32
64-QAM     500 ppm    32                32                32
64-QAM     1,000 ppm  2                 32                0
=========  =========  ================  ================  =================

In release 1.0 a ``KI_T`` change scaled the stored frequency, so procedure B
does not work there.

In ``demod8`` the model locks 256-QAM in 24, 17 and 0 of 32 with A and 22, 23
and 15 with B at the three offsets, and 64-QAM with B in 32 of 32 at each
offset with the 25 dB threshold (run record *Cold starts at eight channels*).

Software that does not know the offset starts a 256-QAM channel with A. If
the soft MER has not reached the lock threshold once visit 271 has been read,
it restarts the channel with B. A 64-QAM channel uses B from the enable.

=======  ===================================================  ============================================
Step     Write                                                When
=======  ===================================================  ============================================
Disable  ``CH_CFGn`` with ENABLE 0                            no lock seen once visit 271 has been read
Hold     ``LOOP`` 0x000FA182                                  next
Enable   ``CH_CFGn`` with the starting GAIN, QAM256 and       next, then ``STATUS`` is polled until
         ENABLE                                               ``ACTIVE_CORE[n]`` and ``ACTIVE_FE[n]`` read 1
B        procedure B from the level step on                   visits counted from this enable
=======  ===================================================  ============================================

The enable write waits until both domains have taken the disable, so the
channel restarts from the initial context with an empty ring, as at a first
enable. The timing frequency that A had reached is lost with the context.
Visit 271 lies eight visits past the latest lock that A showed in the earlier
cold starts.

The model's 41,600-symbol cold starts at 3 kHz lock as follows, with A alone
and B alone run on the same signals (run record *Acquisition with a fallback
from procedure A to B*). For 64-QAM the procedure is B.

=========  =========  ====  ====  ========  ====  ====  ========
Signal     Offset     ``demod``             ``demod8``
---------  ---------  --------------------  --------------------
\          \          A     B     A then B  A     B     A then B
=========  =========  ====  ====  ========  ====  ====  ========
256-QAM    250 ppm    30    26    31        30    26    31
256-QAM    500 ppm    14    29    31        12    28    26
256-QAM    1,000 ppm  0     18    21        0     19    18
64-QAM     250 ppm          32                    32
64-QAM     500 ppm          32                    32
64-QAM     1,000 ppm        32                    31
=========  =========  ====  ====  ========  ====  ====  ========

A start that falls back sees lock after 27,968 symbols (5.2 ms) at the
earliest, against 10,496 for B from the enable. The counts of A and B alone
differ from the earlier ones by up to six starts, because these runs are longer
and carry other data.

Resets
------

Each reset is active low and must stay low for at least 200 ns with every clock
running. While a domain is in reset, and until it has taken its configuration
afterwards, its port takes nothing: samples are dropped, ``sym_valid`` is low,
and APB transfers get no answer (``pready`` low) until ``presetn`` has been
released. A transfer whose setup phase is sampled at the first rising pclk edge
after ``presetn`` rises counts as in progress at the release and ends with
``pslverr`` high. A transfer whose setup phase comes one cycle later is served
with one wait state, a configuration write included. A read of
``BAD_TAG_COUNT`` in ``demod`` still waits for the front end's answer.

===========  ======================================================================
Reset        Effect
===========  ======================================================================
core_rst_n   Pipeline, scheduler and output FIFO cleared; every context invalid;
             every ring emptied. ``sym_valid`` falls within three clk_core cycles.
fe_rst_n     Input conditioner, ``OVERFLOW``, ``BAD_TAG`` and ``BAD_TAG_COUNT``
             cleared; every ring emptied; every context invalid; the visit in
             progress ends, and a symbol whose samples were emptied is not
             delivered.
presetn      Registers to their reset values, so every channel is disabled; the
             front end and core then take that configuration. Flags and counts
             in the front end are cleared by the transfer.
===========  ======================================================================

After ``core_rst_n`` or ``fe_rst_n`` each channel restarts from its initial
context with an empty ring, so its symbols are those of the specification for
the samples that arrive after ``ACTIVE_CORE`` and ``ACTIVE_FE`` read 1 again.
