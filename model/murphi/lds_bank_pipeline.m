-- Kowloon-LDS bank pipeline

const
  -- Traffic profile of this run, set by the Makefile
  PROFILE: 0;
  CONTROL: 0;
  DATA: 1;
  PAIRS: 2;
  STREAMS: 3;

  -- Planted fault of this run, set by the Makefile
  --   1  no hazard rule
  --   2  no reservation
  --   3  loads ignore the write buffer
  --   4  a reservation tie goes to the priority unit
  FAULT: 0;

  NEAR: 0;
  FAR: 1;
  LANES: 2;
  ROWS: PROFILE = STREAMS ? 3 : 2;
  SLOTS: 4;
  ENTRIES: 3;
  TAGS: 4;
  INFLIGHT: PROFILE = DATA | PROFILE = PAIRS ? 1 : 2;
  RESET_DELAY: 12;

  -- Most refusals of a unit's oldest request at the bank, as found. Each
  -- lane of a two-lane request needs its own free cycle.
  REFUSAL_BOUND: PROFILE = PAIRS ? 11 : 6;

  -- Stream scenarios, numbered from 0: both atomic streams (far offset and
  -- far row), far loads under a near atomic stream (far offset), and far
  -- atomics one cycle behind near atomics to one word
  LOADS_UNDER_STREAM: SLOTS * ROWS;
  ATOMIC_BEHIND: LOADS_UNDER_STREAM + SLOTS;
  SCENARIOS: PROFILE = STREAMS ? ATOMIC_BEHIND + 1 : 1;

  -- Priority modes: alternating, fixed near, fixed far
  MODES: PROFILE = DATA | PROFILE = PAIRS ? 1 : 3;

type
  unit_t: 0..1;
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  value_t: 0..3;
  enables_t: 0..3;
  scenario_t: 0..SCENARIOS-1;
  kind_t: enum { NONE, LOAD, ATOMIC, FULL_STORE, BYTE_STORE, EMPTY_STORE };

  lane_r: record
    kind: kind_t;
    row: row_t;
  end;

  request_r: record
    valid: boolean;
    tag: tag_t;
    lane: array [lane_t] of lane_r;
  end;

  entry_r: record
    valid: boolean;
    filled: boolean;
    row: row_t;
    data: value_t;
  end;

  read_r: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    enables: enables_t;
    data: value_t;
    expected: value_t;
  end;

  stage2_r: record
    valid: boolean;
    result: value_t;
  end;

  stream_r: record
    wait: 0..SLOTS-1;
    row: row_t;
  end;

var
  -- Bank state
  sram: array [row_t] of value_t;
  buffer: array [entry_t] of entry_r;
  read: read_r;
  stage2: stage2_r;
  waiting: array [unit_t] of array [tag_t] of boolean;
  reservation: record valid: boolean; unit: unit_t; tag: tag_t; end;
  last_reserved: unit_t;
  priority_fixed: boolean;
  far_first: boolean;

  -- Offers of each unit: slot 0 is offered now, and a request with refused
  -- lanes comes round to slot 0 again 4 cycles later
  ring: array [unit_t] of array [slot_t] of request_r;

  -- Checker state
  ghost: array [row_t] of value_t;
  refusals: array [unit_t] of 0..REFUSAL_BOUND;
  reset_wait: 0..RESET_DELAY;
  scenario: scenario_t;
  stream: array [unit_t] of stream_r;

-- Words of two one-bit bytes

function byte(value: value_t; index: 0..1): 0..1;
begin
  return index = 0 ? value % 2 : value / 2;
end;

function merge(old: value_t; enables: enables_t; data: value_t): value_t;
var result: value_t;
begin
  result := 0;
  for i: 0..1 do
    if byte(enables, i) = 1 then
      result := result + byte(data, i) * (i + 1);
    else
      result := result + byte(old, i) * (i + 1);
    endif;
  end;
  return result;
end;

