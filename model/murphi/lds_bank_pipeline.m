-- Kowloon-LDS bank pipeline

const
  -- Traffic profile, one verifier run each (the Makefile sets it)
  PROFILE: 0;
  CONTROL: 0;
  DATA: 1;
  PAIRS: 2;
  STREAM: 3;

  LANES: 2;
  ROWS: 2;
  SLOTS: 4;
  DEPTH: 3;
  INFLIGHT: 2;
  TAGS: 4;
  REFUSAL_BOUND: 4;
  RESET_DELAY: 12;

  -- Proposed rule: a reservation that ends passes to the oldest waiting
  -- request of the other unit (false keeps the rules as written)
  HANDOVER: true;

  -- Set BROKEN to one of these to see a check fail
  --   1  no reservation
  --   2  reads take the SRAM word and ignore the write buffer
  --   3  no hazard rule
  BROKEN: 0;

  NEAR: 0;
  FAR: 1;

  -- Lane codes: 0 is no lane, else 1 + kind * ROWS + row
  KINDS: 5;
  LANE_CODES: 11;
  LOAD_KIND: 0;
  ATOMIC_KIND: 1;
  FULL_KIND: 2;
  PARTIAL_KIND: 3;
  EMPTY_KIND: 4;

  -- Choices of each profile
  UNIT_INFLIGHT: PROFILE = CONTROL ? INFLIGHT : 1;
  MODES: PROFILE = CONTROL ? 2 : (PROFILE = STREAM ? 3 : 1);
  CONTROL_CODES: PROFILE = CONTROL ? 5 : 1;
  DATA_CODES: PROFILE = DATA ? LANE_CODES : 1;
  PAIR_CODES: PROFILE = PAIRS ? 25 : 1;
  PAIR_FAR_CODES: PROFILE = PAIRS ? 5 : 1;
  STREAM_OFFSETS: PROFILE = STREAM ? SLOTS : 1;
  STREAM_SHIFTS: PROFILE = STREAM ? ROWS : 1;

type
  unit_t: 0..1;
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  value_t: 0..3;
  enables_t: 0..3;
  code_t: 0..LANE_CODES-1;
  refusals_t: 0..REFUSAL_BOUND;
  op_t: enum { LOAD, STORE, ATOMIC };

  request_r: record
    valid: boolean;
    tag: tag_t;
    lane: array [lane_t] of code_t;
  end;

  entry_r: record
    valid: boolean;
    filled: boolean;
    stage: 1..2;
    row: row_t;
    data: value_t;
  end;

  read_r: record
    valid: boolean;
    op: op_t;
    row: row_t;
    enables: enables_t;
    data: value_t;
    expected: value_t;
  end;

  stage2_r: record
    valid: boolean;
    row: row_t;
    result: value_t;
  end;

var
  priority_fixed: boolean;
  stream_offset: slot_t;
  stream_phase: slot_t;
  stream_row: array [unit_t] of row_t;

  sram: array [row_t] of value_t;
  ghost: array [row_t] of value_t;
  wbuf: array [entry_t] of entry_r;
  read: read_r;
  stage2: stage2_r;
  previous_rmw: record valid: boolean; row: row_t; end;
  priority_far: boolean;
  reservation: record valid: boolean; unit: unit_t; tag: tag_t; end;
  waiting: array [unit_t] of array [tag_t] of boolean;

  ring: array [unit_t] of array [slot_t] of request_r;
  issue_ok: array [unit_t] of boolean;
  fresh: array [unit_t] of boolean;
  watch: record valid: boolean; unit: unit_t; tag: tag_t; refusals: refusals_t; end;
  reset_wait: 0..RESET_DELAY;

-- Words of two 1-bit bytes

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

function tracks_data(): boolean;
begin
  return PROFILE != CONTROL;
end;

function add(old: value_t): value_t;
begin
  return (old + 1) % 4;
end;

function store_data(unit: unit_t; lane: lane_t): value_t;
begin
  if unit = NEAR then
    return lane = 0 ? 1 : 2;
  else
    return lane = 0 ? 3 : 0;
  endif;
end;

-- Lane codes

function kind(code: code_t): 0..KINDS-1;
begin
  return (code - 1) / ROWS;
end;

function code_row(code: code_t): row_t;
begin
  return (code - 1) % ROWS;
end;

function code_op(code: code_t): op_t;
begin
  if kind(code) = LOAD_KIND then
    return LOAD;
  elsif kind(code) = ATOMIC_KIND then
    return ATOMIC;
  else
    return STORE;
  endif;
