// Cursor bank: claims and publishes for the 128 queues q with q[1:0] equal to the bank
// number, local index q[8:2]. Requests pass B0 to B5: window, SRAM reads, cursor
// loop, descriptor slots and response buffer. After reset the cursor and configuration
// SRAMs are cleared, one word a cycle, before init_done rises.
module wqu_bank #(
  parameter int WINDOW = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [34:0]  req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [34:0]  req1_data,

  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [114:0] rsp0_data,
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [114:0] rsp1_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [80:0]  fill_req_data,
  input  logic         fill_wr_valid,
  output logic         fill_wr_credit,
  input  logic [6:0]   fill_wr_queue,
  input  logic [1:0]   fill_wr_status,
  input  logic [255:0] fill_wr_data,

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

  localparam int RSP_ROWS = 3;

  logic         sweeping;
  logic [6:0]   sweep_addr_q;

  logic         issue;
  logic [6:0]   issue_queue;
  logic         issue_hold;
  logic [1:0]   rsp_moved;

  logic         cfg_pending;
  logic [6:0]   cfg_queue;
  logic         cfg_taken;
  logic         cfg_cursor_write;
  logic         cfg_config_write;
  logic         cfg_cursor_word;
  logic [31:0]  cfg_wdata;

  logic         g1_valid;
  logic [1:0]   g1_kind;
  logic [6:0]   g1_queue;
  logic [3:0]   g1_slots;
  logic [3:0][5:0] g1_count;
  logic [3:0][6:0] g1_tag;
  logic [3:0][2:0] g1_port;

  logic [63:0]  cursor_rdata;
  logic [63:0]  config_rdata;
  logic [63:0]  config_wdata;

  logic         d1_valid;
  logic [6:0]   d1_queue;
  logic [31:0]  d1_c;
  logic [31:0]  d1_a;
  logic         d1_published;
  logic [31:0]  producer;

  logic         g3_valid;
  logic [1:0]   g3_kind;
  logic [6:0]   g3_queue;
  logic [3:0]   g3_slots;
  logic [3:0][5:0] g3_count;
  logic [3:0][6:0] g3_tag;
  logic [3:0][2:0] g3_port;
  logic [3:0]   g3_grant;
  logic [15:1][7:0] g3_sums;
  logic [31:0]  g3_c;
  logic [31:0]  g3_a;
  logic [42:0]  g3_base;
  logic [4:0]   g3_code;
  logic [15:0]  g3_watermark;
  logic         g3_fits;

  logic [3:0]   staged;
  logic [3:0]   staged_bank;
  logic [1:0]   desc_ce;
  logic [1:0]   desc_we;
  logic [1:0][7:0]  desc_addr;
  logic [1:0][63:0] desc_wdata;
  logic [63:0]  desc0_rdata;
  logic [63:0]  desc1_rdata;
  logic         line_received;

  logic [3:0]   r4_valid;
  logic [3:0][2:0]  r4_port;
  logic [3:0][6:0]  r4_tag;
  logic [3:0][1:0]  r4_status;
  logic [3:0][5:0]  r4_granted;
  logic [3:0][31:0] r4_old;
  logic [3:0]   r4_staged;
  logic [3:0]   r4_bank;

  logic [3:0]   event_grants;
  logic [3:0]   event_refusals;
  logic [3:1]   event_merges;
  logic         event_publish;
  logic         event_full;
  logic [3:0]   event_low_water;
  logic [3:0]   event_errors;
  logic [7:0][31:0] counters;

  logic         unused_scan;

  // Scan chains are stitched by the flow
  assign scan_out = 12'd0;
  assign unused_scan = scan_en ^ (^scan_in);

  // Clearing sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_addr_q <= 7'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_addr_q <= sweep_addr_q + 7'd1;
      init_done <= sweep_addr_q == 7'd127;
    end
  end

  assign sweeping = !init_done;

  // B0, B1
  wqu_bank_window #(
    .WINDOW    (WINDOW),
    .RSP_DEPTH (4 * RSP_ROWS)
  ) u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_done   (init_done),
    .req0_valid  (req0_valid),
    .req0_ready  (req0_ready),
    .req0_data   (req0_data),
    .req1_valid  (req1_valid),
    .req1_ready  (req1_ready),
    .req1_data   (req1_data),
    .cfg_pending (cfg_pending),
    .cfg_queue   (cfg_queue),
    .cfg_taken   (cfg_taken),
    .issue_hold  (issue_hold),
    .rsp_moved   (rsp_moved),
    .issue       (issue),
    .issue_queue (issue_queue),
    .g1_valid    (g1_valid),
    .g1_kind     (g1_kind),
    .g1_queue    (g1_queue),
    .g1_slots    (g1_slots),
    .g1_count    (g1_count),
    .g1_tag      (g1_tag),
    .g1_port     (g1_port)
  );

  // Cursor SRAM: C in [31:0], A = P - C in [63:32]
  wqu_rf_128x64 u_cursor_ram (
    .clk   (clk),
    .ren   (issue),
    .raddr (issue_queue),
    .rdata (cursor_rdata),
    .wen   (sweeping || d1_valid),
    .waddr (sweeping ? sweep_addr_q : d1_queue),
    .wdata (sweeping ? 64'd0 : {d1_a, d1_c})
  );

  // Configuration SRAM
  wqu_sram_128x64 u_config_ram (
    .clk   (clk),
    .ce    (sweeping || issue_hold || issue),
    .we    (sweeping || issue_hold),
    .addr  (sweeping ? sweep_addr_q : (issue_hold ? g1_queue : issue_queue)),
    .wdata (sweeping ? 64'd0 : config_wdata),
    .rdata (config_rdata)
  );

  wqu_bank_cfg u_cfg (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (init_done),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_error (cfg_rsp_error),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .pending       (cfg_pending),
    .queue         (cfg_queue),
    .taken         (cfg_taken),
    .g1_valid      (g1_valid),
    .g1_kind       (g1_kind),
    .config_rdata  (config_rdata),
    .issue_hold    (issue_hold),
    .config_wdata  (config_wdata),
    .cursor_write  (cfg_cursor_write),
    .config_write  (cfg_config_write),
    .cursor_word   (cfg_cursor_word),
    .wdata         (cfg_wdata),
    .g3_valid      (g3_valid),
    .g3_kind       (g3_kind),
    .g3_c          (g3_c),
    .producer      (producer),
    .g3_base       (g3_base),
    .g3_code       (g3_code),
    .g3_watermark  (g3_watermark),
    .counters      (counters)
  );

  // B2, B3
  wqu_bank_cursor u_cursor (
    .clk              (clk),
    .rst_n            (rst_n),
    .g1_valid         (g1_valid),
    .g1_kind          (g1_kind),
    .g1_queue         (g1_queue),
    .g1_slots         (g1_slots),
    .g1_count         (g1_count),
    .g1_tag           (g1_tag),
    .g1_port          (g1_port),
    .cursor_rdata     (cursor_rdata),
    .config_rdata     (config_rdata),
    .cfg_cursor_write (cfg_cursor_write),
    .cfg_cursor_word  (cfg_cursor_word),
    .cfg_wdata        (cfg_wdata),
    .d1_valid         (d1_valid),
    .d1_queue         (d1_queue),
    .d1_c             (d1_c),
    .d1_a             (d1_a),
    .d1_published     (d1_published),
    .g3_valid         (g3_valid),
    .g3_kind          (g3_kind),
    .g3_queue         (g3_queue),
    .g3_slots         (g3_slots),
    .g3_count         (g3_count),
    .g3_tag           (g3_tag),
    .g3_port          (g3_port),
    .g3_grant         (g3_grant),
    .g3_sums          (g3_sums),
    .g3_c             (g3_c),
    .g3_a             (g3_a),
    .g3_base          (g3_base),
    .g3_code          (g3_code),
    .g3_watermark     (g3_watermark),
    .g3_fits          (g3_fits)
  );

  // B4
  wqu_bank_slots u_slots (
    .clk              (clk),
    .rst_n            (rst_n),
    .g3_valid         (g3_valid),
    .g3_kind          (g3_kind),
    .g3_queue         (g3_queue),
    .g3_count         (g3_count),
    .g3_grant         (g3_grant),
    .g3_sums          (g3_sums),
    .g3_c_low         (g3_c[1:0]),
    .g3_base          (g3_base),
    .g3_code          (g3_code),
    .cfg_cursor_write (cfg_cursor_write),
    .cfg_config_write (cfg_config_write),
    .d1_c             (d1_c),
    .d1_published     (d1_published),
    .staged           (staged),
    .staged_bank      (staged_bank),
    .desc_ce          (desc_ce),
    .desc_we          (desc_we),
    .desc_addr        (desc_addr),
    .desc_wdata       (desc_wdata),
    .fill_wr_valid    (fill_wr_valid),
    .fill_wr_credit   (fill_wr_credit),
    .fill_wr_queue    (fill_wr_queue),
    .fill_wr_status   (fill_wr_status),
    .fill_wr_data     (fill_wr_data),
    .line_received    (line_received),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_data    (fill_req_data)
  );

  wqu_sram_256x64 u_desc0_ram (
    .clk   (clk),
    .ce    (desc_ce[0]),
    .we    (desc_we[0]),
    .addr  (desc_addr[0]),
    .wdata (desc_wdata[0]),
    .rdata (desc0_rdata)
  );

  wqu_sram_256x64 u_desc1_ram (
    .clk   (clk),
    .ce    (desc_ce[1]),
    .we    (desc_we[1]),
    .addr  (desc_addr[1]),
    .wdata (desc_wdata[1]),
    .rdata (desc1_rdata)
  );

  wqu_bank_result u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .g3_valid      (g3_valid),
    .g3_kind       (g3_kind),
    .g3_slots      (g3_slots),
    .g3_count      (g3_count),
    .g3_tag        (g3_tag),
    .g3_port       (g3_port),
    .g3_grant      (g3_grant),
    .g3_sums       (g3_sums),
    .g3_c          (g3_c),
    .g3_a          (g3_a),
    .g3_code       (g3_code),
    .g3_watermark  (g3_watermark),
    .g3_fits       (g3_fits),
    .staged        (staged),
    .staged_bank   (staged_bank),
    .r4_valid      (r4_valid),
    .r4_port       (r4_port),
    .r4_tag        (r4_tag),
    .r4_status     (r4_status),
    .r4_granted    (r4_granted),
    .r4_old        (r4_old),
    .r4_staged     (r4_staged),
    .r4_bank       (r4_bank),
    .event_grants    (event_grants),
    .event_refusals  (event_refusals),
    .event_merges    (event_merges),
    .event_publish   (event_publish),
    .event_full      (event_full),
    .event_low_water (event_low_water),
    .event_errors    (event_errors),
    .producer        (producer)
  );

  wqu_bank_counters u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_grants    (event_grants),
    .event_refusals  (event_refusals),
    .event_merges    (event_merges),
    .event_publish   (event_publish),
    .event_full      (event_full),
    .event_low_water (event_low_water),
    .event_errors    (event_errors),
    .event_line      (line_received),
    .counters        (counters)
  );

  // B5
  wqu_bank_rspbuf #(
    .ROWS (RSP_ROWS)
  ) u_rspbuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .r4_valid    (r4_valid),
    .r4_port     (r4_port),
    .r4_tag      (r4_tag),
    .r4_status   (r4_status),
    .r4_granted  (r4_granted),
    .r4_old      (r4_old),
    .r4_staged   (r4_staged),
    .r4_bank     (r4_bank),
    .desc0_rdata (desc0_rdata),
    .desc1_rdata (desc1_rdata),
    .rsp0_valid  (rsp0_valid),
    .rsp0_ready  (rsp0_ready),
    .rsp0_data   (rsp0_data),
    .rsp1_valid  (rsp1_valid),
    .rsp1_ready  (rsp1_ready),
    .rsp1_data   (rsp1_data),
    .moved       (rsp_moved)
  );

endmodule