function add(old: value_t): value_t;
begin
  return (old + 1) % 4;
end;

function tracks_data(): boolean;
begin
  return PROFILE != CONTROL;
end;

-- Lanes

function is_store(kind: kind_t): boolean;
begin
  return kind = FULL_STORE | kind = BYTE_STORE | kind = EMPTY_STORE;
end;

function lane_enables(kind: kind_t; lane: lane_t): enables_t;
begin
  if kind = FULL_STORE then
    return 3;
  elsif kind = BYTE_STORE then
    return lane = 0 ? 1 : 2;
  else
    return 0;
  endif;
end;

-- Each unit and lane stores its own data, so a lost or misplaced byte shows
function store_data(unit: unit_t; lane: lane_t): value_t;
begin
  if unit = NEAR then
    return lane = 0 ? 1 : 2;
  else
    return lane = 0 ? 3 : 0;
  endif;
end;

-- Merged enables of the stores of one request to one row
function request_enables(request: request_r; row: row_t): enables_t;
var enables: enables_t;
begin
  enables := 0;
  for lane: lane_t do
    if is_store(request.lane[lane].kind) then
      if request.lane[lane].row = row then
        enables := merge(enables, lane_enables(request.lane[lane].kind, lane), 3);
      endif;
    endif;
  end;
  return enables;
end;

function read_modify_write(request: request_r; lane: lane_t): boolean;
begin
  return request.lane[lane].kind = ATOMIC
         | (is_store(request.lane[lane].kind)
            & request_enables(request, request.lane[lane].row) != 3);
end;

-- Tags, renamed at every issue so that the newest request has tag TAGS-1

function older(w: tag_t; t: tag_t): boolean;
var distance: 0..TAGS-1;
begin
  distance := (t + TAGS - w) % TAGS;
  return distance >= 1 & distance <= TAGS / 2 - 1;
end;

function ordering_blocked(unit: unit_t; t: tag_t): boolean;
begin
  return exists w: tag_t do waiting[unit][w] & older(w, t) end;
end;

function in_flight(unit: unit_t): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if ring[unit][s].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function may_issue(unit: unit_t): boolean;
begin
  return !ring[unit][0].valid & in_flight(unit) < INFLIGHT & reset_wait = 0;
end;

procedure issue(unit: unit_t; lane0: lane_r; lane1: lane_r);
begin
  assert !waiting[unit][0] "waiting bit of a retired tag";
  for w := 0 to TAGS - 2 do
    waiting[unit][w] := waiting[unit][w + 1];
  end;
  waiting[unit][TAGS - 1] := false;
  for s: slot_t do
    if ring[unit][s].valid then
      assert ring[unit][s].tag > 0 "tag of a request in flight wraps";
      ring[unit][s].tag := ring[unit][s].tag - 1;
    endif;
  end;
  if reservation.valid & reservation.unit = unit then
    reservation.tag := reservation.tag - 1;
  endif;

  ring[unit][0].valid := true;
  ring[unit][0].tag := TAGS - 1;
  ring[unit][0].lane[0] := lane0;
  ring[unit][0].lane[1] := lane1;
end;

procedure clear_request(unit: unit_t; s: slot_t);
begin
  undefine ring[unit][s];
  ring[unit][s].valid := false;
end;

procedure clear_lane(var lane: lane_r);
begin
  undefine lane;
  lane.kind := NONE;
end;

-- The bank must serve a unit's oldest request within a bound. The control
-- traffic watches far requests only, because the rules treat both units
-- alike and either unit can hold the priority.

function watched(unit: unit_t): boolean;
begin
  return PROFILE != CONTROL | unit = FAR;
end;

function oldest(unit: unit_t; t: tag_t): boolean;
begin
  return forall s: slot_t do !ring[unit][s].valid | !older(ring[unit][s].tag, t) end;
end;

-- Write buffer

function buffer_count(): count_t;
var count: count_t;
begin
  count := 0;
  for i: entry_t do
    if buffer[i].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

