Interface
=========

The mapper takes the 66b blocks of two 100GBASE-R FlexE PHYs on ``clk_flx`` and
hands each client's blocks to the ODUflex framer on ``clk_odu``, one request
word at a time. This page gives every port, the formats on them, the
configuration registers and the outcome wherever two requests can meet on one
resource. It is written so that you can build a testbench from it alone.
``NUM_CLIENTS`` is 12 in this release.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 10 52

   * - edge
     - port
     - width
     - clock
     - use
   * - west
     - ``clk_flx``
     - 1
     -
     - PCS receive clock, 781.25 MHz
   * - west
     - ``rst_flx_n``
     - 1
     -
     - reset of the ``clk_flx`` logic, active low, asynchronous to every clock
   * - west
     - ``flx0_valid``, ``flx0_block0``, ``flx0_block1``
     - 1, 66, 66
     - ``clk_flx``
     - PHY 0: two blocks when valid, ``block0`` first on the line
   * - west
     - ``flx1_valid``, ``flx1_block0``, ``flx1_block1``
     - 1, 66, 66
     - ``clk_flx``
     - PHY 1, as PHY 0
   * - east
     - ``clk_odu``
     - 1
     -
     - switch core clock, 1.0625 GHz
   * - east
     - ``rst_odu_n``
     - 1
     -
     - reset of the ``clk_odu`` logic, active low, asynchronous to every clock
   * - east
     - ``req_valid``, ``req_config``
     - 1, 1
     - ``clk_odu``
     - request word present, and whether it is a configuration word
   * - east
     - ``req_client``, ``req_count``
     - 5, 2
     - ``clk_odu``
     - client number, and number of blocks minus one
   * - east
     - ``req_data``
     - 32
     - ``clk_odu``
     - configuration opcode and argument
   * - east
     - ``out_valid``, ``out_response``, ``out_client``
     - 1, 1, 5
     - ``clk_odu``
     - output word present, response or data, and the request's client
   * - east
     - ``out_block0`` to ``out_block3``
     - 4 x 66
     - ``clk_odu``
     - client blocks, or the response fields
   * - south
     - ``clk_scan``
     - 1
     -
     - test clock, 100 MHz, shift only
   * - south
     - ``scan_en``, ``test_mode``
     - 1, 1
     - ``clk_scan``
     - scan shift enable and test mode, static in functional use
   * - south
     - ``occ_trigger_flx``, ``occ_trigger_odu``
     - 1, 1
     - ``clk_scan``
     - capture trigger of each clock controller
   * - south
     - ``scan_in``, ``scan_out``
     - 32, 32
     - ``clk_scan``
     - one bit per scan chain

In functional use ``test_mode``, ``scan_en`` and both triggers are held low.
``scan_out`` is defined only while shifting. The RTL ties it low, and in the
scan netlist each bit follows the last flop of its chain, so it moves with
functional data and must be ignored outside shift.

Block format
------------

A block is 66 bits wide. Bits 1:0 hold the sync header as IEEE 802.3 clause 49
writes it, with its first bit in bit 1 (``01`` for data, ``10`` for control),
and bits 65:2 are the payload. For a control block, payload bits 7:0 (block
bits 9:2) are the block type. In an ordered-set block (type ``0x4B``) payload
bits 15:8, 23:16 and 31:24 are the data octets D1 to D3 and payload bits 35:32
are the O code.

The mapper classifies every block it stores:

.. list-table::
   :header-rows: 1

   * - class
     - code
     - blocks
   * - data
     - 0
     - sync header ``01``
   * - idle
     - 1
     - type ``0x1E`` with all eight control characters ``0x00``
   * - ordered set
     - 2
     - type ``0x4B`` with O code ``0x0``
   * - other control
     - 3
     - every other control block (start, terminate, error)

A block with sync header ``00`` or ``11`` is stored as the error block (type
``0x1E``, eight control characters ``0x1E``), as a PCS decoder would. Only the
payload and the class are stored. The sync header is restored from the class.

The mapper sends three blocks of its own:

.. list-table::
   :header-rows: 1

   * - block
     - value (66 bits, hexadecimal)
   * - idle
     - ``0_0000_0000_0000_007A`` (type ``0x1E``, sync ``10``)
   * - local fault
     - ``0_0000_0000_0400_012E`` (type ``0x4B``, D3 ``0x01``, O code ``0x0``, sync ``10``)
   * - error
     - ``0_F1E3_C78F_1E3C_787A`` (type ``0x1E``, control characters ``0x1E``, sync ``10``)

