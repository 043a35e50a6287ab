Slot study for the eight-channel derivative
===========================================

At ``N_MULT = 16`` the engine serves eight channels with a symbol every three
core cycles, against six channels and four cycles at ``N_MULT = 12``. Before
writing the RTL we worked the new schedule unit by unit: what each unit does in
each cycle of the slot, what it adds, what it costs in cells and timing, the
budgets of the plan for this design, and the loop latencies. The figures at
16 in this record are estimates worked by hand from release 1.2's synthesis
and final layout; the synthesis and layout of the derivative replace them
(run record *The eight-channel derivative*).

Front of the pipeline
---------------------

At ``N_MULT = 16`` the scheduler starts a symbol every three cycles instead of
four, and the interpolator and derotator must give two T/2 samples in those
three cycles. We keep every stage number of the front as it is at
``N_MULT = 12``: the fraction steps in stage 0, the ring is read in cycles 1
to 3, y[2n] is registered for stage 8 and y[2n+1] for stage 10, the derotator
looks up the phase in stages 7 and 9, and W is written at the end of stage 11.
Only what would collide with the next symbol, which is now three stages behind
instead of four, is moved or duplicated. The stage vector itself is generated
as before (a shift register behind ``symbol_start``), with the slot length
taken from ``N_MULT``.

Front schedule
~~~~~~~~~~~~~~

Symbol n starts in its stage 0. At 16, symbol n + 1 is in its stage s when n is
in stage s + 3, so each row below repeats three stages later for the next
symbol.

=====  ==============================================  ===========================================
Stage  Interpolator                                    Derotator
=====  ==============================================  ===========================================
0      fraction steps twice by W, advances and mu
       registered, reads counted (1 to 3)
1-3    one ring read a cycle
3-5    read data on the capture bus, kept in data0,
       data1 and data2
3      advances and mu copied to the late registers
       (at 12 in stage 4)
4      even window, coefficients registered
5      Horner step 1 (even)
6      odd window, coefficients, step 2 (even)
7      step 3 (even), step 1 (odd), first Gardner      phase lookup for y[2n], theta steps by F
       half y[2n-1] y[2n-2] (at 12 in stage 6)
8      y[2n] on ``y``, step 2 (odd), second Gardner    y[2n] times cos and sin, registered
       half y[2n-1] y[2n]
9      step 3 (odd), Gardner error registered          z[2n] out, lookup for y[2n+1]
10     y[2n+1] on ``y``, ``acc`` updated               y[2n+1] times cos and sin
11     W written                                       z[2n+1] out
=====  ==============================================  ===========================================

In steady state each cycle of the slot holds the same work of different
symbols. The table gives it by cycle of the slot, with the stage of the symbol
that does it in parentheses (cycle 0 holds stages 0, 3, 6, 9 and so on).

=====  =========================  ===========================  =========================  =======================
Cycle  Ring and window            Horner step 1 / 2 / 3        Gardner and loop filter    Derotator
=====  =========================  ===========================  =========================  =======================
0      read 3 (3), fraction step  -- / even (6) / odd (9)      error registered (9)       lookup odd (9)
       (0), odd window (6)
1      read 1 (1), even window    odd (7) / -- / even (7)      first half (7), ``acc``    lookup even (7),
       (4)                                                     (10)                       rotate odd (10)
2      read 2 (2)                 even (5) / odd (8) / --      second half (8), W (11)    rotate even (8)
=====  =========================  ===========================  =========================  =======================

Each Horner multiplier, the Gardner multiplier and the derotator's four
multipliers work in two of the three cycles, and the ring port in up to three.

The scheduler counts ``phase`` from 0 to 2 and issues ``symbol_start`` when it
is 0. The next visit's first symbol starts 13 cycles after the last one (12 at
``N_MULT = 12``), for the carrier update described under "Loop latency". The
sections swap at the first new symbol's stages 0 (front), 6 (derotator) and 8
(back), as at 12.

Back of the pipeline
--------------------

