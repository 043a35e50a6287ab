Timing models per mode and corner
=================================

A chip team times each engine from its Liberty model in every mode, so each
level now has nine timing models, one per mode (func, shift, capture) and corner
(slow, typ, fast), with one cell named as the level and a library named
``<level>_<mode>_<corner>``. Before this run only func models existed, and they
were written straight by the timer's model writer. Timed in a chip-like top, such
a model reads up to 0.15 ns better than flat timing of the same layout, on setup
and on hold. Every model is now derated in its slopes, corrected port by port
to flat timing and checked against it, at the interface's port drivers and
loads and at two others.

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
   driving cell and load of the common constraints, and each port budget of
   the hand-off SDC counted from the mean arrival: an input delay of the
   budget plus M, an output delay of the budget less M, with M the mean
   arrival of the budget's clock in that mode and corner. The SDC's derates
   apply to the top's own cells, the port drivers, and the block's instance is
   set to 1.0, as a chip would time it.

The correction first puts the layout's pin data into the writer's model: input
capacitance is the port net's wire plus the pins on it, max_transition the
lowest limit of those pins, and an output's max_capacitance is its driver's
limit less the wire and the other pins already on the net. Each table's change
along its slew and load indexes is then scaled by the derate of the path
behind it (section Other drivers and loads). The model is timed in context,
and every arc of each clocked port is shifted by one constant so that the
port's slack equals flat slack less 6 ps. Setup and hold constraints of inputs
move by the setup and hold differences. An output has two clock-to-output
groups, and the late one moves with setup and the early one (the group with an
``sdf_cond``) with hold.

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
model carries neither. In run v1, with the layout's pin data in place, the
writer's models were optimistic on every clocked port, on setup by 3 to 119 ps
and on hold by 0.6 to 133 ps in ``demod8``, and by 8 to 114 ps and 10 to 145 ps
in ``demod``. The largest figures are at the slow corner, where the trees are
longest.

Tolerance
---------

At the interface's own drivers and loads a model may read at most 10 ps under
flat timing and never over it, per port and per group. The 10 ps is the
hand-off views' own bound against sign-off. After correction every port reads
6 ps under there. Of the 6 ps, 1 ps keeps five-decimal rounding from making a
port optimistic, and the rest keeps every port at or under flat timing at the
probe's drivers and loads, where the tables are off by up to 5.7 ps (section
Other drivers and loads). There a model may read at most 15 ps under flat
timing. Every output slew must be within 5 ps of flat timing's at every
condition. The timer derates no slew, and 5 ps at a kit cell's input moves its
delay by at most 3.4 ps (0.67 ps per ps below 0.5 ns, ``sg13g2_nor2b_1`` at
slow).

Results
-------

Both levels pass. ``demod8`` is run d2's layout (final DEF sha256
5d4b5228...), timed from run d2's hand-off views and held to run d2. ``demod``
is release 1.2 (final DEF sha256 3a4b05ca...), timed from hand-off views built
with the current scripts and held to run r12t, a sign-off timing run on that
layout. The flat sessions' worst slack in ns against sign-off's, the same in
runs v1 and v2:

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

The models of both levels come from run v2, ``make handoff_level`` for each
level, which runs

.. code-block:: sh

   python3 scripts/model_timing.py raw     $ARGS --def FINAL.def --layout "$LAYOUT" --threads 2
   python3 scripts/model_timing.py flat    $ARGS
   python3 scripts/model_timing.py correct $ARGS --def FINAL.def --out WORK/models/timing
   python3 scripts/model_timing.py correct $ARGS --def FINAL.def --slopes written --out WORK/models/written
   python3 scripts/model_timing.py check   $ARGS --models WORK/models/timing --report SLACKS