Input stream of a PHY
---------------------

Each PHY delivers two blocks per ``clk_flx`` cycle while its ``valid`` is
high, and nothing when it is low. The FlexE structure is the one of the Flex
Ethernet Implementation Agreement, section on the FlexE overhead and its
frame and multiframe. An overhead block is followed by 1023 calendar rounds
of 20 slot blocks, slot 0 first, then by the next overhead block. Eight
overhead blocks make an overhead frame, and 32 frames make a multiframe.
Only the first overhead block of a frame is recognized by its content. The
other seven are dropped by their position, whatever they hold.

A pad block (type ``0x4B``, O code ``0x6``) can appear between any two blocks.
It is dropped and takes no calendar position.

The first overhead block of a frame carries the fields that the mapper uses:

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
   * - 7:0
     - block type ``0x4B``
   * - 8
     - C, the calendar in use (0 for A, 1 for B)
   * - 9
     - OMF, 1 in the first frame of a multiframe
   * - 10
     - RPF, ignored
   * - 20:16
     - calendar A client of slot k
   * - 25:21
     - calendar B client of slot k
   * - 35:32
     - O code ``0x5``
   * - 63:48
     - CRC-16 of payload bits 47:0
   * - others
     - reserved, ignored

Slot k is the frame's index in its multiframe. Frames 20 to 31 carry no
calendar entry. The CRC register starts at zero and takes payload bits 0 to 47
in order. For each bit, the feedback is the bit XOR register bit 15, the
register shifts left by one, and ``0x1021`` is XORed in when the feedback is 1
(generator x^16 + x^12 + x^5 + 1). The result must equal payload bits 63:48.

Overhead lock
~~~~~~~~~~~~~

A PHY out of lock searches every block for a frame start, a control block of
type ``0x4B`` and O code ``0x5`` with a good CRC. The PHY is in lock from that
block on, and the block after it is slot 0 of round 0 of the frame. In lock,
an overhead block is expected every 20,461 blocks (pads not counted). When two
consecutive frame starts are missing or have a bad CRC, the PHY leaves lock
and searches again. Nothing is stored from a PHY out of lock.

Calendar rounds and ring entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounds of a frame are numbered 0 to 8183, and round r is stored in ring
entry r mod 24. Because 8184 is a multiple of 24, the two PHYs store one line
round in one entry without any exchange between them, also after a relock.
The two PHYs may be skewed by up to 8 blocks either way.

Calendar order
~~~~~~~~~~~~~~

The group calendar has 40 positions. Position j is slot j div 2 of PHY
j mod 2, so the order is PHY 0 slot 0, PHY 1 slot 0, PHY 0 slot 1 and so on,
as the Flex Ethernet Implementation Agreement distributes the group calendar
over the PHYs' sub-calendars (section on the FlexE group calendar). A calendar
entry n from 1 to ``NUM_CLIENTS`` gives the slot to client n - 1. Every other
value leaves the slot unused. A client's blocks are sent in calendar order,
round after round.

Calendar switch
~~~~~~~~~~~~~~~

The C bit of the frame start selects the calendar that is in use from the
first round after that block. The group switches when both PHYs have passed a
frame start with the new C. A PHY's C is the C of its last valid frame start.
When the two PHYs' frame starts of one frame carry a different C, every client
is lost until they agree again. When a frame start carries a calendar entry
that differs from the provisioned entry of the calendar in use (the raw
5-bit values are compared, so 0 and 31 differ), the PHY's mismatch flag is
set and the clients of that slot (provisioned and received) are lost until
the entry agrees again. Until a PHY has seen OMF after it gained lock, its
frame index is unknown and no calendar entry is checked. A PHY's mismatch
flags clear when it leaves lock. The two PHYs' frame starts are paired for the
group's C when they arrive within 15 ``clk_flx`` cycles of each other. When
the window ends with the frame start of one PHY alone, the two PHYs' C are
compared as they stand: if they differ, every client is lost until they agree,
and if they agree, the group takes that C. No round of a frame is counted by
the calendar of the frame before: while a frame start whose C differs from
the group's waits for its partner, and while the PHYs disagree, the rounds
from the frame's first round on are not committed. When the PHYs agree again,
committing restarts after the leading PHY, as after a loss of lock.

Request channel
---------------

A word is present in every ``clk_odu`` cycle in which ``req_valid`` is high.
Every word gets its output word exactly 8 cycles later. A word with
``req_config`` low is a data request: ``req_client`` names the client and
``req_count`` holds the number of blocks minus one. ``req_data`` is ignored.