end;

function code_enables(code: code_t; lane: lane_t): enables_t;
begin
  if kind(code) = FULL_KIND then
    return 3;
  elsif kind(code) = PARTIAL_KIND then
    return lane = 0 ? 1 : 2;
  else
    return 0;
  endif;
end;

-- Tags, kept relative to the next tag: the newest request has tag TAGS-1

function older(w: tag_t; t: tag_t): boolean;
var distance: 0..TAGS-1;
begin
  distance := (t + TAGS - w) % TAGS;
  return distance >= 1 & distance <= INFLIGHT - 1;
end;

function ordering_blocked(unit: unit_t; t: tag_t): boolean;
begin
  return exists w: tag_t do waiting[unit][w] & older(w, t) end;
end;

procedure update_issue_ok();
begin
  for u: unit_t do
    issue_ok[u] := !ring[u][0].valid
                   & forall s: slot_t do
                       !ring[u][s].valid | ring[u][s].tag >= TAGS - UNIT_INFLIGHT + 1
                     end;
  end;
end;

procedure shift_tags(unit: unit_t);
begin
  assert !waiting[unit][0] "waiting bit of a retired tag";
  for w := 0 to TAGS - 2 do
    waiting[unit][w] := waiting[unit][w + 1];
  end;
  waiting[unit][TAGS - 1] := false;
  for s: slot_t do
    if ring[unit][s].valid then
      ring[unit][s].tag := ring[unit][s].tag - 1;
    endif;
  end;
  if reservation.valid & reservation.unit = unit then
    reservation.tag := reservation.tag - 1;
  endif;
  if watch.valid & watch.unit = unit then
    watch.tag := watch.tag - 1;
  endif;
end;

procedure issue(unit: unit_t; code0: code_t; code1: code_t);
begin
  shift_tags(unit);
  ring[unit][0].valid := true;
  ring[unit][0].tag := TAGS - 1;
  ring[unit][0].lane[0] := code0;
  ring[unit][0].lane[1] := code1;
  fresh[unit] := true;
end;

procedure clear_slot(unit: unit_t; s: slot_t);
begin
  undefine ring[unit][s];
  ring[unit][s].valid := false;
end;

procedure rotate(unit: unit_t);
var first: request_r;
begin
  first := ring[unit][0];
  for s := 0 to SLOTS - 2 do
    ring[unit][s] := ring[unit][s + 1];
  end;
  ring[unit][SLOTS - 1] := first;
end;

-- Write buffer

function buffer_count(): count_t;
var count: count_t;
begin
  count := 0;
  for i: entry_t do
    if wbuf[i].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

procedure clear_entry(i: entry_t);
begin
  undefine wbuf[i];
  wbuf[i].valid := false;
end;

-- Youngest value of a row as seen by the read picked in the previous cycle.
-- The read's own entry is still in stage 1 and is skipped.

function forwarded(row: row_t): value_t;
var found: boolean; index: entry_t;
begin
  found := false;
  if BROKEN != 2 then
    for i: entry_t do
      if wbuf[i].valid then
        if wbuf[i].row = row & (wbuf[i].filled | wbuf[i].stage = 2) then
          found := true;
          index := i;
        endif;
      endif;
    end;
  endif;
  if !found then
    return sram[row];
  endif;
  if wbuf[index].filled then
    return wbuf[index].data;
  endif;
  return stage2.result;
end;

function bank_idle(): boolean;
begin
  return !read.valid & !stage2.valid & buffer_count() = 0;
end;

-- Program order: no older request of the unit still has a lane to this row

function order_kept(unit: unit_t; row: row_t): boolean;
begin
  return forall s: slot_t do
           s = 0 | !ring[unit][s].valid | !older(ring[unit][s].tag, ring[unit][0].tag)
           | forall lane: lane_t do
               ring[unit][s].lane[lane] = 0 | code_row(ring[unit][s].lane[lane]) != row
             end
         end;
end;

-- One clock cycle of the bank

