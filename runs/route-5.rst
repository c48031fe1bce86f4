route-5: power grid for the design rules and the macro drop
============================================================

This run took commit 442659c from the floorplan to GDS and the hand-off views
(``make route views``, eight threads, 12.9 minutes). The RTL, the synthesized
netlist and the stages before the power grid are those of route-4. Only the
grid changed, for the two faults that signoff-2 found in it and the drop that
signoff-2b found at the east macro column.

Cause
-----

The grid joined its M5 straps to the M8 straps by full via stacks. Under a
1.6 um M8 strap such a stack leaves an M6 pad 1.57 um tall, against M6's
0.64 um limit (``M6.W.2``), and the stack generator placed its V6 cuts 34 nm
apart, against 45 nm (``V6.S.1-2-3``).

The east column's macros are crossed by one M5 strap of each net, the west
column's by two, so each east macro drew its 4 mW through one column of M4
vias. An analysis in the router's power-grid solver on the route-4 layout (each
macro at 4 mW, cells at a uniform activity, supplies fed over the M9 straps
only, a diagnostic that the project does not keep) put the four east macros at
20.5 to 20.8 mV on VSS and the west ones at 12.8 to 12.9 mV, which matches the
21.7 mV that signoff-2b measured at macro 2.

Fix
---

- Every M5-to-M8 stack has at most six rows of cuts at a 78 nm pitch. Its M6
  pad is then 0.444 um tall and its V6 cuts stand 46 nm apart.
- Each macro has its own M5 straps, a pair every 1.08 um over its body, 0.3 um
  clear of its pin edge, joined to its M4 stripes, to the M6 straps and to M8.
  The macro grid has no halo, so the core straps run up to the macro edge and
  the rails beside the macros keep their vias.
- M8 and M9 carry no signals, so their straps now repeat every 10.8 um instead
  of 21.6 um. Each M9 strap is a supply pin, 12 of each net instead of 6.

Fewer cuts in each stack alone raised the drop (24.1 mV in the same
analysis), and the denser M8 and M9 alone brought it to 14.5 mV. The macro
straps with the denser M8 and M9 brought it to 6.1 mV.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - route-4
     - route-5
   * - setup WNS at SS, hold WNS at FF (router, extracted)
     - +22.4 ps, +10.9 ps
     - +26.5 ps, +11.4 ps
   * - shift-mode hold WNS at FF
     - +10.9 ps
     - +11.4 ps
   * - global-route overflow, detailed-route violations
     - none, 0
     - none, 0
   * - placed cells, cell area without macros, taps and fill
     - 95,793, 13,354 um2
     - 94,858, 13,279 um2
   * - fillers
     - 322,260
     - 324,284
   * - M6 pad height, V6 cut spacing in the grid
     - 1.572 um, 34 nm
     - 0.444 um, 46 nm
   * - worst macro drop on VSS (router's solver, diagnostic)
     - 20.8 mV
     - 6.1 mV

The whole sign-off run on this layout is signoff-3.
