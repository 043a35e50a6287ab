Derivative run d2
=================

Run d2 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit a381c31 inside the project's parent folder, with an empty build folder.
It synthesized ``demod8``, laid it out to the filled GDS, built the hand-off
views, ran the sign-off command on ``signoff/demod8.toml`` and then the ten
own scripts, in 105 minutes. The verdict is SIGNOFF PASS with 29 checks
passed and none open, and all ten own scripts passed.

.. image:: layout-d2.png
   :width: 600

The routed layout: the input conditioner in the west band, the eight rings in
one column of four mirrored pairs with the capture flops at their pins, the
core logic east of the column, the taps SRAM on the north edge and the state
SRAM on the south edge, with the clock, APB and test pins between the column
and the state SRAM (run record *Floorplan of the eight-channel derivative*).

Run d1 and the fix
------------------

Run d1 was the same command on commit 32a293a. Every check passed but drc,
which found one Metal1 space of 0.21 um where 0.22 is required beside a wide
shape (M1.e), along the bottom edge of ring 4:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4645 s
           fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least one
           line is wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um'
           at (596.99, 659.16) in demod8

The router had run a Metal1 wire 6 um along the SRAM's pin edge and held it to
the narrow spacing, because the SRAM's Metal1 is one large obstruction in its
abstract. Thirteen Metal1 segments in d1's layout lay within 0.3 um of an
SRAM. No SRAM pin is on Metal1 and no row reaches into a halo, so the macro
script now puts a Metal1 obstruction over every SRAM and 0.5 um beyond it. A
first try with the whole 5 um halo blocked cut the last rows' ground rails off
the grid (the grid generator keeps its vias clear of the obstruction), so the
frame stays at 0.5 um. The rebuilt layout has no Metal1 segment within 0.3 um
of an SRAM, and its flow timing after routing moved by less than 0.03 ns.

Results
-------

The targets against the figures of this run, beside release 1.2 of ``demod``:

=====================================  ======================  ==============================  ========================  =========
Target                                 Limit                   demod8 (run d2)                 demod (run r12)           By
=====================================  ======================  ==============================  ========================  =========
Sign-off                               SIGNOFF PASS            SIGNOFF PASS, 29 checks         SIGNOFF PASS, 29          sign-off
                                                                                               checks (frozen
                                                                                               against 1.1)
Workload power                         demod8: at most 86.17   72.596 mW, SRAMs                64.628 mW, SRAMs          sign-off
                                       mW; demod: 71.80        2.548 included                  2.103 included
Rate per channel                       at least 5.361 Msym/s   5.4461 Msym/s, eight            5.5561 Msym/s, six        bench
                                                               channels                        channels
Dead cycles per visit                  at most 12              10                              8                         bench
Setup slack, slow corner, all modes    at least 0              +0.317 ns                       +0.384 ns                 sign-off
Hold slack, fast corner, all modes     at least 0              +0.088 ns                       +0.083 ns                 sign-off
Insertion delay, every clock and mode  at most 2.7 ns          2.41 ns (scan_clk,              2.54 ns (clk_core,        own
                                                               slow)                           scan_clk)
Skew, every clock and mode             at most 0.6 ns          0.36 ns (scan_clk,              0.58 ns (clk_core,        own
                                                               slow)                           scan_clk)
Idle power against full load           at most 15%             12.6% (10.10 of                 13.3% (9.14 of            own
                                                               80.37 mW)                       68.53 mW)
Static IR drop per rail                at most 3%              0.075% (VDD), 0.048%            0.090% (VDD),             sign-off
                                                               (VSS)                           0.071% (VSS)
Utilization, final layout              53%                     53.1%                           51.9% (1.1's              sign-off
                                                                                               outline kept)
Outline                                1.6:1; demod8 at most   2576.16 x 1610.28 um,           2400.48 x 1500.66         sign-off
                                       4,800,000 um2           1.600:1, 4,148,339 um2          um, 3,602,304 um2
Synthesized cells                      demod8: plan 78,000     69,237                          60,012                    sign-off
Six-channel RTL against release 1.2    equal                   proved register by                                        own
                                                               register, 7,067 paired
Signal and grid layers                 Metal1-5, grid Metal5   as required, TopMetal2          as required               own,
                                       and TopMetal1           unused                                                    sign-off
