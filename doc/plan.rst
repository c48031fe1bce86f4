Montrose-IMP mapper specification
=================================

The mapper takes the clients of one 200G FlexE group, carried on two
100GBASE-R PHYs, and hands each client's 66b blocks to the ODUflex framer of
the switch core by the idle mapping procedure. Each PHY's overhead framer
finds the FlexE overhead, the slot demux stores every slot block in a ring for
its slot, and the read side serves the framer's requests in calendar order,
deleting or inserting idles so that each container's fixed rate matches its
client. The block is hardened once, flat, as ``imp_mapper`` in ASAP7. The
ports, word formats and registers are in the interface document
(``doc/interface.rst``), which this page does not repeat.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - quantity
     - value
     - derivation
   * - ``clk_odu`` period
     - 941.2 ps
     - 1 / 1.0625 GHz
   * - ``clk_flx`` period
     - 1280 ps
     - 1 / 781.25 MHz
   * - group input
     - 2.94 blocks per ``clk_odu`` cycle
     - 2 PHYs x 2 blocks x 781.25 MHz / 1.0625 GHz
   * - one slot
     - 0.073528 blocks per ``clk_odu`` cycle
     - 4 blocks per ``clk_flx`` cycle x 941.2 ps / 1280 ps / 40 positions x
       20,460 / 20,461
   * - output bus
     - 4 blocks per cycle
     - one request word per cycle
   * - sustained output
     - 3 blocks per cycle
     - measured from filled rings with the framer asking 3 blocks a cycle
   * - rate adaptation
     - at most 200 ppm
     - both clocks within 100 ppm of nominal
   * - ring depth
     - 24 entries per slot
     - 326 ``clk_odu`` cycles of one slot, far above the 8 blocks of skew and
       the marks
   * - look-ahead
     - 5 blocks per client
     - four requested blocks and one deleted idle
   * - committed count
     - 10 bits, crossing as 8 bits of Gray code in units of 4 blocks
     - a ring holds at most 24 x 40 = 960 blocks
   * - low mark floor
     - 8 blocks
     - 4 requested, 3 hidden by the units of four, 1 of skew
   * - overflow
     - visible fill above 23 x n blocks, or a block read from a ring entry
       that the line has written again or is about to (the ring check)
     - the ring check finds the overflow from the written positions
       themselves (Client states)
   * - high mark
     - at most H(n) = 22 x n - 2 - min(n, 24) blocks
     - the lowest visible fill at which the ring check can fire (Client
       states)
   * - middle of the marks
     - at most H(n) - 3 - G(n) blocks, G(n) = 4 x floor((n + min(n, 20) +
       3) / 4)
     - the gain of a recovery from the middle to its first drop (Client states)

The group input is 2.94 blocks per cycle, so the 3 blocks per cycle that the
read side sustains is a capacity and not the container rate. Each container
carries its client's rate within 200 ppm, and the adaptor inserts or deletes on
average at most one idle in 5,000 of the client's blocks, which is one in
68,000 / n ``clk_odu`` cycles for a client of n slots.

Units
-----

Every unit is one module in one file under ``rtl/``. Clocks cross only in
``fill_tracker``, ``calendar_sync``, ``occ`` and ``reset_sync``, in the
``sync_cell`` wrappers that they instantiate, and where the read side samples
held data: the snapshot fields while ``snapshot_valid`` is high, and the macro
words and class flags below the synchronized count.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - module
     - clock
     - job
   * - ``occ`` (two)
     - functional, ``clk_scan``
     - at-speed pulse gate and scan clock select
   * - ``reset_sync`` (two)
     - each domain
     - synchronous reset of the domain
   * - ``flx_input``
     - ``clk_flx``
     - input registers of both PHYs
   * - ``oh_framer`` (two)
     - ``clk_flx``
     - overhead lock, frame and round position, CRC-16, C bit, received
       calendar entries
   * - ``slot_demux`` (two)
     - ``clk_flx``
     - drops overhead and pad blocks, realigns the two lanes, classifies,
       writes the rings
   * - ``slot_buffer``
     - write ``clk_flx``, read ``clk_odu``
     - eight ``regfile_128x64`` macros and the ring class flags
   * - ``fill_tracker``
     - ``clk_flx`` to ``clk_odu``
     - commit pointer, committed counts in Gray code, ring-position snapshots
   * - ``calendar_sync``
     - both
     - queue of calendar and enable writes into ``clk_flx``, provisioned
       calendars and the in-use decision, table copies back to ``clk_odu``
   * - ``config_regs``
     - ``clk_odu``
     - configuration words, per-client settings, counters, status, responses
   * - ``fetch_engine``
     - ``clk_odu``
     - one fetch per macro per cycle into the look-ahead
   * - ``lookahead``
     - ``clk_odu``
     - the next five blocks of every client
   * - ``read_scheduler``
     - ``clk_odu``
     - request pipeline, client states, read positions, direct macro reads
   * - ``idle_adaptor``
     - ``clk_odu``
     - delete, insert and local-fault decisions and block formatting
   * - ``out_stage``
     - ``clk_odu``
     - output bus register

Clock gates, clock multiplexers, synchronizers and the SRAM macros are used
only through the wrappers ``clock_gate``, ``clock_mux``, ``sync_cell`` and
``regfile_128x64``.

Cells and flops
~~~~~~~~~~~~~~~

At twelve clients, the fewest that the requirements allow, the synthesized
block has 83,966 cells and 13,173 flops. The release layout (run route-6) has
95,277 placed cells with its clock trees and hold buffers, and 13,346 um2 of
cells without macros, taps and fill. The first plan estimated about 50,000 cells and
kept to 12,000 flops. Most of the difference is the look-ahead, which design
review cases R2 and R3 set at five 64-bit blocks per client. Its 60 entries of
79 bits are 4,740 flops, 3,840 of them payload, and with the lane multiplexers
that read them they take 22,179 cells. The fifth block alone is 948 flops.
Every cell count in the requirements is an estimate, so the design is sized
by its function and is not cut to meet one.

.. list-table:: Flops and cells of each unit at NUM_CLIENTS = 12, counted by
   module in a synthesis of the RTL of commit cf95e45 (the RTL frozen at
   bc69697) by the project's synthesis script with one added setting, which
   keeps every module as a group but optimizes across the borders. That run
   gives the same cells, type by type, as the flat netlist of the build.
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - flops
     - cells
   * - ``occ`` (two)
     - 10
     - 26
   * - ``reset_sync`` (two)
     - 6
     - 8
   * - ``flx_input``
     - 268
     - 486
   * - ``oh_framer`` (two)
     - 348
     - 1,987
   * - ``slot_demux`` (two)
     - 422
     - 1,971
   * - ``slot_buffer``, eight macros included
     - 1,920
     - 7,391
   * - ``fill_tracker``
     - 538
     - 2,022
   * - ``calendar_sync``
     - 1,082
     - 6,647
   * - ``fetch_engine``
     - 364
     - 5,152
   * - ``lookahead``
     - 4,740
     - 22,179
   * - ``read_scheduler``
     - 1,879
     - 21,826
   * - ``idle_adaptor``
     - 12
     - 54
   * - ``config_regs``
     - 1,289
     - 4,173
   * - ``out_stage``
     - 271
     - 3,092
   * - top-level glue
     - 24
     - 6,952
   * - total
     - 13,173
     - 83,966

The top-level glue holds the six root clock gates with their enables, the two
domain-in-reset synchronizers, the counters that hold the request and
configuration gates open, the Gray parity registers of the request event and
the tie cells. Most of its cells, though, are logic that the optimization
shared between units and left at the top level. The idle adaptor has few
registers of its own, and the grouping put most of its logic with the units
around it or at the top level.

Slot buffer
~~~~~~~~~~~

The eight macros are ASAP7 ``fakeregfile_128x64`` (128 words of 64 bits,
write port on ``wclk``, read port on ``rclk``). After the demux has removed
overhead and pad blocks, a one-block carry register per PHY realigns the
stream, so lane 0 carries the even slots and lane 1 the odd ones. Each lane
owns two macros and writes at most one of them per cycle.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - lane of slot s
     - s mod 2
   * - macro of PHY p, slot s
     - 4p + 2 (s mod 2) + ((s div 2) mod 2)
   * - word of slot s, entry e
     - 24 (s div 4) + e, words 120 to 127 unused
   * - class flags
     - 2 bits per PHY, slot and entry, 1920 flops on ``clk_flx``

Each macro holds exactly five slots, so the average read demand on one macro
is at most 5 x 0.0735 = 0.37 words per cycle, whatever the calendar. The
macro's read data follows one ``clk_odu`` cycle after its address.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

These signals join the units of different owners. Arrays are packed, index 0
is the lowest, and every signal is registered at its source unless noted.

