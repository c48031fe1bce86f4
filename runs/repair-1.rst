repair-1: nine faults of the read side, the calendar transfer and the status
============================================================================

Nine faults were found at the ports of release 2.0, and the same RTL is in
releases 1.0 and 1.1. ``v2/v2_repair.patch`` mends eight of them on the
release 2.0 copy, after the macro clock patch, and run v2-route-3 lays the
patched level out anew. ``make v2-check-repair`` runs one test of each fault
(``tests/repair``) on the copy without the repair patch, where each must
fail, and on the patched copy, where each must pass. The locked bench is
unchanged and passes its 12 runs on the patched copy.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - no.
     - fault at the ports
     - cause
     - mend
   * - 1
     - a word carries a block of a ring entry that has been written again
     - the overflow is found on the visible fill, which trails the written
       ring by the units of four, the crossing and the leading PHY
     - not mended (see below)
   * - 2
     - a recovering client with marks near 23 x n overflows before its first
       drop, again and again
     - the fill gains up to 2n + 3 blocks between the middle and the first
       drop, and the limits allowed a middle up to 23 x n
     - the middle must be at most 21 x n - 6 (interface, plan under Client
       states); a drop is no longer applied once an overflow is found
   * - 3
     - a switch with one bad frame start gives clients each other's blocks
       for a whole frame
     - ``calendar_sync`` judged the C only when both PHYs had a frame start
     - the C is also judged when the pairing window ends with one frame
       start, and the clients are lost in the cycle that finds the
       disagreement
   * - 4
     - after a line stop a four-block word of a one-slot client misses a
       fetch
     - the fetch engine learned of a committed step a cycle after the fill,
       too late for a block that needs a fetch before the word's cycle 3
     - the fetch engine counts a step when the synchronizer shows it, and the
       visible fill four cycles later
   * - 5
     - the status counts writes that arrive after the read
     - ``config_regs`` formed the fields in cycle 7
     - queued writes and overflow are taken in cycle 4, the fetch miss and
       the client state in cycle 5, and opcode 11 clears at the same place
   * - 6
     - opcode 8 shows slot counts between the old and new table
     - the count was the successor walk's, cleared and counted up
     - the count is formed from the table that the read side holds
   * - 7
     - the status shows both PHYs locked while the ``clk_flx`` logic is in
       reset
     - the lock and C bits came from the table copy, kept through the reset
     - lock, C and disagreement read 0 while the in-reset flag is seen, and
       the copy's bits are cleared until the next table
   * - 8
     - after power-on a client reads a random visible fill
     - the fill had no reset
     - the fill and its step registers are reset
   * - 9
     - a ``clk_odu`` reset drops a write that ``clk_flx`` has taken
     - the pending write was cleared by the ``clk_odu`` reset
     - it is cleared only when both domains are in reset

Tests
-----

``make v2-check-repair`` on the build of run v2-route-3 (20 s in all):

.. code-block:: text

   v2-check-repair-unrepaired: status_order FAIL in 1 s, as expected: TEST status_order FAIL: status read ahead of three writes shows 3 queued writes, expected 0 (and 1 more)
   v2-check-repair-unrepaired: flx_reset_status FAIL in 0 s, as expected: TEST flx_reset_status FAIL: status read 5 with the clk_flx logic in reset shows PHY lock 11, expected 00
   v2-check-repair-unrepaired: power_on_fill FAIL in 0 s, as expected: TEST power_on_fill FAIL: 12 of 12 clients read a visible fill other than 0 after power-on: 0:xxxxxxxxxx ...
   v2-check-repair-unrepaired: power_on_fill FAIL in 1 s, as expected: TEST power_on_fill FAIL: 6 of 12 clients read a visible fill other than 0 after power-on: 0:1000000101 ...
   v2-check-repair-unrepaired: lone_frame_start FAIL in 1 s, as expected: TEST lone_frame_start FAIL: client 1 got client 0 block 24552 where its own stream block 24552 was due
   v2-check-repair-unrepaired: slot_count FAIL in 1 s, as expected: TEST slot_count FAIL: read 7 after the write gives client 4 0 slots, expected 7 or 8 (and 42 more)
   v2-check-repair-unrepaired: odu_reset_write FAIL in 1 s, as expected: TEST odu_reset_write FAIL: try 6: clk_flx held the enable when it saw the reset, and the enable is lost (and 43 more)
   v2-check-repair-unrepaired: line_pause FAIL in 1 s, as expected: TEST line_pause FAIL: client 0 got local fault in lane 0 of 4 while it must run (stream block 1028 due), status bit 10 (fetch miss) reads 1 (and 7 more)
   v2-check-repair-unrepaired: overflow FAIL in 1 s, as expected: TEST overflow FAIL: client 0 got stream block 3977 where block 3665 was due (312 blocks later)
   v2-check-repair-unrepaired: recovery FAIL in 1 s, as expected: TEST recovery FAIL: try 1: recovering client 0 was lost again 1 times before it ran, fill read up to 582 (overflow above 598) (and 3 more)
   v2-check-repair-unrepaired: PASS, 10 runs FAIL as expected
   v2-check-repair: status_order PASS in 1 s, as expected: TEST status_order PASS
   ...
   v2-check-repair: overflow FAIL in 2 s, listed open: TEST overflow FAIL: client 0 got stream block 15157 where block 14845 was due (312 blocks later)
   OPEN v2-check-repair: overflow gives TEST overflow FAIL: client 0 got stream block 15157 where block 14845 was due (312 blocks later)
   v2-check-repair: recovery PASS in 1 s, as expected: TEST recovery PASS
   v2-check-repair: PASS, 9 runs PASS as expected

