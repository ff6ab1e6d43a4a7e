// Configuration port and event counters of the refill engine.
// One access is taken at a time, and its response follows in the next cycle.
module wqu_refill_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_error,
  output logic [31:0] cfg_rsp_rdata,
  input  logic        count_read,
  input  logic        count_error,
  input  logic        count_drop
);

  logic        ready_q;
  logic        busy_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic        rsp_valid_q;
  logic        rsp_error_q;
  logic [31:0] rsp_rdata_q;

  logic        accept;
  logic [1:0]  region;
  logic [9:0]  index;
  logic        count_access;
  logic [31:0] selected;
  logic [31:0] reads;
  logic [31:0] errors;
  logic [31:0] drops;

  // access register
  assign accept = cfg_req_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      ready_q <= init_done & ~accept;
      busy_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_q <= cfg_req_write;
      addr_q <= cfg_req_addr;
    end
  end

  // decode
  assign region = addr_q[11:10];
  assign index = addr_q[9:0];
  assign count_access = ~write_q & (region == 2'd2) & (index[9:2] == 8'd0) & (index[1:0] != 2'd3);

  // response
  assign selected = index[1] ? drops : (index[0] ? errors : reads);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= busy_q;
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q) begin
      rsp_error_q <= ~count_access;
      rsp_rdata_q <= count_access ? selected : 32'd0;
    end
  end

  // counters
  wqu_refill_counter u_reads (
    .clk   (clk),
    .rst_n (rst_n),
    .count (count_read),
    .value (reads)
  );

  wqu_refill_counter u_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .count (count_error),
    .value (errors)
  );

  wqu_refill_counter u_drops (
    .clk   (clk),
    .rst_n (rst_n),
    .count (count_drop),
    .value (drops)
  );

  assign cfg_req_ready = ready_q;
  assign cfg_rsp_valid = rsp_valid_q;
  assign cfg_rsp_error = rsp_error_q;
  assign cfg_rsp_rdata = rsp_rdata_q;

endmodule