.. list-table:: Slot demux to slot buffer (``clk_flx``)
   :header-rows: 1
   :widths: 34 12 54

   * - signal
     - width
     - meaning
   * - ``write_valid[phy][lane]``
     - 2 x 2
     - a block is written in this cycle
   * - ``write_slot[phy][lane]``
     - 2 x 2 x 5
     - its slot, with s mod 2 equal to the lane
   * - ``write_entry[phy][lane]``
     - 2 x 2 x 5
     - its ring entry, 0 to 23
   * - ``write_payload[phy][lane]``
     - 2 x 2 x 64
     - its payload
   * - ``write_class[phy][lane]``
     - 2 x 2 x 2
     - its class

``write_slot`` and ``write_entry`` give the PHY's last write position and are
valid only while ``write_valid`` is high.

.. list-table:: Read side and slot buffer (``clk_odu``)
   :header-rows: 1
   :widths: 34 12 54

   * - signal
     - width
     - meaning
   * - ``read_enable[macro]``
     - 8
     - read this macro in the next cycle (to the slot buffer)
   * - ``read_address[macro]``
     - 8 x 7
     - its word
   * - ``read_data[macro]``
     - 8 x 64
     - the word, one cycle after ``read_enable`` (from the macro, not
       registered)
   * - ``ring_class[phy][slot][entry]``
     - 2 x 20 x 24 x 2
     - the class flags, written on ``clk_flx``; read only below the
       synchronized count

.. list-table:: Fill tracker to read side (``clk_odu``)
   :header-rows: 1
   :widths: 34 12 54

   * - signal
     - width
     - meaning
   * - ``committed_gray[client]``
     - 12 x 8
     - committed count div 4 in Gray code, after two synchronizer stages
   * - ``snapshot_valid``
     - 1
     - one-cycle pulse: a ring-position snapshot has arrived
   * - ``snapshot_entry``
     - 5
     - ring entry of the round that the commit pointer entered
   * - ``snapshot_count[client]``
     - 12 x 10
     - each client's committed count at that instant
   * - ``snapshot_generation``
     - 4
     - table generation in ``clk_flx`` when the snapshot was taken
   * - ``snapshot_lap``
     - 1
     - pass of the commit pointer round the ring, modulo 2, in that round
   * - ``entry_lap[phy][entry]``
     - 2 x 24
     - each ring entry's pass mark (Ring check), a ``clk_flx`` register read
       by the read flops of the ring check

``snapshot_entry``, ``snapshot_lap``, ``snapshot_count`` and
``snapshot_generation`` come straight from the ``clk_flx`` registers in ``fill_tracker`` that hold the last
snapshot. They change at least two ``clk_odu`` cycles before ``snapshot_valid``
rises and stay unchanged until at least two ``clk_flx`` cycles after it, so
the read side samples them only in the cycle in which ``snapshot_valid`` is
high.

.. list-table:: Calendar transfer and configuration (``clk_odu``)
   :header-rows: 1
   :widths: 34 12 54

   * - signal
     - width
     - meaning
   * - ``queue_write``
     - 1
     - to ``calendar_sync``: queue an enable (kind 0) or calendar write
       (kind 1)
   * - ``queue_kind``, ``queue_client``, ``queue_argument``
     - 1, 5, 12
     - the word's kind, ``req_client`` and ``req_data[11:0]``
   * - ``queue_full``, ``queue_count``
     - 1, 5
     - from ``calendar_sync``: the writes waiting, the one in flight included
       (at most 8), and whether that count has reached 8
   * - ``table_valid``
     - 1
     - one-cycle pulse: a new table has arrived
   * - ``table_generation``
     - 4
     - its generation, which counts every change in ``clk_flx``
   * - ``table_calendar[position]``
     - 40 x 5
     - the calendar in use, position j = 2 x slot + PHY
   * - ``table_enable[client]``
     - 12
     - the effective enables
   * - ``table_lost[client]``
     - 12
     - lost causes seen in ``clk_flx`` (lock, C disagreement, mismatch)
   * - ``table_lock``, ``table_phy_c``
     - 2, 2
     - each PHY's lock and last C
   * - ``table_group_c``, ``table_disagree``
     - 1, 1
     - the calendar in use, and the PHYs' C disagree
   * - ``table_mismatch``
     - 2
     - each PHY has a slot whose received entry disagrees
   * - ``table_dropped_count``, ``table_mismatch_count[phy]``
     - 4, 2 x 2
     - wrapping event counts, from which ``config_regs`` sets sticky flags.
       A PHY sees one frame start in about 10,000 cycles, so its mismatch
       count cannot wrap between two tables.
   * - ``table_changed[client]``
     - 12
     - with ``table_valid``, the clients whose positions differ between this
       table and the one before it

.. list-table:: Resets and clock enables
   :header-rows: 1
   :widths: 34 12 54

   * - signal
     - width
     - meaning
   * - ``rst_flx``, ``rst_odu``
     - 1, 1
     - active-high synchronous reset of each domain
   * - ``flx_in_reset``
     - 1
     - ``rst_flx`` synchronized into ``clk_odu``
   * - ``odu_in_reset``
     - 1
     - ``rst_odu`` synchronized into ``clk_flx``
   * - ``write_clock_enable``
     - 1
     - from ``calendar_sync`` (``clk_flx``): some slot of the calendar in use
       names an enabled client; opens the root gates of the demux writes, the
       slot buffer and the input payload
   * - ``read_clock_enable``
     - 1
     - from ``read_scheduler`` (``clk_odu``): some client is enabled, or a
       word's direct reads are landing in the look-ahead; opens the root gate
       of the fetch engine and the look-ahead
   * - ``calendar_busy``
     - 1
     - from ``calendar_sync`` (``clk_flx``, not registered): a write or a
       table message is pending, or a PHY is out of lock or at a frame start
   * - ``count_busy``
     - 1
     - from ``fill_tracker`` (``clk_flx``, not registered): a committed count
       moves in this cycle, or a snapshot may launch
   * - ``table_arriving``
     - 1
     - from ``calendar_sync`` (``clk_odu``, not registered): a table message
       is taken in this cycle, one cycle ahead of ``table_valid``
   * - ``table_busy``
     - 1
     - from ``read_scheduler`` (``clk_odu``, not registered): the successor
       tables are being rebuilt

Write side
----------

Each PHY's ``flx_input`` registers take the sync header, block type and O code
of every block, and the rest of the payload only while the PHY is out of
lock, at an overhead position, or while some slot of the calendar in use
names an enabled client. An unprovisioned slice therefore keeps only the
framers' few bits toggling.

The ``oh_framer`` gives every block its place: an overhead position (0 to 7
within the frame), a pad, or a slot (0 to 19) of a round (0 to 8183 within
the frame). It checks the CRC-16 of each frame start, follows C, OMF and the
frame index within the multiframe, and passes the received calendar entries
on. Lock and its loss are given in the interface document.

The ``slot_demux`` drops overhead and pad blocks, so a cycle leaves zero, one
or two slot blocks in calendar order. A carry register holds a block whose
lane partner has not arrived, so lane 0 always writes an even slot and lane 1
an odd one. Each block is classified and written with its entry, round mod 24,
into the macro word and the class flags of its slot, whatever client owns the
slot.

Fill tracking and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block is committed when both PHYs have written its slot pair, which is the
slot on PHY 0 and PHY 1 in one round. The commit pointer follows the lagging
PHY, at most two slot pairs per ``clk_flx`` cycle, and adds one to the
committed count of the client of each position of a committed pair, by the
calendar in use. PHY skew therefore shows as ring depth and never as a hole in
a client's order. A count grows by at most 4 per cycle, so its value in units
of four moves at most one Gray step per cycle, which keeps the Gray crossing
safe.

Each time the previous snapshot has been taken over by ``clk_odu``, the
fill tracker records the entry of the round that the commit pointer enters,
every client's count at that instant and the table generation, and sends them
across as held data. A client that restarts takes its read position and its
read count from such a snapshot, so the reader never has to guess where a
count points in the ring. A count of 10 bits wraps every 1024 blocks, and no
ring size divides that, so the count alone could not give the position.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - crossing
     - direction
     - scheme
   * - committed counts
     - ``clk_flx`` to ``clk_odu``
     - Gray code, two-flop synchronizer
   * - class flags and macro words
     - ``clk_flx`` to ``clk_odu``
     - held data, read only below the synchronized count
   * - ring entries' pass marks
     - ``clk_flx`` to ``clk_odu``
     - taken by one flop for each macro with each read (Ring check); the
       mark changes at least a ``clk_flx`` cycle before the entry is written
   * - ring-position snapshots
     - ``clk_flx`` to ``clk_odu``
     - toggle handshake with held data
   * - calendar in use, enables, status
     - ``clk_flx`` to ``clk_odu``
     - toggle handshake with held data
   * - queued calendar and enable writes
     - ``clk_odu`` to ``clk_flx``
     - toggle handshake with held data
   * - in-reset flags
     - each way
     - two-flop synchronizer
   * - capture triggers
     - ``clk_scan`` to each functional clock
     - two-flop synchronizer in the OCC
   * - ``rst_flx_n``, ``rst_odu_n``
     - pins
     - reset synchronizer

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency``
of 0.94 ns with ``set_false_path -hold``. There are no clock groups and no
blanket false paths.

