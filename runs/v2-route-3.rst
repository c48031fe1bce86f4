v2-route-3: release 2.0 with the repair patch
=============================================

This run is ``make v2-route`` with eight threads, on the release 2.0 sources
with ``v2/v2_repair.patch`` applied after the macro clock patch. The patch
changes ``read_scheduler``, ``calendar_sync`` and ``config_regs`` and two
port connections of the top (run repair-1 gives the faults and tests). The
floorplan, pins, grid and settings are those of run v2-route-2. The whole run
took 14 minutes.

Synthesis
---------

.. code-block:: text

   module imp_mapper: 454 clock gates for 5984 bits, of which 0 keep a multiplexer; no gate for 3871 bits in small sets and 0 with a late or untimed enable; 33 register bits are kept
   78130 cells, 13233 of them registers, area 13190.6

The synthesized netlist has 961 cells and 60 registers more than that of
run v2-route-1 (77,169 and 13,173). The new registers hold a committed
step for the three cycles by which the visible fill now trails the fetch
engine's view of it, and the status fields that a read takes at its own
place in the order of words.

The first try of this run stopped at the scan stitch:

.. code-block:: text

   Error: scan_stitch.tcl, 42 4003 scan flops of clk_flx do not fit 9 chains of 420

The patch then also held each client's overflow limit, 23 x n, in a 10-bit
register, 120 ``clk_odu`` flops. With them ``clk_odu`` had 9,340 scan flops,
more than its 22 chains hold (9,240, with 80 spare before the patch), so it
took a 23rd chain from ``clk_flx``, whose 4,003 flops need ten. The limit is
now formed from the slot count in the compare again, as before the patch,
and ``clk_odu`` has 9,220 scan flops, 20 below its chains' capacity.

Result
------

The stages' slack from the router's timer (ps, SS setup and FF hold in func,
with the flow's parasitics from the clock tree on):

.. list-table::
   :header-rows: 1

   * - stage
     - v2-route-2 setup
     - v2-route-3 setup
     - v2-route-2 hold
     - v2-route-3 hold
   * - clock tree
     - +14.3
     - -30.8
     - +10.0
     - +8.7
   * - global route
     - +17.3
     - -0.8
     - +10.8
     - +10.1
   * - detailed route
     - +27.2
     - +16.6
     - +9.9
     - +10.0
   * - ECO stage
     - +27.5
     - +16.6
     - +11.7
     - +10.0

.. code-block:: text

   ECO before: setup slow   16.6 fast  220.8 shift_slow  501.0 shift_fast  717.8, hold slow   22.5 fast   10.0 shift_slow   34.1 shift_fast   10.0, slew 0 capacitance 0 fanout 0
   ECO: nothing to repair, the routed database is saved unchanged
   Cells: 90728 placed cells, 13194.8 um2 without macros, taps and fill

No global route overflowed, detailed routing ended with 0 violations and the
antenna check with 0. The worst ``clk_odu`` path at SS runs from the
look-ahead's slot positions to the fetch engine's grant index (+16.6 ps),
the fetch view of the repair's early committed step. The router's slack is
10.9 ps under that of v2-route-2, and sign-off's own figures are in the
release run. The 32 chains hold 13,223 scan flops, ten of ``clk_flx``
(400 to 401) and 22 of ``clk_odu`` (419 to 420).

The final DEF has the MD5 sum 55d463495d0f090ed801bab34ac40905.

Not run here: the sign-off command's timing, drop and design-rule checks,
which the release run makes on the same layout.
