// GPC port unit: a two-entry request queue in front of the crossbar, and the
// port's response register. req_ready is a flop, high while an entry is free
// and the partitions have finished their clearing sweep. The head's bank is
// decoded a cycle ahead into head_bank (one-hot, zero when the queue is empty)
// so that the lane arbiters start from a flop.
module wqu_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_ready,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_data,

  output logic [3:0]   head_bank,
  output logic [31:0]  head_data,
  input  logic         head_pop,

  input  logic         result_valid,
  input  logic [111:0] result_data,
  output logic         rsp_valid,
  output logic [111:0] rsp_data
);

  logic [31:0] entry [2];
  logic [3:0]  entry_bank [2];
  logic [1:0]  entry_valid;
  logic        write_ptr;
  logic        read_ptr;
  logic        push;
  logic [1:0]  written;
  logic [1:0]  popped;
  logic [1:0]  valid_next;
  logic        read_next;
  logic [3:0]  bank_next [2];

  assign push = req_valid && req_ready;
  assign written = push ? (write_ptr ? 2'b10 : 2'b01) : 2'b00;
  assign popped = head_pop ? (read_ptr ? 2'b10 : 2'b01) : 2'b00;
  assign valid_next = (entry_valid & ~popped) | written;
  assign read_next = read_ptr ^ head_pop;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      bank_next[slot] = written[slot] ? 4'd1 << req_data[3:2] : entry_bank[slot];
    end
  end

  // Queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      head_bank <= 4'd0;
    end else begin
      entry_valid <= valid_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_next;
      head_bank <= valid_next[read_next] ? bank_next[read_next] : 4'd0;
    end
  end

  // The port's handshake flops reset asynchronously, so that a reset that
  // falls just ahead of an edge already holds them low at that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= init_ready && (valid_next != 2'b11);
    end
  end

  // Queue storage
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (written[slot]) begin
        entry[slot] <= req_data;
        entry_bank[slot] <= bank_next[slot];
      end
    end
  end

  assign head_data = entry[read_ptr];

  // Response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      rsp_data <= result_data;
    end
  end

endmodule
