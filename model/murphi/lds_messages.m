-- Kowloon-LDS messages between the units, the top and the banks

const
  -- Planted fault of this run, set by the Makefile
  --   1  tags only as many as reorder buffer entries
  --   2  one more register stage on the grant path
  --   3  far ready ignores the requests still in the link
  --   4  new requests go ahead of the losers
  FAULT: 0;

  NEAR: 0;
  FAR: 1;
  LANES: 2;
  BANKS: 2;
  WORDS: 2;
  ENTRIES: 2;
  TAGS: FAULT = 1 ? ENTRIES : 2 * ENTRIES;
  QUEUE: 2;
  STAGES: 4;
  GRANT_DELAY: FAULT = 2 ? 2 : 1;

  -- Cycles within which every request is answered once traffic stops
  DRAIN_CYCLES: 16;

type
  unit_t: 0..1;
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  stage_t: 0..STAGES-1;
  -- Read data is a token of the word read, and 0 for a store or an empty lane
  value_t: 0..WORDS;
  kind_t: enum { NONE, LOAD, ATOMIC, STORE };
  mask_t: array [lane_t] of boolean;
  data_t: array [lane_t] of value_t;

  lane_r: record
    kind: kind_t;
    word: word_t;
  end;

  request_r: record
    valid: boolean;
    lane: array [lane_t] of lane_r;
  end;

  -- Offer, grant and data messages name the request by its tag
  offer_r: record
    valid: boolean;
    tag: tag_t;
    mask: mask_t;
  end;

  grant_r: record
    valid: boolean;
    tag: tag_t;
    mask: mask_t;
    data: data_t;
  end;

  response_r: record
    valid: boolean;
    data: data_t;
    expected: data_t;
  end;

  entry_r: record
    valid: boolean;
    tag: tag_t;
    lane: array [lane_t] of lane_r;
    done: mask_t;
    data: data_t;
    executed: mask_t;
  end;

var
  -- Port sections of the top
  queue: array [unit_t] of array [0..QUEUE-1] of request_r;
  in_flight: array [unit_t] of 0..ENTRIES;
  ready: array [unit_t] of boolean;
  far_ready_before: boolean;
  offers: array [unit_t] of array [stage_t] of offer_r;
  top_grant: array [unit_t] of array [1..GRANT_DELAY] of grant_r;
  merge: array [unit_t] of grant_r;
  reorder: array [unit_t] of array [entry_t] of entry_r;
  next_tag: array [unit_t] of tag_t;
  oldest_tag: array [unit_t] of tag_t;
  response: array [unit_t] of response_r;

  -- Banks
  bank_grant: array [bank_t] of array [unit_t] of grant_r;
  bank_return: array [bank_t] of array [unit_t] of grant_r;
  waiting: array [bank_t] of array [unit_t] of array [tag_t] of boolean;
  far_first: array [bank_t] of boolean;

  -- Checker state
  outstanding: array [unit_t] of 0..ENTRIES;

-- Helpers

function owner(word: word_t): bank_t;
begin
  return word % BANKS;
end;

function entry_of(tag: tag_t): entry_t;
begin
  return tag % ENTRIES;
end;

-- The near unit sends one lane and keeps two requests in flight, which is
-- where order counts, and the far unit sends two lanes and keeps one
function limit(unit: unit_t): 1..ENTRIES;
begin
  return unit = NEAR ? ENTRIES : 1;
end;

function older(w: tag_t; t: tag_t): boolean;
var distance: 0..TAGS-1;
begin
  distance := (t + TAGS - w) % TAGS;
  return distance >= 1 & distance <= ENTRIES - 1;
end;

function queue_count(unit: unit_t): 0..QUEUE;
begin
  return (queue[unit][0].valid ? 1 : 0) + (queue[unit][1].valid ? 1 : 0);
end;

procedure clear_offer(var offer: offer_r);
begin
  undefine offer;
  offer.valid := false;
end;

procedure clear_grant(var grant: grant_r);
begin
  undefine grant;
  grant.valid := false;
end;

function system_idle(): boolean;
begin
  return forall u: unit_t do outstanding[u] = 0 & !response[u].valid end;
end;

-- Bank pick: one access a bank and cycle, from the partition input register