procedure clock();
var
  code: array [unit_t] of array [lane_t] of code_t;
  offered: array [unit_t] of boolean;
  admissible: array [unit_t] of array [lane_t] of boolean;
  hazard: array [unit_t] of array [lane_t] of boolean;
  eligible: array [unit_t] of array [lane_t] of boolean;
  granted: array [unit_t] of array [lane_t] of boolean;
  any_eligible: array [unit_t] of boolean;
  candidate: array [unit_t] of boolean;
  enables: enables_t;
  data: value_t;
  full: boolean;
  found: boolean;
  winner_unit: unit_t;
  winner_lane: lane_t;
  winner_op: op_t;
  winner_row: row_t;
  priority_unit: unit_t;
  reads: boolean;
  allocates: boolean;
  drains: boolean;
  value: value_t;
  refused: boolean;
  next_read: read_r;
  next_stage2: stage2_r;
  count: count_t;
  seen_store_after_atomic: boolean;
  seen_stage2_forward: boolean;
  seen_reservation_end: boolean;
  seen_hazard_reserve: boolean;
  seen_full_reserve: boolean;
  seen_other_reserve: boolean;
  seen_own_loss: boolean;
  seen_tie: boolean;
  seen_reset_store: boolean;
  ended: boolean;
  open: boolean;
  handover_unit: unit_t;
  seen_handover: boolean;
