Acquisition with a fallback from procedure A to B
=================================================

Software chooses QAM256 itself, but it does not know a new channel's timing
offset. Procedure A suits 256-QAM up to about 500 ppm and procedure B
256-QAM beyond (*Aedicule-DEMOD interface*, section "Acquisition"), so for
256-QAM we start with A and restart the channel with B when A shows no lock.
We ran this combined procedure in the reference model at both levels
(``N_MULT`` 12 and 16) with ``model/acquire.py``, which drives the ``Engine``
of ``gear_shift.py`` and leaves that script and its results as they were.

Procedure
---------

A 256-QAM channel is enabled with procedure A. If the soft MER of the last
four visits has not reached 27 dB once visit 271 has been read, software gives
up on A and restarts the channel:

=======  ==================================================  ==========================================
Step     Write                                               When
=======  ==================================================  ==========================================
Disable  ``CH_CFGn`` with ENABLE 0                           no lock seen once visit 271 has been read
Hold     ``LOOP`` 0x000FA182                                 next
Enable   ``CH_CFGn`` with the starting GAIN, QAM256 and      next, then poll ``STATUS`` until
         ENABLE                                              ``ACTIVE_CORE[n]`` and ``ACTIVE_FE[n]`` read 1
B        level step, release and Track of procedure B        visits counted from this enable
=======  ==================================================  ==========================================

The starting GAIN is that of the first enable (320 for the test signal), so B
runs exactly as from a cold start. A 64-QAM channel uses B from the enable,
with the 25 dB threshold. That is what the documents already give, and software
knows the modulation, so the unknown offset alone decides nothing for 64-QAM.
The table under 64-QAM below shows what starting with A would change.

We give up after visit 271 because of A's lock times. Over the earlier studies,
A saw 256-QAM lock after visit 263 (16,896 symbols, 500 ppm at ``N_MULT = 12``)
at the latest, and after visit 238 at ``N_MULT = 16``. Visit 271 leaves eight
visits of margin past the latest, and a start that falls back has then spent
17,472 symbols (3.26 ms at 5.361 Msym/s) on A. An earlier point would save time
at 1,000 ppm, where every start falls back, but it would cut into A's tail at
500 ppm, where half of A's locks show after 11,600 symbols.

Restart
-------

The second ``CH_CFGn`` write waits until both domains have taken the disable
(interface, section "APB3 transfers"), so each domain sees ENABLE fall and rise
again. In the RTL the rise marks the context invalid in the scheduler, which
flushes the ring, and the front end starts the channel's DC accumulators from
zero. The next visit starts from the initial context of the specification
(section "Initial context"), with every tap zero except ``cI[5]``, and ``acc``,
``W``, ``theta`` and ``F`` zero. Nothing of A survives, including the timing
frequency that A's integrator had reached, so B pulls in from zero.

The model does the same. The disable is written after visit 271 has been read
and lands as any write does, two visits later, so A delivers visits 0 to 272
(17,472 symbols). A new channel and a new input conditioner then take the
samples that follow the 133 that the ring held when the disable landed. Those
133 samples are the least the ring can hold there, and a chip's software, with
its own delay, drops more. The time to lock of a start that fell back counts
the symbols of both enables, without the 133 dropped samples (12 us).

Runs
----

The channel is that of the earlier studies: 3 kHz, an echo of 0.1 at 1.5
symbols, 35 dB, seeds 7 to 14 at timing phases 0, 0.2, 0.37 and 0.5. A run is
41,600 symbols, so B after a fallback starts near sample 35,100 and has at
least the 48,000 samples of the 24,000-symbol runs of *Cold starts at eight
channels* (48,105 at the least). Every run is judged over its last 4,096
symbols with the same criteria: SER at most 1e-2 and MER at least 28 dB
(256-QAM) or 24 dB (64-QAM) against the sent symbols. Software sees lock at 27
dB on the 256-QAM grid and 25 dB on the 64-QAM grid at both levels.

