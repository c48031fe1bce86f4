v2-route-4: release 2.0 with the ring check and the frame's wait
=================================================================

This run is ``make v2-route`` with eight threads, on the release 2.0 sources
with ``v2/v2_repair.patch`` applied after the macro clock patch, now with the
ring check and the frame's wait of run repair-2 in ``fill_tracker``,
``read_scheduler``, ``fetch_engine`` and ``calendar_sync``. The floorplan,
pins, grid and settings are those of run v2-route-3. Each try took about 10
minutes.

Tries
-----

The first try, on the patch with the ring check alone, ended with the
router's timer at -16.1 ps at SS after the ECO stage, on a single endpoint,
the enable of the request pipeline's root gate (``u_gate_odu_request``):

.. code-block:: text

   ECO before: setup slow  -20.9 fast  218.3 shift_slow  488.7 shift_fast  711.9, hold slow   28.7 fast    8.3 shift_slow   32.9 shift_fast    8.3, slew 0 capacitance 0 fanout 0
   ECO after:  setup slow  -16.1 fast  218.4 shift_slow  488.9 shift_fast  712.0, hold slow   29.9 fast   10.3 shift_slow   36.0 shift_fast   10.3, slew 0 capacitance 0 fanout 0

The path ran from the calendar in use (``table_calendar``, on the gated
configuration clock, 333 ps of insertion) through a chain of five full adders
to the gate's enable: the gate opens while any client holds slots, and since
run repair-1 that term was the OR of the slot counts that opcode 8 reads,
which are counted from the table through adders. The patch now takes the term
straight from the table, as whether any entry names a client, which is the
same condition without the adders. In run v2-route-3 the same path was the
worst at the clock tree stage (-30.8 ps) and was repaired by routing.

The second try, with that change, ended at +19.2 ps at SS and +12.1 ps hold at
FF. The third, with the frame's wait added to the patch, is the layout of
this run:

Synthesis
---------

.. code-block:: text

   module imp_mapper: 454 clock gates for 5985 bits, of which 0 keep a multiplexer; no gate for 3918 bits in small sets and 0 with a late or untimed enable; 31 register bits are kept
   81281 cells, 13304 of them registers, area 13502.1

The netlist has 3,151 cells and 71 registers more than that of run
v2-route-3 (78,130 and 13,233): the 71 flops of the ring check, and the logic
that decodes each macro read's entry, selects its mark and the expected pass
of its client, and keeps each client's head entry.

Result
------

The stages' slack from the router's timer (ps, SS setup and FF hold in func,
with the flow's parasitics from the clock tree on):

.. list-table::
   :header-rows: 1

   * - stage
     - v2-route-3 setup
     - v2-route-4 setup
     - v2-route-3 hold
     - v2-route-4 hold
   * - clock tree
     - -30.8
     - +16.3
     - +8.7
     - +10.0
   * - global route
     - -0.8
     - +16.7
     - +10.1
     - +10.3
   * - detailed route
     - +16.6
     - +28.2
     - +10.0
     - +9.5
   * - final (after the ECO stage)
     - +16.6
     - +28.0
     - +10.0
     - +12.0

.. code-block:: text

   ECO before: setup slow   28.2 fast  261.9 shift_slow  558.1 shift_fast  744.3, hold slow   30.1 fast    9.5 shift_slow   35.7 shift_fast    9.5, slew 0 capacitance 0 fanout 0
   ECO: 0 scenes miss the setup margin, 2 the hold margin, 0 limit violations
   ECO changes: 1262 cells added, 158 resized, 0 moved, 1262 rewired, 0 removed, 3273 nets rerouted
   ECO after:  setup slow   28.0 fast  261.7 shift_slow  558.6 shift_fast  744.5, hold slow   30.4 fast   12.0 shift_slow   35.7 shift_fast   12.0, slew 0 capacitance 0 fanout 0
   Cells: 97864 placed cells, 13840.6 um2 without macros, taps and fill

The routed layout's hold at FF (9.5 ps in func and shift) was under the ECO
stage's margin, and the stage added 1,262 hold buffers, which raised it to
12.0 ps with 0 routing violations after its own route; in run v2-route-3 the
stage found nothing to repair (10.0 ps). No global route overflowed, detailed
routing ended with 0 violations and the antenna check with 0. The worst
``clk_odu`` path at SS by the router's timer runs from the recovery's apply
stage to a client's fill (+28.0 ps). The layout has 7,136 placed cells more
than run v2-route-3 (90,728): 3,151 from synthesis, 1,262 from the ECO stage's
hold buffers and the rest from the buffering and hold repair of the earlier
stages.

The 32 chains hold 13,294 scan flops: ten of ``clk_flx`` (405 to 406) and 22
of ``clk_odu``, each full at 420.

The final DEF has the MD5 sum c3b310b2e767e7c9575585d78946e8fe.

Not run here: the sign-off command's timing, drop and design-rule checks,
which the release run makes on the same layout.
