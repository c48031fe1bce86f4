signoff-5: functional inputs seen as crossings in shift
=======================================================

signoff-5 was ``make signoff SIGNOFF_RECORD=1`` with eight jobs on a clean
clone of commit 0b3b2d6 (build folder empty). The layout built again to the
route-6 layout byte for byte, the views and their checks passed, and the
command then reported a failed crossing check after 490 s. The run was
stopped there, 9 minutes into the command, so that the fix could go into the
release run. Every check that had reported by then had passed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 277 s
   PASS  coverage     5 of 5 items passed, 383 s
   FAIL  crossings    13 of 14 items passed, 490 s
           fail unlisted/shift: 316 crossings with no [[crossing]] entry: flx0_block0[19] (asynchronous)
           to u_flx_input.g_phy[0].g_lane[0].payload_low[9] (clk_scan), flx0_block1[19] (asynchronous)
           to u_flx_input.g_phy[0].g_lane[1].payload_low[9] (clk_scan), flx0_valid (asynchronous) to
           u_flx_input.block_valid[0] (clk_scan) and 8 more.
   PASS  macros       7 of 7 items passed, 517 s
   PASS  equiv        6 of 6 items passed, 518 s

Cause
-----

The shift constraints now hold the OCC multiplexers' selects rather than
``scan_en``, so ``scan_en`` is free in shift mode and every scan flop's data
input is live to the timer. The functional inputs (``flx*`` and ``req_*``)
carry no clock in shift, where they are bounded like asynchronous pins, so the
crossing check took each path from them to a register on ``clk_scan`` as a
crossing, 320 in all, from ``flx*`` into the input stage and from ``req_*``
into the request pipeline, the configuration block and the request and
configuration gates' enables.

Fix
---

These paths carry nothing in shift. The tester holds the functional inputs
still, and ``clk_scan`` reaches the registers only through the OCC
multiplexers, whose select is ``test_mode`` and ``scan_en``, so every register
that ``clk_scan`` clocks takes its scan input. ``signoff/imp_mapper.toml``
lists them as crossings of the kind ``other`` in shift mode alone, with that
reason, which the command prints as not verified. The crossing check alone
(``signoff run --only crossings`` with its own output folder) then passed on
the route-6 layout with the new entry, 15 of 15 items, beside the release run.

The release run is signoff-6.
