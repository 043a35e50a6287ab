Scheduler budgets at eight channels
===================================

At ``N_MULT = 16`` the engine serves eight channels in three-cycle symbol
slots. A visit takes 64 x 3 = 192 cycles plus its dead cycles, so a rotation
of eight visits takes at most 8 x (192 + 12) = 1,632 clk_core cycles, or
11.87 us. The scheduling rules, the ring of 256 samples, the readiness level of
133 samples and the bound of 12 dead cycles are those of the six-channel
engine.

We checked the budgets with the cycle-level scheduler model,
``model/sched_model.py --n-mult 16``, and ran it again without the option for
the six-channel figures beside them. Each case runs 400,000 clk_core cycles
(2.9 ms), and rates are taken after the first 40,000. The model feeds every
channel through the one front-end port, a sample on a clk_fe edge at most,
delays each pointer by three cycles of the receiving clock, and applies the
half-way choice, the effective fill of the channel in service and the
re-choice after 64 cycles. It does not derive the dead cycles. They are an
input: 8, the worst seen on the six-channel RTL in the bench run of the run
record *Bench and mutants*, 10, which the run record *Slot study for the
eight-channel derivative* expects of the three-cycle schedule, and the bound
of 12.

Results
-------

The second column gives the plan's figure, or the slot study's where the
plan has none (10 dead cycles).

==================================================  ===============  =================  =================
Figure                                              Plan or slot     Six channels       Eight channels
                                                    study (eight)    (model)            (model)
==================================================  ===============  =================  =================
Rate per channel, rings never empty, 12 dead        5.392 Msym/s     5.4732 Msym/s      5.3927 Msym/s
Rate per channel, rings never empty, 10 dead        5.446 Msym/s     5.5143 Msym/s      5.4461 Msym/s
Rate per channel, rings never empty, 8 dead         5.50 Msym/s      5.5561 Msym/s      5.5006 Msym/s
Rate per channel at the nominal input               5.361 Msym/s     5.3610 Msym/s      5.3610 Msym/s
Highest ring fill, nominal input, 8 dead                             236                243
Highest ring fill, +300 ppm, 12 dead                                 238                245
Highest ring fill, +1,000 / -1,000 ppm, 10 dead     243.4 of 256     237                244
Highest ring fill, +-1,000 ppm, 12 dead             244 of 256       238                245
Front-end load, nominal input                       85.8 Msample/s   64.33 Msample/s    85.78 Msample/s
                                                    84% of clk_fe    62.8% of clk_fe    83.8% of clk_fe
Front-end load, +1,000 ppm                                           64.40 Msample/s    85.86 Msample/s
                                                                     62.9% of clk_fe    83.8% of clk_fe
Interpolator stalls and ring overflows, fed cases   0                0                  0
==================================================  ===============  =================  =================

Every visit that is not exempt had exactly the dead cycles given, so the bound
of 12 holds by construction in these runs.

The required rate is 5.361 Msym/s, so the eight-channel engine keeps 0.59%
of margin at 12 dead cycles (64 / (8 x 204 x 7.272 ns) = 5.392 Msym/s), 1.6%
at 10 (5.446 Msym/s) and 2.6% at 8 (64 / (8 x 200 x 7.272 ns) = 5.500
Msym/s). The six-channel engine had 2.1% at 12. The margin at 12 dead cycles
covers a symbol rate 1,000 ppm fast (5.366 Msym/s), and the model serves that
case with no stall.

The ring budget follows from the rotation. Between two visits of one channel
the other seven take at most 7 x 204 cycles, in which 7 x 204 x 7.272 ns x
10.73 Msample/s = 111.4 samples arrive, so the fill at a visit's start stays
below 133 + 111.4 = 244.4. The model's highest fill of 245 is that bound
rounded up to a whole sample, 11 below the ring's 256, and 244 at 10 dead
cycles. The 1,000 ppm cases move it by less than a sample, because the fill
is set by the rotation's length rather than by the rate.

The front end carries eight channels at 10.72 Msample/s on a 102.4 MHz
clk_fe, 85.8 Msample/s or 83.8% of its edges. A sample that finds the port
busy waits for the next edge, and no channel lost a sample in any fed case.

Cases run
---------

Each configuration runs four channels enabled together on empty rings, every
channel at the nominal rate, the sample clock and symbol rate at +-300 ppm
with 8 dead cycles and at +300 ppm with 12, the sample clock at +1,000 ppm and
the symbol rate at -1,000 ppm with 10, the four combinations of +-1,000 ppm
with 12, and every ring kept full (each channel fed at 20 Msample/s with the
timing loop at its clamp) at 8, 10 and 12 dead cycles for the engine's own
rate. The last three overflow their rings by design. Four channels at eight
reach a fill of 181, against 196 at six, because their visits are shorter.

The check fails when a fed case stalls the interpolator or overflows a ring,
when a rate falls below the required rate at its symbol offset, or when a
visit that is not exempt has more than 12 dead cycles. With the whole fill of
the channel in service counted for readiness (``--no-effective-fill``), the
eight-channel run fails as it should: a visit then starts with 113 unread
samples, and the nominal and both +-300 ppm cases at 8 dead cycles stall the
interpolator (11 stalls in the nominal case).

.. code-block:: text

   eight channels, sample clock +1000 ppm, symbol rate -1000 ppm, 12 dead cycles
     visits 1940, symbols per channel [15552, 15552, 15552, 15488, 15488, 15488, 15488, 15488]
     rate per channel after warm-up: min 5.3555 max 5.3556 Msym/s
     dead cycles per visit: min 12 max 12, 1 exempt visits; re-choices 0
     fill at visit start: min 133 max 245; highest ring fill 245
     interpolator stalls 0; overflows 0
     front end: 85.86 Msample/s, 83.8% of clk_fe edges
   eight channels with rings never empty, 10 dead cycles a visit
     rate per channel after warm-up: min 5.4461 max 5.4461 Msym/s
   eight channels with rings never empty, 12 dead cycles a visit
     rate per channel after warm-up: min 5.3927 max 5.3927 Msym/s
   scheduler model: pass

Not checked
-----------

The dead cycles are assumed, not derived. The RTL at ``N_MULT = 16`` decides
them, and the rate at 12 dead cycles is the figure to hold it to. The model
does not time the context write-back and prefetch inside the shorter visit
(96 cycles from the half-way choice to the last symbol, against 128 at six
channels), nor a visit cut short by a disable or a front-end reset.
