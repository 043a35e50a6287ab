256-QAM cold start with a gear shift of LOOP
============================================

With the reset LOOP, the reference model does not acquire 256-QAM from the cold
start of the known limits (*Aedicule-DEMOD specification*, section "Known
limits"): 250 ppm, 3 kHz, a 0.37-symbol timing phase, an echo of 0.1 at 1.5
symbols and a channel MER of 35 dB. It does acquire when software sets GAIN
from the soft power and writes LOOP three times: first to hold the FFE while
the timing loop pulls in, then to let the equalizer converge, and, once lock
shows in the soft symbols, to track. The engine takes LOOP at a visit start
and GAIN between two samples (*Aedicule-DEMOD interface*, section "Channel
enable").

The runs are of ``model/gear_shift.py``. It drives the model one visit at a time
and lets each write take effect two visits after the soft symbols that
prompted it, because the engine may already have begun the next visit when
software has read a visit's symbols. The signal is the one of the loop
convergence check. A run counts as locked when, over its last 4,096 symbols and
against the transmitted symbols (best delay and quarter turn), the SER is at
most 1e-2, as in that check, and the MER is at least 28 dB.

Procedure
---------

========  ===============================================  ===========================================
Step      Write                                            When
========  ===============================================  ===========================================
Enable    ``FE_CTRL`` 0x0000000C, ``LOOP`` 0x000FA1B1,     cold start, GAIN as the front end suggests
          ``CH_CFGn`` GAIN, QAM256, ENABLE                 (320, 0x01400003 for the test signal)
Level     ``CH_CFGn`` with GAIN x sqrt(174,080 / P)        after visit 39, P being the mean of
                                                           ``sym_i^2 + sym_q^2`` over visits 8 to 39
Release   ``LOOP`` 0x0017A1C2                              taken from visit 100, so written once
                                                           visit 98 has been read
Track     ``LOOP`` 0x0005A1C2                              as soon as the soft MER of the last four
                                                           visits, all run with 0x0017A1C2, is at
                                                           least 27 dB
========  ===============================================  ===========================================

=========  ==========  ====  ====  ====  ====  ====  ====
Stage      LOOP        KP_T  KI_T  KP_C  KI_C  MU_F  MU_D
=========  ==========  ====  ====  ====  ====  ====  ====
Reset      0x000AA1B1  1     11    1     10    10    0
Hold       0x000FA1B1  1     11    1     10    15    0
Converge   0x0017A1C2  2     12    1     10    7     1
Track      0x0005A1C2  2     12    1     10    5     0
=========  ==========  ====  ====  ====  ====  ====  ====

The soft MER is measured on the 256-QAM grid. Each soft symbol is divided by 32,
each rail is sliced to the nearest odd level from -15 to 15, and the MER is the
power of those levels over the power of the differences. A channel that is not
locked reads about 24 dB on this measure, because a point that falls anywhere on
the grid has an error spread evenly over half a step (10 log10(170 / (2/3)) =
24.1 dB). So a threshold well above 24 dB is needed, and 27 dB leaves room below
the 29 to 32 dB of a locked channel. 174,080 is 32^2 x 170, the mean soft power
of 256-QAM at the nominal level.

Results
-------

The stated offsets were run for seeds 7 to 14 at timing phases 0, 0.2, 0.37 and
0.5 (``gear_shift.py --seeds 7,8,9,10,11,12,13,14 --timing-phases
0,0.2,0.37,0.5``, 16,000 symbols each). The time to lock is the number of
symbols delivered when software sees lock, and 7,552 symbols are 1.41 ms at
5.361 Msym/s.

====================================  =======================  ========================
32 runs, 250 ppm, 3 kHz               LOOP 0x000AA1B1,         Gear shift
                                      GAIN 320 throughout
====================================  =======================  ========================
Locked                                none                     31
Lock seen after                                                6,720 to 10,432 symbols
                                                               (median 7,552)
GAIN after the level step                                      341 to 360
MER over the four visits before                                26.4 to 28.3 dB
Track
MER, last 4,096 symbols               -2.6 to 16.4 dB          29.3 to 32.3 dB
                                                               (median 31.4 dB)
SER, last 4,096 symbols               0.70 to 0.98             0 to 1.1e-2
                                                               (median 3.6e-4)
Timing wander, RMS of visit means                              0.008 to 0.021 symbol
====================================  =======================  ========================

The miss is seed 9 at phase 0.2 (29.3 dB, SER 1.1e-2, one visit below 25 dB in
the soft symbols). With every write landing one visit sooner (``--write-delay
1``), 7 of the 8 runs of seeds 7 and 8 lock (seed 8 at phase 0.2 ends at 29.0
dB, 2.1e-2), and one visit later (``--write-delay 3``) all 8 do.

==============================================  =====  ======  ======================  ==============  ==============
Offsets                                         Runs   Locked  Lock seen after         MER (dB)        SER
==============================================  =====  ======  ======================  ==============  ==============
250 ppm, 3 kHz                                  32     31      6,720 to 10,432         29.3 to 32.3    0 to 1.1e-2
-250 ppm, -3 kHz                                4      4       7,040 to 7,488          30.9 to 31.0    0 to 1.2e-3
500 ppm, 3 kHz                                  4      1       9,408                   8.3 to 30.6     1.5e-3 to 0.93
500 ppm, hold of 150 visits                     4      2       11,648 to 12,480        13.7 to 30.1    2.0e-3 to 0.80
+1,000 and -1,000 ppm                           4      0       none                    -1.2 to -0.6    0.97 to 0.98
+1,000 and -1,000 ppm, KI_T 8, hold 160 visits  4      0       13,568 to 16,192        27.2 to 28.8    1.4e-2 to 4.2e-2
==============================================  =====  ======  ======================  ==============  ==============

The runs at other offsets used seeds 7 and 8 at phases 0 and 0.37 (0.37 alone at
1,000 ppm, 20,000 symbols). The KI_T 8 rows used 0x000FA181, 0x0017A182 and
0x0005A182.

Cause
-----

Two faults stack, and neither is the timing gain. The first is the level. The
test signal reaches the slicer at 0.96 of the nominal level with GAIN 320, and
while most 256-QAM decisions are wrong the sign-error LMS cannot raise a
constellation that is too small. An outer point that has shrunk past a decision
boundary is sliced one level in, where its error has the sign of a point that
is too large, so the FFE shrinks further. The run with the reset LOOP settles
at a gain of 0.91 (fitted against the transmitted symbols) and 14.5 dB, although
the decision-directed MER of its slicer input reads the 23.0 dB of the known
limits. A constellation that starts too large is pulled down to the grid
instead, because the outer points are clamped to the outermost level. With GAIN
fixed,
levels of 0.96 to 1.00 lock in 1 of 12 runs and 1.03 to 1.20 in all 16 (table
below). The level step aims at the nominal power while the FFE is held, and the
held FFE loses about a tenth of the power to the timing offset and the echo, so
the step lands 2 to 8% above nominal (nominal is GAIN 333).

The second fault is that the FFE adapts while the timing loop is still pulling
in the phase, which takes several thousand symbols at 250 ppm. Taps trained on
samples from the wrong phase are not undone by the later decisions (2 of 4 runs
lock without the hold). MU_F 15 holds the FFE exactly, since an update term is
at most 4,096 in size and rounds to zero at that shift. The DFE has no hold
setting, and its drift during the hold did no harm.

Converge raises the LMS steps (MU_F 7, MU_D 1) and halves both timing gains.
Track then makes the FFE faster still (MU_F 5), which is the opposite of the
usual gear shift. Once the decisions are right, the FFE has to follow the
timing loop's remaining wander of about 0.01 symbol, and a slow FFE leaves that
wander in the slicer input (a wander of 0.02 symbol alone would hold the MER
near 29 dB). Stepping down to MU_F 9 missed the lock criterion in all four runs
(25.3 to 28.7 dB).

Lowering the timing gain after lock, as the known limits suggest, does not help
in this loop. KI_T sets the scale of the frequency that the integrator holds
(``W`` uses ``acc >>> KI_T``, *Aedicule-DEMOD specification*, section
"Interpolator and timing loop"), so each step of KI_T halves or doubles that
frequency at the moment it is taken. At 250 ppm this is a step of 8 of the 16
units of ``W``, which KP_T 2 absorbs, but at 1,000 ppm it would be 33. Raising
KP_T alone takes the damping away, and at 250 ppm the loop then swings (wander
0.016 to 0.071 symbol, 2 of 4 runs lost). In an exploratory trace of that loop,
not kept as a script, the strongest part of the wander had a period of 2,000
symbols, the period at which the interpolator's fraction turns over at 250 ppm
and the cubic interpolator's error with it.

Schedules that were tried
-------------------------

All rows are at 250 ppm and 3 kHz with seeds 7 and 8 at phases 0 and 0.37, and
the options are those of ``gear_shift.py``.

=================================================  =========================================  ======  ============  =======
Change from the procedure                          Options                                    Locked  MER (dB)      Worst
                                                                                                                    SER
=================================================  =========================================  ======  ============  =======
none                                                                                          4       30.7 to 31.1  1.7e-3
GAIN left at 320 (level 0.96)                      ``--fixed-gain``                           0       -1.9 to 14.1  0.98
GAIN fixed at 327 (level 0.98)                     ``--fixed-gain --gain 327``                0       9.4 to 15.4   0.92
GAIN fixed at 333 (level 1.00)                     ``--fixed-gain --gain 333``                1       -2.2 to 30.8  0.98
GAIN fixed at 343, 366, 380 or 400 (1.03 to 1.20)  ``--fixed-gain --gain 343`` and so on      16      30.6 to 31.1  2.0e-3
FFE not held                                       ``--hold 0x0017A1C2``                      2       13.4 to 30.9  0.84
64-QAM decisions for 100 visits, FFE adapting      ``--hold 0x0017A1B1 --qam64-visits 100``   0       -2.4 to 13.4  0.98
64-QAM decisions during the hold                   ``--qam64-visits 100``                     4       30.7 to 31.1  1.7e-3
Timing gains kept at 1 and 11                      ``--converge 0x0017A1B1``                  4       30.0 to 30.6  6.3e-3
                                                   ``--track 0x0005A1B1``
KP_T 3 at KI_T 11 in Track                         ``--converge 0x0017A1B1``                  2       0.9 to 31.0   0.97
                                                   ``--track 0x0005A1B3``
KP_T 3, KI_T 13 in Track                           ``--track 0x0005A1D3``                     4       30.8 to 31.1  1.2e-3
Track equal to Converge (MU_F 7, MU_D 1)           ``--track 0x0017A1C2``                     3       28.3 to 29.7  3.3e-2
Track stepped down to MU_F 9                       ``--track 0x0009A1C2``                     0       25.3 to 28.7  0.10
=================================================  =========================================  ======  ============  =======

The interface allows 64-QAM decisions first, since QAM256 is also taken at a
visit start. With the FFE adapting on them it fails, because a 256-QAM point
always lies half a 64-QAM step from its decision level, so the sign of its
error follows the point and not the residual echo. In exploratory runs the
level then settled at 0.92 to 0.93, near the 14/15 at which the outermost pair
of 256-QAM points balances. During the hold, 64-QAM decisions brought nothing.
KP_T 3 with KI_T 13 in Track locks as well as the procedure, but its frequency
step grows with the offset, so the procedure keeps KI_T at 12. Setting all three
LOOP words to 0x000AA1B1 with ``--fixed-gain`` fails as it should (14.5 dB, SER
0.82, exit status 1).

Offsets beyond 250 ppm
----------------------

The timing loop at KI_T 11 does not pull in 1,000 ppm within 20,000 symbols,
whatever the slicer. The loop convergence check on 64-QAM at the reset LOOP
(``loop_check.py --qam 64 --loop 0x000AA1B1 --dc-shift 12 --ppm 1000``, and
-1000) ends with ``W`` at 25.5 of 65.5 and -48.2 of -65.5, timing not locked.
KI_T 8 pulls the 256-QAM signal in, but the stronger integrator keeps the timing
noisy, and the frequency step rules out going back to KI_T 12. The four runs then show lock
in the soft symbols but stay at 27.2 to 28.8 dB with SERs of 1.4e-2 to 4.2e-2.
At 500 ppm the hold of 100 visits is too short, and 150 visits lock two of four
runs. With LOOP writes alone, 256-QAM is thus acquired up to about 250 ppm. A
timing integrator that holds the frequency at a fixed scale and adds ``e_s``
shifted by KI_T, with enough fraction bits, would let software acquire at KI_T 8
and track at KI_T 12 or above with no step. A quieter timing detector would also
reduce the wander that Track's fast FFE has to follow. Both are hardware
changes.

Bench run
---------

A bench run should set GAIN before the enable, because a GAIN write on a running
channel takes effect at a sample that the interface leaves free, and the
symbols could then not be compared bit for bit. The shortest case we found
starts close to lock, at 0 ppm, timing phase 0, 3 kHz, with the same echo and
noise, seed 8 and 5,120 symbols (80 visits). GAIN is 349 (``CH_CFGn``
0x015D0003), ``LOOP`` is 0x000FA1B1 at the enable, 0x0017A1C2 from visit 10 and
0x0005A1C2 from visit 50. Lock shows after visit 48 (3,136 symbols), and the
last 1,024 symbols reach 32.8 dB with no symbol error. With GAIN 320 the same
writes give 13.7 dB and an SER of 0.83, so the case shows both steps. The
stated case with GAIN 349 from the enable needs 9,216 symbols (144 visits,
``LOOP`` taken from visits 100 and 109, lock after 6,912 symbols, 30.3 dB and
2.0e-3 over the last 1,024).

One channel alone should be fed at 25 Msym/s (50 Msample/s, a sample on about
every second clk_fe cycle). That is below the 32.8 Msym/s at which the engine
serves a lone channel in back-to-back visits, so the ring does not overflow.
The short case then takes 205 us of simulated time and the stated case 369 us,
or about 0.4 s and 0.7 s at the 560 us per second of the workload run in
sign-off run f3. To make the visit that takes a LOOP write certain, the bench
can hold back the channel's samples so that the next visit cannot start, write
LOOP twice (the second write waits until the core has taken the first) and then
go on. The class ``Engine`` in ``gear_shift.py`` applies the writes at the
visits given, so the expected symbols of such a case can be made from it.

Bench check
-----------

The ``gain`` run of the testbench now ends with the short case on the RTL.
``model/gen_cases.py`` writes it as the ``gear`` case, with the expected
symbols from the class ``Engine`` and each ``LOOP`` write landing at the start
of its visit. The 5,120-symbol signal leaves 129 samples for the last visit,
which needs 133 in the ring to start, so the case appends eight zero samples
that no symbol reads. The 5,120 symbols are those of the model run above.

Channel 5 is enabled alone with ``CH_CFG5`` 0x015D0003 after ``FE_CTRL``
0x0000000C and ``LOOP`` 0x000FA1B1, and is fed at 50 Msample/s. Before each
``LOOP`` write the feed stops 64 samples past the last sample that the visit
before the write reads, so that visit ends and the next one cannot start. Once
every symbol of that visit has left, the bench writes ``LOOP`` twice, because
the second write ends only when the core has taken the first, and then lets
the feed go on. Every symbol is compared with the model bit for bit. Lock is
judged over the last 1,024 symbols against the transmitted symbols, which the
case holds, at the delay and quarter turn with the fewest wrong decisions. Each
soft symbol is divided by 32 and sliced on the 256-QAM grid, and the run fails
unless the MER is at least 28 dB and the SER at most 1e-2. The MER from the
soft symbols reads about 0.07 dB below that of the slicer input (32.69 against
32.76 dB), because the soft symbols drop three bits.

The figures come from run gear1, ``signoff run --only lock,design,bench`` on
commit 399144f with this bench and case, and ``tb/run.sh`` gave the same lines.
The lock check of gear1 failed on port budgets in the sign-off configuration,
which the bench does not touch.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 26 s
   gear shift: LOOP 0017a1c2 taken after visit 9 with 1344 samples fed, 640 symbols received
   gear shift: LOOP 0005a1c2 taken after visit 49 with 6463 samples fed, 3200 symbols received
   gear shift: lock seen after visit 48, soft MER 27.01 dB over visits 45 to 48
   gear shift: symbols 4096 to 5119 against the sent ones: MER 32.69 dB, SER 0.0e+00, delay 3, quarter turns 1
   gear shift: 212.5 us simulated

=====================================  ===================  ==================================
Figure                                 Model (case info)    RTL, run gear1
=====================================  ===================  ==================================
Symbols equal to the model                                  5,120 of 5,120
Lock seen in the soft symbols after    visit 48             visit 48
MER, symbols 4,096 to 5,119            32.69 dB             32.69 dB
SER, symbols 4,096 to 5,119            0                    0
Control, ``LOOP`` 0x000AA1B1           19.90 dB, SER 0.46   19.90 dB, SER 0.46 (scratch run)
Simulated time of the part                                  212.5 us
=====================================  ===================  ==================================

The part doubles the CPU time of the ``gain`` run in Verilator, from 0.25 s to
0.50 s, and the 12 runs of gear1 took 2.7 s of simulation together.

The control is a line of the case's information file, from the model. It was
also run once on the RTL from a scratch copy of the case whose stream and both
writes use ``LOOP`` 0x000AA1B1. Every symbol matched, and the lock check failed
as it should:

.. code-block:: text

   BENCH ERROR at 457256.600 ns: channel 5 not locked over symbols 4096 to 5119: MER 19.90 dB (at least 28), SER 4.6e-01 (at most 1e-02)

With the first write listed at visit 11 and no hold, it lands one visit late,
and the bench fails at symbol 642, in visit 10 (expected i 397 q 396, received
i 398 q 397). ``gen_cases.py --check`` fails on a copy of the case with one
symbol and one hold changed. Without the hold, the writes still landed on
visits 10 and 50 in a scratch run, because at 50 Msample/s the engine waits for
samples before each visit (115 unread samples when the first write was taken).
The hold keeps the landing certain whatever the feed rate.

Not checked
-----------

The RTL has been run with the short case alone: not at 250 ppm, not with the
level step (a ``GAIN`` write on a running channel), and not with the Track
write made when software sees lock. The gate-level runs and the mutant runs have
not been repeated with this bench. Only the channel of the loop
convergence check was used (one echo, MER 35 dB), the write delay was varied
only by one visit either way, and the procedure has no step for a loss of lock
after Track (one visit of the 32 runs fell below 25 dB in the soft symbols).