The signal generator draws the Q rail and the noise after the whole I rail, so
a 41,600-symbol signal is not a continuation of the 24,000-symbol one with the
same seed. A alone and B alone were therefore run again on the same
41,600-symbol signals. Each cell is one command of 32 starts, run from
``model/``, one command at a time::

   python3 acquire.py --jobs 4 --qam Q --ppm P --n-mult N
   python3 acquire.py --jobs 4 --qam 256 --ppm P --n-mult N --start a --fallback-visits 0
   python3 acquire.py --jobs 4 --qam 256 --ppm P --n-mult N --start b
   python3 acquire.py --jobs 4 --qam 64 --ppm P --n-mult N --start a

for the procedure, A alone, B alone and 64-QAM with A first, with Q 64 or 256,
P 250, 500 or 1000 and N 12 or 16. The defaults are the 32 starts and 41,600
symbols. A command of the procedure took 59 to 77 s on four cores of the
shared machine.

With ``--symbols 24000``, A alone and B alone at 500 ppm and ``N_MULT = 12``
repeat the earlier record exactly: 16 and 23 of 32 locked, lock seen after
9,088 to 16,896 symbols (median 11,616) and 10,496 to 15,424 (median 10,816).

Results
-------

Runs locked, of 32, on the same 41,600-symbol starts:

=========  =========  ====  ====  ========  ====  ====  ========
Signal     Offset     ``N_MULT = 12``       ``N_MULT = 16``
---------  ---------  --------------------  --------------------
\          \          A     B     A then B  A     B     A then B
=========  =========  ====  ====  ========  ====  ====  ========
256-QAM    250 ppm    30    26    31        30    26    31
256-QAM    500 ppm    14    29    31        12    28    26
256-QAM    1,000 ppm  0     18    21        0     19    18
64-QAM     250 ppm          32    32              32    32
64-QAM     500 ppm          32    32              32    32
64-QAM     1,000 ppm        32    32              31    31
=========  =========  ====  ====  ========  ====  ====  ========

For 64-QAM the procedure is B, so its two columns are the same runs.

The procedure in detail. Lock is the symbols delivered when software sees lock,
over the locked runs, median and range (5,361 symbols are 1 ms). A miss is a
run that saw lock but failed the criterion over its last 4,096 symbols.

=========  =========  =====  ======  ========  ===========================  =====  =======
Signal     Offset     Size   Fell    Locked    Lock (symbols)               Miss   No lock
                             back    after                                         seen
=========  =========  =====  ======  ========  ===========================  =====  =======
256-QAM    250 ppm    12     3       2         9,984 (6,656 to 31,296)      0      1
256-QAM    250 ppm    16     2       2         10,176 (6,656 to 30,400)     1      0
256-QAM    500 ppm    12     19      19        28,160 (10,112 to 32,064)    1      0
256-QAM    500 ppm    16     19      14        28,064 (9,728 to 36,352)     4      2
256-QAM    1,000 ppm  12     32      21        28,288 (27,968 to 32,576)    2      9
256-QAM    1,000 ppm  16     32      18        28,576 (27,968 to 37,440)    4      10
64-QAM     250 ppm    12     0                 10,496 (10,496 to 11,328)    0      0
64-QAM     250 ppm    16     0                 10,496 (10,496 to 11,328)    0      0
64-QAM     500 ppm    12     0                 10,496 (10,496 to 11,712)    0      0
64-QAM     500 ppm    16     0                 10,496 (10,496 to 11,712)    0      0
64-QAM     1,000 ppm  12     0                 10,496 (10,496 to 13,632)    0      0
64-QAM     1,000 ppm  16     0                 10,496 (10,496 to 14,208)    0      1
=========  =========  =====  ======  ========  ===========================  =====  =======

The starts that stayed with A at 500 ppm locked in 12 of 13 at each size, after
12,128 and 11,616 symbols (medians). Those that fell back saw lock after 27,968
symbols at the earliest, 10,496 symbols of B after the 17,472 of A.

Eleven of the twelve misses are near ones, with MER 28.4 to 29.5 dB and SER
1.0e-2 to 2.1e-2. One is a false lock as in *Cold starts at eight channels*:
the soft MER reached 27 dB before the equalizer had converged, and Track
shrank the constellation.

