// GPC port unit: a small pool of request entries in front of the crossbar, and
// the port's response register. Each bank has its own head, the oldest entry
// for that bank, so a request waiting for a busy bank never holds back one for
// an idle bank. Each entry records the older entries of its bank, which keeps a
// port's requests to one bank in order. req_ready is a flop, high while an
// entry is free and the partitions have finished their clearing sweep, and the
// heads are registered a cycle ahead so that the lane arbiters start from flops.
module wqu_port #(
  parameter int ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_ready,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_data,

  output logic [3:0]   head_bank,
  output logic [31:0]  head_data [4],
  input  logic [3:0]   head_pop,

  input  logic         result_valid,
  input  logic [111:0] result_data,
  output logic         rsp_valid,
  output logic [111:0] rsp_data
);

  logic [23:0]        entry [ENTRIES];
  logic [23:0]        entry_in;
  logic [23:0]        head_entry [4];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_wait [ENTRIES];
  logic [ENTRIES-1:0] head_sel [4];

  logic               push;
  logic [3:0]         push_bank;
  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] popped;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] arrival_wait;
  logic [ENTRIES-1:0] wait_next [ENTRIES];
  logic [ENTRIES-1:0] second [4];
  logic [3:0]         has_second;
  logic [ENTRIES-1:0] sel_next [4];
  logic [3:0]         head_next;

  // Push into the lowest free entry
  assign push = req_valid && req_ready;
  assign push_bank = push ? 4'd1 << req_data[3:2] : 4'd0;

  always_comb begin
    logic taken;

    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_slot[e] = !entry_valid[e] && !taken;
      taken = taken || !entry_valid[e];
    end
  end

  assign written = push ? free_slot : '0;

  always_comb begin
    popped = '0;
    for (int b = 0; b < 4; b++) begin
      if (head_pop[b]) begin
        popped = popped | head_sel[b];
      end
    end
  end

  assign valid_next = (entry_valid & ~popped) | written;

  // An entry keeps bits [23:2] and the kind. A nonzero reserved field and
  // opcodes 2 and 3 all answer error, so they share one bit, and the head is
  // rebuilt with reserved field 1 and opcode 0 for the bank to decode.
  assign entry_in = {req_data[31:24] != 8'd0 || req_data[1], req_data[0], req_data[23:2]};

  // Older entries of the same bank
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      arrival_wait[e] = entry_valid[e] && !popped[e] && entry[e][1:0] == req_data[3:2];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      for (int o = 0; o < ENTRIES; o++) begin
        if (o == e) begin
          wait_next[e][o] = 1'b0;
        end else if (written[e]) begin
          wait_next[e][o] = arrival_wait[o];
        end else begin
          wait_next[e][o] = entry_wait[e][o] && !popped[o];
        end
      end
    end
  end

  // Next heads
  // Only a bank's head can pop, so its next head is the entry whose one older
  // entry is that head. The late pop then only steers the choice.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        second[b][e] = entry_valid[e] && head_bank[b] && entry_wait[e] == head_sel[b];
      end
      has_second[b] = second[b] != '0;
      if (head_pop[b]) begin
        sel_next[b] = has_second[b] ? second[b] : (push_bank[b] ? written : '0);
      end else begin
        sel_next[b] = head_bank[b] ? head_sel[b] : (push_bank[b] ? written : '0);
      end
      head_next[b] = sel_next[b] != '0;
    end
  end

  // Pool control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_bank <= 4'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_wait[e] <= '0;
      end
      for (int b = 0; b < 4; b++) begin
        head_sel[b] <= '0;
      end
    end else begin
      entry_valid <= valid_next;
      head_bank <= head_next;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_wait[e] <= wait_next[e];
      end
      for (int b = 0; b < 4; b++) begin
        head_sel[b] <= sel_next[b];
      end
    end
  end

  // The port's handshake flops reset asynchronously, so that a reset that
  // falls just ahead of an edge already holds them low at that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= init_ready && !(&valid_next);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (written[e]) begin
        entry[e] <= entry_in;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_entry[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head_entry[b] = head_entry[b] | ({24{head_sel[b][e]}} & entry[e]);
      end
      head_data[b] = {7'd0, head_entry[b][23], head_entry[b][21:0], 1'b0, head_entry[b][22]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((head_pop & ~head_bank) == 4'd0);
    end
  end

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