with ``ARGS`` the level (``--top``), its hand-off folder (``--views``), its
work folder (``--work``), two sessions at a time and each corner's cell and
SRAM Liberty (``--corner``), ``LAYOUT`` the router's command of
``tools/flow.mk`` at two threads and ``SLACKS`` ``runs/slacks-d2.json`` or
``runs/slacks-r12t.json``. The second ``correct`` keeps the writer's slopes,
for the probe (section Other drivers and loads). The same check then runs on
the finished models with power, and on each bad input below. Run v1 made the
first models with the same commands less the slopes, and a 1 ps guard. The
check gives the same result with each sign-off run's ``report.json``. The
writer's sessions took about 20 s each, the flat sessions 2 to 4 minutes, and
the context sessions a second.

Run v2 read ``demod8``'s layout from the rebuild of run d2's commit in its own
tree (``LAYOUT_FINAL=build/release-d2/build/demod8/final``). The checkout's
stamps were out of date after the constraints began to take the clock periods
from the environment, and a plain ``make handoff`` would have rebuilt the
layout from synthesis first. The checkout's ``make final`` later gave d2's
layout byte for byte (record *Constraints from one period per clock*). That
DEF, GDS and netlist carry run d2's
checksums, which the build compared before and after the sessions, as it did
release 1.2's for ``demod``. Against run v1 the nine Liberty views of each
level changed, and nothing else: the SDC, LEF, GDS and netlist files are the
same, ``demod``'s SPEF files too, and ``demod8``'s were extracted again and
differ in their ``*DATE`` line only. The power groups of every view are the
same as v1's. After a last edit to the comments of ``scripts/model_timing.py``
both levels were run again, and every view came out the same byte for byte.

The stage that adds power to the timing models now hashes the timing models
and the power figures themselves. Its stamp hashed only the stages' passed
files, which are empty, so new timing models would not have reached the
views.

Slack in ns per port group in run v2. "Flat" is the group's worst slack in
flat timing, "raw diff" the writer's model less flat, and "diff" the corrected
model less flat. The raw figures are 0.6 to 3.4 ps below v1's, because the top
now derates its port drivers.

``demod8``:

=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======
Mode     Corner  Port group                                        Clock     Setup flat  Raw diff  Diff     Hold flat  Raw diff  Diff
=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======
func     slow    in sym_ready                                      clk_core  +0.5754     +0.1164   -0.0060  +0.6721    +0.0883   -0.0060
func     slow    in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +3.7017     +0.0889   -0.0060  +0.4971    +0.1085   -0.0060
func     slow    in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +5.6418     +0.0545   -0.0060  +0.4148    +0.0561   -0.0060
func     slow    out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +2.8551     +0.0669   -0.0060  +0.6775    +0.0304   -0.0060
func     slow    out irq prdata[31:0] pready pslverr               pclk      +8.6454     +0.0316   -0.0060  +0.5136    +0.0301   -0.0060
func     fast    in sym_ready                                      clk_core  +2.5012     +0.0505   -0.0060  +0.2197    +0.0368   -0.0060
func     fast    in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +4.5576     +0.0436   -0.0060  +0.1700    +0.0404   -0.0060
func     fast    in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +7.9057     +0.0280   -0.0060  +0.1256    +0.0147   -0.0060
func     fast    out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +3.6668     +0.0242   -0.0060  +0.2280    +0.0137   -0.0060
func     fast    out irq prdata[31:0] pready pslverr               pclk      +9.1167     +0.0044   -0.0060  +0.1594    +0.0184   -0.0060
func     typ     in sym_ready                                      clk_core  +1.8141     +0.0741   -0.0060  +0.3928    +0.0557   -0.0060
func     typ     in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +4.2469     +0.0606   -0.0060  +0.2904    +0.0651   -0.0060
func     typ     in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +7.0859     +0.0356   -0.0060  +0.2342    +0.0304   -0.0060
func     typ     out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +3.3741     +0.0400   -0.0060  +0.3828    +0.0200   -0.0060
func     typ     out irq prdata[31:0] pready pslverr               pclk      +8.9445     +0.0153   -0.0060  +0.2877    +0.0214   -0.0060
shift    slow    in scan_in[7:0]                                   scan_clk  +15.5820    +0.1151   -0.0060  +18.0165   +0.1299   -0.0060
shift    slow    out scan_out[7:0]                                 scan_clk  +32.1820    +0.0846   -0.0060  +5.4162    +0.0175   -0.0060
shift    fast    in scan_in[7:0]                                   scan_clk  +16.3581    +0.0499   -0.0060  +17.9466   +0.0549   -0.0060
shift    fast    out scan_out[7:0]                                 scan_clk  +33.2115    +0.0305   -0.0060  +5.1102    +0.0064   -0.0060
shift    typ     in scan_in[7:0]                                   scan_clk  +16.0879    +0.0743   -0.0060  +17.9761   +0.0814   -0.0060
shift    typ     out scan_out[7:0]                                 scan_clk  +32.8445    +0.0493   -0.0060  +5.2202    +0.0110   -0.0060
capture  slow    in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +12.9413    +0.1034   -0.0060  +18.3143   +0.1079   -0.0060
capture  slow    out irq prdata[31:0] pready pslverr               scan_clk  +33.0454    +0.0337   -0.0060  +5.5136    +0.0287   -0.0060
capture  fast    in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +15.2607    +0.0496   -0.0060  +18.0805   +0.0383   -0.0060
capture  fast    out irq prdata[31:0] pready pslverr               scan_clk  +33.5167    +0.0056   -0.0060  +5.1594    +0.0175   -0.0060
capture  typ     in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +14.4210    +0.0680   -0.0060  +18.1693   +0.0628   -0.0060
capture  typ     out irq prdata[31:0] pready pslverr               scan_clk  +33.3445    +0.0156   -0.0060  +5.2877    +0.0216   -0.0060
=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======