.. code-block:: text

   seed 7, timing phase 0.5:
     procedure A, GAIN 350
     no lock seen once visit 271 was read, disabled after visit 272 (17472 symbols)
     procedure B from sample 35082 (48118 samples), GAIN 350
     lock seen after visit 163 of B (symbol 27968 from the first enable)
     last 4096 symbols: MER 3.8 dB, SER 9.8e-01, gain 0.622
     not locked

That start is 256-QAM at 1,000 ppm and ``N_MULT = 16``. The 64-QAM start that
saw no lock (seed 8, phase 0.37, 1,000 ppm, ``N_MULT = 16``) ended at -1.2 dB
with its constellation at 0.12 of its size. Over 24,000 symbols, the earlier
record had locked all 32 at this offset with the 25 dB threshold.

What changed
------------

Every start that A alone locks also locks with the procedure. The late A locks
that the procedure gives up on (A alone saw them after visits 279, 320 and 403
at ``N_MULT = 12`` and 319 at 16) fell back and locked with B, later than with
A (after 31,872 symbols instead of 17,920 for the one of visit 279). At 250 ppm
the fallback adds one start at each size to A's 30. At 500 ppm, where 19 of 32
starts fall back, the procedure locks 31 at ``N_MULT = 12`` against 14 for A
and 29 for B. At ``N_MULT = 16`` it locks 26, two fewer than B alone, and five
of its 19 fallbacks do not lock. At 1,000 ppm every start falls back, and the
procedure is B on a later stretch of the signal. It locks 21 and 18 against B's
18 and 19, and the starts that lock are not the same ones. At ``N_MULT = 12``,
12 lock either way, 6 only from the enable and 9 only after the restart.

The cost is time. A start that falls back sees lock after 5.2 ms or later,
about 17,500 symbols after B alone would have. At 500 ppm the median time to
lock goes from 10,880 (B alone) to 28,160 symbols at ``N_MULT = 12``, and at
1,000 ppm from 12,224 to 28,288.

On these longer runs the counts of A alone and B alone differ from the
24,000-symbol tables of *Cold starts at eight channels* by up to six starts. B
alone at 500 ppm and ``N_MULT = 12``, for example, locks 23 there and 29 here.
A scratch script judged the same 41,600-symbol B starts over symbols 19,904 to
23,999 too, and 24 were locked there, 29 at the end. Most of the rise therefore
comes from the longer time in Track, in which five starts that missed the
criterion at 24,000 symbols reach it, and not from the other data. At 250 ppm
and ``N_MULT = 16`` the two windows give 27 and 26. Note that a start that
stays with A is judged about 41,600 symbols after its enable, later than one
that fell back, judged about 24,000 symbols after its restart.

64-QAM
------

Starting 64-QAM with A saves time up to 500 ppm and loses it at 1,000 ppm,
where A does not lock and every start falls back:

=========  ====================================  ====================================
Offset     B from the enable (12 / 16)           A then B (12 / 16)
=========  ====================================  ====================================
250 ppm    32 / 32, 10,496 / 10,496              32 / 32, 6,656 / 6,656
500 ppm    32 / 32, 10,496 / 10,496              32 / 32, 9,344 / 9,504
1,000 ppm  32 / 31, 10,496 / 10,496              31 / 32, 27,968 / 27,968
=========  ====================================  ====================================

Each cell is runs locked and the median time to lock in symbols. A first saves
3,840 symbols (0.72 ms) at 250 ppm and costs 17,472 symbols (3.26 ms) at
1,000 ppm. Over both sizes it locks as many starts (one more at 16, one fewer
at 12), so 64-QAM keeps B from the enable.

Not checked
-----------

The RTL has not run these starts. The bench enables a channel again after a
disable and checks that it starts from the initial context, but not in the
middle of an acquisition with ``LOOP`` writes. Only the channel of the loop
convergence check was used, at 3 kHz, with one give-up point (visit 271). The
model counts B's visits from the restart. How software tells the last symbols
of the cut visit from B's first symbols was not modelled. ``LOOP`` is common to
all channels, so the restart writes B's hold for every channel, and the
procedure suits the bring-up of one channel or of a group that falls back
together. A second restart with B was not tried. At 1,000 ppm which starts lock
depends on the stretch of signal, so it might recover some of the 9 and 10
starts that saw no lock. The procedure still has no step for a loss of lock
after Track.