Calendars
~~~~~~~~~

The provisioned calendars are written by configuration words and checked
against the entries that the overhead carries. Learning a calendar from the
line would take a whole multiframe per slot, about 1.6 million ``clk_flx``
cycles, which is why it is provisioned. The ``clk_flx`` side decides which
calendar is in use, because that is where the switch happens, and the read
side takes its copy back from there with a table generation, so both sides
always hold the same table. The rules for writes to the calendar in use are
in the interface document.

A client whose positions are the same in the old and the new calendar keeps
running through a switch without a hit. A client whose positions change is
lost at the switch and recovers from the first snapshot under the new table,
typically within a few hundred cycles plus the time its ring needs to fill to
the middle mark. A hitless resize would need the read side to change
calendars at the exact round of the switch, which the plan leaves for a later
revision.

The calendar of a frame is settled when both PHYs' frame starts are paired or
the pairing window of 15 ``clk_flx`` cycles ends with one. Until then the
commit pointer does not commit the frame's first pair (entry 0, pair 0, since
a frame of 8,184 rounds is 341 passes of the ring) if a pending frame start
carries a C other than the group's, and it stays there while the PHYs
disagree; when they agree again it restarts after the leading PHY, as after a
loss of lock. So a frame start with a bad CRC on one PHY cannot let a round
of the new calendar be counted by the old one. In a switch of two good frame
starts the pointer reaches the first pair only after the later frame start,
so it waits at most 2 cycles (never in the five runs of the locked testbench
that run repair-2 measured).

Read side
---------

Request pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 0
     - request word on the port
   * - 1
     - input register
   * - 2
     - client state read
   * - 3
     - fill against marks, delete, insert and local-fault decision,
       positions, look-ahead hits, macro addresses
   * - 4
     - macro reads (about 220 ps clock to data)
   * - 5, 6
     - lane multiplexers from the eight macro words and the look-ahead
   * - 7
     - block formatting (inserted idle, local fault, response) into the
       output register
   * - 8
     - output word on the port

The input register only delays the word. Its cycle lets block formatting
load the output register directly, so the four 66-bit lanes pass one
register fewer on their way out.

The served client's position update depends on how many blocks the word took,
including a deleted idle, and the next word can be for the same client. This
is a one-cycle loop through the class-flag multiplexers beside the macros and
is the hardest path of the block.

Look-ahead and fetch
~~~~~~~~~~~~~~~~~~~~

Every enabled client has a look-ahead of five blocks (payload, class and ring
position). The look-ahead keeps this rule: the client's next five positions,
less those held or being fetched, fall on distinct macros. A request takes
the blocks that the look-ahead holds or is fetching and reads the rest
directly, at most one word per macro.

The fetch engine makes one fetch per macro per cycle, on every macro that no
request reads in that cycle. Each macro's arbiter picks among the clients whose
next unfetched position lies on it: the client that the request pipeline
serves in that cycle first, then the one with the emptiest look-ahead. The
served client's look-ahead is therefore refilled in the cycle in which a
request empties it. A fetch in flight counts as a hit for the next word, and
its data is taken when it arrives, so a block is never fetched and read twice.
With eight 25G clients that each own one macro's five slots, each client gets
its 0.37 blocks per cycle from its own macro, and the eight macros together
carry the full 2.94.

Five blocks cover the cases that a look-ahead of four does not. A client
always asked for four blocks can only delete an idle when a fifth block is
held. A client whose next positions lie on one macro (PHY 0 slots 0, 4 and 8
of a 125G client) can be asked for four blocks and then three in the next
cycle, which the contract allows, and needs two of them from the look-ahead.

Idle adaptation
~~~~~~~~~~~~~~~

The adaptor keeps each running client's visible fill between its marks by
deleting an idle above the high mark and inserting one below the low mark.
The port-level rules are in the interface document. The low mark must be at
least 8 blocks: a word of 4 blocks, 3 blocks hidden by the count's units of
four and 1 block of PHY skew.

Rules of the read side as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules fill in what the rules above leave open.

- The fetch engine picks for each client first a block whose macro an earlier
  unread block of its window also uses, then its earliest open block. Each
  macro's arbiter prefers the client of the next word, then such clash
  candidates, then the emptiest look-ahead, then the lowest client number.
- A word reads each block that it needs directly in cycle 4, 5 or 6, at most
  three reads per macro per word, and slots reserved by the two words before
  it come first. A grant to the served client for one of the word's blocks,
  or for the block after them, issues in the word's cycle 3 and counts as in
  flight. A grant for a later block of the served client waits while the word
  reads its macro, so that it never pushes a read of the word into cycle 5 or
  6, where the next two words may need that macro.
- The words of the cycle-4 reads land in cycle 5 in the look-ahead slots that
  the word took, and are read out with the held blocks in cycle 6. The
  look-ahead has renewed those slots by then, but a refill of a renewed slot
  lands in cycle 9 at the earliest, and a later word's own reads land there
  only after the read in cycle 6. The read root gate stays open for this
  landing even when the client was disabled meanwhile.
- A word reads directly only the blocks that it takes. The replacement of a
  deleted idle is read only when the deletion happens, and no read is made
  for a client that is not running.
- A deletion needs an idle whose class is known (held, or probed on the first
  slot of its macro) and a replacement that is held, in flight, or readable in
  cycle 4 on a macro that no earlier block of the word uses and that no
  earlier word has reserved. The first block after a restart is never
  deleted.
- An insertion is made only in lane 0, only after the last block sent was a
  known idle, and at most once per client in each 16-cycle period. The idles
  that fill a word when the ring runs dry count as inserted.
- An underflow inside a packet gives local fault for the missing lanes and
  loses the client.
- Recovery waits for the middle of the marks before the first round that it
  scans. The client runs once the fill is back at the middle and every
  committed block of its window is held or in flight. After a loss other than
  overflow, at least one local-fault word is answered before the client runs
  again.
- The look-ahead applies a word's consumption one cycle after the word's
  cycle 3, and cycles 2 and 3 hide the slots just taken.
- The fetch engine counts a new step of the committed count from the cycle in
  which the synchronizer shows it, and the visible fill four cycles later, so
  that the first block of a step can be fetched before the cycle 3 of the
  first word that can take it. A word of four blocks on one macro needs that
  fetch, since it gets at most three direct reads of the macro.
- A status read takes the queued writes and the overflow flag in its cycle 4,
  the fetch-miss flag in cycle 5 and the state of opcode 8 in cycle 5 with the
  losses of the two words before it, which is where the events of a word in
  its own place would land. Opcode 11 clears each flag at the same place.
- The slot count of opcode 8 is counted from the table that the read side
  holds, so it changes with the enable and never shows the rebuild of the
  successor tables.

Client states
~~~~~~~~~~~~~

A client is lost, recovering or running, and the causes are listed in the
interface document. A lost client restarts from a ring-position snapshot,
waits until its visible fill reaches the middle between its marks, and starts
at the first idle or ordered set. It never restarts at an empty ring, and it
recovers on a stream that carries only idles or fault ordered sets, which is
what an Ethernet source sends after it has seen local fault.

A recovering client waits for its visible fill to reach the middle of its
marks and then drops up to its first round. The fill can cross the middle by
a step of four, so it is at most middle + 3 there. The pick, scan and apply
stages, the five-cycle successor walk and five fetch grants take up to 20
``clk_odu`` cycles (18.8 ns, 15 ``clk_flx`` edges) before the drop is applied
and the client runs. The commit pointer passes at most 60 positions in that
time, so the client commits at most n + min(n, 20) blocks, which show in the
fill as G(n) = 4 x floor((n + min(n, 20) + 3) / 4), at most 2n + 3. The fill
therefore stays at or below H(n), below which the ring check cannot fire (see
Ring check), when the middle is at most H(n) - 3 - G(n): 12 blocks for n = 1,
33 for n = 2, 495 for n = 26 and 791 for n = 40. A slower fetch arbitration
lengthens the wait by the client's rate for each cycle, which this limit does
not cover.

Ring check
~~~~~~~~~~

The visible fill trails the ring that the line has written, so an overflow
found on the visible fill alone comes too late for a large n: a word could
carry a block from a ring entry that had been written again. The read side
therefore checks the written positions themselves.

- ``fill_tracker`` counts the commit pointer's passes round the ring, modulo
  2, and marks each ring entry of each PHY (48 flops) with the pass in which
  that PHY writes it. A PHY's mark for a round is set when its write position
  reaches the last pair of the round before, which is at least one
  ``clk_flx`` cycle before the first pair of the round reaches the macro, and
  set again while the PHY writes the round. A ring-position snapshot carries
  the pass of its round.
