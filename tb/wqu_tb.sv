`timescale 1ns/1ps

// Top-level testbench of the work queue unit; +test=NAME selects the case
module wqu_tb;
  import wqu_model_pkg::*;
  import wqu_test_pkg::*;

  // ------------------------------------------------------------ clocks, pins
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en = 0;
  logic test_mode;
  logic [68:0] scan_in = '0;
  logic [68:0] scan_out;

  logic [7:0] gpc_req_valid;
  logic [7:0] gpc_req_ready;
  logic [7:0][31:0] gpc_req_data;
  logic [7:0] gpc_rsp_valid;
  logic [7:0][111:0] gpc_rsp_data;

  logic axi_arvalid;
  logic axi_arready;
  logic [47:0] axi_araddr;
  logic [5:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [5:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic ring_drive_n;

  assign rst_n = core_rst_n;
  assign test_mode = test_mode_pin;
  assign ring_rst_n = ring_async_n & ring_drive_n;

  wqu dut (
    .gpc0_req_valid (gpc_req_valid[0]), .gpc0_req_ready (gpc_req_ready[0]), .gpc0_req_data (gpc_req_data[0]),
    .gpc0_rsp_valid (gpc_rsp_valid[0]), .gpc0_rsp_data (gpc_rsp_data[0]),
    .gpc1_req_valid (gpc_req_valid[1]), .gpc1_req_ready (gpc_req_ready[1]), .gpc1_req_data (gpc_req_data[1]),
    .gpc1_rsp_valid (gpc_rsp_valid[1]), .gpc1_rsp_data (gpc_rsp_data[1]),
    .gpc2_req_valid (gpc_req_valid[2]), .gpc2_req_ready (gpc_req_ready[2]), .gpc2_req_data (gpc_req_data[2]),
    .gpc2_rsp_valid (gpc_rsp_valid[2]), .gpc2_rsp_data (gpc_rsp_data[2]),
    .gpc3_req_valid (gpc_req_valid[3]), .gpc3_req_ready (gpc_req_ready[3]), .gpc3_req_data (gpc_req_data[3]),
    .gpc3_rsp_valid (gpc_rsp_valid[3]), .gpc3_rsp_data (gpc_rsp_data[3]),
    .gpc4_req_valid (gpc_req_valid[4]), .gpc4_req_ready (gpc_req_ready[4]), .gpc4_req_data (gpc_req_data[4]),
    .gpc4_rsp_valid (gpc_rsp_valid[4]), .gpc4_rsp_data (gpc_rsp_data[4]),
    .gpc5_req_valid (gpc_req_valid[5]), .gpc5_req_ready (gpc_req_ready[5]), .gpc5_req_data (gpc_req_data[5]),
    .gpc5_rsp_valid (gpc_rsp_valid[5]), .gpc5_rsp_data (gpc_rsp_data[5]),
    .gpc6_req_valid (gpc_req_valid[6]), .gpc6_req_ready (gpc_req_ready[6]), .gpc6_req_data (gpc_req_data[6]),
    .gpc6_rsp_valid (gpc_rsp_valid[6]), .gpc6_rsp_data (gpc_rsp_data[6]),
    .gpc7_req_valid (gpc_req_valid[7]), .gpc7_req_ready (gpc_req_ready[7]), .gpc7_req_data (gpc_req_data[7]),
    .gpc7_rsp_valid (gpc_rsp_valid[7]), .gpc7_rsp_data (gpc_rsp_data[7]),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wqu_gpc_agent u_gpc (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (gpc_req_valid),
    .req_ready (gpc_req_ready),
    .req_data  (gpc_req_data),
    .rsp_valid (gpc_rsp_valid),
    .rsp_data  (gpc_rsp_data)
  );

  wqu_axi_slave u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  wqu_ring_master u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .rst_drive_n (ring_drive_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data)
  );

  // ------------------------------------------------------------------- main
  initial begin
    string test_name;
    int unsigned seed;
    int unsigned wd_us;
    int hi_ps;
    int lo_ps;
    real ring_phase_ns;
    wqu_test test;

    $timeformat(-9, 1, " ns", 0);
    model_init();
    test_name = "semantics";
    seed = 1;
    wd_us = 200;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("watchdog_us=%d", wd_us));
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    salt = 16'(rand64());
    ring_phase_ns = real'(urand(10000)) / 1000.0;
    hi_ps = int'(clk_period_ns * 500.0);
    lo_ps = int'(clk_period_ns * 1000.0) - hi_ps;
    info($sformatf("test %s, seed %0d, clk %0.3f ns, ring_clk phase %0.3f ns", test_name, seed, clk_period_ns, ring_phase_ns));

    fork
      // Power-on reset
      // A simulator applies an asynchronous reset on its edge only, so the
      // pin starts high and falls before the first clock edge. From a random
      // start the synchronizers would otherwise wait for a clock.
      begin
        #0.1;
        core_rst_n = 0;
      end
      forever begin
        #(real'(hi_ps) / 1000.0) clk = 1;
        #(real'(lo_ps) / 1000.0) clk = 0;
      end
      begin
        #(ring_phase_ns);
        forever #5.0 ring_clk = ~ring_clk;
      end
      begin
        #(real'(wd_us) * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, wd_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    test = new();
    test.run(test_name);
  end

endmodule
