Loop convergence of the first arithmetic
========================================

The reference model of the first specification was run for 20,000 symbols on the
synthetic test signal (250 ppm, 3 kHz carrier offset, 0.37-symbol timing phase,
an echo at 0.1, MER 35 dB) with the first reset gains (LOOP 0x000AA2C6,
DC_SHIFT 8). Both constellations diverged: the MER of the slicer input went from
10.2 to -2.2 dB by quarter for 64-QAM and from 12.1 to -1.4 dB for 256-QAM. A
noiseless 64-QAM signal with no offsets fell from 26.6 to 9.8 dB within 3,500
symbols.

The cause was the floor shift in the sign-error LMS and in the carrier
integrator. Each update lost half an LSB on average, so the FFE taps walked
upward and the carrier frequency held a standing error. A DC shift of 8 also
took out signal near DC and capped MER near 25 dB.

The specification was changed to round the FFE and carrier updates, to give the
FFE and DFE taps four guard bits below the 16 bits that the products use, and to
reset DC_SHIFT to 12 and LOOP to 0x000AA1B1 (KP_T 1, KI_T 11, KP_C 1, KI_C 10,
MU_F 10, MU_D 0).

==========  =========================  ==============  =======  =============
Signal      MER by quarter (dB)        After settling  SER      Loops
==========  =========================  ==============  =======  =============
64-QAM      15.6 / 22.6 / 27.9 / 27.3  27.6 dB         0        both locked
256-QAM     19.2 / 23.2 / 23.0 / 23.1  23.0 dB         0.82     not locked
==========  =========================  ==============  =======  =============

256-QAM does not acquire from this cold start with any of about 300 gain
settings tried. With the 3 kHz offset alone it reaches 28.8 dB. The timing
loop's gain cannot both pull in a 0.37-symbol phase and keep its jitter low
enough for 256-QAM, so a gear shift of the timing gain after acquisition, or a
quieter timing detector, is needed. This stays open as a weakness of the
specification's algorithm.