procedure clear_entry(i: entry_t);
begin
  undefine buffer[i];
  buffer[i].valid := false;
end;

-- The entry of the read-modify-write picked in the previous cycle is the
-- youngest one, in stage 1 now, and the older unfilled entry is in stage 2
function in_stage1(i: entry_t): boolean;
begin
  return read.valid & read.kind != LOAD & i = buffer_count() - 1;
end;

-- Youngest value of a row for the read picked in the previous cycle. Only
-- the return register takes stage 2's sum, because stage 1's operand would
-- need it in the same cycle.
function youngest(row: row_t; for_operand: boolean): value_t;
var found: boolean; index: entry_t;
begin
  found := false;
  for i: entry_t do
    if buffer[i].valid & !in_stage1(i) then
      if buffer[i].row = row & !(FAULT = 3 & !for_operand) then
        found := true;
        index := i;
      endif;
    endif;
  end;
  if !found then
    return sram[row];
  endif;
  if buffer[index].filled then
    return buffer[index].data;
  endif;
  assert !for_operand "read-modify-write operand is a sum not yet ready";
  return stage2.result;
end;

function bank_idle(): boolean;
begin
  return !read.valid & !stage2.valid & buffer_count() = 0;
end;

-- Program order: no older request of the unit still has a lane to the row
function order_kept(unit: unit_t; row: row_t): boolean;
begin
  return forall s: slot_t do
           s = 0 | !ring[unit][s].valid | !older(ring[unit][s].tag, ring[unit][0].tag)
           | forall lane: lane_t do
               ring[unit][s].lane[lane].kind = NONE | ring[unit][s].lane[lane].row != row
             end
         end;
end;

-- One clock cycle of the bank

procedure clock();
var
  offered: array [unit_t] of boolean;
  request: array [unit_t] of request_r;
  open: array [unit_t] of boolean;
  hazard: array [unit_t] of array [lane_t] of boolean;
  candidate: array [unit_t] of array [lane_t] of boolean;
  granted: array [unit_t] of array [lane_t] of boolean;
  contends: array [unit_t] of boolean;
  any_eligible: array [unit_t] of boolean;
  full: boolean;
  found: boolean;
  priority_unit: unit_t;
  winner_unit: unit_t;
  winner_lane: lane_t;
  winner_kind: kind_t;
  winner_row: row_t;
  enables: enables_t;
  data: value_t;
  reads: boolean;
  allocates: boolean;
  drains: boolean;
  operand: value_t;
  refused: boolean;
  ended: boolean;
  next_read: read_r;
  next_stage2: stage2_r;
  count: count_t;
