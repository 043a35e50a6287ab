Bench, coverage and mutants
===========================

The self-checking bench has twelve runs, written from the interface and the
specification. The workload run sends all six channels with rings that never
run dry and checks every symbol against the reference model. In run m2 (commit
7f79539 with the LOOP sweep below) every run passes in sign-off's bench check,
in 19 s together.

=====================================  =========
Figure (workload run, clk_core 7.272)  Value
=====================================  =========
Rate per channel                       5.5561 Msym/s (required 5.361)
Worst dead cycles in a visit           8 (limit 12)
=====================================  =========

First mutant runs
-----------------

The first mutant run (sign-off's draw) caught 24 of 30 mutants over all modules,
under the 85% bar. The survivors were read one by one and the bench was extended
where a survivor changed behaviour that the documents define at the ports:

* the APB monitor fails on ``pready`` outside an access phase, which catches a
  corrupted return to idle after a count read;
* the starve runs give channel 1 a full-range gain, and freeze a visit with
  back-pressure while the rings are filled to exact levels, so the half-way
  choice and its tie order are checked;
* a new part of the ``apb_reset`` run holds ``presetn`` low for 8 us with no
  update in flight, so a configuration that is applied again shows;
* the ``idle`` run ends with a capture pattern on each OCC: two clk_core pulses
  must take exactly two symbols from a full FIFO, and two clk_fe pulses must
  count exactly two tag-7 samples;
* the ``errors`` run sends samples to disabled channels, which must not set
  ``OVERFLOW``, and ``idle`` checks that writes with no update in flight take no
  wait state.

After these changes 28 of 30 were caught over all modules and 17 of 20 in
control logic, the figures of the whole sign-off run f3. Five mutants survived
there, and run m2 below answers them.

LOOP written at a visit start
-----------------------------

Control mutant 109 inverts the start window as the condition that latches
``MU_D`` for the next visit. The other ``LOOP`` fields are still latched in the
cycle of the visit start, but ``MU_D`` is then taken in the cycles after it. The
interface lets a ``LOOP`` change take effect at the start of the next visit,
leaving free which start a write meets (section *Channel enable*), and each
domain takes the whole configuration at once (section *APB3 transfers*). A visit
must therefore use one ``LOOP`` value from its first symbol to its last. With
the mutant, a write that reaches the core just after a visit start gives that
visit the old gains and ``MU_F`` with the new ``MU_D``. No run changed ``LOOP``
while a channel ran, so the mutant survived f3.

The ``gain`` run now ends with a ``LOOP`` sweep on a new case, ``loop``
(channel 4, 256-QAM, 420 samples, three full visits), which
``model/gen_cases.py`` writes from the reference model. Besides the usual
stream it holds the channel's streams when a second value (0x003992C5 after
0x000783B3, every field changed) applies from the start of visit 1 and from the
start of visit 2. The channel is enabled 17 times from its initial context:

* the first write is made after 16 symbols of visit 0 have left, well inside
  the visit, and must apply from visit 1;
* the other 16 writes start at the clk_core edge on which the 56th symbol of
  visit 0 leaves and then wait 0 to 15 pclk cycles, so they cross the start of
  visit 1 one pclk cycle at a time.

Every symbol is compared with the streams still possible. The run fails on a
symbol that matches neither, and when the sweep does not see both outcomes,
which would mean that no write came near the visit start. On the RTL, writes 1
to 8 were taken from visit 1 and writes 9 to 16 from visit 2. With the mutant
built by hand in a scratch copy of the RTL, writes 9 and 10 fail. A scratch copy
of the bench that probes the scheduler showed them reaching the core 2 and 5
cycles after the start of visit 1:

.. code-block:: text

   LOOP write 8: taken from visit 1
   BENCH ERROR at 150642.151 ns: channel 4 symbol 73 at core cycle 20716: i 210 q -105 matches no stream with the new LOOP from a visit start (from visit 1: i 210 q -103, from visit 2: i 212 q -105, still possible 01)
   LOOP write 9: matches neither stream

The ``gain`` run now simulates 245 us instead of 35 us, about 0.3 s in
Verilator, and the model check of the cases (``gen_cases.py --check``) covers
the two new streams.

The ``gain`` run then ends with the ``gear`` case, a 256-QAM cold start with
``LOOP`` written at two visit starts, checked bit for bit and for lock against
the sent symbols (*256-QAM cold start with a gear shift of LOOP*, section
"Bench check"), and simulates 459 us in all.

Run m2
------

Run m2 is ``signoff run --only lock,design,bench,coverage,mutants`` on commit
7f79539 with the bench and cases of this record. The RTL and the draw are those
of f3.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 20 s
   PASS  mutants      2 of 2 items passed, 152 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

=========================  ==============  ==============
Figure                     f3              m2
=========================  ==============  ==============
Mutants caught, all        28 of 30 (93%)  28 of 30 (93%)
Mutants caught, control    17 of 20 (85%)  18 of 20 (90%)
Line coverage              98.8%           98.8%
Branch coverage            95.6%           95.6%
=========================  ==============  ==============

Mutant 109 is caught by the ``gain`` run. Four survive. We built each by hand
in a scratch copy of the RTL and compared the port traces of all twelve runs
(every symbol transfer with its clk_core cycle, every APB response) with those
of the unchanged RTL.