At ``N_MULT = 16`` a symbol starts every three cycles, and the FFE, DFE and LMS
must do a symbol's work in three cycles with the same stage numbers as at 12
wherever they can. We keep the slicer in stage 15, so the FFE sum is complete
in stage 14 as before. The derotated samples arrive as at 12 (``z[2n]`` in
stage 9, ``z[2n+1]`` in stage 11), which leaves stages 10, 11 and 12 for the
products, and the slicer's one-cycle loop is untouched. Stage numbers below
count from the symbol's own start (stage 0), as the scheduler's stage vector
does; at 16 symbol n + m is in stage s when symbol n is in stage s + 3m.

Back schedule
~~~~~~~~~~~~~

===========  ==================================  ==================================================
Stage        ``N_MULT = 12`` (release 1.2)       ``N_MULT = 16``
===========  ==================================  ==================================================
9            FFE taps 9-11, DFE b2 b3            z[2n] enters the delay line
10           FFE taps 6-8, DFE b4 b5             FFE taps 8-11, DFE b2 b3 b4
11           FFE taps 3-5, DFE b6 b7             FFE taps 4-7, DFE b5 b6
12           FFE taps 0-2, DFE b8; b1 multiples  FFE taps 0-3, DFE b7 b8
13           last sum of the products            last sum; b1 multiples; history takes a(n-1)
14           FFE output less b2..b8 terms        unchanged
15           slicer (one-cycle b1 loop)          unchanged
16           soft symbol, phase error; FFE taps  soft symbol, phase error; FFE taps 8-11
             9-11, DFE b2 b3 updated             updated; error signs copied
17           carrier update; FFE taps 6-8, DFE   FFE taps 4-7, DFE b2 b3 b4 updated
             b4 b5 updated
18           FFE taps 3-5, DFE b6 b7 updated     FFE taps 0-3, DFE b5 b6 b7 updated; carrier
                                                 update
19           FFE taps 0-2, DFE b8 b1 updated     DFE b8 b1 updated
===========  ==================================  ==================================================

FFE
~~~

The 16 multipliers take four complex taps a cycle, oldest first: taps 8-11 in
stage 10, 4-7 in 11 and 0-3 in 12. Tap i needs ``z[2n+1-i]``, which sits at
``line[i-1]`` in stages 10 and 11 and at ``line[i]`` in stage 12, after
``z[2n+1]`` has entered. The 16 registered products of a cycle (eight a rail) start
the sum in stage 11 with the rounding constant and are added in stages 12 and 13,
so the sum is ready in stage 14 as at 12. Each cycle adds eight products and
the running sum on each rail, against six and the sum at 12. The delay line
keeps its 14 entries, of which 10 are context, and its two loads a symbol in
stages 9 and 11.

The odd multiples, products and sums need no exception: each register loads
from registers of the cycle before.

DFE
~~~

The slicer loop is the release's: the decision register feeds the b1 term
through the registered sign and one-hot index of a(n-1), an AND-OR choice of
a precomputed multiple, the inversion, a three-input add and the slicer, all
in stage 15 at the full period. The odd multiples of b1 are now registered
in stage 13, one of the two cycles of the slot that the slicer does not use,
and hold through stage 15 because the next symbol loads them in its stage 13,
which is this symbol's stage 16.

The seven later taps b2..b8 take three, two and two terms in stages 10, 11
and 12, so the DFE has three multiplier units (12 real 16 x 5 products)
against two at 12. The feedback sum is complete in stage 14 beside the FFE
sum.

History shift. At 12 the decision a(n-1) is made in symbol n - 1's stage 15,
which is symbol n's stage 11, and the history takes it in symbol n's stage 12,
after the products have read it. At 16 a(n-1) is made at the end of symbol
n's stage 12, its last product cycle, so a shift in stage 12 would take
a(n-2). We move the shift to stage 13, where the decision register holds
a(n-1) (it gets a(n) only at the end of stage 15). Symbol n - 1's shift then
falls at the end of symbol n's stage 10, so in stage 10 a(n-2) is still in
the decision register and the history is one step behind, while in stages 11
and 12 it holds a(n-2) onwards as at 12. The first symbol of a visit has no
symbol n - 1, and its history already holds a(n-2) in stage 10. Stage 10's
operand mux therefore takes ``{history[1], history[0], decision}`` when symbol
n - 1 exists (``stage[13]`` in stage 10, registered a cycle ahead from
``stage[12]``) and ``history[2:0]`` otherwise. This keeps the rule of 1.2 that
a symbol sees the same history whether or not symbol n - 1 was in the same
visit, and the context format (``decision`` = a(n), ``history`` = a(n-1)
onwards) is unchanged.

