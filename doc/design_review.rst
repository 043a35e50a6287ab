Aedicule-DEMOD design review
============================

The plan was reviewed before design work by readers who had only the
requirements and the plan, working concrete cases through it. A second reading
of the plan added cases C1 to C5. Each row gives the failing case, the fix that
went into the specification, and the test or run that covers it. Case E1 was
found after release 1.0 in the gear-shift runs of the reference model, and
release 1.1 answers it; that change was not put to separate readers. The clock
gating of release 1.2 was reviewed against the requirements and the plan
before its design, and cases P1 to P5 came from that review. The
eight-channel derivative was reviewed against the requirements, the plan and
the project's documents, RTL, layout scripts and run records before its slot
study, and cases D1 to D3 came from that review. The hand-off models of both
levels were reviewed against the requirements, the integration notes, the
model and constraint scripts, the idle power script and the timer's model
writer before they were built, and cases H1 to H7 came from that review.
The speed grade ``demod8_150`` was reviewed against the requirements, the
plan and the speed grade's limits, and against the testbench, the constraints,
the equivalence scripts and the derivative's run records, before its work
began. Cases S1 to S7 came from that review. S7 concerns the plan's figures
and has no run. The area recovery of release 1.3 was reviewed against the
requirements and the plan, with its arithmetic recomputed, before its work
began, and cases A1 to A3 came from that review.
Bench runs are named by their ``+test`` argument.

======  ========  ===========================================  ===============================================  ==============================
Case    Severity  Failing case                                 Fix or reason for none                           Test or run
======  ========  ===========================================  ===============================================  ==============================
R1      serious   Four channels enabled together on empty      Only the samples beyond what the current visit   ``four``: four channels from
                  rings: the channel in service counts as      still needs count for the channel in service,    empty rings, every symbol
                  ready at half-way, is chosen again, and      and the interpolator never reads past the        checked, no overflow
                  reads past its write pointer                 synchronized write pointer
R2      serious   Once traffic settles the next channel is     The fullest enabled channel is chosen and        ``workload``: dead cycles
                  ready only after the half-way point, so no   prefetched at half-way, ready or not, and        measured in every visit,
                  prefetch happens and a swap costs 14 to 22   starts as soon as it is ready                    fails above 12
                  cycles
R3      serious   Root gates closed on channel enables alone   The gate enable also covers busy pipeline,       ``idle``: status read and
                  hang a status read, lose an enable write     FIFO and write-back and pending crossings; the   enable from idle, last
                  and freeze sym_valid                         synchronizers and crossing receivers sit on      channel disabled with
                                                               the ungated branch, a taken enable empties its   sym_ready low; restart
                                                               ring there, and restart and front-end reset      bench ``stall_restart``,
                                                               flags wait for the gated clock                   ``stall_fe_reset``,
                                                                                                                ``stall_enable_other``
R4      serious   A reset of one domain clears its pointer     Either reset clears both pointers of every       ``core_reset``, ``fe_reset``:
                  alone; the other side computes a fill of     ring, each side synchronously in its own         in mid-traffic, then
                  320 and reads stale words                    domain, and rings count as empty until both      traffic checked
                                                               sides are out of reset
R5      serious   After a one-domain reset the core's copy     Every reset ends with one whole-configuration    ``core_reset``, ``fe_reset``,
                  of the configuration depends on the parity   transfer requested by the domain that was        an even and an odd number
                  of earlier writes                            reset                                            of writes
R6      serious   In capture mode a full false path between    Every crossing keeps set_max_delay with          sign-off timing in capture
                  OCC clocks leaves the crossings unbounded    set_false_path -hold in every mode               mode, both corners
R7      serious   Back-to-back APB writes change held          A write waits with pready low until each         ``gain``: back-to-back GAIN
                  configuration data while clk_fe captures it  receiving domain has taken the previous update   writes, result checked
                                                                                                                through the symbols
R8      minor     A reset in mid-transfer clears sym_valid     Output data registers have no reset              ``core_reset``
                  and data at different moments
R9      minor     OCC control flops cannot be on a chain       They are the only non-scan flops, and listed     scan shift simulation
R10     minor     53% utilization ignores scan, tree and       53% is measured on the final layout, and the     utilization on the routed
                  repair growth                                outline is sized with that allowance             design
R11     minor     Eight rings do not fit one column at 16      Two columns of two pairs at 16 multipliers;      not built (12 multipliers)
                  multipliers, and the tag limit was fixed     the tag limit is ``N_MULT/2``