The framer keeps to this contract for every enabled client c. Over any W
consecutive cycles, it asks for at most R x W + 4 blocks, where n is the
client's number of slots in the calendar in use and R = n x 0.07355 (the
share 0.073528 plus 200 ppm, rounded up). One slot's share of the group is
4 blocks per ``clk_flx`` cycle x 941.2 ps / 1280 ps / 40 positions x
20,460 / 20,461 = 0.073528 blocks per ``clk_odu`` cycle. The container rate and the client's
rate differ by at most 200 ppm.

Configuration words
~~~~~~~~~~~~~~~~~~~

A word with ``req_config`` high is a configuration word. ``req_data[31:28]``
holds the opcode and ``req_data[27:0]`` its argument. ``req_client`` names the
client where the opcode concerns one.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - opcode
     - name
     - action
   * - 0
     - no operation
     - none
   * - 1
     - enable
     - argument bit 0 enables (1) or disables (0) the client. Sent to the
       ``clk_flx`` side in order with calendar writes (see Calendar writes).
   * - 2
     - channel
     - argument bits 11:0 are the client's ODU channel number
   * - 3
     - marks
     - argument bits 9:0 are the low mark and bits 19:10 the high mark, in
       blocks. The low mark must be at least 8, the high mark at least 8
       above it and at most H(n) = 22 x n - 2 - min(n, 24), and their middle
       (see Client states) at most H(n) - 3 - G(n), where G(n) = 4 x
       floor((n + min(n, 20) + 3) / 4). The planning document derives both.
   * - 4
     - calendar write
     - argument bits 4:0 are the entry value, bits 9:5 the slot, bit 10 the PHY
       and bit 11 the calendar (0 for A, 1 for B)
   * - 8
     - read client
     - returns the client's settings and state
   * - 9
     - read counters
     - returns the client's inserted-idle and deleted-idle counters
   * - 13
     - read and clear counters
     - returns what opcode 9 returns and restarts both counters at zero (from
       release 1.1)
   * - 10
     - read status
     - returns the group status and the sticky flags
   * - 11
     - clear status
     - clears the sticky flags
   * - 12
     - read calendar
     - returns one entry of the calendar in use (argument bits 9:5 slot, bit 10
       PHY). A slot of 20 or above reads 0.

Settings take effect for every data request that arrives at least 3 cycles
after the configuration word. For a request 1 or 2 cycles after it, the order
is free. A client number of ``NUM_CLIENTS`` or above is ignored by opcodes 1 to
3 and reads as zero.

After a reset of the ``clk_odu`` logic every client's channel is 0, its low
mark 8 and its high mark 16, and every counter and sticky flag is 0.

The mapper does not check the limits of the marks. It stores any value as
written and answers status 0, and the idle adaptor and the recovery use the
marks as they stand. Outside the limits you can expect the following.

- With a low mark below 8 the visible fill can be shorter than a word, which
  then ends as Client states describes for a client that runs dry.
- With a middle below 4 (see Client states) a client can restart with fewer
  blocks of visible fill than a word asks for, down to the restart block
  alone, so its first word after the restart can already run dry.
- With a high mark below the low mark the fill can be under the low mark and
  over the high mark at once. The adaptor then inserts an idle when the last
  block sent was an idle, and deletes one only in a word without insertion.
- With a high mark above H(n) the ring can be found full before an idle is
  deleted, and with one of 23 x n or more no idle is deleted before the
  visible fill overflows. With a middle above H(n) - 3 - G(n) a recovering
  client can find its ring full before it runs, and above 23 x n it
  overflows before its fill reaches the middle. It then never runs.

Calendar writes
~~~~~~~~~~~~~~~

The provisioned calendars (A and B for each PHY) and the client enables are
held in the ``clk_flx`` logic, where the calendar switch happens. Opcodes 1 and
4 are queued in order (at most 8 waiting) and applied there one at a time,
each within about 10 ``clk_flx`` cycles. A word that finds the queue full is
dropped and sets the sticky overflow flag. The queued-writes field of the
status counts the writes waiting and the one being applied. A calendar write
to slot 20 or above, and an enable of a client number of ``NUM_CLIENTS`` or
above, is ignored without a flag. A calendar write is applied:

- always, to the calendar that is not in use when it arrives in ``clk_flx``;
- to the calendar in use, only when the slot's old and new entries both name a
  disabled client or no client. Otherwise it is dropped and sets the sticky
  dropped-write flag.

