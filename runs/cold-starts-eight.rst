Cold starts at eight channels
=============================

At ``N_MULT = 16`` a symbol slot is three cycles instead of four, so a loop
update made at the same pipeline stage lands one symbol further on. The timing
and carrier updates take effect four symbols after the symbol that made them
and the FFE and DFE tap updates three, against 3 / 3 / 2 at ``N_MULT = 12``
(design review, finding D1). Software's acquisition procedures A and B
were measured at 3 / 3 / 2, so we ran the reference model's cold-start study
again with the latencies taken from ``N_MULT``, and reran the six-channel study
beside it with the same files.

Latency in the model
--------------------

Within a visit, an update made by symbol n takes effect from symbol n + L. The
first symbol of a visit sees every update of the channel's earlier symbols,
because the pipeline drains between visits. For the RTL this means:

=============  ===  ===  ======================================================================
Loop           12   16   What symbol m sees at ``N_MULT = 16``
=============  ===  ===  ======================================================================
Timing W       3    4    Both fraction steps of symbol m (for ``y[2m]`` and ``y[2m+1]``) use
                         the W made by symbol m - 4. W is registered in stage 11 of its
                         symbol, and symbol m starts in stage 12 of symbol m - 4.
Carrier        3    4    F and the kick of symbol m - 4 land together, at the edge that
                         steps the phase after the lookup for ``y[2m-1]``. That step still
                         adds the old F, the kick is added with it, and ``z[2m]`` is the first
                         output turned with the new F. This is stage 18 of symbol m - 4.
Taps           2    3    The FFE and DFE taps of symbol m hold the LMS updates of symbols up
                         to m - 3 and none of m - 2 or m - 1. This holds for every tap group
                         and every DFE pair, including groups whose update could land sooner.
=============  ===  ===  ======================================================================