begin
  -- Take the offers
  for u: unit_t do
    offered[u] := ring[u][0].valid;
    request[u] := ring[u][0];
  end;

  -- Return the word of the read picked in the previous cycle, start its add
  undefine next_stage2;
  next_stage2.valid := read.valid & read.kind != LOAD;
  if read.valid & tracks_data() then
    assert youngest(read.row, false) = read.expected "read does not return the youngest value";
    if read.kind != LOAD then
      operand := youngest(read.row, true);
      if read.kind = ATOMIC then
        next_stage2.result := add(operand);
      else
        next_stage2.result := merge(operand, read.enables, read.data);
      endif;
    endif;
  endif;

  -- Find eligible lanes, and the candidates among them that do not meet
  -- the hazard
  for u: unit_t do
    open[u] := offered[u]
               & !ordering_blocked(u, request[u].tag)
               & !(reservation.valid & reservation.unit != u);
    any_eligible[u] := false;
    for lane: lane_t do
      hazard[u][lane] := false;
      candidate[u][lane] := false;
      granted[u][lane] := false;
      if open[u] & request[u].lane[lane].kind != NONE then
        hazard[u][lane] := FAULT != 1 & read.valid & read.kind != LOAD
                           & read.row = request[u].lane[lane].row
                           & read_modify_write(request[u], lane);
        candidate[u][lane] := !hazard[u][lane];
        any_eligible[u] := true;
      endif;
    end;
  end;

  -- Pick the priority unit's lowest candidate, else the other unit's
  count := buffer_count();
  full := count = ENTRIES;
  priority_unit := far_first ? FAR : NEAR;
  found := false;
  if !full then
    for k := 0 to 1 do
      for lane: lane_t do
        if !found then
          winner_unit := k = 0 ? priority_unit : 1 - priority_unit;
          if candidate[winner_unit][lane] then
            found := true;
            winner_lane := lane;
          endif;
        endif;
      end;
    end;
  endif;

  -- Grant the lanes that share the winner's access
  reads := false;
  allocates := false;
  enables := 0;
  data := 0;
  undefine next_read;
  next_read.valid := false;
  if found then
    winner_kind := request[winner_unit].lane[winner_lane].kind;
    winner_row := request[winner_unit].lane[winner_lane].row;
    if winner_kind = LOAD then
      for u: unit_t do
        for lane: lane_t do
          granted[u][lane] := candidate[u][lane]
                              & request[u].lane[lane].kind = LOAD
                              & request[u].lane[lane].row = winner_row;
        end;
      end;
      reads := true;
    elsif is_store(winner_kind) then
      for lane: lane_t do
        if candidate[winner_unit][lane] & is_store(request[winner_unit].lane[lane].kind) then
          if request[winner_unit].lane[lane].row = winner_row then
            granted[winner_unit][lane] := true;
            enables := merge(enables, lane_enables(request[winner_unit].lane[lane].kind, lane), 3);
            data := merge(data, lane_enables(request[winner_unit].lane[lane].kind, lane),
                          store_data(winner_unit, lane));
          endif;
        endif;
      end;
      reads := enables != 0 & enables != 3;
      allocates := enables != 0;
    else
      granted[winner_unit][winner_lane] := true;
      reads := true;
      allocates := true;
    endif;

    for u: unit_t do
      for lane: lane_t do
        if granted[u][lane] then
          assert order_kept(u, winner_row) "access overtakes an older request of its unit";
        endif;
      end;
    end;

    -- Serialise the access in the ghost memory
    if reads then
      next_read.valid := true;
      next_read.kind := winner_kind;
      next_read.row := winner_row;
      if tracks_data() then
        next_read.expected := ghost[winner_row];
        if is_store(winner_kind) then
          next_read.enables := enables;
          next_read.data := data;
        endif;
      endif;
    endif;
    if tracks_data() then
      if is_store(winner_kind) then
        ghost[winner_row] := merge(ghost[winner_row], enables, data);
      elsif winner_kind = ATOMIC then
        ghost[winner_row] := add(ghost[winner_row]);
      endif;
    endif;

    cover "load forwarded from stage 2"
      PROFILE != DATA & PROFILE != PAIRS
      | (winner_kind = LOAD & read.valid & read.kind != LOAD & read.row = winner_row);
    cover "full store one cycle after an atomic to its word"
      PROFILE != DATA & PROFILE != PAIRS
      | (winner_kind = FULL_STORE & read.valid & read.kind = ATOMIC & read.row = winner_row);
    cover "two stores of one request merged"
      PROFILE != PAIRS | (granted[winner_unit][0] & granted[winner_unit][1] & is_store(winner_kind));
    cover "one load granted to both units"
      PROFILE != PAIRS | (exists lane: lane_t do granted[NEAR][lane] end
                          & exists lane: lane_t do granted[FAR][lane] end);
  endif;

  -- Drain the oldest filled entry in a cycle without a read
  drains := false;
  if !reads & count > 0 then
    if full then
      assert buffer[0].filled "full write buffer with an unfilled oldest entry";
    endif;
    drains := buffer[0].filled;
  endif;

  -- Reserve for a lane refused by a full buffer, the hazard or the other
  -- unit's winner, or end the reservation
  ended := false;
  for u: unit_t do
    contends[u] := false;
    for lane: lane_t do
      if open[u] & request[u].lane[lane].kind != NONE & !granted[u][lane] then
        contends[u] := contends[u] | hazard[u][lane] | full | (found & winner_unit != u);
        cover "hazard refusal reserves" PROFILE = PAIRS | (hazard[u][lane] & !reservation.valid);
      endif;
    end;
  end;
  if reservation.valid then
    if offered[reservation.unit] & request[reservation.unit].tag = reservation.tag then
      if forall lane: lane_t do
           request[reservation.unit].lane[lane].kind = NONE | granted[reservation.unit][lane]
         end then
        ended := true;
        undefine reservation;
        reservation.valid := false;
      endif;
    endif;
  elsif FAULT != 2 & (contends[NEAR] | contends[FAR]) then
    reservation.valid := true;
    if contends[NEAR] & contends[FAR] then
      reservation.unit := FAULT = 4 ? priority_unit : 1 - last_reserved;
    else
      reservation.unit := contends[NEAR] ? NEAR : FAR;
    endif;
    reservation.tag := request[reservation.unit].tag;
    last_reserved := reservation.unit;
  endif;
  cover "reservation ends" ended;
  cover "both units contend for the reservation" PROFILE = PAIRS | (contends[NEAR] & contends[FAR]);
  cover "full buffer refuses" PROFILE = PAIRS | PROFILE = DATA | (full & (offered[NEAR] | offered[FAR]));

  -- Update the waiting bits, and count the refusals of each watched unit's
  -- oldest request at the bank
  for u: unit_t do
    if offered[u] then
      refused := exists lane: lane_t do request[u].lane[lane].kind != NONE & !granted[u][lane] end;
      waiting[u][request[u].tag] := refused;
      if watched(u) & oldest(u, request[u].tag) then
        if refused then
          assert refusals[u] < REFUSAL_BOUND "oldest request refused too often at the bank";
          refusals[u] := refusals[u] + 1;
        else
          refusals[u] := 0;
        endif;
      endif;
    endif;
  end;

  -- Flip the priority after a cycle in which both units had an eligible
  -- lane, counting lanes that meet the hazard or a full buffer
  if !priority_fixed & any_eligible[NEAR] & any_eligible[FAR] then
    far_first := !far_first;
  endif;

  -- Fill from stage 2, drain the oldest entry, allocate for the winner
  if stage2.valid then
    for i: entry_t do
      if buffer[i].valid & !buffer[i].filled & !in_stage1(i) then
        buffer[i].filled := true;
        if tracks_data() then
          buffer[i].data := stage2.result;
        endif;
      endif;
    end;
  endif;
  if drains then
    if tracks_data() then
      sram[buffer[0].row] := buffer[0].data;
    endif;
    for i := 0 to ENTRIES - 2 do
      buffer[i] := buffer[i + 1];
    end;
    clear_entry(ENTRIES - 1);
  endif;
  assert !(reads & drains) "two SRAM accesses in one cycle";
  if allocates then
    count := buffer_count();
    assert count < ENTRIES "write buffer overflow";
    buffer[count].valid := true;
    buffer[count].filled := !reads;
    buffer[count].row := winner_row;
    if tracks_data() & !reads then
      buffer[count].data := data;
    endif;
  endif;

  read := next_read;
  stage2 := next_stage2;

  -- Remove granted lanes, and bring refused ones round again in 4 cycles
  for u: unit_t do
    if offered[u] then
      for lane: lane_t do
        if granted[u][lane] then
          clear_lane(ring[u][0].lane[lane]);
        endif;
      end;
      if forall lane: lane_t do ring[u][0].lane[lane].kind = NONE end then
        assert !(reservation.valid & reservation.unit = u & reservation.tag = request[u].tag)
          "reservation outlives its request";
        clear_request(u, 0);
      endif;
    endif;
    request[u] := ring[u][0];
    for s := 0 to SLOTS - 2 do
      ring[u][s] := ring[u][s + 1];
    end;
    ring[u][SLOTS - 1] := request[u];
  end;
