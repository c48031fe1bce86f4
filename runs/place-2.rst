place-2: placement of the whole RTL with all bench runs passing
===============================================================

This run took the RTL of the read side's first commit, on which all twelve
testbench runs pass, through synthesis and placement in the project's flow
(``make place``), with the stitcher building 32 even chains of 444 to 455
flops because 14,454 scan flops overflow 32 chains of 420.

.. list-table::
   :header-rows: 1

   * - item
     - before repair
     - after repair
   * - ``clk_odu`` WNS
     - -81.9 ps at global placement, -97.5 ps after detailed placement
     - +28.7 ps
   * - ``clk_flx`` WNS
     - met
     - +180.7 ps
   * - crossings (0.94 ns bound)
     - met
     - +139.7 ps
   * - cell area
     - 15,399 um2
     - 15,544 um2, 61.1% of the core
   * - cells
     - 79,566 synthesized
     - 88,162 placed, with taps and buffers

Synthesis reported 14,464 registers. The worst paths at global placement end
at the request pipeline's macro probe flags (``p2_probe_flags``), which read
the class flags through the wide multiplexers beside the macros, and at the
look-ahead's in-flight flags. Repair met every endpoint, so no RTL change was
made for timing.

The placed netlist was proved equal to the RTL with scan held off. The RTL
still has out-of-range array reads in the read side, so the proof took the
RTL's x values as don't-care. The floorplan and scan check passed 13 items
and reported the chain length as open. ``signoff --early`` on the placed DEF
passed lock, placement (taps), sdc, constrained and exceptions in 22 minutes
with 6 cores.

What is not checked: hold, clock trees, routing, parasitics and power.