- ``read_scheduler`` keeps the pass of each client's head round (12 flops):
  the snapshot's on an accept, moved on when the recovery drops a round at
  entry 23 and when the head passes entry 23. The pass of any block within
  half the ring of the head follows from its entry.
- Each macro read takes the mark of its entry with the read, into one flop
  for each macro, and compares it with the pass of the block that its client
  expects. A block from the line's next pass, or about to be, loses the
  client in the next cycle. A block of a word's third read leaves the macro
  in cycle 7, so that word turns to local fault at once; every other read
  lands at least a cycle before its word leaves, when the client is no longer
  running.

The mark reaches the read flop through one crossing bounded at 940 ps without
clock latency, and it changes at least 1,280 ps before the line writes the
entry. A read that returns a block written again therefore always sees the new
mark, and a mark that changes as it is taken comes with a read made before the
write, so either value is safe. The check is exact to one ``clk_flx`` cycle:
it loses a client only for a block that has been written again or whose PHY
has reached the last pair of the round before it, one pass later.

The lowest visible fill at which the check can fire follows from what the
fill lacks at that moment. When the mark of a block b flips, its PHY has
written every block of the client from b through 23 further rounds, at least
23 x n + 1 blocks from the word's first block, since b stands at most n - 1
blocks into its round and a word's direct reads follow its first block. Of
these the visible fill that the word found can lack the blocks that the
leading PHY has written ahead of the commit pointer (8 blocks of skew are 4
pairs, and the wait of a frame's first pair for its calendar, see Calendars,
adds up to 2 more: 6 pairs, 24 positions of the group, at most min(n, 24)),
those committed during the crossing to the fill (4 ``clk_flx`` cycles to the
Gray step, then at most 3 ``clk_odu`` cycles of synchronizer and 5 of step
registers, 12.65 ns, at most 10 pairs: at most n) and the 3 hidden by the
units of four. So the check cannot fire while that fill is at most

    H(n) = 23 x n + 1 - min(n, 24) - n - 3 = 22 x n - 2 - min(n, 24),

which is 19 blocks for n = 1, 103 for n = 5, 271 for n = 13, 334 for n = 16,
546 for n = 26 and 854 for n = 40. A high mark at or below H(n) lets the adaptor delete idles
before the ring can be found full. The visible-fill overflow at 23 x n stays
as the bound of a recovering client's wait, which the ring check does not
cover since a recovering client reads no block.

The locked testbench's runs ``workload`` (5 slots, high mark 110) and
``narrow`` (1 slot, high mark 22) set high marks above H(n). They pass because
their fill and PHY skew stay short of the worst case above; the bound does not
cover them.

Resets
------

Each domain has its own reset pin, synchronized inside the block by
``reset_sync``. No flop has an asynchronous reset, because no ASAP7 scan flop
has one. The effect of each reset alone is given in the interface document.
The committed counts, calendars and enables in ``clk_flx`` are cleared only
while the ``clk_odu`` logic is in reset too, because clearing a count in
mid-traffic would move many Gray bits at once while the read side still
trusts it. Every handshake restarts cleanly when either side is reset alone.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup, hold uncertainty
   * - ``clk_odu``
     - switch core PLL, through its OCC
     - 941.2 ps
     - 28 ps, 10 ps
   * - ``clk_flx``
     - PCS receive clock, through its OCC
     - 1280 ps
     - 38 ps, 10 ps
   * - ``clk_scan``
     - chip test controller
     - 10 ns
     - 38 ps, 10 ps

``clk_odu`` and ``clk_flx`` are asynchronous in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - what each OCC passes
   * - func
     - 0
     - 0
     - its functional clock
   * - shift
     - 1
     - 1
     - ``clk_scan``
   * - capture
     - 1
     - 0
     - after its own trigger, one launch and one capture pulse of its
       functional clock

On-chip clock controller
~~~~~~~~~~~~~~~~~~~~~~~~

Each OCC is a pulse gate on the raw functional clock followed by a clock
multiplexer. The pulse gate passes the clock freely in func mode. In capture
mode it opens for exactly two pulses after its trigger (``occ_trigger_flx`` or
``occ_trigger_odu``) has been synchronized into the functional clock and its
rising edge seen, and it takes a new trigger only after the trigger has been
low. The multiplexer selects ``clk_scan`` while ``test_mode`` and ``scan_en``
are both 1. The tester changes ``scan_en`` only while ``clk_scan`` is low and the
pulse gate is closed, so the multiplexer switches between two quiet clocks and
no runt pulse can form. The OCC's own flops run on the raw clocks and are kept
out of the scan chains. The tester raises one domain's trigger per pattern,
so the crossings stay asynchronous in capture mode as well. The pulse gate's
own test enable is tied low, unlike every other clock gate: a gate held open
through shift would cut a runt pulse when ``scan_en`` falls.

Clock trees
~~~~~~~~~~~

Each tree starts at its OCC, passes a root clock gate per unit group, and
reaches its registers and all eight macros (``wclk`` from ``clk_flx``, ``rclk``
from ``clk_odu``). Every root gate is a ``clock_gate`` placed beside its OCC,
with ``scan_en`` on its test enable, so every flop shifts in scan mode. The
gate's latch takes the enable while the clock is low, so an enable that is
high in one cycle lets the next edge through, exactly as a data enable would.
Each enable is formed from registers of the gate's own domain, except that the
request gate also takes ``req_valid`` from the port, because the input
register of the request pipeline sits behind it. The root gates are:

.. list-table::
   :header-rows: 1
   :widths: 12 10 36 42

   * - root gate
     - clock
     - units behind it
     - open while
   * - payload
     - ``clk_flx``
     - payload bits of the input registers and of the framers' lane
       registers
     - ``write_clock_enable``, a framer asks for payloads (out of lock or
       near a frame start), or the framers load the payload taken in the
       cycle before
   * - calendar
     - ``clk_flx``
     - provisioned calendars, received entries, the write taken from the
       queue and the held table message (``calendar_sync``), committed counts
       and the held snapshot (``fill_tracker``)
     - either domain is in reset, ``calendar_busy`` or ``count_busy``
   * - write
     - ``clk_flx``
     - payload and class registers of the slot demux, slot buffer writes and
       class flags
     - ``write_clock_enable``, and while the last write lands
   * - read
     - ``clk_odu``
     - fetch engine and look-ahead
     - some client is enabled, and while a word's direct reads land
   * - request
     - ``clk_odu``
     - ``read_scheduler``, ``idle_adaptor`` and ``out_stage``
     - a request event, and for 15 cycles after the last one
   * - configuration
     - ``clk_odu``
     - ``config_regs``, the write queue and the table copy of
       ``calendar_sync``
     - ``rst_odu``, ``req_valid``, ``table_arriving`` or ``table_valid``,
       and for 15 cycles after the last one

A request event is any of: ``rst_odu``, ``flx_in_reset``, ``req_valid``,
``table_valid``, ``snapshot_valid``, a client that is enabled, not lost or
holds slots, ``table_busy``, a committed count whose Gray parity differs from
the cycle before, or a macro read enabled. The 15 cycles cover a word's way
through the 8-cycle pipeline to the output register and the counters, and the
registers that follow the client state a few cycles late. Note that a lost
client's fill keeps following its committed count, so a configuration word
reads the same fill whether or not the gate was closed.

The registers whose state moves in every cycle stay on the free clock behind
the OCC: the framers' positions, lock and header bits, the demux write
positions, the commit pointer, the calendar in use and its status, the
synchronizers, the reset synchronizers, the handshake toggles, the queue
pointers and the counters that hold the two gated ``clk_odu`` groups open.

The insertion delay from each clock port to every sink, macro pins included,
is at most 350 ps at SS, and skew is at most 80 ps per domain. The budget,
from the SS Liberty figures of LVT cells, is about 110 ps for the port buffer
and the OCC, 50 ps for a root gate placed beside the OCC and 190 ps for the
tree.

The clock tree stage moves each OCC with its root gates to the middle of that
clock's sinks and gives them LVT cells, because left at the south edge beside
the test pins they cost about 90 ps of insertion. The OCCs' own flops stay on
the raw port clock and are left out of the tree. The macros' clock pins stay on
the register tree, which places them within the registers' spread. Measured on
the routed layout of run route-6 at SS, TT and FF, the latest insertion is
320, 237 and 191 ps on ``clk_odu`` and 284, 213 and 174 ps on ``clk_flx``, with
a skew of at most 19 ps. A chip that balances the slices against each other
takes these figures.

Scan
----

Every functional flop except the OCCs' is a scan flop (ASAP7 ``SDFH``),
swapped after the floorplan and stitched by location after the first global
placement into 32 chains of at most 420 flops. No chain mixes ``clk_flx`` and
``clk_odu`` flops or ends on a synchronizer's first stage. The clock gates take
``scan_en`` on their test enable.

The flop bound is the capacity of the chains, 32 x 420 = 13,440 flops. The
first plan kept 10% of it free by a bound of 12,000 flops. That margin is
dropped, because the look-ahead cannot lose its fifth block without breaking
the request contract. Release 1.0 has 13,173 flops and release 2.0 has
13,294 scan flops, and the 10 flops of the two OCCs stay outside the chains.

