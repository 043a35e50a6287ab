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