LMS
~~~

Each tap must be written after symbol n + 2 has read it and before symbol n +
3 does (latency 3, below). With reads in stages 10 to 12 and the error signs
registered at the end of stage 15, the FFE groups are written in stages 16
(taps 8-11), 17 (4-7) and 18 (0-3), four taps a cycle on four update units.
The DFE taps are written three, three and two a cycle in stages 17 (b2 b3 b4),
18 (b5 b6 b7) and 19 (b8 b1) on three update units. b1 cannot be written
before stage 19, because symbol n + 2 reads it for its multiples in symbol
n's stage 19, and the error signs of symbol n are overwritten by symbol n + 1
at the end of stage 18. The DFE updates therefore take a copy of the two error
signs made in stage 16.

The update operands are the samples and decisions that symbol n used. The
samples are picked from the delay line a cycle before each write, and the
line has moved on by then by ``z[2n+2]`` and ``z[2n+3]`` if symbol n + 1
exists (stages 12 and 14) and by ``z[2n+4]`` if n + 2 exists (stage 15):
taps 8-11 are at ``line[i + 2f1]`` in stage 15, taps 4-7 and 0-3 at
``line[i + 2f1 + f2]`` in stages 16 and 17, where f1 and f2 say whether
symbols n + 1 and n + 2 exist. The largest index is 13, within the 14
entries. The decision a(n-j) is at ``history[j - 1 + f1]`` in stages 17 to 19,
because symbol n + 1's shift in its stage 13 (symbol n's stage 16) has pushed
a(n). The carrier update moves from stage 17 to 18 (front schedule),
and the phase error, loaded in stage 16, holds until stage 19.

Hardware and cells
------------------

Front
~~~~~

* Interpolator: at 12 one multiplier per rail runs Horner steps 1 and 2 of an
  output in two cycles, so it is busy in all four cycles of a slot. At 16 the two
  outputs need six Horner products in three cycles, so step 2 gets its own
  multiplier (17 x 11 bits) and register on each rail, and the step-1 multiplier
  loses its operand and addend muxes. The odd output's advances and mu are
  copied one stage earlier, which needs one more 10-bit mu register, because
  the next symbol's fraction step overwrites the start registers in stage 3.
  The Gardner product, ring read counter, fraction step and loop filter are
  unchanged. Ring fill and read-data selection widen from 6 to 8 channels.
* Derotator: unchanged. It has one lookup and one rotation per cycle of
  capacity and uses two of every three cycles at 16 (two of four at 12).
* Scheduler: slot length 3, start gap 13, channel-sized state from 6 to 8
  (readiness, choice scan, flush and context-valid flags).

Release 1.2's per-unit counts come from a synthesis of its RTL with the core's
units kept as modules in place (run u12 below); the flat netlist gives 60,020
cells and this run 59,095.

===============  ============  ================  =================
Unit             1.2 (u12)     16, estimated     16, synthesized
===============  ============  ================  =================
Interpolator     8,946         10,300 to 10,700  pending
Derotator        4,326         4,326             pending
Scheduler        1,410         1,600             pending
Front, total     14,682        16,200 to 16,600  pending
===============  ============  ================  =================

The plan's total of 78,000 cells gives the interpolator, derotator, DFE and
LMS +5k to +10k together. The front's share of that estimate is about +1.5k to
+1.9k.

Back
~~~~