R12     minor     SRAM read delay taken at its best point      5.25 to 5.57 ns used; every SRAM output is       placed and signed-off setup
                                                               registered at its pins                           on SRAM outputs
R13     none      The cell ceiling of 64,000 read as a         Kept as a ceiling. The plan sized the design at  first synthesis (runs s1, s2)
                  relaxed target                               about 32,000 cells; the first synthesis gave
                                                               about 64,000 at 12 multipliers, and the planned
                                                               size was corrected to that, with the reason in
                                                               its run record
C1      serious   A chosen channel that never becomes ready    The choice is made again when the chosen         ``starve``, ``starve_disable``
                  stops all six                                channel is disabled, or stays unready 64 cycles  stops, the rest go on; restart
                                                               after the visit while another is ready, and a    bench ``restart_chosen``,
                                                               channel is not ready in the cycle that its       ``restart_presetn``,
                                                               restart is seen; after a disable it is the last  ``disable_chosen``: the next
                                                               scan's ready channel if that is another enabled  visit after 12 or 13 cycles; a
                                                               one, or else comes from the first scan that      late disable (at most 53 or 54
                                                               begins after it, without waiting for the         cycles) is not tested
                                                               visit's end. A late disable leaves no time for
                                                               the prefetch, and the next visit is exempt from
                                                               the 12 dead cycles
C2      serious   Nothing initializes a context after          A context is invalid after each reset and on     ``idle``, ``starve_disable``:
                  power-up, reset or re-enable                 enable, and its next visit starts from the       channel repeats its first
                                                               initial context                                  symbols; restart bench
                                                                                                                ``core_reset``,
                                                                                                                ``quick_restart``
C3      serious   A context restore brings back a ring read    The read pointer is not in the context; each     ``fe_reset``: front-end reset
                  pointer from before a reset                  ring reset clears its only copy                  while a channel waits
C4      serious   A one-domain reset changes pointers and      Ring pointers and sym_valid are cleared by       ``core_reset``: sym_valid falls
                  sym_valid asynchronously under running       resets asserted on the reader's clock, and the   on a clock edge, whole
                  logic                                        core's reset, which clears what the FIFO         symbols only; reset edge
                                                               samples, is asserted on the clock too            bench: FIFO inputs change
                                                                                                                on clock edges only
C5      serious   No minimum reset length, so a short core     Each reset lasts at least 200 ns                 ``reset_sweep``: every reset at
                  reset can lose the configuration                                                              200 ns, alone and together
E1      serious   A KI_T write of the 256-QAM gear shift       Release 1.1: the error is scaled by KI_T before  ``gain`` run, ``gear_wide``:
                  halves the timing frequency already held,    the integrator, which holds the frequency with   64-QAM at 1,000 ppm and a
                  so 1,000 ppm is never acquired               15 fraction bits; sum in stage 10, W in stage    KI_T write in lock
                                                               11
P1      serious   A gate in series with a bank's buffer        The tree builder builds each gated branch and    clock tree report after the
                  levels adds 0.5 to 0.65 ns: 2.85 ns in       balances it against the free ones; every         tree, and the own clock tree
                  shift if balanced, 1 ns of skew if not       attempt is judged on the tree report first       script on the routed layout
P2      serious   Recovered area in the fixed outline falls    The outline stays while the final utilization    floorplan check on the final
                  below the utilization target                 stays within the check's range                   layout
P3      serious   The standard-cell figure and sign-off's      The goal is sign-off's figure (71.80 mW, SRAMs   sign-off's power goal and the
                  figure differ by the SRAMs, so a 10% cut     and idle logic included); the own full-load      own idle script on the same
                  of standard cells misses it                  and idle figures are reported beside it          layout
P4      serious   Nothing compares the function of 1.2 with    1.2's RTL is proved against 1.1's register by    ``make release_equiv`` in
                  1.1                                          register, clock gates taken as enables; no       ``make signoff``, and a copy
                                                               register changes its next state, so none needs   with one enable narrowed
                                                               a proof of its own
P5      serious   The capture and shift checks cannot see      A netlist check of every new gate's test enable  own checks ``gates`` and
                  the new gates, so a gate with its test       and clock source, and a capture run from a       ``gated_capture`` on the final
                  enable on test_mode passes everything        fully loaded state behind one gate per domain;   netlist, both failing on a
                                                               the scan trace walks through gates               copy on test_mode
