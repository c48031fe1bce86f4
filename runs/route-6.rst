route-6: scan enable timed in shift mode, ECO stage
===================================================

This run took the route-5 placement (commit e3637e7's RTL, netlist and stages
up to timing repair) through the clock tree, routing, the new ECO stage, fill,
final layout and GDS (``make route``, eight threads, 8.0 minutes) with the
constraints and flow of commit 6f253ea. Two things changed since route-5.

Cause
-----

The constraints of every mode held ``scan_en`` by case analysis, so no mode
timed the path from ``scan_en`` to the 13,163 scan enables and the six root
gates' test enables. The tester changes ``scan_en`` between shift and capture,
and the requirements give it 40% of the ``clk_scan`` period, so the tree
behind it must settle within the rest of the period.

With the shift constraints holding the two OCC multiplexers' select pins
instead of the port, a timing session on the route-5 layout found every enable
met setup with over 4 ns to spare but missed hold at FF by up to 10.3 ps. The
missing paths run from the port through the first buffer of the tree straight
to the scan enables of ``u_lookahead.payload``, whose clocks arrive 30 ps after
the mean arrival that the port's budget counts from.

.. code-block:: text

   u_lookahead.payload[3806]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  223.71  213.41  -10.30 (VIOLATED)
   u_lookahead.payload[3486]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  223.66  213.55  -10.11 (VIOLATED)

Fix
---

- ``constraints/shift.sdc`` holds the OCC multiplexers' selects by case
  analysis (``A2`` at 0, ``B2`` at 1) in place of ``scan_en``. A select is
  ``test_mode`` and ``scan_en``, so ``clk_scan`` reaches the trees only while
  ``scan_en`` is high. The flow's hold repair in shift mode then sees these
  paths, and the routing stages are rebuilt when the shift constraints change.
- The final stage writes the latest ``scan_en`` path at SS and the earliest
  at FF to ``reports/scan_enable.txt``.
- A post-route ECO stage (``flow/eco.tcl``, database ``14_eco``) stands
  between detailed routing and fill. Here it found nothing to repair.

Result
------

The clock tree stage's hold repair found 1,098 endpoints below its margin
instead of 1,060 and placed one more buffer, at the root of the ``scan_en``
tree. Global routing's repair then took a different course (1,080 buffers
for setup instead of 563), which left 419 more cells. The ECO stage reported
every scene within its margins:

.. code-block:: text

   ECO before: setup slow   28.7 fast  254.4 shift_slow  552.1 shift_fast  743.2, hold slow   29.1 fast   11.9 shift_slow   36.1 shift_fast   11.9, slew 0 capacitance 0 fanout 0
   ECO: nothing to repair, the routed database is saved unchanged

The worst ``scan_en`` paths of the final stage, with the flow's extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - endpoint
     - arrival after the port
     - slack
   * - setup, shift, SS
     - ``u_gate_odu_read.u_icg`` test enable, through 11 buffers in series
     - 1,496 ps
     - +4,187.1 ps
   * - hold, shift, FF
     - ``u_lookahead.payload[3806]`` scan enable, through a hold buffer at
       the port
     - 70.6 ps
     - +25.5 ps

The settling time of the ``scan_en`` tree at SS is therefore 1.50 ns from the
pin. The tester must wait at least that long between ``scan_en`` falling and a
capture trigger. The 11 buffers in series on the way to the root gate come
from the electrical repair of fanout and slew before detailed placement
(stage ``9_detail_place``), and they are not balanced
against the other branches, since the 6 ns that the budget leaves hold them
with a wide margin.

.. list-table::
   :header-rows: 1

   * - figure (final stage, flow's parasitics)
     - route-5
     - route-6
   * - setup at SS, func and shift
     - +26.5, +551.0 ps
     - +28.7, +552.1 ps
   * - hold at FF, func and shift
     - +11.4, +11.4 ps
     - +11.9, +11.9 ps
   * - ``scan_en`` timed at its enables
     - no
     - yes, 13,163 scan enables and 6 test enables
   * - placed cells, cell area
     - 94,858, 13,278.9 um2
     - 95,277, 13,346.4 um2
   * - global-route overflow, router violations
     - none, 0
     - none, 0

The whole sign-off of this layout is run signoff-6. Run signoff-5 stopped
before it, on a crossing entry that the freed ``scan_en`` called for.
