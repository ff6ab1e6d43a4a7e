// Bank request registers and the round robin that feeds the fetch cursor stage.
// Each bank has one request register, and its ready flop rises the cycle after
// the register is granted. One bank never gets more than a request every other
// cycle anyway, because its fetch cursor SRAM needs a read and a write for each.
module wqu_refill_intake (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            init_done,
  input  logic [3:0]      req_valid,
  output logic [3:0]      req_ready,
  input  logic [3:0][80:0] req_data,
  input  logic [3:0]      enable,
  output logic            grant_valid,
  output logic [1:0]      grant_bank,
  output logic [80:0]     grant_data
);

  logic [3:0]       full_q;
  logic [3:0]       ready_q;
  logic [3:0][80:0] entry_q;
  logic [1:0]       last_q;
  logic [3:0]       eligible;
  logic [3:0]       take;
  logic [3:0]       granted;
  logic [3:0]       full_d;

  // round robin, starting after the last grant
  assign eligible = full_q & enable;

  always_comb begin
    grant_valid = 1'b0;
    grant_bank = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[last_q + 2'(step)]) begin
        grant_valid = 1'b1;
        grant_bank = last_q + 2'(step);
      end
    end
  end

  assign grant_data = entry_q[grant_bank];

  // request registers
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      take[n] = req_valid[n] & ready_q[n];
      granted[n] = grant_valid & (grant_bank == 2'(n));
      full_d[n] = take[n] | (full_q[n] & ~granted[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
      ready_q <= '0;
      last_q <= 2'd3;
    end else begin
      full_q <= full_d;
      ready_q <= {4{init_done}} & ~full_d;
      if (grant_valid) begin
        last_q <= grant_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (take[n]) begin
        entry_q[n] <= req_data[n];
      end
    end
  end

  assign req_ready = ready_q;

endmodule
