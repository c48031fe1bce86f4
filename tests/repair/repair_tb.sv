// Repair testbench
`timescale 1ns/1ps

module repair_tb;

  localparam int CLIENTS = 12;
  localparam int SLOTS = 20;
  localparam int POSITIONS = 40;
  localparam int GAP_BLOCKS = 1 + 1023 * SLOTS;
  localparam int FRAME_BLOCKS = 8 * GAP_BLOCKS;
  localparam int FRAME_ROUNDS = 8 * 1023;
  localparam int LATENCY = 9;
  localparam real SLOT_RATE = 0.0735;

  localparam logic [65:0] IDLE_BLOCK = 66'h0_0000_0000_0000_007A;
  localparam logic [65:0] FAULT_BLOCK = 66'h0_0000_0000_0400_012E;

  // Opcodes
  localparam int OP_ENABLE = 1;
  localparam int OP_MARKS = 3;
  localparam int OP_CALENDAR = 4;
  localparam int OP_CLIENT = 8;
  localparam int OP_STATUS = 10;
  localparam int OP_READ_CALENDAR = 12;

  // Block kinds of a client stream
  localparam int KIND_DATA = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_ORDERED = 2;
  localparam int KIND_START = 3;
  localparam int KIND_END = 4;

  // Pins
  logic clk_odu = 1'b0;
  logic clk_flx = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_flx_n = 1'b0;
  logic rst_odu_n = 1'b0;
  logic flx0_valid = 1'b0;
  logic [65:0] flx0_block0 = '0;
  logic [65:0] flx0_block1 = '0;
  logic flx1_valid = 1'b0;
  logic [65:0] flx1_block0 = '0;
  logic [65:0] flx1_block1 = '0;
  logic req_valid = 1'b0;
  logic req_config = 1'b0;
  logic [4:0] req_client = '0;
  logic [1:0] req_count = '0;
  logic [31:0] req_data = '0;
  wire out_valid;
  wire out_response;
  wire [4:0] out_client;
  wire [65:0] out_block0;
  wire [65:0] out_block1;
  wire [65:0] out_block2;
  wire [65:0] out_block3;
  wire [31:0] scan_out;

  imp_mapper dut (
    .clk_flx(clk_flx),
    .rst_flx_n(rst_flx_n),
    .flx0_valid(flx0_valid),
    .flx0_block0(flx0_block0),
    .flx0_block1(flx0_block1),
    .flx1_valid(flx1_valid),
    .flx1_block0(flx1_block0),
    .flx1_block1(flx1_block1),
    .clk_odu(clk_odu),
    .rst_odu_n(rst_odu_n),
    .req_valid(req_valid),
    .req_config(req_config),
    .req_client(req_client),
    .req_count(req_count),
    .req_data(req_data),
    .out_valid(out_valid),
    .out_response(out_response),
    .out_client(out_client),
    .out_block0(out_block0),
    .out_block1(out_block1),
    .out_block2(out_block2),
    .out_block3(out_block3),
    .clk_scan(clk_scan),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .occ_trigger_flx(1'b0),
    .occ_trigger_odu(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // Place each clk_odu edge from the start time, so the 1 ps resolution never adds up
  initial begin : odu_clock
    realtime start;
    longint half;
    #0.2718;
    start = $realtime;
    half = 0;
    forever begin
      clk_odu = ~clk_odu;
      half++;
      #(start + real'(half) * 0.4706 - $realtime);
    end
  end

  always #0.64 clk_flx = ~clk_flx;
  always #5.0 clk_scan = ~clk_scan;

  // Run state
  string test_name = "status_order";
  longint odu_cycle = 0;
  longint flx_cycle = 0;
  longint watchdog_limit = 400000;
  bit finished = 1'b0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  // End the run
  task automatic finish_test(bit passed, string reason);
    if (finished)
      return;
    finished = 1'b1;
    if (passed)
      $display("TEST %s PASS", test_name);
    else begin
      $error("%s: %s", test_name, reason);
      $display("TEST %s FAIL: %s", test_name, reason);
    end
    $finish;
  endtask

  // Note a failure and go on, so that every case of a run reports
  int failures = 0;
  string first_failure = "";

  function automatic void record_failure(string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    if (failures <= 10)
      $display("[%0d] ERROR %s", odu_cycle, reason);
  endfunction

  function automatic void fail_now(string reason);
    fork
      finish_test(1'b0, reason);
    join_none
  endfunction

  always @(posedge clk_odu) begin
    odu_cycle++;
    if (odu_cycle == watchdog_limit && !finished)
      fail_now($sformatf("watchdog, no verdict after %0d clk_odu cycles", watchdog_limit));
  end

  always @(posedge clk_flx)
    flx_cycle++;

  task automatic cycles(int n);
    repeat (n) @(posedge clk_odu);
  endtask

  task automatic flx_cycles(int n);
    repeat (n) @(posedge clk_flx);
  endtask

  // Client streams

  // Packet pattern of each client, repeated after its leading gap
  int lead_blocks [CLIENTS];
  int segments [CLIENTS];
  int packet_length [CLIENTS][4];
  int gap_length [CLIENTS][4];
  int gap_kind [CLIENTS];
  int pattern_period [CLIENTS];
  int island_period [CLIENTS] = '{default: 0};
  int island_length [CLIENTS] = '{default: 0};

  localparam int GAP_IDLE = 0;
  localparam int GAP_ORDERED = 1;
  localparam int GAP_MIXED = 2;

  function automatic void set_stream(int c, int lead, int kind, int length0, int gap0,
                                     int length1 = 0, int gap1 = 0, int length2 = 0, int gap2 = 0);
    lead_blocks[c] = lead;
    gap_kind[c] = kind;
    packet_length[c] = '{length0, length1, length2, 0};
    gap_length[c] = '{gap0, gap1, gap2, 0};
    segments[c] = length2 > 0 ? 3 : length1 > 0 ? 2 : 1;
    pattern_period[c] = 0;
    for (int k = 0; k < segments[c]; k++)
      pattern_period[c] += packet_length[c][k] + gap_length[c][k];
  endfunction

  // Packets back to back, broken by an island of idles once every island period
  function automatic void set_islands(int c, int lead, int length, int period, int idles);
    set_stream(c, lead, GAP_IDLE, length, 0);
    island_period[c] = period;
    island_length[c] = idles;
  endfunction

  function automatic int stream_kind(int c, longint index);
    longint offset;
    if (index < lead_blocks[c])
      return gap_kind[c] == GAP_ORDERED ? KIND_ORDERED : KIND_IDLE;
    if (island_period[c] > 0) begin
      offset = (index - lead_blocks[c]) % island_period[c];
      if (offset >= island_period[c] - island_length[c])
        return KIND_IDLE;
      offset = offset % pattern_period[c];
      return offset == 0 ? KIND_START : offset == pattern_period[c] - 1 ? KIND_END : KIND_DATA;
    end
    offset = (index - lead_blocks[c]) % pattern_period[c];
    for (int k = 0; k < segments[c]; k++) begin
      if (offset < packet_length[c][k]) begin
        if (offset == 0)
          return KIND_START;
        if (offset == packet_length[c][k] - 1)
          return KIND_END;
        return KIND_DATA;
      end
      offset -= packet_length[c][k];
      if (offset < gap_length[c][k]) begin
        if (gap_kind[c] == GAP_IDLE)
          return KIND_IDLE;
        if (gap_kind[c] == GAP_ORDERED)
          return KIND_ORDERED;
        return offset % 2 == 0 ? KIND_ORDERED : KIND_IDLE;
      end
      offset -= gap_length[c][k];
    end
    return KIND_IDLE;
  endfunction

  function automatic bit kind_outside(int kind);
    return kind == KIND_IDLE || kind == KIND_ORDERED;
  endfunction

  // Every block but an idle names its client and stream index
  function automatic logic [65:0] stream_block(int c, longint index);
    logic [31:0] number;
    number = 32'(index);
    case (stream_kind(c, index))
      KIND_IDLE: return IDLE_BLOCK;
      KIND_ORDERED: return {number[27:0], 4'h0, 16'h0000, 8'(8'h80 | c), 8'h4B, 2'b10};
      KIND_START: return {4'hA, 4'(c), 16'h0000, number, 8'h78, 2'b10};
      KIND_END: return {4'hB, 4'(c), 16'h0000, number, 8'h87, 2'b10};
      default: return {4'hD, 4'(c), 24'h000000, number, 2'b01};
    endcase
  endfunction

  // Client and index of a block, -1 for an idle, -2 for local fault, -3 for anything else
  function automatic int block_client(logic [65:0] b, output longint index);
    index = -1;
    if (b === IDLE_BLOCK)
      return -1;
    if (b === FAULT_BLOCK)
      return -2;
    if (b[1:0] === 2'b01 && b[65:62] === 4'hD) begin
      index = longint'(b[33:2]);
      return int'(b[61:58]);
    end
    if (b[1:0] === 2'b10 && (b[9:2] === 8'h78 || b[9:2] === 8'h87) && (b[65:62] === 4'hA || b[65:62] === 4'hB)) begin
      index = longint'(b[41:10]);
      return int'(b[61:58]);
    end
    if (b[1:0] === 2'b10 && b[9:2] === 8'h4B && b[37:34] === 4'h0 && b[17] === 1'b1) begin
      index = longint'(b[65:38]);
      return int'(b[14:10]);
    end
    return -3;
  endfunction

  // Line of both PHYs

  // Calendars that the far end uses, and C of each frame
  logic [4:0] line_calendar [2][2][SLOTS];
  int frame_c [8] = '{default: 0};
  bit bad_start [8][2];
  int start_c [8][2];
  int rank_of [2][POSITIONS];
  int slot_total [2][CLIENTS];
  longint block_number [2] = '{0, 0};
  bit line_on = 1'b0;
  bit line_hold = 1'b0;

  function automatic int client_of(logic [4:0] entry);
    return entry >= 1 && entry <= CLIENTS ? int'(entry) - 1 : -1;
  endfunction

  function automatic void line_prepare();
    int c;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < CLIENTS; i++)
        slot_total[k][i] = 0;
      for (int j = 0; j < POSITIONS; j++) begin
        c = client_of(line_calendar[k][j % 2][j / 2]);
        rank_of[k][j] = -1;
        if (c >= 0) begin
          rank_of[k][j] = slot_total[k][c];
          slot_total[k][c]++;
        end
      end
    end
    for (int f = 0; f < 8; f++)
      for (int p = 0; p < 2; p++) begin
        bad_start[f][p] = 1'b0;
        start_c[f][p] = frame_c[f];
      end
  endfunction

  // Blocks of a client in the rounds before this one
  function automatic longint round_base(int c, longint round);
    longint total;
    longint frame;
    frame = round / FRAME_ROUNDS;
    total = 0;
    for (longint f = 0; f < frame; f++)
      total += longint'(FRAME_ROUNDS) * slot_total[frame_c[f]][c];
    return total + (round - frame * FRAME_ROUNDS) * slot_total[frame_c[frame]][c];
  endfunction

  function automatic logic [15:0] crc16(logic [47:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = 16'h0000;
    for (int i = 0; i < 48; i++) begin
      feedback = data[i] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [65:0] frame_start(int p, longint frame);
    logic [63:0] payload;
    int index;
    index = int'(frame % 32);
    payload = '0;
    payload[7:0] = 8'h4B;
    payload[8] = start_c[frame][p][0];
    payload[9] = index == 0;
    if (index < SLOTS) begin
      payload[20:16] = line_calendar[0][p][index];
      payload[25:21] = line_calendar[1][p][index];
    end
    payload[35:32] = 4'h5;
    payload[63:48] = crc16(payload[47:0]);
    if (bad_start[frame][p])
      payload[63] = ~payload[63];
    return {payload, 2'b10};
  endfunction

  // Block b of PHY p's stream, frame 0 starting at block 0
  function automatic logic [65:0] line_block(int p, longint b);
    longint frame;
    longint position;
    longint round;
    int place;
    int slot;
    int c;
    int k;
    if (b < 0)
      return IDLE_BLOCK;
    frame = b / FRAME_BLOCKS;
    position = b % FRAME_BLOCKS;
    place = int'(position % GAP_BLOCKS);
    if (place == 0) begin
      if (position == 0)
        return frame_start(p, frame);
      return {16'hFEED, 48'(b), 2'b01};
    end
    slot = (place - 1) % SLOTS;
    round = frame * FRAME_ROUNDS + (position / GAP_BLOCKS) * 1023 + (place - 1) / SLOTS;
    k = frame_c[frame];
    c = client_of(line_calendar[k][p][slot]);
    if (c < 0)
      return {16'hF111, 48'(b), 2'b01};
    return stream_block(c, round_base(c, round) + rank_of[k][2 * slot + p]);
  endfunction

  // Client blocks that both PHYs have sent, from the lagging PHY's place
  function automatic longint line_committed(int c);
    longint b;
    longint frame;
    longint position;
    longint round;
    int place;
    int slot;
    int k;
    longint total;
    b = block_number[0] < block_number[1] ? block_number[0] : block_number[1];
    if (b < 0)
      return 0;
    frame = b / FRAME_BLOCKS;
    position = b % FRAME_BLOCKS;
    place = int'(position % GAP_BLOCKS);
    slot = place == 0 ? 0 : (place - 1) % SLOTS;
    round = frame * FRAME_ROUNDS + (position / GAP_BLOCKS) * 1023 + (place == 0 ? 0 : (place - 1) / SLOTS);
    k = frame_c[frame];
    total = round_base(c, round);
    for (int j = 0; j < 2 * slot; j++)
      if (client_of(line_calendar[k][j % 2][j / 2]) == c)
        total++;
    return total;
  endfunction

  // Round of PHY p's next block
  function automatic longint line_round(int p);
    longint b;
    longint position;
    int place;
    b = block_number[p] < 0 ? 0 : block_number[p];
    position = b % FRAME_BLOCKS;
    place = int'(position % GAP_BLOCKS);
    return (b / FRAME_BLOCKS) * FRAME_ROUNDS + (position / GAP_BLOCKS) * 1023 + (place == 0 ? 0 : (place - 1) / SLOTS);
  endfunction

  always @(posedge clk_flx) begin : line_driver
    bit send;
    logic [65:0] blocks [2][2];
    send = line_on && !line_hold;
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 2; k++)
        blocks[p][k] = send ? line_block(p, block_number[p] + k) : {random_next(), random_next(), 2'b01};
    if (send) begin
      block_number[0] += 2;
      block_number[1] += 2;
    end
    flx0_valid <= send;
    flx1_valid <= send;
    flx0_block0 <= blocks[0][0];
    flx0_block1 <= blocks[0][1];
    flx1_block0 <= blocks[1][0];
    flx1_block1 <= blocks[1][1];
  end

  // Start the line at the frame start of frame 0, PHY 1 behind PHY 0 by lag blocks
  task automatic start_line(int lag);
    @(posedge clk_flx);
    block_number[0] = 0;
    block_number[1] = -lag;
    line_on = 1'b1;
    $display("[%0d] line starts, PHY 1 %0d blocks behind PHY 0", odu_cycle, lag);
  endtask

  // Request channel

  typedef struct {
    longint issued;
    bit is_config;
    int client;
    int count;
    logic [31:0] data;
    int id;
  } word_t;

  word_t config_queue [$];
  word_t pending [$];
  int next_id = 1;
  logic [63:0] response [int];
  bit dropped [int];
  longint odu_reset_edge = -1000;
  bit monitoring = 1'b0;

  // Framer model: a token bucket of depth rate + 4 per client
  bit ask_on [CLIENTS] = '{default: 1'b0};
  real ask_rate [CLIENTS] = '{default: 0.0};
  real tokens [CLIENTS] = '{default: 0.0};
  int ask_size [CLIENTS] = '{default: 4};
  int ask_turn = 0;

  function automatic int config_word(int op, int c, logic [27:0] argument);
    word_t w;
    w.is_config = 1'b1;
    w.client = c;
    w.count = 0;
    w.data = {4'(op), argument};
    w.id = next_id++;
    config_queue.push_back(w);
    return w.id;
  endfunction

  function automatic void enable(int c, bit on);
    void'(config_word(OP_ENABLE, c, 28'(on)));
  endfunction

  function automatic void set_marks(int c, int low, int high);
    void'(config_word(OP_MARKS, c, {8'd0, 10'(high), 10'(low)}));
  endfunction

  function automatic void write_calendar(int calendar, int phy, int slot, int value);
    void'(config_word(OP_CALENDAR, 0, {16'd0, 1'(calendar), 1'(phy), 5'(slot), 5'(value)}));
  endfunction

  function automatic void ask(int c, real rate, int size);
    ask_on[c] = 1'b1;
    ask_rate[c] = rate;
    ask_size[c] = size;
  endfunction

  // Wait for the answer to word id; 0 when no answer came
  task automatic wait_response(int id, output logic [63:0] value, output bit got);
    while (!response.exists(id) && !dropped.exists(id))
      @(posedge clk_odu);
    got = response.exists(id);
    value = got ? response[id] : '0;
  endtask

  task automatic read_word(int op, int c, logic [27:0] argument, output logic [63:0] value, output bit got);
    int id;
    id = config_word(op, c, argument);
    wait_response(id, value, got);
  endtask

  task automatic read_status(output logic [63:0] value);
    bit got;
    read_word(OP_STATUS, 0, '0, value, got);
  endtask

  task automatic read_client(int c, output logic [63:0] value);
    bit got;
    read_word(OP_CLIENT, c, '0, value, got);
  endtask

  // Wait until the write queue has emptied, as the status shows
  task automatic queue_drain();
    logic [63:0] status;
    do begin
      cycles(20);
      read_status(status);
    end while (status[16:12] != 0);
  endtask

  always @(posedge clk_odu) begin : request_driver
    word_t w;
    bit have;
    int c;
    have = 1'b0;
    for (int i = 0; i < CLIENTS; i++)
      if (ask_on[i]) begin
        tokens[i] += ask_rate[i];
        if (tokens[i] > ask_rate[i] + 4.0)
          tokens[i] = ask_rate[i] + 4.0;
      end
      else
        tokens[i] = 0.0;
    if (config_queue.size() > 0) begin
      w = config_queue.pop_front();
      have = 1'b1;
    end
    else
      for (int i = 0; i < CLIENTS && !have; i++) begin
        c = (ask_turn + i) % CLIENTS;
        if (ask_on[c]) begin
          int size;
          size = ask_size[c] > 0 ? ask_size[c] : random_range(1, 4);
          if (tokens[c] >= real'(size)) begin
            tokens[c] -= real'(size);
            w.is_config = 1'b0;
            w.client = c;
            w.count = size;
            w.data = '0;
            w.id = next_id++;
            have = 1'b1;
            ask_turn = c + 1;
          end
        end
      end
    w.issued = odu_cycle;
    if (have)
      pending.push_back(w);
    req_valid <= have;
    req_config <= have && w.is_config;
    req_client <= have ? 5'(w.client) : 5'd0;
    req_count <= have ? 2'(w.count - 1) : 2'd0;
    req_data <= have ? w.data : 32'd0;
  end

  // Output bus and block checker

  // Checker state of each client
  longint next_index [CLIENTS];
  int floating [CLIENTS];
  int deletions [CLIENTS];
  bit synced [CLIENTS];
  bit last_outside [CLIENTS];
  bit fault_allowed [CLIENTS] = '{default: 1'b1};
  bit fault_goes_on = 1'b0;
  longint blocks_out [CLIENTS] = '{default: 0};
  longint fault_words [CLIENTS] = '{default: 0};
  longint last_fault_cycle [CLIENTS] = '{default: -1};
  int trace_client = -1;

  function automatic void checker_reset();
    for (int c = 0; c < CLIENTS; c++) begin
      next_index[c] = 0;
      floating[c] = 0;
      deletions[c] = 0;
      synced[c] = 1'b0;
      last_outside[c] = 1'b1;
    end
  endfunction

  function automatic string show_block(logic [65:0] b);
    longint index;
    int owner;
    owner = block_client(b, index);
    if (owner == -1)
      return "idle";
    if (owner == -2)
      return "local fault";
    if (owner == -3)
      return $sformatf("unknown %017h", b);
    return $sformatf("client %0d block %0d", owner, index);
  endfunction

  // Check one data word of client c
  function automatic void check_word(int c, int count, logic [65:0] blocks [4]);
    longint index;
    int owner;
    bit had_fault;
    bit deleted;
    had_fault = 1'b0;
    deleted = 1'b0;
    deletions[c]++;
    if (c == trace_client)
      $display("[%0d] client %0d word: %s | %s | %s | %s", odu_cycle, c, show_block(blocks[0]),
               count > 1 ? show_block(blocks[1]) : "-", count > 2 ? show_block(blocks[2]) : "-",
               count > 3 ? show_block(blocks[3]) : "-");
    for (int i = count; i < 4; i++)
      if (blocks[i] !== '0)
        fail_now($sformatf("client %0d word of %0d blocks has lane %0d not zero", c, count, i));
    for (int i = 0; i < count; i++) begin
      owner = block_client(blocks[i], index);
      if (owner == -2) begin
        if (!fault_allowed[c] && !had_fault) begin
          if (fault_goes_on)
            record_failure($sformatf("client %0d got local fault in lane %0d of %0d while it must run (stream block %0d due)",
                                     c, i, count, next_index[c]));
          else
            fail_now($sformatf("client %0d got local fault in lane %0d while it must run (stream block %0d due)",
                               c, i, next_index[c]));
        end
        if (!had_fault) begin
          fault_words[c]++;
          last_fault_cycle[c] = odu_cycle;
        end
        had_fault = 1'b1;
        synced[c] = 1'b0;
        floating[c] = 0;
        continue;
      end
      if (had_fault) begin
        fail_now($sformatf("client %0d word has %s after local fault in lane %0d", c, show_block(blocks[i]), i));
        return;
      end
      blocks_out[c]++;
      if (owner == -1) begin
        // An idle is a ring idle or an inserted one
        if (synced[c] && !last_outside[c] && stream_kind(c, next_index[c] + floating[c]) != KIND_IDLE)
          fail_now($sformatf("client %0d got an idle place a packet where stream block %0d was due",
                             c, next_index[c] + floating[c]));
        floating[c]++;
        last_outside[c] = 1'b1;
        continue;
      end
      if (owner != c) begin
        fail_now($sformatf("client %0d got %s where its own stream block %0d was due", c, show_block(blocks[i]),
                           next_index[c]));
        return;
      end
      if (!synced[c]) begin
        // Restart at or after the loss, at an idle or ordered set
        if (index < next_index[c]) begin
          fail_now($sformatf("client %0d restarted at stream block %0d, before block %0d that it had passed",
                             c, index, next_index[c]));
          return;
        end
        if (floating[c] == 0 && !kind_outside(stream_kind(c, index)))
          fail_now($sformatf("client %0d restarted place a packet at stream block %0d", c, index));
        if (floating[c] > 0 && stream_kind(c, index - 1) != KIND_IDLE)
          fail_now($sformatf("client %0d restarted with idles before stream block %0d, which follows no idle",
                             c, index));
        synced[c] = 1'b1;
      end
      else begin
        if (index < next_index[c]) begin
          fail_now($sformatf("client %0d got stream block %0d again where block %0d was due", c, index,
                             next_index[c]));
          return;
        end
        for (longint k = next_index[c]; k < index; k++)
          if (stream_kind(c, k) != KIND_IDLE) begin
            fail_now($sformatf("client %0d got stream block %0d where block %0d was due (%0d blocks later)", c,
                               index, next_index[c], index - next_index[c]));
            return;
          end
        // Each word since the last identified block may have deleted one idle
        if (index - next_index[c] > floating[c] + deletions[c]) begin
          fail_now($sformatf("client %0d skipped %0d idles before stream block %0d with %0d idles sent in %0d words",
                             c, index - next_index[c], index, floating[c], deletions[c]));
          return;
        end
        if (index - next_index[c] > floating[c])
          deleted = 1'b1;
      end
      next_index[c] = index + 1;
      floating[c] = 0;
      deletions[c] = deleted ? 0 : 1;
      last_outside[c] = kind_outside(stream_kind(c, index));
    end
  endfunction

  always @(posedge clk_odu) begin : output_monitor
    word_t w;
    logic [65:0] blocks [4];
    if (!rst_odu_n) begin
      odu_reset_edge = odu_cycle;
    end
    blocks = '{out_block0, out_block1, out_block2, out_block3};
    if (!monitoring)
      pending.delete();
    // Words lost to a reset of the clk_odu logic get no answer
    while (pending.size() > 0 && pending[0].issued + LATENCY < odu_cycle) begin
      w = pending.pop_front();
      if (odu_cycle - odu_reset_edge < 40)
        dropped[w.id] = 1'b1;
      else
        fail_now($sformatf("no output word %0d cycles after the word of cycle %0d", LATENCY, w.issued));
    end
    if (!monitoring) begin
    end
    else if (out_valid === 1'b1) begin
      if (pending.size() == 0 || pending[0].issued + LATENCY != odu_cycle) begin
        if (!(odu_cycle - odu_reset_edge < 40 && pending.size() == 0))
          fail_now($sformatf("output word at cycle %0d matches no request", odu_cycle));
      end
      else begin
        w = pending.pop_front();
        if (out_response !== w.is_config || out_client !== 5'(w.client))
          fail_now($sformatf("output word of cycle %0d has response %b client %0d, expected %b and %0d",
                             w.issued, out_response, out_client, w.is_config, w.client));
        else if (w.is_config)
          response[w.id] = out_block0[63:0];
        else if (w.client < CLIENTS)
          check_word(w.client, w.count, blocks);
      end
    end
    else if (out_valid !== 1'b0)
      fail_now($sformatf("out_valid reads %b", out_valid));
  end

  // Resets

  task automatic power_on(int flx_low = 40);
    rst_flx_n = 1'b0;
    rst_odu_n = 1'b0;
    flx_cycles(flx_low);
    #0.311;
    rst_flx_n = 1'b1;
    cycles(6);
    #0.237;
    rst_odu_n = 1'b1;
    cycles(20);
    checker_reset();
    monitoring = 1'b1;
    $display("[%0d] power-on reset released", odu_cycle);
  endtask

  `include "repair_runs.svh"

  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("trace=%d", trace_client))
      $display("tracing client %0d", trace_client);
    if ($value$plusargs("watchdog=%d", limit))
      watchdog_limit = limit;
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < 2; p++)
        for (int s = 0; s < SLOTS; s++)
          line_calendar[k][p][s] = 5'd0;
    for (int c = 0; c < CLIENTS; c++)
      set_stream(c, 24, GAP_ORDERED, 8, 4);
    checker_reset();
    $display("TEST %s starts", test_name);
    run_test();
    if (failures > 1)
      first_failure = $sformatf("%s (and %0d more)", first_failure, failures - 1);
    finish_test(failures == 0, first_failure);
  end

endmodule
