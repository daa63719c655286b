// Partition lane decode, hazard from each lane's own enables

module lds_lane_decode (
  input  logic [15:0] offer_valid,
  input  logic [13:0] offer_word [16],
  input  logic [3:0]  offer_byte_enable [16],
  input  logic [1:0]  offer_opcode [16],
  output logic [15:0] offer_load,
  output logic [15:0] offer_store,
  output logic [15:0] offer_atomic,
  output logic [15:0] offer_full_store,
  output logic [15:0] offer_rmw,
  output logic [3:0]  offer_byte_select [16],
  output logic [3:0]  offer_merged_enable [16]
);

  localparam logic [1:0] OP_LOAD  = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;

  logic [15:0] partial_store;
  logic [7:0]  store_group [16];
  logic [3:0]  later_enable [16];

  // Classify lanes
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offer_load[i]   = offer_valid[i] & (offer_opcode[i] == OP_LOAD);
      offer_store[i]  = offer_valid[i] & (offer_opcode[i] == OP_STORE);
      offer_atomic[i] = offer_valid[i] & offer_opcode[i][1];
    end
  end

  // Group the stores of one unit by word
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 8; j++) begin
        store_group[i][j] = offer_store[i] & offer_store[8*(i/8) + j] & (offer_word[i] == offer_word[8*(i/8) + j]);
      end
    end
  end

  // Merge byte enables of each store group
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offer_merged_enable[i] = '0;
      later_enable[i]        = '0;
      for (int j = 0; j < 8; j++) begin
        if (store_group[i][j]) begin
          offer_merged_enable[i] = offer_merged_enable[i] | offer_byte_enable[8*(i/8) + j];
        end
        if (store_group[i][j] && j > i % 8) begin
          later_enable[i] = later_enable[i] | offer_byte_enable[8*(i/8) + j];
        end
      end
    end
  end

  // Classify accesses and select each store lane's own bytes
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offer_full_store[i]    = offer_store[i] & (offer_merged_enable[i] == 4'hF);
      partial_store[i]       = offer_store[i] & (offer_merged_enable[i] != 4'h0) & (offer_merged_enable[i] != 4'hF);

      // Damaged: a store lane is a read-modify-write when its own enables are partial, so a group whose
      // lanes merge to a full word still meets the hazard
      offer_rmw[i]           = offer_atomic[i] | partial_store[i]
                             | (offer_store[i] & (offer_byte_enable[i] != 4'h0) & (offer_byte_enable[i] != 4'hF));
      offer_byte_select[i]   = {4{offer_atomic[i]}}
                             | ({4{offer_store[i]}} & offer_byte_enable[i] & ~later_enable[i]);
    end
  end

endmodule
