// Partition lane decode

module lds_lane_decode (
  input  logic [2:0]        part_id,
  input  logic [15:0]       lane_valid,
  input  logic [13:0] lane_address [16],
  input  logic [3:0]  lane_byte_enable [16],
  input  logic [1:0]  lane_opcode [16],
  output logic [15:0] lane_at_bank [4],
  output logic [15:0] lane_reads,
  output logic [15:0] lane_returns,
  output logic [15:0] lane_rmw,
  output logic [15:0] lane_atomic,
  output logic [15:0] lane_store,
  output logic [15:0] lane_partial_store,
  output logic [15:0] lane_full_store,
  output logic [15:0] lane_group [16],
  output logic [3:0]  lane_byte_select [16],
  output logic [3:0]  lane_merged_enable [16]
);

  localparam logic [1:0] OP_LOAD  = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;

  logic [15:0] is_load;
  logic [15:0] is_store;
  logic [15:0] is_atomic;
  logic [15:0] same_row [16];
  logic [15:0] same_word [16];
  logic [15:0] load_group [16];
  logic [15:0] store_group [16];
  logic [3:0]  later_enable [16];

  // Classify lanes
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      is_load[i]   = lane_valid[i] & (lane_opcode[i] == OP_LOAD);
      is_store[i]  = lane_valid[i] & (lane_opcode[i] == OP_STORE);
      is_atomic[i] = lane_valid[i] & lane_opcode[i][1];
    end
  end

  assign lane_atomic = is_atomic;
  assign lane_store  = is_store;

  // Decode partition and bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) begin
        lane_at_bank[b][i] = lane_valid[i]
                           & (lane_address[i][4:2] == part_id)
                           & (lane_address[i][1:0] == 2'(b));
      end
    end
  end

  // Compare rows of every lane pair
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        same_row[i][j]  = lane_address[i][13:5] == lane_address[j][13:5];
        same_word[i][j] = same_row[i][j] & (lane_address[i][4:0] == lane_address[j][4:0]);
      end
    end
  end

  // Group loads by row and stores by word within a unit
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        load_group[i][j]  = is_load[i] & is_load[j] & same_row[i][j];
        store_group[i][j] = is_store[i] & is_store[j] & same_word[i][j] & ((i / 8) == (j / 8));
      end
    end
  end

  // Merge byte enables of each store group
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_merged_enable[i] = '0;
      later_enable[i]       = '0;
      for (int j = 0; j < 16; j++) begin
        if (store_group[i][j]) begin
          lane_merged_enable[i] = lane_merged_enable[i] | lane_byte_enable[j];
        end
        if (store_group[i][j] && j > i) begin
          later_enable[i] = later_enable[i] | lane_byte_enable[j];
        end
      end
    end
  end

  // Classify accesses
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_full_store[i]    = is_store[i] & (lane_merged_enable[i] == 4'hF);
      lane_partial_store[i] = is_store[i] & (lane_merged_enable[i] != 4'h0) & (lane_merged_enable[i] != 4'hF);
      lane_rmw[i]           = is_atomic[i] | lane_partial_store[i];
      lane_reads[i]         = is_load[i] | lane_rmw[i];
      lane_returns[i]       = is_load[i] | is_atomic[i];
      lane_byte_select[i]   = {4{is_atomic[i]}}
                            | ({4{is_store[i]}} & lane_byte_enable[i] & ~later_enable[i]);
    end
  end

  // Select the lanes granted with each possible winner
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_group[i]    = load_group[i] | store_group[i];
      lane_group[i][i] = lane_valid[i];
    end
  end

endmodule
