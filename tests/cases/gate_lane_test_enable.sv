// LDS partition, lane 6's input gate held open by its test enable

module lds_partition #(
  parameter int ATOMIC_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   part_id,
  input  logic [15:0]  offer_valid,
  input  logic [223:0] offer_addr,
  input  logic [511:0] offer_data,
  input  logic [63:0]  offer_be,
  input  logic [31:0]  offer_op,
  input  logic [7:0]   offer_tag,
  input  logic         priority_fixed,
  input  logic         priority_far,
  output logic [15:0]  grant,
  output logic [511:0] rdata,
  output logic         idle,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic         test_mode,
  input  logic         test_scan_enable,
  input  logic [3:0]   test_scan_in,
  output logic [3:0]   test_scan_out
);

  // Map banks to atomic units
  function automatic int unit_of_bank(input int bank);
    if (ATOMIC_UNITS >= 4) begin
      return bank;
    end else if (ATOMIC_UNITS == 3) begin
      return (bank < 2) ? bank : 2;
    end else begin
      return bank / 2;
    end
  endfunction

  function automatic int first_bank_of_unit(input int unit);
    return (ATOMIC_UNITS == 2) ? 2 * unit : unit;
  endfunction

  function automatic bit unit_shared(input int unit);
    return (ATOMIC_UNITS == 2) || ((ATOMIC_UNITS == 3) && (unit == 2));
  endfunction

  // Register the instance number, which the top ties to a constant, so that no path starts at the pin
  logic [2:0]        partition_id;

  always_ff @(posedge clk) begin
    partition_id <= part_id;
  end

  // Decode each offered lane in front of the input register
  logic [13:0]       offer_word [16];
  logic [3:0]        offer_byte_enable [16];
  logic [1:0]        offer_opcode [16];
  logic [15:0]       offer_at_bank [4];
  logic [15:0]       offer_load;
  logic [15:0]       offer_store;
  logic [15:0]       offer_atomic;
  logic [15:0]       offer_full_store;
  logic [15:0]       offer_rmw;
  logic [3:0]        offer_byte_select [16];
  logic [3:0]        offer_merged_enable [16];
  logic [8:0]        offer_row [16];
  logic [15:0]       offer_older [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offer_word[i]        = offer_addr[14*i +: 14];
      offer_byte_enable[i] = offer_be[4*i +: 4];
      offer_opcode[i]      = offer_op[2*i +: 2];
      offer_row[i]         = offer_word[i][13:5];
    end
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) begin
        offer_at_bank[b][i] = offer_valid[i]
                            & (offer_word[i][4:2] == partition_id)
                            & (offer_word[i][1:0] == 2'(b));
      end
    end
  end

  lds_lane_decode u_lane_decode (
    .offer_valid         (offer_valid),
    .offer_word          (offer_word),
    .offer_byte_enable   (offer_byte_enable),
    .offer_opcode        (offer_opcode),
    .offer_load          (offer_load),
    .offer_store         (offer_store),
    .offer_atomic        (offer_atomic),
    .offer_full_store    (offer_full_store),
    .offer_rmw           (offer_rmw),
    .offer_byte_select   (offer_byte_select),
    .offer_merged_enable (offer_merged_enable)
  );

  // Mark the tags older than each unit's next tag
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int w = 0; w < 16; w++) begin
        offer_older[u][w] = (4'(offer_tag[4*u +: 4] - 4'(w)) >= 4'd1) && (4'(offer_tag[4*u +: 4] - 4'(w)) <= 4'd7);
      end
    end
  end

  // Register the offer
  logic [15:0]       lane_valid;
  logic [15:0]       lane_at_bank [4];
  logic [3:0]        unit_tag [2];
  logic              fixed_priority;
  logic              far_priority;
  logic              bist_launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid     <= '0;
      fixed_priority <= 1'b0;
      far_priority   <= 1'b0;
      bist_launch    <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        lane_at_bank[b] <= '0;
      end
    end else begin
      lane_valid     <= offer_valid;
      fixed_priority <= priority_fixed;
      far_priority   <= priority_far;
      bist_launch    <= bist_start;
      for (int b = 0; b < 4; b++) begin
        lane_at_bank[b] <= offer_at_bank[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    unit_tag[0] <= offer_tag[3:0];
    unit_tag[1] <= offer_tag[7:4];
  end

  // Register each lane through its own clock gate; a lane without valid keeps its old fields
  logic [8:0]        lane_row [16];
  logic [31:0]       lane_data [16];
  logic [3:0]        lane_byte_select [16];
  logic [3:0]        lane_merged_enable [16];
  logic [15:0]       lane_load;
  logic [15:0]       lane_store;
  logic [15:0]       lane_atomic;
  logic [15:0]       lane_float;
  logic [15:0]       lane_full_store;
  logic [15:0]       lane_rmw;

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic lane_clock;

    lds_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (offer_valid[i]),
      .test_enable (test_scan_enable | (i == 6)),
      .gated_clk   (lane_clock)
    );

    logic [8:0]  row;
    logic [31:0] data;
    logic [3:0]  byte_select;
    logic [3:0]  merged_enable;
    logic        load;
    logic        store;
    logic        atomic;
    logic        float;
    logic        full_store;
    logic        rmw;

    always_ff @(posedge lane_clock) begin
      row           <= offer_row[i];
      data          <= offer_data[32*i +: 32];
      byte_select   <= offer_byte_select[i];
      merged_enable <= offer_merged_enable[i];
      load          <= offer_load[i];
      store         <= offer_store[i];
      atomic        <= offer_atomic[i];
      float         <= offer_opcode[i][0];
      full_store    <= offer_full_store[i];
      rmw           <= offer_rmw[i];
    end

    assign lane_row[i]           = row;
    assign lane_data[i]          = data;
    assign lane_byte_select[i]   = byte_select;
    assign lane_merged_enable[i] = merged_enable;
    assign lane_load[i]          = load & lane_valid[i];
    assign lane_store[i]         = store & lane_valid[i];
    assign lane_atomic[i]        = atomic & lane_valid[i];
    assign lane_float[i]         = float;
    assign lane_full_store[i]    = full_store & lane_valid[i];
    assign lane_rmw[i]           = rmw & lane_valid[i];
  end

  // Group lanes that share an access: loads of one row from both units, stores of one row and unit.
  // Only lanes at one bank are ever granted together, so one row there is one word.
  logic [15:0]       lane_reads;
  logic [15:0]       lane_returns;
  logic [15:0]       lane_group [16];
  logic [1:0]        unit_offered;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        lane_group[i][j] = (lane_row[i] == lane_row[j])
                         & ((lane_load[i] & lane_load[j]) | (lane_store[i] & lane_store[j] & ((i / 8) == (j / 8))));
      end
      lane_group[i][i] = lane_valid[i];
    end
    lane_reads   = lane_load | lane_rmw;
    lane_returns = lane_load | lane_atomic;
  end

  assign unit_offered = {|lane_valid[15:8], |lane_valid[7:0]};

  // Memory BIST
  logic             bist_active;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic             bist_data;
  logic [255:0]     sram_read_data;

  lds_mbist u_mbist (
    .clk              (clk),
    .rst              (rst),
    .test_scan_enable (test_scan_enable),
    .start            (bist_launch),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_fail),
    .active           (bist_active),
    .sram_write       (bist_write),
    .sram_address     (bist_address),
    .sram_data        (bist_data),
    .read_data        (sram_read_data)
  );

  // Banks
  logic [15:0]      bank_grant [4];
  logic [31:0]      bank_word [4];
  logic [31:0]      bank_operand_word [4];
  logic [3:0]       bank_empty_next;
  logic [3:0]       bank_rmw_request;
  logic             bank_rmw_allowed [4];
  logic [3:0]       bank_atomic_start;
  logic [3:0]       bank_atomic_float;
  logic [31:0]      bank_atomic_operand [4];
  logic [31:0]      bank_atomic_result [4];
  logic [31:0]      unit_result [ATOMIC_UNITS];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int UNIT = unit_of_bank(b);

    assign bank_atomic_result[b] = unit_result[UNIT];

    lds_bank u_bank (
      .clk                (clk),
      .rst                (rst),
      .test_mode          (test_mode),
      .test_scan_enable   (test_scan_enable),
      .lane_here          (lane_at_bank[b]),
      .lane_row           (lane_row),
      .lane_data          (lane_data),
      .lane_byte_select   (lane_byte_select),
      .lane_merged_enable (lane_merged_enable),
      .lane_reads         (lane_reads),
      .lane_rmw           (lane_rmw),
      .lane_atomic        (lane_atomic),
      .lane_float         (lane_float),
      .lane_full_store    (lane_full_store),
      .lane_group         (lane_group),
      .unit_offered       (unit_offered),
      .unit_tag           (unit_tag),
      .priority_fixed     (fixed_priority),
      .priority_far       (far_priority),
      .offer_row          (offer_row),
      .offer_older        (offer_older),
      .rmw_request        (bank_rmw_request[b]),
      .rmw_allowed        (bank_rmw_allowed[b]),
      .grant              (bank_grant[b]),
      .read_word          (bank_word[b]),
      .operand_word       (bank_operand_word[b]),
      .empty_next         (bank_empty_next[b]),
      .atomic_start       (bank_atomic_start[b]),
      .atomic_float       (bank_atomic_float[b]),
      .atomic_operand     (bank_atomic_operand[b]),
      .atomic_result      (bank_atomic_result[b]),
      .bist_active        (bist_active),
      .bist_write         (bist_write),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .sram_read_data     (sram_read_data[64*b +: 64])
    );
  end

  // Atomic units
  for (genvar u = 0; u < ATOMIC_UNITS; u++) begin : g_unit
    localparam int FIRST = first_bank_of_unit(u);

    logic        start;
    logic        float_add;
    logic [31:0] old_word;
    logic [31:0] operand;

    if (unit_shared(u)) begin : g_shared
      localparam int SECOND = FIRST + 1;

      // Give the unit to the bank holding the turn when both ask, and pass the turn after each such cycle
      logic second_turn;

      always_ff @(posedge clk) begin
        if (rst) begin
          second_turn <= 1'b0;
        end else if (bank_rmw_request[FIRST] & bank_rmw_request[SECOND]) begin
          second_turn <= ~second_turn;
        end
      end

      assign bank_rmw_allowed[FIRST]  = ~(bank_rmw_request[SECOND] & second_turn);
      assign bank_rmw_allowed[SECOND] = ~(bank_rmw_request[FIRST] & ~second_turn);

      // Take the operation of the bank that started one
      always_comb begin
        start       = bank_atomic_start[FIRST] | bank_atomic_start[SECOND];
        float_add   = bank_atomic_start[SECOND] ? bank_atomic_float[SECOND]       : bank_atomic_float[FIRST];
        operand     = bank_atomic_start[SECOND] ? bank_atomic_operand[SECOND]     : bank_atomic_operand[FIRST];
        old_word    = ({32{bank_atomic_start[FIRST]}}  & bank_operand_word[FIRST])
                    | ({32{bank_atomic_start[SECOND]}} & bank_operand_word[SECOND]);
      end
    end else begin : g_own
      assign bank_rmw_allowed[FIRST] = 1'b1;

      always_comb begin
        start       = bank_atomic_start[FIRST];
        float_add   = bank_atomic_float[FIRST];
        operand     = bank_atomic_operand[FIRST];
        old_word    = bank_operand_word[FIRST];
      end
    end

    lds_atomic_unit u_atomic_unit (
      .clk              (clk),
      .test_scan_enable (test_scan_enable),
      .start            (start),
      .float_add        (float_add),
      .old_word         (old_word),
      .operand          (operand),
      .result           (unit_result[u])
    );
  end

  // Register grants
  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
    end else begin
      grant <= bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];
    end
  end

  // Return register
  logic [31:0] return_data [16];

  lds_lane_return u_lane_return (
    .clk              (clk),
    .rst              (rst),
    .test_scan_enable (test_scan_enable),
    .bank_grant       (bank_grant),
    .lane_returns     (lane_returns),
    .bank_word        (bank_word),
    .return_data      (return_data)
  );

  for (genvar i = 0; i < 16; i++) begin : g_rdata
    assign rdata[32*i +: 32] = return_data[i];
  end

  // Register idle from the next state of every bank
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= &bank_empty_next;
    end
  end

  assign test_scan_out = '0;

endmodule