Because no chain mixes the domains, each domain fills whole chains. The spare
capacity of a domain, its chains x 420 less its scan flops, is what a later
functional change can add in that domain before a chain must move. The table
counts it from the chains of release 2.0, run v2-route-4.

.. list-table:: Spare chain capacity of each domain, run v2-route-4
   :header-rows: 1

   * - domain
     - chains
     - chain lengths
     - scan flops
     - capacity
     - spare
   * - ``clk_flx``
     - 10
     - 405 to 406
     - 4,054
     - 4,200
     - 146
   * - ``clk_odu``
     - 22
     - 420
     - 9,240
     - 9,240
     - 0

The ``clk_odu`` chains are full. One more ``clk_odu`` flop needs a chain from
``clk_flx``, and ``clk_flx`` can give one up only after losing 274 flops,
since nine chains hold 3,780.

Chain description
~~~~~~~~~~~~~~~~~

``make views`` traces the chains through the final netlist and writes them for
ATPG as ``imp_mapper_chains.stil``, in STIL (IEEE 1450), with one
``ScanStructures`` block for each capture clock (``clk_flx`` and ``clk_odu``).
Each ``ScanChain`` names its ``ScanIn`` and ``ScanOut`` port, its
``ScanLength``, ``clk_scan`` as its ``ScanMasterClock`` and, under
``ScanCells``, the flop instances in order from ``scan_in`` to ``scan_out``.
The ``SDFH`` has only a ``QN`` output, so every link between two flops
inverts. A ``!`` before a cell marks an odd number of inversions on the link
into it, which makes the parity of a cell relative to ``scan_in`` the count of
``!`` up to it, and ``ScanInversion`` gives the parity at ``scan_out``. The
generator writes nothing and fails when a chain is broken or mixes the
domains, when a flop sits on two chains or on none, or when a chain differs
from the stitch stage's list or from the shift check's length and parity.

Floorplan
---------

Data flows west to east. The ``clk_flx`` logic fills a band along the west
edge and the ``clk_odu`` logic, about two thirds of the cells, the east band.
The macros stand in two columns of four near the middle, PHY 0's four in the
north half and PHY 1's in the south, lane 0's macros in the west column and
lane 1's in the east column. The columns face each other across a channel of
about 27 um, so the west column is mirrored and all macro pins face the
channel. The channel holds the class flags and their read registers, the
class-flag multiplexers of the position loop and the hold buffers on the
macro inputs. Write data crosses the west column and read data the east
column on M6, the only horizontal layer that the macros leave free below the
supply straps.

The core is sized for 54% utilization of cells, taps and macros, as a
rectangle of aspect 1.6 with the long edges west and east. Pins stand on the
edge of their interface: the FlexE inputs and ``clk_flx`` on the west edge
(PHY 0 north, PHY 1 south), the request and output buses and ``clk_odu`` on the
east edge, and the test pins on the south edge.

Power grid
----------

Standard cells get M1 and M2 rails. M5 straps (0.12 um wide, a pair every
5.4 um) and M6 straps (0.288 um, a pair every 10.8 um) cover the core, sparse on
M6 to leave the signals that cross the macro columns their tracks. M8 and M9
carry no signals, so their straps are wide and dense (1.6 um, a pair every
10.8 um), and every M9 strap is a supply pin that the chip's grid lands on.
Signals route on M1 to M7.

The M5 straps reach M8 through via stacks, so M7 stays free for signals. A
stack has at most six rows of cuts at a 78 nm pitch, because under a 1.6 um M8
strap a full stack would leave an M6 pad taller than M6's 0.64 um limit and V6
cuts closer than 45 nm. Each macro carries its own M5 straps, a pair every
1.08 um, which join its M4 supply stripes and reach M6 and M8 like the core
straps. A single core strap per net used to cross the east column's macros, so
their 4 mW each came through one column of vias.

The static drop must stay within 3% of the supply on each rail, with each
macro at 4 mW.

With both PHYs up and no slot assigned, standard-cell power must be at most
15% of full-load power. The input stage then takes only the framers' bits, and
every root gate stays closed except around frame starts, so only the free
registers listed under clock trees are clocked. The request port may carry
any data while ``req_valid`` is low, and the closed request and configuration
gates keep it out of the read side.

Power figures
~~~~~~~~~~~~~

The sign-off command's power check and the idle-power check (``make
check-idle-power``) give different totals for one layout and one workload
window, because they count different things. Both figures below come from the
release run signoff-6 on the route-6 layout, over the workload window from
4,129.8 to 11,659.4 ns at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - registers
     - logic
     - clock network
     - standard cells
     - macros by their Liberty
     - macros at 4 mW each
     - total
   * - sign-off power check
     - 16.47
     - 6.69
     - 7.54
     - 30.71
     - 40.96
     - 32.00
     - 103.7
   * - idle-power check, full load
     - 17.12
     - 6.67
     - 7.66
     - 31.45
     - 40.82, left out
     - not added
     - 31.45

The sign-off command adds the requirements' 4 mW for each macro to the power
that the macro's own Liberty view gives, so the 71.7 mW that remain of its
total beside those 32 mW hold the macros' Liberty power as well as the
standard cells. The figure of about 72 mW outside the stated macro power is
therefore not the standard cells' alone, and neither check leaves out the
clock network. Both checks count every standard cell, the clock trees, the
OCCs and the root gates included, with activity on nearly every pin (the
command annotated all 429,896 of its pins, the check all but one of
429,897). Their standard-cell figures differ by 2.4%, because the command
extracts its own parasitics and takes the activity from its own simulation,
where the idle-power check reads the flow's parasitics and the activity of its
own simulation of the final netlist.

The idle ratio is standard-cell power over the idle window against
standard-cell power over the workload window, both counted as above:
registers, logic and the clock network, with the six root gates and the OCC
cells counted in those groups. The check prints each part for both windows. The
macros are left out of both windows, because the target is on standard-cell
power. In run signoff-6 the idle window drew 0.84 mW in registers, 0.41 mW in
logic and 0.78 mW in the clock network, 2.024 mW in all, which is 6.4% of
31.45 mW. The six root gates drew 0.002 mW of it and the OCC cells 0.020 mW.

ECO stage
---------

The layout flow has an ECO stage (``flow/eco.tcl``) between detailed routing
and fill, which saves its database as ``14_eco``. It times the routed layout
in the modes func and shift at SS and FF, on the parasitics extracted after
detailed routing, and repairs only what misses the routing margins of the
flow's settings (5 ps of setup and 10 ps of hold slack) or a slew,
capacitance or fanout limit. The new and resized cells are then legalized with
every other cell locked, only the nets whose pins changed are routed again,
and the layout is extracted once more. When nothing misses, the database is
saved unchanged. On the layouts of runs route-5 and route-6 every scene meets
both margins (+28.7 ps of setup at SS and +11.9 ps of hold at FF in route-6),
so the stage changes nothing there. The stage log gives the worst slack of each scene and the
violation counts before and after, on lines that begin with ``ECO``.

A later functional or metal-only change starts from the ``14_eco`` database.
The frozen RTL and scripts stay as they are, so that make still rebuilds that
database, and the change is a script that patches a copy of it, with any RTL
or test change as a patch in ``eco/``. You make the edits between
``global_route -start_incremental`` and ``global_route -end_incremental``,
destroy the wires of every net whose pins changed, and route in detail with
the settings of the ECO stage. Fill, the final layout and the views then take
the patched database in place of ``14_eco``, under a sign-off configuration
of its own with the same limits.

ECO 1: read and clear counters
------------------------------

Release 1.1 adds opcode 13, which returns a client's two counters as opcode 9
does and restarts them (see the interface, Configuration words). It is made
as an ECO on the release database ``14_eco``. The RTL change is the patch
``eco/eco1_rtl.patch`` to ``config_regs``, which ``make eco-sources``
applies to a copy of the sources in ``build/imp_mapper_eco1/src``, together
with the patches to the reference model and the testbench. In the RTL the
status decode of cycle 2 takes opcode 13 as a known per-client opcode, the
response of cycle 7 gives it the fields of opcode 9, and in that same cycle
the served client's counters load zero instead of their sum. A read-and-clear
therefore returns the word before it, which is added in that cycle, and the
next word's counts start the new totals. No flop is added, so the scan chains
and the clock trees stay as they are.

Change in gates
~~~~~~~~~~~~~~~

