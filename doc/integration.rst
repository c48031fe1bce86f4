Integration notes
=================

``imp_mapper`` is the FlexE-to-ODUflex mapper of one 200G FlexE group. The OTN
switch chip places twelve of them, and this page is written for the team that
places, powers, clocks, configures and tests them. The block is flat and
hardened once. It takes two 100GBASE-R PHYs on ``clk_flx`` at its west edge,
serves the ODUflex framer on ``clk_odu`` at its east edge and has its test
pins on the south edge. Each functional clock passes an on-chip clock
controller (OCC) inside the block, so you bring the raw clocks to its pins.

Layout figures come from run route-6, the release layout, and sign-off
figures from run signoff-6, the release run on that layout. The ports, formats and registers
are specified in *Interface*, and the architecture in *Montrose-IMP mapper
specification*. Sections of both are cited here by title.

Release 1.1 adds opcode 13, read and clear counters (see *Interface*,
Configuration words), as ECO 1 on the release 1.0 layout. ``make eco-route``
builds it in ``build/imp_mapper_eco1`` and writes the same views under the
same names into ``build/imp_mapper_eco1/views``. Its ports, pin shapes and
order, outline and clock trees and the place of every release 1.0 cell are
unchanged (the frozen check of the ECO level), so the floorplan, pins, power
connection and clock budgets on this page hold for both releases. Take the
views of release 1.1 for a chip whose software uses opcode 13. The figures on
this page are those of release 1.0 unless a figure of release 1.1 is given.

Release 2.0 has the function of release 1.1 and draws less power, because
clock gates stop the clocks of the slot buffer macros and of most register
banks in the cycles that do not load them. It is a new layout on the same
die, with the same ports, pin shapes and order, so the floorplan, pins and
power connection on this page hold for it too. ``make v2-route`` builds it in
``build/imp_mapper_v2`` and writes the views under the same names into
``build/imp_mapper_v2/views``. Its clock figures differ, and are given under
Clocks.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/imp_mapper/views``, and builds the layout first where it is missing or
older than its inputs. Each Liberty view is written in a session of its own,
one mode at one corner, so that no other corner's delays mix into it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``imp_mapper.gds``
     - the layout, merged with the cells' GDS. The kit has no GDS of the slot
       buffer macro, so it stays an empty cell named ``fakeregfile_128x64``
       for the memory's own layout to replace.
   * - ``imp_mapper.lef``
     - the abstract view: outline, signal pins, supply pins and obstructions
   * - ``imp_mapper_MODE_CORNER.lib``
     - the timing model of each mode (``func``, ``shift``, ``capture``) at
       each corner (``slow``, ``typical``, ``fast`` for SS, TT and FF), nine
       files, each written from its mode's constraints without their driving
       cells
   * - ``imp_mapper.v``
     - the final netlist, which is the scan netlist with its 32 chains
       stitched
   * - ``imp_mapper.spef``
     - the parasitics extracted from the routed layout
   * - ``imp_mapper_func.sdc``, ``imp_mapper_shift.sdc``,
       ``imp_mapper_capture.sdc``
     - the constraints of each mode as they stand on the built clock tree
   * - ``imp_mapper_chains.stil``
     - the scan chain description in STIL: for each chain its domain, scan input and
       output, length and flops in shift order with their polarity

The SDC of each mode stands alone. The flow writes it with every command
expanded, so it holds no ``source`` line and no path of the machine that built
it, and ``make views`` checks both before it accepts the file.

The slot buffer macro has a typical timing view only. Its delays are derated by
10% at every corner and its power is taken as 4 mW per macro, so the following
figures are estimates: the setup and hold slacks of signoff-6, the Liberty
views, the insertion delay and skew (the macros' clock pins are sinks of the
trees), the power and the static drop.

Outline and pins
----------------

The die is 130.086 x 206.280 um and the core 125.766 x 201.960 um, with a
2.16 um margin on every side. The die area of 26,834.14 um2 is the die-area
goal of the sign-off limits, fixed at RTL freeze. The long edges face west and
east. Signals route on M1 to M7 only. M8 and M9 carry the supply straps alone.

Pins stand on three edges and none on the north edge. Each is a stub 24 nm
wide and 84 nm deep at the die edge, on M4 for the west and east edges and on
M5 for the south edge. The pins of a group stand 0.48 um apart, and the bits
of a bus follow in index order, bit 0 to the south on the west and east edges and
to the west on the south edge. The tables give the pin centres in um from the
die's lower left corner, read from the final DEF of route-6, the release
layout.