``demod``:

=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======
Mode     Corner  Port group                                        Clock     Setup flat  Raw diff  Diff     Hold flat  Raw diff  Diff
=======  ======  ================================================  ========  ==========  ========  =======  =========  ========  =======
func     slow    in sym_ready                                      clk_core  +0.5353     +0.1073   -0.0060  +0.6282    +0.0799   -0.0060
func     slow    in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +3.8232     +0.0804   -0.0060  +0.5232    +0.0874   -0.0060
func     slow    in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +5.0560     +0.0492   -0.0060  +0.4184    +0.0530   -0.0060
func     slow    out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +2.6480     +0.0675   -0.0060  +0.6349    +0.0367   -0.0060
func     slow    out irq prdata[31:0] pready pslverr               pclk      +8.4123     +0.0458   -0.0060  +0.5350    +0.0293   -0.0060
func     fast    in sym_ready                                      clk_core  +2.4836     +0.0473   -0.0060  +0.2243    +0.0335   -0.0060
func     fast    in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +4.5736     +0.0310   -0.0060  +0.1874    +0.0406   -0.0060
func     fast    in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +7.6774     +0.0218   -0.0060  +0.1378    +0.0168   -0.0060
func     fast    out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +3.6280     +0.0229   -0.0060  +0.2063    +0.0140   -0.0060
func     fast    out irq prdata[31:0] pready pslverr               pclk      +9.0380     +0.0131   -0.0060  +0.1697    +0.0145   -0.0060
func     typ     in sym_ready                                      clk_core  +1.7738     +0.0699   -0.0060  +0.3751    +0.0509   -0.0060
func     typ     in fe_data[23:0] fe_tag[2:0] fe_valid             clk_fe    +4.3013     +0.0471   -0.0060  +0.3071    +0.0608   -0.0060
func     typ     in paddr[11:0] penable psel pwdata[31:0] pwrite   pclk      +6.7192     +0.0301   -0.0060  +0.2439    +0.0322   -0.0060
func     typ     out sym_i[9:0] sym_q[9:0] sym_tag[2:0] sym_valid  clk_core  +3.2814     +0.0378   -0.0060  +0.3540    +0.0226   -0.0060
func     typ     out irq prdata[31:0] pready pslverr               pclk      +8.8114     +0.0268   -0.0060  +0.3025    +0.0179   -0.0060
shift    slow    in scan_in[7:0]                                   scan_clk  +15.3941    +0.1092   -0.0060  +18.2414   +0.1128   -0.0060
shift    slow    out scan_out[7:0]                                 scan_clk  +31.9987    +0.0817   -0.0060  +5.7076    +0.0402   -0.0060
shift    fast    in scan_in[7:0]                                   scan_clk  +16.2897    +0.0477   -0.0060  +18.0580   +0.0464   -0.0060
shift    fast    out scan_out[7:0]                                 scan_clk  +33.1613    +0.0277   -0.0060  +5.2115    +0.0149   -0.0060
shift    typ     in scan_in[7:0]                                   scan_clk  +15.9666    +0.0721   -0.0060  +18.1313   +0.0680   -0.0060
shift    typ     out scan_out[7:0]                                 scan_clk  +32.7488    +0.0460   -0.0060  +5.3845    +0.0246   -0.0060
capture  slow    in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +12.3335    +0.1094   -0.0060  +18.2959   +0.1154   -0.0060
capture  slow    out irq prdata[31:0] pready pslverr               scan_clk  +32.8123    +0.0472   -0.0060  +5.5350    +0.0283   -0.0060
capture  fast    in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +15.0235    +0.0482   -0.0060  +18.0839   +0.0444   -0.0060
capture  fast    out irq prdata[31:0] pready pslverr               scan_clk  +33.4380    +0.0138   -0.0060  +5.1697    +0.0140   -0.0060
capture  typ     in paddr[11:0] penable psel pwdata[31:0] pwrite   scan_clk  +14.0410    +0.0698   -0.0060  +18.1656   +0.0707   -0.0060
capture  typ     out irq prdata[31:0] pready pslverr               scan_clk  +33.2114    +0.0264   -0.0060  +5.3025    +0.0186   -0.0060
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
The faults of run v2:

================================  ========================================  ======  =====
Input                             Options of the check                      demod8  demod
================================  ========================================  ======  =====
the writer's models               ``--models $work/raw --pattern ...``      1300    1302
func models checked as shift      ``--mode shift --model-mode func``        99      99
typical models checked at fast    ``--corner fast=... --model-corner typ``  839     839
budgets without the mean arrival  ``--raw-budgets``                         1302    1302
================================  ========================================  ======  =====

The pattern is ``'{top}_{mode}_{corner}.lib'``, the writer's file names. Run
v1 counted 433 and 431 faults for the typical models at fast, and 1302 for the
writer's models of ``demod8``. The output slews, checked since run v2, add 408
faults at fast, where the typical tables give slews 22 to 39 ps slower. The
first faults of ``demod8`` in each case:

.. code-block:: text

   func slow: sym_ready setup: model +0.6918 ns is optimistic against flat +0.5754 ns
   shift slow: model's library is demod8_func_slow
   shift slow: scan_in[0] setup: no clocked check with the model
   func fast: model's library is demod8_func_typ
   func fast: sym_ready setup: model +2.2401 ns is 0.2612 ns under flat +2.5012 ns
   func fast: fe_data[0] setup: model +4.6563 ns is optimistic against flat +4.5748 ns
   func fast: irq rise max slew: model 0.1033 ns, flat 0.0654 ns
   func slow: sym_ready setup: model +2.7264 ns is optimistic against flat +0.5754 ns
   func slow: sym_ready hold: model -1.4908 ns is 2.1630 ns under flat +0.6721 ns

A model with ``sym_valid`` renamed (func fast alone) failed on its pins as
well, with 3 faults: ``model pins differ from the netlist's ports:
[('sym_valid', 'output'), ('sym_valid_x', 'output')]``. With the raw budgets
every port moves by its clock's mean arrival, 2.16 ns on sym_ready at slow,
optimistic on input setup and output hold and pessimistic on the others.

Other drivers and loads
-----------------------