This lets you provision a slice on a live line: write the slots of disabled
clients, then enable them. The read side takes its copy of the calendar in
use and of the enables back from ``clk_flx``. An enable therefore takes effect
on the read side after the calendar writes queued before it, typically 20 to
40 ``clk_odu`` cycles after the word.

Output bus
----------

``out_valid`` is high for exactly one cycle, 8 cycles after each request word.
``out_response`` then equals the word's ``req_config`` and ``out_client`` its
``req_client``. While ``out_valid`` is low, every output is zero.

Data words
~~~~~~~~~~

For a request of k blocks, ``out_block0`` to ``out_block``\ (k-1) carry the
client's next blocks in calendar order, and the other blocks are zero. A lost
or recovering client, a disabled client and a client number of ``NUM_CLIENTS``
or above get k local-fault blocks.

The idle adaptor changes at most one block per word:

- Above the high mark, one idle among the word's blocks is deleted, and the
  blocks after it move up, when the block that replaces it is already held or
  being fetched. An ordered set is never deleted, and nothing inside a packet
  is.
- Below the low mark, one idle is inserted when the last block sent to the
  client was an idle. The ring block stays for the next word.

The fill that the marks are held against is the client's visible fill, 4 x
(committed count in units of 4) minus the blocks taken from the ring, sent or
deleted. Blocks held in the look-ahead still count as fill. A block counts as
committed once both PHYs have written its slot pair, and an even slot's block
is written with the odd one after it. The visible fill lags the committed
blocks by up to 3 blocks and 17 ``clk_odu`` cycles, and the marks may be
compared with it before or after the word's own blocks. The idle on which a
client restarts may itself be deleted when the fill is above the high mark.

Response words
~~~~~~~~~~~~~~

A response uses ``out_block0[63:0]``. Bits 63:60 echo the opcode and bits
59:56 give the status: 2 for opcodes 1, 2, 3, 8, 9 and 13 with a client number
of ``NUM_CLIENTS`` or above, 1 for opcodes 5 to 7, 14 and 15, and 0 otherwise.
Release 1.0 answers opcode 13 with status 1, as it does 14 and 15.
The other blocks and bits are zero.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - opcode
     - ``out_block0`` bits 55:0
   * - 8, read client
     - bit 0 effective enable, bits 2:1 state (0 lost, 1 recovering,
       2 running), bits 14:3 channel, bits 24:15 low mark, bits 34:25 high
       mark, bits 44:35 visible fill, bits 50:45 number of slots
   * - 9 and 13, read counters
     - bits 23:0 inserted idles, bits 47:24 deleted idles, both wrapping
   * - 10, read status
     - bits 1:0 PHY lock, bits 3:2 each PHY's C, bit 4 calendar in use, bit 5
       C disagreement, bit 6 dropped calendar write, bit 7 queue overflow,
       bits 9:8 calendar mismatch of each PHY, bit 10 fetch miss, bit 11
       ``clk_flx`` logic in reset, bits 16:12 queued writes
   * - 12, read calendar
     - bits 4:0 the entry of the calendar in use
   * - others
     - zero

Bits 6 to 10 of the status are sticky and are cleared by opcode 11, in the
order of the words, so an event of a word after the clear stays set. Bits 9:8
are set again at once while the PHY's mismatch flag holds. A read
(opcodes 8, 9, 10 and 13) reflects exactly the request words that arrived
before it and none that arrived after it: the fill, the state and the
counters. The inserted-idle counter also counts the idles that fill a word
when the ring runs dry outside a packet. A read never shows a settings write
that arrived after it.

Opcode 13 lets software read a client's counters without tracking their
wrap. It returns the two counts of the words before it, like opcode 9, and
restarts both counters at zero, so that the next read of the client (opcode 9
or 13) counts exactly the words after it. Every insertion and deletion is
counted by exactly one read-and-clear, whatever the distance between the
read and the client's data requests. A client number of ``NUM_CLIENTS`` or
above gets status 2 and clears nothing. A reset of the ``clk_odu`` logic
clears the counters as before.

Client states
-------------

Each client is lost, recovering or running. A client becomes lost when it is
disabled, when either PHY is out of lock, when the PHYs disagree on C, when a
calendar mismatch touches one of its slots, while the ``clk_flx`` logic is in
reset, when its slots change in the calendar in use, when its ring overflows,
when a block that it needs cannot be read in time (fetch miss), when it runs
out of blocks inside a packet, and on release of a ``clk_odu`` reset.

