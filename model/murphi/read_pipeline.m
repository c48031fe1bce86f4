-- Read pipeline, cycle by cycle

const
  CLIENTS: 2;
  MACROS: 3;
  OWN_MACRO: 3;
  DEPTH: 5;
  PERIOD: 10;
  RATE: 3;
  CREDIT_CAP: 11;

type
  client_t: 0..CLIENTS-1;
  requester_t: 0..CLIENTS;
  macro_t: 0..OWN_MACRO;
  macro_index_t: 0..MACROS-1;
  phase_t: 0..PERIOD-1;
  entry_t: 0..DEPTH-1;
  depth_t: 0..DEPTH;
  offset_t: -DEPTH..DEPTH;
  lane_t: 0..3;
  count_t: 1..4;
  credit_t: 0..CREDIT_CAP;

  zone_t: enum { BELOW_LOW, BETWEEN, ABOVE_HIGH };
  entry_state_t: enum { FREE, IN_FLIGHT, HELD };
  source_t: enum { LOOKAHEAD, MACRO_READ, INSERTED };

  entry_rec: record
    state: entry_state_t;
    block: offset_t;
    incoming: offset_t;
  end;

  client_rec: record
    phase: phase_t;
    entries: array[entry_t] of entry_rec;
    last_idle: boolean;
  end;

  lane_rec: record
    source: source_t;
    entry: entry_t;
    macro: macro_t;
    block: offset_t;
  end;

  word_rec: record
    valid: boolean;
    client: client_t;
    lanes: 0..4;
    lane: array[lane_t] of lane_rec;
  end;

var
  client: array[client_t] of client_rec;
  credit: credit_t;
  stage3: word_rec;
  fetch_macro: array[macro_index_t] of boolean;
  always_four: boolean;
  deleted_in_four: boolean;
  four_at_macro_run: boolean;

-- Client 0 owns ten positions per calendar round, the first three on
-- macro 0. Client 1 owns five. Positions on OWN_MACRO sit on macros that
-- no other position of the model uses.
function macro_of(c: client_t; phase: phase_t): macro_t;
begin
  if c = 0 then
    switch phase
      case 0, 1, 2: return 0;
      case 3, 7: return 1;
      case 5, 9: return 2;
    else
      return OWN_MACRO;
    end;
  else
    switch phase % 5
      case 0: return 0;
      case 1: return 1;
    else
      return OWN_MACRO;
    end;
  end;
end;

function period_of(c: client_t): phase_t;
begin
  if c = 0 then
    return PERIOD;
  else
    return 5;
  end;
end;

-- block offsets count from the client's next block to send
function entry_of(c: client_t; offset: offset_t): entry_t;
begin
  return (client[c].phase + offset + PERIOD) % DEPTH;
end;

function position_macro(c: client_t; offset: 0..2 * DEPTH): macro_t;
begin
  return macro_of(c, (client[c].phase + offset) % period_of(c));
end;

function hit(c: client_t; offset: offset_t): boolean;
var e: entry_t;
begin
  e := entry_of(c, offset);
  return client[c].entries[e].state = HELD & client[c].entries[e].block = offset
       | client[c].entries[e].state = IN_FLIGHT & client[c].entries[e].incoming = offset;
end;