``flow/eco_counters.tcl`` finds the registers of the change by their RTL
names and adds the cells below. No start cell changes, and every new function
is exact at the register boundary, so that the sign-off equivalence can prove
the layout against the synthesized patched copy register by register.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - group
     - cells
     - function
   * - counter clear
     - 576
     - an AND gate in front of the data input of every counter bit, whose
       second input is low when the bit's counter is cleared
   * - clear enables
     - 24
     - one OR gate for each client's inserted-idle and deleted-idle counter,
       low when the response stage holds a valid opcode 13 for that client
   * - opcode 13 in cycle 7
     - 4
     - the decode of the last stage's opcode and valid bit, and the clear
       enable of all clients
   * - opcode 13 in cycle 2
     - 7
     - the decode of the word's opcode and client range, and the two status
       bits that it changes (unknown opcode cleared, range set)
   * - response fields
     - 3
     - see below
   * - opcode echo
     - 1
     - see below
   * - all
     - 615
     -

The response logic decodes the last opcode over many shared gates, so the
ECO does not look for its opcode 9 term. Every functional load of bit 2 of
the last opcode is moved to a net that reads 0 when bits 3, 1 and 0 are 1, 0
and 1. This turns opcode 13 into 9 and no other opcode that the response or
the sticky-flag clear decodes, so the fields of opcode 13 become those of
opcode 9 by construction. The echoed opcode in ``out_block0`` bit 62 is then
set back by one AO21 gate, whose condition is the next state of
``out_response`` (a valid response word out of reset) and opcode 13 in the
last stage. The scan chain keeps the register's own output.

Each new cell is put on the site of its anchor, the register that it feeds
or whose output it decodes, and legalized with every start cell locked, so
that only new cells move into free sites. The global router follows every
edit between ``global_route -start_incremental`` and ``-end_incremental``,
the wires of every net whose pins changed are removed, and the detailed
router routes only those and the new nets.

Estimate and targets
~~~~~~~~~~~~~~~~~~~~

The change needs exactly 615 cells and 615 new nets. It changes the pins of
604 routed nets: the 576 counter data inputs, 2 status inputs and the echo
bit, and the outputs of 4 word opcode, 3 word client, 4 last opcode, 1 valid
and 12 client select registers and the next state of ``out_response``, which
gain loads. The router may move a few neighbouring wires too. The ECO level's
goals are therefore 640 added cells, which leaves room for 25 repair buffers,
no removed or moved cell, and 1,300 rerouted nets.

Figures
~~~~~~~

Run eco-1 added 615 cells, removed, resized and moved none, and rerouted
1,224 nets, the 1,219 that the script changed or made and 5 that the router
moved beside them, with no router violation. The release's ECO stage found
nothing to repair. The worst slack of every mode and corner stays within
0.2 ps of the release's in setup and is equal or better in hold (+35.8 ps of
setup at SS and +10.2 ps of hold at FF, run signoff-8). The cells add
54.0 um2, and the core's utilization rises from 61.9% to 62.1%. Idle power
is 2.03 of 31.46 mW of standard-cell power (6.4%), against 2.02 of 31.45 mW
before. In run signoff-8 the frozen check of the ECO level found the same
615 added cells, 0 removed, resized or moved and 1,224 rerouted nets, within
the goals above.

Power recovery
--------------

Release 2.0 must draw at most 80.0 mW at TT over the workload window by the
sign-off power check, where release 1.1 draws 103.7 mW. It saves the
difference by clock gating. Each macro's ``wclk`` and ``rclk`` pass a
``clock_gate`` in ``slot_buffer`` that opens only in the cycles that write or
read that macro, 16 gates with ``scan_en`` on their test enable. Synthesis
puts an ``ICGx1_ASAP7_75t_R`` on every enable that loads at least 16 register
bits. Its first run gave 455 gates over 5,989 bits. A least width of 8 gave
977 gates over 6,965 bits and a least width of 4 gave 1,364 gates over 7,868
bits. The 44 kept register bits take no gate.

The figures in this section are those of release 1.1 at the ECO level, from
the power table, activity, final netlist, timing and parasitics of run
signoff-8 and from the stock Liberty. ``scripts/power_breakdown.py`` splits
the power table by unit and by kind, and ``scripts/clock_duty.py`` gives the
duty of the macros, register banks and clock gates from the activity. Every
saving is an estimate. The figures of release 2.0 come from its own runs. You
can repeat these with::

   D=build/signoff/imp_mapper_eco1
   python3 scripts/power_breakdown.py $D/power/instances.tsv $D/layout/final.v \
       --report $D/report.json --stated-macro-mw 4
   python3 scripts/clock_duty.py $D/activity/activity.tcl $D/layout/final.v

Release 1.1 power
~~~~~~~~~~~~~~~~~

The kinds of ``power_breakdown.py`` equal the command's sequential, clock,
combinational and macro figures to 0.0001 mW. Its clock network is every cell
whose output carries a clock, the same 429 cells that the command counts: 419
tree buffers, the six root gates, and the pulse gate and clock multiplexer of
each OCC. The registers are the 13,173 flops, 13,134 of them ``SDFHx1`` (259 in
LVT), 24 ``SDFHx2`` and 5 ``SDFHx3``, and the 10 OCC flops.

.. list-table:: Power by kind, run signoff-8
   :header-rows: 1

   * - kind
     - mW
   * - registers
     - 16.48
   * - clock network
     - 7.54
   * - logic
     - 6.70
   * - macros by their Liberty view
     - 40.96
   * - macros at 4 mW each
     - 32.00
   * - total
     - 103.68

Of the macros' 40.96 mW, 39.68 mW is the 1.345 pJ that the view charges at
every edge of ``rclk`` and ``wclk``, whatever ``ren_in`` and ``wen_in`` do.

Most logic cells carry synthesis names without hierarchy, so the script
places such a cell, and every cell that the layout added, in the unit of what
it drives, or else of what drives it. A cell whose loads lie in several units
goes into a group named for what it is, and only the shared clock trees among
these groups draw much.

.. list-table:: Power by unit in mW, run signoff-8, without the stated 32 mW
   :header-rows: 1

   * - unit
     - registers
     - clock
     - logic
     - macros
     - total
   * - ``u_slot_buffer``
     - 1.73
     - 0.97
     - 0.63
     - 40.96
     - 44.29
   * - ``u_lookahead``
     - 6.04
     - 2.30
     - 1.11
     - 0
     - 9.44
   * - ``u_read_scheduler``
     - 2.81
     - 0.86
     - 2.88
     - 0
     - 6.54
   * - ``u_config_regs``
     - 1.79
     - 0.71
     - 0.30
     - 0
     - 2.81
   * - ``u_calendar_sync``
     - 1.16
     - 0.35
     - 0.05
     - 0
     - 1.56
   * - shared clock tree of ``clk_odu``
     - 0
     - 1.33
     - 0
     - 0
     - 1.33
   * - ``u_fetch_engine``
     - 0.60
     - 0
     - 0.57
     - 0
     - 1.17
   * - ``u_fill_tracker``
     - 0.63
     - 0.11
     - 0.18
     - 0
     - 0.92
   * - ``u_out_stage``
     - 0.43
     - 0.05
     - 0.33
     - 0
     - 0.81
   * - shared clock tree of ``clk_flx``
     - 0
     - 0.65
     - 0
     - 0
     - 0.65
   * - 24 other units and groups
     - 1.29
     - 0.23
     - 0.64
     - 0
     - 2.16
   * - all
     - 16.48
     - 7.54
     - 6.70
     - 40.96
     - 71.68

Clock and enable duty
~~~~~~~~~~~~~~~~~~~~~

In the workload window of run signoff-8, every macro's ``wen_in`` is high in
50.0% of the ``clk_flx`` cycles and its ``ren_in`` in 37.4% to 37.5% of the
``clk_odu`` cycles, while ``wclk`` and ``rclk`` toggle in every cycle. The six
root gates stay open through the whole window, so every flop is clocked in
every cycle.

A register bank is one register of the RTL with all its bits, in one domain.
Its change share is the share of clock cycles in which a bit's output changes
(output transitions over the clock frequency). This is a lower bound of the
share of cycles in which the bank loads. 10,266 of the 13,173 flops have
an enable. The other 2,907 load in every cycle, so no inferred gate can
reach them. The banks of 64 bits and more hold 9,920 bits, which change in
1.8% to 1.9% of the cycles on the mean. The main banks are:

.. list-table:: Main register banks, run signoff-8
   :header-rows: 1
   :widths: 34 10 8 10 10 8 20

   * - bank
     - clock
     - bits
     - enable bits
     - largest bit
     - mean
     - bits per enable, from the RTL
   * - ``u_lookahead.payload``
     - ``clk_odu``
     - 3840
     - 3840
     - 6.2%
     - 0.7%
     - 64
   * - ``u_slot_buffer.ring_class``
     - ``clk_flx``
     - 1920
     - 1920
     - 0.3%
     - 0.1%
     - 2
   * - ``u_calendar_sync.provisioned``
     - ``clk_flx``
     - 400
     - 400
     - 0.0%
     - 0.0%
     - 5
   * - ``u_lookahead.slot_position`` and ``slot_entry``
     - ``clk_odu``
     - 660
     - 660
     - 7.5%
     - 0.9%
     - 11
   * - ``u_config_regs.inserted`` and ``deleted``
     - ``clk_odu``
     - 576
     - 576
     - 0.0%
     - 0.0%
     - 48
   * - ``u_read_scheduler.p7_payload``
     - ``clk_odu``
     - 256
     - 0
     - 80.1%
     - 18.0%
     - none
   * - ``u_read_scheduler.fifth_position``
     - ``clk_odu``
     - 240
     - 240
     - 0.0%
     - 0.0%
     - 6
   * - ``u_calendar_sync.table_calendar``
     - ``clk_odu``
     - 200
     - 200
     - 0.0%
     - 0.0%
     - 200 and more
   * - ``u_config_regs.channel``
     - ``clk_odu``
     - 144
     - 144
     - 0.0%
     - 0.0%
     - 12
   * - ``u_slot_demux0.write_payload``
     - ``clk_flx``
     - 128
     - 128
     - 82.7%
     - 16.9%
     - 132
   * - ``u_config_regs.low_mark`` and ``high_mark``
     - ``clk_odu``
     - 240
     - 240
     - 0.0%
     - 0.0%
     - 20
   * - ``u_fill_tracker.snapshot_count``
     - ``clk_flx``
     - 120
     - 120
     - 10.0%
     - 2.3%
     - 120 and more

Smallest bank worth a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The energies below come from the TT Liberty, evaluated by the timer on single
cells at a clock slew of 25 ps (the flops see 24 ps on the mean at TT, 14 to
35 ps), with the flops holding their value. The power check of run signoff-8
charged 1.209 fJ per cycle to the ``SDFHx1_ASAP7_75t_R`` flops that never
toggle and 1.260 fJ to the ``SDFHx1_ASAP7_75t_L`` ones, which agrees.

.. list-table:: Clock energy per cycle at TT
   :header-rows: 1

   * - cell
     - CLK pin
     - energy per cycle
   * - ``SDFHx1_ASAP7_75t_R``
     - 0.477 fF
     - 1.207 fJ (1.220 at 15 ps, 1.206 at 35 ps)
   * - ``SDFHx2_ASAP7_75t_R``
     - 0.466 fF
     - 1.207 fJ
   * - ``SDFHx1_ASAP7_75t_L``, ``SDFHx2_ASAP7_75t_L``
     -
     - 1.260 fJ, 1.259 fJ
   * - ``ICGx1_ASAP7_75t_R``, open
     - 2.191 fF
     - 0.967 fJ
   * - ``ICGx1_ASAP7_75t_R``, closed
     - 2.191 fF
     - 0.340 fJ

A flop's clock also charges its pin and its share of the leaf wire, 0.156 fF
per sink in the TT parasitics of run signoff-8, at 0.7 V. A flop therefore
costs 1.207 fJ + 0.633 fF x (0.7 V)^2 = 1.517 fJ per cycle, and a gate costs
2.347 fF x (0.7 V)^2 = 1.150 fJ on the tree plus its internal energy. A gate
that is open in a share d of the cycles in front of N flops saves::

   S = N (1 - d) 1.517 fJ - (1.490 + 0.627 d) fJ      per cycle

so it pays from N = (1.490 + 0.627 d) / (1.517 (1 - d)) bits:

.. list-table:: Least bits for a gate that saves power
   :header-rows: 1

   * - open share d
     - 0
     - 5%
     - 10%
     - 25%
     - 50%
     - 75%
     - 90%
     - 95%
   * - least bits
     - 1
     - 2
     - 2
     - 2
     - 3
     - 6
     - 14
     - 28

In run signoff-8, 95% of the enable bits change in under 10% of the cycles
and 79% in under 1%, so at these duties a gate pays from 2 bits on, and power
alone sets no least width near 16. The multiplexers that the gates replace
and any change of the tree above them are left out of the formula.

Savings
~~~~~~~

The macro gates close in about 62.5% of the ``rclk`` cycles and 50.0% of the
``wclk`` cycles. For the bank gates at a least width of 16 the estimate takes
the gate sets of the first synthesis netlist (``build/imp_mapper_v2/synth``)
with the activity of run signoff-8, and for each gate the largest change
share of its flops as its open share. That share is a lower bound, so the bank
figure is an upper bound, and it falls to 7.63 mW if every gate is open
twice as often. For 8 and 4 the extra bits and gates are those of the
synthesis runs, at the mean change share (0.89%) of the enable bits that
have no gate at 16.

.. list-table:: Estimated savings at TT on the workload
   :header-rows: 1
   :widths: 56 12 32

   * - gates
     - mW
     - rests on
   * - macro clocks, edges that the view charges in closed cycles
     - 22.71
     - the macro's Liberty view
   * - macro clocks, the 25 fF clock pins less the 16 gates
     - 0.08
     - standard cells
   * - register banks at a least width of 16, 455 gates over 5,989 bits
     - 8.01
     - standard cells
   * - least width of 8 in place of 16, more
     - 0.61
     - standard cells
   * - least width of 4 in place of 16, more
     - 1.31
     - standard cells

At a least width of 16 the estimate leaves 72.9 mW, 7.1 mW under the goal.
Of the 30.8 mW saved, 22.7 mW rests on the macro's view, which has only a
typical corner and charges every clock edge, where a compiled SRAM gates its
idle cycles inside. This part is therefore an estimate of what the check
will count and not of the silicon. The standard cells alone save 8.1 mW,
from 30.7 to about 22.6 mW. Without the part that rests on the view, the
block would still draw 95.6 mW, above the goal. Note that the idle ratio
rises with this, from the 6.4% of the idle-power check of run signoff-8 to
about 8.7% (2.03 mW idle against about 23.4 mW at full load), still under
15%.

A least width of 8 or 4 would add at most 0.6 or 1.3 mW for 522 or 909 more
gates, each with an enable to time against an earlier clock, so the least
width stays at 16. The largest bank left without a gate is
``u_slot_buffer.ring_class``, 1,920 bits whose enables hold 2 bits each, so
no least width of 4 or more reaches it. It costs about 2.3 mW of clock
energy, and a clock gate per ring in the RTL (40 gates of 48 bits, each open
in about a tenth of the cycles) would save about 2.0 mW.

Timing cost
~~~~~~~~~~~

A gate's latch takes the enable before the rising edge of the gate's own
clock, which arrives earlier than the clock of the flops behind it by the
gate's delay. The enable must therefore meet the setup of the gate at that
earlier edge at SS, and every gate level adds its delay to the insertion.
The figures from the SS Liberty, at a clock slew of 33 ps (the mean at the
flops at SS in run signoff-8), are:

.. list-table:: Clock gate timing at SS
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - ``ICGx1_ASAP7_75t_R`` ENA setup, enable slew 20 to 40 ps
     - 66 to 69 ps rising, 48 to 55 ps falling
   * - ``SDFHx1_ASAP7_75t_R`` D setup, the same slews
     - 28 to 34 ps rising, 10 to 17 ps falling
   * - ``ICGx1_ASAP7_75t_R`` CLK to GCLK rise, 13 flops (8.2 fF)
     - 75 ps
   * - ``ICGx1_ASAP7_75t_R`` CLK to GCLK rise, 16 flops (10.1 fF)
     - 87 ps
   * - ``ICGx2_ASAP7_75t_R`` CLK to GCLK rise, one macro clock pin (27 fF)
     - 113 ps (88 ps as ``ICGx2_ASAP7_75t_L``)

An enable path thus loses about 110 to 125 ps against the data path that it
replaces, less the delay of the multiplexer that goes. Of the 5,989 bits that
the first synthesis gates, 1,136 have under 150 ps and 2 under 100 ps of
setup slack at their D pin at SS in run signoff-8, so these enables are the
paths to watch. The macro enables have ample slack, +498.4 ps at ``ren_in``
and +730.5 ps at ``wen_in``.

The insertion budget of 350 ps leaves 29.9 ps on ``clk_odu`` and 66.2 ps on
``clk_flx`` over the 320.1 ps and 283.8 ps that release 1.1 measured at SS. A
bank gate's 75 to 87 ps and a macro gate's 88 to 113 ps fit into neither
margin. The tree above the gates must become shorter by the gate's delay, or
a buffer must follow each macro gate so that the gate drives a light load.

Release 2.0 figures
~~~~~~~~~~~~~~~~~~~

The release 2.0 layout (run v2-route-2) and its release run signoff-9 give
the measured figures. The power check counts 74.28 mW, where the estimate
above gave 72.9 mW. ``runs/v2-power-1.rst`` gives the power by unit.

.. list-table:: Power by kind at TT on the workload
   :header-rows: 1

   * - kind
     - release 1.1, signoff-8 (mW)
     - release 2.0, signoff-9 (mW)
     - saved (mW)
   * - registers
     - 16.48
     - 10.42
     - 6.06
   * - clock network
     - 7.54
     - 7.20
     - 0.34
   * - logic
     - 6.70
     - 6.43
     - 0.27
   * - macros by their Liberty view
     - 40.96
     - 18.23
     - 22.73
   * - macros at 4 mW each
     - 32.00
     - 32.00
     - 0
   * - total
     - 103.68
     - 74.28
     - 29.40