D1      serious   Three-cycle slots lengthen the timing,       The slot study sets the derivative's latencies   model cold starts at
                  carrier and tap loops (W first used by       to 4 / 4 / 3, with the carrier update in stage   ``N_MULT = 16`` (*Cold starts
                  symbol n + 4, carrier update between two     18; the model takes them from ``N_MULT``; the    at eight channels*); the
                  derotator lookups in stage 17, taps seen     cold starts of A and B were run again and the    derivative's ``loop``, ``gear``
                  after 7 cycles against 6), which the         derivative's procedure raises the 64-QAM lock    and ``gear_wide`` bench runs
                  specification, model and acquisition         threshold to 25 dB                               against the model's cases
                  figures assumed at 3 / 3 / 2
D2      serious   At eight channels ``tag < 3'(N_CH)`` is      Range checks are four bits wide; the tag         derivative's ``tag7`` case
                  ``tag < 0``, so every sample is dropped      monitor and its count answer are built only      (tag 7 reaches ring 7,
                  and BAD_TAG_COUNT saturates; the clk_fe      below eight channels, and BAD_TAG_COUNT reads    BAD_TAG_COUNT 0), its clk_fe
                  capture check's tag-7 observable is gone     0 at eight; the clk_fe capture check gets an     capture check and its bad
                                                               observable that exists at eight channels         input
D3      serious   Eight rings in one column nearly set the     One column of four pairs whose gaps, margins     floorplan check on the
                  die height, and two columns leave 942 of     and channels shrink before the die grows; the    derivative's placed and final
                  2,556 um of core width for logic needing     outline comes from the netlist at 53% and 1.6:1  layouts, with global routing
                  about 1,240                                  (gaps 17.2 um at 69,247 cells)                   overflow at channel mouths
H1      serious   A session holding only the model cannot      Each model session applies every budget plus     context check in ``make
                  apply the port budgets, which count from     that clock's mean register arrival for the       handoff`` (run v1), and the
                  the mean register arrival inside the         mode and corner, measured in the flat session    same check with the raw
                  block: every port slack moves by the mean    on the hand-off SPEF (output budgets less it);   budgets failing
                  insertion delay, 0.5 to 2.3 ns               the figures are in each model's header and
                                                               the integration notes
H2      serious   The model writer drops the 5% derates,       Every clocked port's arcs are shifted to flat    context check, never
                  keeps early arcs nearly equal to late        timing with derates, the late groups from        optimistic and at most 10 ps
                  ones and sets checks at zero slew, so the    setup and the early ones from hold, 1 ps         under flat timing per port
                  raw models read up to 0.15 ns optimistic     under flat timing; the chip applies no derate    group; the writer's models
                                                               to the block's cell                              fail it (run v1)
H3      serious   Sign-off keeps one worst setup and hold      A flat session of the hand-off netlist, SPEF     per-group table of both
                  per mode and corner, mostly internal, so     and SDC gives every port group's reference,      levels (run record *Timing
                  it is no reference per port group;           and is held to sign-off's 18 figures within      models per mode and
                  release 1.2's report was not kept            0.01 ns; release 1.2's rebuilt layout got a      corner*); run r12t
                                                               sign-off timing run (r12t)
H4      serious   A power check on the total cannot fail       Power per clock domain on the flat layout,       power check in ``make
                  when a small pin's energy is left out or     SRAM ports by their own clock; each pin's        handoff`` (run v1), with
                  put on the wrong pin (pclk in func,          energy times its frequency within 2% of its      each pin's energy left out
                  clk_core and clk_fe in shift)                domain, and one session at other frequencies     in turn and energy moved
                                                                                                                between pins, all failing
H5      serious   No checksum of d2's final DEF is recorded,   d2's commit rebuilt in its own tree (``make      ``make release
                  so "equal to d2's" would compare the         release RELEASE=d2``) gives the checksum, run    RELEASE=d2``, run d3's
                  layout with itself                           d3 ties it to d2 by the record check; the        record check and
                                                               hand-off build compares the files its sessions   ``layout_d2``, and
                                                               read before and after them                       ``make handoff_bad_layout``
H6      serious   The capture clocks toggle at their full      Energy per OCC pulse per domain from a capture   power check: the capture
                  rate while the OCC passes two pulses per     simulation of the final netlist on the final     model at two pulses per
                  pattern, so a power tool charging each pin   parasitics; the notes tell the chip to set       pattern within 2% of the
                  edge overstates capture power; no capture    each capture pin to two pulses per pattern       simulation's average, and
                  figure existed                                                                                at full rate disagreeing
