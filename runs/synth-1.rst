synth-1: first synthesis of the whole RTL
=========================================

The first synthesis of the complete RTL at 12 clients, at SS with LVT and RVT
cells and every register kept, gave 81,747 cells and 14,936 registers in
13,910 um2 with the eight macros. The plan had estimated about 50,000 cells and
at most 12,000 flops, and the 32 scan chains of 420 hold 13,440.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - look-ahead
     - 4,740
   * - request pipeline
     - 2,793
   * - class flags (slot buffer)
     - 1,920
   * - calendar transfer
     - 1,370
   * - configuration
     - 1,197
   * - fill tracker
     - 816
   * - other units
     - 2,100

NUM_CLIENTS stays at 12, the lowest value that the requirements allow, since
both the cell and the flop counts are above target there. The cell count is
about 1.6 times the 50,000 of the plan. The look-ahead of five blocks per
client, which the second review asked for, and the class flags together are
6,660 flops, more than half of the budget.

The write side was then cut from 3,322 to 2,646 flops: the queue of calendar
writes went from 16 to 8 entries, the snapshot and Gray copies in ``clk_odu``
were removed, and the received calendar became one 4-bit code per slot. The
read side has not been cut yet.