procedure pick(b: bank_t; refuse: boolean);
var
  offer: array [unit_t] of offer_r;
  here: array [unit_t] of mask_t;
  eligible: array [unit_t] of mask_t;
  granted: array [unit_t] of mask_t;
  any_eligible: array [unit_t] of boolean;
  lane: lane_r;
  found: boolean;
  winner_unit: unit_t;
  winner_lane: lane_t;
  winner: lane_r;
  first: unit_t;
  entry: entry_t;
begin
  for u: unit_t do
    offer[u] := offers[u][1];
    any_eligible[u] := false;
    for l: lane_t do
      here[u][l] := false;
      eligible[u][l] := false;
      granted[u][l] := false;
      if offer[u].valid & offer[u].mask[l] then
        lane := reorder[u][entry_of(offer[u].tag)].lane[l];
        assert reorder[u][entry_of(offer[u].tag)].valid & lane.kind != NONE
          "offer of a lane that is not in flight";
        here[u][l] := owner(lane.word) = b;
        eligible[u][l] := here[u][l]
                          & !exists w: tag_t do waiting[b][u][w] & older(w, offer[u].tag) end;
        any_eligible[u] := any_eligible[u] | eligible[u][l];
      endif;
    end;
  end;

  cover "lane held back by an older request of its unit"
    exists u: unit_t do exists l: lane_t do here[u][l] & !eligible[u][l] end end;

  -- Take the priority unit's lowest eligible lane, unless the bank's
  -- pipeline refuses every lane in this cycle
  found := false;
  first := far_first[b] ? FAR : NEAR;
  if !refuse then
    for k := 0 to 1 do
      for l: lane_t do
        if !found then
          winner_unit := k = 0 ? first : 1 - first;
          if eligible[winner_unit][l] then
            found := true;
            winner_lane := l;
          endif;
        endif;
      end;
    end;
  endif;

  -- Grant the lanes that share the winner's access
  if found then
    winner := reorder[winner_unit][entry_of(offer[winner_unit].tag)].lane[winner_lane];
    for u: unit_t do
      for l: lane_t do
        if eligible[u][l] then
          lane := reorder[u][entry_of(offer[u].tag)].lane[l];
          if winner.kind = LOAD then
            granted[u][l] := lane.kind = LOAD & lane.word = winner.word;
          elsif winner.kind = STORE then
            granted[u][l] := u = winner_unit & lane.kind = STORE & lane.word = winner.word;
          else
            granted[u][l] := u = winner_unit & l = winner_lane;
          endif;
        endif;
      end;
    end;
  endif;

  cover "one load read for both units"
    exists l: lane_t do granted[NEAR][l] end & exists l: lane_t do granted[FAR][l] end;

  -- Return each granted lane's word and record that it took effect
  for u: unit_t do
    clear_grant(bank_grant[b][u]);
    if offer[u].valid then
      bank_grant[b][u].valid := true;
      bank_grant[b][u].tag := offer[u].tag;
      entry := entry_of(offer[u].tag);
      for l: lane_t do
        bank_grant[b][u].mask[l] := granted[u][l];
        bank_grant[b][u].data[l] := 0;
        if granted[u][l] then
          lane := reorder[u][entry].lane[l];
          assert !reorder[u][entry].executed[l] "lane takes effect twice";
          assert forall e: entry_t do
                   !reorder[u][e].valid | !older(reorder[u][e].tag, offer[u].tag)
                   | forall m: lane_t do
                       reorder[u][e].executed[m] | reorder[u][e].lane[m].kind = NONE
                       | reorder[u][e].lane[m].word != lane.word
                     end
                 end
            "access overtakes an older request of its unit";
          reorder[u][entry].executed[l] := true;
          if lane.kind != STORE then
            bank_grant[b][u].data[l] := 1 + lane.word;
          endif;
        endif;
      end;
    endif;
  end;

  -- Update waiting bits and the priority
  for u: unit_t do
    if offer[u].valid then
      waiting[b][u][offer[u].tag] := exists l: lane_t do here[u][l] & !granted[u][l] end;
    endif;
  end;
  if any_eligible[NEAR] & any_eligible[FAR] then
    far_first[b] := !far_first[b];
  endif;
end;

-- Reorder buffer: take returned data, answer the oldest complete request

