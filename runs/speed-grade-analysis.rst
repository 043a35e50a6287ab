Speed grade analysis
====================

The speed grade ``demod8_150`` is ``demod8`` with clk_core at 6.667 ns
(150 MHz) instead of 7.272 ns, and a setup uncertainty of 0.200 ns instead of
0.219 ns. Every other clock, mode, port budget and target stays as it is. Before
any layout is built for it, we timed run d2's routed layout against the speed
grade's constraints, to see which paths fail, why, and which of them the RTL
may change.

At the slow corner, setup fails in func and capture with a worst slack of
-0.269 ns, a total of -22.806 ns and 361 failing endpoints in func (360 in
capture). Every one of them is a clk_core path inside the core. Shift mode,
the fast corner and hold all pass, and hold is unchanged at +0.088 ns, because
no hold check depends on the period. Most of the failing endpoints are the FFE
tap updates (LMS updates, 228 endpoints), the worst are the FFE operand
selects, and the DFE loop, which the speed grade may not change in RTL, fails
by 0.083 ns on 9 endpoints.

How it was timed
----------------

The layout is run d2's, rebuilt from commit a381c31 by ``make release
RELEASE=d2`` (final DEF sha256 5d4b5228...). Run g1 is the sign-off command's
timing group on it with the committed constraints::

   signoff run signoff/demod8_150.toml --only timing \
       -D layout=build/release-d2/build/demod8 -j 4 --out build/t3_signoff150

Sign-off extracts the parasitics afresh and times each mode at the slow,
typical and fast corners with 5% OCV, propagated clocks and the uncertainty of
the limits. Its figures are the headline ones below.

For the full endpoint lists, ``scripts/speed_grade_paths.py`` runs its own
timer session (``scripts/speed_grade_paths.tcl``) for each mode at the slow and
fast corners. Each session reads g1's netlist and g1's extracted SPEF for that
corner, the libraries of the flow (standard cells at slow_1p08V_125C and
fast_1p32V_m40C, the SRAMs at slow_1p08V_125C and fast_1p32V_m55C), and the
same SDC files with the mode's variables from ``signoff/demod8_150.toml``. It
applies OCV, propagated clocks and the recovery, removal and gating checks as
sign-off does, and reads the SPEF again after the SDC, since the port budgets
ask for clock arrivals. The script stops with an error unless each session's
worst setup and hold slack equals g1's within 1 ps, for every mode and both
corners. It then sorts every endpoint into a unit and a class, reports the worst
path of each class in full (``-format full_clock_expanded`` with slew, load,
input pins and fanout), and reports every path into the registers that keep
their RTL, with the slack at the other side of those registers.

Before g1, the same sessions on the constraints at 7.272 ns reproduced run d2's
twelve setup and hold figures exactly (+0.317 ns setup at slow, +0.088 ns hold
at fast). Checked against g1's report instead, those sessions fail the
comparison, as they should (the first two of six lines):

.. code-block:: text

   SPEED GRADE PATHS FAIL: session and sign-off disagree by more than 1 ps:
     func slow setup: session +0.317313, sign-off -0.268686
   SPEED GRADE PATHS FAIL: session and sign-off disagree by more than 1 ps:
     func fast setup: session +2.501249, sign-off 1.915248

Results
-------

Run g1, with the sessions of ``scripts/speed_grade_paths.py`` beside it
(ns; setup at the slow corner is the one that fails):

=======  ======  =========  =========  =======  ========
Mode     Corner  Setup WNS  Setup TNS  Failing  Hold WNS
=======  ======  =========  =========  =======  ========
func     slow    -0.269     -22.806    361      +0.328
func     typ     +1.228     n/a        n/a      +0.205
func     fast    +1.915     0.000      0        +0.088
shift    slow    +3.896     0.000      0        +0.328
shift    typ     +4.875     n/a        n/a      +0.197
shift    fast    +5.396     0.000      0        +0.104
capture  slow    -0.269     -22.795    360      +0.328
capture  typ     +2.335     n/a        n/a      +0.205
capture  fast    +3.799     0.000      0        +0.088
=======  ======  =========  =========  =======  ========