end;

-- Core reset: the top discards its offers at once, and the partition's own
-- reset follows 12 cycles later

procedure discard_offers();
begin
  for u: unit_t do
    for s: slot_t do
      clear_request(u, s);
    end;
  end;
  for u: unit_t do
    refusals[u] := 0;
  end;
end;

procedure partition_reset();
begin
  assert bank_idle() "partition reset with a write pending";
  for r: row_t do
    assert sram[r] = ghost[r] "partition reset loses an answered access";
  end;
  undefine reservation;
  reservation.valid := false;
  last_reserved := NEAR;
  for u: unit_t do
    for w: tag_t do
      waiting[u][w] := false;
    end;
  end;
  if !priority_fixed then
    far_first := false;
  endif;
  reset_wait := 0;
end;

procedure initialise(mode: 0..2);
begin
  for r: row_t do
    sram[r] := 0;
    ghost[r] := 0;
  end;
  for i: entry_t do
    clear_entry(i);
  end;
  undefine read;
  read.valid := false;
  undefine stage2;
  stage2.valid := false;
  for u: unit_t do
    for w: tag_t do
      waiting[u][w] := false;
    end;
  end;
  undefine reservation;
  reservation.valid := false;
  last_reserved := NEAR;
  priority_fixed := mode != 0;
  far_first := mode = 2;
  discard_offers();
  reset_wait := 0;
  undefine scenario;
  undefine stream;