The recovery run uses the report's marks (578 and 597 for 26 slots) on the
copy without the patch and the top of the new limits (536 and 544, middle
540 = 21 x 26 - 6) on the patched copy, because the mend of fault 2 is the
limit. The report's marks lie outside it, and on the patched copy that run
still fails ("lost again 14 times while recovering"), as the interface says
a client outside the limits may. The power-on run goes once with every
register unknown and once with the design's registers started at random
two-state values.

Fault 9 cannot be seen from the ports alone: in 400 tries the last status
before the reset never showed a taken write whose loss followed. The run
therefore reads ``request_pending`` and ``request`` inside ``calendar_sync``
at the first ``clk_flx`` edge that sees the reset, and requires every write
held there to be applied. 79 of its 200 tries held a write.

Weaknesses of the tests: the fetch-miss and client-state fields of fault 5
were also checked with events forced at ``config_regs``'s pins, in a unit
bench that was not kept, because no port sequence reaches them in the cycle
that matters. The slot count of fault 6 is checked on one calendar write and
one reset, and the line stops of fault 4 on one calendar of six clients.

Fault 1 is open
---------------

The overflow run still fails on the patched copy. A limit on the visible fill
that is safe was built and run first: 23 x n - 3 - min(n, 8), which leaves
3 blocks for the units of four, up to one round (n positions) for commits
that have not crossed yet and up to 8 positions for the leading PHY. With it
the overflow run passed, and three runs of the locked bench failed:

.. code-block:: text

   workload: window delivered 23715 ring blocks in 8000 cycles
   narrow:   client 7 did not recover by cycle 3005
   config:   client 3 did not recover by cycle 10616

The workload run holds a client of 5 slots near a high mark of 110, above
that limit (107), and narrow and config restart one-slot clients at a middle
that a step of four takes to 20 or more, above the limit of 19. No block of
theirs had been written again: with the count in units of four, no limit on
the visible fill can tell their fills from an overflow. A one-slot client at
the default marks also reaches a visible fill of 20. The mend that fault 1
needs is a check on the written position itself, such as a round tag beside
each ring entry's class flags compared on every read, which is a change of
the slot buffer, the demux and the read side, and was not made here. The
patch keeps the overflow at 23 x n and counts the steps that the fill shows
later, so it is found as early as before the patch.

Fault 3's mend leaves a gap
---------------------------

With one frame start, the clients are lost when the 15-cycle pairing window
ends, about 27 ns after the lone frame start, and the first round mapped by
the wrong calendar can reach the visible fill 10 to 15 ns after it. A client
whose fill at the frame start is below about 4 + 1.25 x n blocks can still
take blocks of under one round from another client. The window that the
interface sets for pairing is longer than the count path. ``lone_frame_start``
runs its clients near their marks and does not reach this case.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (v2-route-2)
     - repaired (v2-route-3)
   * - synthesized cells, registers
     - 77,169, 13,173
     - 78,130, 13,233
   * - scan flops ``clk_odu``, ``clk_flx``
     - 9,160, 4,003
     - 9,220, 4,003
   * - SS setup, FF hold after the ECO stage (router's timer)
     - +27.5 ps, +11.7 ps
     - +16.6 ps, +10.0 ps
   * - locked bench on the copy
     - 12 of 12 runs
     - 12 of 12 runs
   * - mutants, coverage (``signoff --only mutants,coverage``)
     - passed, survivors 5, 90, 94, 103, 106
     - passed, survivors 5, 90, 95, 105, 108
