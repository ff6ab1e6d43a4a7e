// Combiner window of the bank (B0 and B1). Lane pairs are registered in B0 and join
// the window behind the older entries. Every cycle the oldest entry issues as a group,
// together with up to three younger claims to its queue taken from window places 1 to
// 3 and the B0 pair, and the window is compacted. The B0 pair takes part in the pick
// directly, so a request on an idle bank issues in the cycle it sits in B0.
module wqu_bank_window #(
  parameter int WINDOW = 8,
  parameter int RSP_DEPTH = 12
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            init_done,

  input  logic            req0_valid,
  output logic            req0_ready,
  input  logic [34:0]     req0_data,
  input  logic            req1_valid,
  output logic            req1_ready,
  input  logic [34:0]     req1_data,

  input  logic            cfg_pending,
  input  logic [6:0]      cfg_queue,
  output logic            cfg_taken,

  input  logic            issue_hold,
  input  logic [1:0]      rsp_moved,
  output logic            issue,
  output logic [6:0]      issue_queue,

  output logic            g1_valid,
  output logic [1:0]      g1_kind,
  output logic [6:0]      g1_queue,
  output logic [3:0]      g1_slots,
  output logic [3:0][5:0] g1_count,
  output logic [3:0][6:0] g1_tag,
  output logic [3:0][2:0] g1_port
);

  localparam int POSITIONS = WINDOW + 2;
  localparam int LANE0 = WINDOW;
  localparam int LANE1 = WINDOW + 1;
  localparam int CANDIDATES = 5;
  localparam int SPOT [CANDIDATES] = '{1, 2, 3, LANE0, LANE1};

  localparam logic [1:0] CLAIM = 2'd0;
  localparam logic [1:0] PUBLISH = 2'd1;
  localparam logic [1:0] BAD = 2'd2;
  localparam logic [1:0] CONFIG = 2'd3;

  logic        ready_q;
  logic        cfg_slot_q;
  logic        b0_cfg_q;
  logic        b0_valid0_q;
  logic        b0_valid1_q;
  logic [34:0] b0_data0_q;
  logic [34:0] b0_data1_q;
  logic        unused_bank;
  logic [WINDOW-1:0] valid_q;
  logic [4:0]  count_q;
  logic [4:0]  reserved_q;

  logic [1:0]  entry_kind_q [WINDOW];
  logic [6:0]  entry_queue_q [WINDOW];
  logic [5:0]  entry_count_q [WINDOW];
  logic [6:0]  entry_tag_q [WINDOW];
  logic [2:0]  entry_port_q [WINDOW];

  logic [1:0]  pos_kind [POSITIONS];
  logic [6:0]  pos_queue [POSITIONS];
  logic [5:0]  pos_count [POSITIONS];
  logic [6:0]  pos_tag [POSITIONS];
  logic [2:0]  pos_port [POSITIONS];
  logic [POSITIONS-1:0] pos_valid;

  logic        head_in_window;
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [6:0]  head_queue;
  logic [5:0]  head_count;
  logic [6:0]  head_tag;
  logic [2:0]  head_port;

  logic [POSITIONS-1:0]  after_head;
  logic [POSITIONS-1:0]  fence;
  logic [CANDIDATES-1:0] same_port_ahead;
  logic [CANDIDATES-1:0] eligible;
  logic [CANDIDATES-1:0] chosen;
  logic [1:0]            ahead [CANDIDATES + 1];
  logic [1:0]            merged;

  logic [3:0]      slot_valid;
  logic [3:1][5:0] slot_count;
  logic [3:1][6:0] slot_tag;
  logic [3:1][2:0] slot_port;

  logic [WINDOW:0]      at_count;
  logic [WINDOW+1:0]    filled;
  logic [4:0]           removed [POSITIONS];
  logic [4:0]           removed_all;
  logic [POSITIONS-1:0] keep;
  logic [WINDOW-1:0]    valid_next;
  logic [4:0]           count_next;
  logic                 room;
  logic [1:0]  next_kind [WINDOW];
  logic [6:0]  next_queue [WINDOW];
  logic [5:0]  next_count [WINDOW];
  logic [6:0]  next_tag [WINDOW];
  logic [2:0]  next_port [WINDOW];
  logic [2:0]  responses;
  logic [2:0]  issued_q;
  logic        credit;

  function automatic logic [1:0] lane_kind(input logic [7:0] reserved, input logic [1:0] opcode);
    if (reserved != 8'd0 || opcode[1]) begin
      return BAD;
    end
    if (opcode[0]) begin
      return PUBLISH;
    end
    return CLAIM;
  endfunction

  // B0 lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid0_q <= 1'b0;
      b0_valid1_q <= 1'b0;
      b0_cfg_q <= 1'b0;
    end else begin
      b0_valid0_q <= req0_valid && ready_q;
      b0_valid1_q <= req1_valid && ready_q;
      b0_cfg_q <= cfg_slot_q;
    end
  end

  // Bits [3:2] are the bank number, which the crossbar has already used.
  always_ff @(posedge clk) begin
    b0_data0_q <= req0_data;
    b0_data1_q <= req1_data;
  end

  assign unused_bank = ^{b0_data0_q[3:2], b0_data1_q[3:2]};
  assign req0_ready = ready_q;
  assign req1_ready = ready_q;
  assign cfg_taken = cfg_slot_q;

  // Candidates: the window in age order, then the B0 pair
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      pos_kind[i] = entry_kind_q[i];
      pos_queue[i] = entry_queue_q[i];
      pos_count[i] = entry_count_q[i];
      pos_tag[i] = entry_tag_q[i];
      pos_port[i] = entry_port_q[i];
      pos_valid[i] = valid_q[i];
    end

    // A configuration access borrows lane 0 in a cycle that the lanes leave empty.
    pos_kind[LANE0] = b0_cfg_q ? CONFIG : lane_kind(b0_data0_q[31:24], b0_data0_q[1:0]);
    pos_queue[LANE0] = b0_cfg_q ? cfg_queue : b0_data0_q[10:4];
    pos_count[LANE0] = b0_data0_q[16:11];
    pos_tag[LANE0] = b0_data0_q[23:17];
    pos_port[LANE0] = b0_data0_q[34:32];
    pos_valid[LANE0] = b0_valid0_q || b0_cfg_q;

    pos_kind[LANE1] = lane_kind(b0_data1_q[31:24], b0_data1_q[1:0]);
    pos_queue[LANE1] = b0_data1_q[10:4];
    pos_count[LANE1] = b0_data1_q[16:11];
    pos_tag[LANE1] = b0_data1_q[23:17];
    pos_port[LANE1] = b0_data1_q[34:32];
    pos_valid[LANE1] = b0_valid1_q;
  end

  // Head
  assign head_in_window = valid_q[0];
  assign head_valid = valid_q[0] || pos_valid[LANE0];
  assign head_kind = head_in_window ? pos_kind[0] : pos_kind[LANE0];
  assign head_queue = head_in_window ? pos_queue[0] : pos_queue[LANE0];
  assign head_count = head_in_window ? pos_count[0] : pos_count[LANE0];
  assign head_tag = head_in_window ? pos_tag[0] : pos_tag[LANE0];
  assign head_port = head_in_window ? pos_port[0] : pos_port[LANE0];

  // Merge
  // A younger claim joins the group only if no entry between it and the head is a
  // publish or configuration access to its queue. It must also be the oldest entry of
  // its port after the head, which keeps every port's order and needs no look at the
  // head's queue, so that this term comes straight from the registers.
  always_comb begin
    logic [POSITIONS-1:0] below;
    logic                 claim;
    int                   p;

    for (int j = 0; j < POSITIONS; j++) begin
      after_head[j] = pos_valid[j] && j != 0 && (j != LANE0 || head_in_window);
      fence[j] = after_head[j] && pos_kind[j] != CLAIM && pos_queue[j] == head_queue;
    end

    for (int c = 0; c < CANDIDATES; c++) begin
      p = SPOT[c];
      below = '0;
      same_port_ahead[c] = 1'b0;
      for (int i = 0; i < p; i++) begin
        below[i] = 1'b1;
        same_port_ahead[c] = same_port_ahead[c]
                             || (after_head[i] && pos_kind[i] != CONFIG && pos_port[i] == pos_port[p]);
      end
      claim = after_head[p] && pos_kind[p] == CLAIM && head_kind == CLAIM && pos_queue[p] == head_queue;
      eligible[c] = claim && !same_port_ahead[c] && !(|(fence & below));
    end
  end

  // Merged claims ahead of each candidate, at most three
  always_comb begin
    logic [2:0] total;

    total = 3'd0;
    for (int c = 0; c <= CANDIDATES; c++) begin
      ahead[c] = total >= 3'd3 ? 2'd3 : total[1:0];
      if (c < CANDIDATES) begin
        total = total + 3'(eligible[c]);
      end
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      chosen[c] = eligible[c] && ahead[c] != 2'd3;
    end
    merged = ahead[CANDIDATES];
  end

  // Group slots in age order
  always_comb begin
    slot_valid = {merged == 2'd3, merged >= 2'd2, merged != 2'd0, 1'b1};
    slot_count = '0;
    slot_tag = '0;
    slot_port = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int k = 1; k < 4; k++) begin
        if (chosen[c] && ahead[c] == 2'(k - 1)) begin
          slot_count[k] = slot_count[k] | pos_count[SPOT[c]];
          slot_tag[k] = slot_tag[k] | pos_tag[SPOT[c]];
          slot_port[k] = slot_port[k] | pos_port[SPOT[c]];
        end
      end
    end
  end

  // Issue
  // A configuration access waits for a cycle without issue before it and leaves one
  // after it, so that a cursor write is never next to a group in the cursor loop.
  assign issue = head_valid && !issue_hold && credit
                 && !(g1_valid && (head_kind == CONFIG || g1_kind == CONFIG));
  assign issue_queue = head_queue;

  // Compaction
  // Every kept entry moves down by the number of entries issued ahead of it. The B0
  // pair goes behind the window entries, found from the one-hot count.
  always_comb begin
    for (int i = 0; i <= WINDOW; i++) begin
      at_count[i] = (i == 0 || valid_q[i - 1]) && (i == WINDOW || !valid_q[i]);
    end
    for (int i = 0; i <= WINDOW + 1; i++) begin
      filled[i] = (i < WINDOW && valid_q[i])
                  || (pos_valid[LANE0] && i <= WINDOW && at_count[i])
                  || (pos_valid[LANE1] && i >= 1 && at_count[i - 1]);
    end

    removed[0] = 5'd0;
    for (int j = 1; j < POSITIONS; j++) begin
      if (!issue) begin
        removed[j] = 5'd0;
      end else if (j <= 3) begin
        removed[j] = 5'd1 + 5'(ahead[j - 1]);
      end else if (j == LANE1) begin
        removed[j] = 5'd1 + 5'(ahead[4]);
      end else begin
        removed[j] = 5'd1 + 5'(ahead[3]);
      end
    end
    removed_all = issue ? 5'd1 + 5'(merged) : 5'd0;

    keep = pos_valid;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (issue && chosen[c]) begin
        keep[SPOT[c]] = 1'b0;
      end
    end
    if (issue) begin
      keep[0] = 1'b0;
      if (!head_in_window) begin
        keep[LANE0] = 1'b0;
      end
    end
  end

  always_comb begin
    logic take;

    for (int i = 0; i < WINDOW; i++) begin
      next_kind[i] = '0;
      next_queue[i] = '0;
      next_count[i] = '0;
      next_tag[i] = '0;
      next_port[i] = '0;
      for (int j = i; j < WINDOW && j <= i + 4; j++) begin
        take = keep[j] && removed[j] == 5'(j - i);
        next_kind[i] = next_kind[i] | ({2{take}} & pos_kind[j]);
        next_queue[i] = next_queue[i] | ({7{take}} & pos_queue[j]);
        next_count[i] = next_count[i] | ({6{take}} & pos_count[j]);
        next_tag[i] = next_tag[i] | ({7{take}} & pos_tag[j]);
        next_port[i] = next_port[i] | ({3{take}} & pos_port[j]);
      end
      take = 1'b0;
      for (int s = 0; s <= 4; s++) begin
        if (i + s <= WINDOW && removed[LANE0] == 5'(s) && at_count[i + s]) begin
          take = keep[LANE0];
        end
      end
      next_kind[i] = next_kind[i] | ({2{take}} & pos_kind[LANE0]);
      next_queue[i] = next_queue[i] | ({7{take}} & pos_queue[LANE0]);
      next_count[i] = next_count[i] | ({6{take}} & pos_count[LANE0]);
      next_tag[i] = next_tag[i] | ({7{take}} & pos_tag[LANE0]);
      next_port[i] = next_port[i] | ({3{take}} & pos_port[LANE0]);
      take = 1'b0;
      for (int s = 0; s <= 4; s++) begin
        if (i + s >= 1 && i + s - 1 <= WINDOW && removed[LANE1] == 5'(s) && at_count[i + s - 1]) begin
          take = keep[LANE1];
        end
      end
      next_kind[i] = next_kind[i] | ({2{take}} & pos_kind[LANE1]);
      next_queue[i] = next_queue[i] | ({7{take}} & pos_queue[LANE1]);
      next_count[i] = next_count[i] | ({6{take}} & pos_count[LANE1]);
      next_tag[i] = next_tag[i] | ({7{take}} & pos_tag[LANE1]);
      next_port[i] = next_port[i] | ({3{take}} & pos_port[LANE1]);
    end
  end

  // Occupancy and lane ready
  // The pair granted now lands in B0 next cycle and needs its room one cycle later,
  // when nothing may have issued in between, so two more places are kept for it.
  // The issued count arrives late, so every result is formed for each count first.
  always_comb begin
    logic [4:0] total;

    total = count_q + 5'(pos_valid[LANE0]) + 5'(pos_valid[LANE1]);
    count_next = 5'd0;
    room = 1'b0;
    valid_next = '0;
    for (int r = 0; r <= 4; r++) begin
      if (removed_all == 5'(r)) begin
        count_next = total - 5'(r);
        room = total - 5'(r) + {3'd0, ready_q, 1'b0} + 5'(cfg_slot_q) + 5'd2 <= 5'(WINDOW);
        for (int i = 0; i < WINDOW; i++) begin
          valid_next[i] = i + r <= WINDOW + 1 && filled[i + r];
        end
      end
    end
  end

  // Response buffer places, counting the group issued last cycle one cycle late
  // The group's own size is checked, not a full group of four. Keeping four places
  // for every group holds the buffer to the eight responses in flight, so a publish
  // that issues alone leaves the lanes an answer short.
  assign credit = reserved_q + 5'(issued_q) + 5'd1 + 5'(merged) <= 5'(RSP_DEPTH);
  assign responses = issue && head_kind != CONFIG ? 3'd1 + 3'(merged) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      cfg_slot_q <= 1'b0;
      valid_q <= '0;
      count_q <= '0;
      reserved_q <= '0;
      issued_q <= 3'd0;
    end else begin
      ready_q <= init_done && room && !(cfg_pending && !cfg_slot_q);
      cfg_slot_q <= init_done && room && cfg_pending && !cfg_slot_q;
      valid_q <= valid_next;
      count_q <= count_next;
      issued_q <= responses;
      reserved_q <= reserved_q + 5'(issued_q) - 5'(rsp_moved);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      entry_kind_q[i] <= next_kind[i];
      entry_queue_q[i] <= next_queue[i];
      entry_count_q[i] <= next_count[i];
      entry_tag_q[i] <= next_tag[i];
      entry_port_q[i] <= next_port[i];
    end
  end

  // B1 group register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
    end else begin
      g1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    g1_kind <= head_kind;
    g1_queue <= head_queue;
    g1_slots <= slot_valid;
    g1_count <= {slot_count, head_count};
    g1_tag <= {slot_tag, head_tag};
    g1_port <= {slot_port, head_port};
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(req1_valid && ready_q && !req0_valid));
      assert (count_next <= 5'(WINDOW));
      assert (valid_q == WINDOW'((1 << count_q) - 1));
    end
  end

endmodule