The ring overflows when the visible fill passes 23 x n, or when a block that
the read side takes from the ring has been written again by the line, or will
be within one ``clk_flx`` cycle (the ring check). The word that would carry
such a block carries local fault instead, so no word carries a block of a ring
entry that has been written again. The ring check cannot fire while the
visible fill that a word finds is at most H(n) = 22 x n - 2 - min(n, 24) (see
Configuration words).

An enabled client that owns no slot stays lost. A client can be found to have
overflowed while no request for it arrives, and it may then recover before its
next word, so that word can restart the stream without a local fault before
it. A lost client that is enabled, and whose causes have cleared, waits for the
next ring-position snapshot from the ``clk_flx`` side (one arrives every few
cycles) and becomes recovering. It reads nothing until its visible fill
reaches the middle between its marks (their sum halved and rounded down). It
then drops blocks up to the first idle or ordered set, which is the first
block outside a packet, and runs from that block once the visible fill,
counted from that block, is at the middle again. A recovery that is under way
when the marks change may finish by the old marks or the new ones. A client
that only sends idles or fault ordered sets recovers too.

A client is inside a packet after a data block or an other-control block, and
outside after an idle or an ordered set. A running client that is asked for
more blocks than its visible fill holds gets idles for the missing blocks when
it is outside a packet, and becomes lost when it is inside one.

Resets
------

Each reset pin is synchronized into its own clock. The synchronized reset
changes at the third rising edge after the pin changes and the logic acts on it
from the fourth, both ways, so an output word due on or before the third edge
after the pin falls is still sent. A reset pulse must last at least 4 cycles
of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``clk_odu`` logic alone
     - Request words are ignored and ``out_valid`` stays low. Settings,
       counters and sticky flags are cleared. The calendars and enables in
       ``clk_flx`` are kept and sent again after the reset. Calendar and
       enable writes still queued are lost, and one already passed into
       ``clk_flx`` is applied. From the first request word that the logic
       accepts (the fourth rising edge after ``rst_odu_n`` rises) every
       client is lost and recovers as described above.
   * - ``clk_flx`` logic alone
     - Both PHYs leave lock and nothing is stored. The committed counts, the
       calendars and the enables are kept. Every client is lost. Queued
       calendar and enable writes wait until the reset ends. While status bit
       11 is 1, bits 1:0 (PHY lock), 3:2 (each PHY's C) and 5 (C
       disagreement) read 0, and they stay 0 after the reset until the first
       table from ``clk_flx`` arrives. Opcode 8 keeps showing the enable and
       slots of the last table received.
   * - both
     - Everything is cleared, including the calendars, enables and committed
       counts. This is the state after power-on. The two resets must overlap
       by at least 8 ``clk_flx`` cycles for this to happen.

No port accepts a transfer while the logic behind it is in reset: a request
word on an edge at which the ``clk_odu`` logic is in reset gets no output word,
and PHY blocks on an edge at which the ``clk_flx`` logic is in reset are not
stored.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a request and a fetch on one macro in one cycle
     - The request reads the macro and the fetch waits a cycle. Nothing is
       visible at the ports.
   * - two words for one client in consecutive cycles
     - The second word continues exactly where the first ended, after any
       deletion or insertion in the first.
   * - a block that a request needs is being fetched
     - The request takes the fetched word when it arrives. No block is sent
       twice or skipped.
   * - a calendar write and a calendar switch
     - The ``clk_flx`` side decides by which comes first there: a write that
       arrives after the switch made its calendar the one in use is dropped
       (unless the slot's clients are disabled) and sets the sticky flag.
   * - an enable or disable and a data request
     - The request sees the old or the new state, depending on when the
       table from ``clk_flx`` arrives. A client disabled in mid-packet gets
       local fault from the word after the change, with no further block of
       the packet.
   * - a settings write and a data request for the same client
     - A request 3 or more cycles later sees the new setting. Closer, the order
       is free.
   * - a counter read and the client's insertions and deletions
     - The read counts exactly the words before it.
   * - a read-and-clear and the client's insertions and deletions
     - The read counts exactly the words before it, and the restarted
       counters count exactly the words after it. This holds for a data
       request in the cycle before or after the read.
   * - two read-and-clears of one client in consecutive cycles
     - The first returns the counts of the words before it. The second
       returns zero counts, since no data word lies between them.
   * - a read-and-clear of one client and a read of another
     - Each client's counters are read and cleared on their own. A read of
       client c never clears client d.