.. list-table:: West edge, M4, from south to north
   :header-rows: 1
   :widths: 50 50

   * - pins
     - y (um)
   * - ``flx1_valid``
     - 37.692
   * - ``flx1_block0[0]`` to ``[65]``
     - 38.172 to 69.372
   * - ``flx1_block1[0]`` to ``[65]``
     - 69.852 to 101.052
   * - ``clk_flx``
     - 101.532
   * - ``rst_flx_n``
     - 102.012
   * - ``flx0_valid``
     - 116.892
   * - ``flx0_block1[0]`` to ``[65]``
     - 141.372 to 172.572
   * - ``flx0_block0[0]`` to ``[65]``
     - 173.052 to 204.252

.. list-table:: East edge, M4, from south to north
   :header-rows: 1
   :widths: 50 50

   * - pins
     - y (um)
   * - ``out_block1[0]`` to ``[65]``
     - 31.452 to 62.652
   * - ``out_block0[0]`` to ``[65]``
     - 63.132 to 94.332
   * - ``clk_odu``
     - 94.812
   * - ``req_config``
     - 95.292
   * - ``req_count[0]``, ``[1]``
     - 95.772, 96.252
   * - ``req_valid``
     - 96.732
   * - ``req_client[3]``, ``[1]``, ``[0]``
     - 97.212, 97.692, 98.172
   * - ``rst_odu_n``
     - 98.652
   * - ``req_client[4]``, ``[2]``
     - 99.132, 99.612
   * - ``req_data[0]`` to ``[31]``
     - 100.092 to 114.972
   * - ``out_block3[0]`` to ``[65]``
     - 115.452 to 146.652
   * - ``out_block2[0]`` to ``[65]``
     - 147.132 to 178.332
   * - ``out_client[0]`` to ``[4]``
     - 178.812 to 180.732
   * - ``out_response``
     - 181.212
   * - ``out_valid``
     - 181.692

.. list-table:: South edge, M5, from west to east
   :header-rows: 1
   :widths: 50 50

   * - pins
     - x (um)
   * - ``scan_in[0]`` to ``[31]``
     - 2.172 to 17.052
   * - ``scan_out[0]`` to ``[31]``
     - 62.652 to 77.532
   * - ``scan_en``
     - 78.012
   * - ``occ_trigger_flx``
     - 101.052
   * - ``test_mode``
     - 104.412
   * - ``clk_scan``
     - 104.892
   * - ``occ_trigger_odu``
     - 105.852

The flow keeps the bits of ``flx*_block*``, ``req_data``, ``out_block*`` and
the scan buses together and in order. The five bits of ``req_client`` are not
grouped, so they stand out of order around ``rst_odu_n``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps, which run north and south over the core from y = 2.151 um to
y = 204.129 um. Your chip grid must land on them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``VSS``
     - ``VDD``
   * - M9 straps (pins) per net
     - 12
     - 12
   * - width, pitch
     - 1.6 um, 10.8 um
     - 1.6 um, 10.8 um
   * - strap centres, x (um), k = 0 to 11
     - 4.16 + 10.8 k
     - 6.76 + 10.8 k
   * - first and last strap centre, x (um)
     - 4.16, 122.96
     - 6.76, 125.56

The two straps of a pair stand 1.0 um apart, edge to edge, and the first
``VSS`` strap is centred 2.0 um inside the core, whose corner lies 2.16 um
inside the die. Below them, 19 east-west M8 straps per net of the same width
and pitch (centres at y = 4.16 + 10.8 k um for ``VSS`` and 6.76 + 10.8 k um
for ``VDD``) belong to the same pins and join M9 at every crossing. The
abstract shows both layers, but the chip's grid should land on M9.

The static drop must stay within 3% of the supply on each rail, with each
macro at 4 mW. The drops of the chip's grid and of the block add, so the 3%
is shared between them. Run signoff-6 measured the block's own share at the
workload's power (103.7 mW at TT), with the supplies fed at the 12 M9 pins of
each net.

.. list-table::
   :header-rows: 1

   * - rail
     - block, signoff-6
     - left to the chip's grid, up to the M9 pins
   * - ``VDD``
     - 0.97%
     - 2.03%
   * - ``VSS``
     - 0.93%
     - 2.07%

