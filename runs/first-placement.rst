First placement
===============

Run p1 (commit b7a9775) took the scan-swapped netlist through floorplan, grid,
global placement, scan stitching, repair and detailed placement.

The outline was derived from the synthesized cells with every flop counted as
its scan twin (982,612 um2), 18% more for the tree and repair, and the SRAMs, at
53% utilization: a die of 2437.92 x 1523.34 um (1.600:1), larger than the
planned 2,050 x 1,280 um because the engine has twice the estimated cells.
Detailed placement reports 51.2% utilization before the clock tree.

========  ===============  =========================================================
Clock     Setup slack      Worst endpoint
========  ===============  =========================================================
clk_core  +0.68 ns         ``u_core.u_interp.g_rail[1].horner[16]`` (Horner step)
clk_fe    +2.36 ns         ``u_ring_ptr.alloc_ptr[37]``
pclk      +5.53 ns         ``u_apb_regs.prdata[16]``
========  ===============  =========================================================

Clocks are ideal at this stage, so the figures leave out skew and the SRAM
clock insertion. Hold at the fast corner fails at the SRAM data inputs
(clk_core -0.23 ns at ``u_ctx_taps`` A_DIN, clk_fe -0.26 ns at a ring's A_DIN)
because nothing has repaired hold yet. Global routing estimated two gcell edges
over capacity by one track at the south-east corner of the ring column, none at
the channel mouths.

The scan swap converted 7,027 flops (all but the OCC control flops), stitched
into eight chains: six on clk_core of 958 or 959 flops, one on clk_fe of 1,073
and one on pclk of 203. The ring SRAMs' memory enable needs 2.9 ns of setup and
is driven through the ring pointers' decode. It met timing after repair, but it
is the path to watch after the tree. The placed picture is ``runs/place.png``.
