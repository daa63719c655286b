// Kowloon-LDS reference model

package lds_ref_pkg;

  localparam int WORDS = 16384;
  localparam int LANES = 8;
  localparam int SLOTS = 16;
  localparam int PARTITIONS = 8;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_ADD = 2'd2;
  localparam logic [1:0] OP_FADD = 2'd3;

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;

  // One request as it crosses the unit port
  typedef struct packed {
    logic [7:0] lane_valid;
    logic [127:0] addr;
    logic [255:0] data;
    logic [31:0] be;
    logic [15:0] op;
  } request_t;

  // Memory, indexed by {row, bank}
  logic [31:0] memory [WORDS];
  logic [3:0] known [WORDS];
  logic swizzle;

  // Barrier slots
  int slot_expected [SLOTS];
  int slot_arrived [SLOTS];

  // Registers
  logic [2:0] lds_control;
  logic [7:0] partition_mask;
  logic bist_busy;
  logic bist_done;
  logic bist_fail;
  logic [7:0] partition_fail;

  // Address decode

  function automatic int word_of(logic [15:0] address);
    return int'(address[15:2]);
  endfunction

  function automatic int bank_of_word(int word, logic swizzle_on);
    logic [13:0] w;
    w = word[13:0];
    return swizzle_on ? int'(w[4:0] ^ w[9:5]) : int'(w[4:0]);
  endfunction

  function automatic int row_of_word(int word);
    logic [13:0] w;
    w = word[13:0];
    return int'(w[13:5]);
  endfunction

  function automatic int index_of(logic [15:0] address);
    int word;
    word = word_of(address);
    return row_of_word(word) * 32 + bank_of_word(word, swizzle);
  endfunction

  function automatic int partition_of_index(int index);
    return (index % 32) / 4;
  endfunction

  // Give the byte address of a bank and row under a swizzle setting
  function automatic logic [15:0] address_of(int bank, int row, logic swizzle_on);
    logic [4:0] b;
    logic [8:0] r;
    logic [13:0] w;
    b = bank[4:0];
    r = row[8:0];
    w = {r, swizzle_on ? (b ^ r[4:0]) : b};
    return {w, 2'b00};
  endfunction

  // Arithmetic

  function automatic logic [31:0] int_add(logic [31:0] a, logic [31:0] b);
    return a + b;
  endfunction

  // The sum is formed exactly on a grid of the smaller operand's unit in
  // the last place, then rounded once, so no guard or sticky logic is needed.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic a_nan;
    logic b_nan;
    logic a_inf;
    logic b_inf;
    logic a_zero;
    logic b_zero;
    logic [31:0] larger;
    logic [31:0] smaller;
    int exp_larger;
    int exp_smaller;
    int shift;
    int msb;
    int exponent;
    logic sign;
    logic [279:0] larger_value;
    logic [279:0] smaller_value;
    logic [279:0] sum;
    logic [279:0] one;
    logic [279:0] keep;
    logic [279:0] rest;
    logic [279:0] half;

    a_nan = (a[30:23] == 8'hff) && (a[22:0] != 0);
    b_nan = (b[30:23] == 8'hff) && (b[22:0] != 0);
    a_inf = (a[30:23] == 8'hff) && (a[22:0] == 0);
    b_inf = (b[30:23] == 8'hff) && (b[22:0] == 0);
    a_zero = (a[30:23] == 8'h00);
    b_zero = (b[30:23] == 8'h00);

    // Special operands
    if (a_nan || b_nan)
      return CANONICAL_NAN;
    if (a_inf && b_inf)
      return (a[31] == b[31]) ? a : CANONICAL_NAN;
    if (a_inf)
      return a;
    if (b_inf)
      return b;

    // Flushed subnormals and zeros
    if (a_zero && b_zero)
      return {a[31] & b[31], 31'b0};
    if (a_zero)
      return b;
    if (b_zero)
      return a;

    // Order by exponent
    if (a[30:23] >= b[30:23]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    exp_larger = int'(larger[30:23]);
    exp_smaller = int'(smaller[30:23]);

    // Add exactly
    larger_value = '0;
    larger_value[23:0] = {1'b1, larger[22:0]};
    larger_value = larger_value << (exp_larger - exp_smaller);
    smaller_value = '0;
    smaller_value[23:0] = {1'b1, smaller[22:0]};
    if (larger[31] == smaller[31]) begin
      sum = larger_value + smaller_value;
      sign = larger[31];
    end else if (larger_value >= smaller_value) begin
      sum = larger_value - smaller_value;
      sign = larger[31];
    end else begin
      sum = smaller_value - larger_value;
      sign = smaller[31];
    end
    if (sum == 0)
      return 32'h0000_0000;

    // Normalise and round to nearest even
    msb = 0;
    for (int i = 279; i >= 0; i--) begin
      if (sum[i]) begin
        msb = i;
        break;
      end
    end
    exponent = msb + exp_smaller - 23;
    if (msb > 23) begin
      shift = msb - 23;
      one = 1;
      keep = sum >> shift;
      rest = sum & ((one << shift) - one);
      half = one << (shift - 1);
      if (rest > half || (rest == half && keep[0]))
        keep = keep + one;
      if (keep[24]) begin
        keep = keep >> 1;
        exponent = exponent + 1;
      end
    end else begin
      keep = sum << (23 - msb);
    end

    // Overflow and underflow
    if (exponent >= 255)
      return {sign, 8'hff, 23'b0};
    if (exponent <= 0)
      return {sign, 31'b0};
    return {sign, exponent[7:0], keep[22:0]};
  endfunction

  // Merge store bytes into a word
  function automatic logic [31:0] merge_bytes(logic [31:0] old_word, logic [31:0] data, logic [3:0] enables);
    logic [31:0] result;
    result = old_word;
    for (int i = 0; i < 4; i++) begin
      if (enables[i])
        result[8*i +: 8] = data[8*i +: 8];
    end
    return result;
  endfunction

  // Memory state

  function automatic void memory_forget_all();
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
      known[i] = 4'b0000;
    end
  endfunction

  function automatic void memory_forget_partition(int partition);
    for (int i = 0; i < WORDS; i++) begin
      if (partition_of_index(i) == partition)
        known[i] = 4'b0000;
    end
  endfunction

  function automatic void memory_set(int index, logic [31:0] value);
    memory[index] = value;
    known[index] = 4'b1111;
  endfunction

  // Forget every word that a request may have written
  function automatic void forget_request(request_t request);
    for (int lane = 0; lane < LANES; lane++) begin
      if (request.lane_valid[lane] && request.op[2*lane +: 2] != OP_LOAD)
        known[index_of(request.addr[16*lane +: 16])] = 4'b0000;
    end
  endfunction

  // One access in a serial order of the accesses of one request to one
  // word. All loads form one access and all stores one merged access.
  typedef struct {
    int kind;
    int lane;
  } access_t;

  function automatic int factorial(int n);
    int result;
    result = 1;
    for (int i = 2; i <= n; i++)
      result = result * i;
    return result;
  endfunction

  // Check one request's response against memory and apply its effect.
  // Where lanes of the request meet on one word, every serial order of
  // their accesses is tried, and the response must match one of them.
  function automatic bit check_request(request_t request, logic [255:0] response, output string message);
    bit lane_done [LANES];
    bit ok;
    message = "";
    ok = 1;

    // Lanes without valid return zero
    for (int lane = 0; lane < LANES; lane++) begin
      lane_done[lane] = 0;
      if (!request.lane_valid[lane]) begin
        lane_done[lane] = 1;
        if (response[32*lane +: 32] != 32'h0) begin
          ok = 0;
          message = {message, $sformatf(" lane %0d invalid: expected 0 got %08x;", lane, response[32*lane +: 32])};
        end
      end
    end

    // Each word of the request
    for (int first = 0; first < LANES; first++) begin
      int index;
      int lanes [$];
      logic [31:0] store_data;
      logic [3:0] store_enables;
      bit has_load;
      bit has_store;
      int atomic_lanes [$];
      int access_count;
      int orders;
      logic [31:0] old_word;
      logic [3:0] old_known;
      int match_count;
      logic [31:0] final_word;
      bit final_unique;

      if (lane_done[first])
        continue;
      index = index_of(request.addr[16*first +: 16]);
      for (int lane = first; lane < LANES; lane++) begin
        if (!lane_done[lane] && index_of(request.addr[16*lane +: 16]) == index) begin
          lanes.push_back(lane);
          lane_done[lane] = 1;
        end
      end

      // Sort the lanes into accesses
      has_load = 0;
      has_store = 0;
      store_data = '0;
      store_enables = '0;
      foreach (lanes[k]) begin
        int lane;
        logic [1:0] op;
        lane = lanes[k];
        op = request.op[2*lane +: 2];
        if (op == OP_LOAD) begin
          has_load = 1;
        end else if (op == OP_STORE) begin
          has_store = 1;
          for (int i = 0; i < 4; i++) begin
            if (request.be[4*lane + i]) begin
              store_data[8*i +: 8] = request.data[32*lane + 8*i +: 8];
              store_enables[i] = 1;
            end
          end
        end else begin
          atomic_lanes.push_back(lane);
        end
      end
      access_count = int'(has_load) + int'(has_store) + atomic_lanes.size();
      old_word = memory[index];
      old_known = known[index];

      // Stores return zero
      foreach (lanes[k]) begin
        int lane;
        lane = lanes[k];
        if (request.op[2*lane +: 2] == OP_STORE && response[32*lane +: 32] != 32'h0) begin
          ok = 0;
          message = {message, $sformatf(" lane %0d store: expected 0 got %08x;", lane, response[32*lane +: 32])};
        end
      end

      // A word not fully known: check what can be checked
      if (old_known != 4'b1111) begin
        if (atomic_lanes.size() == 0 && !has_store) begin
          foreach (lanes[k]) begin
            int lane;
            logic [31:0] mask;
            lane = lanes[k];
            for (int i = 0; i < 4; i++)
              mask[8*i +: 8] = {8{old_known[i]}};
            if ((response[32*lane +: 32] & mask) != (old_word & mask)) begin
              ok = 0;
              message = {message, $sformatf(" lane %0d load %04x: expected %08x (bytes %b) got %08x;", lane,
                                            request.addr[16*lane +: 16], old_word, old_known, response[32*lane +: 32])};
            end
          end
        end else if (atomic_lanes.size() == 0 && !has_load) begin
          memory[index] = merge_bytes(old_word, store_data, store_enables);
          known[index] = old_known | store_enables;
        end else begin
          known[index] = 4'b0000;
        end
        continue;
      end

      // Try every serial order of the accesses
      orders = factorial(access_count);
      match_count = 0;
      final_word = '0;
      final_unique = 1;
      for (int order = 0; order < orders; order++) begin
        access_t pool [$];
        access_t serial [$];
        int code;
        logic [31:0] word;
        logic [31:0] returned [LANES];
        bit match;

        if (has_load)
          pool.push_back('{kind: 0, lane: -1});
        if (has_store)
          pool.push_back('{kind: 1, lane: -1});
        foreach (atomic_lanes[k])
          pool.push_back('{kind: 2, lane: atomic_lanes[k]});

        // Decode the order number into a permutation
        code = order;
        for (int remaining = access_count; remaining > 0; remaining--) begin
          int pick;
          pick = code % remaining;
          code = code / remaining;
          serial.push_back(pool[pick]);
          pool.delete(pick);
        end

        // Run the accesses
        word = old_word;
        foreach (serial[k]) begin
          if (serial[k].kind == 0) begin
            foreach (lanes[m]) begin
              if (request.op[2*lanes[m] +: 2] == OP_LOAD)
                returned[lanes[m]] = word;
            end
          end else if (serial[k].kind == 1) begin
            word = merge_bytes(word, store_data, store_enables);
          end else begin
            int lane;
            lane = serial[k].lane;
            returned[lane] = word;
            if (request.op[2*lane +: 2] == OP_ADD)
              word = int_add(word, request.data[32*lane +: 32]);
            else
              word = fp32_add(word, request.data[32*lane +: 32]);
          end
        end

        // Compare with the response
        match = 1;
        foreach (lanes[m]) begin
          if (request.op[2*lanes[m] +: 2] != OP_STORE && returned[lanes[m]] != response[32*lanes[m] +: 32])
            match = 0;
        end
        if (match) begin
          if (match_count > 0 && word != final_word)
            final_unique = 0;
          final_word = word;
          match_count++;
        end
      end

      if (match_count == 0) begin
        ok = 0;
        if (access_count == 1) begin
          foreach (lanes[m]) begin
            int lane;
            lane = lanes[m];
            if (request.op[2*lane +: 2] != OP_STORE && response[32*lane +: 32] != old_word)
              message = {message, $sformatf(" lane %0d op %0d addr %04x: expected %08x got %08x;", lane,
                                            request.op[2*lane +: 2], request.addr[16*lane +: 16], old_word,
                                            response[32*lane +: 32])};
          end
        end else begin
          message = {message, $sformatf(" lanes on word %04x (before %08x): no serial order of %0d accesses matches;",
                                        request.addr[16*first +: 16], old_word, access_count)};
          foreach (lanes[m])
            message = {message, $sformatf(" lane %0d op %0d data %08x got %08x;", lanes[m],
                                          request.op[2*lanes[m] +: 2], request.data[32*lanes[m] +: 32],
                                          response[32*lanes[m] +: 32])};
        end
        known[index] = 4'b0000;
      end else if (!final_unique) begin
        known[index] = 4'b0000;
      end else begin
        memory[index] = final_word;
      end
    end
    return ok;
  endfunction

  // Barrier slots

  function automatic void barrier_reset();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_expected[slot] = 0;
      slot_arrived[slot] = 0;
    end
  endfunction

  // Count one arrival; returns 1 when the slot releases
  function automatic bit barrier_arrive(int slot, int count, output string message);
    message = "";
    if (slot_arrived[slot] == 0)
      slot_expected[slot] = count;
    else if (slot_expected[slot] != count)
      message = $sformatf("slot %0d: arrival with count %0d, slot expects %0d", slot, count, slot_expected[slot]);
    slot_arrived[slot]++;
    if (slot_arrived[slot] == slot_expected[slot]) begin
      slot_arrived[slot] = 0;
      slot_expected[slot] = 0;
      return 1;
    end
    return 0;
  endfunction

  // Registers

  function automatic void registers_reset();
    lds_control = '0;
    partition_mask = 8'hff;
    bist_busy = 0;
    bist_done = 0;
    bist_fail = 0;
    partition_fail = '0;
    swizzle = 0;
  endfunction

  function automatic void register_write(logic [3:0] address, logic [31:0] data);
    case (address)
      4'h0: begin
        lds_control = data[2:0];
        swizzle = data[0];
      end
      4'h1: begin
        partition_mask = data[7:0];
        if (data[8]) begin
          bist_busy = 1;
          bist_done = 0;
          bist_fail = 0;
          partition_fail = '0;
        end
      end
      default: ;
    endcase
  endfunction

  // A passing BIST run ends and its partitions lose their contents
  function automatic void bist_finish(logic [7:0] enabled);
    bist_busy = 0;
    bist_done = 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (enabled[p])
        memory_forget_partition(p);
    end
  endfunction

  function automatic logic [31:0] register_read(logic [3:0] address, logic near_idle, logic far_idle);
    case (address)
      4'h0: return {29'b0, lds_control};
      4'h1: return {24'b0, partition_mask};
      4'h2: return {16'b0, partition_fail, 5'b0, bist_fail, bist_done, bist_busy};
      4'h3: return {30'b0, far_idle, near_idle};
      default: return 32'h0;
    endcase
  endfunction

  // Core reset: registers to reset values, slots idle, memory kept
  function automatic void core_reset();
    registers_reset();
    barrier_reset();
  endfunction

endpackage