procedure take_data(u: unit_t);
var entry: entry_t;
begin
  if merge[u].valid then
    entry := entry_of(merge[u].tag);
    assert reorder[u][entry].valid & reorder[u][entry].tag = merge[u].tag
      "data for a request that is not in flight";
    for l: lane_t do
      if merge[u].mask[l] then
        assert !reorder[u][entry].done[l] "second grant for one lane";
        reorder[u][entry].done[l] := true;
        reorder[u][entry].data[l] := merge[u].data[l];
      endif;
    end;
  endif;
end;

procedure answer(u: unit_t);
var entry: entry_t;
begin
  undefine response[u];
  response[u].valid := false;
  entry := entry_of(oldest_tag[u]);
  if reorder[u][entry].valid & forall l: lane_t do reorder[u][entry].done[l] end then
    response[u].valid := true;
    response[u].data := reorder[u][entry].data;
    for l: lane_t do
      response[u].expected[l] := 0;
      if reorder[u][entry].lane[l].kind = LOAD | reorder[u][entry].lane[l].kind = ATOMIC then
        response[u].expected[l] := 1 + reorder[u][entry].lane[l].word;
      endif;
    end;
    assert forall l: lane_t do
             reorder[u][entry].executed[l] | reorder[u][entry].lane[l].kind = NONE
           end
      "answer before every lane took effect";
    undefine reorder[u][entry];
    reorder[u][entry].valid := false;
    oldest_tag[u] := (oldest_tag[u] + 1) % TAGS;
    in_flight[u] := in_flight[u] - 1;
  endif;
end;

-- Retry select: the losers of the offer made 4 cycles earlier go first,
-- else the next request from the queue is taken and offered whole

procedure select_offer(u: unit_t);
var
  returning: offer_r;
  grant: grant_r;
  losers: mask_t;
  any_loser: boolean;
  entry: entry_t;
begin
  returning := offers[u][STAGES - 1];
  grant := top_grant[u][GRANT_DELAY];
  any_loser := false;
  if returning.valid then
    assert grant.valid & grant.tag = returning.tag
      "no grant for the offer that is due again";
    for l: lane_t do
      assert !(grant.mask[l] & !returning.mask[l]) "grant of a lane that was not offered";
      losers[l] := returning.mask[l] & !grant.mask[l];
      any_loser := any_loser | losers[l];
    end;
  else
    assert !grant.valid "grant without an offer";
  endif;

  for s := STAGES - 1 to 1 by -1 do
    offers[u][s] := offers[u][s - 1];
  end;
  clear_offer(offers[u][0]);

  cover "losers go ahead of a waiting request" any_loser & queue[u][0].valid;
  cover "part of a request offered again"
    any_loser & exists l: lane_t do returning.mask[l] & !losers[l] end;
  if any_loser & !(FAULT = 4 & queue[u][0].valid) then
    offers[u][0].valid := true;
    offers[u][0].tag := returning.tag;
    offers[u][0].mask := losers;
  elsif queue[u][0].valid then
    entry := entry_of(next_tag[u]);
    assert !reorder[u][entry].valid "reorder buffer entry still in use";
    reorder[u][entry].valid := true;
    reorder[u][entry].tag := next_tag[u];
    reorder[u][entry].lane := queue[u][0].lane;
    offers[u][0].valid := true;
    offers[u][0].tag := next_tag[u];
    for l: lane_t do
      reorder[u][entry].executed[l] := false;
      offers[u][0].mask[l] := queue[u][0].lane[l].kind != NONE;

      -- Answer a lane without valid with zero, and a store once granted
      reorder[u][entry].done[l] := queue[u][0].lane[l].kind = NONE;
      reorder[u][entry].data[l] := 0;
    end;
    next_tag[u] := (next_tag[u] + 1) % TAGS;
    queue[u][0] := queue[u][1];
    undefine queue[u][1];
    queue[u][1].valid := false;
  endif;
end;

-- Tags are renamed after every allocation so that the next tag is always 0.
-- The model then holds one state for every run of tags.

function renamed(tag: tag_t): tag_t;
begin
  return (tag + TAGS - 1) % TAGS;
end;

procedure rename_grant(var grant: grant_r);
begin
  if grant.valid then
    grant.tag := renamed(grant.tag);
  endif;
end;

procedure rename_tags(u: unit_t);
var
  entries: array [entry_t] of entry_r;
  bits: array [tag_t] of boolean;