An unprovisioned slice (both PHYs up, no slot assigned) draws 2.024 mW in its
standard cells against 31.446 mW at full load, 6.4%, measured at TT on the
final netlist by the idle power check of ``make signoff`` in signoff-6, with
the clock trees and root gates counted in both. The
macros are not part of these two figures. Release 2.0 draws 1.913 mW idle
against 24.468 mW at full load, 7.8%, in the idle power check of its release
run signoff-9. In its idle window no macro or bank gate passes a clock edge.

Clocks
------

``clk_flx`` (781.25 MHz) comes from the PCS receive clock and ``clk_odu``
(1.0625 GHz) from the switch core PLL. The two are asynchronous in every mode,
and every crossing between them lies inside the block. ``clk_scan`` (100 MHz)
comes from the chip's test controller and is used only for shifting.

Each functional clock passes its OCC, then a root clock gate per unit group,
then its tree to the registers and to all eight macros. The table gives the
latest insertion delay from each clock port to its sinks, macro clock pins
included, and the skew between the sinks, measured by the clock tree check
(``make check-clock-tree``) of the release run signoff-6 on the route-6
layout with the extracted parasitics. Use these figures to balance the slices
against each other and against the logic that they talk to.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
   * - ``clk_odu``
     - SS
     - 320.1
     - 18.9
   * - ``clk_odu``
     - TT
     - 236.5
     - 15.1
   * - ``clk_odu``
     - FF
     - 191.2
     - 17.5
   * - ``clk_flx``
     - SS
     - 283.8
     - 17.1
   * - ``clk_flx``
     - TT
     - 212.8
     - 14.9
   * - ``clk_flx``
     - FF
     - 174.1
     - 14.4

The check does not measure ``clk_scan``, which reaches the same trees through
the clock multiplexer of each OCC.

In release 2.0 each macro's ``wclk`` and ``rclk`` passes a clock gate that
opens only in the cycles that write or read that macro, and 454 gates that
synthesis adds sit before register banks of 16 bits or more. Every such gate
takes ``scan_en`` on its test enable, so all of them are open in shift. The
tree builder balances the gated branches against the free ones. The clock
tree check of run v2-route-2, the release 2.0 layout, on its final
parasitics gives:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
   * - ``clk_odu``
     - SS
     - 320.9
     - 26.0
   * - ``clk_odu``
     - TT
     - 234.7
     - 17.3
   * - ``clk_odu``
     - FF
     - 187.2
     - 14.5
   * - ``clk_flx``
     - SS
     - 300.7
     - 17.9
   * - ``clk_flx``
     - TT
     - 221.3
     - 13.8
   * - ``clk_flx``
     - FF
     - 177.6
     - 14.8

The load on a clock pin changes with traffic more than in release 1.1,
because the macro and bank gates open and close from cycle to cycle.