begin
  ended := false;
  seen_handover := false;
  seen_store_after_atomic := false;
  seen_stage2_forward := false;
  seen_reservation_end := false;
  seen_hazard_reserve := false;
  seen_full_reserve := false;
  seen_other_reserve := false;
  seen_own_loss := false;
  seen_tie := false;
  seen_reset_store := reset_wait = RESET_DELAY & buffer_count() > 0;

  -- Offered lanes
  for u: unit_t do
    offered[u] := ring[u][0].valid;
    for lane: lane_t do
      code[u][lane] := 0;
      if offered[u] then
        code[u][lane] := ring[u][0].lane[lane];
      endif;
    end;
  end;

  -- Return register and stage 1 of the read picked in the previous cycle
  undefine next_stage2;
  next_stage2.valid := false;
  if read.valid & read.op != LOAD then
    next_stage2.valid := true;
  endif;
  if read.valid & tracks_data() then
    value := forwarded(read.row);
    assert value = read.expected "read does not return the youngest value";
    if read.op != LOAD then
      next_stage2.row := read.row;
      if read.op = ATOMIC then
        next_stage2.result := add(value);
      else
        next_stage2.result := merge(value, read.enables, read.data);
      endif;
    endif;
  endif;

  -- Eligibility
  for u: unit_t do
    any_eligible[u] := false;
    open := false;
    if offered[u] then
      open := !ordering_blocked(u, ring[u][0].tag) & !(reservation.valid & reservation.unit != u);
    endif;
    for lane: lane_t do
      admissible[u][lane] := false;
      hazard[u][lane] := false;
      granted[u][lane] := false;
      if code[u][lane] != 0 then
        admissible[u][lane] := open;
        if BROKEN != 3 & previous_rmw.valid then
          if previous_rmw.row = code_row(code[u][lane]) then
            if code_op(code[u][lane]) = ATOMIC then
              hazard[u][lane] := true;
            elsif code_op(code[u][lane]) = STORE then
              enables := 0;
              for other: lane_t do
                if code[u][other] != 0 then
                  if code_op(code[u][other]) = STORE
                     & code_row(code[u][other]) = code_row(code[u][lane]) then
                    enables := merge(enables, code_enables(code[u][other], other), 3);
                  endif;
                endif;
              end;
              hazard[u][lane] := enables != 3;
            endif;
          endif;
        endif;
      endif;
      eligible[u][lane] := admissible[u][lane] & !hazard[u][lane];
      if eligible[u][lane] then
        any_eligible[u] := true;
      endif;
    end;
  end;

  -- Pick: priority unit first, lowest lane next
  count := buffer_count();
  full := count = DEPTH;
  priority_unit := priority_far ? FAR : NEAR;
  found := false;
  if !full then
    for k := 0 to 1 do
      for lane: lane_t do
        if !found then
          winner_unit := k = 0 ? priority_unit : 1 - priority_unit;
          if eligible[winner_unit][lane] then
            found := true;
            winner_lane := lane;
          endif;
        endif;
      end;
    end;
  endif;

  -- Grants
  reads := false;
  allocates := false;
  enables := 0;
  data := 0;
  undefine next_read;
  next_read.valid := false;
  if found then
    winner_op := code_op(code[winner_unit][winner_lane]);
    winner_row := code_row(code[winner_unit][winner_lane]);
    if winner_op = LOAD then
      for u: unit_t do
        for lane: lane_t do
          if eligible[u][lane] then
            granted[u][lane] := code_op(code[u][lane]) = LOAD & code_row(code[u][lane]) = winner_row;
          endif;
        end;
      end;
      reads := true;
    elsif winner_op = STORE then
      for lane: lane_t do
        if eligible[winner_unit][lane] then
          if code_op(code[winner_unit][lane]) = STORE & code_row(code[winner_unit][lane]) = winner_row then
            granted[winner_unit][lane] := true;
            enables := merge(enables, code_enables(code[winner_unit][lane], lane), 3);
            data := merge(data, code_enables(code[winner_unit][lane], lane), store_data(winner_unit, lane));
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

    -- Serialise against the ghost memory
    if reads then
      next_read.valid := true;
      next_read.op := winner_op;
      if tracks_data() then
        next_read.row := winner_row;
        next_read.expected := ghost[winner_row];
        if winner_op = STORE then
          next_read.enables := enables;
          next_read.data := data;
        endif;
      endif;
    endif;
    if tracks_data() then
      if winner_op = STORE then
        ghost[winner_row] := merge(ghost[winner_row], enables, data);
      elsif winner_op = ATOMIC then
        ghost[winner_row] := add(ghost[winner_row]);
      endif;
    endif;

    if read.valid & tracks_data() then
      if read.row = winner_row then
        seen_store_after_atomic := winner_op = STORE & enables = 3 & read.op = ATOMIC;
        seen_stage2_forward := winner_op = LOAD & read.op != LOAD;
      endif;
    endif;
  endif;

  -- Drain in a cycle without a read
  drains := false;
  if !reads & count > 0 then
    if full then
      assert wbuf[0].filled "full write buffer with an unfilled oldest entry";
    endif;
    drains := wbuf[0].filled;
  endif;

  -- Priority
  if !priority_fixed & any_eligible[NEAR] & any_eligible[FAR] then
    priority_far := !priority_far;
  endif;

  -- Reservation
  if reservation.valid then
    if offered[reservation.unit] then
      if ring[reservation.unit][0].tag = reservation.tag
         & forall lane: lane_t do code[reservation.unit][lane] = 0 | granted[reservation.unit][lane] end then
        seen_reservation_end := true;
        ended := true;
        handover_unit := 1 - reservation.unit;
        undefine reservation;
        reservation.valid := false;
      endif;
    endif;
  else
    for u: unit_t do
      candidate[u] := false;
      for lane: lane_t do
        if admissible[u][lane] & !granted[u][lane] then
          if hazard[u][lane] then
            seen_hazard_reserve := true;
            candidate[u] := true;
          elsif full then
            seen_full_reserve := true;
            candidate[u] := true;
          elsif winner_unit != u then
            seen_other_reserve := true;
            candidate[u] := true;
          else
            seen_own_loss := true;
          endif;
        endif;
      end;
    end;
    if BROKEN != 1 & (candidate[NEAR] | candidate[FAR]) then
      reservation.valid := true;
      if candidate[NEAR] & candidate[FAR] then
        seen_tie := true;
        reservation.unit := priority_unit;
      else
        reservation.unit := candidate[NEAR] ? NEAR : FAR;
      endif;
      reservation.tag := ring[reservation.unit][0].tag;
    endif;
  endif;

  -- Waiting bits and the watched request
  for u: unit_t do
    if offered[u] then
      refused := exists lane: lane_t do code[u][lane] != 0 & !granted[u][lane] end;
      waiting[u][ring[u][0].tag] := refused;
      if watch.valid then
        if watch.unit = u & watch.tag = ring[u][0].tag then
          if refused then
            assert watch.refusals < REFUSAL_BOUND "lane refused too often";
            watch.refusals := watch.refusals + 1;
          else
            undefine watch;
            watch.valid := false;
          endif;
        endif;
      endif;
    endif;
  end;

  -- Hand the ended reservation to the oldest waiting request of the other unit
  if HANDOVER & ended then
    for w: tag_t do
      if waiting[handover_unit][w]
         & !exists v: tag_t do waiting[handover_unit][v] & older(v, w) end then
        seen_handover := true;
        reservation.valid := true;
        reservation.unit := handover_unit;
        reservation.tag := w;
      endif;
    end;
  endif;

  -- Write buffer: stage 2 fills, the oldest entry drains, the winner allocates
  if stage2.valid then
    for i: entry_t do
      if wbuf[i].valid then
        if !wbuf[i].filled then
          if wbuf[i].stage = 2 then
            wbuf[i].filled := true;
            undefine wbuf[i].stage;
            if tracks_data() then
              wbuf[i].data := stage2.result;
            endif;
          endif;
        endif;
      endif;
    end;
  endif;
  if drains then
    if tracks_data() then
      sram[wbuf[0].row] := wbuf[0].data;
    endif;
    for i := 0 to DEPTH - 2 do
      wbuf[i] := wbuf[i + 1];
    end;
    clear_entry(DEPTH - 1);
  endif;
  for i: entry_t do
    if wbuf[i].valid then
      if !wbuf[i].filled then
        assert wbuf[i].stage = 1 "stage 2 left its entry unfilled";
        wbuf[i].stage := 2;
      endif;
    endif;
  end;
  if allocates then
    count := buffer_count();
    assert count < DEPTH "write buffer overflow";
    wbuf[count].valid := true;
    wbuf[count].filled := !reads;
    if reads then
      wbuf[count].stage := 1;
    endif;
    if tracks_data() then
      wbuf[count].row := winner_row;
      if !reads then
        wbuf[count].data := data;
      endif;
    endif;
  endif;
  assert !(reads & drains) "two SRAM accesses in one cycle";

  read := next_read;
  stage2 := next_stage2;
  undefine previous_rmw;
  previous_rmw.valid := false;
  if found & (winner_op = ATOMIC | (winner_op = STORE & enables != 3)) then
    previous_rmw.valid := true;
    previous_rmw.row := winner_row;
  endif;

  -- Offer ring: granted lanes leave, refused lanes come back in 4 cycles
  for u: unit_t do
    if offered[u] then
      for lane: lane_t do
        if granted[u][lane] then
          ring[u][0].lane[lane] := 0;
        endif;
      end;
      if ring[u][0].lane[0] = 0 & ring[u][0].lane[1] = 0 then
        assert !(reservation.valid & reservation.unit = u & reservation.tag = ring[u][0].tag)
          "reservation outlives its request";
        clear_slot(u, 0);
        fresh[u] := false;
      endif;
    endif;
    rotate(u);
  end;

  -- Cases each profile must reach
  cover "full store one cycle after an atomic to its word"
    PROFILE = CONTROL | PROFILE = STREAM | seen_store_after_atomic;
  cover "load forwarded from stage 2"
    PROFILE = CONTROL | PROFILE = STREAM | seen_stage2_forward;
  cover "reservation ends" seen_reservation_end;
  cover "hazard refusal reserves" seen_hazard_reserve;
  cover "full buffer refusal reserves" PROFILE = STREAM | seen_full_reserve;
  cover "loss to the other unit reserves" seen_other_reserve;
  cover "loss to its own unit reserves nothing" PROFILE != PAIRS | seen_own_loss;
  cover "both units refused in one cycle" PROFILE = STREAM | seen_tie;
  cover "reservation handed to the other unit" !HANDOVER | PROFILE = STREAM | seen_handover;
  cover "core reset with a write pending" PROFILE != DATA | seen_reset_store;