Router violations, DRC, LVS, antennas  none                    none                            none                      sign-off
Capture: two pulses per OCC at its     exact                   clk_core 2 at 7.272 ns,         as demod8                 own
period, none in shift                                          clk_fe 2 at 9.765 ns
Scan shift through every chain         all 8 chains            8 of 8 (7,677 flops)            8 of 8 (7,027)            own
New gates in test                      scan_en, root clock     22 gates pass; gated            22 gates pass             own
                                                               capture passes
Mutants caught, all / control          85% / 70%               93% / 80%                       93% / 80%                 sign-off
Line and branch coverage               90%                     98.0% / 94.3%                   98.8% / 95.9%             sign-off
Hand-off views against sign-off        within 0.01 ns          18 of 18 figures                18 of 18 figures          own
=====================================  ======================  ==============================  ========================  =========

Worst paths by class
--------------------

Sign-off's slack check, setup and recovery at the slow corner and hold and
removal at the fast corner, with 5% OCV and the specification's uncertainty:

.. code-block:: text

   hold         capture  fast  +0.088  u_fe_cond.ring_data[22]$_DFF_P_/Q to g_ring[6].u_ring_ram.u_sram/A_DIN[22]
   hold         func     fast  +0.088  u_fe_cond.ring_data[22]$_DFF_P_/Q to g_ring[6].u_ring_ram.u_sram/A_DIN[22]
   hold         shift    fast  +0.104  u_apb_regs.core_update$_DFFE_PP0P_/Q to u_core_cfg_rx.u_update_sync.stage1$_DFF_P_/D
   output_hold  capture  fast  +5.159  u_apb_regs.prdata[10]$_DFF_PP0_/Q to prdata[10]
   output_hold  func     fast  +0.159  u_apb_regs.prdata[10]$_DFF_PP0_/Q to prdata[10]
   output_hold  shift    fast  +5.110  u_apb_regs.prdata[0]$_DFF_PP0_/Q to scan_out[7]
   output_setup capture  slow  +5.658  u_out_fifo.entry[7][17]$_DFFE_PP_/Q to scan_out[4]
   output_setup func     slow  +2.856  u_out_fifo.sym_valid$_DFF_P_/Q to sym_valid
   output_setup shift    slow  +8.698  u_out_fifo.sym_valid$_DFF_P_/Q to sym_valid
   recovery     capture  slow  +2.078  core_rst_n to u_core.u_sched.mu_f[3]$_DFFE_PP0P_/RESET_B
   recovery     func     slow  +1.558  u_core_rst_sync.stage2$_DFF_PN0_/Q to u_core.u_sched.mu_f[3]$_DFFE_PP0P_/RESET_B
   recovery     shift    slow  +4.263  fe_rst_n to u_fe_gate_enable.enable$_DFF_PP1_/RESET_B
   removal      func     fast  +0.318  u_apb_rst_sync.stage2$_DFF_PN0_/Q to u_apb_regs.prdata[19]$_DFF_PP0_/RESET_B
   setup        capture  slow  +0.317  u_core.u_ffe.cycle[0]$_DFF_P_/Q to u_core.u_ffe.product_qq[3][26]$_DFF_P_/D
   setup        func     slow  +0.317  u_core.u_ffe.cycle[0]$_DFF_P_/Q to u_core.u_ffe.product_qq[3][26]$_DFF_P_/D
   setup        shift    slow  +4.482  u_occ_core.pulse_enable$_SDFF_PP0_/Q to u_occ_core.u_pulse_gate.u_cell/GATE

Clock trees
-----------

The own clock tree script on the routed layout with sign-off's extraction
(insertion delay from the clock port to the register and SRAM clock pins,
5% late derate; limits 2.7 and 0.6 ns):

