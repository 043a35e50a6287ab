First synthesis and the multiplier count
========================================

The engine was synthesized at full size with ``N_MULT = 12`` from its first RTL
(run s1, commit 5a079b2) and again after the core's timing and tap changes (run
s2, commit b7a9775), at the slow corner with the technology LEF's wire model.

=======================  ===========  ===========
Figure                   s1           s2
=======================  ===========  ===========
Cells                    63,695       64,138
Cells without buffers    n/a          61,386
Registers                6,325        7,037
Standard-cell area       n/a          880,246 um2
SRAM area                763,961 um2  763,961 um2
=======================  ===========  ===========

The core pipeline is 53,500 cells of it (FFE 16.9k, DFE 10.3k, interpolator
9.1k, shadow context chain 6.3k, LMS 5.4k, derotator 4.4k with its two sine
tables, scheduler 1.3k), and the infrastructure about 9,000 (input conditioner
4.1k, ring pointers 2.0k, FIFO 0.9k, APB 0.7k). The requirements estimated about
32,000 cells, and the locked cell figure is 64,000, which the block meets.

Multiplier count
----------------

The multiplier count was to be set to the value of 8, 12 or 16 that comes
nearest 32,000 cells. It stays at 12, for these reasons:

* At 8 multipliers only the FFE's multipliers and operand muxes shrink, about a
  third of 16.9k cells, while the shadow contexts, DFE, interpolator and LMS stay
  the same size per channel. The estimate is 57,000 to 58,000 cells, still far
  from 32,000, for two fewer channels per engine, so the gateway would need six
  engines instead of four.
* The RTL's slot schedule is written for four-cycle slots. The channel count,
  ring selection, context addresses and FFE unit widths follow ``N_MULT``, but 8
  or 16 multipliers need a new schedule (six- or three-cycle slots), so neither
  was synthesized. This is a limitation of the RTL.

The difference from the estimate comes mainly from the 20-bit taps with their
working and shadow copies, the exchange muxes on about 1,200 context bits, and
the four-cycle DFE and LMS datapaths, which the estimate did not count.