======  ===============================================  ==========================================
Mutant  Change                                           Port traces against the RTL
======  ===============================================  ==========================================
21      core root gate, busy wake stuck at 1             same symbols, first visit after idle moved
26      visit cut also in the second cycle of a slot     identical, next visit earlier after a cut
92      re-choice of the next channel without its guard  identical
107     context SRAM enable not reset                    identical
======  ===============================================  ==========================================

**21, root gate enable.** The core's root gate stays open whenever the output
FIFO does not stall, so the core clock keeps running while the engine is idle.
The specification defines the gate at an internal clock (sections *Clocks,
resets and modes* and *Power and test*): its enable is low when no channel is
enabled and nothing is pending, and only the OCCs, the trunks up to the root
gates, the ungated enable registers and the APB interface toggle. We tried an
assertion on the gate in the ``idle`` run, but sign-off's design check refuses
a bench that reaches inside the design, by hierarchical name and by ``bind``
alike (a hierarchical name would also be missing from the flat netlists of the
gate-level runs):

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/demod_tb.sv:159 dut.clk_core_gated
   fail bench/inside: 1 places where the bench reaches inside the design: tb/demod_tb.sv:2159 bind sg13g2_slgcp_1

At the ports the open gate shows only through timing. The ring pointers, the
output FIFO, the configuration receivers and the reset synchronizers sit on the
ungated branch, so writes, status reads and reset releases are unchanged. Behind
the gate only the scheduler's channel scan and its count of cycles since the
last symbol keep running. As soon as a channel is enabled the gate opens in
both cases, because a configuration update is pending, and the engine then
differs only in the position of the scan. In the traces every channel delivers
the same symbols in the same order, and the first visit after each idle spell
starts a few cycles earlier or later (``idle`` run: +1, -4 and -13 cycles),
with the later visits moved along. A visit that starts from an idle engine is
exempt from the dead-cycle bound (specification, section *Scheduling and context
swap*), and no document gives the cycle at which it starts. The mutant changes
idle power and nothing that a port defines. The idle power ratio is measured by
the project's own script on the final netlist, which the mutant check does not
run.

**26, early end of a cut visit.** The mutant ends a visit whose channel is
disabled, or whose front end is reset, in the second cycle of a symbol slot
instead of at the next slot boundary. No symbol starts in the cycles between,
so the symbols are the same and the interface's bound of one more symbol after
a disable holds. The next start waits for the count of cycles since the last
symbol, not for the end of the visit, so the only change is that the next
channel is chosen three cycles earlier when the cut visit had not reached its
half-way choice. We moved the cut of the ``starve_disable`` run over symbols 2
to 40 of the visit and 12 clk_core offsets. 13 of the 72 cases differ at the
ports, all in the same way: the next visit, of the same channel and with the
same symbols, starts three cycles earlier (20 instead of 23 cycles after the
last symbol of the cut visit). The specification exempts a visit that follows a
cut-short visit from the dead-cycle bound and gives no start cycle for it.

**92, guard of the re-choice.** The mutant drops ``!visit_active && next_valid``
from the branch that replaces a chosen channel still not ready 64 cycles after
the visit ended. The branches before it already act whenever the engine is
between visits with no channel chosen and a ready channel is found, which the
re-choice needs too, so the mutant adds cases only while a visit runs with no
channel chosen, before its half-way point. The re-choice also needs 68 cycles
since the last symbol start. That count restarts with every symbol, so it can
hold only in the first cycle of a visit that began at least 67 cycles after the
previous visit's last symbol. There the mutant may overwrite ``next`` while
``next_valid`` stays low. Every use of ``next`` needs either ``next_valid`` (the
start, the prefetch, the re-choice on a disable) or the start window, which
stays shut while the visit runs and for ten cycles after a start. Before either
holds again, ``next`` is written anew, at the half-way choice or in the cycle
after a cut (a cut with no channel chosen sets ``choice_due``). No output can
change. Sign-off's proof does not finish on a design of this size, so the mutant
counts as a survivor.

**107, context SRAM enable.** The mutant leaves the enable of both context
SRAMs out of the core reset. A reset that meets a write-back or prefetch then
leaves the enable high while the write enable, the operation flags and the
address are cleared, so the SRAMs read word 0 in every clocked cycle until the
next context operation loads the enable again. Those reads reach nothing. The
shadows load only from the read-valid pipeline, which is reset, and the reset
marks every context invalid, so the next prefetch of each channel takes the
initial context and not SRAM data. Nothing is written. The ``core_reset`` and
``reset_sweep`` runs reset the core in mid-traffic, and their traces are
identical. This is the case that sign-off sets aside as reads that no output
uses, an analysis that did not finish here. What remains is SRAM read power
until the next context operation, and the root gate stops even that once the
engine drains.

Line and branch coverage over all runs passed sign-off's 90% bars in m2. 12
lines and 23 branches are not reached, among them the saturation of the FFE
output and four APB branches.

Gate-level runs
---------------

Sign-off's gatesim check runs every run on the synthesized and the final
netlist, from three random starts and from all ones. It passed in the whole run
f3 (24 of 24 items). Run g2 repeated it with the bench
of m2 on the netlists of f3 (``signoff run --only gatesim``), and passed again:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 118 s

There the ``gain`` run takes about 6 s on the final netlist and 1.4 s on the
synthesized one, and both take the same eight writes from visit 2 as the RTL.