g1's own verdict lines:

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 411 s
           fail setup/func/slow_1p08V_125C: -0.26869 ns (at least 0), u_core.u_ffe.cycle[0]$_DFF_P_/Q
             to u_core.u_ffe.product_qq[3][26]$_DFF_P_/D; 361 of 15855 endpoints miss, by 22.81 ns in all
           fail setup/capture/slow_1p08V_125C: -0.26869 ns (at least 0), u_core.u_ffe.cycle[0]$_DFF_P_/Q
             to u_core.u_ffe.product_qq[3][26]$_DFF_P_/D; 360 of 15858 endpoints miss, by 22.8 ns in all
   PASS  sdc          32 of 32 items passed, 1000 s
   figures: period_ns=6.667 setup_slack_ns=-0.26869 hold_slack_ns=0.088373 ...
   SIGNOFF FAIL demod8_150 (not signed off): 7 passed; failed: slack; not run: lock, design, bench, ...

Failing endpoints by unit
-------------------------

Each endpoint counts in the unit of its register, taken from the instance name
(``u_core.u_ffe.taps[433]$_DFF_P_`` is in ``u_ffe``). The FFE's count holds
its tap registers, which the LMS update writes. Setup at the slow corner, run
g1's sessions:

==========  ============  ========  ========  ===============  ===========  ===========
Unit        func failing  func WNS  func TNS  capture failing  capture WNS  capture TNS
==========  ============  ========  ========  ===============  ===========  ===========
u_ffe       286           -0.269    -17.358   286              -0.269       -17.358
u_dfe       40            -0.236    -3.329    40               -0.236       -3.329
u_derot     13            -0.225    -0.645    13               -0.225       -0.645
u_interp    19            -0.154    -1.429    19               -0.154       -1.429
u_lms       2             -0.027    -0.034    2                -0.027       -0.034
u_out_fifo  1             -0.011    -0.011    0
==========  ============  ========  ========  ===============  ===========  ===========

Path classes
------------

A path is put in the first class of this list that it matches, by its
startpoint and endpoint register (``*`` is any name). A class takes every
register bit and every pin of the registers it names, and names under
``u_core`` are given without that prefix.

==============================  ==================================================  ==================================================
Class                           Startpoint                                          Endpoint
==============================  ==================================================  ==================================================
ports                           a port, at either end
crossings                       launch and capture clocks differ
scan chains                     any                                                 ``*/SCD``, ``*/SCE``
resets                          ``*rst_sync*``, ``*rst_level*``,                    ``*/RESET_B``, ``*/SET_B``
                                ``u_ring_ptr.u_fe_rst*``
SRAM capture flops              any                                                 ``g_ring[k].u_ring_ram.rd_data``,
                                                                                    ``u_ctx_taps.rdata``, ``u_ctx_state.rdata``
SRAM pins                       any                                                 ``*.u_sram/*``
DFE loop                        any                                                 ``u_dfe.decision``, ``u_dfe.last_select``,
                                                                                    ``u_dfe.last_negative``,
                                                                                    ``u_dfe.error_?_positive``, ``u_dfe.sum_i``,
                                                                                    ``u_dfe.sum_q``
first-tap odd multiples         any                                                 ``u_dfe.multiple_*``
clock gate enables              any                                                 ``*/GATE``
slot selects and operand muxes  ``u_sched.stage_delay``, ``u_ffe.cycle``,           any
                                ``u_ffe.update_group``, ``u_ffe.update_write``,
                                ``u_ffe.pick_base``,
                                ``u_ffe.g_sum_whole.sum_start``, ``u_dfe.cycle``,
                                ``u_dfe.g_three_cycles.follows``,
                                ``u_dfe.update_cycle``, ``u_dfe.update_follower``,
                                ``u_dfe.update_write``
LMS updates                     any                                                 ``u_ffe.taps``, ``u_dfe.taps``,
                                                                                    ``u_lms.dfe_error_*``
FFE products and sum            any                                                 ``u_ffe.product_*``, ``u_ffe.acc_*``
DFE products and sum            any                                                 ``u_dfe.product_*``, ``u_dfe.feedback_*``,
                                                                                    ``u_dfe.partial_*``
phase error and carrier loop    any                                                 ``u_lms.phase_error``, ``u_derot.freq``,
                                                                                    ``u_derot.theta``
derotator products              any                                                 ``u_derot.*``
interpolator and timing loop    any                                                 ``u_interp.*``
context shadow                  any                                                 ``u_shadow.*``
scheduler                       any                                                 ``u_sched.*``
other                           any                                                 any
==============================  ==================================================  ==================================================