The macro saving of 22.73 mW is the estimate's 22.71 mW. The standard
cells save 6.67 mW against the estimated 8.09 mW, most of it in the
registers. The clock network saves only 0.34 mW. It now holds 1,130 cells
against 429, the 455 inferred gates among them, which the repair resized
mostly to ``ICGx4`` and ``ICGx8DC`` in LVT. How much of the leaf wires' saving
the larger gates and the longer tree take back was not measured.
In the workload window the macros' ``rclk`` toggles in 37.4% to 37.5% of
the ``clk_odu`` cycles and ``wclk`` in 50.0% of the ``clk_flx`` cycles, their
enables' duties (run v2-signoff-1). By unit, ``u_lookahead`` falls from 9.44
to 4.29 mW and ``u_config_regs`` from 2.81 to 1.63 mW, while
``u_read_scheduler`` (6.54 to 6.45 mW) and ``u_slot_buffer``'s own cells
(3.33 to 3.41 mW) keep most of their power, since their banks load in most
cycles or in sets under 16 bits.

The clock tree check of the release 2.0 layout (run v2-route-2) gives
320.9 ps of insertion at SS on ``clk_odu`` and 300.7 ps on ``clk_flx``, with
skews of 26.0 ps and 17.9 ps. The tree builder balanced the gated branches
by shortening the tree above the gates, so neither remedy of the previous
section was needed. The idle-power check of run signoff-9 gives 1.913 mW idle
against 24.468 mW at full load, 7.8%, near the 8.7% that the estimate
gave.
The largest saving left is ``u_slot_buffer.ring_class``, whose clock still
runs in every cycle.

Protocol rules from the models
------------------------------

Two Murphi models (``model/murphi``, run by ``make model``) check the
calendar crossing as the RTL builds it and the read pipeline, each at the
smallest size at which messages or requests collide. The crossing model
steps both clocks at a ratio of 1.36 (34 to 25), inside the 1.3597 to 1.3602
that two clocks within 100 ppm allow, from every start phase, and lets each
synchronizer take a change at the first or second receiving edge, which the
0.94 ns bound on crossing paths gives. The rules of the crossing are those of
the RTL. Each names the figure of the clock ratio that it relies on, and the
status gives what was run.

.. list-table::
   :header-rows: 1
   :widths: 5 45 22 28

   * - no.
     - rule of the crossing
     - ratio figure
     - status
   * - 1
     - A write crosses to ``clk_flx`` by a toggle, with its data held in its
       queue slot. ``clk_flx`` takes it only while it sees ``clk_odu`` out of
       reset and no write is pending.
     - a taken write lands at most 3 ``clk_flx`` cycles (3.84 ns) into a
       ``clk_odu`` reset, before the next write can reach the slot (5
       ``clk_odu`` cycles, 4.71 ns)
     - model calendar_rtl, passed; runs ``config``, ``resets``
   * - 2
     - A taken write is applied when no table message is in flight. It is
       kept through a ``clk_odu`` reset and dropped only when both domains
       are in reset.
     - none
     - model calendar_rtl, passed; run ``odu_reset_write``
   * - 3
     - A table message crosses by a toggle with its generation, group C,
       lock and lost flags held. The calendars and enables are read in
       place, which is safe because writes wait for the acknowledge.
     - none
     - model calendar_rtl, passed
   * - 4
     - A table change during a flight is sent after the acknowledge, 5 to 7
       ``clk_flx`` cycles after the launch.
     - 3 to 4 ``clk_odu`` cycles are 2.2 to 3.0 ``clk_flx`` cycles
     - model calendar_rtl, passed
   * - 5
     - A commit reaches its Gray step 4 ``clk_flx`` cycles later, and the
       fetch engine counts it 2 to 3 ``clk_odu`` cycles after that. Counts
       are not held while a table message waits, so after a calendar switch
       the counts of rounds mapped by the new calendar can arrive up to 3
       ``clk_odu`` cycles before the table that carries it, and the visible
       fill takes each step 4 cycles after the synchronizer, so a moved
       client is lost before a word can take such a block, with no cycle to
       spare.
     - not ordered against rule 4
     - model calendar_rtl fails on this case because it leaves out that
       delay (the switch gives a client a second position, which it reads
       late); run ``switch_low_fill``, 23 client switches at a fill of 0 to 4
       blocks, passes without reaching the window, the nearest step landing
       2 cycles after its table
   * - 6
     - The Gray count moves at most one step a ``clk_flx`` cycle, and
       ``clk_odu`` counts a step on each change of its parity, so it must
       see every value for one edge at least.
     - 1280 ps > 941.2 ps, which holds only while the bits of one count
       reach their first stages within 338 ps of each other. The 0.94 ns
       bound does not limit that skew.
     - assumed by the model, not checked on the layout
   * - 7
     - A snapshot is launched when a round's first pair reaches the fourth
       count stage, with the counts before the round, the round's entry and
       the generation of the calendar that mapped the pair. ``clk_odu``
       accepts it only if that generation equals its table's.
     - none
     - model calendar_rtl, passed; runs ``switch``, ``lock``
   * - 8
     - ``clk_flx`` launches table messages and snapshots only 4 cycles after
       it sees the ``clk_odu`` reset end, and ``clk_odu`` drops what arrives
       while in reset and for 6 cycles after it. The table is sent again
       after a reset of either domain.
     - 6 ``clk_flx`` cycles (7.68 ns) outlast 6 ``clk_odu`` cycles
       (5.65 ns), and 4 ``clk_flx`` cycles are at least 5 ``clk_odu``
       cycles
     - model calendar_rtl, passed; run ``resets``
   * - 9
     - A ``clk_flx`` reset clears the message and snapshot toggles. The
       cleared toggle may reach ``clk_odu`` a cycle before the in-reset flag
       does, and the read side then accepts nothing, because the flag is a
       loss cause in the cycle of the acceptance.
     - one ``clk_flx`` cycle is longer than one ``clk_odu`` cycle
     - model calendar_rtl, passed; run ``resets``
   * - 10
     - The table copy in ``clk_odu`` is kept through a reset of either
       domain alone and cleared only when both are in reset. A ``clk_flx``
       reset alone does not step the generation. Every client is lost while
       ``clk_odu`` sees the ``clk_flx`` in-reset flag, and the status shows
       no lock, C or disagreement then.
     - none
     - model calendar_rtl, passed; runs ``resets``, ``flx_reset_status``
   * - 11
     - When both PHYs are locked again after a loss of lock, the commit
       pointer restarts at the next pair of the leading PHY, and earlier
       rounds are never committed. Every client is lost while either PHY is
       out of lock.
     - none
     - model calendar_rtl, passed; run ``lock``
   * - 12
     - The group C changes 2 ``clk_flx`` cycles after the second frame start
       of a pair, or when the pairing window ends with one frame start. The
       commit pointer waits at a frame's first pair while a frame start with
       a C other than the group's is pending and while the PHYs disagree, and
       restarts at the leading PHY when they agree again, so the first round
       of a frame is committed with its own calendar or not at all.
     - none
     - runs ``switch``, ``lone_frame_start`` (three and six positions a
       client); the model calendar_rtl holds no commit pointer and does not
       cover the wait

A write that a ``clk_odu`` reset catches at one phase can be taken twice: the
reset clears the request toggle a cycle after it starts, and that change can
reach ``clk_flx`` a cycle before the in-reset flag. The model holds one event
a run and does not reach it. Run ``reset_write_twice`` shows it at the ports
(the dropped-write flag set after the reset) when the flag's synchronizer
resolves an edge late, which the run forces, and the case stays open.

The read pipeline's rules below came from the second model, which found the
failing case that each removes.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - no.
     - rule of the read pipeline
     - status in the RTL
   * - 13
     - Each macro's arbiter considers, for each client, the first of its next
       five positions that is neither held nor being fetched and lies on that
       macro, so a client can get fetches on several macros in one cycle.
     - run ``collide``, seeds 1 to 10; the fetch engine's order differs
       from this rule as the read-side rules state
   * - 14
     - A client with two or more waiting positions on a macro goes first, then
       the served client, then the emptiest look-ahead.
     - run ``collide``, seeds 1 to 10; the fetch engine's order differs
       from this rule as the read-side rules state
   * - 15
     - An idle is deleted only if its replacement is held or being fetched
       and, of the four positions after it, at most two that are neither held
       nor being fetched share a macro.
     - run ``collide``, seeds 1 to 10; the fetch engine's order differs
       from this rule as the read-side rules state
   * - 16
     - Fetches in flight count as look-ahead hits.
     - in the RTL, run ``collide``
   * - 17
     - A word copies its look-ahead words in the cycle of its first macro
       reads (cycle 4 of the request pipeline), before a refill can reuse the
       entry.
     - run ``collide``
