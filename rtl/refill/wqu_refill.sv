// Descriptor refill partition: fill request intake, fetch cursors, AXI4 read
// master, outstanding-read table, line buffer and fill bus driver.
// A request goes from its bank register to the fetch cursor stage, then as a
// new line to the issue queue or as a duplicate to the dropped queue. Issued
// reads hold an AXI ID until their completion has gone out on the fill bus.
module wqu_refill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         fill_req0_valid,
  output logic         fill_req0_ready,
  input  logic [80:0]  fill_req0_data,
  input  logic         fill_req1_valid,
  output logic         fill_req1_ready,
  input  logic [80:0]  fill_req1_data,
  input  logic         fill_req2_valid,
  output logic         fill_req2_ready,
  input  logic [80:0]  fill_req2_data,
  input  logic         fill_req3_valid,
  output logic         fill_req3_ready,
  input  logic [80:0]  fill_req3_data,
  output logic [3:0]   fill_wr_valid,
  input  logic [3:0]   fill_wr_credit,
  output logic [6:0]   fill_wr_queue,
  output logic [1:0]   fill_wr_status,
  output logic [255:0] fill_wr_data,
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
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic         cfg_req_write,
  input  logic [11:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic         cfg_rsp_error,
  output logic [31:0]  cfg_rsp_rdata,
  output logic         init_done
);

  logic [3:0]       req_ready;
  logic [3:0]       bank_enable;
  logic             grant_valid;
  logic [1:0]       grant_bank;
  logic [80:0]      grant_data;
  logic             room;

  logic             accept_valid;
  logic             drop_valid;
  logic [8:0]       result_queue;
  logic [42:0]      result_address;

  logic             issue_valid;
  logic [51:0]      issue_head;
  logic             issue_pop;
  logic [2:0]       issue_count;
  logic             dropped_valid;
  logic [8:0]       dropped_queue;
  logic             dropped_pop;
  logic [2:0]       dropped_count;

  logic             ar_fire;
  logic             alloc_valid;
  logic [5:0]       alloc_id;
  logic [1:0]       alloc_bank;
  logic             free_valid;
  logic [5:0]       free_id;
  logic [6:0]       table_queue;

  logic             read_next;
  logic             read_valid;
  logic [5:0]       read_id;
  logic [255:0]     line_data;
  logic             retire;
  logic [5:0]       retire_id;
  logic             retire_error;

  logic             unused;

  // intake
  wqu_refill_intake u_intake (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_done   (init_done),
    .req_valid   ({fill_req3_valid, fill_req2_valid, fill_req1_valid, fill_req0_valid}),
    .req_ready   (req_ready),
    .req_data    ({fill_req3_data, fill_req2_data, fill_req1_data, fill_req0_data}),
    .enable      (bank_enable),
    .grant_valid (grant_valid),
    .grant_bank  (grant_bank),
    .grant_data  (grant_data)
  );

  assign fill_req0_ready = req_ready[0];
  assign fill_req1_ready = req_ready[1];
  assign fill_req2_ready = req_ready[2];
  assign fill_req3_ready = req_ready[3];

  // Take a request only while both queues behind stage F can still take two
  // entries, one for the request now in F and one for the new one.
  assign room = (issue_count <= 3'd2) & (dropped_count <= 3'd2);

  // fetch cursors
  wqu_refill_cursor u_cursor (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .room           (room),
    .bank_enable    (bank_enable),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_data     (grant_data),
    .accept_valid   (accept_valid),
    .drop_valid     (drop_valid),
    .result_queue   (result_queue),
    .result_address (result_address)
  );

  // issue and dropped queues
  wqu_refill_fifo #(
    .WIDTH      (52),
    .INDEX_BITS (2)
  ) u_issue_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (accept_valid),
    .push_data  ({result_address, result_queue}),
    .pop        (issue_pop),
    .head_valid (issue_valid),
    .head_data  (issue_head),
    .count      (issue_count)
  );

  wqu_refill_fifo #(
    .WIDTH      (9),
    .INDEX_BITS (2)
  ) u_dropped_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (drop_valid),
    .push_data  (result_queue),
    .pop        (dropped_pop),
    .head_valid (dropped_valid),
    .head_data  (dropped_queue),
    .count      (dropped_count)
  );

  // AXI read address, IDs, outstanding-read table
  wqu_refill_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (issue_valid),
    .head_queue    (issue_head[8:0]),
    .head_address  (issue_head[51:9]),
    .head_pop      (issue_pop),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .ar_fire       (ar_fire),
    .alloc_valid   (alloc_valid),
    .alloc_id      (alloc_id),
    .alloc_bank    (alloc_bank),
    .free_valid    (free_valid),
    .free_id       (free_id),
    .table_read    (read_valid),
    .table_read_id (read_id),
    .table_queue   (table_queue)
  );

  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // AXI read data, line buffer
  wqu_refill_return u_return (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .read_next    (read_next),
    .read_valid   (read_valid),
    .read_id      (read_id),
    .line_data    (line_data),
    .retire       (retire),
    .retire_id    (retire_id),
    .retire_error (retire_error)
  );

  // fill bus
  wqu_refill_send u_send (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc_valid    (alloc_valid),
    .alloc_id       (alloc_id),
    .alloc_bank     (alloc_bank),
    .retire         (retire),
    .retire_id      (retire_id),
    .retire_error   (retire_error),
    .drop_valid     (dropped_valid),
    .drop_queue     (dropped_queue),
    .drop_pop       (dropped_pop),
    .read_next      (read_next),
    .read_valid     (read_valid),
    .read_id        (read_id),
    .line_data      (line_data),
    .table_queue    (table_queue),
    .free_valid     (free_valid),
    .free_id        (free_id),
    .fill_wr_valid  (fill_wr_valid),
    .fill_wr_credit (fill_wr_credit),
    .fill_wr_queue  (fill_wr_queue),
    .fill_wr_status (fill_wr_status),
    .fill_wr_data   (fill_wr_data)
  );

  // configuration and counters
  wqu_refill_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (init_done),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_error (cfg_rsp_error),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .count_read    (ar_fire),
    .count_error   (retire & retire_error),
    .count_drop    (drop_valid)
  );

  // The flow stitches the scan chains. Every register is read-only.
  assign scan_out = 8'd0;
  assign unused = scan_en ^ (^scan_in) ^ (^cfg_req_wdata);

endmodule
