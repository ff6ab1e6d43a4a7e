// Configuration port of the bank. One access is taken at a time and joins the window
// as an entry of its queue. Queue configuration writes are merged into the word read
// in B1 and written back in the next cycle, while B1 holds off its own read. Every
// access answers when it reaches B4.
module wqu_bank_cfg (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            init_done,

  input  logic            cfg_req_valid,
  output logic            cfg_req_ready,
  input  logic            cfg_req_write,
  input  logic [11:0]     cfg_req_addr,
  input  logic [31:0]     cfg_req_wdata,
  output logic            cfg_rsp_valid,
  output logic            cfg_rsp_error,
  output logic [31:0]     cfg_rsp_rdata,

  output logic            pending,
  output logic [6:0]      queue,
  input  logic            taken,

  input  logic            g1_valid,
  input  logic [1:0]      g1_kind,
  input  logic [63:0]     config_rdata,
  output logic            issue_hold,
  output logic [63:0]     config_wdata,

  output logic            cursor_write,
  output logic            config_write,
  output logic            cursor_word,
  output logic [31:0]     wdata,

  input  logic            g3_valid,
  input  logic [1:0]      g3_kind,
  input  logic [31:0]     g3_c,
  input  logic [31:0]     producer,
  input  logic [42:0]     g3_base,
  input  logic [4:0]      g3_code,
  input  logic [15:0]     g3_watermark,
  input  logic [7:0][31:0] counters
);

  localparam logic [1:0] CONFIG = 2'd3;

  logic        busy_q;
  logic        pending_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  logic [1:0]  region;
  logic [9:0]  index;
  logic        depth_ok;
  logic [4:0]  depth_code;
  logic        error;
  logic        error_q;
  logic [4:0]  depth_code_q;
  logic [6:0]  queue_q;
  logic        config_write_q;
  logic        cursor_write_q;
  logic        accept;
  logic        respond;
  logic [31:0] rdata;

  assign accept = cfg_req_valid && cfg_req_ready;
  assign respond = g3_valid && g3_kind == CONFIG;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      pending_q <= 1'b0;
      cfg_req_ready <= 1'b0;
    end else begin
      busy_q <= accept || (busy_q && !respond);
      pending_q <= accept || (pending_q && !taken);
      cfg_req_ready <= init_done && !accept && !(busy_q && !respond);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_q <= cfg_req_write;
      addr_q <= cfg_req_addr;
      wdata_q <= cfg_req_wdata;
    end
  end

  // Decode
  assign region = addr_q[11:10];
  assign index = addr_q[9:0];

  // DEPTH takes 0 or exactly one bit set in [16:2]
  always_comb begin
    depth_ok = wdata_q == 32'd0;
    depth_code = 5'd0;
    for (int b = 2; b <= 16; b++) begin
      if (wdata_q == 32'd1 << b) begin
        depth_ok = 1'b1;
        depth_code = 5'(b);
      end
    end
  end

  always_comb begin
    error = 1'b1;
    unique case (region)
      2'd0: begin
        error = index[9];
        if (write_q && index[1:0] == 2'd0 && wdata_q[4:0] != 5'd0) begin
          error = 1'b1;
        end
        if (write_q && index[1:0] == 2'd2 && !depth_ok) begin
          error = 1'b1;
        end
      end
      2'd1: error = index[9:8] != 2'd0;
      2'd2: error = write_q || index[9:3] != 7'd0;
      default: error = 1'b1;
    endcase
  end

  // The decode is registered. An access reaches the window two cycles after it is
  // taken at the earliest, so the registers are settled by then.
  always_ff @(posedge clk) begin
    error_q <= error;
    depth_code_q <= depth_code;
    queue_q <= region == 2'd1 ? index[7:1] : index[8:2];
    config_write_q <= region == 2'd0 && write_q && !error;
    cursor_write_q <= region == 2'd1 && write_q && !error;
  end

  assign pending = pending_q;
  assign queue = queue_q;
  assign cursor_write = cursor_write_q;
  assign config_write = config_write_q;
  assign cursor_word = index[0];
  assign wdata = wdata_q;

  // Write-back of a queue configuration word: base[47:5] in [42:0], depth code in
  // [47:43], watermark in [63:48]
  assign issue_hold = g1_valid && g1_kind == CONFIG && config_write_q;

  always_comb begin
    config_wdata = config_rdata;
    unique case (index[1:0])
      2'd0: config_wdata[26:0] = wdata_q[31:5];
      2'd1: config_wdata[42:27] = wdata_q[15:0];
      2'd2: config_wdata[47:43] = depth_code_q;
      default: config_wdata[63:48] = wdata_q[15:0];
    endcase
  end

  // Response
  always_comb begin
    rdata = 32'd0;
    if (!error_q && !write_q) begin
      unique case (region)
        2'd0: begin
          unique case (index[1:0])
            2'd0: rdata = {g3_base[26:0], 5'd0};
            2'd1: rdata = {16'd0, g3_base[42:27]};
            2'd2: rdata = g3_code == 5'd0 ? 32'd0 : 32'd1 << g3_code;
            default: rdata = {16'd0, g3_watermark};
          endcase
        end
        2'd1: rdata = index[0] ? g3_c : producer;
        default: rdata = counters[index[2:0]];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= respond;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rsp_error <= error_q;
    cfg_rsp_rdata <= rdata;
  end

endmodule