.. code-block:: text

   domain           corner sinks srams insertion   skew  flops  result   (ns; limits 2.7 and 0.6)
   clk_core         slow    6185    10     2.353  0.291  0.134  pass
                            latest g_ring[6].u_ring_ram.rd_data[22]$_DFF_P_/CLK 2.353, earliest u_ctx_state.u_sram/A_CLK 2.062
   clk_core         fast    6185    10     1.045  0.149  0.090  pass
                            latest g_ring[6].u_ring_ram.rd_data[22]$_DFF_P_/CLK 1.045, earliest u_ctx_taps.u_sram/A_CLK 0.896
   clk_fe           slow    1285     8     1.849  0.306  0.117  pass
                            latest u_fe_cond.acc_i[3][3]$_DFF_PP0_/CLK 1.849, earliest g_ring[4].u_ring_ram.u_sram/A_CLK 1.543
   clk_fe           fast    1285     8     0.826  0.147  0.096  pass
                            latest u_fe_cond.acc_i[3][3]$_DFF_PP0_/CLK 0.826, earliest g_ring[5].u_ring_ram.u_sram/A_CLK 0.679
   pclk             slow     235     0     1.158  0.021  0.021  pass
                            latest u_apb_regs.ch_gain[38]$_DFFE_PP1P_/CLK 1.158, earliest u_apb_regs.u_status_sync.stage1[13]$_DFF_P_/CLK 1.137
   pclk             fast     235     0     0.485  0.026  0.026  pass
                            latest u_apb_regs.ch_gain[38]$_DFFE_PP1P_/CLK 0.485, earliest u_apb_regs.u_status_sync.stage1[8]$_DFF_P_/CLK 0.459
   scan_clk         slow    7695    18     2.412  0.361  0.217  pass
                            latest u_fe_cond.acc_i[3][3]$_DFF_PP0_/CLK 2.412, earliest u_ctx_state.u_sram/A_CLK 2.050
   scan_clk         fast    7695    18     1.096  0.198  0.163  pass
                            latest u_fe_cond.acc_i[3][3]$_DFF_PP0_/CLK 1.096, earliest u_ctx_taps.u_sram/A_CLK 0.898
   clk_core capture slow    6185    10     2.353  0.291  0.134  pass
                            latest g_ring[6].u_ring_ram.rd_data[22]$_DFF_P_/CLK 2.353, earliest u_ctx_state.u_sram/A_CLK 2.062
   clk_core capture fast    6185    10     1.045  0.149  0.090  pass
                            latest g_ring[6].u_ring_ram.rd_data[22]$_DFF_P_/CLK 1.045, earliest u_ctx_taps.u_sram/A_CLK 0.896
   clk_fe capture   slow    1285     8     1.849  0.306  0.117  pass
                            latest u_fe_cond.acc_i[3][3]$_DFF_PP0_/CLK 1.849, earliest g_ring[4].u_ring_ram.u_sram/A_CLK 1.543
   clk_fe capture   fast    1285     8     0.826  0.147  0.096  pass
                            latest u_fe_cond.acc_i[3][3]$_DFF_PP0_/CLK 0.826, earliest g_ring[5].u_ring_ram.u_sram/A_CLK 0.679
   scan_clk capture slow     235     0     2.216  0.021  0.021  pass
                            latest u_apb_regs.ch_gain[38]$_DFFE_PP1P_/CLK 2.216, earliest u_apb_regs.u_status_sync.stage1[13]$_DFF_P_/CLK 2.195
   scan_clk capture fast     235     0     0.959  0.026  0.026  pass
                            latest u_apb_regs.ch_gain[38]$_DFFE_PP1P_/CLK 0.959, earliest u_apb_regs.u_status_sync.stage1[8]$_DFF_P_/CLK 0.933

Power by mode
-------------

Standard cells at the typical corner on this layout's parasitics, with the
SRAMs apart; the workload figure is sign-off's, which counts the SRAMs:

==========================================  ===============  =======  =======================
Mode                                        Standard cells   SRAMs    Run
==========================================  ===============  =======  =======================
Workload (sign-off's power check)           70.048 mW        2.548    sign-off, run d2
Full load, eight channels at the nominal    80.366 mW        2.764    own idle power script
rate
Idle, every channel disabled                10.097 mW        0.002    own idle power script
One channel enabled                         40.385 mW        0.263    own script, one channel
==========================================  ===============  =======  =======================

Idle is 12.6% of full load (limit 15%). The one-channel figure is the idle
power script with ``--idle-channels 01`` on the layout that this run rebuilt,
made before the run by ``make`` from the same commit, whose final DEF is d2's
byte for byte.

Not checked
-----------

DRC density is not checked by the sign-off command, and the SRAMs are black
boxes to LVS and DRC. The equivalence of the final netlist with the RTL rests
on random cycles for 1,094 of 26,152 compare points, and compares with
``scan_en`` at 0. Activity for power comes from a run without cell delays, so
glitch power is left out, and the corner SPEFs are the nominal extraction
scaled. The cold-start figures of the derivative are the model's; the RTL has
run the model's eight-channel cases, which include one 256-QAM and one 64-QAM
gear-shift case.
