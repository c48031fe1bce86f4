equiv-1: the compare points that the RTL check left undecided
=============================================================

The sign-off command's rtl check compares the final netlist with the RTL at
40,961 compare points: 271 outputs, 13,176 register next states, 13,173
register clocks, 13,173 register resets and 1,168 macro inputs. In the
release run signoff-6 it proved all of them except ten next states, which
rest on 64 random runs of 20,000 cycles without a difference. This record
names those points from the check's own output in
``build/signoff/imp_mapper/rtl`` of that run, explains them from the RTL and
the final netlist, and gives the result of the project's own equivalence
step on the same netlist.

What the check reports
----------------------

The check's report and its list of points:

.. code-block:: text

   registers  13166 of 13176 registers' next states proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 10 of 40961 compare points rest on 20000 random cycles
         (u_oh_framer0.frame_index[0], u_oh_framer0.frame_index[1], u_oh_framer0.frame_index[2] and 7 more)

   undecided registers u_oh_framer0.frame_index[0]
   ...
   undecided registers u_oh_framer0.payload_request
   only in the RTL: u_read_scheduler.p3_readable[0]

Note that ``points.txt`` holds eleven lines, not ten. The ten points of the
note are the ten undecided registers of ``u_oh_framer0``. The eleventh line,
``u_read_scheduler.p3_readable[0]``, is a register that the netlist does not
have, and the note does not count it.

The check's solver ran ABC's ``&fraig -x -C 3000`` and ``&sat -a -z -C
3000``, so every call stopped after 3,000 conflicts. Of the 13,159 outputs of
its miter (``abc.aig``), ten remain unsolved in ``abc.rest.aig``, and
``abc.cases`` holds no counter-example. The ten are therefore undecided
because the solver reached its conflict limit, and not because a difference
was found.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - compare point
     - reason in the check's output
     - register in ``rtl/oh_framer.sv`` or ``rtl/read_scheduler.sv``
   * - ``u_oh_framer0.frame_index[0]`` to ``[4]``
     - undecided (conflict limit)
     - number of the frame in the multiframe, cleared at an OMF frame start
       and counted at each expected one
   * - ``u_oh_framer0.frame_index_valid``
     - undecided (conflict limit)
     - the frame index counts from an OMF seen in lock
   * - ``u_oh_framer0.frame_start``
     - undecided (conflict limit)
     - a frame start was taken on either lane
   * - ``u_oh_framer0.locked``
     - undecided (conflict limit)
     - the framer of PHY 0 is in frame lock
   * - ``u_oh_framer0.miss``
     - undecided (conflict limit)
     - one expected frame start was missed, and a second loses lock
   * - ``u_oh_framer0.payload_request``
     - undecided (conflict limit)
     - full payloads are asked for, out of lock and just before a frame start
   * - ``u_read_scheduler.p3_readable[0]``
     - only in the RTL (not one of the ten)
     - slot 0 of the word's window may be replaced by a read in cycle 4;
       removed by synthesis as unused

Why the solver stopped on the framer
------------------------------------

The next state of each of the ten registers takes the frame-start test of
both lanes, and each test holds a CRC-16 over 48 bits of the block compared
with the 16 bits that the block carries (``crc_good``). Equivalence by SAT is
weak on wide XOR trees that the two sides build differently. The fan-in of
each register's data input in ``build/imp_mapper/final/imp_mapper.v``,
traced back to registers and ports, bears this out:

.. list-table::
   :header-rows: 1

   * - registers
     - lanes tested
     - cells in the fan-in
     - of them XOR or XNOR
     - rtl check
   * - ``u_oh_framer0``: the ten above
     - both
     - 507 to 699
     - 107 to 109
     - undecided
   * - ``u_oh_framer0``: ``frame_lane``, ``lane_valid[1]``
     - lane 0
     - 260, 289
     - 81
     - proved
   * - ``u_oh_framer1``: the same ten
     - both
     - 522 to 723
     - 124 to 126
     - proved

The same RTL in ``u_oh_framer1`` was proved, with cones of the same size, so
nothing in the function sets PHY 0's framer apart. The two framers were not
built alike, though. Synthesis kept every one of the ten registers as the RTL
writes it, but in ``u_oh_framer0`` it made ``frame_start`` and ``frame_lane``
registers with a synchronous reset or set (``$_SDFF_PP0_`` and
``$_SDFF_PP1_`` in their names), and in ``u_oh_framer1`` plain registers.
The solver met its limit on one of the two structures only.

The random runs are weak evidence for these registers. With random blocks, a
frame start that passes the test needs block_valid, the control header, type
0x4B, O code 5 and a matching CRC, a chance of 2^-31 per lane and cycle, or
about 0.001 frame starts over 64 runs of 20,000 cycles on two lanes. The
check's output does not say how its inputs are drawn. If the blocks reach the
framer as random bits, the runs saw these registers out of lock only.

The register that is only in the RTL
------------------------------------

``p3_readable[0]`` is written as ``p2_unique[0] & !p2_same``, and its only
load is ``replace_read[0]``. That signal reaches ``decide_hit[0]``, which the
idle adaptor never reads (its replacement loop starts at slot 1), and the
replacement term of ``needed[0]``, which asks for slot ``p3_count + 1`` and so
never for slot 0. The register therefore drives nothing in the flattened
design, and synthesis removed it. It was neither merged nor made constant.
Its next state equals that of ``p3_probe_known[0]``, because ``p2_unique[0]``
and ``first[0]`` are always 1, so the kept register holds the same value
anyway. The synthesis ladder (``synth/stages/ladder.txt``) lists six
registers removed as unused: ``u_config_regs.stage_client[16]`` to ``[19]``,
``u_read_scheduler.p3_readable[0]`` and ``u_read_scheduler.recovery_last[11]``.
Only ``p3_readable[0]`` appears in ``points.txt``.

The project's equivalence step
------------------------------

``make equivalence`` runs ``tools/equivalence.sh`` on the placed netlist and
writes into the build folder. For this record the script was run directly on
the final netlist, with four threads, the variables that the Makefile exports
and the release build's synthesis stages as hints:

.. code-block:: text

   THREADS=4 SYNTH_DIR=<release build>/imp_mapper/synth \
     tools/equivalence.sh build/imp_mapper/final/imp_mapper.v build/signoff/drc-seed-equiv

It passed in 51 seconds, well inside the 45 minutes allowed. The tool
compared all 271 outputs and the 1,168 macro input pins, with ``scan_en``
held at 0, and found no difference. Its reference keeps 13,187 state
elements and the netlist 13,181, which are the six unused registers above.

In this mode the registers are not paired one to one, and the RTL reference
may start in whichever state matches the netlist. The report gives no
verdict for single registers, so it neither proves nor refutes the ten next
states as such. It does prove that the netlist and the RTL agree at every
output and every macro input, which is where a fault in the ten registers
would have to show to matter. Glitches on clocks and resets are not looked
for there.

What was not run
----------------

``make equivalence`` itself was not run, because it writes
``build/imp_mapper/equivalence`` and depends on the placed database of the
shared build folder. The sign-off command's rtl and equiv checks were not run
again, and the check's miter was not given to a solver with a higher
conflict limit. The sign-off result of run signoff-6 still reads "not a full
proof" for these ten points.