Cell figures at 12 come from a synthesis of the current sources (release
1.2's function) with the units kept apart (run u12b, 59,931 cells,
against 60,012 for release 1.2's flat synthesis). The LMS cells fall into the
FFE and DFE there, because the update logic is optimised together with the
tap registers it feeds. A 16 x 12 product register synthesized alone is 707
cells and 56 flops, a 16 x 5 one 285 cells and 42 flops (run m16).

============================  =========  =============================================  ===========
Unit                          At 12      Added at 16                                    Estimate
============================  =========  =============================================  ===========
FFE with its LMS updates      20,143     4 multipliers (2,830), 112 product flops,      +3,500
                                         two more product rows a rail (340), one more
                                         update unit (250), 24 sample flops; one tap
                                         group gate fewer
DFE with its LMS updates      10,199     4 multipliers (1,140), 84 product flops, two   +1,800
                                         more feedback rows a rail (290), one more
                                         update unit (150), stage 10's history choice,
                                         2 error sign flops; one tap gate fewer
LMS (phase detector, filter)  864        none                                           0
Shadow context                4,715      none                                           0
Total                         35,921                                                    +5,300
============================  =========  =============================================  ===========

The plan allows 78,000 cells and gives the FFE 5,600 of the increase and the
interpolator, derotator, DFE and LMS 5,000 to 10,000 together. The back units
stay within their share by this estimate, which the synthesis of the RTL will
replace.

The tap registers, the delay line and the history keep their widths (800 tap,
336 line and 90 history bits). The clock gates of release 1.2 stay, with each
bank's load condition as enable: three FFE tap groups of four (back swap or the
group's write in stage 16, 17 or 18), three DFE tap groups of three, three and
two (back swap or the group's write in stage 17, 18 or 19), the delay line
(back swap or stage 9 or 11), the odd multiples (stage 13) and the history
(back swap or stage 13). That is 9 gates in FFE and DFE against 11 at 12.

Critical paths
--------------

Front
~~~~~

Slack at the slow corner with scan flops, 5% OCV and 0.219 ns of setup
uncertainty, on release 1.2's final layout (run p12, propagated clocks,
extracted wires). The estimate at 16 takes the same path where its logic is
unchanged.

==========================================  ==========  =====================================
Path (endpoint)                             1.2 slack   At 16
==========================================  ==========  =====================================
y to derotator product (``q_sin``)          +0.292      unchanged, the front's worst
Horner step 1/2 (``horner``), from the      +0.404      mux removed from step 1, step 2 on its
step select ``first_step``                              own multiplier: about +0.8 to +1.0
Gardner product (``gardner_early_q``)       +0.430      unchanged
y to ``y_odd``                              +0.469      unchanged
even window to ``c3_reg``                   +0.478      select from ``adv_even_late``: same
carrier update into ``freq``                +0.509      unchanged (lms drives it)
Gardner error (``error_s_reg``)             +0.724      unchanged
step 3 to ``y_i``                           +0.773      unchanged
fraction step (``frac``), from the swap     +0.950      unchanged
advance count (``reads_left``)              +1.029      unchanged
loop integrator (``acc``)                   +1.030      unchanged
timing step W (``step``)                    +1.488      unchanged
ring read enable                            +2.724      unchanged
==========================================  ==========  =====================================

The interpolator's two samples in three cycles cost no new long path: every
stage does the same one-cycle work as at 12, and step 2's own multiplier
shortens the Horner path. The timing loop keeps one adder stage per cycle
(error in stage 9, integrator in 10, W in 11), so its paths are those of 1.2.

Back
~~~~

Release 1.2's paths below were measured on its final layout
(func mode, slow corner, extracted wires, scan flops,
5% OCV, 0.219 ns setup uncertainty at 7.272 ns), by a report of the worst
path into each register group (run p12). Data is the path from
the launching clock pin.

=============================  ===========  =======  ==============================================
Path                           1.2 data ns  1.2 ns   At 16
=============================  ===========  =======  ==============================================
DFE loop, last_select to       6.01         +0.703   same logic, same slack expected
last_select
DFE loop, to decision          5.82         +0.812   same
b1 odd multiples               6.01         +0.581   same logic, now in stage 13
FFE products (mux, multiply)   6.23         +0.345   3:1 mux on 4 units instead of 4:1 on 3:
                                                     about the same, the cycle select fans out
                                                     to a third more bits
FFE sum into acc               6.33         +0.334   9 operands a rail instead of 7, the same
                                                     four carry-save levels: about +0.2 if the
                                                     tree is rebuilt, the tightest path at 16
DFE products                   6.32         +0.331   stage 10's two-way history choice adds a
                                                     mux level: about +0.15
DFE feedback sum               6.16         +0.523   6 products a rail instead of 4: about +0.3
FFE output less feedback       6.00         +0.633   unchanged
FFE tap update (LMS)           6.20         +0.371   4 units on the error signs: about +0.3
DFE tap update (LMS)           6.06         +0.511   history choice by f1 as before: about +0.5
Phase error                    6.23         +0.467   unchanged
=============================  ===========  =======  ==============================================

None of these paths is expected to need an exception at 16. The FFE sum is
the one to watch, and the synthesis of the RTL at 16 will confirm or correct
these figures.

Budgets
-------

=========================================  =====================  =====================
Figure                                     N_MULT = 12            N_MULT = 16
=========================================  =====================  =====================
Symbol slot                                4 cycles               3 cycles
Start gap, last symbol to first            12 cycles              13 cycles
Dead cycles per visit (limit 12)           8                      10
Visit                                      64 x 4 + 8 = 264       64 x 3 + 10 = 202
Rotation                                   6 x 264 = 1,584,       8 x 202 = 1,616,
                                           11.52 us               11.75 us
Rate per channel (5.361 required)          5.556 Msym/s (+3.6%)   5.446 Msym/s (+1.6%)
Rate at 12 dead cycles                     5.473 (+2.1%)          5.393 (+0.6%)
Ring need at +1,000 ppm, of 256            133 + 102.9 = 235.9    133 + 110.4 = 243.4
Ring need at 12 dead cycles                237.6                  244.5
Front-end load at +1,000 ppm               64.4 Msps, 62.9%       85.9 Msps, 83.8%
Context words per channel (available)      13 taps + 9 state      13 taps + 9 state
                                           of 16 (42)             of 16 (32)
=========================================  =====================  =====================

At -1,000 ppm a visit consumes at most 129 samples (timing step clamp 0.24%),
so the ready rule of 133 samples holds unchanged. The engine is 1.5% faster
than a channel at +1,000 ppm (5.446 against 5.366 Msym/s).

Loop latency
------------

Symbol n + m starts at n's stage 3m at 16 (4m at 12).

* Timing loop. W of symbol n is written at the end of its stage 11. Symbol
  n + 3 steps its fraction at n's stage 9 and so takes W of n - 1, which was
  written at n's stage 8. Symbol n + 4 starts at n's stage 12 and takes W of n.
  Latency 4 (3 at 12, where n + 3 starts at stage 12). A latency of 3 needs W by
  the end of stage 8, but y[2n] is registered only for stage 8.
* Carrier loop. The derotator looks up the phase in stages 7 and 9 of each
  symbol, so at 16 it looks up in stages 7, 9, 10, 12, 13, 15, 16, 18, 19 of n
  for n to n + 4. An update must land at the end of a stage after an odd lookup
  and before the next even one: 9, 12, 15, 18 and so on. The slicer decides in
  stage 15 and the loop filter needs stages 16 and 17, so the first such stage is
  18, the edge after n + 3's odd lookup, and n + 4 is the first symbol turned.
  Latency 4 (3 at 12, update at 17). Stage 17 at 16 would fall between n + 3's
  lookups in stages 16 and 18.
* Tap loop: 3 (3 at 12: 2), below.

Tap loop
~~~~~~~~

The latency L is the smallest whole number of slots from the read of a tap
group to the first read that can see its update. A group read in stage r is
updated from the error of stage 15, written at the earliest at the end of
stage 16 and seen from stage 17. The group read first (FFE taps 8-11 at 16,
taps 9-11 at 12) sets the figure:

===================================  =================  =================
Figure                               ``N_MULT = 12``    ``N_MULT = 16``
===================================  =================  =================
First FFE group read                 stage 9            stage 10
Its update seen from                 stage 17           stage 17
Read to update, cycles               8                  7
Two slots                            8                  6
Tap loop latency L                   2                  3
Last DFE update seen from            stage 20           stage 20
Back swap after the last symbol      its stage 20       its stage 21
===================================  =================  =================

At 16 the update of the first group comes one cycle after symbol n + 2's read
in stage 16, so the latency is 3 symbols, as the design review's finding D1
states. Latency 2 would need the slicer and the error register in stage 14,
which takes out the register between the FFE sum and the slicer. With L = 3
every write lands after symbol n + 2's read and before n + 3's, as the window
check of each group shows: FFE taps 8-11 (reads 16 and 19, write 16), 4-7 (17
and 20, write 17), 0-3 (18 and 21, write 18), DFE b2-b4 (16 and 19, write
17), b5 b6 (17 and 20, write 18), b7 b8 (18 and 21, writes 18 and 19), b1
multiples (19 and 22, write 19).

The last update of a visit's last symbol lands at the end of its stage 19.
The front schedule puts the back swap in that symbol's stage 21 at 16
(gap 13) and 20 at 12 (gap 12), so both configurations have a cycle or more
in hand, and the gap is set by the carrier update, not by the taps.

Front-end reset and the read-fault window
-----------------------------------------

A symbol that meets the front-end reset, or finds its ring short, in one of its
reads is taken out in stage 5, before stage 6. At 12 the fault window covers
cycles 1 to 4 after the symbol start, where only 1 to 3 can hold a read. At 16
cycle 4 is the first read of symbol n + 1. We narrow the window at 16 to the
symbol's own cycles 1 to 3, so a reset seen in n + 1's first read takes out
n + 1 and every later symbol of the visit, and symbol n, whose samples were
all read before the core saw the reset, is delivered. The words it read were
written before the reset, and the front end writes nothing until both sides
are out of reset, so they are valid. The specification must state this for
16.

Ring reads
----------

Each symbol advances the window by 1 to 3 samples: two fraction steps of
65,536 + W with ``|W| <= 160`` move it by (131,072 - 320) / 65,536 = 1.995 to
(131,071 + 65,536 + 320) / 65,536 = 3.005 samples, that is 1, 2 or 3. The reads
of symbol n are issued in cycles 1 to 3 after its start, one a cycle, and those
of n + 1 in cycles 4 to 6, so the read port is used in every cycle when every
symbol reads three, and two symbols never read in the same cycle. The start of a
symbol takes precedence in the read counter, and by then the previous symbol's
count is always zero. Read data arrive on the capture bus two cycles after the
read and are kept until stage 6 of the symbol, when the next symbol's captures
begin.

Context words per channel
-------------------------

The context fields are the same at 16: 800 tap bits in 13 words of the taps
SRAM, and the delay line (10 samples), the decisions (8) and the front's
fields in 9 state words. With eight channels at ``16 * channel + k`` the
contexts use words 0 to 127 of each 256-word SRAM, 32 words a channel
available and 13 used. The shadow context chain is unchanged.

What was run
------------

* u12: synthesis of release 1.2's RTL (the copy built for release 1.2) with
  sched, interp, derot, ffe, dfe, lms and ctx_shadow kept in place, slow
  corner, 2 threads: 59,095 cells.
* p12: per-unit worst setup paths on release 1.2's final layout with its
  extracted wires, slow corner, functional mode.
* Not run yet: synthesis of the RTL at 16, the model comparison at 16, the
  ring-fill simulation of the scheduler model at eight channels.
* u12b: the same sources synthesized with the FFE, DFE, LMS and shadow
  context kept apart, 59,931 cells.
* m16: a 16 x 12 and a 16 x 5 product register synthesized alone (707 cells
  and 56 flops, 285 cells and 42 flops).

Total
-----

Adding the estimates by unit to release 1.2's 60,012 cells gives about 67,500
cells for the core and the eight-channel front end, rings and registers (front
+1,500 to +1,900, back +5,300, input conditioner, crossings and registers about
+1,000), below the plan's 78,000. A smaller netlist gives a smaller core at 53%
utilization, so the ring column, not the logic, can set the die height
(design review D3); the floorplan is sized with that in mind.

