Gear shift at 1,000 ppm with the 1.1 timing integrator
======================================================

In 1.1 the Gardner integrator holds the timing frequency with 15 fraction bits,
adds the error shifted left by 15 - KI_T, and W reads ``acc >>> 15``. A ``LOOP``
write that changes KI_T leaves the frequency in place, where 1.0 read ``acc >>>
KI_T`` and halved or doubled it (*Aedicule-DEMOD specification*, section
"Interpolator and timing loop"). The ``gain`` run now ends with a second
gear-shift case, ``gear_wide``, that the 1.1 engine acquires and 1.0 does not.

The signal is the 64-QAM one of the loop convergence check at 1,000 ppm, 3 kHz,
timing phase 0.37 and seed 8 (26,704 samples, 208 full visits). Channel 5 is
enabled alone with GAIN 310 (``CH_CFG5`` 0x01360001) and fed at 50 Msample/s.
Each write lands at its visit start as in the ``gear`` case, and every symbol is
compared with the model.

=====  ==========  ====  ====  ====  ====  ===========================
Visit  LOOP        KP_T  KI_T  MU_F  MU_D  Stage
=====  ==========  ====  ====  ====  ====  ===========================
0      0x000FA182  2     8     15    0     FFE held, timing pulls in
160    0x0017A1C2  2     12    7     1     converge
168    0x0005A1C2  2     12    5     0     track
184    0x0005A1D2  2     13    5     0     lower timing gain, in lock
=====  ==========  ====  ====  ====  ====  ===========================

=========================================  ==================  ==================
Model figure (frequency in units of W)     1.1                 1.0, same writes
=========================================  ==================  ==================
Lock seen in the soft symbols after        visit 163           never
MER, SER, symbols 12,288 to 13,311         30.43 dB, 0         4.97 dB, 0.68
Frequency at the write of visit 160        88.00 to 88.03      88.00 to 5.54
Frequency at the write of visit 184        82.39 to 82.48      10.18 to 5.03
Weakest soft MER, visits 183 to 191        30.19 dB            13.49 dB
=========================================  ==================  ==================

The 1.0 column uses the 1.1 model with the 1.0 integrator swapped in, whose
symbols equal those of the 1.0 reference model bit for bit on this case and on
``gear``. 1.0 pulls in at KI_T 8 and loses the frequency at the CONVERGE write.
A run that switches to the 1.0 integrator only at visit 184 drops from 82.39 to
41.28 there, and its soft MER falls to 16.74 dB by visit 191. With the same GAIN
and writes, 30 of 32 cold starts (seeds 7 to 14, phases 0, 0.2, 0.37, 0.5) lock on
1.1 and none on 1.0.

When a ``LOOP`` write changes KI_T after lock has been seen, the soft MER of the
visit before it and of each of the eight visits from it must reach the lock
threshold (24 dB for 64-QAM, 27 dB for 256-QAM). The final lock at 64-QAM needs
24 dB and an SER of 1e-2 at most. The generator refuses such a write if the
model's stored frequency moves by 1 W or more.

.. code-block:: text

   gear_wide: lock seen after visit 163, soft MER 27.74 dB over visits 160 to 163
   gear_wide: symbols 12288 to 13311 against the sent ones: MER 30.43 dB, SER 0.0e+00, delay 5, quarter turns 2
   gear_wide: KI_T 12 to 13 from visit 184: soft MER 30.19 dB at the least over visits 183 to 191, in visit 185
   gear_wide: 541.6 us simulated

The part adds 543 us of simulated time to the ``gain`` run and about 0.6 s of CPU
time (0.52 to 1.15 s, best of three). The twelve runs take 3.1 ms of simulated
time and about 4 s of CPU time together.

==========================================  =============================================
Bad input                                   Result
==========================================  =============================================
Symbol 4,999 of the case changed            ``gen_cases.py --check`` fails, 2 mismatches
Expected data of the 1.0 integrator         fails at symbol 10,247 (i 89 q -165 expected,
                                            i 88 q -165 received)
The same from visit 184 on                  fails at symbol 11,784 (i -158 q -99, i -159
                                            q -98)
RTL and model reading W at                  symbols match, write check fails (16.84 dB,
``acc >>> (KI_T + 3)`` above KI_T 12        visit 191), lock fails (4.24 dB, SER 0.88)
1.0 RTL with the 1.0 model's data           symbols match, lock fails (4.97 dB, SER 0.68)
==========================================  =============================================

The first bench run failed at symbol 3, because the ``gear`` part left the feed
of channel 5 on and samples of the new case went out before the enable. Each part
now stops its feed at the end.

Only two cases changed under 1.1, both at a KI_T change of 11 to 12. The ``loop``
streams with the new ``LOOP`` differ from symbols 81 and 138. The ``gear`` stream
differs from symbol 668, after CONVERGE at visit 10, and lock shows after visit 58
instead of 48 (32.72 dB instead of 32.69 dB). All other cases are bit for bit.

Not checked: the RTL ran this one signal only. It has not run 256-QAM at 500 or
1,000 ppm, the level step, a Track write made when lock is seen, or a KI_T change
downwards or by more than one. On the 1.0 RTL no lock is seen, so the write check
is not reached. The gate-level runs, mutants and coverage were repeated with this
bench in the release run r11 (gatesim 24 of 24, mutants 93% and 90% with the
four survivors of 1.0, coverage 98.8% of lines and 96.0% of branches).
