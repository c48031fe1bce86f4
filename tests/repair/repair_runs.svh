// Runs of the repair tests

  // Status read ahead of calendar writes (fault 5)
  task automatic run_status_order();
    int id;
    logic [63:0] status;
    bit got;
    power_on();

    // Read, then three writes in the next three cycles
    $display("[%0d] status read with three calendar writes behind it", odu_cycle);
    id = config_word(OP_STATUS, 0, '0);
    for (int s = 0; s < 3; s++)
      write_calendar(1, 0, s, 1);
    wait_response(id, status, got);
    $display("[%0d] read shows %0d queued writes, overflow flag %0d", odu_cycle, status[16:12], status[7]);
    if (status[16:12] != 0)
      record_failure($sformatf("status read ahead of three writes shows %0d queued writes, expected 0",
                               status[16:12]));
    queue_drain();

    // Eight writes, the read, then a ninth write that overflows the queue. Hold the clk_flx
    // logic in reset meanwhile, so that no write leaves the queue.
    @(negedge clk_flx);
    rst_flx_n = 1'b0;
    flx_cycles(10);
    $display("[%0d] clk_flx logic in reset: eight writes, status read, ninth write", odu_cycle);
    for (int s = 3; s < 11; s++)
      write_calendar(1, 0, s, 1);
    id = config_word(OP_STATUS, 0, '0);
    write_calendar(1, 0, 11, 1);
    wait_response(id, status, got);
    @(negedge clk_flx);
    rst_flx_n = 1'b1;
    $display("[%0d] read shows %0d queued writes, overflow flag %0d", odu_cycle, status[16:12], status[7]);
    if (status[7] !== 1'b0)
      record_failure("status read ahead of the ninth write shows the overflow flag that only that write sets");
    if (status[16:12] != 8)
      record_failure($sformatf("status read after eight writes shows %0d queued writes, expected 8", status[16:12]));
    read_status(status);
    $display("[%0d] next read shows overflow flag %0d", odu_cycle, status[7]);
    if (status[7] !== 1'b1)
      record_failure("the ninth write did not set the overflow flag, so the case was not made");
  endtask

  // Lock bits while the clk_flx logic alone is in reset (fault 7)
  task automatic run_flx_reset_status();
    logic [63:0] status;
    int ids [$];
    int seen;
    bit got;
    power_on();
    line_prepare();
    start_line(0);

    // Wait for lock on both PHYs
    do begin
      cycles(100);
      read_status(status);
    end while (status[1:0] != 2'b11 && odu_cycle < 20000);
    if (status[1:0] != 2'b11)
      finish_test(1'b0, "both PHYs did not lock");
    $display("[%0d] both PHYs locked, status %05h", odu_cycle, status[16:0]);

    // Pulse rst_flx_n for 100 clk_flx cycles, reading the status every four cycles
    fork
      begin
        cycles(20);
        @(negedge clk_flx);
        rst_flx_n = 1'b0;
        $display("[%0d] rst_flx_n low", odu_cycle);
        flx_cycles(100);
        @(negedge clk_flx);
        rst_flx_n = 1'b1;
        $display("[%0d] rst_flx_n high", odu_cycle);
      end
      for (int i = 0; i < 80; i++) begin
        ids.push_back(config_word(OP_STATUS, 0, '0));
        cycles(4);
      end
    join
    seen = 0;
    foreach (ids[i]) begin
      wait_response(ids[i], status, got);
      if (got && status[11]) begin
        seen++;
        if (status[1:0] != 2'b00)
          finish_test(1'b0, $sformatf("status read %0d with the clk_flx logic in reset shows PHY lock %b, expected 00",
                                      i, status[1:0]));
      end
    end
    $display("[%0d] %0d reads saw the clk_flx logic in reset, every one with lock 00", odu_cycle, seen);
    if (seen == 0)
      finish_test(1'b0, "no status read saw the clk_flx logic in reset");
  endtask

  // Visible fill after power-on from a random state (fault 8)
  task automatic run_power_on_fill();
    logic [63:0] value;
    int wrong;
    string list;
    power_on(12);
    wrong = 0;
    list = "";
    for (int c = 0; c < CLIENTS; c++) begin
      read_client(c, value);
      $display("[%0d] client %0d reads fill %0d (%b)", odu_cycle, c, value[44:35], value[44:35]);
      if ($isunknown(value[44:35]) || value[44:35] != 0) begin
        wrong++;
        list = {list, $sformatf(" %0d:%b", c, value[44:35])};
      end
    end
    if (wrong > 0)
      finish_test(1'b0, $sformatf("%0d of 12 clients read a visible fill other than 0 after power-on:%s", wrong, list));
  endtask

  // Let the write queue empty after every six writes, so that none overflows
  int queued_writes = 0;

  task automatic paced_write(int k, int phy, int slot, int value);
    write_calendar(k, phy, slot, value);
    queued_writes++;
    if (queued_writes == 6) begin
      queue_drain();
      queued_writes = 0;
    end
  endtask

  task automatic paced_enable(int c, bit on);
    enable(c, on);
    queued_writes++;
    if (queued_writes == 6) begin
      queue_drain();
      queued_writes = 0;
    end
  endtask

  // Give position j of calendar k to client c, on the line and in the mapper
  task automatic give(int k, int j, int c);
    line_calendar[k][j % 2][j / 2] = 5'(c + 1);
    paced_write(k, j % 2, j / 2, c + 1);
  endtask

  // Progress line of the clients under test
  function automatic void show_progress(int first, int last);
    string text;
    text = $sformatf("[%0d] line blocks %0d", odu_cycle, block_number[0]);
    for (int c = first; c <= last; c++)
      text = {text, $sformatf(", client %0d: %0d out, %0d fault words", c, blocks_out[c], fault_words[c])};
    $display("%s", text);
  endfunction

  // Calendar switch with one bad frame start (fault 3)
  task automatic run_lone_frame_start();
    int bad_phy;
    int width;
    int rate;
    longint earlier [3];
    if (!$value$plusargs("bad_phy=%d", bad_phy))
      bad_phy = 1;
    // Positions of clients 0 and 1, and the framer's rate in percent of R, which above 100 keeps the fill low
    if (!$value$plusargs("width=%d", width))
      width = 3;
    if (!$value$plusargs("rate=%d", rate))
      rate = 100;
    watchdog_limit = 300000;
    power_on();

    // Calendar A: positions 0 to 2 client 0, 3 to 5 client 1; B the reverse; position 8 client 2 in both.
    // With a width of w, positions 0 to w - 1 and w to 2w - 1, and client 2 after them.
    for (int j = 0; j < width; j++) begin
      give(0, j, 0);
      give(0, j + width, 1);
      give(1, j, 1);
      give(1, j + width, 0);
    end
    give(0, width > 3 ? 2 * width : 8, 2);
    give(1, width > 3 ? 2 * width : 8, 2);
    for (int c = 0; c < 3; c++) begin
      set_stream(c, 24, GAP_MIXED, 6 + 3 * c, 4);
      paced_enable(c, 1'b1);
    end
    queue_drain();

    // Frame 0 on A, frame 1 on B with a bad frame start on one PHY, frame 2 on B
    frame_c[0] = 0;
    frame_c[1] = 1;
    frame_c[2] = 1;
    frame_c[3] = 1;
    line_prepare();
    bad_start[1][bad_phy] = 1'b1;
    start_line(0);
    for (int c = 0; c < 3; c++)
      ask(c, SLOT_RATE * (c < 2 ? width : 1) * rate / 100.0, 0);
    $display("[%0d] frame 1 switches to B with a bad frame start on PHY %0d, %0d positions each, asking at %0d%% of R",
             odu_cycle, bad_phy, width, rate);

    // Run up to frame 1, with every client running before it
    while (block_number[1] < FRAME_BLOCKS - 2000) begin
      cycles(block_number[1] < FRAME_BLOCKS - 32000 ? 20000 : 500);
      if (block_number[1] < FRAME_BLOCKS - 32000)
        show_progress(0, 2);
    end
    for (int c = 0; c < 3; c++)
      if (!synced[c] || blocks_out[c] < 1000)
        finish_test(1'b0, $sformatf("client %0d was not running before the switch", c));
    while (block_number[1] < FRAME_BLOCKS + 2)
      cycles(1);
    $display("[%0d] frame 1 starts: PHY 0 %s, PHY 1 %s", odu_cycle, bad_start[1][0] ? "bad CRC" : "good",
             bad_start[1][1] ? "bad CRC" : "good");

    // Through frame 1 no client may get another client's blocks
    while (block_number[1] < 2 * FRAME_BLOCKS + 2) begin
      cycles(20000);
      show_progress(0, 2);
    end
    $display("[%0d] frame 2 starts, both PHYs good on B", odu_cycle);
    for (int c = 0; c < 3; c++)
      earlier[c] = blocks_out[c];
    cycles(10000);
    show_progress(0, 2);
    for (int c = 0; c < 3; c++)
      if (!synced[c] || blocks_out[c] - earlier[c] < 200)
        record_failure($sformatf("client %0d did not run again on B after frame 2", c));
  endtask

  // Slot count read while the read side rebuilds its table (fault 6)
  task automatic run_slot_count();
    int ids [$];
    logic [63:0] value;
    bit got;
    int count;
    string counts;
    power_on();

    // Client 4 disabled on seven slots of A, then an eighth by a calendar write
    for (int s = 0; s < 7; s++)
      paced_write(0, 0, s, 5);
    queue_drain();
    cycles(100);
    read_client(4, value);
    $display("[%0d] client 4 reads %0d slots", odu_cycle, value[50:45]);
    if (value[50:45] != 7)
      record_failure($sformatf("client 4 reads %0d slots before the write, expected 7", value[50:45]));
    write_calendar(0, 0, 7, 5);
    for (int i = 0; i < 80; i++)
      ids.push_back(config_word(OP_CLIENT, 4, '0));
    counts = "";
    foreach (ids[i]) begin
      wait_response(ids[i], value, got);
      count = int'(value[50:45]);
      counts = {counts, $sformatf(" %0d", count)};
      if (count != 7 && count != 8)
        record_failure($sformatf("read %0d after the write gives client 4 %0d slots, expected 7 or 8", i, count));
    end
    $display("[%0d] slot counts after the write:%s", odu_cycle, counts);
    if (count != 8)
      record_failure($sformatf("client 4 ends with %0d slots, expected 8", count));

    // Client 5 enabled on 18 slots of A, then a clk_odu reset alone
    for (int s = 0; s < 18; s++)
      paced_write(0, 1, s, 6);
    paced_enable(5, 1'b1);
    queue_drain();
    cycles(100);
    read_client(5, value);
    $display("[%0d] client 5 reads enable %0d, %0d slots", odu_cycle, value[0], value[50:45]);
    if (value[50:45] != 18 || value[0] != 1'b1)
      record_failure($sformatf("client 5 reads enable %0d and %0d slots before the reset, expected 1 and 18",
                               value[0], value[50:45]));
    @(negedge clk_odu);
    rst_odu_n = 1'b0;
    cycles(8);
    @(negedge clk_odu);
    rst_odu_n = 1'b1;
    $display("[%0d] clk_odu reset released", odu_cycle);
    cycles(4);
    ids.delete();
    for (int i = 0; i < 150; i++)
      ids.push_back(config_word(OP_CLIENT, 5, '0));
    counts = "";
    foreach (ids[i]) begin
      wait_response(ids[i], value, got);
      if (!got)
        continue;
      count = int'(value[50:45]);
      counts = {counts, $sformatf(" %0d", count)};
      if (count != 0 && count != 18)
        record_failure($sformatf("read %0d after the reset gives client 5 %0d slots (enable %0d), expected 18", i,
                                 count, value[0]));
    end
    $display("[%0d] slot counts after the reset:%s", odu_cycle, counts);
    if (count != 18)
      record_failure($sformatf("client 5 ends with %0d slots after the reset, expected 18", count));
  endtask

  // clk_odu reset alone against a write that clk_flx has taken (fault 9)
  // Catch the write that clk_flx holds when it first sees the clk_odu reset. Only the design
  // knows whether a write has passed into clk_flx, so this run reads it there.
  logic held_seen = 1'b0;
  logic held_valid = 1'b0;
  logic [11:0] held_write = '0;

  always @(posedge clk_flx) begin
    if (dut.u_calendar_sync.odu_in_reset && !held_seen) begin
      held_valid <= dut.u_calendar_sync.request_pending;
      held_write <= dut.u_calendar_sync.request;
    end
    held_seen <= dut.u_calendar_sync.odu_in_reset;
  end

  task automatic run_odu_reset_write();
    int tries;
    int judged;
    int held_judged;
    logic [63:0] value;
    bit got;
    if (!$value$plusargs("tries=%d", tries))
      tries = 200;
    held_judged = 0;
    power_on();
    judged = 0;
    for (int i = 0; i < tries; i++) begin
      int slot;
      int offset;
      int last_count;
      int ids [$];
      bit entry_applied;
      bit enable_applied;
      slot = i % SLOTS;
      offset = i < 48 ? 2 + i % 24 : 7 + i % 4;

      // Write a disabled slot of calendar A in use, enable its client, read the status each cycle
      cycles(1 + i % 3);
      held_valid = 1'b0;
      write_calendar(0, 0, slot, 4);
      enable(3, 1'b1);
      fork
        for (int k = 0; k < offset + 2; k++) begin
          ids.push_back(config_word(OP_STATUS, 0, '0));
          cycles(1);
        end
        begin
          cycles(offset);
          #(0.1 * ((i / 4) % 9));
          rst_odu_n = 1'b0;
        end
      join
      cycles(6);
      @(negedge clk_odu);
      rst_odu_n = 1'b1;

      // Writes counted by the last status that came out before the reset
      last_count = 2;
      foreach (ids[k]) begin
        wait_response(ids[k], value, got);
        if (got)
          last_count = int'(value[16:12]);
      end

      // What the reset left applied
      cycles(60);
      read_word(OP_READ_CALENDAR, 0, {16'd0, 1'b0, 1'b0, 5'(slot), 5'd0}, value, got);
      entry_applied = value[4:0] == 5'd4;
      read_client(3, value);
      enable_applied = value[0];
      $display("[%0d] try %0d: reset %0d cycles after the enable, last status shows %0d queued, entry %s, enable %s",
               odu_cycle, i, offset - 1, last_count, entry_applied ? "applied" : "lost",
               enable_applied ? "applied" : "lost");
      if (last_count <= 1)
        judged++;
      if (last_count <= 1 && !entry_applied)
        record_failure($sformatf("try %0d: the calendar write was taken by clk_flx (status showed %0d queued) and is lost",
                                 i, last_count));
      if (last_count == 0 && !enable_applied)
        record_failure($sformatf("try %0d: the enable was taken by clk_flx (status showed 0 queued) and is lost", i));

      // Judge the write that clk_flx held at the reset
      if (held_valid && held_write[9:5] == 5'd31 && !enable_applied)
        record_failure($sformatf("try %0d: clk_flx held the enable when it saw the reset, and the enable is lost", i));
      if (held_valid && held_write[9:5] == 5'(slot) && !entry_applied)
        record_failure($sformatf("try %0d: clk_flx held the calendar write when it saw the reset, and it is lost", i));
      if (held_valid)
        held_judged++;

      // Undo both writes
      enable(3, 1'b0);
      write_calendar(0, 0, slot, 0);
      queue_drain();
    end
    $display("[%0d] %0d of %0d tries had a write shown as taken before the reset", odu_cycle, judged, tries);
    $display("[%0d] %0d of %0d tries had a write held in clk_flx at the reset", odu_cycle, held_judged, tries);
    if (held_judged == 0)
      record_failure("no try had a write held in clk_flx at the reset, so the rule was never put to the test");
    if (failures == 0)
      $display("[%0d] no try lost a write that a status read had shown as taken", odu_cycle);
  endtask

  // Ring overflow found too late (fault 1)
  localparam int LEAD = 600;
  localparam int ISLAND_PERIOD = 37 * 100;
  localparam int ISLAND_IDLES = 60;

  // Stream blocks from index to the next island of idles
  function automatic longint to_island(longint index);
    return ISLAND_PERIOD - ISLAND_IDLES - (index - LEAD) % ISLAND_PERIOD;
  endfunction

  task automatic run_overflow();
    int positions;
    int hold;
    int tries;
    int losses;
    int target;
    int rate;
    longint held;
    longint start;
    if (!$value$plusargs("positions=%d", positions))
      positions = 13;
    if (!$value$plusargs("hold=%d", hold))
      hold = 24 * positions - 8;
    if (!$value$plusargs("tries=%d", tries))
      tries = 10;
    // The framer asks at R after the hold, or at the percentage of R given, which lets the fill creep up
    if (!$value$plusargs("rate=%d", rate))
      rate = 100;
    watchdog_limit = 200000;
    power_on();

    // Client 0 on the first positions, client 1 on the next one, default marks
    for (int j = 0; j < positions; j++)
      give(0, j, 0);
    give(0, positions, 1);
    set_islands(0, LEAD, 37, ISLAND_PERIOD, ISLAND_IDLES);
    set_stream(1, 24, GAP_MIXED, 9, 5);
    paced_enable(0, 1'b1);
    paced_enable(1, 1'b1);
    queue_drain();
    line_prepare();
    start_line(8);
    ask(0, SLOT_RATE * positions, 0);
    ask(1, SLOT_RATE, 0);

    // Each try fills the ring to a mark near the hold given, from 16 below it up to 2 above
    losses = 0;
    for (int t = 0; t < tries; t++) begin
      target = hold - 16 + 2 * (t % 10);

      // Run client 0 into its back-to-back packets
      start = odu_cycle;
      while (!(synced[0] && next_index[0] > LEAD && to_island(next_index[0]) < ISLAND_PERIOD - ISLAND_IDLES - 200
               && to_island(next_index[0]) > 1500)) begin
        cycles(20);
        if (odu_cycle - start > 20000)
          finish_test(1'b0, "client 0 did not run again on its idles");
      end

      // Ask nothing until the ring holds the target, then ask at R in words of 1 to 4
      ask_on[0] = 1'b0;
      do begin
        cycles(1);
        held = line_committed(0) - next_index[0];
      end while (held < target);
      $display("[%0d] try %0d: ring of client 0 holds %0d blocks with block %0d due, asking at %0d%% of R", odu_cycle, t,
               held, next_index[0], rate);
      ask(0, SLOT_RATE * positions * rate / 100.0, 0);
      start = odu_cycle;
      while (last_fault_cycle[0] < start && to_island(next_index[0]) > 20)
        cycles(10);
      if (last_fault_cycle[0] >= start) begin
        losses++;
        $display("[%0d] try %0d: client 0 lost with local fault after stream block %0d, %0d cycles after the hold",
                 odu_cycle, t, next_index[0], last_fault_cycle[0] - start);
      end
      else
        $display("[%0d] try %0d: client 0 reached its idles at stream block %0d without a loss", odu_cycle, t,
                 next_index[0]);
    end
    $display("[%0d] %0d of %0d tries lost client 0 before a written-again entry was read", odu_cycle, losses, tries);
    if (losses == 0)
      record_failure("client 0 was never lost");
  endtask

  // Recovery with marks near the top (fault 2)
  int recovery_losses;
  int recovery_top;
  int poll_cycles = 4;

  // Read client 0 every few cycles until it reads the state given
  task automatic wait_state(int wanted, int limit, string when);
    logic [63:0] value;
    int state;
    int last_state;
    int fill;
    int last_fill;
    longint start;
    start = odu_cycle;
    last_state = -1;
    last_fill = 0;
    do begin
      cycles(poll_cycles);
      read_client(0, value);
      state = int'(value[2:1]);
      fill = int'(value[44:35]);
      if (trace_client == 0 || (state != last_state && recovery_losses < 6))
        $display("[%0d] client 0 reads state %0d, fill %0d", odu_cycle, state, fill);
      // A recovering client that reads lost, or whose fill falls back to a new snapshot, was lost again
      if (last_state == 1 && (state == 0 || fill + 200 < last_fill)) begin
        recovery_losses++;
        if (recovery_losses <= 3)
          $display("[%0d] client 0 lost again while recovering, fill %0d after %0d", odu_cycle, fill, last_fill);
      end
      if (state == 1 && fill > recovery_top)
        recovery_top = fill;
      last_state = state;
      last_fill = fill;
      if (odu_cycle - start > limit)
        finish_test(1'b0, $sformatf("client 0 did not read state %0d %s within %0d cycles: lost again %0d times while recovering, last fill %0d",
                                    wanted, when, limit, recovery_losses, fill));
    end while (state != wanted);
  endtask

  task automatic run_recovery();
    int low;
    int high;
    int positions;
    longint start;
    int tries;
    positions = 26;
    if (!$value$plusargs("low_mark=%d", low))
      low = 23 * positions - 20;
    if (!$value$plusargs("high_mark=%d", high))
      high = 23 * positions - 1;
    void'($value$plusargs("poll=%d", poll_cycles));
    if (!$value$plusargs("tries=%d", tries))
      tries = 8;
    watchdog_limit = 80000;
    power_on();

    // Client 0 on 26 positions, long packets, marks near the top
    for (int j = 0; j < positions; j++)
      give(0, j, 0);
    set_stream(0, 24, GAP_MIXED, 600, 4, 900, 6, 1200, 8);
    set_marks(0, low, high);
    paced_enable(0, 1'b1);
    queue_drain();
    $display("[%0d] client 0 on %0d positions, marks %0d and %0d (middle %0d)", odu_cycle, positions, low, high,
             (low + high) / 2);
    line_prepare();
    start_line(0);
    ask(0, SLOT_RATE * positions, 0);

    // Run once from the empty ring, then ask nothing until the ring overflows
    wait_state(2, 20000, "from the empty ring");
    for (int t = 0; t < tries; t++) begin
      ask_on[0] = 1'b0;
      cycles(random_range(0, 40));
      $display("[%0d] try %0d: client 0 runs, the framer stops asking", odu_cycle, t);
      wait_state(0, 5000, "by an overflow");
      $display("[%0d] try %0d: client 0 lost by an overflow, the framer asks at R again", odu_cycle, t);
      ask(0, SLOT_RATE * positions, 4);
      recovery_losses = 0;
      recovery_top = 0;
      wait_state(2, 6000, "after the overflow");
      start = blocks_out[0];
      cycles(200);
      $display("[%0d] try %0d: client 0 runs after %0d losses while recovering, %0d blocks sent", odu_cycle, t,
               recovery_losses, blocks_out[0] - start);
      if (recovery_losses > 0)
        record_failure($sformatf("try %0d: recovering client 0 was lost again %0d times before it ran, fill read up to %0d (overflow above %0d)",
                                 t, recovery_losses, recovery_top, 23 * positions));
      if (blocks_out[0] == start)
        record_failure($sformatf("try %0d: client 0 sent no block after it recovered", t));
    end
  endtask

  // Line paused while clients are between packets (fault 4)
  task automatic run_line_pause();
    int sizes [6] = '{1, 1, 1, 1, 2, 3};
    int pauses;
    int position;
    int length;
    int phase;
    int hits;
    bit keep_going;
    logic [63:0] status;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("pauses=%d", pauses))
      pauses = 40;
    watchdog_limit = 300000;
    power_on();

    // Six clients, packets of 4 rounds and gaps of 28 rounds of idles, aligned on the rounds. The long
    // gap lets insertions refill each ring to the low mark before the next packet.
    position = 0;
    for (int c = 0; c < 6; c++) begin
      for (int k = 0; k < sizes[c]; k++) begin
        give(0, position, c);
        position++;
      end
      set_stream(c, 32 * sizes[c], GAP_IDLE, 4 * sizes[c], 28 * sizes[c]);
      paced_enable(c, 1'b1);
    end
    queue_drain();
    line_prepare();
    start_line(0);
    for (int c = 0; c < 6; c++)
      ask(c, SLOT_RATE * sizes[c], 4);

    // Let every client run, then require it to go on
    cycles(3000);
    for (int c = 0; c < 6; c++) begin
      if (!synced[c])
        finish_test(1'b0, $sformatf("client %0d is not running before the pauses", c));
      fault_allowed[c] = 1'b0;
    end
    fault_goes_on = 1'b1;
    show_progress(0, 5);

    // Pauses of 150 to 700 clk_flx cycles, each starting in a gap. Pause lengths step by 41 clk_flx
    // cycles, about one word period of a one-slot client and a cycle more, so that the line comes back
    // at a different place in the framer's word cycle each time.
    hits = 0;
    for (int k = 0; k < pauses; k++) begin
      int earlier_failures;
      length = 150 + (k * 41) % 551;
      phase = 9 + k % 4;
      while (line_round(1) % 32 != phase)
        flx_cycles(1);
      flx_cycles(k % 10);
      earlier_failures = failures;
      line_hold = 1'b1;
      flx_cycles(length);
      line_hold = 1'b0;
      flx_cycles(1500);
      if (failures > earlier_failures) begin
        hits++;
        $display("[%0d] pause %0d of %0d clk_flx cycles lost a client", odu_cycle, k, length);
        if (!keep_going)
          break;
        for (int c = 0; c < 6; c++)
          fault_allowed[c] = 1'b1;
        cycles(3000);
        for (int c = 0; c < 6; c++)
          fault_allowed[c] = 1'b0;
      end
      if (k % 8 == 7)
        show_progress(0, 5);
    end
    read_status(status);
    $display("[%0d] %0d pauses lost a client; status fetch miss %0d", odu_cycle, hits, status[10]);
    if (status[10] && failures == 0)
      record_failure("the sticky fetch-miss flag is set after the line pauses");
    else if (failures > 0)
      first_failure = $sformatf("%s, status bit 10 (fetch miss) reads %0d", first_failure, status[10]);
  endtask

  // Line skew changes in mid-run

  localparam logic [65:0] PAD_BLOCK = {64'h0000_0006_0000_004B, 2'b10};

  function automatic longint line_lag();
    return block_number[0] - block_number[1];
  endfunction

  // Drop PHY p's valid for one clk_flx cycle, so that it falls two blocks behind. The line
  // driver has already sent this cycle's blocks, so step the PHY back and force valid low
  // over the edge that would take them.
  task automatic hold_phy(int p);
    @(negedge clk_flx);
    if (p == 0)
      force flx0_valid = 1'b0;
    else
      force flx1_valid = 1'b0;
    block_number[p] -= 2;
    @(negedge clk_flx);
    if (p == 0) begin
      release flx0_valid;
      flx0_valid = 1'b1;
    end
    else begin
      release flx1_valid;
      flx1_valid = 1'b1;
    end
  endtask

  // Send a pad block as PHY p's second block of one cycle, so that it falls one block behind
  task automatic pad_phy(int p);
    @(negedge clk_flx);
    if (p == 0)
      force flx0_block1 = PAD_BLOCK;
    else
      force flx1_block1 = PAD_BLOCK;
    block_number[p] -= 1;
    @(negedge clk_flx);
    if (p == 0) begin
      release flx0_block1;
      flx0_block1 = line_block(0, block_number[0] - 1);
    end
    else begin
      release flx1_block1;
      flx1_block1 = line_block(1, block_number[1] - 1);
    end
  endtask

  // Move PHY 1 to lag blocks behind PHY 0 (ahead when negative)
  task automatic set_lag(int lag);
    while (line_lag() != lag) begin
      if (line_lag() < lag - 1)
        hold_phy(1);
      else if (line_lag() > lag + 1)
        hold_phy(0);
      else if (line_lag() < lag)
        pad_phy(1);
      else
        pad_phy(0);
      flx_cycles(40);
    end
  endtask

  // Calendar switches with the fill of a running client near zero (model counterexample 1)
  int low_fill_top [CLIENTS] = '{default: 0};
  bit low_fill_watch = 1'b0;
  longint table_c_cycle = -1;
  logic table_c_seen = 1'b0;

  // First Gray step of the counts past the new frame's first blocks, in clk_odu
  longint step_unit [CLIENTS] = '{default: -1};
  longint step_cycle [CLIENTS] = '{default: -1};

  function automatic int gray_unit(logic [7:0] gray);
    logic [7:0] binary;
    binary = gray;
    for (int k = 1; k < 8; k++)
      binary = binary ^ (gray >> k);
    return int'(binary);
  endfunction

  always @(posedge clk_odu) begin
    for (int c = 1; c < 5; c++)
      if (step_unit[c] >= 0 && step_cycle[c] < 0 && gray_unit(dut.committed_gray[c]) == step_unit[c])
        step_cycle[c] = odu_cycle;
    if (low_fill_watch)
      for (int c = 1; c < 5; c++)
        if (dut.u_read_scheduler.client_state[c] == 2'd2 && int'(dut.u_read_scheduler.client_fill[c]) > low_fill_top[c])
          low_fill_top[c] = int'(dut.u_read_scheduler.client_fill[c]);
    if (dut.u_calendar_sync.table_valid && dut.u_calendar_sync.table_group_c !== table_c_seen) begin
      table_c_seen = dut.u_calendar_sync.table_group_c;
      table_c_cycle = odu_cycle;
    end
  end

  task automatic run_switch_low_fill();
    int slot;
    int lags [8] = '{0, 1, -7, 2, 4, 7, -4, -5};
    int sizes [8] = '{4, 4, 4, 1, 4, 2, 3, 4};
    bit second_on [8] = '{0, 0, 0, 1, 1, 0, 1, 1};
    int opened;
    int hits;
    int cases;
    int missed;
    logic [63:0] status;
    if (!$value$plusargs("slot=%d", slot))
      slot = 10;
    watchdog_limit = 1000000;
    power_on();

    // Clients 1 and 2 on slot s: A gives PHY 0 to client 1 and PHY 1 to client 2, B both to client 1
    give(0, 2 * slot, 1);
    give(0, 2 * slot + 1, 2);
    give(1, 2 * slot, 1);
    give(1, 2 * slot + 1, 1);

    // Clients 3 and 4 on slots 0 to 3. Every count is a multiple of 4 at a frame start, so only a
    // client with four positions in the new calendar's first round steps its count in that round.
    // A: position 0 to client 3, 1 to 7 to client 4. B: 0 to 3 to client 3, 4 to 7 to client 4.
    give(0, 0, 3);
    for (int j = 1; j < 8; j++)
      give(0, j, 4);
    for (int j = 0; j < 8; j++)
      give(1, j, j < 4 ? 3 : 4);

    // Ordered sets only, so that a word asked ahead of the fill gets idles and never loses the
    // client. Marks of 0 and 8 put the low mark under its limit of 8 so that no idle is
    // inserted and the fill stays at 0 to 4.
    for (int c = 1; c < 5; c++) begin
      set_stream(c, 1 << 30, GAP_ORDERED, 8, 4);
      set_marks(c, 0, 8);
      if (c != 2)
        paced_enable(c, 1'b1);
    end
    queue_drain();

    // C alternates A and B from frame to frame
    for (int f = 0; f < 8; f++)
      frame_c[f] = f % 2;
    line_prepare();
    start_line(lags[1]);
    for (int c = 1; c < 5; c++)
      if (c != 2)
        ask(c, 4.0, sizes[1]);

    opened = 0;
    hits = 0;
    cases = 0;
    missed = 0;
    for (int f = 1; f < 8; f++) begin
      longint base [CLIENTS];
      longint faults [CLIENTS];
      longint loss_cycle [CLIENTS];
      longint loss_index [CLIENTS];
      longint limit;
      bit watched [CLIENTS];
      bit waiting;

      // Set this switch's case in the middle of the frame before it
      while (block_number[0] < longint'(f - 1) * FRAME_BLOCKS + FRAME_BLOCKS / 2)
        cycles(200);
      enable(2, second_on[f]);
      for (int c = 1; c < 5; c++)
        if (c != 2 || second_on[f])
          ask(c, 4.0, c < 3 ? sizes[f] : 4);
        else
          ask_on[c] = 1'b0;
      set_lag(lags[f]);
      $display("[%0d] switch %0d to %s: PHY 1 %0d blocks behind, words of %0d blocks to clients 1 and 2, client 2 %s",
               odu_cycle, f, frame_c[f] ? "B" : "A", line_lag(), sizes[f], second_on[f] ? "enabled" : "disabled");

      // Every client that owns positions should run into the switch. A fetch miss can lose one
      // shortly before it, so only note that.
      while (block_number[0] < longint'(f) * FRAME_BLOCKS - 400)
        cycles(1);
      for (int c = 1; c < 5; c++) begin
        watched[c] = (c != 2 || second_on[f]) && slot_total[frame_c[f - 1]][c] > 0;
        base[c] = round_base(c, longint'(f) * FRAME_ROUNDS);
        faults[c] = fault_words[c];
        loss_cycle[c] = -1;
        loss_index[c] = -1;
        step_unit[c] = (base[c] / 4 + 1) % 256;
        step_cycle[c] = -1;
        if (watched[c] && !synced[c]) begin
          $display("[%0d]   client %0d is not running 400 blocks before the switch", odu_cycle, c);
          watched[c] = 1'b0;
          missed++;
        end
      end
      low_fill_top = '{default: 0};
      low_fill_watch = 1'b1;

      // Each moved client is lost when the new table lands. Note how far into the new frame it got before.
      limit = longint'(f) * FRAME_BLOCKS + 6000;
      do begin
        cycles(1);
        waiting = 1'b0;
        for (int c = 1; c < 5; c++)
          if (watched[c] && loss_cycle[c] < 0) begin
            if (fault_words[c] != faults[c]) begin
              loss_cycle[c] = last_fault_cycle[c];
              loss_index[c] = next_index[c];
            end
            else
              waiting = 1'b1;
          end
      end while (waiting && block_number[1] < limit);
      low_fill_watch = 1'b0;
      cycles(100);

      // Report each client: the count step against the table's arrival, and the blocks read past the switch
      $display("[%0d] switch %0d: table with C=%s at cycle %0d", odu_cycle, f, frame_c[f] ? "B" : "A", table_c_cycle);
      for (int c = 1; c < 5; c++) begin
        if (!watched[c])
          continue;
        cases++;
        if (step_cycle[c] >= 0 && step_cycle[c] < table_c_cycle)
          opened++;
        if (loss_index[c] > base[c])
          hits++;
        if (step_cycle[c] < 0)
          $display("[%0d]   client %0d: fill up to %0d, no count step in the new frame, lost at %0d, %0d blocks of the new frame before that",
                   odu_cycle, c, low_fill_top[c], loss_cycle[c], loss_index[c] > base[c] ? loss_index[c] - base[c] : 0);
        else
          $display("[%0d]   client %0d: fill up to %0d, first count step of the new frame at %0d (%0d cycles %s the table), lost at %0d, %0d blocks of the new frame before that",
                   odu_cycle, c, low_fill_top[c], step_cycle[c],
                   step_cycle[c] < table_c_cycle ? table_c_cycle - step_cycle[c] : step_cycle[c] - table_c_cycle,
                   step_cycle[c] < table_c_cycle ? "before" : "after", loss_cycle[c],
                   loss_index[c] > base[c] ? loss_index[c] - base[c] : 0);
        if (loss_cycle[c] < 0)
          record_failure($sformatf("switch %0d: client %0d was not lost when its positions moved", f, c));
      end

      // Let the clients run again before the next case
      cycles(3000);
    end
    read_status(status);
    $display("[%0d] %0d client switches, %0d more not running at the switch, fetch miss flag %0d", odu_cycle, cases,
             missed, status[10]);
    $display("[%0d] %0d client switches had a count step of the new calendar before its table, %0d read a block of the new frame before the loss",
             odu_cycle, opened, hits);
  endtask

  // A clk_odu reset that applies the last write again (a case of the crossing model)
  bit late_landing = 1'b0;
  bit phantom_watch = 1'b0;
  bit phantom_seen = 1'b0;
  longint reset_flx_edge = -1;
  longint toggle_flx_edge = -1;
  realtime flx_edge_time = 0.0;
  realtime reset_phase = 0.0;
  logic odu_in_reset_last = 1'b0;
  logic toggle_sync_last = 1'b0;

  // Note when the in-reset flag and the cleared toggle reach clk_flx, and any capture after the reset
  always @(posedge clk_flx) begin
    flx_edge_time = $realtime;
    if (phantom_watch && dut.u_calendar_sync.request_capture)
      phantom_seen = 1'b1;
    if (dut.u_calendar_sync.odu_in_reset && !odu_in_reset_last)
      reset_flx_edge = flx_cycle;
    if (!dut.u_calendar_sync.request_toggle_sync && toggle_sync_last)
      toggle_flx_edge = flx_cycle;
    odu_in_reset_last = dut.u_calendar_sync.odu_in_reset;
    toggle_sync_last = dut.u_calendar_sync.request_toggle_sync;
  end

  // Hold the in-reset flag's first stage for one more clk_flx edge, as a metastable first stage
  // may resolve to the old value. Only +late_landing does this.
  always @(posedge dut.rst_odu) begin
    reset_phase = $realtime - flx_edge_time;
    if (late_landing) begin
      force dut.u_odu_in_reset_sync.first_stage = 1'b0;
      @(posedge clk_flx);
      @(negedge clk_flx);
      release dut.u_odu_in_reset_sync.first_stage;
    end
  end

  task automatic run_reset_write_twice();
    int tries;
    int steps;
    int phantoms;
    int made;
    int phase_bins [32];
    int covered;
    int lands [int];
    logic [63:0] status;
    if (!$value$plusargs("tries=%d", tries))
      tries = 470;
    late_landing = $test$plusargs("late_landing");
    steps = 47;
    phantoms = 0;
    made = 0;
    phase_bins = '{default: 0};
    power_on();
    if (late_landing)
      $display("[%0d] the in-reset flag's first stage lands one clk_flx edge late", odu_cycle);

    // Client 0 enabled on PHY 0's slot 0 of calendar A, the calendar in use
    give(0, 0, 0);
    paced_enable(0, 1'b1);
    queue_drain();

    for (int i = 0; i < tries; i++) begin
      int land;

      // Write client 1 over that slot, which is dropped, and wait for the flag
      phantom_watch = 1'b0;
      cycles(1 + i % 7);
      write_calendar(0, 0, 0, 2);
      queue_drain();
      cycles(40);
      read_status(status);
      if (status[6] !== 1'b1) begin
        record_failure($sformatf("try %0d: the write over an enabled client's slot did not set status bit 6", i));
        continue;
      end
      made++;

      // Pull rst_odu_n at a phase that steps by 20 ps over the clk_odu period
      phantom_seen = 1'b0;
      phantom_watch = 1'b1;
      @(posedge clk_odu);
      #(0.01 + 0.02 * (i % steps));
      rst_odu_n = 1'b0;
      cycles(6);
      @(negedge clk_odu);
      rst_odu_n = 1'b1;
      cycles(100);
      read_status(status);

      // Record how the two changes landed in clk_flx, and the reset's phase against clk_flx
      land = int'(toggle_flx_edge - reset_flx_edge);
      lands[land] = lands.exists(land) ? lands[land] + 1 : 1;
      phase_bins[int'(reset_phase / 0.04) % 32]++;
      if (phantom_seen)
        phantoms++;
      if (i < 4 || phantom_seen || status[6])
        $display("[%0d] try %0d: reset %0.3f ns after a clk_flx edge, toggle lands %0d edges after the flag, %s, bit 6 reads %0d",
                 odu_cycle, i, reset_phase, land, phantom_seen ? "clk_flx took a write after the reset" : "no write taken",
                 status[6]);
      if (status[6] !== 1'b0)
        record_failure($sformatf("try %0d: status bit 6 reads %b after the clk_odu reset, so the dropped write was applied again",
                                 i, status[6]));
      if (i % 100 == 99)
        $display("[%0d] %0d tries, %0d with a write taken after the reset", odu_cycle, i + 1, phantoms);
    end

    covered = 0;
    foreach (phase_bins[b])
      if (phase_bins[b] > 0)
        covered++;
    $display("[%0d] %0d of %0d tries made the dropped write, %0d had clk_flx take a write after the reset", odu_cycle,
             made, tries, phantoms);
    $display("[%0d] the reset rose in %0d of 32 phase bins of 40 ps against clk_flx", odu_cycle, covered);
    foreach (lands[d])
      $display("[%0d] cleared toggle %0d clk_flx edges after the in-reset flag: %0d tries", odu_cycle, d, lands[d]);
  endtask

  task automatic run_test();
    case (test_name)
      "status_order": run_status_order();
      "flx_reset_status": run_flx_reset_status();
      "power_on_fill": run_power_on_fill();
      "lone_frame_start": run_lone_frame_start();
      "slot_count": run_slot_count();
      "odu_reset_write": run_odu_reset_write();
      "overflow": run_overflow();
      "recovery": run_recovery();
      "line_pause": run_line_pause();
      "switch_low_fill": run_switch_low_fill();
      "reset_write_twice": run_reset_write_twice();
      default: finish_test(1'b0, {"no run named ", test_name});
    endcase
  endtask