function claimed(c: client_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for e: entry_t do
    if client[c].entries[e].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- at most two of the four positions from start wait on any one macro
function spread_from(c: client_t; start: 0..DEPTH): boolean;
var waiting: array[macro_index_t] of 0..4;
    m: macro_t;
begin
  for x: macro_index_t do
    waiting[x] := 0;
  end;
  for o: 0..3 do
    m := position_macro(c, start + o);
    if m != OWN_MACRO & !(start + o < DEPTH & hit(c, start + o)) then
      waiting[m] := waiting[m] + 1;
    end;
  end;
  return forall x: macro_index_t do waiting[x] <= 2 end;
end;

-- running clients with full look-ahead, client 0 asked freely or for four blocks only
ruleset mode: boolean do
  startstate "running clients"
  begin
    for c: client_t do
      client[c].phase := 0;
      for e: entry_t do
        client[c].entries[e].state := HELD;
        client[c].entries[e].block := e;
        undefine client[c].entries[e].incoming;
      end;
      client[c].last_idle := false;
    end;
    credit := CREDIT_CAP;
    undefine stage3;
    stage3.valid := false;
    for x: macro_index_t do
      fetch_macro[x] := false;
    end;
    always_four := mode;
    deleted_in_four := false;
    four_at_macro_run := false;
  end;
end;

-- stage 3 copies look-ahead words and reads the macros
procedure copy_word();
var c: client_t;
    read: array[macro_index_t] of boolean;
    m: macro_t;
    e: entry_t;
begin
  for x: macro_index_t do
    read[x] := false;
  end;
  if stage3.valid then
    c := stage3.client;
    for l: lane_t do
      if l < stage3.lanes then
        switch stage3.lane[l].source
          case LOOKAHEAD:
            e := stage3.lane[l].entry;
            assert !isundefined(client[c].entries[e].block)
              & client[c].entries[e].block = stage3.lane[l].block
              "look-ahead word not there when its request copies it";
          case MACRO_READ:
            m := stage3.lane[l].macro;
            if m != OWN_MACRO then
              assert !read[m] "two request reads on one macro";
              assert !fetch_macro[m] "request read and fetch on one macro";
              read[m] := true;
            end;
          case INSERTED:
        end;
      end;
    end;
  end;

  -- forget words that no request copies any more
  for k: client_t do
    for x: entry_t do
      if client[k].entries[x].state != HELD then
        undefine client[k].entries[x].block;
      end;
    end;
  end;
end;

-- fetches read in this cycle land at its end
procedure land_fetches();
begin
  for c: client_t do
    for e: entry_t do
      if !isundefined(client[c].entries[e].incoming) then
        client[c].entries[e].block := client[c].entries[e].incoming;
        undefine client[c].entries[e].incoming;
        if client[c].entries[e].state = IN_FLIGHT then
          client[c].entries[e].state := HELD;
        end;
      end;
    end;
  end;
end;

-- Each macro that the word does not read fetches the first waiting
-- position of one client. A client with two or more waiting positions on
-- the macro goes first, then the served client, then the emptiest one.
procedure fetch(served: requester_t; used: array[macro_index_t] of boolean);
var best: requester_t;
    first: array[client_t] of array[macro_index_t] of offset_t;
    waiting: array[client_t] of array[macro_index_t] of depth_t;
    e: entry_t;
    m: macro_t;
begin
  undefine first;
  for k: client_t do
    for x: macro_index_t do
      waiting[k][x] := 0;
    end;
    for o: 0..DEPTH-1 do
      e := entry_of(k, o);
      if client[k].entries[e].state = FREE then
        m := position_macro(k, o);
        if m = OWN_MACRO then
          client[k].entries[e].state := IN_FLIGHT;
          client[k].entries[e].incoming := o;
        else
          if isundefined(first[k][m]) then
            first[k][m] := o;
          end;
          waiting[k][m] := waiting[k][m] + 1;
        end;
      end;
    end;
  end;

  for x: macro_index_t do
    fetch_macro[x] := false;
    best := CLIENTS;
    if !used[x] then
      for k: client_t do
        if !isundefined(first[k][x]) then
          if best = CLIENTS then
            best := k;
          elsif (waiting[k][x] >= 2) != (waiting[best][x] >= 2) then
            if waiting[k][x] >= 2 then
              best := k;
            end;
          elsif served = k then
            best := k;
          elsif served != best & claimed(k) < claimed(best) then
            best := k;
          end;
        end;
      end;
    end;
    if best != CLIENTS then
      e := entry_of(best, first[best][x]);
      client[best].entries[e].state := IN_FLIGHT;
      client[best].entries[e].incoming := first[best][x];
      fetch_macro[x] := true;
    end;
  end;
end;

-- One rule firing is one clk_odu cycle. The framer picks the request word
-- (client 0 within its credit, client 1 one block), the fill zone of the
-- client and the classes of the blocks the word looks at (the first idle
-- among them, and whether the last block sent is an idle).
ruleset requester: requester_t; n: count_t; zone: zone_t; first_idle: 0..4; last_idle: boolean do
  rule "clk_odu cycle"
    (requester = CLIENTS -> n = 1 & zone = BETWEEN & first_idle = 4 & !last_idle)
    & (requester = 0 -> credit >= 2 * n & (always_four -> n = 4))
    & (requester = 1 -> n = 1)
    & (first_idle < n | first_idle = 4)
    & (zone = BETWEEN -> (first_idle = 4 | first_idle = n - 1) & !last_idle)
    & (first_idle = 4 -> !last_idle)
  ==>
  var c: client_t;
      taken: 0..DEPTH;
      deleted: -1..4;
      inserted: -1..3;
      used: array[macro_index_t] of boolean;
      word: word_rec;
      l: 0..4;
      o: 0..DEPTH;
      m: macro_t;
      served: requester_t;
  begin
    -- stage 3 of last cycle's word
    copy_word();

    for x: macro_index_t do
      used[x] := false;
    end;
    served := CLIENTS;
    undefine word;
    word.valid := false;
    deleted_in_four := false;

    -- stage 2 of this cycle's word
    if requester != CLIENTS then
      c := requester;
      served := c;

      -- choose at most one deletion or insertion
      deleted := -1;
      inserted := -1;
      taken := n;
      if zone = ABOVE_HIGH & first_idle < n & hit(c, n) & spread_from(c, n + 1) then
        deleted := first_idle;
        taken := n + 1;
      elsif zone = BELOW_LOW & client[c].last_idle then
        inserted := 0;
        taken := n - 1;
      elsif zone = BELOW_LOW & first_idle < n - 1 then
        inserted := first_idle + 1;
        taken := n - 1;
      end;

      -- take hits from the look-ahead and read the rest
      word.valid := true;
      word.client := c;
      word.lanes := n;
      l := 0;
      o := 0;
      while l < n do
        if l = inserted then
          word.lane[l].source := INSERTED;
          l := l + 1;
        elsif o = deleted then
          o := o + 1;
        else
          word.lane[l].block := o;
          if hit(c, o) then
            word.lane[l].source := LOOKAHEAD;
            word.lane[l].entry := entry_of(c, o);
          else
            m := position_macro(c, o);
            word.lane[l].source := MACRO_READ;
            word.lane[l].macro := m;
            if m != OWN_MACRO then
              assert !used[m] "needed block neither held, in flight nor readable";
              used[m] := true;
            end;
          end;
          l := l + 1;
          o := o + 1;
        end;
      end;

      if n = 4 & c = 0 & deleted != -1 then
        deleted_in_four := true;
      end;
      if word.lane[n - 1].source = INSERTED then
        client[c].last_idle := true;
      elsif first_idle = 4 | word.lane[n - 1].block < first_idle then
        client[c].last_idle := false;
      elsif word.lane[n - 1].block = first_idle then
        client[c].last_idle := true;
      else
        client[c].last_idle := last_idle;
      end;

      cover "four then three blocks with three positions on one macro" c = 0 & n = 3 & four_at_macro_run;
      four_at_macro_run := c = 0 & n = 4 & client[c].phase = 0;

      -- advance the client past the word
      for i: 0..DEPTH-1 do
        if i < taken then
          client[c].entries[entry_of(c, i)].state := FREE;
        end;
      end;
      for x: entry_t do
        if !isundefined(client[c].entries[x].block) then
          client[c].entries[x].block := client[c].entries[x].block - taken;
        end;
        if !isundefined(client[c].entries[x].incoming) then
          client[c].entries[x].incoming := client[c].entries[x].incoming - taken;
        end;
      end;
      for x: lane_t do
        if x < n & word.lane[x].source != INSERTED then
          word.lane[x].block := word.lane[x].block - taken;
        end;
      end;
      client[c].phase := (client[c].phase + taken) % period_of(c);
      if c = 0 then
        credit := credit - 2 * n;
      end;
    else
      four_at_macro_run := false;
    end;

    -- land this cycle's reads, then choose the next fetches
    land_fetches();
    fetch(served, used);

    -- refill the framer's credit for client 0
    if credit + RATE > CREDIT_CAP then
      credit := CREDIT_CAP;
    else
      credit := credit + RATE;
    end;

    stage3 := word;
  end;
end;

invariant "every claimed look-ahead entry holds a block still to be sent"
  forall c: client_t do
    forall i: entry_t do
      client[c].entries[entry_of(c, i)].state != FREE -> hit(c, i)
    end
  end;

liveness "a four-block word can delete an idle"
  deleted_in_four;
