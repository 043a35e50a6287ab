Functional ECO of the timing integrator
=======================================

Release 1.1 changes the timing loop filter of ``interp`` (run record *Timing
integrator that holds the frequency*). The change is made on the routed 1.0
database, so that floorplan, macros, pins, power grid, scan chains and clock
tree stay as signed off. ``make`` applies the patches of ``eco/`` to a copy of
the sources, synthesizes the copy, writes a logic patch and runs the ECO stage
on ``build/demod/final/demod.odb``.

How the patch is found
----------------------

Synthesis does not keep gate or net names from one run to the next, and a
small RTL change moves the mapping of unrelated logic too: comparing the new
netlist with 1.0's structurally, 54,000 of 64,000 cells differed. The patch is
therefore found by function. ``flow/functional_patch.py`` simulates the routed
netlist and the new synthesis on the same 2,048 random values of every port,
register output and SRAM output (``scan_en`` and ``test_mode`` low) and compares
every register's data input. 33 differ, ``acc[23:0]`` and ``step[8:0]`` of
``u_core.u_interp``, exactly the registers that the RTL patch changes. Their new
fan-in cones are copied back to outputs of registers, SRAMs and clock gates and
to input ports, and the script simulates the routed netlist with the written
patch applied once more, which must give every register the new function. A
patch with one input moved to another net fails that check (a combinational
loop here), and so does any mismatch at a register input.

The layout stage, ``flow/functional_eco.tcl``, creates the cells at the centre
of the pins they connect, reconnects the 33 data pins, removes the logic left
without loads, legalizes with every other cell locked, reroutes the touched
nets, repairs only paths through the patch on the sign-off extraction, refills
and routes again until no antenna or router violation is left.

Attempts
--------

All runs were judged on the ECO stage's own extraction, which the final stage
repeats. The first four missed setup in the changed logic only, and each next
attempt followed from the failing path of the one before.

====  ==============================================  =======  =======  ========  =======
Run   Patch                                           Patch    Added    Removed   Setup,
                                                      cells                       slow
====  ==============================================  =======  =======  ========  =======
p1    cones cut at any 1.0 net of equal value         634      673      553       -2.343
p2    cones cut at registers, SRAMs and ports only    1,249    1,276    679       -1.356
p3    ``acc`` summed in stage 10 from the registered  812      840      679       -0.925
      error
p4    W in stage 11 from the registered ``acc``       614      643      679       -0.302
p5    synthesis budget of 5.0 ns on the filter        720      745      679       +0.149
====  ==============================================  =======  =======  ========  =======

p1 hung the new logic on 1.0 nets that arrive late. Its worst path ran through
old logic to 5.69 ns and then through about 25 patch cells. p2 copied whole
cones instead, and the worst path became the new logic itself: 42 levels from
``gardner_early_i`` through the four-term error sum, the shift by ``15 - KI_T``,
the 32-bit sum with ``acc`` and its saturation. In 1.0 the error sum and the
sum with ``acc`` merge into one carry chain, and the shift between them now
keeps them apart. The RTL therefore sums ``acc`` in stage 10 from
``error_s_reg``, which stage 9 already held, and forms W in stage 11 (p3, p4).
Stage 11 is the last cycle before symbol n + 3 reads W and before a swap, and
the bench, whose symbols match the model bit for bit, passed with each form.

p4 still missed by 0.30 ns on ``kp_t`` through the shift of the registered error,
the sum and the clamp, with the patch cells at the sizes synthesis chose for an
estimate of the layout. Repair on the routed database did not go further, so
the ECO's synthesis gets a budget of 5.0 ns to ``acc`` and ``step``
(``constraints/eco_synthesis.sdc``), which builds wider adders there (p5).

.. code-block:: text

   functional_patch: 33 registers changed, 720 cells and 720 nets added, 33 pins reconnected
   functional_eco: patch adds 720 cells and 720 nets, sweep removes 679 cells and 679 nets
   functional_eco: 745 added, 679 removed, 0 resized, 0 moved, 960 nets rerouted; setup WNS 0.149 at slow,
     2.532 at fast, hold WNS 0.341 at slow, 0.101 at fast; 0 slew, 0 load, 0 fanout, 0 antenna and 0 router violations

Equivalence
-----------

``make equiv`` proves the 1.1 RTL equal to its synthesis with that synthesis'
hints, and the synthesis equal to the ECO's final netlist register by register
(``scan_en`` held low). The final netlist against the RTL directly, with the new
synthesis' hints, ended undecided after 600 s, since 99% of its logic is 1.0's
mapping. Sign-off's own equivalence check compares the final layout with the
new synthesis.

Size of the ECO
---------------

The bounds in the ECO's sign-off configuration follow from the changed logic.
The patch is 720 cells and nets. Repair may add up to a tenth of that, so at
most 800 cells are added. The sweep can remove only the 1.0 cells that fed
nothing but the 33 registers, 679 of them, so the bound is 700. Resizing and
moving are allowed for 100 cells each, 2.5% of the 4,000 cells on paths through
the patch. Rerouted nets are the patch's 720 and repair's 80, the 679 nets that
go with the removed cells, the 93 existing nets that the patch reads and the 33
data pins' nets, and up to 200 that the router shifts to make way, at most
1,800.

Release run
-----------

The release run r11 (run record *Release run r11*) rebuilt the 1.0 database
from the checkout and made the same patch and ECO as p5. Its frozen check
passed on ports, pins, pin order, outline and clock tree, and it counted the
ECO against the whole design:

==========================  ======  ===============  ======
Figure                      r11     Whole design     Bound
==========================  ======  ===============  ======
Cells added                 745     78,481 placed    800
Cells removed               679                      700
Cells resized               0                        100
Cells moved                 0                        100
Nets rerouted               1,642                    1,800
==========================  ======  ===============  ======

The ECO stage counts 960 rerouted nets and 679 deleted ones, 1,639 together;
sign-off counts the deleted nets as rerouted. 6 of the rerouted nets are clock
nets whose wires the router shifted by a few um to make way; their cells,
places and sinks are unchanged, which is what the frozen clock tree holds.

Not checked
-----------

The patch's simulation is no proof, but the equivalence proofs and sign-off's
equiv and rtl checks are run on its result. Hold repair in the ECO stage was
not seen to act, because no path through the patch missed hold.