The decisions fed back to the DFE are not delayed: symbol m uses ``a[m-1]``
to ``a[m-8]`` at both sizes. An update of symbol n takes effect from symbol
``min(n + L, first symbol of the channel's next visit)``.

We checked the model against this rule on the ``single`` case at both sizes,
symbol by symbol for W and F and at every change of the taps in effect, with
no difference. The eight-channel expected data part from the six-channel
data between symbols 4 and 10 (counted from 0) of each stream. With any one
latency at ``N_MULT = 16`` set one symbol off (3 / 4 / 3, 4 / 3 / 3,
4 / 4 / 2 or 4 / 4 / 4), ``gen_cases.py --check --n-mult 16`` fails on all 19
streams of the eight-channel cases.

Runs
----

The study repeats that of the run record *Timing integrator that holds the
frequency*: the channel of the loop convergence check at 3 kHz, seeds 7 to 14
at timing phases 0, 0.2, 0.37 and 0.5, 24,000 symbols, and the same lock
criteria (SER at most 1e-2 over the last 4,096 symbols, with a MER of at least
28 dB for 256-QAM and 24 dB for 64-QAM). Each cell of the tables is one
command of 32 cold starts::

   gear_shift.py --seeds 7,8,9,10,11,12,13,14 --timing-phases 0,0.2,0.37,0.5 \
     --symbols 24000 --jobs 3 --qam Q --ppm P --n-mult N [--hold 0x000FA182 --hold-visits 160]

with Q 64 or 256, P 250, 500 or 1000, N 12 or 16, and the last two options
for procedure B. A command took 78 to 107 s on three cores.

The six-channel rerun agrees with that record in every count. Its earliest
lock with B at 250 ppm is 10,560 symbols where the record gives 10,496, which
is the earliest at 500 and 1,000 ppm.

Results
-------

Runs locked, of 32:

=========  =========  ========  ========  ========  ========
Signal     Offset     A at 12   A at 16   B at 12   B at 16
=========  =========  ========  ========  ========  ========
256-QAM    250 ppm    28        24        24        22
256-QAM    500 ppm    16        17        23        23
256-QAM    1,000 ppm  0         0         17        15
64-QAM     250 ppm    32        32        32        32
64-QAM     500 ppm    32        32        32        32
64-QAM     1,000 ppm  2         1         32        31
=========  =========  ========  ========  ========  ========

Symbols delivered when software sees lock, over the locked runs, median and
range (5,361 symbols are 1 ms):

=========  =========  ======================  ======================  ======================  ======================
Signal     Offset     A at 12                 A at 16                 B at 12                 B at 16
=========  =========  ======================  ======================  ======================  ======================
256-QAM    250 ppm    9,856                   9,792                   13,984                  13,792
                      (6,656 to 13,568)       (6,656 to 15,296)       (10,560 to 18,944)      (12,352 to 15,424)
256-QAM    500 ppm    11,616                  11,712                  10,816                  11,648
                      (9,088 to 16,896)       (9,792 to 14,464)       (10,496 to 15,424)      (10,496 to 14,656)
256-QAM    1,000 ppm  none                    none                    12,096                  13,696
                                                                      (10,496 to 14,976)      (10,496 to 16,192)
64-QAM     250 ppm    6,656                   6,656                   10,496                  10,496
                      (6,656 to 7,424)        (6,656 to 7,424)        (10,496 to 11,456)      (10,496 to 11,840)
64-QAM     500 ppm    9,088                   9,376                   10,496                  10,496
                      (6,656 to 15,552)       (6,656 to 14,656)       (10,496 to 10,752)      (10,496 to 12,864)
64-QAM     1,000 ppm  19,616                  15,936                  10,496                  10,496
                      (19,456 to 19,776)      (one run)               (10,496 to 12,992)      (10,496 to 14,592)
=========  =========  ======================  ======================  ======================  ======================

The eight-channel engine acquires worse. With procedure A, 256-QAM at 250 ppm
locks in 24 runs against 28, and with B in 22 against 24 at 250 ppm and 15
against 17 at 1,000 ppm. 64-QAM at 1,000 ppm with B loses one run of 32. At
500 ppm the counts are equal or one better, within the spread of this sample.
The median time to lock moves by 288 symbols (four and a half visits) or less
in either direction, except with B on 256-QAM, where it grows from 10,816 to
11,648 symbols at 500 ppm (2.02 to 2.17 ms) and from 12,096 to 13,696 at
1,000 ppm (2.26 to 2.55 ms).
With the reset ``LOOP`` and no gear shift, 64-QAM locks in 30 runs at 250 ppm
and 29 at 500 ppm, against 31 and 32.

The loop convergence check at the reset values (``loop_check.py --dc-shift 12
--loop 0x000AA1B1 --n-mult N``, 20,000 symbols at 250 ppm) shows the same
trend on its one stream:

=========  =========================  ==============  =======  =======  ==================
Signal     MER by quarter (dB)        After settling  SER      Loops    Size
=========  =========================  ==============  =======  =======  ==================
64-QAM     15.6 / 22.6 / 27.9 / 27.3  27.6 dB         0        locked   ``N_MULT = 12``
64-QAM     15.7 / 19.2 / 26.0 / 26.8  26.4 dB         5.0e-4   locked   ``N_MULT = 16``
256-QAM    19.2 / 23.2 / 23.0 / 23.1  23.0 dB         0.82     neither  ``N_MULT = 12``
256-QAM    19.7 / 23.0 / 22.5 / 23.2  22.9 dB         0.86     neither  ``N_MULT = 16``
=========  =========================  ==============  =======  =======  ==================

What changed
------------

The loops are the same with one symbol more delay in each, and they track
less quietly. Over the runs that lock at both sizes, the timing wander (RMS of
the visit means of the sampling instant's offset) rises from a median of 0.011
to 0.013 symbol with A at 250 ppm, and from 0.013 to 0.017 with B at 1,000
ppm. The MER of the judged tail is 0.1 to 0.3 dB lower at every offset. The
runs lost are mostly those that sat near the lock criterion at six channels
(seed 11 at 256-QAM, which ends at 28.0 to 28.7 dB with an SER of 1.1e-2 to
2.4e-2 at sixteen).

The second effect is a false lock. In four runs at ``N_MULT = 16`` (one at
``N_MULT = 12``) the soft MER reached the lock threshold while the equalizer
had not converged. Track's fast FFE (MU_F 5) then shrank the constellation,
and the run ended between -1.7 and 8.1 dB with the constellation at 0.07 to
0.78 of its size:

.. code-block:: text

   seed 13, timing phase 0.5: GAIN 314, LOOP 000FA182 from visit 0, 0017A1C2 from visit 160, 0005A1C2 from visit 165
     lock seen after visit 163 (symbol 10496), MER 24.3 dB over the 4 visits before
     last 4096 symbols: MER -1.7 dB, SER 9.5e-01, gain 0.068, 63 visits below 21 dB in the soft symbols
     not locked

That run is 64-QAM at 1,000 ppm with B, where the threshold is 24 dB and an
unlocked channel reads about 18 dB. At six channels the same start saw lock
three visits later, at 26.0 dB, and locked.

Changes tried
-------------

Each row is one command of 32 cold starts at ``N_MULT = 16`` with the options
of ``gear_shift.py`` added to the procedure, on the signal where the change
mattered most.

=====================================  ==============================================  ==================  =============
Change                                 Options                                         Signal              Locked
                                                                                                           (unchanged)
=====================================  ==============================================  ==================  =============
A, KP_T 3 in Track                     ``--track 0x0005A1C3``                          256-QAM, 250 ppm    26 (24)
A, KP_T 2 in the hold                  ``--hold 0x000FA1B2``                           256-QAM, 250 ppm    25 (24)
A, KP_C 2 after the hold               ``--converge 0x0017A2C2 --track 0x0005A2C2``    256-QAM, 250 ppm    25 (24)
                                                                                       256-QAM, 500 ppm    13 (17)
A, KP_C 2, and KP_T 3 in Track         ``--converge 0x0017A2C2 --track 0x0005A2C3``    256-QAM, 250 ppm    26 (24)
A, hold of 120 visits                  ``--hold-visits 120``                           256-QAM, 250 ppm    25 (24)
B, KP_T 3 in Track                     ``--track 0x0005A1C3``                          256-QAM, 1,000 ppm  7 (15)
B, KP_T 3 in the hold                  ``--hold 0x000FA183``                           256-QAM, 1,000 ppm  3 (15)
B, KP_C 2 throughout                   ``--hold 0x000FA282 --converge 0x0017A2C2``     256-QAM, 1,000 ppm  17 (15)
                                       ``--track 0x0005A2C2``                          256-QAM, 500 ppm    25 (23)
                                                                                       256-QAM, 250 ppm    20 (22)
                                                                                       64-QAM, 1,000 ppm   31 (31)
B, hold of 200 visits                  ``--hold-visits 200``                           256-QAM, 1,000 ppm  16 (15)
Lock threshold 28 dB, 256-QAM          ``--lock-db 28``, A                             250 and 500 ppm     24, 17 (same)
                                       ``--lock-db 28``, B                             250, 500, 1,000     22, 23, 15
                                                                                                           (same)
Lock threshold 25 dB, 64-QAM           ``--lock-db 25``, B                             250, 500, 1,000     32, 32, 32
                                                                                                           (32, 32, 31)
                                       ``--lock-db 25``, A                             500 ppm             32 (32)
=====================================  ==============================================  ==================  =============

None of the changes of gains or hold length gained more than two runs on one
signal without losing as many on another, which is the spread we see between
near-equal settings on 32 starts. Lower timing gains in Track help A at 250
ppm and ruin B at 1,000 ppm, where the integrator must carry 65.5 units of
W. A 28 dB threshold for 256-QAM removes the three 256-QAM collapses but adds
one (B at 500 ppm, seed 12, phase 0.2), and locks no more runs, because the
starts it saves miss the lock criterion anyway.

The 25 dB threshold for 64-QAM removes the false lock at 1,000 ppm and changes
nothing else. The median time to lock is the same at every offset, and the
longest at 1,000 ppm grows from 14,592 to 19,072 symbols, the run that waited
for a true lock. At ``N_MULT = 12`` the same threshold also locks 32 of 32 at
each offset with B, with the same medians (longest 11,776, 10,816 and 13,056
symbols).

Procedure for the derivative
----------------------------

The derivative keeps procedures A and B of the six-channel engine: the same
``LOOP`` words, the level step after visit 39, the release once visit 98 (A)
or 158 (B) has been read, and Track once the soft MER of the last four visits
reaches the lock threshold. The threshold on the 64-QAM grid rises from 24 to
25 dB, and that on the 256-QAM grid stays at 27 dB. Because 25 dB costs
nothing at ``N_MULT = 12``, software can use it for both engines.

Procedure A still suits 256-QAM up to about 500 ppm and B 64-QAM at any
offset and 256-QAM beyond. With these procedures the derivative's model
locks 256-QAM in 24 of 32 at 250 ppm (A), 23 at 500 ppm and 15 at 1,000 ppm
(B), and 64-QAM in 32 of 32 at each offset (B with 25 dB), against 28, 23, 17
and 32 at six channels.

Not checked
-----------

Only the channel of the loop convergence check was run, at 3 kHz, and each
change was tried on one to four signals. The RTL at ``N_MULT = 16`` has not
run any of this. The eight-channel gear-shift cases of ``gen_cases.py`` (one
256-QAM start at 0 ppm, one 64-QAM start at 1,000 ppm) lock in the model
after visits 56 and 163, with 32.54 and 30.27 dB over their judged symbols.
The procedure still has no step for a loss of lock after Track, and a
256-QAM start at 1,000 ppm still fails about half the time at either size.
