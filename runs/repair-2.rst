repair-2: the ring check for fault 1, and the frame's wait for fault 3
======================================================================

Run repair-1 left fault 1 open: a word could carry a block of a ring entry
that the line had written again, because the overflow was found on the
visible fill alone, which trails the written ring. A limit on the visible fill
that covers the lag failed three runs of the locked bench. This run adds a
check of the written positions themselves to ``v2/v2_repair.patch``, the ring
check that the plan describes under Client states. It also closes the gap
that repair-1 left in fault 3: the commit pointer now waits at a frame's
first pair until the frame's C is settled. Run v2-route-4 lays the level out
with both.

Change
------

- ``fill_tracker`` counts the commit pointer's passes round the ring modulo 2
  (reset to 0 at each restart of the pointer) and marks each ring entry of
  each PHY with the pass in which that PHY writes it. The mark of a round is
  set when the PHY's write position reaches the last pair of the round before,
  one ``clk_flx`` cycle or more before the round's first pair reaches the
  macro, and again while the PHY writes the round. The snapshot carries the
  pass of its round. 51 ``clk_flx`` flops: 48 marks, the pointer's pass, and
  the pass in the lookup stage and in the snapshot.
- ``read_scheduler`` keeps the pass of each client's head round (12 flops)
  and compares, with each macro read, the mark of the entry read with the
  pass that the read's client expects (one flop for each macro, 8). A
  mismatch loses the client in the next cycle, and a word whose third read
  found it turns to local fault in cycle 7.
- ``fetch_engine`` gives the client of each fetch while its address is
  presented and while its word arrives, and the top connects the new ports.
- ``calendar_sync`` tells ``fill_tracker`` to hold the commit pointer at entry
  0, pair 0 (a frame's first pair) while a frame start whose C differs from
  the group's is arriving or waits for its partner, and while the PHYs
  disagree, and to restart it at the leading PHY when they agree again. No
  flop is added.

The 20 ``clk_odu`` flops use the whole spare capacity of that domain's 22
chains (9,240 scan flops in 9,240 places, run v2-route-4); the 51 ``clk_flx``
flops leave 146 spare.

The first version formed the head's pass from the new head after the idle
adaptor's deletion decision. Synthesis estimated the clock missed by 101 ps,
with the latest path from ``p3_head`` to ``head_lap``. The pass is now formed
for both outcomes of the deletion, like the head itself, and the deletion
picks; the estimate fell to 65 ps, with the latest path an older one
(``p2_select`` to ``p3_probe_flags``). Run v2-route-3's estimate was 100 ps.

Tests
-----

``make v2-check-repair`` now judges the overflow run and two more: ring of 15
positions, and ring of 16 positions with the framer asking at 98% of R after
the hold, so that the fill creeps up to 24 rounds. On the copy without the
repair patch:

.. code-block:: text

   v2-check-repair-unrepaired: overflow FAIL in 1 s, as expected: TEST overflow FAIL: client 0 got stream block 3977 where block 3665 was due (312 blocks later)
   v2-check-repair-unrepaired: overflow FAIL in 1 s, as expected: TEST overflow FAIL: client 0 got stream block 7139 where block 6779 was due (360 blocks later)
   v2-check-repair-unrepaired: overflow FAIL in 1 s, as expected: TEST overflow FAIL: client 0 got stream block 8974 where block 8590 was due (384 blocks later)
   v2-check-repair-unrepaired: PASS, 12 runs FAIL as expected

and on the patched copy all 12 runs pass, the three overflow runs among
them, with the client lost before a block written again was sent in 8 of 10,
10 of 10 and 4 of 4 tries (the other tries reached the client's island of
idles before the ring was full). The recovery run's marks on the patched copy
are now the top of the new limits for 26 slots, 491 and 499 (middle 495).

Fault 3's gap: with the ring check but without the wait, ``lone_frame_start``
with six positions for clients 0 and 1 and the framer asking at 110% of R,
which keeps their fills near the bottom, failed:

.. code-block:: text

   TEST lone_frame_start FAIL: client 1 got client 0 block 49104 where its own stream block 49104 was due

(and with four positions at 130%). With the wait the run passes and is in
``make v2-check-repair``; the copy without the repair patch fails it earlier,
with client 0 not running before the switch. Asking above R breaks the
contract's average, so the clients also run dry at times, which the run
allows. At R, with 6, 8 and 10 positions and either PHY's frame start bad, the
run passed with and without the wait: the fills at the middle of the marks
stay above the gap. A probe in ``fill_tracker`` printed each cycle in which the
wait held back a commit; in the locked testbench's runs ``switch``, ``lock``,
``skew``, ``resets`` and ``random`` it printed none, and the 12 runs pass with
the wait. In ``lock`` the clients' counts of blocks in differ from the run
without the wait by 4 to 12 of 50,000 to 100,000, with the same restarts.

The overflow run was also run, outside ``make``, on the patched copy before
the frame's wait was added (no run below switches calendars) for 1 to
20 positions and every even count up to 38, and 39 (default hold 24n - 8, 10
tries), and at 95% and 98% of R for 10, 12, 13, 14 and 16 positions (4
tries). No run sent a block of an entry written again. From 6 positions up
every run lost the client at least once, and at 4 positions once; at 3 and 5
positions no try lost it (the copy without the repair patch sent no wrong
block there either), and at 1 and 2 positions the run's set-up timed out
before its first try, which is a limit of the run and not of the design. The
figures are in the notes of the sweep below.

.. code-block:: text

   overflow +positions=N:     N = 4: 1 of 10 tries lost, 6: 2, 7: 3, 8: 3, 9: 4, 10: 4, 11: 6, 12: 7, 13: 8,
                              14 to 39: 10 of 10; N = 3 and 5: 0 of 10 (run fails: "client 0 was never lost");
                              N = 1 and 2: watchdog before the first try
   overflow +rate=95 and 98:  10, 12, 13, 14 and 16 positions: 4 of 4 tries lost

The locked testbench passes its 12 runs on the patched copy
(``signoff run ... --only design,bench``). On the patch before the frame's
wait, a copy with a print at each read
that the check found, built and run outside the tree, showed the check in one
run only, ``collide``, which pushes clients above their high marks:

.. list-table::
   :header-rows: 1

   * - client
     - slots
     - lost by the ring check
     - visible fill then
     - lost without the check (visible fill above 23 x n)
   * - 0
     - 15
     - 3,895 ns
     - 329
     - 3,950 ns, fill 341 with the pending steps above 345
   * - 7
     - 8
     - 13,576 ns
     - 179
     - 13,602 ns

Both clients' restarts and the run's verdict are the same with and without
the check. The fills lie above H(n) (313 and 166), as the plan's bound
requires.

Limits of the marks
-------------------

The plan derives H(n) = 22 x n - 2 - min(n, 24), the lowest visible fill at
which the ring check can fire, and the interface now bounds the high mark by
it and the middle by H(n) - 3 - G(n). The bound takes the worst case of the
8 blocks of skew with the frame's wait of up to 2 pairs, the longest crossing
and the units of four together; the locked bench's workload (5 slots, high
mark 110 against H = 103) and narrow (1 slot, high mark 22 against 19) runs
lie above it and pass.