end;

-- Advance one cycle, with the reset sequence when one is running
procedure cycle();
begin
  cover "core reset with a write pending"
    PROFILE != DATA | (reset_wait = RESET_DELAY & buffer_count() > 0);
  clock();
  if reset_wait > 0 then
    reset_wait := reset_wait - 1;
    if bank_idle() then
      partition_reset();
    else
      assert reset_wait > 0 "partition reset with a write pending";
    endif;
  endif;
end;

-- Start states

ruleset mode: 0..MODES-1; chosen: scenario_t do
  startstate "reset"
  begin
    initialise(mode);
    if PROFILE = STREAMS then
      scenario := chosen;
      for u: unit_t do
        stream[u].wait := 0;
        stream[u].row := 0;
      end;
      if chosen < LOADS_UNDER_STREAM then
        stream[FAR].wait := chosen % SLOTS;
        stream[FAR].row := chosen / SLOTS;
      elsif chosen < ATOMIC_BEHIND then
        stream[NEAR].row := 1;
        stream[FAR].wait := chosen - LOADS_UNDER_STREAM;
      else
        stream[FAR].wait := 1;
      endif;
    endif;
  end;
end;

-- Control: one lane a unit, loads and atomics, two requests a unit in
-- flight, data not tracked

function control_lane(choice: 0..2 * ROWS): lane_r;
var lane: lane_r;
begin
  clear_lane(lane);
  if choice > 0 then
    lane.row := (choice - 1) % ROWS;
    lane.kind := choice <= ROWS ? LOAD : ATOMIC;
  endif;
  return lane;
end;

function none_lane(): lane_r;
var lane: lane_r;
begin
  clear_lane(lane);
  return lane;
end;

ruleset near0: 0..2 * ROWS; far0: 0..2 * ROWS do
  rule "control cycle"
    PROFILE = CONTROL
    & (near0 = 0 | may_issue(NEAR)) & (far0 = 0 | may_issue(FAR))
  ==>
  begin
    if near0 != 0 then
      issue(NEAR, control_lane(near0), none_lane());
    endif;
    if far0 != 0 then
      issue(FAR, control_lane(far0), none_lane());
    endif;
    cycle();
  end;
end;

-- Data: one lane a unit, one request a unit in flight, and core resets.
-- Only near lanes store, and empty stores are left to pairs.

