// Lane return register, lane 14's gate always open

module lds_lane_return (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_scan_enable,
  input  logic [15:0] bank_grant [4],
  input  logic [15:0] lane_returns,
  input  logic [31:0] bank_word [4],
  output logic [31:0] return_data [16]
);

  // Register each lane's bank select with its grant
  logic [3:0]  select [16];
  logic [15:0] loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 16; i++) begin
        select[i] <= '0;
      end
      loaded <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        for (int b = 0; b < 4; b++) begin
          select[i][b] <= bank_grant[b][i] & lane_returns[i];
        end
        loaded[i] <= |select[i];
      end
    end
  end

  // Load each lane's word, and clear it once in the cycle after
  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic lane_clock;

    lds_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (rst | loaded[i] | (|select[i]) | (i == 14)),
      .test_enable (test_scan_enable),
      .gated_clk   (lane_clock)
    );

    logic [31:0] word;

    always_ff @(posedge lane_clock) begin
      word <= ({32{select[i][0]}} & bank_word[0])
            | ({32{select[i][1]}} & bank_word[1])
            | ({32{select[i][2]}} & bank_word[2])
            | ({32{select[i][3]}} & bank_word[3]);
    end

    assign return_data[i] = word;
  end

endmodule