begin
  for s: stage_t do
    if offers[u][s].valid then
      offers[u][s].tag := renamed(offers[u][s].tag);
    endif;
  end;
  for d: 1..GRANT_DELAY do
    rename_grant(top_grant[u][d]);
  end;
  rename_grant(merge[u]);
  for b: bank_t do
    rename_grant(bank_grant[b][u]);
    rename_grant(bank_return[b][u]);
    bits := waiting[b][u];
    for w: tag_t do
      waiting[b][u][renamed(w)] := bits[w];
    end;
  end;
  entries := reorder[u];
  for e: entry_t do
    reorder[u][(e + ENTRIES - 1) % ENTRIES] := entries[e];
    if entries[e].valid then
      reorder[u][(e + ENTRIES - 1) % ENTRIES].tag := renamed(entries[e].tag);
    endif;
  end;
  oldest_tag[u] := renamed(oldest_tag[u]);
  next_tag[u] := renamed(next_tag[u]);
end;

-- One clock cycle of the whole block. Every register is read before it is
-- written, so the steps below run in this order.

procedure clock(near_request: request_r; far_request: request_r; refuse: 0..BANKS);
var
  next_grant: array [unit_t] of grant_r;
  next_merge: array [unit_t] of grant_r;
  link_pending: 0..1;
begin
  -- Units take their responses
  for u: unit_t do
    if response[u].valid then
      assert outstanding[u] > 0 "response without a request";
      assert response[u].data = response[u].expected "response carries the wrong data";
      outstanding[u] := outstanding[u] - 1;
    endif;
  end;

  -- Take the merge register into the reorder buffer and answer
  for u: unit_t do
    take_data(u);
    answer(u);
  end;

  -- Merge the banks' grant and return registers for the top
  for u: unit_t do
    clear_grant(next_grant[u]);
    clear_grant(next_merge[u]);
    for b: bank_t do
      if bank_grant[b][u].valid then
        next_grant[u].valid := true;
        next_grant[u].tag := bank_grant[b][u].tag;
      endif;
    end;
    if next_grant[u].valid then
      for l: lane_t do
        next_grant[u].mask[l] := false;
        for b: bank_t do
          if bank_grant[b][u].valid & bank_grant[b][u].mask[l] then
            assert !next_grant[u].mask[l] "two banks grant one lane";
            next_grant[u].mask[l] := true;
          endif;
        end;
      end;
    endif;
    for b: bank_t do
      if bank_return[b][u].valid & exists l: lane_t do bank_return[b][u].mask[l] end then
        if !next_merge[u].valid then
          next_merge[u] := bank_return[b][u];
        else
          cover "one request returns data from both banks" true;
          for l: lane_t do
            if bank_return[b][u].mask[l] then
              next_merge[u].mask[l] := true;
              next_merge[u].data[l] := bank_return[b][u].data[l];
            endif;
          end;
        endif;
      endif;
    end;
  end;

  -- Banks register their read data and pick from their input registers
  for b: bank_t do
    for u: unit_t do
      bank_return[b][u] := bank_grant[b][u];
    end;
    pick(b, refuse = b + 1);
  end;

  -- Select each unit's next offer, then load the grant and merge registers
  for u: unit_t do
    select_offer(u);
    if GRANT_DELAY = 2 then
      top_grant[u][GRANT_DELAY] := top_grant[u][1];
    endif;
    top_grant[u][1] := next_grant[u];
    merge[u] := next_merge[u];
    if next_tag[u] != 0 then
      rename_tags(u);
    endif;
  end;

  -- Take new requests. A near request needs ready, and a far one may
  -- arrive whenever ready was high two edges earlier.
  for u: unit_t do
    if (u = NEAR ? near_request.valid : far_request.valid) then
      assert queue_count(u) < QUEUE & in_flight[u] < limit(u) "request arrives with no room";
      queue[u][queue_count(u)] := (u = NEAR ? near_request : far_request);
      in_flight[u] := in_flight[u] + 1;
      outstanding[u] := outstanding[u] + 1;
    endif;
  end;

  -- Raise ready only if the request that a ready now allows still fits,
  -- after the far one that the previous ready allowed
  ready[NEAR] := queue_count(NEAR) < QUEUE & in_flight[NEAR] < limit(NEAR);
  link_pending := (FAULT != 3 & ready[FAR]) ? 1 : 0;
  far_ready_before := ready[FAR];
  ready[FAR] := queue_count(FAR) + link_pending < QUEUE
                & in_flight[FAR] + link_pending < limit(FAR);
  cover "far ready held low for a request still in the link"
    link_pending = 1 & !ready[FAR] & in_flight[FAR] < limit(FAR);
