Timing models per mode and corner
=================================

A chip team times each engine from its Liberty model in every mode, so each
level now has nine timing models, one per mode (func, shift, capture) and corner
(slow, typ, fast), with one cell named as the level and a library named
``<level>_<mode>_<corner>``. Before this run only func models existed, and they
were written straight by the timer's model writer. Timed in a chip-like top, such
a model reads up to 0.15 ns better than flat timing of the same layout, on setup
and on hold. Every model is now corrected port by port to flat timing and
checked against it.

Method
------

Each model comes from three sessions of one mode at one corner.

1. The writer's model. The router reads the kit's LEFs, the final DEF, that
   corner's Liberty alone and the hand-off SPEF, then the mode's constraints as
   the flow reads them (clock tree built, clocks propagated) with the driving
   cells taken out, and writes the model.
2. Flat timing. The timer reads the hand-off netlist, SPEF and SDC of the mode
   with OCV, as ``make handoff_timing`` does. It gives the worst setup and hold,
   which must equal sign-off's within 0.01 ns, the mean register arrival of each
   clock (``mean_clock_arrival``, SRAMs left out as in the router's session
   that chose the reference pins), the worst setup and hold slack through each
   port per capture clock, and each port net's wire capacitance and cells.
3. The model in context. The timer reads the model and a top
   ``<level>_chip`` with one instance (``scripts/model_top.py``). Clocks are
   created on the top's ports with the mode's periods and uncertainties and
   propagated, so they reach the block's pins with no latency and then follow
   the model's clock-tree arcs. The top has the mode's case analysis, the
   driving cell and load of the common constraints, no derate, and each port
   budget of the hand-off SDC counted from the mean arrival: an input delay of
   the budget plus M, an output delay of the budget less M, with M the mean
   arrival of the budget's clock in that mode and corner.

The correction first puts the layout's pin data into the writer's model: input
capacitance is the port net's wire plus the pins on it, max_transition the
lowest limit of those pins, and an output's max_capacitance is its driver's
limit less the wire and the other pins already on the net. The model is then
timed in context, and every arc of each clocked port is shifted by one constant
so that the port's slack equals flat slack less 1 ps. Setup and hold
constraints of inputs move by the setup and hold differences. An output has two
clock-to-output groups, and the late one moves with setup and the early one
(the group with an ``sdf_cond``) with hold. The tables keep the writer's slew
and load dependence.

Three things about the writer and the timer decided the method.

* The writer's early groups carry almost the same delays as the late ones, 0.2
  to 3 ps below them, because the model is written without derates. They are
  real arcs to the timer, which takes the smaller for min and the larger for
  max. On ``sym_valid`` at func fast the min path's 1.33457 ns is the early
  ``cell_fall`` table at the path's slew and load, and the max path's 1.40745 ns
  the late ``cell_rise`` table. After correction every early table stays at or
  below its late one, which the script checks.
* With ideal clocks the timer drops the block's insertion delay from every arc
  of the model, so the first trial read 0.8 to 1.0 ns off at func fast. The
  clocks in context are propagated.
* An output delay with a reference pin moves the required time later by that
  pin's arrival, so counted from the mean arrival an output budget becomes an
  output delay of the budget less M. With plus M the outputs read 2M off.

The writer's optimism is the derates. The 5% late and early derates act on the
block's own clock tree, up to 2.2 ns at slow, and on the port paths, and the
model carries neither. With the layout's pin data in place, the writer's models
were optimistic on every clocked port, on setup by 3 to 119 ps and on hold by
0.6 to 133 ps in ``demod8``, and by 8 to 114 ps and 10 to 145 ps in ``demod``.
The largest figures are at the slow corner, where the trees are longest.

Tolerance
---------

A model may read at most 10 ps under flat timing and never over it, per port
and per group. After correction every port reads 1 ps under, the guard that
keeps five-decimal rounding from making a port optimistic. The 10 ps is the
hand-off views' own bound against sign-off. It is also twice the shape error
we expect at a chip's own slew and load. The tables lack the 5% derate on their
slope, and 5% of the 0.07 ns by which an output arc moves between no load and
39 fF is 3.5 ps.