The root clock gates close whenever their units have nothing to do, so the
load on a clock pin changes with traffic. The registers that move in every
cycle stay on the free clock behind the OCC (*Montrose-IMP mapper
specification*, section Clock trees). In an unprovisioned slice a root gate
opens only around the overhead frame starts, at most 64 cycles of its clock
per frame start of each PHY, which the idle gate check (``make
check-idle-gates``) holds it to. On the RTL with seed 1 that check counted,
over one overhead frame of 81,844 ``clk_flx`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - gate or enable
     - cycles open
     - bound
   * - payload gate (``clk_flx``)
     - 7
     - 128
   * - calendar gate (``clk_flx``)
     - 2
     - 128
   * - write gate (``clk_flx``)
     - 0
     - 128
   * - request, read and configuration gates (``clk_odu``, 111,211 cycles)
     - 0 each
     - 128
   * - payload capture of PHY 0, PHY 1
     - 4, 3
     - 64

A frame start that changes the status sends a table message to ``clk_odu``,
which opens the ``clk_odu`` gates for a few tens of cycles. The OCCs' pulse
gates are open throughout functional use, because they close only with
``test_mode`` high.

Resets
------

``rst_flx_n`` and ``rst_odu_n`` are active low and asynchronous to every
clock. Each is synchronized into its own clock inside the block. The
synchronized reset changes at the third rising edge after the pin changes and
the logic acts on it from the fourth, both ways, so an output word due on or
before the third edge after the pin falls is still sent. A pulse must last at
least 4 cycles of its clock. Each reset alone leaves the other domain running
(*Interface*, section Resets):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_odu_n`` alone
     - Request words are ignored and ``out_valid`` stays low. Settings,
       counters and sticky flags clear. The calendars and enables are kept
       on the ``clk_flx`` side and sent again after the reset. Calendar and
       enable writes still queued are lost. Every client is lost and
       recovers by itself.
   * - ``rst_flx_n`` alone
     - Both PHYs leave lock and nothing is stored. Committed counts,
       calendars and enables are kept, and queued writes wait for the end of
       the reset. Every client is lost and recovers once the PHYs lock.
   * - both
     - Everything clears, calendars, enables and committed counts included.
       The two resets must overlap by at least 8 ``clk_flx`` cycles.

At power-up, start both clocks, hold both pins low together for at least 8
``clk_flx`` cycles and release them in either order. The block asks for no
release order, because every handshake restarts cleanly when either side is
in reset alone (*Montrose-IMP mapper specification*, section Resets).

No port accepts a transfer while the logic behind it is in reset. The first
edges that accept one are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - port
     - first accepted transfer
   * - ``req_*``
     - the word on the fourth rising edge of ``clk_odu`` after ``rst_odu_n``
       rises
   * - ``out_*``
     - the output word of that request, 8 cycles later
   * - ``flx0_*``, ``flx1_*``
     - the blocks on the fourth rising edge of ``clk_flx`` after
       ``rst_flx_n`` rises

A request word on an earlier edge gets no output word, and PHY blocks on an
earlier edge are not stored. After a ``clk_odu`` reset the clients stay lost
until a ring-position snapshot has arrived and each ring has filled to the
middle of its marks (*Interface*, section Client states).

Ports and timing
----------------

The block was closed to these port budgets in every corner of signoff-6. Each
budget counts from the mean arrival of the clock at the block's registers,
not from the clock pin, because the constraints refer every port delay to the
register whose clock arrives nearest that mean. If you balance the chip's
clock to the insertion delays above, your registers see the same edge as the
block's, and each budget is the time left to your side of the path.

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 42

   * - ports
     - modes
     - clock
     - budget outside the block
   * - ``flx0_*``, ``flx1_*``
     - func, capture
     - ``clk_flx``
     - input delay at most 576 ps and at least 60 ps
   * - ``req_*``
     - func, capture
     - ``clk_odu``
     - input delay at most 425 ps, at least 0
   * - ``out_*``
     - func, capture
     - ``clk_odu``
     - output delay at most 376 ps, at least 0
   * - ``scan_in*``, ``scan_en``, ``scan_out*``
     - shift
     - ``clk_scan``
     - 4 ns, 40% of the ``clk_scan`` period, at least 0
   * - ``occ_trigger_flx``, ``occ_trigger_odu``
     - shift, capture
     - ``clk_scan``
     - 4 ns, 40% of the ``clk_scan`` period

The triggers and the reset pins enter two-flop synchronizers on the raw
functional clocks. Inside the block they are therefore bounded without a
clock, to 940 ps from the pin to the first flop, and a trigger's 4 ns are not
timed against ``clk_scan``. What a trigger must meet is its high and low time
in the OCC protocol below. A port that carries no timed data in a mode (the
scan pins in func and capture, the FlexE, request and output pins in shift) is
bounded in the same way. In signoff-6 the output ports closed at SS with
+207.5 ps of setup and +120.5 ps of hold slack in func and capture, and with
+605.1 ps and +181.9 ps in shift.

Every request word gets its output word 8 ``clk_odu`` cycles later. The
framer must keep to the request contract of *Interface*, section Request
channel. Over any W consecutive cycles it asks an enabled client for at most
R x W + 4 blocks, where R is 0.07355 blocks per cycle (the share 0.073528 plus
200 ppm, rounded up) for each of the client's slots in the calendar in use. The block
sustains 3 blocks per cycle in all (3000 blocks per 1000 cycles in the
workload run of signoff-6) and loses no block within that contract.

Bringing up a slice
-------------------

A slice is provisioned through configuration words on the request channel
(*Interface*, sections Configuration words and Calendar writes). It can be
brought up on a live line, with other clients of the group running, in this
order:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - step
     - word
     - what it does
   * - 1
     - opcode 2, channel
     - sets the client's ODU channel number
   * - 2
     - opcode 3, marks
     - sets the low and high fill marks. The low mark must be at least 8,
       the high mark at least 8 above it and at most 22 x n - 2 - min(n, 24)
       for n slots, and their middle at most that less 3 + G(n) (interface,
       Configuration words): 12 for n = 1, 88 for n = 5, 495 for n = 26.
   * - 3
     - opcode 4, calendar write, once per slot
     - writes entry c + 1 for client c into the calendar in use. The write
       is applied because the slot's old and new entries both name a
       disabled client or none. Writes to the calendar not in use are always applied and take
       effect at the line's next calendar switch.
   * - 4
     - opcode 1, enable
     - enables the client after the calendar writes queued before it,
       typically 20 to 40 ``clk_odu`` cycles after the word
   * - 5
     - opcode 10, read status
     - bit 6 (dropped calendar write) and bit 7 (queue overflow) must be 0,
       and bits 16:12 (queued writes) show when the queue is empty. Clear
       the sticky flags with opcode 11 before step 1, so that they show this
       sequence alone.
   * - 6
     - opcode 8, read client
     - the state reads 2 (running) once the ring has filled to the middle of
       the marks

Settings apply to every data request that arrives 3 or more cycles after the
configuration word. Calendar and enable writes pass a queue of 8 into the
``clk_flx`` side, each taking about 10 ``clk_flx`` cycles, and a word that
finds the queue full is dropped and sets the overflow flag, so check the
queued writes before you send more than 8. The framer may ask for the client
at once. It gets local-fault blocks until the client runs, and the client then
starts at its first idle or ordered set (*Interface*, section Client states).

To take a client down, disable it (opcode 1 with argument 0) first, then write
its slots to 0, which the calendar in use accepts once the client is disabled.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock of each domain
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
     - one launch and one capture pulse of its functional clock after its own
       trigger, and none otherwise

In functional use hold ``test_mode``, ``scan_en`` and both triggers low.
``test_mode`` closes both pulse gates, which then open only for a trigger.
``scan_en`` selects ``clk_scan`` in both OCCs while ``test_mode`` is high, and
it reaches the test enable of every root clock gate, so every scan flop shifts.
``scan_out`` is defined only while shifting, because each bit follows the last
flop of its chain.

Scan chains
~~~~~~~~~~~

Every functional flop is a scan flop (ASAP7 ``SDFH``) except the ten flops of
the two OCCs. They form each OCC's trigger synchronizer, edge detect and
two-pulse window, which must keep counting functional edges in capture, so
they run on the raw functional clocks ahead of the pulse gates and
``clk_scan`` never reaches them. The 32
chains hold 13,163 flops, and no chain mixes the domains. ``SDFH`` has only an
inverted output, so every stage inverts, and a chain with an odd number of
inversions delivers the complement of what was shifted in. The table is taken
from the stitch list of route-6, and the polarity from a trace of the final
netlist by ``scripts/scan_chains.py``. The chain description among the views
gives the polarity of every flop.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - input
     - output
     - flops
     - output inverted
   * - 0
     - ``clk_flx``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 400
     - no
   * - 1
     - ``clk_flx``
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 400
     - no
   * - 2
     - ``clk_flx``
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 401
     - yes
   * - 3
     - ``clk_flx``
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 400
     - no
   * - 4
     - ``clk_flx``
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 401
     - yes
   * - 5
     - ``clk_flx``
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 400
     - no
   * - 6
     - ``clk_flx``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 400
     - no
   * - 7
     - ``clk_flx``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 401
     - yes
   * - 8
     - ``clk_flx``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 400
     - no
   * - 9
     - ``clk_flx``
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 400
     - no
   * - 10
     - ``clk_odu``
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 416
     - no
   * - 11
     - ``clk_odu``
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 417
     - yes
   * - 12
     - ``clk_odu``
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 416
     - no
   * - 13
     - ``clk_odu``
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 416
     - no
   * - 14
     - ``clk_odu``
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 416
     - no
   * - 15
     - ``clk_odu``
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 417
     - yes
   * - 16
     - ``clk_odu``
     - ``scan_in[16]``
     - ``scan_out[16]``
     - 416
     - no
   * - 17
     - ``clk_odu``
     - ``scan_in[17]``
     - ``scan_out[17]``
     - 417
     - yes
   * - 18
     - ``clk_odu``
     - ``scan_in[18]``
     - ``scan_out[18]``
     - 416
     - no
   * - 19
     - ``clk_odu``
     - ``scan_in[19]``
     - ``scan_out[19]``
     - 416
     - no
   * - 20
     - ``clk_odu``
     - ``scan_in[20]``
     - ``scan_out[20]``
     - 417
     - yes
   * - 21
     - ``clk_odu``
     - ``scan_in[21]``
     - ``scan_out[21]``
     - 417
     - yes
   * - 22
     - ``clk_odu``
     - ``scan_in[22]``
     - ``scan_out[22]``
     - 416
     - no
   * - 23
     - ``clk_odu``
     - ``scan_in[23]``
     - ``scan_out[23]``
     - 416
     - no
   * - 24
     - ``clk_odu``
     - ``scan_in[24]``
     - ``scan_out[24]``
     - 416
     - no
   * - 25
     - ``clk_odu``
     - ``scan_in[25]``
     - ``scan_out[25]``
     - 417
     - yes
   * - 26
     - ``clk_odu``
     - ``scan_in[26]``
     - ``scan_out[26]``
     - 416
     - no
   * - 27
     - ``clk_odu``
     - ``scan_in[27]``
     - ``scan_out[27]``
     - 416
     - no
   * - 28
     - ``clk_odu``
     - ``scan_in[28]``
     - ``scan_out[28]``
     - 416
     - no
   * - 29
     - ``clk_odu``
     - ``scan_in[29]``
     - ``scan_out[29]``
     - 417
     - yes
   * - 30
     - ``clk_odu``
     - ``scan_in[30]``
     - ``scan_out[30]``
     - 417
     - yes
   * - 31
     - ``clk_odu``
     - ``scan_in[31]``
     - ``scan_out[31]``
     - 416
     - no

The longest chain sets the shift length at 417 ``clk_scan`` cycles, 4.17 us
at 100 MHz.

Shift and capture
~~~~~~~~~~~~~~~~~

A pattern raises one domain's trigger only, so the crossings between the
domains stay asynchronous in capture as well, and no pattern tests a path
from one domain to the other at speed. A pattern runs as follows:

1. With ``test_mode`` high, ``clk_scan`` low and both pulse gates closed,
   raise ``scan_en``.
2. Shift the chains with ``clk_scan`` at up to 100 MHz, and leave
   ``clk_scan`` low after the last pulse.
3. Lower ``scan_en``.
4. After the wait in the table below, raise the trigger of one domain. Its
   OCC gives the launch and the capture pulse on its own.
5. Lower the trigger after its least high time, and raise ``scan_en`` again
   no earlier than the table allows. Then shift the result out while the
   next pattern shifts in.

OCC protocol
~~~~~~~~~~~~

The figures hold for each OCC in functional cycles of its own clock
(1280 ps for ``clk_flx``, 941.2 ps for ``clk_odu``). The OCC simulation gives
each of them on the RTL (``make occ-sim``) and on the final netlist of route-6
(``make check-occ-netlist``), and fails when one differs from this table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - item
     - ``clk_flx``
     - ``clk_odu``
     - rule and source
   * - trigger synchronizer latency
     - 3 to 4 cycles, 3.84 to 5.12 ns
     - 3 to 4 cycles, 2.82 to 3.76 ns
     - The first pulse is the fourth rising edge of the functional clock
       after the trigger's rising edge. The synchronizer takes two edges and
       the edge detect one, and the gate opens for the fourth. OCC
       simulation.
   * - launch and capture pulses
     - edges 4 and 5, 1280 ps apart
     - edges 4 and 5, 941.2 ps apart
     - Two pulses one functional period apart, counted in edges after the
       trigger's rising edge, and no third. OCC simulation.
   * - trigger high time, low time
     - at least 2 cycles each, 2.56 ns
     - at least 2 cycles each, 1.88 ns
     - The synchronizer must sample the trigger high once and low once
       between two patterns. The second cycle covers a sample that falls in
       the first flop's setup window, which the zero-delay simulation does
       not show. OCC simulation at exactly 2 cycles.
   * - trigger to next trigger
     - at least 4 cycles, 5.12 ns
     - at least 4 cycles, 3.76 ns
     - Follows from the high and low times. The next pair of pulses then
       comes on edges 4 and 5 after the second trigger, apart from the
       first pair. In a pattern the shift comes between. OCC simulation at
       exactly 4 cycles.
   * - trigger to ``scan_en`` rising
     - at least 6 cycles, 7.68 ns
     - at least 6 cycles, 5.65 ns
     - The capture pulse ends at most 5.5 cycles after the trigger. OCC
       simulation, with ``scan_en`` raised at exactly 6 cycles.
   * - ``scan_en`` falling to trigger
     - at least 1.50 ns
     - at least 1.50 ns
     - The OCC itself needs no wait once ``scan_en`` is low at its clock
       multiplexer (simulated with the trigger 1 ps after ``scan_en``). The
       wait is the settling time of the ``scan_en`` tree at SS, so that
       every scan flop and root clock gate sees ``scan_en`` low before the
       launch pulse. Its latest path, to the test enable of the read side's
       root gate, arrives 1,496 ps after the pin in the final stage of run
       route-6. The trigger's own latency is not credited. In release 2.0
       the wait is at least 2.11 ns, because ``scan_en`` also reaches the
       test enables of 470 more clock gates. Its latest path, to the test
       enable of a bank gate, arrives 1,615 ps after the pin in the final
       stage of run v2-route-4, so the wait leaves 0.49 ns of margin.
   * - ``clk_scan`` while ``scan_en`` changes
     - low, both pulse gates closed
     - low, both pulse gates closed
     - The multiplexer then switches between two quiet clocks and cannot cut
       a runt pulse. The OCC simulation checks both at every change of
       ``scan_en`` and finds no runt on either output.

A trigger held high for one ``clk_scan`` period and low for at least one, with
``scan_en`` raised one ``clk_scan`` period or more after the trigger, meets
the trigger rows for both domains, since 10 ns exceeds 6 cycles of either
clock, and a trigger one ``clk_scan`` period after ``scan_en`` falls meets
the settling time of its tree.

The two OCC runs of seed 1 gave these lines (excerpts), first on the RTL and
then on the final netlist of route-6, where the netlist's OCCs take the place
of the RTL ones under the same testbench. The netlist run took 8 seconds, and
``make occ-sim`` 18 seconds with its second simulator build and its three
failing twins.

.. code-block:: text

   make occ-sim
   350.498 ns: OCC clk_odu: first pulse on functional edge 4 after the trigger edge, 3.90 cycles after it
   350.498 ns: OCC clk_odu: launch and capture on edges 4 and 5, 941.200 ps apart, gate closed 5.40 cycles after the trigger
   594.177 ns: OCC clk_flx: trigger 1.00 ps after scan_en fell
   634.177 ns: OCC clk_flx: first pulse on functional edge 4 after the trigger edge, 3.02 cycles after it
   763.837 ns: OCC clk_flx: trigger high 2 cycles, low 2, high 2, next trigger 4 cycles after the first
   768.957 ns: OCC clk_flx: scan_en rose 6 cycles after the second trigger
   768.957 ns: trigger limits clk_flx: clk_flx OCC gave 4 pulses
   1325.754 ns: OCC: scan_en changed 8 times in test mode, 0 of them with clk_scan high or a pulse gate open
   OCC PASS

.. code-block:: text

   make check-occ-netlist OCC_NETLIST=build/imp_mapper/final/imp_mapper.v
   932.764 ns: OCC clk_odu: first pulse on functional edge 4 after the trigger edge, 3.26 cycles after it
   932.764 ns: OCC clk_odu: launch and capture on edges 4 and 5, 941.200 ps apart, gate closed 4.76 cycles after the trigger
   1062.241 ns: OCC clk_odu: trigger high 2 cycles, low 2, high 2, next trigger 4 cycles after the first
   1066.006 ns: OCC clk_odu: scan_en rose 6 cycles after the second trigger
   1066.006 ns: OCC clk_odu, trigger 2: first pulse on functional edge 4 after the trigger edge, 3.20 cycles after it
   1325.754 ns: OCC: scan_en changed 8 times in test mode, 0 of them with clk_scan high or a pulse gate open
   OCC PASS
   check-occ-netlist: PASS

Both runs are zero-delay simulations, so they give the cycle counts and not
the delays inside the OCC. The twins of ``make occ-sim`` fail as they must, on
a wrong pulse count, on a first pulse expected one edge early and on an OCC
whose gate opens for one cycle only.
