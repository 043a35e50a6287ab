Bench and mutants at eight channels
===================================

The testbench drives both engines from one file. With ``DEMOD8`` defined it
instantiates ``demod8`` and reads the model's eight-channel cases
(*Cold starts at eight channels*), and otherwise ``demod`` with the
six-channel cases as before. The twelve runs are the same in both: the
workload with every channel at full rate, four channels from empty rings,
idle, each reset alone in mid-traffic with an access in the first cycle after
it ends, the reset sweep at the specified 200 ns from a random start and in
each cycle of a configuration transfer, gain, stall, errors, starve and
starve with a disable.

Runs
----

=====================================================  ==========================================
Command                                                Result
=====================================================  ==========================================
``tb/run.sh``                                          12 of 12 pass, 5.5561 Msym/s a channel,
                                                       at most 8 dead cycles (13 gaps measured)
``tb/run.sh --demod8``                                 12 of 12 pass, 5.4461 Msym/s a channel,
                                                       at most 10 dead cycles (22 gaps measured)
sign-off's design, bench, coverage and mutants on      lines 98.9%, branches 95.6%, mutants 28 of
``demod`` (``--only``, this commit's sources)          30 and 16 of 20
the same on ``demod8``                                 lines 98.0%, branches 94.3%, mutants 28 of
                                                       30 and 16 of 20
=====================================================  ==========================================

What changed for eight channels
-------------------------------

Channel masks, the STATUS and CLEAR fields and the configuration words follow
the channel count. At eight channels every tag is a channel, so the tag 6 and
7 checks stay in the six-channel build. The ``errors`` run at eight channels
uses the model's ``tag7`` case: all 320 symbols of channel 7 are compared, and
BAD_TAG_COUNT reads 0 with no wait state (also right after ``fe_rst_n``),
BAD_TAG stays 0, ``irq`` stays low with IRQ_EN[1] set, and a write to
CLEAR[24] is taken, as the interface document says for ``demod8``.

The at-speed check of the clk_fe capture pulses sent tag 7 and expected
BAD_TAG_COUNT = 2, which has no meaning at eight channels (design review D2).
Both builds now also run a check that needs no bad tag: a ring is fed 130
samples and a capture pattern runs with the channel's next sample held at the
pins. Two pulses write that sample twice, so the ring holds 132, one short of
the 133 that make a channel ready. The channel must not start a visit then,
must start one when one more sample arrives, and that visit must match the
model. With the clk_fe OCC forced to one or three pulses (``tb/run.sh --bad
fe_pulses_1`` or ``fe_pulses_3``) the ``idle`` run fails in both builds, and
with the last channel's samples dropped (``--bad tag_last``) the derivative's
``errors`` run fails.

Two runs changed in both builds. The ``starve`` runs held back pressure too
late, so the visit had passed its half-way point before the rings were filled
and the run never reached the half-way choice that it describes; it now shows
the choice of channel 3 and the re-choice of channel 2. The workload measured
a gap after a stream had ended, when the leftover samples of that channel can
win the half-way choice and the next visit is exempt from the dead-cycle
bound (66 dead cycles on the last visit at eight channels); gaps are now
measured only while every stream runs.

Mutant survivors
----------------

Release 1.2's draw left six survivors (run record *Release run r12*), and the
same six survive both draws here (numbered 21, 26, 92, 105, 108 and 109 on
``demod``, 21, 28, 92, 103, 108 and 109 on ``demod8``). We rebuilt each mutant
and ran every run with a copy of the bench that traces each symbol transfer and
APB response. Every trace equals the unmutated one except for mutant 21. No
test kills them, for these reasons:

===========================  ============================================================
Mutant                       Why no output can differ, or no test from the specification
===========================  ============================================================
21, core root gate wake      The same symbols leave in the same order with the same APB
stuck at 1                   responses; only the timing after an idle spell moves, in 6 of
                             12 runs. A visit that starts from an idle engine has no
                             dead-cycle bound, so the specification allows both timings.
                             What changes is idle power, which the idle power script
                             measures.
26 / 28, visit cut also in   No symbol starts in the cycles between, so the symbols are
the slot's second cycle      unchanged. After a cut the next channel can start three
                             cycles earlier, and a visit after a cut is exempt from the
                             dead-cycle bound.
92, re-choice guard          The extra cases arise only in a visit's first cycle with
dropped                      ``next_valid`` low, and ``next`` is written again before any
                             use that needs it.
105 / 103, ``ctx_en`` not    Nothing loads the flag during reset, so both context SRAMs may
reset                        read word 0 until the next context operation. The read-valid
                             pipeline and the write enable are reset and every context is
                             invalid after reset, so those reads reach nothing.
108, ``writeback_pending``   The flop follows its next state during reset, and the first
not reset                    clock of the reset clears it. Resets last at least 200 ns
                             with the clocks running (27 clk_core cycles).
109, ``phase`` not reset     ``phase`` is read only with ``visit_active``, which is reset
                             and rises only at a visit start, where ``phase`` loads 0.
===========================  ============================================================

Mutant 21 does change the time at which symbols leave, so "no output can
differ" does not hold for it; the argument there is that the specification
does not fix that time. The others change no output in any run.

Bank loads at eight channels
----------------------------

The bank load counters of ``tests/power/bank_loads.sv`` decoded release 1.2's
stage numbers. They now take them from ``N_MULT`` as ``ffe.sv`` and ``dfe.sv``
do: at eight channels the FFE products are in use in stages 10 to 12, and the
DFE odd multiples and decision history load in stage 13. A group of taps is
``N_MULT/4`` FFE taps or ``N_MULT/4 - 1`` DFE taps, and the DC accumulators are
48 bits a channel. At six channels the counts are the same as with the old
decode.

``scripts/bank_loads.sh --demod8 . build/power/bank_loads8`` runs the workload
at eight channels on the RTL, 8,525 core cycles and 6,348 front-end cycles:

==========================  =====  ==========  =============================
Bank                        Bits   Clock       Loads in (workload cycles)
==========================  =====  ==========  =============================
Shadow taps                   832  core        9.5%
Shadow state                  576  core        7.7 to 8.0% by section
FFE taps                      480  core        72.4%, 24.4% per group
FFE delay line                336  core        48.4%
FFE products                  336  core        every cycle, used in 72.1%
DFE taps                      320  core        72.4%, 24.4% per group
DFE odd multiples             320  core        24.0%
DC accumulators               384  front end   78.1%, 9.8% a channel
Output FIFO entries           184  core, free  23.9%
DFE products                  168  core        every cycle
Interpolator window            96  core        48.4%
DFE decision history           90  core        24.4%
FFE update samples             72  core        every cycle
==========================  =====  ==========  =============================

The old decode gave the same counts at eight channels except for the FFE
products in use, 72.4% (stages 9 to 12), because each stage bit is set once a
symbol in either schedule. The loads are a larger share than at six channels
since a symbol takes three core cycles instead of four.

Not checked
-----------

At eight channels the count-wait states of ``apb_regs`` cannot be reached,
because the derivative has no tag monitor to wait for, and stay uncovered.
The workload bench caps each channel at 200 samples ahead of its own use, so
one channel can stall a sample behind the others and lose every tie (channel
3 at eight channels); throughput and the rate figure are unaffected, and the
power workload is fed the same way in both builds. The bank load counters are
under Bank loads at eight channels.

Testbench at any core period
----------------------------

The speed grade ``demod8_150`` runs the eight-channel RTL with clk_core at
6.667 ns. In a clean clone of commit 6964301 with the speed grade's
configuration and design file added, ``signoff run signoff/demod8_150.toml
--only design,bench -j 3`` (the clone's ``build/b150``) passed 17 of 18 items,
and the ``errors`` run failed. Two parts of the bench had been sized for
7.272 ns, and the dead cycles a visit were printed but gave no figure.

The ``errors`` run floods a second channel, one sample a clk_fe cycle, and
expects its OVERFLOW flag. Once the checked channel's stream is over, the core
visits the flooded channel alone and reads 128 samples in a visit of about 202
cycles. That is 87 Msample/s at 7.272 ns but 95 Msample/s at 6.667 ns, against
102.4 Msample/s arriving, so the 700 samples of the flood never filled the ring
at 6.667 ns::

    BENCH ERROR at 30416.600 ns: STATUS 00008484 after the flood of channel 2: OVERFLOW 00000000
    BENCH ERROR at 30736.600 ns: irq low with OVERFLOW and IRQ_EN[0] set
    BENCH ERROR at 31436.600 ns: STATUS 00008080: CLEAR of other channels touched OVERFLOW

A longer flood would only move the limit, because below about 6.2 ns the core
drains a lone channel faster than the front-end port can fill it. The flood is
now two rings and one visit (640 samples). The first 256 arrive while the core
reads the ring, as before. For the other 384, ``sym_ready`` is held low, so the
core stops once its output FIFO holds six symbols and reads no ring. The ring
then overflows at any core period, since only the samples of the symbols
already in flight can leave it. ``sym_ready`` goes high again after the STATUS
read, and the rest of the run is unchanged.

The reset sweep stepped a fixed 7.3 ns over 24 points from the end of the
enabling CH_CFG write. At 6.667 ns those points span 26 core cycles, so two
cycles of the transfer got no reset. The sweep also began one pclk cycle after
the edge that flips the update toggles, by which time the core has often taken
the update on its third clk_core edge (14.5 to 21.8 ns after the toggle at
7.272 ns). The sweep now starts at the pclk edge that raises ``pready`` on the
write, which is the edge that flips the toggles. The transfer lasts at most
four edges of the slower of clk_core and clk_fe (each side takes the update on
its third edge and sets ACTIVE on its fourth) and three pclk edges more for the
acknowledges and the status, 4 x 9.765 + 3 x 20 = 99.1 ns. The sweep covers
twice that, so that resets also fall once both sides hold the channel enabled
with an empty ring, and reaches about as far as the fixed sweep did. Each reset
gets one point in every clk_core cycle of the span, at a random place between
10% and 90% of the cycle. The bench counts the clk_core edges from the write's
pclk edge to each reset, prints the cycles that each reset reached, and fails
on a reset outside the span or on a cycle that no reset reached::

    reset sweep: transfer at most 99.1 ns, clk_core cycles 0 to 29 from the write's pclk edge
    reset sweep core_rst_n: cycles 0..29 reached
    reset sweep fe_rst_n: cycles 0..29 reached
    reset sweep presetn: cycles 0..29 reached, 4 enabling writes cut

Because the sweep starts one pclk cycle earlier, the first presetn points fall
in the write's access phase. Such a write is in progress at the release, so it
must end with ``pslverr`` high and no effect (*Aedicule-DEMOD interface*,
section "APB3 transfers"). The bench expects ``pslverr`` exactly for the points
before the access cycle ends, and the read-back after the reset checks that the
write had no effect.

The workload now prints ``FIGURE dead_cycles N``, the worst dead cycles before
a measured visit, which sign-off reports as ``bench_dead_cycles``. The bench's
own bound stays at the interface's 12 dead cycles, so that a goal of the speed
grade's configuration can hold the figure at 10. ``tb/run.sh`` takes ``--period NS``, and without it
reads clk_core's period from ``design.json``, or ``design8.json`` with
``--demod8``.

The other waits and bounds of the bench were checked and kept. Stops, capture
patterns and random reset points in mid-traffic are given in core cycles
already. Time-outs in ns (40 us without a symbol, for example) are upper bounds
that only loosen as the core gets faster. Quiet windows and register and status
waits follow pclk and clk_fe, and the input rates of 10.72 and 50 Msample/s are
the channelizer's. The LOOP change sweep in the ``gain`` run steps whole pclk
cycles from a symbol's clk_core edge and must see writes taken from visit 1 and
from visit 2. It sees 6 and 11 at both periods on ``demod8`` (9 and 8 on
``demod``), but it is not derived from the period and may need more steps at a
much shorter one.

Each run below was made on this change's sources with ``--only design,bench
-j 6`` and ``--out`` set to the folder named.

=========================================  ==========================  ==================================
Command                                    Folder                      Result
=========================================  ==========================  ==================================
``signoff run signoff/demod8_150.toml``    ``build/t1_150``            design 14 of 14, bench 18 of 18
``signoff run signoff/demod8.toml``        ``build/t1_bench_demod8``   design 14 of 14, bench 18 of 18
``signoff run signoff/demod.toml``         ``build/t1_bench_demod``    design 14 of 14, bench 18 of 18
=========================================  ==========================  ==================================

============  ========  ============  ============  ==========  =============  ==========  ===============
Level         clk_core  Rate a        Dead cycles   Gaps        Sweep cycles   presetn     Flood symbols
                        channel       (worst)       measured    a reset        writes cut  left unchecked
============  ========  ============  ============  ==========  =============  ==========  ===============
demod         7.272 ns  5.5561        8             13          0 to 27        3           37
demod8        7.272 ns  5.4461        10            22          0 to 27        3           63
demod8_150    6.667 ns  5.9403        10            24          0 to 29        4           64
============  ========  ============  ============  ==========  =============  ==========  ===============

Rates are in Msym/s, as ``bench_channel_msym_per_s`` of the three sign-off
runs. At 6.667 ns, 5.9403 Msym/s is 64 symbols in eight visits of 192 + 10
cycles, so every visit of the measured rotations followed after 10 dead cycles
and the workload's feed (8 x 11.9 = 95 of the port's 102.4 Msample/s) did not
hold the engine back. The
bench's RTL simulation took 6.5 s (``demod8_150``), 7.4 s (``demod8``) and
10.4 s (``demod``) of the 40 s that sign-off allows, against 7.7 s for
``demod8`` with the earlier bench (the clone's ``build/b8``, ``-j 3``).

Bad inputs
~~~~~~~~~~

The bad inputs of ``tb/run.sh`` still fail, each run with ``TB_OUT`` under
``build/t1_bad``:

========================  =============================  =============================  ===============================
``--bad``                 ``demod``                      ``demod8``                     ``demod8 --period 6.667``
========================  =============================  =============================  ===============================
``fe_pulses_1``           ``idle`` fails                 ``idle`` fails                 ``idle`` fails
``fe_pulses_3``           ``idle`` fails                 ``idle`` fails                 ``idle`` fails
``tag_last``              ``workload``, ``gain``,        ``workload``, ``errors``,      ``workload``, ``errors``,
                          ``errors``, ``starve``,        ``starve``,                    ``starve``,
                          ``starve_disable`` fail        ``starve_disable`` fail        ``starve_disable`` fail
========================  =============================  =============================  ===============================

The new checks were seen to fail on copies of the bench, each with one change,
in ``build/t1_scratch``, on ``demod8`` at 6.667 ns:

================================================  =============================================================
Copy                                              Result
================================================  =============================================================
sweep point n placed in cycle 2n                  ``reset_sweep`` BENCH FAIL. With ``+max_errors=200`` each
                                                  reset reports "cycles 1, 3, 5, ..., 29 of 0 to 29 not
                                                  reached", and the points past cycle 29 fail as outside
sweep at a fixed 7.3 ns step from the pclk edge   BENCH FAIL, cycles 3, 20 and 29 of core_rst_n, 4, 13 and 21
                                                  of fe_rst_n, and 5, 13, 19 and 27 of presetn not reached
flood of 256 samples, one ring                    ``errors`` BENCH FAIL, STATUS 00008484 after the flood
flood of 640 with ``sym_ready`` left high         ``errors`` BENCH FAIL, STATUS 00008484 after the flood
================================================  =============================================================

``tb/run.sh --period 6,667`` stops with "BENCH FAIL: period 6,667 is not a
number of ns", and a design file without clk_core with "BENCH FAIL: no clk_core
period in design8.json".

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The earlier bench ran in a clean clone of commit 6964301 (``signoff run
signoff/demod.toml --only coverage,mutants -j 6``, the same for ``demod8``, in
the clone's ``build/m6`` and ``build/m8``), and this change's bench in
``build/t1_mut6``, ``build/t1_mut8`` and ``build/t1_mut150``:

============  =======  ==========  ==========  =============  ===============
Level         Bench    Lines       Branches    Mutants, all   Mutants, control
============  =======  ==========  ==========  =============  ===============
demod         earlier  98.854%     95.643%     28 of 30       16 of 20
demod         this     98.854%     95.643%     28 of 30       16 of 20
demod8        earlier  97.953%     94.255%     28 of 30       16 of 20
demod8        this     97.953%     94.255%     28 of 30       16 of 20
demod8_150    this     97.953%     94.255%     28 of 30       16 of 20
============  =======  ==========  ==========  =============  ===============

On both levels every mutant has the same verdict as with the earlier bench, the
six survivors are those of section Mutant survivors, and the lists of uncovered
lines and branches are equal. ``demod8_150`` draws the same mutants as
``demod8`` and gives each the same verdict. The earlier bench fails its
``errors`` run at 6.667 ns, so that level has no row before.

Not run: gate-level simulation, which needs the speed grade's netlists, and the
bench at core periods other than 7.272 and 6.667 ns.