Results
-------

Both levels pass. ``demod8`` is run d2's layout (final DEF sha256
5d4b5228...), timed from run d2's hand-off views and held to run d2. ``demod``
is release 1.2 (final DEF sha256 3a4b05ca...), timed from hand-off views built
with the current scripts and held to run r12t, a sign-off timing run on that
layout. The flat sessions' worst slack in ns against sign-off's:

=======  ======  ============  ========  ===========  ========  ===========  ========  ==========  ========
Mode     Corner  demod8 setup  Sign-off  demod8 hold  Sign-off  demod setup  Sign-off  demod hold  Sign-off
=======  ======  ============  ========  ===========  ========  ===========  ========  ==========  ========
func     slow    +0.3173       +0.3173   +0.3277      +0.3277   +0.3843      +0.3843   +0.3466     +0.3466
func     fast    +2.5012       +2.5012   +0.0884      +0.0884   +2.4836      +2.4828   +0.1107     +0.1107
func     typ     +1.8141       +1.8139   +0.2053      +0.2053   +1.7738      +1.7744   +0.2008     +0.2008
shift    slow    +4.2633       +4.2632   +0.3283      +0.3283   +4.2300      +4.2300   +0.3163     +0.3163
shift    fast    +5.9817       +5.9817   +0.1045      +0.1045   +5.9743      +5.9743   +0.0831     +0.0831
shift    typ     +5.4608       +5.4608   +0.1969      +0.1969   +5.4480      +5.4480   +0.1763     +0.1763
capture  slow    +0.3173       +0.3173   +0.3277      +0.3277   +0.3843      +0.3843   +0.3466     +0.3466
capture  fast    +4.3854       +4.3854   +0.0884      +0.0884   +4.3420      +4.3420   +0.1107     +0.1107
capture  typ     +2.9212       +2.9212   +0.2053      +0.2053   +2.8793      +2.8793   +0.2008     +0.2008
=======  ======  ============  ========  ===========  ========  ===========  ========  ==========  ========

Every figure is within 0.8 ps. The hand-off SPEF leaves 468 drivers
unannotated in both levels, as it does in ``make handoff_timing``.

The models of both levels come from run v1, ``make handoff`` on this record's
commit, which runs for each level

.. code-block:: sh

   python3 scripts/model_timing.py raw     $ARGS --def FINAL.def --layout "$LAYOUT" --threads 2
   python3 scripts/model_timing.py flat    $ARGS
   python3 scripts/model_timing.py correct $ARGS --def FINAL.def --out WORK/models/timing
   python3 scripts/model_timing.py check   $ARGS --models WORK/models/timing --report SLACKS

with ``ARGS`` the level (``--top``), its hand-off folder (``--views``), its
work folder (``--work``), two sessions at a time and each corner's cell and
SRAM Liberty (``--corner``), ``LAYOUT`` the router's command of
``tools/flow.mk`` at two threads and ``SLACKS`` ``runs/slacks-d2.json`` or
``runs/slacks-r12t.json``. The same check then runs on the finished models
with power, and on each bad input below. The figures were first made by the
same commands outside the Makefile, for ``demod8`` on run d2's own hand-off
views, and run v1 gave them again. The check gives the same result with each
sign-off run's ``report.json``. The writer's sessions took about 20 s each,
the flat sessions 2 to 4 minutes, and the context sessions a second.

Slack in ns per port group. "Flat" is the group's worst slack in flat timing,
"raw diff" the writer's model less flat, and "diff" the corrected model less
flat.

``demod8``:

=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======
Mode     Corner  Port group                                        Clock     Setup flat  Raw diff  Diff     Hold flat  Raw diff  Diff
=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======
func     slow    in sym_ready                                      clk_core  +0.5754     +0.1190   -0.0010  +0.6721    +0.0909   -0.0010
func     slow    in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +3.7017     +0.0913   -0.0010  +0.4971    +0.1108   -0.0010
func     slow    in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +5.6418     +0.0568   -0.0010  +0.4148    +0.0584   -0.0010
func     slow    out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +2.8551     +0.0689   -0.0010  +0.6775    +0.0324   -0.0010
func     slow    out irq prdata[31:0] pready pslverr               pclk      +8.6454     +0.0334   -0.0010  +0.5136    +0.0318   -0.0010
func     fast    in sym_ready                                      clk_core  +2.5012     +0.0515   -0.0010  +0.2197    +0.0379   -0.0010
func     fast    in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +4.5576     +0.0445   -0.0010  +0.1700    +0.0413   -0.0010
func     fast    in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +7.9057     +0.0290   -0.0010  +0.1256    +0.0157   -0.0010
func     fast    out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +3.6668     +0.0250   -0.0010  +0.2280    +0.0145   -0.0010
func     fast    out irq prdata[31:0] pready pslverr               pclk      +9.1167     +0.0051   -0.0010  +0.1594    +0.0191   -0.0010
func     typ     in sym_ready                                      clk_core  +1.8141     +0.0757   -0.0010  +0.3928    +0.0574   -0.0010
func     typ     in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +4.2469     +0.0622   -0.0010  +0.2904    +0.0665   -0.0010
func     typ     in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +7.0859     +0.0371   -0.0010  +0.2342    +0.0318   -0.0010
func     typ     out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +3.3741     +0.0413   -0.0010  +0.3828    +0.0212   -0.0010
func     typ     out irq prdata[31:0] pready pslverr               pclk      +8.9445     +0.0164   -0.0010  +0.2877    +0.0225   -0.0010
shift    slow    in scan_in[7:0]                                   scan_clk  +15.5820    +0.1171   -0.0010  +18.0165   +0.1319   -0.0010
shift    slow    out scan_out[7:0]                                 scan_clk  +32.1820    +0.0863   -0.0010  +5.4162    +0.0192   -0.0010
shift    fast    in scan_in[7:0]                                   scan_clk  +16.3581    +0.0508   -0.0010  +17.9466   +0.0557   -0.0010
shift    fast    out scan_out[7:0]                                 scan_clk  +33.2115    +0.0312   -0.0010  +5.1102    +0.0071   -0.0010
shift    typ     in scan_in[7:0]                                   scan_clk  +16.0879    +0.0756   -0.0010  +17.9761   +0.0828   -0.0010
shift    typ     out scan_out[7:0]                                 scan_clk  +32.8445    +0.0503   -0.0010  +5.2202    +0.0120   -0.0010
capture  slow    in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +12.9413    +0.1056   -0.0010  +18.3143   +0.1102   -0.0010
capture  slow    out irq prdata[31:0] pready pslverr               scan_clk  +33.0454    +0.0353   -0.0010  +5.5136    +0.0304   -0.0010
capture  fast    in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +15.2607    +0.0505   -0.0010  +18.0805   +0.0392   -0.0010
capture  fast    out irq prdata[31:0] pready pslverr               scan_clk  +33.5167    +0.0063   -0.0010  +5.1594    +0.0181   -0.0010
capture  typ     in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +14.4210    +0.0695   -0.0010  +18.1693   +0.0642   -0.0010
capture  typ     out irq prdata[31:0] pready pslverr               scan_clk  +33.3445    +0.0166   -0.0010  +5.2877    +0.0226   -0.0010
=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======

``demod``:

=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======
Mode     Corner  Port group                                        Clock     Setup flat  Raw diff  Diff     Hold flat  Raw diff  Diff
=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======
func     slow    in sym_ready                                      clk_core  +0.5353     +0.1107   -0.0010  +0.6282    +0.0832   -0.0010
func     slow    in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +3.8232     +0.0824   -0.0010  +0.5232    +0.0896   -0.0010
func     slow    in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +5.0560     +0.0514   -0.0010  +0.4184    +0.0552   -0.0010
func     slow    out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +2.6480     +0.0694   -0.0010  +0.6349    +0.0385   -0.0010
func     slow    out irq prdata[31:0] pready pslverr               pclk      +8.4123     +0.0475   -0.0010  +0.5350    +0.0310   -0.0010
func     fast    in sym_ready                                      clk_core  +2.4836     +0.0486   -0.0010  +0.2243    +0.0348   -0.0010
func     fast    in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +4.5736     +0.0318   -0.0010  +0.1874    +0.0415   -0.0010
func     fast    in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +7.6774     +0.0227   -0.0010  +0.1378    +0.0179   -0.0010
func     fast    out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +3.6280     +0.0236   -0.0010  +0.2063    +0.0148   -0.0010
func     fast    out irq prdata[31:0] pready pslverr               pclk      +9.0380     +0.0138   -0.0010  +0.1697    +0.0152   -0.0010
func     typ     in sym_ready                                      clk_core  +1.7738     +0.0720   -0.0010  +0.3751    +0.0530   -0.0010
func     typ     in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +4.3013     +0.0484   -0.0010  +0.3071    +0.0621   -0.0010
func     typ     in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +6.7192     +0.0315   -0.0010  +0.2439    +0.0336   -0.0010
func     typ     out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +3.2814     +0.0389   -0.0010  +0.3540    +0.0237   -0.0010
func     typ     out irq prdata[31:0] pready pslverr               pclk      +8.8114     +0.0279   -0.0010  +0.3025    +0.0189   -0.0010
shift    slow    in scan_in[7:0]                                   scan_clk  +15.3941    +0.1114   -0.0010  +18.2414   +0.1149   -0.0010
shift    slow    out scan_out[7:0]                                 scan_clk  +31.9987    +0.0834   -0.0010  +5.7076    +0.0420   -0.0010
shift    fast    in scan_in[7:0]                                   scan_clk  +16.2897    +0.0502   -0.0010  +18.0580   +0.0474   -0.0010
shift    fast    out scan_out[7:0]                                 scan_clk  +33.1613    +0.0284   -0.0010  +5.2115    +0.0156   -0.0010
shift    typ     in scan_in[7:0]                                   scan_clk  +15.9666    +0.0735   -0.0010  +18.1313   +0.0696   -0.0010
shift    typ     out scan_out[7:0]                                 scan_clk  +32.7488    +0.0471   -0.0010  +5.3845    +0.0257   -0.0010
capture  slow    in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +12.3335    +0.1117   -0.0010  +18.2959   +0.1177   -0.0010
capture  slow    out irq prdata[31:0] pready pslverr               scan_clk  +32.8123    +0.0489   -0.0010  +5.5350    +0.0300   -0.0010
capture  fast    in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +15.0235    +0.0491   -0.0010  +18.0839   +0.0455   -0.0010
capture  fast    out irq prdata[31:0] pready pslverr               scan_clk  +33.4380    +0.0145   -0.0010  +5.1697    +0.0147   -0.0010
capture  typ     in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +14.0410    +0.0712   -0.0010  +18.1656   +0.0721   -0.0010
capture  typ     out irq prdata[31:0] pready pslverr               scan_clk  +33.2114    +0.0275   -0.0010  +5.3025    +0.0197   -0.0010
=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======

In every mode some ports have no clocked check, and the check lists them.
Constant ports are held by case analysis: test_mode, scan_en, occ_core_en and
occ_fe_en at 0 in func, test_mode and scan_en at 1 in shift, and test_mode at 1
with scan_en at 0 in capture. Ports bounded only by ``set_max_delay
-ignore_clock_latency`` are the resets and the scan ports in func, every
functional port, the resets and the OCC enables in shift, and the sample,
symbol, scan, reset and OCC enable ports in capture. pclk is no clock in the
test modes, and scan_clk none in func. paddr[1:0] and pwdata[31:26] reach no
cell in either level, so they have budgets but no check.