end;

-- Partition reset: everything but the SRAM returns to idle

procedure discard_offers();
begin
  for u: unit_t do
    for s: slot_t do
      clear_slot(u, s);
    end;
    fresh[u] := false;
  end;
  undefine watch;
  watch.valid := false;
end;

procedure partition_reset();
begin
  assert bank_idle() "partition reset with a write pending";
  for r: row_t do
    assert sram[r] = ghost[r] "partition reset loses an access";
  end;
  undefine previous_rmw;
  previous_rmw.valid := false;
  undefine reservation;
  reservation.valid := false;
  for u: unit_t do
    for w: tag_t do
      waiting[u][w] := false;
    end;
  end;
  if !priority_fixed then
    priority_far := false;
  endif;
end;

procedure initialise(mode: 0..2);
begin
  priority_fixed := mode != 0;
  priority_far := mode = 2;
  undefine stream_offset;
  undefine stream_phase;
  undefine stream_row;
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
  undefine previous_rmw;
  previous_rmw.valid := false;
  undefine reservation;
  reservation.valid := false;
  for u: unit_t do
    for w: tag_t do
      waiting[u][w] := false;
    end;
  end;
  discard_offers();
  reset_wait := 0;
  update_issue_ok();
end;

-- One cycle of free traffic, with the core reset sequence

function issue_open(): boolean;
begin
  return reset_wait = 0 | reset_wait = RESET_DELAY;
end;

