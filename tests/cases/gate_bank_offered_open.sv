// LDS bank, offered in every cycle for its clock gates

module lds_bank (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              test_scan_enable,

  // Lanes from the partition input register
  input  logic [15:0]       lane_here,
  input  logic [8:0]        lane_row [16],
  input  logic [31:0]       lane_data [16],
  input  logic [3:0]        lane_byte_select [16],
  input  logic [3:0]        lane_merged_enable [16],
  input  logic [15:0]       lane_reads,
  input  logic [15:0]       lane_rmw,
  input  logic [15:0]       lane_atomic,
  input  logic [15:0]       lane_float,
  input  logic [15:0]       lane_full_store,
  input  logic [15:0]       lane_group [16],
  input  logic [1:0]        unit_offered,
  input  logic [3:0]        unit_tag [2],
  input  logic              priority_fixed,
  input  logic              priority_far,

  // Offer on its way into the input register
  input  logic [8:0]        offer_row [16],
  input  logic [15:0]       offer_older [2],

  // Shared atomic unit arbitration
  output logic              rmw_request,
  input  logic              rmw_allowed,

  // Pick result and returned word
  output logic [15:0]       grant,
  output logic [31:0]       read_word,
  output logic [31:0]       operand_word,
  output logic              empty_next,

  // Atomic unit
  output logic              atomic_start,
  output logic              atomic_float,
  output logic [31:0]       atomic_operand,
  input  logic [31:0]       atomic_result,

  // Memory BIST
  input  logic              bist_active,
  input  logic              bist_write,
  input  logic [7:0]        bist_address,
  input  logic              bist_data,
  output logic [63:0]       sram_read_data
);

  localparam int ENTRIES = 3;

  // Ordering, reservation and priority state
  logic [15:0]              waiting [2];
  logic [1:0]               ordering_blocked;
  logic                     reserved;
  logic                     reserved_far;
  logic [3:0]               reserved_tag;
  logic                     far_first;

  // Write buffer
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_filled;
  logic [8:0]               entry_row [ENTRIES];
  logic [31:0]              entry_data [ENTRIES];
  logic [ENTRIES-1:0]       entry_older [ENTRIES];

  // Read-modify-write pipeline
  logic [15:0]              hazard_row;
  logic [15:0]              lane_hazard;
  logic                     stage1_valid;
  logic                     stage1_merge;
  logic [ENTRIES-1:0]       stage1_slot;
  logic [3:0]               stage1_enable;
  logic                     stage2_valid;
  logic                     stage2_merge;
  logic [ENTRIES-1:0]       stage2_slot;
  logic [31:0]              stage2_word;
  logic [31:0]              stage2_result;

  // Read source of the returned word
  logic [1:0]               source_sram;
  logic [ENTRIES-1:0]       source_entry;
  logic                     source_stage2;

  // Find eligible lanes and candidates. Ordering and the hazard are registered one cycle ahead.
  logic [1:0]               unit_blocked;
  logic [15:0]              eligible;
  logic [15:0]              candidate;
  logic                     buffer_full;

  assign buffer_full = &entry_valid;
  assign lane_hazard = hazard_row & lane_rmw;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      unit_blocked[u] = ordering_blocked[u] | (reserved & (reserved_far != (u == 1)));
    end
    for (int i = 0; i < 16; i++) begin
      eligible[i]  = lane_here[i] & ~unit_blocked[i / 8];
      candidate[i] = eligible[i] & ~lane_hazard[i] & ~(lane_atomic[i] & ~rmw_allowed) & ~buffer_full;
    end
  end

  // Ask for a shared atomic unit with any atomic that can win
  assign rmw_request = ~buffer_full & (|(eligible & lane_atomic & ~lane_hazard));

  // Pick the first candidate of each unit, then the unit
  function automatic logic [7:0] first_one(input logic [7:0] request);
    logic [7:0] result;
    logic       seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      result[i] = request[i] & ~seen;
      seen      = seen | request[i];
    end
    return result;
  endfunction

  logic [7:0]  first [2];
  logic [1:0]  any_candidate;
  logic        take_far;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      first[u]         = first_one(candidate[8*u +: 8]);
      any_candidate[u] = |candidate[8*u +: 8];
    end
    take_far = any_candidate[1] & (far_first | ~any_candidate[0]);
  end

  // Select each unit's first lane fields, then the winning unit's, so that the unit choice comes last
  logic [8:0]  unit_row [2];
  logic [15:0] unit_group [2];
  logic [3:0]  unit_enable [2];
  logic [31:0] unit_merged [2];
  logic [1:0]  unit_reads;
  logic [1:0]  unit_rmw;
  logic [1:0]  unit_atomic;
  logic [1:0]  unit_float;
  logic [1:0]  unit_full_store;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      unit_row[u]        = '0;
      unit_group[u]      = '0;
      unit_enable[u]     = '0;
      for (int i = 0; i < 8; i++) begin
        unit_row[u]    = unit_row[u]    | ({9{first[u][i]}}  & lane_row[8*u + i]);
        unit_group[u]  = unit_group[u]  | ({16{first[u][i]}} & lane_group[8*u + i]);
        unit_enable[u] = unit_enable[u] | ({4{first[u][i]}}  & lane_merged_enable[8*u + i]);
      end
      unit_reads[u]      = |(first[u] & lane_reads[8*u +: 8]);
      unit_rmw[u]        = |(first[u] & lane_rmw[8*u +: 8]);
      unit_atomic[u]     = |(first[u] & lane_atomic[8*u +: 8]);
      unit_float[u]      = |(first[u] & lane_float[8*u +: 8]);
      unit_full_store[u] = |(first[u] & lane_full_store[8*u +: 8]);
    end
  end

  // Merge store bytes and atomic operands of each unit's group here; a group never spans the units,
  // and one row holds a group's word only at this bank
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      unit_merged[u] = '0;
      for (int i = 0; i < 8; i++) begin
        for (int b = 0; b < 4; b++) begin
          unit_merged[u][8*b +: 8] = unit_merged[u][8*b +: 8]
                                   | ({8{unit_group[u][8*u + i] & lane_here[8*u + i] & lane_byte_select[8*u + i][b]}}
                                      & lane_data[8*u + i][8*b +: 8]);
        end
      end
    end
  end

  logic [8:0]  winner_row;
  logic [3:0]  winner_merged_enable;
  logic [31:0] merged_data;
  logic        winner_reads;
  logic        winner_rmw;
  logic        winner_atomic;
  logic        winner_float;
  logic        winner_full_store;

  always_comb begin
    winner_row           = take_far ? unit_row[1]        : unit_row[0];
    winner_merged_enable = take_far ? unit_enable[1]     : unit_enable[0];
    merged_data          = take_far ? unit_merged[1]     : unit_merged[0];
    winner_reads         = take_far ? unit_reads[1]      : unit_reads[0];
    winner_rmw           = take_far ? unit_rmw[1]        : unit_rmw[0];
    winner_atomic        = take_far ? unit_atomic[1]     : unit_atomic[0];
    winner_float         = take_far ? unit_float[1]      : unit_float[0];
    winner_full_store    = take_far ? unit_full_store[1] : unit_full_store[0];
    grant                = (take_far ? unit_group[1] : unit_group[0]) & eligible;
  end

  // Find the youngest write buffer entry of each unit's row, then of the winner's
  logic [ENTRIES-1:0] unit_match [2];
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] entry_youngest;
  logic [ENTRIES-1:0] entry_oldest;
  logic [ENTRIES-1:0] free_slot;
  logic               from_stage2;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        unit_match[u][k] = entry_valid[k] & (entry_row[k] == unit_row[u]);
      end
    end
    entry_match = take_far ? unit_match[1] : unit_match[0];
    for (int k = 0; k < ENTRIES; k++) begin
      entry_youngest[k] = entry_match[k];
      entry_oldest[k]   = entry_valid[k];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != k) begin
          entry_youngest[k] = entry_youngest[k] & ~(entry_match[j] & entry_older[k][j]);
          entry_oldest[k]   = entry_oldest[k] & ~(entry_valid[j] & entry_older[j][k]);
        end
      end
    end
    free_slot[0] = ~entry_valid[0];
    free_slot[1] = ~entry_valid[1] & entry_valid[0];
    free_slot[2] = ~entry_valid[2] & entry_valid[1] & entry_valid[0];
    from_stage2  = stage1_valid & (|(entry_youngest & stage1_slot));
  end

  // Drain the oldest filled entry in a cycle without a read
  logic        drain;
  logic [8:0]  drain_row;
  logic [31:0] drain_data;
  logic        allocate;

  always_comb begin
    drain_row  = '0;
    drain_data = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      drain_row  = drain_row  | ({9{entry_oldest[k]}}  & entry_row[k]);
      drain_data = drain_data | ({32{entry_oldest[k]}} & entry_data[k]);
    end
    drain    = ~winner_reads & (|(entry_oldest & entry_filled));
    allocate = winner_rmw | winner_full_store;
  end

  // Update entry state
  logic [ENTRIES-1:0] entry_fill;
  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_valid_next;

  always_comb begin
    entry_fill       = stage2_valid ? stage2_slot : '0;
    entry_allocate   = allocate ? free_slot : '0;
    entry_valid_next = (entry_valid & ~(drain ? entry_oldest : '0)) | entry_allocate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= '0;
      entry_filled <= '0;
      for (int k = 0; k < ENTRIES; k++) begin
        entry_older[k] <= '0;
      end
    end else begin
      entry_valid <= entry_valid_next;
      for (int k = 0; k < ENTRIES; k++) begin
        if (entry_allocate[k]) begin
          entry_filled[k] <= winner_full_store;
          for (int j = 0; j < ENTRIES; j++) begin
            entry_older[j][k] <= (j != k);
            entry_older[k][j] <= 1'b0;
          end
        end else if (entry_fill[k]) begin
          entry_filled[k] <= 1'b1;
        end
      end
    end
  end

  // Write entry rows and data through their own clock gates
  logic bank_offered;

  assign bank_offered = 1'b1;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic entry_clock;

    lds_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_fill[k] | (free_slot[k] & bank_offered)),
      .test_enable (test_scan_enable),
      .gated_clk   (entry_clock)
    );

    logic [8:0]  row;
    logic [31:0] data;

    always_ff @(posedge entry_clock) begin
      if (entry_fill[k]) begin
        data <= stage2_result;
      end else begin
        data <= merged_data;
        row  <= winner_row;
      end
    end

    assign entry_row[k]  = row;
    assign entry_data[k] = data;
  end

  // Track the read-modify-write pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_merge <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_merge <= 1'b0;
    end else begin
      stage1_valid <= winner_rmw;
      stage1_merge <= winner_rmw & ~winner_atomic;
      stage2_valid <= stage1_valid;
      stage2_merge <= stage1_merge;
    end
  end

  always_ff @(posedge clk) begin
    stage2_slot <= stage1_slot;
  end

  assign empty_next = ~(|entry_valid_next) & ~winner_rmw & ~stage1_valid;

  // Register the atomic unit's operation
  logic operand_clock;

  lds_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (bank_offered),
    .test_enable (test_scan_enable),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    stage1_slot    <= free_slot;
    atomic_float   <= winner_float;
    atomic_operand <= merged_data;
    stage1_enable  <= winner_merged_enable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      atomic_start <= 1'b0;
    end else begin
      atomic_start <= winner_atomic;
    end
  end

  // Mark the lanes offered to the row of this cycle's read-modify-write; next cycle those that are
  // read-modify-writes meet the hazard
  always_ff @(posedge clk) begin
    if (rst) begin
      hazard_row <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        hazard_row[i] <= winner_rmw & (offer_row[i] == winner_row);
      end
    end
  end

  // Register the source of the returned word
  always_ff @(posedge clk) begin
    if (rst) begin
      source_sram   <= '0;
      source_entry  <= '0;
      source_stage2 <= 1'b0;
    end else begin
      source_sram[0] <= winner_reads & ~(|entry_match) & ~winner_row[8];
      source_sram[1] <= winner_reads & ~(|entry_match) & winner_row[8];
      source_entry   <= (winner_reads & ~from_stage2) ? entry_youngest : '0;
      source_stage2  <= winner_reads & from_stage2;
    end
  end

  // Select the youngest value of the word read
  always_comb begin
    operand_word = ({32{source_sram[0]}} & sram_read_data[31:0])
                 | ({32{source_sram[1]}} & sram_read_data[63:32]);
    for (int k = 0; k < ENTRIES; k++) begin
      operand_word = operand_word | ({32{source_entry[k]}} & entry_data[k]);
    end
  end

  // Merge a partial store into the word read, in the bank's own stage 1
  logic        merge_clock;
  logic [31:0] merged_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged_word[8*b +: 8] = stage1_enable[b] ? atomic_operand[8*b +: 8] : operand_word[8*b +: 8];
    end
  end

  lds_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (stage1_merge),
    .test_enable (test_scan_enable),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    stage2_word <= merged_word;
  end

  assign stage2_result = stage2_merge ? stage2_word : atomic_result;

  // Keep stage 2 out of the atomic operand, because the hazard rule never forwards it there
  assign read_word = operand_word | ({32{source_stage2}} & stage2_result);

  // Update waiting requests
  logic [15:0] refused;
  logic [1:0]  unit_refused;

  always_comb begin
    refused      = lane_here & ~grant;
    unit_refused = {|refused[15:8], |refused[7:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting[0] <= '0;
      waiting[1] <= '0;
    end else begin
      for (int u = 0; u < 2; u++) begin
        if (unit_offered[u]) begin
          waiting[u][unit_tag[u]] <= unit_refused[u];
        end
      end
    end
  end

  // Register next cycle's ordering block from the waiting requests after this cycle and the tags
  // older than the next offer's. Only the bit of this cycle's request waits for the pick.
  logic [15:0] waiting_kept [2];
  logic [1:0]  blocked_next;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      waiting_kept[u] = waiting[u];
      if (unit_offered[u]) begin
        waiting_kept[u][unit_tag[u]] = 1'b0;
      end
      blocked_next[u] = (|(waiting_kept[u] & offer_older[u]))
                      | (unit_offered[u] & offer_older[u][unit_tag[u]] & unit_refused[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ordering_blocked <= '0;
    end else begin
      ordering_blocked <= blocked_next;
    end
  end

  // Reserve the bank for a refused eligible lane, a hazard lane included
  logic [15:0] contender;
  logic        near_contends;
  logic        far_contends;
  logic        reserve_far;
  logic        release_reservation;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      contender[i] = eligible[i] & ~grant[i]
                   & (buffer_full
                      | lane_hazard[i]
                      | (lane_atomic[i] & ~rmw_allowed)
                      | ((i < 8) ? take_far : (any_candidate[0] & ~take_far)));
    end
    near_contends       = |contender[7:0];
    far_contends        = |contender[15:8];
    reserve_far         = far_contends & (~near_contends | ~reserved_far);
    release_reservation = reserved_far
                        ? (unit_offered[1] & (unit_tag[1] == reserved_tag) & ~unit_refused[1])
                        : (unit_offered[0] & (unit_tag[0] == reserved_tag) & ~unit_refused[0]);
  end

  // Give a tie to the unit that did not take the previous reservation, which reserved_far still
  // names after the reservation ends, so that no priority setting can keep one unit refused
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved     <= 1'b0;
      reserved_far <= 1'b0;
      reserved_tag <= '0;
    end else if (reserved) begin
      if (release_reservation) begin
        reserved <= 1'b0;
      end
    end else if (near_contends | far_contends) begin
      reserved     <= 1'b1;
      reserved_far <= reserve_far;
      reserved_tag <= reserve_far ? unit_tag[1] : unit_tag[0];
    end
  end

  // Alternate the unit priority after each cycle in which both units had an eligible lane
  always_ff @(posedge clk) begin
    if (rst) begin
      far_first <= 1'b0;
    end else if (priority_fixed) begin
      far_first <= priority_far;
    end else if ((|eligible[7:0]) & (|eligible[15:8])) begin
      far_first <= ~far_first;
    end
  end

  // Drive the two SRAMs
  logic [1:0]  sram_enable;
  logic [1:0]  access_enable;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_comb begin
    access_enable[0] = (winner_reads & ~winner_row[8]) | (drain & ~drain_row[8]);
    access_enable[1] = (winner_reads & winner_row[8])  | (drain & drain_row[8]);
    access_write     = ~winner_reads;
    access_address   = winner_reads ? winner_row[7:0] : drain_row[7:0];
    access_data      = drain_data;
    if (bist_active) begin
      access_enable  = 2'b11;
      access_write   = bist_write;
      access_address = bist_address;
      access_data    = {32{bist_data}};
    end else if (test_mode) begin
      access_enable  = '0;
    end
    sram_enable = (rst | test_scan_enable) ? 2'b00 : access_enable;
  end

  for (genvar s = 0; s < 2; s++) begin : g_sram
    lds_sram u_sram (
      .clk         (clk),
      .enable      (sram_enable[s]),
      .write       (access_write),
      .address     (access_address),
      .write_data  (access_data),
      .read_data   (sram_read_data[32*s +: 32]),
      .test_enable (test_scan_enable)
    );
  end

endmodule
