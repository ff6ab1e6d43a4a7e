// Fill bus stage at the top: line requests from the banks to the refill
// engine, completions back to the banks, and the banks' credits.
module wqu_fill_bus (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   bank_req_valid,
  output logic [3:0]   bank_req_ready,
  input  logic [80:0]  bank_req_data [4],
  output logic [3:0]   refill_req_valid,
  input  logic [3:0]   refill_req_ready,
  output logic [80:0]  refill_req_data [4],

  input  logic [3:0]   refill_wr_valid,
  input  logic [6:0]   refill_wr_queue,
  input  logic [1:0]   refill_wr_status,
  input  logic [255:0] refill_wr_data,
  output logic [3:0]   bank_wr_valid,
  output logic [6:0]   bank_wr_queue,
  output logic [1:0]   bank_wr_status,
  output logic [255:0] bank_wr_data,

  input  logic [3:0]   bank_wr_credit,
  output logic [3:0]   refill_wr_credit
);

  // Line requests
  for (genvar b = 0; b < 4; b++) begin : g_req
    wqu_fill_slice #(
      .WIDTH (81)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (bank_req_valid[b]),
      .in_ready  (bank_req_ready[b]),
      .in_data   (bank_req_data[b]),
      .out_valid (refill_req_valid[b]),
      .out_ready (refill_req_ready[b]),
      .out_data  (refill_req_data[b])
    );
  end

  // Completions and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wr_valid <= 4'd0;
      refill_wr_credit <= 4'd0;
    end else begin
      bank_wr_valid <= refill_wr_valid;
      refill_wr_credit <= bank_wr_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_wr_valid != 4'd0) begin
      bank_wr_queue <= refill_wr_queue;
      bank_wr_status <= refill_wr_status;
      bank_wr_data <= refill_wr_data;
    end
  end

endmodule
