// Kowloon-LDS top level

module lds_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         test_scan_enable,
  input  logic [47:0]  test_scan_in,
  output logic [47:0]  test_scan_out,
  output logic         test_bist_done,
  output logic         test_bist_fail,

  input  logic         near_req_valid,
  output logic         near_req_ready,
  input  logic [7:0]   near_req_lane_valid,
  input  logic [127:0] near_req_addr,
  input  logic [255:0] near_req_data,
  input  logic [31:0]  near_req_be,
  input  logic [15:0]  near_req_op,
  output logic         near_rsp_valid,
  output logic [255:0] near_rsp_data,
  input  logic         near_bar_valid,
  output logic         near_bar_ready,
  input  logic [3:0]   near_bar_slot,
  input  logic [5:0]   near_bar_count,
  output logic [15:0]  near_bar_release,

  input  logic         far_req_valid,
  output logic         far_req_ready,
  input  logic [7:0]   far_req_lane_valid,
  input  logic [127:0] far_req_addr,
  input  logic [255:0] far_req_data,
  input  logic [31:0]  far_req_be,
  input  logic [15:0]  far_req_op,
  output logic         far_rsp_valid,
  output logic [255:0] far_rsp_data,
  input  logic         far_bar_valid,
  output logic         far_bar_ready,
  input  logic [3:0]   far_bar_slot,
  input  logic [5:0]   far_bar_count,
  output logic [15:0]  far_bar_release,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  logic              reset_request;
  logic              response_stop;
  logic              core_reset;
  logic              partition_reset;
  logic              accept_enable;
  logic              swizzle;
  logic              priority_fixed;
  logic              priority_far;
  logic              bist_request;
  logic [7:0]        bist_request_mask;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_fail;
  logic [7:0]        partition_fail;
  logic [7:0]        bist_start;
  logic              partition_test_mode;
  logic              sram_hold;
  logic              near_idle;
  logic              far_idle;
  logic              request_level;
  logic              ack_level;
  logic              access_write;
  logic [3:0]        access_address;
  logic [8:0]        access_data;
  logic [31:0]       read_data;
  logic [15:0]       offer_valid;
  logic [223:0]      offer_addr;
  logic [511:0]      offer_data;
  logic [63:0]       offer_be;
  logic [31:0]       offer_op;
  logic [7:0]        offer_tag;
  logic [7:0]        near_grant;
  logic [7:0]        far_grant;
  logic [255:0]      near_merge_data;
  logic [255:0]      far_merge_data;
  logic [7:0][15:0]  partition_grant;
  logic [7:0][511:0] partition_rdata;
  logic [7:0]        partition_idle;
  logic [7:0]        partition_bist_busy;
  logic [7:0]        partition_bist_done;
  logic [7:0]        partition_bist_fail;

  // Reset sequencing
  lds_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_request   (reset_request),
    .response_stop   (response_stop),
    .core_reset      (core_reset),
    .partition_reset (partition_reset)
  );

  // Keep every ready low in reset, while BIST runs and while the SRAMs are held off by test_mode
  assign accept_enable = ~reset_request & ~core_reset & ~bist_busy & ~sram_hold;

  // Near port, west end
  lds_port #(
    .FAR (1'b0)
  ) u_near_port (
    .clk              (clk),
    .rst              (core_reset),
    .test_scan_enable (test_scan_enable),
    .accept_enable    (accept_enable),
    .halt             (reset_request),
    .response_stop    (response_stop),
    .swizzle          (swizzle),
    .req_valid        (near_req_valid),
    .req_ready        (near_req_ready),
    .req_lane_valid   (near_req_lane_valid),
    .req_addr         (near_req_addr),
    .req_data         (near_req_data),
    .req_be           (near_req_be),
    .req_op           (near_req_op),
    .rsp_valid        (near_rsp_valid),
    .rsp_data         (near_rsp_data),
    .offer_valid      (offer_valid[7:0]),
    .offer_addr       (offer_addr[111:0]),
    .offer_data       (offer_data[255:0]),
    .offer_be         (offer_be[31:0]),
    .offer_op         (offer_op[15:0]),
    .offer_tag        (offer_tag[3:0]),
    .grant            (near_grant),
    .merge_data       (near_merge_data),
    .idle             (near_idle)
  );

  // Far port, east end
  lds_port #(
    .FAR (1'b1)
  ) u_far_port (
    .clk              (clk),
    .rst              (core_reset),
    .test_scan_enable (test_scan_enable),
    .accept_enable    (accept_enable),
    .halt             (reset_request),
    .response_stop    (response_stop),
    .swizzle          (swizzle),
    .req_valid        (far_req_valid),
    .req_ready        (far_req_ready),
    .req_lane_valid   (far_req_lane_valid),
    .req_addr         (far_req_addr),
    .req_data         (far_req_data),
    .req_be           (far_req_be),
    .req_op           (far_req_op),
    .rsp_valid        (far_rsp_valid),
    .rsp_data         (far_rsp_data),
    .offer_valid      (offer_valid[15:8]),
    .offer_addr       (offer_addr[223:112]),
    .offer_data       (offer_data[511:256]),
    .offer_be         (offer_be[63:32]),
    .offer_op         (offer_op[31:16]),
    .offer_tag        (offer_tag[7:4]),
    .grant            (far_grant),
    .merge_data       (far_merge_data),
    .idle             (far_idle)
  );

  // Partitions, north row 0 to 3 and south row 4 to 7
  lds_partition u_partition_0 (
    .clk              (clk),
    .rst              (partition_reset),
    .part_id          (3'd0),
    .offer_valid      (offer_valid),
    .offer_addr       (offer_addr),
    .offer_data       (offer_data),
    .offer_be         (offer_be),
    .offer_op         (offer_op),
    .offer_tag        (offer_tag),
    .priority_fixed   (priority_fixed),
    .priority_far     (priority_far),
    .grant            (partition_grant[0]),
    .rdata            (partition_rdata[0]),
    .idle             (partition_idle[0]),
    .bist_start       (bist_start[0]),
    .bist_busy        (partition_bist_busy[0]),
    .bist_done        (partition_bist_done[0]),
    .bist_fail        (partition_bist_fail[0]),
    .test_mode        (partition_test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[3:0]),
    .test_scan_out    (test_scan_out[3:0])
  );

  lds_partition u_partition_1 (
    .clk              (clk),
    .rst              (partition_reset),
    .part_id          (3'd1),
    .offer_valid      (offer_valid),
    .offer_addr       (offer_addr),
    .offer_data       (offer_data),
    .offer_be         (offer_be),
    .offer_op         (offer_op),
    .offer_tag        (offer_tag),
    .priority_fixed   (priority_fixed),
    .priority_far     (priority_far),
    .grant            (partition_grant[1]),
    .rdata            (partition_rdata[1]),
    .idle             (partition_idle[1]),
    .bist_start       (bist_start[1]),
    .bist_busy        (partition_bist_busy[1]),
    .bist_done        (partition_bist_done[1]),
    .bist_fail        (partition_bist_fail[1]),
    .test_mode        (partition_test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[7:4]),
    .test_scan_out    (test_scan_out[7:4])
  );

  lds_partition u_partition_2 (
    .clk              (clk),
    .rst              (partition_reset),
    .part_id          (3'd2),
    .offer_valid      (offer_valid),
    .offer_addr       (offer_addr),
    .offer_data       (offer_data),
    .offer_be         (offer_be),
    .offer_op         (offer_op),
    .offer_tag        (offer_tag),
    .priority_fixed   (priority_fixed),
    .priority_far     (priority_far),
    .grant            (partition_grant[2]),
    .rdata            (partition_rdata[2]),
    .idle             (partition_idle[2]),
    .bist_start       (bist_start[2]),
    .bist_busy        (partition_bist_busy[2]),
    .bist_done        (partition_bist_done[2]),
    .bist_fail        (partition_bist_fail[2]),
    .test_mode        (partition_test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[11:8]),
    .test_scan_out    (test_scan_out[11:8])
  );

  lds_partition u_partition_3 (
    .clk              (clk),
    .rst              (partition_reset),
    .part_id          (3'd3),
    .offer_valid      (offer_valid),
    .offer_addr       (offer_addr),
    .offer_data       (offer_data),
    .offer_be         (offer_be),
    .offer_op         (offer_op),
    .offer_tag        (offer_tag),
    .priority_fixed   (priority_fixed),
    .priority_far     (priority_far),
    .grant            (partition_grant[3]),
    .rdata            (partition_rdata[3]),
    .idle             (partition_idle[3]),
    .bist_start       (bist_start[3]),
    .bist_busy        (partition_bist_busy[3]),
    .bist_done        (partition_bist_done[3]),
    .bist_fail        (partition_bist_fail[3]),
    .test_mode        (partition_test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[15:12]),
    .test_scan_out    (test_scan_out[15:12])
  );

  lds_partition u_partition_4 (
    .clk              (clk),
    .rst              (partition_reset),
    .part_id          (3'd4),
    .offer_valid      (offer_valid),
    .offer_addr       (offer_addr),
    .offer_data       (offer_data),
    .offer_be         (offer_be),
    .offer_op         (offer_op),
    .offer_tag        (offer_tag),
    .priority_fixed   (priority_fixed),
    .priority_far     (priority_far),
    .grant            (partition_grant[4]),
    .rdata            (partition_rdata[4]),
    .idle             (partition_idle[4]),
    .bist_start       (bist_start[4]),
    .bist_busy        (partition_bist_busy[4]),
    .bist_done        (partition_bist_done[4]),
    .bist_fail        (partition_bist_fail[4]),
    .test_mode        (partition_test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[19:16]),
    .test_scan_out    (test_scan_out[19:16])
  );

  lds_partition u_partition_5 (
    .clk              (clk),
    .rst              (partition_reset),
    .part_id          (3'd5),
    .offer_valid      (offer_valid),
    .offer_addr       (offer_addr),
    .offer_data       (offer_data),
    .offer_be         (offer_be),
    .offer_op         (offer_op),
    .offer_tag        (offer_tag),
    .priority_fixed   (priority_fixed),
    .priority_far     (priority_far),
    .grant            (partition_grant[5]),
    .rdata            (partition_rdata[5]),
    .idle             (partition_idle[5]),
    .bist_start       (bist_start[5]),
    .bist_busy        (partition_bist_busy[5]),
    .bist_done        (partition_bist_done[5]),
    .bist_fail        (partition_bist_fail[5]),
    .test_mode        (partition_test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[23:20]),
    .test_scan_out    (test_scan_out[23:20])
  );

  lds_partition u_partition_6 (
    .clk              (clk),
    .rst              (partition_reset),
    .part_id          (3'd6),
    .offer_valid      (offer_valid),
    .offer_addr       (offer_addr),
    .offer_data       (offer_data),
    .offer_be         (offer_be),
    .offer_op         (offer_op),
    .offer_tag        (offer_tag),
    .priority_fixed   (priority_fixed),
    .priority_far     (priority_far),
    .grant            (partition_grant[6]),
    .rdata            (partition_rdata[6]),
    .idle             (partition_idle[6]),
    .bist_start       (bist_start[6]),
    .bist_busy        (partition_bist_busy[6]),
    .bist_done        (partition_bist_done[6]),
    .bist_fail        (partition_bist_fail[6]),
    .test_mode        (partition_test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[27:24]),
    .test_scan_out    (test_scan_out[27:24])
  );

  lds_partition u_partition_7 (
    .clk              (clk),
    .rst              (partition_reset),
    .part_id          (3'd7),
    .offer_valid      (offer_valid),
    .offer_addr       (offer_addr),
    .offer_data       (offer_data),
    .offer_be         (offer_be),
    .offer_op         (offer_op),
    .offer_tag        (offer_tag),
    .priority_fixed   (priority_fixed),
    .priority_far     (priority_far),
    .grant            (partition_grant[7]),
    .rdata            (partition_rdata[7]),
    .idle             (partition_idle[7]),
    .bist_start       (bist_start[7]),
    .bist_busy        (partition_bist_busy[7]),
    .bist_done        (partition_bist_done[7]),
    .bist_fail        (partition_bist_fail[7]),
    .test_mode        (partition_test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in[31:28]),
    .test_scan_out    (test_scan_out[31:28])
  );

  // Top chains are stitched after synthesis
  assign test_scan_out[47:32] = '0;

  // Return merge
  lds_return_merge u_return_merge (
    .clk              (clk),
    .test_scan_enable (test_scan_enable),
    .partition_grant  (partition_grant),
    .partition_rdata  (partition_rdata),
    .near_grant       (near_grant),
    .far_grant        (far_grant),
    .near_data        (near_merge_data),
    .far_data         (far_merge_data)
  );

  // Barrier
  lds_barrier u_barrier (
    .clk              (clk),
    .rst              (core_reset),
    .test_scan_enable (test_scan_enable),
    .accept_enable    (accept_enable),
    .near_bar_valid   (near_bar_valid),
    .near_bar_ready   (near_bar_ready),
    .near_bar_slot    (near_bar_slot),
    .near_bar_count   (near_bar_count),
    .near_bar_release (near_bar_release),
    .far_bar_valid    (far_bar_valid),
    .far_bar_ready    (far_bar_ready),
    .far_bar_slot     (far_bar_slot),
    .far_bar_count    (far_bar_count),
    .far_bar_release  (far_bar_release)
  );

  // Register port
  lds_reg_front u_reg_front (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .test_scan_enable (test_scan_enable),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .request_level    (request_level),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .ack_level        (ack_level),
    .read_data        (read_data)
  );

  lds_reg_file u_reg_file (
    .clk               (clk),
    .rst               (core_reset),
    .reset_request     (reset_request),
    .test_scan_enable  (test_scan_enable),
    .request_level     (request_level),
    .ack_level         (ack_level),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .read_data         (read_data),
    .swizzle           (swizzle),
    .priority_fixed    (priority_fixed),
    .priority_far      (priority_far),
    .bist_request      (bist_request),
    .bist_request_mask (bist_request_mask),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .partition_fail    (partition_fail),
    .near_idle         (near_idle),
    .far_idle          (far_idle)
  );

  // Test access controller
  lds_test_ctrl u_test_ctrl (
    .clk                 (clk),
    .rst                 (core_reset),
    .test_mode           (test_mode),
    .test_scan_enable    (test_scan_enable),
    .register_request    (bist_request),
    .register_mask       (bist_request_mask),
    .near_idle           (near_idle),
    .far_idle            (far_idle),
    .partition_idle      (partition_idle),
    .partition_bist_busy (partition_bist_busy),
    .partition_bist_done (partition_bist_done),
    .partition_bist_fail (partition_bist_fail),
    .partition_test_mode (partition_test_mode),
    .sram_hold           (sram_hold),
    .bist_start          (bist_start),
    .busy                (bist_busy),
    .done                (bist_done),
    .fail                (bist_fail),
    .partition_fail      (partition_fail)
  );

  assign test_bist_done = bist_done;
  assign test_bist_fail = bist_fail;

endmodule