``make handoff_probe`` times the finished models and the flat layout again
with every input driven by another buffer and every output loaded otherwise
(``tests/handoff_probe``): ``sg13g2_buf_8`` with 5 fF, and ``sg13g2_buf_1``
with 60 fF, both sessions at the same conditions. On the commit that added it
the probe measured without judging, and the models of run v1 read over flat
timing in every group with the weak buffer, by up to 8.4 ps in ``demod8`` and
20 ps in ``demod``.

The cause was the tables' slopes. The writer's tables give each arc's change
with slew and load without the 5% derate, and run v1 moved every arc of a port
by one constant, so a model matched flat timing at the interface's driver and
load only. Away from them flat timing derates every change of a port path and
the model did not. On the outputs of ``demod8`` at slow a 60 fF load adds
about 0.17 ns to the clock-to-output, and 5% of that is the 8.4 ps.

Run v2 derates the slopes before the shift. Each table's change along each of
its indexes, counted from the first index point, is scaled by the derate of
the paths behind it:

========================  ===================  ======  ====================================
Timing group              Index                Factor  Paths behind it
========================  ===================  ======  ====================================
setup, recovery           constrained slew     1.05    the data path, late
                          clock pin slew       0.90    the capture clock, early, and the
                                                       budget's reference register, late
hold, removal             constrained slew     0.95    the data path, early
                          clock pin slew       1.10    the capture clock, late, and the
                                                       budget's reference register, early
clock-to-output, late     load                 1.05    the output path, late
clock-to-output, early    load                 0.95    the output path, early
clock-to-output           clock pin slew       1.00    launch and reference on one tree
output transition         all                  1.00    the timer derates no slew
========================  ===================  ======  ====================================

An input's budget counts from a register's clock arrival (``-reference_pin``),
which flat timing derates late for setup and early for hold. A slower clock
pin delays that register and the capture register alike, so the clock slope of
an input check carries both derates, 0.95 less 0.05 for setup. At an output
the launch register and the reference share the tree and both take the same
derate, which cancels. The factors are read from the hand-off SDC's
``set_timing_derate`` lines. The part of a change that belongs to neither index
alone is scaled by the factor that makes the table higher. Clock tree path,
pulse width and period groups are left as written, since no port check uses
them.

Two more changes were needed.

* The chip-like top derates its own port drivers by the SDC's derates, and
  sets the block's instance to 1.0. Flat timing derates those drivers, and
  without this the weak buffer read scan_in[5] of ``demod`` 14 ps over flat
  timing at shift slow, in trials on the views of run v1. Its 126 fF port net
  slows that buffer by 0.29 ns, 5% of which the top left out. A chip times the model this way too, and the
  integration notes' chip session now shows it.