Failing setup paths by class, with the startpoint registers behind each
class, in func at the slow corner of run g1 (capture has the same paths but for
the port, which capture bounds by a max delay):

==============================  =============================  =======  ======  ======
Class                           Startpoint register            Failing  WNS     TNS
==============================  =============================  =======  ======  ======
slot selects and operand muxes  u_core.u_ffe.cycle             60       -0.269  -4.662
slot selects and operand muxes  u_core.u_dfe.cycle             5        -0.236  -0.654
DFE products and sum            u_core.u_dfe.history           17       -0.227  -1.864
derotator products              u_core.u_interp.y_i            3        -0.225  -0.425
LMS updates                     u_core.u_sched.mu_f            120      -0.204  -7.576
LMS updates                     u_core.u_dfe.error_i_positive  38       -0.168  -2.194
interpolator and timing loop    u_core.u_interp.mu_coef        6        -0.154  -0.500
LMS updates                     u_core.u_ffe.update_samples    57       -0.149  -2.657
interpolator and timing loop    u_core.u_interp.mu_first       4        -0.141  -0.369
DFE products and sum            u_core.u_dfe.decision          5        -0.117  -0.351
interpolator and timing loop    u_core.u_sched.swap_age        6        -0.110  -0.385
DFE loop                        u_core.u_dfe.last_select       9        -0.083  -0.401
interpolator and timing loop    u_core.u_interp.y_i            2        -0.079  -0.133
LMS updates                     u_core.u_dfe.error_q_positive  10       -0.074  -0.204
FFE products and sum            u_core.u_ffe.product_iq[0]     1        -0.065  -0.065
derotator products              u_core.u_derot.sine_reg        2        -0.050  -0.058
interpolator and timing loop    u_core.u_interp.adv_odd_late   1        -0.041  -0.041
LMS updates                     u_core.u_dfe.history           3        -0.036  -0.057
phase error and carrier loop    u_core.u_sched.kp_c            1        -0.033  -0.033
phase error and carrier loop    u_core.u_sched.ki_c            6        -0.032  -0.115
phase error and carrier loop    u_core.u_dfe.sum_i             2        -0.027  -0.034
slot selects and operand muxes  u_core.u_sched.stage_delay     1        -0.013  -0.013
ports                           sym_ready                      1        -0.011  -0.011
DFE products and sum            u_core.u_dfe.product_iq[2]     1        -0.002  -0.002
==============================  =============================  =======  ======  ======

The worst path of each class, in func at the slow corner. Stages are the
cells after the launching register, and the skew is the capture clock arrival
less the launch arrival with the common path's pessimism given back:

==============================  ======  ===========================================  ==========================================================  ======  =======  ==========  =====  =====  ======  ======
Class                           Slack   Startpoint                                   Endpoint                                                    Stages  Buffers  Clock to Q  Cells  Wires  Fanout  Skew
==============================  ======  ===========================================  ==========================================================  ======  =======  ==========  =====  =====  ======  ======
slot selects and operand muxes  -0.269  u_core.u_ffe.cycle[0]$_DFF_P_                u_core.u_ffe.product_qq[3][26]$_DFF_P_                      34      10       0.382       5.926  0.077  7       -0.005
DFE products and sum            -0.227  u_core.u_dfe.history[27]$_DFF_P_             u_core.u_dfe.product_iq[2][19]$_DFF_P_                      29      4        0.856       5.425  0.039  8       -0.043
derotator products              -0.225  u_core.u_interp.y_i[9]$_DFF_P_               u_core.u_derot.i_cos[22]$_DFF_P_                            27      4        0.794       5.423  0.044  8       -0.087
LMS updates                     -0.204  u_core.u_sched.mu_f[2]$_DFFE_PP0P_           u_core.u_ffe.taps[433]$_DFF_P_                              33      2        0.406       5.817  0.028  6       -0.069
interpolator and timing loop    -0.154  u_core.u_interp.mu_coef[4]$_DFF_P_           u_core.u_interp.g_rail[0].g_split.horner_first[15]$_DFF_P_  36      3        0.466       5.668  0.022  7       -0.133
DFE loop                        -0.083  u_core.u_dfe.last_select[8]$_DFFE_PP_        u_core.u_dfe.error_i_positive$_DFFE_PP_                     29      6        0.478       5.651  0.042  8       -0.044
FFE products and sum            -0.065  u_core.u_ffe.product_iq[0][4]$_DFF_P_        u_core.u_ffe.acc_q[31]$_DFFE_PP_                            30      0        0.536       5.543  0.030  4       -0.067
phase error and carrier loop    -0.033  u_core.u_sched.kp_c[0]$_DFFE_PP0P_           u_core.u_derot.theta[18]$_DFF_P_                            32      3        0.449       5.621  0.018  6       -0.076
ports                           -0.011  sym_ready                                    u_out_fifo.sym_q[0]$_DFFE_PP_                               13      6        0.013       2.585  0.022  7       n/a
first-tap odd multiples         +0.117  u_core.u_dfe.taps[7]$_DFF_P_                 u_core.u_dfe.multiple_i[139]$_DFF_P_                        29      2        0.657       5.111  0.063  8       -0.147
scheduler                       +0.159  u_ring_ptr.core_hold$_DFF_PP1_               u_core.u_sched.swap_age[0]$_DFF_PP0_                        28      5        0.424       5.282  0.043  8       -0.167
other                           +0.509  u_core.u_derot.q_sin[1]$_DFF_P_              u_core.u_ffe.line[6]$_DFF_P_                                27      1        0.389       5.083  0.018  7       -0.129
SRAM capture flops              +0.517  g_ring[1].u_ring_ram.u_sram                  g_ring[1].u_ring_ram.rd_data[23]$_DFF_P_                    0       0        5.556       0.000  0.000  1       -0.071
context shadow                  +0.946  u_core.u_sched.op_active$_DFFE_PP0P_         u_core.u_shadow.taps[387]$_DFF_P_                           29      26       0.455       4.477  0.134  6       -0.080
resets                          +0.972  u_core_rst_sync.stage2$_DFF_PN0_             u_core.u_sched.mu_f[3]$_DFFE_PP0P_                          20      19       0.359       4.493  0.079  6       -0.211
clock gate enables              +1.320  u_core.u_sched.swap_age[8]$_DFF_PP0_         u_core.u_dfe.g_pair[1].u_pair_gate.u_cell                   12      11       0.443       3.714  0.103  8       -0.692
SRAM pins                       +1.778  u_core.u_sched.front_channel[1]$_DFFE_PP0P_  g_ring[7].u_ring_ram.u_sram                                 10      7        0.426       3.625  0.096  6       -0.134
scan chains                     +3.329  u_core.u_sched.swap_age[8]$_DFF_PP0_         u_core.u_shadow.state[537]$_DFF_P_                          6       6        0.443       2.177  0.042  8       -0.092
crossings                       +5.167  u_ring_ptr.write_gray[36]$_DFF_P_            u_ring_ptr.u_write_sync.stage1[36]$_DFF_P_                  0       0        0.957       0.000  0.003  2       n/a
==============================  ======  ===========================================  ==========================================================  ======  =======  ==========  =====  =====  ======  ======

Worst paths read
~~~~~~~~~~~~~~~~

