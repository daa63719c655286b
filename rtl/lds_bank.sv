// LDS bank

module lds_bank (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              test_scan_enable,

  // Lanes from the partition input register
  input  logic [15:0]       lane_here,
  input  logic [13:0]       lane_address [16],
  input  logic [31:0]       lane_data [16],
  input  logic [1:0]        lane_opcode [16],
  input  logic [15:0]       lane_reads,
  input  logic [15:0]       lane_rmw,
  input  logic [15:0]       lane_atomic,
  input  logic [15:0]       lane_store,
  input  logic [15:0]       lane_partial_store,
  input  logic [15:0]       lane_full_store,
  input  logic [15:0]       lane_group [16],
  input  logic [3:0]        lane_byte_select [16],
  input  logic [3:0]        lane_merged_enable [16],
  input  logic [1:0]        unit_offered,
  input  logic [3:0]        unit_tag [2],
  input  logic              priority_fixed,
  input  logic              priority_far,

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
  output logic [1:0]        atomic_operation,
  output logic [31:0]       atomic_operand,
  output logic [3:0]        atomic_byte_enable,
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
  logic                     stage1_valid;
  logic [8:0]               stage1_row;
  logic [ENTRIES-1:0]       stage1_slot;
  logic                     stage2_valid;
  logic [ENTRIES-1:0]       stage2_slot;

  // Read source of the returned word
  logic [1:0]               source_sram;
  logic [ENTRIES-1:0]       source_entry;
  logic                     source_stage2;

  // Block lanes behind an older waiting request or another unit's reservation
  logic [1:0]               unit_blocked;
  logic [15:0]              lane_blocked;
  logic [15:0]              hazard_row;
  logic [15:0]              lane_hazard;
  logic [1:0]               partial_hazard;
  logic [15:0]              eligible;
  logic                     buffer_full;

  function automatic logic [15:0] older_tags(input logic [3:0] tag);
    logic [15:0] mask;
    for (int w = 0; w < 16; w++) begin
      mask[w] = (4'(tag - 4'(w)) >= 4'd1) && (4'(tag - 4'(w)) <= 4'd7);
    end
    return mask;
  endfunction

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      unit_blocked[u] = (|(waiting[u] & older_tags(unit_tag[u])))
                      | (reserved & (reserved_far != (u == 1)));
    end
    for (int i = 0; i < 16; i++) begin
      lane_blocked[i] = unit_blocked[i / 8];
      hazard_row[i]   = stage1_valid & (lane_address[i][13:5] == stage1_row);
    end
  end

  // Apply the hazard to stores through one class bit per unit, because every store of a unit at
  // the hazard row is the same word and so one store group, and its class is known only late
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      partial_hazard[u] = |(lane_here[8*u +: 8] & lane_partial_store[8*u +: 8] & hazard_row[8*u +: 8]);
    end
    for (int i = 0; i < 16; i++) begin
      lane_hazard[i] = hazard_row[i] & (lane_atomic[i] | (lane_store[i] & partial_hazard[i / 8]));
      eligible[i]    = lane_here[i] & ~lane_blocked[i] & ~lane_hazard[i];
    end
  end

  assign buffer_full = &entry_valid;

  // Ask for a shared atomic unit with any atomic or store lane, because a store's class is late
  assign rmw_request = ~buffer_full
                     & (|(lane_here & ~lane_blocked & ((lane_atomic & ~hazard_row) | lane_store)));

  // Hold back atomics while a shared atomic unit serves the partner bank
  logic [15:0] reads_allowed;

  always_comb begin
    reads_allowed = rmw_allowed ? lane_reads : (lane_reads & ~lane_rmw);
  end

  // Pick the first lane of the priority unit, else of the other unit
  logic [15:0] candidate;
  logic [15:0] without_stores;
  logic [7:0]  first_near;
  logic [7:0]  first_far;
  logic [1:0]  any_candidate;
  logic        take_far;
  logic [15:0] winner;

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

  function automatic logic [8:0] row_of(input logic [7:0] first, input logic [13:0] address [8]);
    logic [8:0] row;
    row = '0;
    for (int i = 0; i < 8; i++) begin
      row = row | ({9{first[i]}} & address[i][13:5]);
    end
    return row;
  endfunction

  // Find each unit's first lane with and without its hazard-row stores, and their rows, then
  // choose by the late class bit and the unit priority, to keep both off the row select
  logic [7:0]  first_all [2];
  logic [7:0]  first_clean [2];
  logic [8:0]  row_all [2];
  logic [8:0]  row_clean [2];
  logic [13:0] unit_address [2][8];
  logic [1:0]  unit_reads;
  logic [8:0]  unit_row [2];
  logic [8:0]  winner_row;
  logic        winner_reads;

  always_comb begin
    candidate      = lane_here & ~lane_blocked & ~(hazard_row & lane_atomic)
                   & ~(lane_atomic & {16{~rmw_allowed}}) & {16{~buffer_full}};
    without_stores = candidate & ~(hazard_row & lane_store);
    for (int u = 0; u < 2; u++) begin
      for (int i = 0; i < 8; i++) begin
        unit_address[u][i] = lane_address[8*u + i];
      end
      first_all[u]   = first_one(candidate[8*u +: 8]);
      first_clean[u] = first_one(without_stores[8*u +: 8]);
      row_all[u]     = row_of(first_all[u], unit_address[u]);
      row_clean[u]   = row_of(first_clean[u], unit_address[u]);
      unit_row[u]    = partial_hazard[u] ? row_clean[u] : row_all[u];
      unit_reads[u]  = partial_hazard[u] ? (|(first_clean[u] & reads_allowed[8*u +: 8]))
                                         : (|(first_all[u] & reads_allowed[8*u +: 8]));
      any_candidate[u] = partial_hazard[u] ? (|without_stores[8*u +: 8]) : (|candidate[8*u +: 8]);
    end
    first_near   = partial_hazard[0] ? first_clean[0] : first_all[0];
    first_far    = partial_hazard[1] ? first_clean[1] : first_all[1];
    take_far     = any_candidate[1] & (far_first | ~any_candidate[0]);
    winner       = take_far ? {first_far, 8'h00} : {8'h00, first_near};
    winner_row   = take_far ? unit_row[1] : unit_row[0];
    winner_reads = take_far ? unit_reads[1] : unit_reads[0];
  end

  // Select the winner's kind and group
  logic [1:0]  winner_opcode;
  logic [3:0]  winner_merged_enable;
  logic [15:0] winner_group;
  logic        winner_rmw;
  logic        winner_full_store;
  logic        cancel;

  always_comb begin
    winner_opcode        = '0;
    winner_merged_enable = '0;
    winner_group         = '0;
    for (int i = 0; i < 16; i++) begin
      winner_opcode        = winner_opcode        | ({2{winner[i]}}  & lane_opcode[i]);
      winner_merged_enable = winner_merged_enable | ({4{winner[i]}}  & lane_merged_enable[i]);
      winner_group         = winner_group         | ({16{winner[i]}} & lane_group[i]);
    end
    cancel            = ~rmw_allowed & (|(winner & lane_partial_store));
    winner_rmw        = |(winner & lane_rmw) & ~cancel;
    winner_full_store = |(winner & lane_full_store);
  end

  // Refuse a merging store that wins while the shared unit serves the partner bank
  assign grant = winner_group & eligible & {16{~cancel}};

  // Merge store bytes and atomic operands of the granted lanes
  logic [31:0] merged_data;

  always_comb begin
    merged_data = '0;
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 4; b++) begin
        merged_data[8*b +: 8] = merged_data[8*b +: 8]
                              | ({8{grant[i] & lane_byte_select[i][b]}} & lane_data[i][8*b +: 8]);
      end
    end
  end

  // Find the youngest write buffer entry of the winner's row
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] entry_youngest;
  logic [ENTRIES-1:0] entry_oldest;
  logic [ENTRIES-1:0] free_slot;
  logic               from_stage2;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_match[k] = entry_valid[k] & (entry_row[k] == winner_row);
    end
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
  logic       drain;
  logic [8:0] drain_row;
  logic [31:0] drain_data;
  logic       allocate;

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

  assign bank_offered = |lane_here;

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
        data <= atomic_result;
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
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= winner_rmw;
      stage2_valid <= stage1_valid;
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
    stage1_row         <= winner_row;
    stage1_slot        <= free_slot;
    atomic_operation   <= winner_opcode;
    atomic_operand     <= merged_data;
    atomic_byte_enable <= winner_merged_enable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      atomic_start <= 1'b0;
    end else begin
      atomic_start <= winner_rmw;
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

  // Keep stage 2 out of the atomic operand, because the hazard rule never forwards it there
  assign read_word = operand_word | ({32{source_stage2}} & atomic_result);

  // Update waiting requests
  logic [15:0] refused;

  assign refused = lane_here & ~grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting[0] <= '0;
      waiting[1] <= '0;
    end else begin
      for (int u = 0; u < 2; u++) begin
        if (unit_offered[u]) begin
          waiting[u][unit_tag[u]] <= |refused[8*u +: 8];
        end
      end
    end
  end

  // Reserve the bank for a refused eligible lane
  logic [15:0] contender;
  logic        near_contends;
  logic        far_contends;
  logic        release_reservation;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      contender[i] = lane_here[i] & ~lane_blocked[i] & ~grant[i]
                   & (buffer_full
                      | lane_hazard[i]
                      | (lane_rmw[i] & ~rmw_allowed)
                      | ((i < 8) ? (|winner[15:8]) : (|winner[7:0])));
    end
    near_contends       = |contender[7:0];
    far_contends        = |contender[15:8];
    release_reservation = reserved_far
                        ? (unit_offered[1] & (unit_tag[1] == reserved_tag) & ~(|refused[15:8]))
                        : (unit_offered[0] & (unit_tag[0] == reserved_tag) & ~(|refused[7:0]));
  end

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
      reserved_far <= far_contends & (far_first | ~near_contends);
      reserved_tag <= (far_contends & (far_first | ~near_contends)) ? unit_tag[1] : unit_tag[0];
    end
  end

  // Alternate the unit priority after each pick between both units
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
