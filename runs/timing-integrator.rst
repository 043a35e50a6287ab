Timing integrator that holds the frequency
==========================================

In 1.0 the Gardner loop's integrator sums the unscaled error and W reads
``acc >>> KI_T`` (*Aedicule-DEMOD specification*, section "Interpolator and
timing loop"). The integrator therefore holds the timing frequency scaled by
KI_T, and a ``LOOP`` write that changes KI_T multiplies or divides the
frequency that the loop has already acquired. This is why the 256-QAM gear
shift of the run record *256-QAM cold start with a gear shift of LOOP* could not
use a strong integrator for pull-in and a weak one for tracking.

Release 1.1 puts the gain before the integrator and reads it at a fixed
position::

    acc = sat(acc + (e_s << (15 - KI_T)), 24)
    W   = clamp((acc >>> 15) + (e_s >>> KP_T), -160, 160)

``acc`` is then the frequency in units of W with 15 fraction bits, and a new
KI_T leaves it in place. Its 24 bits hold +-256 units of W, above the clamp of
+-160, so it keeps its width and its context slot. At a constant ``LOOP`` the
step is ``floor(sum(e_s) / 2^KI_T)`` either way, so 1.1 gives 1.0's symbols
wherever neither integrator saturates.

Same symbols at a constant LOOP
-------------------------------

Both models were run on 192 signals (64- and 256-QAM, seeds 7 to 14, 250, 500,
1,000 and -1,000 ppm, each at ``LOOP`` 0x000AA1B1, 0x000FA181 and 0x0005A1F2,
6,000 symbols). 191 gave the same W and soft symbols in every symbol. The one
that differs is listed below with the symbol at which it parts. Of the test
cases, only ``loop`` and ``gear`` change, the two that write ``LOOP`` with
another KI_T while the channel runs (``gen_cases.py --check`` in the patched
copy). The others keep their expected data bit for bit.

.. code-block:: text

   differs: 64-QAM, seed 12, 1,000 ppm, LOOP 000FA181, from symbol 2775; the 1.1 integrator
   had saturated by then (1.0's acc 65,284, that is 255 units of W at KI_T 8)
   192 runs at a constant LOOP, 1 differ in W or soft symbols

Cold starts
-----------

The study of the gear-shift record was repeated with both models:
``gear_shift.py --seeds 7,8,9,10,11,12,13,14 --timing-phases 0,0.2,0.37,0.5
--symbols 24000 --jobs 14`` with ``--qam 64`` or ``--qam 256`` and ``--ppm``
250, 500 or 1000, from the checkout (1.0) and from the patched copy that
``make`` writes (1.1). The channel is that of the loop convergence check (3 kHz,
an echo of 0.1 at 1.5 symbols, 35 dB). A 64-QAM run counts as locked at an SER
of at most 1e-2 and a MER of at least 24 dB over its last 4,096 symbols, a
256-QAM run at 28 dB, and software sees 64-QAM lock at 24 dB of soft MER on the
64-QAM grid (27 dB for 256-QAM).

Two procedures were run. *A* is the gear shift of 1.0: hold 0x000FA1B1 for 100
visits, level step, converge 0x0017A1C2, track 0x0005A1C2 once lock shows.
*B* holds with 0x000FA182 (KP_T 2, KI_T 8) for 160 visits
(``--hold 0x000FA182 --hold-visits 160``) and then converges and tracks as A.
B is only possible with 1.1, because in 1.0 the step from KI_T 8 to 12
divides the acquired frequency by 16.

=====================  =========  ==========  ==========  ============================  =================
Signal                 Offset     1.0, A      1.1, A      1.1, B                        Largest step of
                                                                                        the frequency at
                                                                                        a write (1.0/1.1)
=====================  =========  ==========  ==========  ============================  =================
256-QAM                250 ppm    28 of 32    28 of 32    24 of 32                      21.5 / 0.33
256-QAM                500 ppm    6 of 32     16 of 32    23 of 32                      39.2 / 0.32
256-QAM                1,000 ppm  0 of 32     0 of 32     17 of 32                      10.7 / 0.36
64-QAM                 250 ppm    32 of 32    32 of 32    32 of 32                      17.9 / 0.25
64-QAM                 500 ppm    32 of 32    32 of 32    32 of 32                      43.9 / 0.28
64-QAM                 1,000 ppm  0 of 32     2 of 32     32 of 32                      19.3 / 0.31
=====================  =========  ==========  ==========  ============================  =================

The step is in units of W, against 16.4 for 250 ppm, and the 1.1 figure is one
symbol's integrator update. Lock was seen after 6,656 to 9,728 symbols with A
in 1.0 and 6,656 to 13,568 in 1.1 at 256-QAM and 250 ppm, and after 10,496 to
18,944 with B. The MER of the locked runs is 26 to 32 dB in every column.

With A, 1.1 loses nothing at 250 ppm and locks 256-QAM at 500 ppm in twice as
many runs. The 1.0 record counted 31 of 32 at 250 ppm over 16,000 symbols;
over 24,000 three of those runs have lost lock by the judged tail in both
models. B acquires 1,000 ppm, which neither model did with A, and every 64-QAM
run, at the cost of four 256-QAM runs at 250 ppm and a later lock. The
interface gives both procedures.

Why 1.1 with A locks later
--------------------------

With KP_T 1 during the hold, the proportional term of a 256-QAM signal whose
decisions are still wrong swings by about +-200 units of W, and W sits on the
clamp in 44% of the symbols (seed 7, phase 0.37, visits 60 to 99). The
integrator then settles away from the true frequency, at 36 units against
16.4. In 1.0 the release write halves that value to 18, close to the truth by
chance, while 1.1 keeps it and pulls in from there at KI_T 12. Procedure B
holds with KP_T 2, which clamps far less, and its integrator ends near the
frequency (about 80 against 65.5 at 1,000 ppm).

Decision
--------

The change removes the frequency step at a ``LOOP`` write, loses nothing at
250 ppm with the 1.0 procedure, and widens the acquisition, so the RTL was
changed as above (release 1.1). Not run: other channels than the loop check's,
offsets between the three above, and a procedure that falls back from A to B
when no lock shows.