Bad inputs
----------

Each must fail the check, and each did, at both levels, with exit status 1.

================================  ========================================  ======  =====
Input                             Options of the check                      demod8  demod
================================  ========================================  ======  =====
the writer's models               ``--models $work/raw --pattern ...``      1302    1302
func models checked as shift      ``--mode shift --model-mode func``        99      99
typical models checked at fast    ``--corner fast=... --model-corner typ``  433     431
budgets without the mean arrival  ``--raw-budgets``                         1302    1302
================================  ========================================  ======  =====

The pattern is ``'{top}_{mode}_{corner}.lib'``, the writer's file names. The
first faults of ``demod8`` in each case:

.. code-block:: text

   func slow: sym_ready setup: model +0.6944 ns is optimistic against flat +0.5754 ns
   shift slow: model's library is demod8_func_slow
   shift slow: scan_in[0] setup: no clocked check with the model
   func fast: model's library is demod8_func_typ
   func fast: sym_ready setup: model +2.2436 ns is 0.2576 ns under flat +2.5012 ns
   func fast: fe_data[0] setup: model +4.6599 ns is optimistic against flat +4.5748 ns
   func slow: sym_ready setup: model +2.7314 ns is optimistic against flat +0.5754 ns
   func slow: sym_ready hold: model -1.4858 ns is 2.1580 ns under flat +0.6721 ns

A model with ``sym_valid`` renamed (func fast alone) failed on its pins as
well, with 3 faults: ``model pins differ from the netlist's ports:
[('sym_valid', 'output'), ('sym_valid_x', 'output')]``. With the raw budgets
every port moves by its clock's mean arrival, 2.16 ns on sym_ready at slow,
optimistic on input setup and output hold and pessimistic on the others.

Other drivers and loads
-----------------------

``make handoff_probe`` times the finished models and the flat layout again
with every input driven by another buffer and every output loaded otherwise
(``tests/handoff_probe``), both sessions at the same conditions, and prints
the spread of model less flat slack over the 54 group figures of each level.
It measures and does not judge. On the commit that added it:

=======  ====================  ==========================  ==============
Level    Conditions            Model less flat, ns         Optimistic
=======  ====================  ==========================  ==============
demod8   sg13g2_buf_8, 5 fF    -0.0060 to -0.0017          0 of 54
demod8   sg13g2_buf_1, 60 fF   +0.0006 to +0.0084          54 of 54
demod    sg13g2_buf_8, 5 fF    -0.0060 to -0.0016          0 of 54
demod    sg13g2_buf_1, 60 fF   +0.0007 to +0.0200          54 of 54
=======  ====================  ==========================  ==============

With slower input slews and heavier loads the port paths grow, flat timing
derates the growth by 5% and the model does not, so the model is optimistic
by about 5% of the change. The largest figures are at slow: 8.4 ps on the
APB outputs of ``demod8``, and 20 ps on scan_in setup in shift mode of
``demod``, whose long scan_in nets slow most with the weak buffer (15 ns of
slack remain there). A chip whose drivers or loads are far from the
interface's should keep 20 ps of margin at the block's ports or time them
flat.

Left out and unchecked
----------------------

* The models hold no path inside the block, so register-to-register timing
  and the crossings' ``set_max_delay -ignore_clock_latency`` bounds are not in
  them. Ports with no clocked check keep the writer's arcs, uncorrected, and
  say so at the pin.
* The correction matches flat timing at the interface's port conditions (an
  ``sg13g2_buf_2`` driver and 20 fF). Away from them the tables keep the
  writer's slopes, which lack the derates, and a model can read optimistic:
  by up to 8.4 ps (``demod8``) and 20 ps (``demod``) with the weakest buffer
  and 60 fF (section Other drivers and loads). The correction does not cover that, so it is a known limit.
* The models' power is added afterwards, as in the run record *Power by
  clock domain and the hand-off power models*, and the context check is
  repeated on the finished files.