end;

-- Start state

startstate "reset"
begin
  for u: unit_t do
    for k: 0..QUEUE-1 do
      undefine queue[u][k];
      queue[u][k].valid := false;
    end;
    in_flight[u] := 0;
    ready[u] := false;
    for s: stage_t do
      clear_offer(offers[u][s]);
    end;
    for d: 1..GRANT_DELAY do
      clear_grant(top_grant[u][d]);
    end;
    clear_grant(merge[u]);
    for e: entry_t do
      undefine reorder[u][e];
      reorder[u][e].valid := false;
    end;
    next_tag[u] := 0;
    oldest_tag[u] := 0;
    undefine response[u];
    response[u].valid := false;
    outstanding[u] := 0;
    for b: bank_t do
      clear_grant(bank_grant[b][u]);
      clear_grant(bank_return[b][u]);
      for w: tag_t do
        waiting[b][u][w] := false;
      end;
    end;
  end;
  far_ready_before := false;
  for b: bank_t do
    far_first[b] := false;
  end;
end;

-- Traffic: choice 0 is no lane, then load, atomic and store to each word

function lane_choice(choice: 0..3 * WORDS): lane_r;
var lane: lane_r;
begin
  undefine lane;
  lane.kind := NONE;
  if choice > 0 then
    lane.word := (choice - 1) % WORDS;
    switch (choice - 1) / WORDS
      case 0: lane.kind := LOAD;
      case 1: lane.kind := ATOMIC;
      else lane.kind := STORE;
    endswitch;
  endif;
  return lane;
end;

function request_of(choice0: 0..3 * WORDS; choice1: 0..3 * WORDS): request_r;
var request: request_r;
begin
  undefine request;
  request.valid := choice0 + choice1 != 0;
  if request.valid then
    request.lane[0] := lane_choice(choice0);
    request.lane[1] := lane_choice(choice1);
  endif;
  return request;
end;

-- Near requests have one lane of any kind. A far request has a load or an
-- atomic in lane 0, and in lane 1 nothing, a load to the other bank or an
-- atomic that meets lane 0 at bank 0. Bank 0's pipeline may refuse every
-- lane in a cycle, as a full write buffer, a hazard or a reservation does.

function second_lane(choice: 0..2): 0..3 * WORDS;
begin
  return choice = 0 ? 0 : (choice = 1 ? 2 : 3);
end;

ruleset near0: 0..3 * WORDS; far0: 0..2 * WORDS; far1: 0..2; refuse: 0..1 do
  rule "cycle"
    (near0 = 0 | ready[NEAR]) & (far0 + far1 = 0 | far_ready_before)
  ==>
  begin
    clock(request_of(near0, 0), request_of(far0, second_lane(far1)), refuse);
  end;
end;

-- Checks on every state

invariant "every lane waiting for its grant is in the offer loop once"
  forall u: unit_t do
    forall e: entry_t do
      !reorder[u][e].valid
      | forall l: lane_t do
          reorder[u][e].lane[l].kind = NONE | reorder[u][e].executed[l]
          | exists s: stage_t do
              offers[u][s].valid & offers[u][s].tag = reorder[u][e].tag & offers[u][s].mask[l]
              & forall r: stage_t do
                  r = s | !offers[u][r].valid | offers[u][r].tag != reorder[u][e].tag
                  | !offers[u][r].mask[l]
                end
            end
        end
    end
  end;

-- Deadlock: stop all traffic and every refusal that the banks' pipelines
-- can add, and every request in flight must be answered. The idle state
-- that this rule reaches is reachable anyway, so it adds no states.

rule "stop traffic and drain"
  !system_idle()
==>
var none: request_r;
begin
  undefine none;
  none.valid := false;
  for cycle := 1 to DRAIN_CYCLES do
    clock(none, none, 0);
  end;
  assert system_idle() "requests left unanswered after traffic stops";
end;
