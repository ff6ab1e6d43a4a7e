// Work queue unit top level: eight GPC port units, the request and response
// crossbars around four cursor banks, the fill bus between the banks and the
// refill engine, the register ring node, and reset control.
module wqu (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Pins 40 to 48 feed the top's own chains, which the flow stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [68:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [68:0]  scan_out,
  input  logic         gpc0_req_valid,
  output logic         gpc0_req_ready,
  input  logic [31:0]  gpc0_req_data,
  output logic         gpc0_rsp_valid,
  output logic [111:0] gpc0_rsp_data,
  input  logic         gpc1_req_valid,
  output logic         gpc1_req_ready,
  input  logic [31:0]  gpc1_req_data,
  output logic         gpc1_rsp_valid,
  output logic [111:0] gpc1_rsp_data,
  input  logic         gpc2_req_valid,
  output logic         gpc2_req_ready,
  input  logic [31:0]  gpc2_req_data,
  output logic         gpc2_rsp_valid,
  output logic [111:0] gpc2_rsp_data,
  input  logic         gpc3_req_valid,
  output logic         gpc3_req_ready,
  input  logic [31:0]  gpc3_req_data,
  output logic         gpc3_rsp_valid,
  output logic [111:0] gpc3_rsp_data,
  input  logic         gpc4_req_valid,
  output logic         gpc4_req_ready,
  input  logic [31:0]  gpc4_req_data,
  output logic         gpc4_rsp_valid,
  output logic [111:0] gpc4_rsp_data,
  input  logic         gpc5_req_valid,
  output logic         gpc5_req_ready,
  input  logic [31:0]  gpc5_req_data,
  output logic         gpc5_rsp_valid,
  output logic [111:0] gpc5_rsp_data,
  input  logic         gpc6_req_valid,
  output logic         gpc6_req_ready,
  input  logic [31:0]  gpc6_req_data,
  output logic         gpc6_rsp_valid,
  output logic [111:0] gpc6_rsp_data,
  input  logic         gpc7_req_valid,
  output logic         gpc7_req_ready,
  input  logic [31:0]  gpc7_req_data,
  output logic         gpc7_rsp_valid,
  output logic [111:0] gpc7_rsp_data,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  logic         core_rst_n;
  logic         ring_side_rst_n;
  logic [4:0]   init_done;
  logic         init_ready;
  logic [47:0]  refill_araddr;

  logic [7:0]   gpc_req_valid;
  logic [7:0]   gpc_req_ready;
  logic [31:0]  gpc_req_data [8];
  logic [7:0]   gpc_rsp_valid;
  logic [111:0] gpc_rsp_data [8];

  logic [3:0]   head_bank [8];
  logic [31:0]  head_data [8][4];
  logic [3:0]   head_pop [8];
  logic [31:0]  bank_head_data [4][8];
  logic [7:0]   lane_grant [4];
  logic [3:0]   req0_valid;
  logic [3:0]   req0_ready;
  logic [34:0]  req0_data [4];
  logic [3:0]   req1_valid;
  logic [3:0]   req1_ready;
  logic [34:0]  req1_data [4];

  logic [1:0]   rsp_valid [4];
  logic [1:0]   rsp_ready [4];
  logic [114:0] rsp_data [4][2];
  logic [7:0]   lane_head_offer [8];
  logic [111:0] lane_head_data [8];
  logic [7:0]   lane_head_pop;
  logic [7:0]   port_grant [8];
  logic [7:0]   result_valid;
  logic [111:0] result_data [8];

  logic [3:0]   bank_fill_req_valid;
  logic [3:0]   bank_fill_req_ready;
  logic [80:0]  bank_fill_req_data [4];
  logic [3:0]   refill_fill_req_valid;
  logic [3:0]   refill_fill_req_ready;
  logic [80:0]  refill_fill_req_data [4];
  logic [3:0]   refill_fill_wr_valid;
  logic [6:0]   refill_fill_wr_queue;
  logic [1:0]   refill_fill_wr_status;
  logic [255:0] refill_fill_wr_data;
  logic [3:0]   bank_fill_wr_valid;
  logic [6:0]   bank_fill_wr_queue;
  logic [1:0]   bank_fill_wr_status;
  logic [255:0] bank_fill_wr_data;
  logic [3:0]   bank_fill_wr_credit;
  logic [3:0]   refill_fill_wr_credit;

  logic [4:0]   cfg_req_valid;
  logic [4:0]   cfg_req_ready;
  logic         cfg_req_write;
  logic [11:0]  cfg_req_addr;
  logic [31:0]  cfg_req_wdata;
  logic [4:0]   cfg_rsp_valid;
  logic [4:0]   cfg_rsp_error;
  logic [31:0]  cfg_rsp_rdata [5];

  logic         access_req;
  logic         access_write;
  logic [15:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_ack;
  logic [1:0]   access_status;
  logic [31:0]  access_rdata;

  // Resets
  wqu_reset_ctrl u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .ring_side_rst_n (ring_side_rst_n)
  );

  // Partitions done clearing
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_ready <= 1'b0;
    end else begin
      init_ready <= init_done == 5'b11111;
    end
  end

  // GPC pins
  assign gpc_req_valid[0] = gpc0_req_valid;
  assign gpc_req_data[0] = gpc0_req_data;
  assign gpc0_req_ready = gpc_req_ready[0];
  assign gpc0_rsp_valid = gpc_rsp_valid[0];
  assign gpc0_rsp_data = gpc_rsp_data[0];

  assign gpc_req_valid[1] = gpc1_req_valid;
  assign gpc_req_data[1] = gpc1_req_data;
  assign gpc1_req_ready = gpc_req_ready[1];
  assign gpc1_rsp_valid = gpc_rsp_valid[1];
  assign gpc1_rsp_data = gpc_rsp_data[1];

  assign gpc_req_valid[2] = gpc2_req_valid;
  assign gpc_req_data[2] = gpc2_req_data;
  assign gpc2_req_ready = gpc_req_ready[2];
  assign gpc2_rsp_valid = gpc_rsp_valid[2];
  assign gpc2_rsp_data = gpc_rsp_data[2];

  assign gpc_req_valid[3] = gpc3_req_valid;
  assign gpc_req_data[3] = gpc3_req_data;
  assign gpc3_req_ready = gpc_req_ready[3];
  assign gpc3_rsp_valid = gpc_rsp_valid[3];
  assign gpc3_rsp_data = gpc_rsp_data[3];

  assign gpc_req_valid[4] = gpc4_req_valid;
  assign gpc_req_data[4] = gpc4_req_data;
  assign gpc4_req_ready = gpc_req_ready[4];
  assign gpc4_rsp_valid = gpc_rsp_valid[4];
  assign gpc4_rsp_data = gpc_rsp_data[4];

  assign gpc_req_valid[5] = gpc5_req_valid;
  assign gpc_req_data[5] = gpc5_req_data;
  assign gpc5_req_ready = gpc_req_ready[5];
  assign gpc5_rsp_valid = gpc_rsp_valid[5];
  assign gpc5_rsp_data = gpc_rsp_data[5];

  assign gpc_req_valid[6] = gpc6_req_valid;
  assign gpc_req_data[6] = gpc6_req_data;
  assign gpc6_req_ready = gpc_req_ready[6];
  assign gpc6_rsp_valid = gpc_rsp_valid[6];
  assign gpc6_rsp_data = gpc_rsp_data[6];

  assign gpc_req_valid[7] = gpc7_req_valid;
  assign gpc_req_data[7] = gpc7_req_data;
  assign gpc7_req_ready = gpc_req_ready[7];
  assign gpc7_rsp_valid = gpc_rsp_valid[7];
  assign gpc7_rsp_data = gpc_rsp_data[7];

  // Port units
  for (genvar k = 0; k < 8; k++) begin : g_port
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign head_pop[k][b] = lane_grant[b][k];
      assign bank_head_data[b][k] = head_data[k][b];
    end

    wqu_port u_port (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .init_ready   (init_ready),
      .req_valid    (gpc_req_valid[k]),
      .req_ready    (gpc_req_ready[k]),
      .req_data     (gpc_req_data[k]),
      .head_bank    (head_bank[k]),
      .head_data    (head_data[k]),
      .head_pop     (head_pop[k]),
      .result_valid (result_valid[k]),
      .result_data  (result_data[k]),
      .rsp_valid    (gpc_rsp_valid[k]),
      .rsp_data     (gpc_rsp_data[k])
    );
  end

  // Request crossbar
  for (genvar b = 0; b < 4; b++) begin : g_lane
    wqu_lane_arbiter #(
      .BANK (b)
    ) u_arbiter (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .head_bank  (head_bank),
      .head_data  (bank_head_data[b]),
      .grant      (lane_grant[b]),
      .req0_valid (req0_valid[b]),
      .req0_ready (req0_ready[b]),
      .req0_data  (req0_data[b]),
      .req1_valid (req1_valid[b]),
      .req1_ready (req1_ready[b]),
      .req1_data  (req1_data[b])
    );
  end

  // Response crossbar: lane buffers, then one arbiter for each port
  for (genvar b = 0; b < 4; b++) begin : g_rsp_lanes
    wqu_rsp_lanes u_lanes (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .in_valid   (rsp_valid[b]),
      .in_ready   (rsp_ready[b]),
      .in_data    (rsp_data[b]),
      .head_offer (lane_head_offer[2*b : 2*b+1]),
      .head_data  (lane_head_data[2*b : 2*b+1]),
      .head_pop   (lane_head_pop[2*b +: 2])
    );
  end

  for (genvar p = 0; p < 8; p++) begin : g_rsp_port
    wqu_rsp_arbiter #(
      .PORT (p)
    ) u_arbiter (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .head_offer   (lane_head_offer),
      .head_data    (lane_head_data),
      .grant        (port_grant[p]),
      .result_valid (result_valid[p]),
      .result_data  (result_data[p])
    );
  end

  always_comb begin
    lane_head_pop = 8'd0;
    for (int p = 0; p < 8; p++) begin
      lane_head_pop = lane_head_pop | port_grant[p];
    end
  end

  wqu_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:0]),
    .scan_out       (scan_out[11:0]),
    .req0_valid     (req0_valid[0]),
    .req0_ready     (req0_ready[0]),
    .req0_data      (req0_data[0]),
    .req1_valid     (req1_valid[0]),
    .req1_ready     (req1_ready[0]),
    .req1_data      (req1_data[0]),
    .rsp0_valid     (rsp_valid[0][0]),
    .rsp0_ready     (rsp_ready[0][0]),
    .rsp0_data      (rsp_data[0][0]),
    .rsp1_valid     (rsp_valid[0][1]),
    .rsp1_ready     (rsp_ready[0][1]),
    .rsp1_data      (rsp_data[0][1]),
    .fill_req_valid (bank_fill_req_valid[0]),
    .fill_req_ready (bank_fill_req_ready[0]),
    .fill_req_data  (bank_fill_req_data[0]),
    .fill_wr_valid  (bank_fill_wr_valid[0]),
    .fill_wr_credit (bank_fill_wr_credit[0]),
    .fill_wr_queue  (bank_fill_wr_queue),
    .fill_wr_status (bank_fill_wr_status),
    .fill_wr_data   (bank_fill_wr_data),
    .cfg_req_valid  (cfg_req_valid[0]),
    .cfg_req_ready  (cfg_req_ready[0]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid[0]),
    .cfg_rsp_error  (cfg_rsp_error[0]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[0]),
    .init_done      (init_done[0])
  );

  wqu_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:12]),
    .scan_out       (scan_out[23:12]),
    .req0_valid     (req0_valid[1]),
    .req0_ready     (req0_ready[1]),
    .req0_data      (req0_data[1]),
    .req1_valid     (req1_valid[1]),
    .req1_ready     (req1_ready[1]),
    .req1_data      (req1_data[1]),
    .rsp0_valid     (rsp_valid[1][0]),
    .rsp0_ready     (rsp_ready[1][0]),
    .rsp0_data      (rsp_data[1][0]),
    .rsp1_valid     (rsp_valid[1][1]),
    .rsp1_ready     (rsp_ready[1][1]),
    .rsp1_data      (rsp_data[1][1]),
    .fill_req_valid (bank_fill_req_valid[1]),
    .fill_req_ready (bank_fill_req_ready[1]),
    .fill_req_data  (bank_fill_req_data[1]),
    .fill_wr_valid  (bank_fill_wr_valid[1]),
    .fill_wr_credit (bank_fill_wr_credit[1]),
    .fill_wr_queue  (bank_fill_wr_queue),
    .fill_wr_status (bank_fill_wr_status),
    .fill_wr_data   (bank_fill_wr_data),
    .cfg_req_valid  (cfg_req_valid[1]),
    .cfg_req_ready  (cfg_req_ready[1]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid[1]),
    .cfg_rsp_error  (cfg_rsp_error[1]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[1]),
    .init_done      (init_done[1])
  );

  wqu_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:24]),
    .scan_out       (scan_out[35:24]),
    .req0_valid     (req0_valid[2]),
    .req0_ready     (req0_ready[2]),
    .req0_data      (req0_data[2]),
    .req1_valid     (req1_valid[2]),
    .req1_ready     (req1_ready[2]),
    .req1_data      (req1_data[2]),
    .rsp0_valid     (rsp_valid[2][0]),
    .rsp0_ready     (rsp_ready[2][0]),
    .rsp0_data      (rsp_data[2][0]),
    .rsp1_valid     (rsp_valid[2][1]),
    .rsp1_ready     (rsp_ready[2][1]),
    .rsp1_data      (rsp_data[2][1]),
    .fill_req_valid (bank_fill_req_valid[2]),
    .fill_req_ready (bank_fill_req_ready[2]),
    .fill_req_data  (bank_fill_req_data[2]),
    .fill_wr_valid  (bank_fill_wr_valid[2]),
    .fill_wr_credit (bank_fill_wr_credit[2]),
    .fill_wr_queue  (bank_fill_wr_queue),
    .fill_wr_status (bank_fill_wr_status),
    .fill_wr_data   (bank_fill_wr_data),
    .cfg_req_valid  (cfg_req_valid[2]),
    .cfg_req_ready  (cfg_req_ready[2]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid[2]),
    .cfg_rsp_error  (cfg_rsp_error[2]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[2]),
    .init_done      (init_done[2])
  );

  wqu_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:36]),
    .scan_out       (scan_out[47:36]),
    .req0_valid     (req0_valid[3]),
    .req0_ready     (req0_ready[3]),
    .req0_data      (req0_data[3]),
    .req1_valid     (req1_valid[3]),
    .req1_ready     (req1_ready[3]),
    .req1_data      (req1_data[3]),
    .rsp0_valid     (rsp_valid[3][0]),
    .rsp0_ready     (rsp_ready[3][0]),
    .rsp0_data      (rsp_data[3][0]),
    .rsp1_valid     (rsp_valid[3][1]),
    .rsp1_ready     (rsp_ready[3][1]),
    .rsp1_data      (rsp_data[3][1]),
    .fill_req_valid (bank_fill_req_valid[3]),
    .fill_req_ready (bank_fill_req_ready[3]),
    .fill_req_data  (bank_fill_req_data[3]),
    .fill_wr_valid  (bank_fill_wr_valid[3]),
    .fill_wr_credit (bank_fill_wr_credit[3]),
    .fill_wr_queue  (bank_fill_wr_queue),
    .fill_wr_status (bank_fill_wr_status),
    .fill_wr_data   (bank_fill_wr_data),
    .cfg_req_valid  (cfg_req_valid[3]),
    .cfg_req_ready  (cfg_req_ready[3]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid[3]),
    .cfg_rsp_error  (cfg_rsp_error[3]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[3]),
    .init_done      (init_done[3])
  );

  // Fill bus
  wqu_fill_bus u_fill_bus (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bank_req_valid   (bank_fill_req_valid),
    .bank_req_ready   (bank_fill_req_ready),
    .bank_req_data    (bank_fill_req_data),
    .refill_req_valid (refill_fill_req_valid),
    .refill_req_ready (refill_fill_req_ready),
    .refill_req_data  (refill_fill_req_data),
    .refill_wr_valid  (refill_fill_wr_valid),
    .refill_wr_queue  (refill_fill_wr_queue),
    .refill_wr_status (refill_fill_wr_status),
    .refill_wr_data   (refill_fill_wr_data),
    .bank_wr_valid    (bank_fill_wr_valid),
    .bank_wr_queue    (bank_fill_wr_queue),
    .bank_wr_status   (bank_fill_wr_status),
    .bank_wr_data     (bank_fill_wr_data),
    .bank_wr_credit   (bank_fill_wr_credit),
    .refill_wr_credit (refill_fill_wr_credit)
  );

  wqu_refill u_refill (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48]),
    .fill_req0_valid (refill_fill_req_valid[0]),
    .fill_req0_ready (refill_fill_req_ready[0]),
    .fill_req0_data  (refill_fill_req_data[0]),
    .fill_req1_valid (refill_fill_req_valid[1]),
    .fill_req1_ready (refill_fill_req_ready[1]),
    .fill_req1_data  (refill_fill_req_data[1]),
    .fill_req2_valid (refill_fill_req_valid[2]),
    .fill_req2_ready (refill_fill_req_ready[2]),
    .fill_req2_data  (refill_fill_req_data[2]),
    .fill_req3_valid (refill_fill_req_valid[3]),
    .fill_req3_ready (refill_fill_req_ready[3]),
    .fill_req3_data  (refill_fill_req_data[3]),
    .fill_wr_valid   (refill_fill_wr_valid),
    .fill_wr_credit  (refill_fill_wr_credit),
    .fill_wr_queue   (refill_fill_wr_queue),
    .fill_wr_status  (refill_fill_wr_status),
    .fill_wr_data    (refill_fill_wr_data),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (refill_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (),
    .axi_arsize      (),
    .axi_arburst     (),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .cfg_req_valid   (cfg_req_valid[4]),
    .cfg_req_ready   (cfg_req_ready[4]),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[4]),
    .cfg_rsp_error   (cfg_rsp_error[4]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[4]),
    .init_done       (init_done[4])
  );

  // Register ring node
  wqu_station_ring u_station_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_side_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_status  (access_status),
    .access_rdata   (access_rdata),
    .core_ready     (init_ready)
  );

  wqu_station_core u_station_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .init_ready    (init_ready),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_status (access_status),
    .access_rdata  (access_rdata),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_error (cfg_rsp_error),
    .cfg_rsp_rdata (cfg_rsp_rdata)
  );

  // Fixed AXI read fields
  // Reads are single 32-byte beats. The constants are driven here rather than
  // through the refill, whose timing view has no arc from its tie cells.
  assign axi_araddr = {refill_araddr[47:5], 5'd0};
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  assign scan_out[68:56] = 13'd0;

endmodule