procedure traffic_cycle(near0: code_t; near1: code_t; far0: code_t);
begin
  fresh[NEAR] := false;
  fresh[FAR] := false;
  if near0 + near1 != 0 then
    issue(NEAR, near0, near1);
  endif;
  if far0 != 0 then
    issue(FAR, far0, 0);
  endif;
  clock();
  if reset_wait = RESET_DELAY then
    discard_offers();
  endif;
  if reset_wait > 0 then
    reset_wait := reset_wait - 1;
    assert reset_wait > 1 | bank_idle() "partition reset with a write pending";
    if bank_idle() then
      partition_reset();
      reset_wait := 0;
    endif;
  endif;
  update_issue_ok();
end;

-- Lane code of a pair choice: kind 0 is no lane, then load, atomic, full
-- store and partial store, all to row 0

function pair_lane(choice: 0..4): code_t;
begin
  return choice = 0 ? 0 : 1 + (choice - 1) * ROWS;
end;

-- Start states: priority mode (alternate, fixed near, fixed far)

ruleset mode: 0..MODES-1; offset: 0..STREAM_OFFSETS-1; shift: 0..STREAM_SHIFTS-1 do
  startstate
  begin
    initialise(mode);
    if PROFILE = STREAM then
      stream_offset := offset;
      stream_phase := 0;
      stream_row[NEAR] := 0;
      stream_row[FAR] := shift;
    endif;
  end;
end;

-- Control: single lanes of loads and atomics, two requests per unit, data
-- not tracked

ruleset near0: 0..CONTROL_CODES-1; far0: 0..CONTROL_CODES-1 do
  rule "control cycle"
    PROFILE = CONTROL
    & (near0 = 0 | issue_ok[NEAR]) & (far0 = 0 | issue_ok[FAR])
  ==>
  begin
    traffic_cycle(near0, 0, far0);
  end;
end;

-- Data: single lanes of every kind, one request per unit, core resets

ruleset near0: 0..DATA_CODES-1; far0: 0..DATA_CODES-1 do
  rule "data cycle"
    PROFILE = DATA
    & (near0 = 0 | (issue_open() & issue_ok[NEAR]))
    & (far0 = 0 | (issue_open() & issue_ok[FAR]))
  ==>
  begin
    traffic_cycle(near0, 0, far0);
  end;
end;

rule "core reset"
  PROFILE = DATA & reset_wait = 0
==>
begin
  reset_wait := RESET_DELAY;
end;

-- Pairs: two near lanes against one far lane, all to one word

ruleset pair: 0..PAIR_CODES-1; far0: 0..PAIR_FAR_CODES-1 do
  rule "pairs cycle"
    PROFILE = PAIRS
    & (pair = 0 | issue_ok[NEAR]) & (far0 = 0 | issue_ok[FAR])
  ==>
  begin
    traffic_cycle(pair_lane(pair % 5), pair_lane(pair / 5), pair_lane(far0));
  end;
end;

-- Atomic streams: one atomic per unit every 4 cycles at a fixed phase

rule "stream cycle"
  PROFILE = STREAM
==>
begin
  fresh[NEAR] := false;
  fresh[FAR] := false;
  if stream_phase = 0 & !ring[NEAR][0].valid then
    issue(NEAR, 1 + ATOMIC_KIND * ROWS + stream_row[NEAR], 0);
    stream_row[NEAR] := (stream_row[NEAR] + 1) % ROWS;
  endif;
  if stream_phase = stream_offset & !ring[FAR][0].valid then
    issue(FAR, 1 + ATOMIC_KIND * ROWS + stream_row[FAR], 0);
    stream_row[FAR] := (stream_row[FAR] + 1) % ROWS;
  endif;
  clock();
  stream_phase := (stream_phase + 1) % SLOTS;
end;

-- Watch the refusals of one request, chosen at its first refusal

ruleset u: unit_t do
  rule "watch"
    !watch.valid & fresh[u]
  ==>
  begin
    watch.valid := true;
    watch.unit := u;
    watch.tag := ring[u][SLOTS - 1].tag;
    watch.refusals := 1;
    fresh[u] := false;
  end;
end;

-- Invariants

invariant "idle bank holds the ghost memory"
  !tracks_data() | !bank_idle() | forall r: row_t do sram[r] = ghost[r] end;

invariant "youngest filled entry holds the ghost value"
  !tracks_data()
  | forall i: entry_t do
      !wbuf[i].valid | !wbuf[i].filled | wbuf[i].data = ghost[wbuf[i].row]
      | exists j: entry_t do j > i & wbuf[j].valid & wbuf[j].row = wbuf[i].row end
    end;