H7      serious   Release 1.2's views were built by its own    The current tree's scripts build both levels,    ``make handoff`` for both
                  tree's scripts, func only; the checksum      each session reads the checked DEF, and a        levels (run v1), and
                  covered the DEF while the models and LEF     changed DEF, GDS or netlist stops the build      ``make handoff_bad_layout``
                  were read from the database
S1      serious   At 6.667 ns the errors run's flood of 700    Stimuli, waits and bounds that assume the core   ``signoff run --only
                  samples never overflows the ring that the    period are derived from it, the ring depth and   design,bench`` of demod8_150,
                  faster core drains (STATUS 00008484, irq     the transfer's length; the flood overflows at    demod8 and demod on the
                  and CLEAR wrong), so the bench fails on      any core period up to 6.667 ns                   current RTL (run record
                  unchanged RTL                                                                                 *Testbench at any core
                                                                                                                period*)
S2      serious   The reset sweep steps a fixed 7.3 ns, so at  The sweep's step and count follow the core       ``reset_sweep`` at 7.272 and
                  6.667 ns two core cycles of the transfer     period and the transfer's length, and the run    6.667 ns, every cycle of the
                  after an enabling CH_CFG write get no reset  prints the cycles it reached                     transfer reached
S3      serious   Recoded taps, muxes moved ahead of their     Not used; changes keep every register's value    each change against a381c31
                  registers and one-hot slot selects change    or are proved with a mode that decides, named    and the six-channel proof
                  what registers and context words hold, or    per kind of change, and stay inside N_MULT = 16  against 1.2 (``make
                  lengthen a failing path, and cannot pass     where the logic allows                           equiv_d2``, ``make
                  the register-pairing proof                                                                    release_equiv``); the slot
                                                                                                                select copies did not decide
                                                                                                                and were dropped (record
                                                                                                                *Speed grade closure*)
S4      serious   The bench allows 12 dead cycles a visit, so  The bench prints the worst dead cycles a visit   goal on ``bench_dead_cycles``
                  a change that costs the context swap two     as a figure, and the speed grade's               in ``signoff/demod8_150.toml``
                  cycles still meets the rate goal             configuration holds it at 10 with a goal of its
                                                               own
S5      serious   The DFE loop, the first tap's odd multiples  d2's routed layout is timed at 6.667 ns and      run g1 and the run record
                  and the SRAM capture flops at the macro      those paths are given with their clock arrivals  *Speed grade analysis*
                  pins, which no RTL change may touch, were    before any RTL work; where they fail, the
                  budgeted from release 1.2's layout           layout closes them
S6      minor     Crossing, scan port, reset and capture       Every period-tied constraint is derived from     written SDCs of demod8 and
                  bounds tied to the core period are written   one variable per clock, set by the level or      demod unchanged, demod8_150's
                  as 7.272 ns                                  grade being built                                at 6.667 ns (runs w6, w8,
                                                                                                                w150, record *Constraints from
                                                                                                                one period per clock*)
S7      minor     The plan quoted the largest insertion and    The plan's table and text corrected (clk_core    none (the plan's figures)
                  skew over every clock as clk_core's, and     2.353 / 0.291 ns in d2; 0.12 to 0.26 ns short
                  the range of the failing paths' shortfall    on 1.2's figures)
                  was wrong
A1      serious   1.3's RTL and flow changes reach the speed   The speed grade keeps q1's netlist and layout;   the speed grade's synthesized
                  grade through the shared source and flow,    RTL changes that touch N_MULT = 16 logic stay    netlist and final layout
                  where the same paths miss at 6.667 ns and    inside N_MULT = 12 (the tap update's carry form  rebuilt from the checkout and
                  its cell area has no margin                  in both leaves N_MULT = 16 unchanged), and the   compared with q1's checksums
                                                               flow's area settings are per level               (``runs/synth-q1.sha256``,
                                                                                                                ``runs/layout-q1.sha256``) in
                                                                                                                ``make signoff``, which signs
                                                                                                                it off again
A2      serious   A new netlist of the speed grade cannot      As A1: the speed grade's layout stays q1's       as A1
                  keep both its outline and LEF and 53%
                  utilization
A3      minor     The outline sized from the area target with  A provisional layout of 1.3's netlist with its   run m6 and the run record
                  an allowance for tree and repair that 1.3    final settings gives the growth from the scan    *Area recovery of the
                  itself cuts lands off 53%                    netlist to the final layout, the outline is      six-channel engine*; the
                                                               sized from it and frozen with the RTL            floorplan check at 52.5 to
                                                                                                                53.5% on the final layout
======  ========  ===========================================  ===============================================  ==============================