The worst path overall is the FFE operand select. Its first part, from the
select register to the operand mux of unit 3 and the weak buffer behind it:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
                       0.0723    0.0039    2.2314 ^ u_core.u_ffe.cycle[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3    0.0126    0.1064    0.3815    2.6129 ^ u_core.u_ffe.cycle[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.1064    0.0007    2.6136 ^ rebuffer17924/A (sg13g2_inv_1)
        1    0.0040    0.0453    0.0751    2.6886 v rebuffer17924/Y (sg13g2_inv_1)
                       0.0453    0.0003    2.6889 v remap25538/B (sg13g2_nand2_1)
        1    0.0057    0.0595    0.0734    2.7623 ^ remap25538/Y (sg13g2_nand2_1)
                       0.0595    0.0000    2.7623 ^ rebuffer27804/A (sg13g2_inv_2)
        1    0.0215    0.0678    0.0849    2.8472 v rebuffer27804/Y (sg13g2_inv_2)
                       0.0679    0.0009    2.8481 v rebuffer17761/A (sg13g2_inv_8)
        6    0.0789    0.0779    0.0866    2.9347 ^ rebuffer17761/Y (sg13g2_inv_8)
                       0.0783    0.0048    2.9395 ^ rebuffer17739/A (sg13g2_inv_8)
        4    0.0844    0.0748    0.0818    3.0213 v rebuffer17739/Y (sg13g2_inv_8)
                       0.0807    0.0170    3.0383 v rebuffer17725/A (sg13g2_inv_2)
        4    0.0424    0.1491    0.1545    3.1928 ^ rebuffer17725/Y (sg13g2_inv_2)
                       0.1493    0.0047    3.1975 ^ rebuffer27792/A (sg13g2_inv_1)
        2    0.0233    0.1429    0.1976    3.3951 v rebuffer27792/Y (sg13g2_inv_1)
                       0.1430    0.0016    3.3967 v _085320_/B1 (sg13g2_a221oi_1)
        1    0.0031    0.1880    0.2328    3.6294 ^ _085320_/Y (sg13g2_a221oi_1)
                       0.1880    0.0001    3.6295 ^ rebuffer24718/A (sg13g2_buf_1)
        2    0.1251    0.7906    0.7123    4.3418 ^ rebuffer24718/X (sg13g2_buf_1)
                       0.7923    0.0318    4.3736 ^ fanout20200/A (sg13g2_buf_2)
        3    0.0192    0.1007    0.3746    4.7483 ^ fanout20200/X (sg13g2_buf_2)

``cycle`` drives the tap and sample muxes of four units, 64 bits each, so the
select goes through seven stages of decode and inverters (0.76 ns) before the
mux. The mux then ends in a ``sg13g2_buf_1`` on a 0.125 pF wire, whose
0.79 ns slew also slows the stage after it. The DFE's products start the same
way at ``u_dfe.cycle``. The derotator and DFE products lose their time in the
first stages as well, where a single-drive flop or inverter drives a long net
(``y_i[9]`` and ``history[27]``, about 0.1 pF each, 0.8 ns from clock to
output).

The LMS update and the interpolator have no such weak stage. There the
stage's own logic is deep. The LMS update holds the rounding constant decoded
from ``mu_f``, the three-input add of the signed samples and that constant,
the shift by ``mu_f``, the 22-bit subtract from the tap and the saturation:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        5    0.0196    0.1490    0.4062    2.6262 ^ u_core.u_sched.mu_f[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                       0.1490    0.0006    2.6267 ^ _077061_/A (sg13g2_or2_1)
        4    0.0180    0.1268    0.2414    2.8681 ^ _077061_/X (sg13g2_or2_1)
                       0.1268    0.0005    2.8686 ^ _090044_/B (sg13g2_or2_1)
        3    0.0255    0.1702    0.2548    3.1234 ^ _090044_/X (sg13g2_or2_1)
                       0.1702    0.0018    3.1252 ^ rebuffer21004/A (sg13g2_inv_2)
        6    0.0485    0.1504    0.2125    3.3377 v rebuffer21004/Y (sg13g2_inv_2)
                       0.1504    0.0020    3.3397 v rebuffer22900/A (sg13g2_buf_1)
        6    0.0233    0.1301    0.2400    3.5798 v rebuffer22900/X (sg13g2_buf_1)
                       0.1301    0.0012    3.5809 v _093259_/A1 (sg13g2_a21oi_1)
        2    0.0211    0.3153    0.3189    3.8998 ^ _093259_/Y (sg13g2_a21oi_1)
      ...
                       0.1382    0.0003    8.4708 ^ u_core.u_ffe.taps[433]$_DFF_P_/D (sg13g2_sdfrbpq_1)
      ...
                                          -0.2041   slack (VIOLATED)

Classes and their fixes
-----------------------

The plan's rules bound the fixes. Every register keeps its value cycle for
cycle, or else a proof that decides shows the ports and the context SRAMs
unchanged. Taps are not recoded at write (no Booth recoding), no mux is moved
ahead of its register and no stage is added to a loop. The changes stay inside
the ``N_MULT = 16`` configuration where the logic allows, so that the
six-channel configuration's register-by-register proof against release 1.2
stands. The allowed kinds are balanced carry-save trees, slot selects
duplicated per unit, gate-level restructuring of a stage's own logic, and
layout measures (placement, sizing, useful skew, clock arrival).

The gains are estimates from the stages read in the worst paths, at 157 to
201 ps a stage at the slow corner (cells over stages in the table above). A
gain counts against the class's worst slack, so a class closes when its gain
is larger than the shortfall, with room for the next layout's spread.

==============================  =======  ======  =======  ==================================  ========================================  =======  ================  ==================
Class                           Failing  WNS     TNS      Cause                               Planned fix                               By       Proof             Gain
==============================  =======  ======  =======  ==================================  ========================================  =======  ================  ==================
slot selects and operand muxes  66       -0.269  -5.329   fanout: ffe.cycle drives the        one copy of cycle per unit in ffe and     RTL and  sequential,       0.5 (copies: 7
                                                          operand muxes of four units         dfe (at N_MULT = 16 only), and a          layout   copies allowed    stages to 2) + 0.7
                                                          through seven stages of decode and  stronger driver or the mux placed by its                             (driver)
                                                          inverters (0.76 ns), then a buf_1   multiplier
                                                          drives 0.125 pF at 0.79 ns slew
                                                          (0.71 ns, and 0.37 ns in the stage
                                                          after it)
DFE products and sum            23       -0.227  -2.217   wire: history[27] (sdfrbpq_1)       larger history and decision flops or a    layout   register by       0.5
                                                          drives 0.115 pF, 0.86 ns clock to   buffer on the context branch, the                  register
                                                          Q and 0.45 ns in the next gate,     decision operand muxes placed by the
                                                          against 0.4 and 0.15 on a short     units
                                                          net
derotator products              5        -0.225  -0.483   fanout: y_i[9] drives 0.102 pF      a sized buffer tree for y_i and y_q,      layout   register by       0.7
                                                          (0.79 ns) and then a chain of       flops upsized                                      register
                                                          inv_1, inv_1 and buf_1 to the
                                                          derotator and Gardner multipliers
                                                          (1.06 ns for three stages)
LMS updates                     228      -0.204  -12.689  logic depth: one stage holds the    rounding bit x[mu_f - 1] as the carry-in  RTL      register by       0.8 from mu_f (5
                                                          rounding constant decoded from      of c - step instead of adding half(mu_f)           register          stages), 0.35 from
                                                          mu_f, a three-input add, the shift  before the shift (exact), under N_MULT =                             samples and error
                                                          by mu_f, a 22-bit subtract and the  16; the error sign flops sized for their                             signs (2 stages)
                                                          saturation (33 stages at 176 ps)    loads
interpolator and timing loop    19       -0.154  -1.429   logic depth: c3 x mu product, the   c2 << 10 as one more row of the           RTL      register by       0.6 (4 stages)
                                                          c2 add and a long final carry       product's carry-save tree with one final           register
                                                          chain in one stage (36 stages at    adder (exact, g_split only)
                                                          157 ps)
DFE loop                        9        -0.083  -0.401   fanout: last_select drives 40       kept in RTL: a two-level buf_8 tree for   layout   register by       0.5
                                                          AND-OR inputs (20 bits of two       last_select and last_negative, the                 register
                                                          picks) through four buffer stages   slicer cells placed together, the late
                                                          (0.78 ns), and a buf_1 drives       buf_1 replaced
                                                          0.046 pF near the end (0.33 ns)
FFE products and sum            1        -0.065  -0.065   logic depth: four carry-save        sizing on the path; a parallel-prefix     layout   register by       0.1 (sizing), 1.0
                                                          levels, then a carry chain of       final adder if the next layout leaves it           register          with the prefix
                                                          about 17 stages on the 32-bit sum   short                                                                adder
phase error and carrier loop    9        -0.033  -0.182   logic depth: the rounding           sizing; the rounding bit as a carry-in    layout   register by       0.1 (sizing), 0.8
                                                          constants decoded from kp_c and     as for the LMS updates if sizing does              register          (carry-in)
                                                          ki_c added before the shift, as in  not close it
                                                          the LMS updates
ports                           1        -0.011  -0.011   wire and fanout: sym_ready to the   input buffer and FIFO read logic placed   layout   register by       0.2
                                                          FIFO's read side through 13         by the pin, buffers sized                          register
                                                          stages, 6 of them buffers, within
                                                          the 3.3 ns input budget
==============================  =======  ======  =======  ==================================  ========================================  =======  ================  ==================

The RTL can close the slot selects, the LMS updates and the interpolator,
the three classes whose cause is logic or a shared select. The layout must
close the DFE products, the derotator products, the DFE loop, the FFE sum, the
carrier loop and the port, where the time goes into long nets and weak
drivers, and it must also give the select path its stronger driver. Two RTL
changes stand in reserve, the prefix adder of the FFE sum and the rounding
carry-in of the loop filter.

Each kind of change has its own proof:

================================================  ==============================================================
Change                                            Proof that decides
================================================  ==============================================================
Carry-save tree, rounding carry-in, prefix adder  Register by register against the current RTL at N_MULT = 16,
                                                  with every register paired one to one. The six-channel proof
                                                  against release 1.2 is not touched, since the change sits in
                                                  the N_MULT = 16 branch.
Slot select copied per unit                       Sequential, with copied registers allowed. The copies load the
                                                  same next value in every cycle, so they agree from the first
                                                  tick. A proof from reset at the ports and the pins of the
                                                  context SRAMs decides if that one does not.
Placement, sizing, useful skew, clock arrival     Register by register, as the flow's own check of the netlist
                                                  against the RTL, since neither the registers nor the RTL
                                                  change.
================================================  ==============================================================

Paths that keep their RTL
-------------------------

Three groups of paths may not change in RTL at the speed grade. The DFE loop
is the one-cycle decision feedback, in which ``last_select`` and
``last_negative`` of symbol n - 1 pick an odd multiple of b1, which is negated, added to the
partial sum and sliced into the decision, the error signs, the slicer sum and
the next ``last_select`` and ``last_negative``. The odd multiples of the first
tap (``u_dfe.multiple_i`` and ``multiple_q``, b1 times 1, 3, ... 15) are
registered from ``u_dfe.taps[0]`` in stage 13, so that the loop holds only the
mux. The SRAM capture flops take the read data at the pins of the eight rings
(``g_ring[k].u_ring_ram.rd_data``) and of the taps and state SRAMs
(``u_ctx_taps.rdata``, ``u_ctx_state.rdata``).

Setup at the slow corner and hold at the fast corner, func, run g1's
sessions. The launch clock is the arrival at the launching register or at the
SRAM's read clock pin (B_CLK of a ring, A_CLK of a context SRAM), the capture
clock is that at the capture flops, both late at launch and early at capture
as the check sees them. "Move to meet" is how much later the capture clock (or
earlier the launch clock) would have to arrive. "Setup after capture" is the
worst slack of the paths that start at the capture flops, which a later clock
there would take from, and "Setup at SRAM inputs" the worst slack at the
SRAM's own input pins, which an earlier SRAM clock would take from:

=======================  =============================  ====  ======  ============  =============  ============  ===================  ====================  ===============
Class                    Register                       Bits  Slack   Launch clock  Capture clock  Move to meet  Setup after capture  Setup at SRAM inputs  Hold at capture
=======================  =============================  ====  ======  ============  =============  ============  ===================  ====================  ===============
DFE loop                 u_core.u_dfe.decision          10    -0.028  2.270-2.279   1.999-2.041    0.028         -0.117               n/a                   +0.292
DFE loop                 u_core.u_dfe.error_i_positive  1     -0.083  2.270-2.270   2.047-2.047    0.083         -0.168               n/a                   +0.509
DFE loop                 u_core.u_dfe.error_q_positive  1     -0.032  2.270-2.270   2.059-2.059    0.032         -0.157               n/a                   +0.374
DFE loop                 u_core.u_dfe.last_negative     2     +0.277  2.270-2.270   2.050-2.050    0.000         -0.017               n/a                   +0.283
DFE loop                 u_core.u_dfe.last_select       16    -0.083  2.270-2.270   2.031-2.051    0.083         -0.083               n/a                   +0.252
DFE loop                 u_core.u_dfe.sum_i             22    +0.793  2.265-2.270   1.999-2.041    0.000         -0.027               n/a                   +0.254
DFE loop                 u_core.u_dfe.sum_q             22    +0.425  2.270-2.270   2.002-2.047    0.000         +0.134               n/a                   +0.272
first-tap odd multiples  u_core.u_dfe.multiple_i        160   +0.117  2.279-2.285   2.013-2.034    0.000         +0.677               n/a                   +0.373
first-tap odd multiples  u_core.u_dfe.multiple_q        160   +0.199  2.266-2.279   2.010-2.035    0.000         +0.612               n/a                   +0.242
SRAM capture flops       g_ring[0].u_ring_ram.rd_data   24    +0.573  2.214-2.214   2.017-2.049    0.000         +0.637               +2.684                +1.799
SRAM capture flops       g_ring[1].u_ring_ram.rd_data   24    +0.517  2.264-2.264   2.020-2.055    0.000         +0.659               +3.040                +1.819
SRAM capture flops       g_ring[2].u_ring_ram.rd_data   24    +0.617  2.177-2.177   2.005-2.089    0.000         +0.683               +2.415                +1.738
SRAM capture flops       g_ring[3].u_ring_ram.rd_data   24    +0.534  2.227-2.227   2.008-2.089    0.000         +0.653               +3.496                +1.753
SRAM capture flops       g_ring[4].u_ring_ram.rd_data   24    +0.595  2.138-2.138   2.013-2.081    0.000         +0.907               +3.251                +1.718
SRAM capture flops       g_ring[5].u_ring_ram.rd_data   24    +0.562  2.160-2.160   2.013-2.081    0.000         +0.872               +2.992                +1.755
SRAM capture flops       g_ring[6].u_ring_ram.rd_data   24    +0.624  2.165-2.165   2.018-2.101    0.000         +0.856               +2.676                +1.713
SRAM capture flops       g_ring[7].u_ring_ram.rd_data   24    +0.623  2.167-2.167   2.018-2.076    0.000         +0.963               +1.778                +1.761
SRAM capture flops       u_ctx_state.rdata              64    +0.761  2.050-2.050   1.996-2.060    0.000         +4.005               +3.986                +1.673
SRAM capture flops       u_ctx_taps.rdata               64    +0.831  2.067-2.067   2.039-2.090    0.000         +4.739               +3.766                +1.689
=======================  =============================  ====  ======  ============  =============  ============  ===================  ====================  ===============

The DFE loop fails by 0.083 ns at ``last_select`` and the error signs.
Clock arrival cannot help it, because its endpoints are its own startpoints
and the paths after the decision and the error signs fail too (-0.117 and
-0.168 ns). Its path spends 0.78 ns in the four buffer stages that take
``last_select`` to 40 AND-OR inputs, and 0.33 ns in one ``sg13g2_buf_1`` near
the end, so sizing and placement of the slicer are its fix, with about 0.5 ns
expected.

The odd multiples pass with +0.117 ns. The SRAM capture flops pass with
+0.517 ns at ring 1, although the ring SRAM's clock to output is 5.556 ns at
the slow corner, because nothing stands between the pins and the flops. As the
check sees them, late at the SRAM and early at the flops, the ring SRAM clocks
arrive 0.06 to 0.24 ns after their capture flops' clocks, and about 0.16 ns of
that is given back as common path pessimism. Should a later layout need it, an
SRAM clock may come earlier by up to the setup slack at the SRAM's own inputs
(+1.778 ns at ring 7, the least), or the capture flops' clock later by up to
the slack after them (+0.637 ns at ring 0). Hold at these flops is +1.7 ns at
the fast corner, so neither move is bound by hold.

Failing slack
-------------

Failing setup endpoints in 25 ps bins, slow corner, run g1's sessions. Of the
361 in func, 169 are within 50 ps of meeting and 15 are more than 175 ps short:

============  ====  =======
Slack (ps)    func  capture
============  ====  =======
-275 to -250  2     2
-250 to -225  3     3
-225 to -200  3     3
-200 to -175  6     6
-175 to -150  11    11
-150 to -125  13    13
-125 to -100  28    28
-100 to -75   49    49
-75 to -50    77    77
-50 to -25    80    80
-25 to 0      89    88
============  ====  =======

Not checked
-----------

Only timing was run. No fix was synthesized, laid out or proved, so every
gain above is an estimate from the stages read. The typical corner is in
g1's figures but not in the sessions. The sessions read g1's netlist and
parasitics, not a layout built at the speed grade's period, whose repair would
already have sized part of the weak drivers. Power at 150 MHz and the bench's
rate per channel at the speed grade were not run. The path classes are
defined by register names, so a path whose startpoint and endpoint both lie
outside the listed registers falls into ``other`` (none fails).