* The guard grew from 1 ps to 6 ps. With the slopes derated the tables are
  still off by up to 5.7 ps at the probe's conditions, either way. The
  writer's dependence on scan_in[5]'s slew is 10% weaker than flat timing's,
  the tables interpolate linearly between index points (0.039 and 0.097 ns of
  clock slew around the interface's 0.063 ns), and flat timing derates the
  chip's clock driver at the budget's reference register, which the mean
  arrival does not (5% of the driver's change, 1.3 ps at slow from
  ``sg13g2_buf_2`` to ``sg13g2_buf_8``). With 6 ps no port reads over flat
  timing at either condition, and the most pessimistic one reads 11.3 ps
  under. So the probe allows 15 ps under, where the context check at the
  interface's conditions keeps 10 ps.

The probe now judges. It fails when a port reads over flat timing, more than
15 ps under, or an output slew is more than 5 ps off flat timing's, at either
condition. It then times the models that the same correction gives with the
writer's slopes (``correct --slopes written``, in ``models/written``), which
must read optimistic at one condition at least. In run v2 (``make
handoff_probe`` for each level, ``demod8`` again with its layout from the d2
tree) both levels passed:

.. code-block:: text

   handoff_probe demod8 strong: model less flat timing from -0.0071 to -0.0035 ns over 54 group figures, 0 optimistic; output slews from +0.0000 to +0.0015 ns
   handoff_probe demod8 strong: the writer's slopes pass here
   handoff_probe demod8 weak: model less flat timing from -0.0094 to -0.0047 ns over 54 group figures, 0 optimistic; output slews from -0.0005 to +0.0016 ns
   handoff_probe demod8 weak: the writer's slopes fail, as they must, with 72 optimistic ports
   handoff_probe demod strong: model less flat timing from -0.0076 to -0.0033 ns over 54 group figures, 0 optimistic; output slews from -0.0008 to +0.0015 ns
   handoff_probe demod strong: the writer's slopes pass here
   handoff_probe demod weak: model less flat timing from -0.0090 to -0.0035 ns over 54 group figures, 0 optimistic; output slews from -0.0005 to +0.0017 ns
   handoff_probe demod weak: the writer's slopes fail, as they must, with 73 optimistic ports

Model less flat slack in ps, lowest to highest over the port groups of each
mode and corner, before (the probe on the commit that added it, models of run
v1) and after (run v2):

=======  ===================  =======  ======  =================  =================
Level    Conditions           Mode     Corner  Before, ps         After, ps
=======  ===================  =======  ======  =================  =================
demod8   sg13g2_buf_1, 60 fF  func     slow    +3.2 to +8.4       -9.4 to -4.7
demod8   sg13g2_buf_1, 60 fF  func     typ     +1.8 to +4.8       -8.6 to -5.5
demod8   sg13g2_buf_1, 60 fF  func     fast    +0.7 to +2.7       -7.8 to -5.7
demod8   sg13g2_buf_1, 60 fF  shift    slow    +3.0 to +8.0       -8.3 to -5.0
demod8   sg13g2_buf_1, 60 fF  shift    typ     +1.7 to +4.7       -7.1 to -5.5
demod8   sg13g2_buf_1, 60 fF  shift    fast    +0.7 to +2.8       -6.9 to -5.7
demod8   sg13g2_buf_1, 60 fF  capture  slow    +3.0 to +6.7       -8.7 to -5.3
demod8   sg13g2_buf_1, 60 fF  capture  typ     +1.7 to +3.6       -8.1 to -5.9
demod8   sg13g2_buf_1, 60 fF  capture  fast    +0.6 to +1.7       -7.6 to -5.7
demod8   sg13g2_buf_8, 5 fF   func     slow    -6.0 to -3.2       -7.1 to -3.5
demod8   sg13g2_buf_8, 5 fF   func     typ     -4.2 to -2.3       -6.9 to -4.3
demod8   sg13g2_buf_8, 5 fF   func     fast    -3.2 to -1.7       -7.0 to -4.7
demod8   sg13g2_buf_8, 5 fF   shift    slow    -5.5 to -3.5       -7.1 to -3.6
demod8   sg13g2_buf_8, 5 fF   shift    typ     -3.8 to -2.6       -6.7 to -4.5
demod8   sg13g2_buf_8, 5 fF   shift    fast    -2.8 to -2.0       -6.6 to -5.0
demod8   sg13g2_buf_8, 5 fF   capture  slow    -5.7 to -3.8       -6.9 to -4.9
demod8   sg13g2_buf_8, 5 fF   capture  typ     -3.6 to -2.0       -5.9 to -4.8
demod8   sg13g2_buf_8, 5 fF   capture  fast    -2.8 to -2.0       -6.6 to -5.7
demod    sg13g2_buf_1, 60 fF  func     slow    +2.8 to +8.2       -8.4 to -5.2
demod    sg13g2_buf_1, 60 fF  func     typ     +1.5 to +4.9       -7.3 to -5.6
demod    sg13g2_buf_1, 60 fF  func     fast    +0.7 to +2.7       -6.9 to -5.6
demod    sg13g2_buf_1, 60 fF  shift    slow    +4.7 to +20.0      -8.7 to -4.8
demod    sg13g2_buf_1, 60 fF  shift    typ     +2.3 to +12.3      -7.5 to -4.7
demod    sg13g2_buf_1, 60 fF  shift    fast    +0.7 to +8.1       -7.0 to -3.5
demod    sg13g2_buf_1, 60 fF  capture  slow    +2.7 to +6.4       -9.0 to -5.2
demod    sg13g2_buf_1, 60 fF  capture  typ     +1.5 to +3.6       -8.1 to -5.7
demod    sg13g2_buf_1, 60 fF  capture  fast    +0.7 to +1.9       -7.7 to -5.8
demod    sg13g2_buf_8, 5 fF   func     slow    -6.0 to -3.0       -7.6 to -3.3
demod    sg13g2_buf_8, 5 fF   func     typ     -4.2 to -2.2       -7.2 to -4.2
demod    sg13g2_buf_8, 5 fF   func     fast    -3.1 to -1.6       -6.9 to -4.7
demod    sg13g2_buf_8, 5 fF   shift    slow    -5.6 to -3.5       -7.0 to -3.5
demod    sg13g2_buf_8, 5 fF   shift    typ     -3.9 to -2.6       -6.8 to -4.4
demod    sg13g2_buf_8, 5 fF   shift    fast    -2.8 to -2.0       -6.6 to -4.9
demod    sg13g2_buf_8, 5 fF   capture  slow    -5.4 to -3.8       -6.8 to -4.8
demod    sg13g2_buf_8, 5 fF   capture  typ     -3.8 to -3.0       -6.7 to -5.3
demod    sg13g2_buf_8, 5 fF   capture  fast    -2.8 to -2.2       -6.6 to -5.6
=======  ===================  =======  ======  =================  =================

Port by port, ``demod8`` reads 1.9 to 10.4 ps under flat timing after, and
``demod`` 0.3 to 11.3 ps. Both ends are scan_in[5] of ``demod`` with the
strong buffer: hold at shift slow reads 0.3 ps under, and hold at shift fast
11.3 ps.

The new checks were each seen to fail on a bad input. The probe times the
writer's slopes itself, and the others ran outside the Makefile on copies of
run v2's ``demod8`` views and work folder:

==========================================  ===================================================
Bad input                                   Result
==========================================  ===================================================
the writer's slopes, in the probe           ``sg13g2_buf_1``: 72 ports of ``demod8`` and 73 of
                                            ``demod`` optimistic, by up to 2.2 ps;
                                            ``sg13g2_buf_8``: passes
rise transition tables of sym_valid at      check, func: 2 faults
90% in the func slow model
func SDC without its ``set_timing_derate``  check, func: 945 faults; correct, func: stops
lines                                       with 3 faults
a setup group made ``combinational`` in     correct, func: stops with 1 fault
the writer's func slow model
==========================================  ===================================================

The first fault of each, the writer's slopes in ``demod8`` first:

.. code-block:: text

   func slow: sym_i[3] setup: model +3.0460 ns is optimistic against flat +3.0444 ns
   func slow: sym_valid rise max slew: model 0.1308 ns, flat 0.1463 ns
   func slow: the hand-off SDC gives derates {}, not early and late
   func slow: slopes not derated: the hand-off SDC gives derates {}, not early and late
   func slow: slopes not derated: core_rst_n: timing group combinational at line 1527 has no derate rule

Left out and unchecked
----------------------

* The models hold no path inside the block, so register-to-register timing
  and the crossings' ``set_max_delay -ignore_clock_latency`` bounds are not in
  them. Ports with no clocked check keep the writer's arcs, uncorrected, and
  say so at the pin.
* The probe covers two drivers and loads besides the interface's. Weaker
  drivers, heavier loads or drivers other than buffers are not checked, and
  the errors that the 6 ps guard covers grow with the distance from the
  interface's conditions.
* The output slews are the writer's. They are within 4.3 ps of flat timing's
  at the interface's conditions and within 1.7 ps at the probe's (run v2),
  and not derated, since the timer derates no slew.
* The models' power is added afterwards, as in the run record *Power by
  clock domain and the hand-off power models*, and the context check is
  repeated on the finished files.