function data_lane(choice: 0..5 * ROWS): lane_r;
var lane: lane_r;
begin
  clear_lane(lane);
  if choice > 0 then
    lane.row := (choice - 1) % ROWS;
    switch (choice - 1) / ROWS
      case 0: lane.kind := LOAD;
      case 1: lane.kind := ATOMIC;
      case 2: lane.kind := FULL_STORE;
      case 3: lane.kind := BYTE_STORE;
      else lane.kind := EMPTY_STORE;
    endswitch;
  endif;
  return lane;
end;

ruleset near0: 0..4 * ROWS; far0: 0..2 * ROWS do
  rule "data cycle"
    PROFILE = DATA
    & (near0 = 0 | may_issue(NEAR)) & (far0 = 0 | may_issue(FAR))
  ==>
  begin
    if near0 != 0 then
      issue(NEAR, data_lane(near0), none_lane());
    endif;
    if far0 != 0 then
      issue(FAR, data_lane(far0), none_lane());
    endif;
    cycle();
  end;
end;

rule "core reset"
  PROFILE = DATA & reset_wait = 0
==>
begin
  discard_offers();
  reset_wait := RESET_DELAY;
end;

-- Pairs: two near lanes against one far lane, all to row 0

function pair_lane(choice: 0..5): lane_r;
begin
  return data_lane(choice = 0 ? 0 : 1 + (choice - 1) * ROWS);
end;

ruleset near0: 0..5; near1: 0..5; far0: 0..4 do
  rule "pairs cycle"
    PROFILE = PAIRS
    & (near0 + near1 = 0 | may_issue(NEAR)) & (far0 = 0 | may_issue(FAR))
    & (near0 != 0 | near1 = 0)
  ==>
  begin
    if near0 != 0 then
      issue(NEAR, pair_lane(near0), pair_lane(near1));
    endif;
    if far0 != 0 then
      issue(FAR, pair_lane(far0), none_lane());
    endif;
    cycle();
  end;
end;

-- Streams: each unit issues its next lane when its wait has run out and
-- its offer slot is free, then waits for the stream's period

function stream_issues(unit: unit_t): boolean;
begin
  return stream[unit].wait = 0 & may_issue(unit);
end;

procedure stream_issue(unit: unit_t; kind: kind_t; next_row: row_t; period: 1..SLOTS);
var lane: lane_r;
begin
  if stream_issues(unit) then
    lane.kind := kind;
    lane.row := stream[unit].row;
    issue(unit, lane, none_lane());
    stream[unit].row := next_row;
    stream[unit].wait := period - 1;
  elsif stream[unit].wait > 0 then
    stream[unit].wait := stream[unit].wait - 1;
  endif;
end;

rule "stream cycle"
  PROFILE = STREAMS
==>
begin
  if scenario < LOADS_UNDER_STREAM then
    stream_issue(NEAR, ATOMIC, (stream[NEAR].row + 1) % ROWS, SLOTS);
    stream_issue(FAR, ATOMIC, (stream[FAR].row + 1) % ROWS, SLOTS);
  elsif scenario < ATOMIC_BEHIND then
    stream_issue(NEAR, ATOMIC, 3 - stream[NEAR].row, 1);
    stream_issue(FAR, LOAD, 0, SLOTS);
  else
    stream_issue(NEAR, ATOMIC, 0, SLOTS);
    stream_issue(FAR, ATOMIC, 0, SLOTS);
  endif;
  cycle();
end;

-- Invariants

invariant "idle bank holds the ghost memory"
  !tracks_data() | !bank_idle() | forall r: row_t do sram[r] = ghost[r] end;

invariant "youngest filled entry holds the ghost value"
  !tracks_data()
  | forall i: entry_t do
      !buffer[i].valid | !buffer[i].filled | buffer[i].data = ghost[buffer[i].row]
      | exists j: entry_t do j > i & buffer[j].valid & buffer[j].row = buffer[i].row end
    end;
