Bench, coverage and mutants
===========================

The self-checking bench has twelve runs, written from the interface and the
specification. On the RTL of commit 144fd10 every run passes in sign-off's bench
check, in about 19 s together. The workload run sends all six channels with
rings that never run dry and checks every symbol against the reference model.

=====================================  =========
Figure (workload run, clk_core 7.272)  Value
=====================================  =========
Rate per channel                       5.5561 Msym/s (required 5.361)
Worst dead cycles in a visit           8 (limit 12)
=====================================  =========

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
control logic. Five survivors remain, judged not observable at the ports under
the specification: a root gate enable stuck open (only the idle channel scan
moves, which shifts a visit start by a few cycles), an early end of a cut-short
visit (the next visit is exempt from the dead-cycle bound), a condition in the
scheduler that is overwritten before it is read, an unreset context SRAM enable
whose reads nothing uses, and a LOOP setting latched outside the visit start
window, which only a LOOP write within eight cycles of a visit start shows and
for which no case has model data.

Line and branch coverage over all runs passed sign-off's 90% bars. 26 lines are
listed as not reached, among them the FFE output saturation and three APB
branches.

Not run yet: the gate-level runs on the synthesized and final netlists.