Weaknesses
----------

- The check covers every macro read. The class flags are also read without
  the block: by the deletion probe, which decides whether the block after a
  word is an idle to delete, and by the recovery's round scan. A deletion
  decided from the flags of an entry written again is not found at that word;
  the client is lost at the next read of an entry written again.
- The check is exact to one ``clk_flx`` cycle: a read within that cycle
  before the line writes the entry again loses the client too.
- No test holds the PHY skew at 8 blocks with the crossing at its longest, so
  H(n) is derived and not measured.

Record
------

The sign-off command, on the layout of run v2-route-4, with every check but
lock and frozen (``signoff run signoff/imp_mapper_v2.toml --only ...
--record -j 8``; the lock needs the requirements' locked files and the
frozen check release 1.1's layout beside the tree, and the release run
judges both), 52 minutes:

.. code-block:: text

   SIGNOFF PARTIAL imp_mapper_v2 (not signed off): 27 passed; not applicable: antenna, faults, record; not run: lock, frozen, rebuilt, levels
   figures: synth_cells=81273 cell_area_um2=13841 wire_length_um=8.2703e+05 power_mw=74.703 setup_slack_ns=0.036594 hold_slack_ns=0.011743 timed_endpoints=97819 exceptions=27 excepted_endpoints=5072

It wrote these 21 figures to ``runs/signoff.csv``, replacing those of run
v2-route-3 (78,122 synthesized cells, 74.55 mW, +24.0 ps setup, 97,322
timed and 4,992 excepted endpoints). The crossings check listed the pass
marks' crossing as taken on its reason and not verified; the mutants check
caught 29 of 30 and 16 of 20, with the same five power-only survivors as
before (5, 90, 95, 105 and 108), and the rtl check left 26 of 41,380 compare
points to random cycles.
