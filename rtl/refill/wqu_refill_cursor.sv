// Fetch cursors: the reset sweep and the read-compare-write of every line
// request. A request reads its SRAM in the intake cycle and compares in the next
// (stage F), where the same SRAM takes the write of the new cursor. So an SRAM is
// closed to new reads while a request of its own sits in F, which also orders two
// requests of one queue without any bypass. An SRAM word holds the last line
// fetched and a valid bit, which is the fetch cursor minus one and saves an
// incrementer in front of the write. A request with the restart bit set stands
// for a cursor or queue configuration write since the queue's last request, so
// it skips the compare.
module wqu_refill_cursor (
  input  logic        clk,
  input  logic        rst_n,
  output logic        init_done,
  input  logic        room,
  output logic [3:0]  bank_enable,
  input  logic        grant_valid,
  input  logic [1:0]  grant_bank,
  input  logic [80:0] grant_data,
  output logic        accept_valid,
  output logic        drop_valid,
  output logic [8:0]  result_queue,
  output logic [42:0] result_address
);

  logic        init_done_q;
  logic [7:0]  sweep_q;
  logic        f_valid_q;
  logic [8:0]  f_queue_q;
  logic [29:0] f_line_q;
  logic [42:0] f_address_q;
  logic        f_restart_q;

  logic [1:0]  f_here;
  logic [1:0]  f_write;
  logic [1:0]  read_here;
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][33:0] ram_wdata;
  logic [1:0][33:0] ram_rdata;
  logic [7:0]  grant_word;
  logic [33:0] cursor;
  logic        fetched;
  logic        drop;
  logic        unused;

  // reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= '0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      sweep_q <= sweep_q + 8'd1;
      init_done_q <= sweep_q == 8'hff;
    end
  end

  assign init_done = init_done_q;

  // slot arbitration
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      f_here[s] = f_valid_q & (f_queue_q[0] == 1'(s));
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      bank_enable[n] = room & ~f_here[n % 2];
    end
  end

  // fetch cursor SRAMs, queue q in SRAM q[0] at word q[8:1]
  assign grant_word = {grant_data[6:0], grant_bank[1]};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      f_write[s] = f_here[s] & ~drop;
      read_here[s] = grant_valid & (grant_bank[0] == 1'(s));
      ram_ce[s] = ~init_done_q | f_write[s] | read_here[s];
      ram_we[s] = ~init_done_q | f_write[s];
      if (!init_done_q) begin
        ram_addr[s] = sweep_q;
      end else if (f_here[s]) begin
        ram_addr[s] = f_queue_q[8:1];
      end else begin
        ram_addr[s] = grant_word;
      end
      ram_wdata[s] = {3'b000, f_here[s], f_line_q};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_ram
    wqu_sram_256x34 u_ram (
      .clk   (clk),
      .ce    (ram_ce[s]),
      .we    (ram_we[s]),
      .addr  (ram_addr[s]),
      .wdata (ram_wdata[s]),
      .rdata (ram_rdata[s])
    );
  end

  // stage F
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid_q <= 1'b0;
    end else begin
      f_valid_q <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      f_queue_q <= {grant_data[6:0], grant_bank};
      f_line_q <= grant_data[36:7];
      f_address_q <= grant_data[79:37];
      f_restart_q <= grant_data[80];
    end
  end

  assign cursor = ram_rdata[f_queue_q[0]];

  wqu_refill_fetched u_fetched (
    .line    (f_line_q),
    .last    (cursor[29:0]),
    .fetched (fetched)
  );

  assign drop = f_valid_q & ~f_restart_q & cursor[30] & fetched;

  assign accept_valid = f_valid_q & ~drop;
  assign drop_valid = drop;
  assign result_queue = f_queue_q;
  assign result_address = f_address_q;

  assign unused = ^cursor[33:31];

endmodule
