// Descriptor slots of the bank (B4). Every queue keeps the line that holds its C in
// four slots of the two descriptor SRAMs, tracked in flops by valid, fill-pending,
// consumed, hold and restart bits. Granted claims read their staged descriptor here,
// cursor updates ask the refill engine for the next line, and returned lines are
// written in the SRAM cycles that the claims leave free.
module wqu_bank_slots (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             g3_valid,
  input  logic [1:0]       g3_kind,
  input  logic [6:0]       g3_queue,
  input  logic [3:0][5:0]  g3_count,
  input  logic [3:0]       g3_grant,
  input  logic [15:1][7:0] g3_sums,
  input  logic [1:0]       g3_c_low,
  input  logic [42:0]      g3_base,
  input  logic [4:0]       g3_code,
  input  logic             cfg_cursor_write,
  input  logic             cfg_config_write,
  input  logic [31:0]      d1_c,
  input  logic             d1_published,

  output logic [3:0]       staged,
  output logic [3:0]       staged_bank,

  output logic [1:0]       desc_ce,
  output logic [1:0]       desc_we,
  output logic [1:0][7:0]  desc_addr,
  output logic [1:0][63:0] desc_wdata,

  input  logic             fill_wr_valid,
  output logic             fill_wr_credit,
  input  logic [6:0]       fill_wr_queue,
  input  logic [1:0]       fill_wr_status,
  input  logic [255:0]     fill_wr_data,
  output logic             line_received,

  output logic             fill_req_valid,
  input  logic             fill_req_ready,
  output logic [80:0]      fill_req_data
);

  localparam logic [1:0] CLAIM = 2'd0;
  localparam logic [1:0] PUBLISH = 2'd1;
  localparam logic [1:0] CONFIG = 2'd3;

  logic [3:0]   slot_valid_q [128];
  logic         slot_pending_q [128];
  logic [3:0]   slot_consumed_q [128];
  logic         slot_hold_q [128];
  logic         slot_restart_q [128];

  logic [1:0]   fb_valid_q;
  logic         fb_head_q;
  logic         fb_tail_q;
  logic [6:0]   fb_queue_q [2];
  logic [1:0]   fb_status_q [2];
  logic [255:0] fb_data_q [2];
  logic [3:0]   fb_done_q;

  logic [1:0]   rq_valid_q;
  logic [80:0]  rq_data_q [2];

  logic         claim_update;
  logic         cursor_update;
  logic         queue_write;
  logic         fill_try;

  logic [3:0]   group_valid;
  logic         group_pending;
  logic         group_hold;
  logic         group_restart;
  logic [3:0]   clear;
  logic         hold_clear;

  logic         fill_active;
  logic [6:0]   fill_queue;
  logic         fill_line;
  logic [255:0] fill_data;
  logic         fill_final;
  logic         fill_same;

  logic [7:0]   total;
  logic         same_line;
  logic [3:0]   taken;
  logic [3:0]   below_c;
  logic         ask;

  logic [1:0]   read_used;
  logic [1:0][7:0] read_addr;
  logic [1:0]   low_done;
  logic [1:0]   high_done;
  logic [1:0]   fill_write;
  logic [3:0]   written;

  logic         ask_valid_q;
  logic [6:0]   ask_queue_q;
  logic [29:0]  ask_line_q;
  logic [42:0]  ask_base_q;
  logic [4:0]   ask_code_q;
  logic         ask_restart_q;
  logic         request_room;
  logic [29:0]  line_mask;
  logic [42:0]  line_address;
  logic [80:0]  request;
  logic         rq_pop;

  // Group of B4
  assign claim_update = g3_valid && g3_kind == CLAIM && g3_code != 5'd0;
  assign cursor_update = g3_valid && g3_kind == CONFIG && cfg_cursor_write;
  assign queue_write = g3_valid && g3_kind == CONFIG && (cfg_cursor_write || cfg_config_write);
  assign fill_try = g3_valid && g3_code != 5'd0
                    && (g3_kind == CLAIM || g3_kind == PUBLISH || cursor_update);

  // Head of the fill buffer
  assign fill_active = fb_valid_q[fb_head_q];
  assign fill_queue = fb_queue_q[fb_head_q];
  assign fill_line = fb_status_q[fb_head_q] == 2'd0;
  assign fill_data = fb_data_q[fb_head_q];
  assign fill_final = fill_active && (!fill_line || fb_done_q == 4'hf);
  assign fill_same = fill_final && fill_queue == g3_queue;

  // Staging
  // A claim is staged when its index old C lies in the line of the group's C and its
  // slot is valid, and no older claim of the group already reads that SRAM.
  always_comb begin
    logic [7:0] position;
    logic [3:0] want;
    logic [3:0] slot_bank;
    logic [3:0] slot_word;
    logic [15:0][7:0] sums;
    logic [3:0][7:0]  prior;

    sums = {g3_sums, 8'd0};
    for (int k = 0; k < 4; k++) begin
      prior[k] = sums[g3_grant & 4'((1 << k) - 1)];
    end
    for (int k = 0; k < 4; k++) begin
      position = 8'(g3_c_low) + prior[k];
      slot_bank[k] = position[0];
      slot_word[k] = position[1];
      want[k] = claim_update && g3_grant[k] && g3_count[k] != 6'd0 && position[7:2] == 6'd0
                && group_valid[position[1:0]];
    end

    read_used = 2'b00;
    read_addr[0] = {g3_queue, 1'b0};
    read_addr[1] = {g3_queue, 1'b0};
    for (int k = 0; k < 4; k++) begin
      staged[k] = want[k] && !read_used[slot_bank[k]];
      staged_bank[k] = slot_bank[k];
      if (staged[k]) begin
        read_used[slot_bank[k]] = 1'b1;
        read_addr[slot_bank[k]] = {g3_queue, slot_word[k]};
      end
    end
  end

  // Slot state
  // Each queue updates its own bits from a few broadcast terms, so only the valid,
  // pending, hold and restart bits of the group's queue are read. A fill that finishes
  // acts before the group in the same cycle. The group does not ask for a line while a
  // fill of its queue finishes, and neither when the request queue is full: a later
  // update of the queue asks again.
  // The restart bit stands for a fetch cursor invalidation. A cursor or queue
  // configuration write sets it, and the queue's next line request carries it, so it
  // reaches the refill engine behind every older request of the queue.
  // An error or drop sets the hold bit only while some slot of its line is still
  // unconsumed. Once C has left the line, or a cursor write has dropped it, holding
  // would only keep the bank from asking for the line that C is in now.
  assign total = g3_grant == 4'd0 ? 8'd0 : g3_sums[g3_grant];
  assign same_line = 9'(g3_c_low) + 9'(total) < 9'd4;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      taken[k] = 2'(k) >= g3_c_low && (!same_line || 2'(k) < d1_c[1:0]);
      below_c[k] = 2'(k) < d1_c[1:0];
    end
  end

  assign group_valid = slot_valid_q[g3_queue];
  assign group_pending = slot_pending_q[g3_queue];
  assign group_hold = slot_hold_q[g3_queue];
  assign group_restart = slot_restart_q[g3_queue];
  assign clear = cursor_update ? 4'hf : (claim_update ? taken : 4'h0);
  assign hold_clear = cursor_update || (claim_update && !same_line);
  assign ask = fill_try && !fill_same && (group_valid & ~clear) == 4'd0 && !group_pending
               && !(group_hold && !hold_clear) && d1_published && request_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 128; q++) begin
        slot_valid_q[q] <= 4'd0;
        slot_pending_q[q] <= 1'b0;
        slot_consumed_q[q] <= 4'd0;
        slot_hold_q[q] <= 1'b0;
        slot_restart_q[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 128; q++) begin
        logic here;
        logic fill_hit;

        here = g3_queue == 7'(q);
        fill_hit = fill_final && fill_queue == 7'(q);
        slot_valid_q[q] <= (slot_valid_q[q] | ({4{fill_hit && fill_line}} & ~slot_consumed_q[q]))
                           & ~({4{here}} & clear);
        slot_pending_q[q] <= (slot_pending_q[q] && !fill_hit) || (here && ask);
        if (here && ask) begin
          slot_consumed_q[q] <= below_c;
        end else if (here && cursor_update) begin
          slot_consumed_q[q] <= 4'hf;
        end else if (here && claim_update && slot_pending_q[q]) begin
          slot_consumed_q[q] <= slot_consumed_q[q] | taken;
        end
        slot_hold_q[q] <= !(here && hold_clear)
                          && (slot_hold_q[q] || (fill_hit && !fill_line && slot_consumed_q[q] != 4'hf));
        slot_restart_q[q] <= !(here && ask) && (slot_restart_q[q] || (here && queue_write));
      end
    end
  end

  // Descriptor SRAMs
  // Slot k of queue x is word {x, k[1]} of SRAM k[0]. A line goes in, two words per
  // SRAM, in cycles without a claim read, and its slots turn valid the cycle after.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      low_done[b] = fb_done_q[b];
      high_done[b] = fb_done_q[b + 2];
      fill_write[b] = fill_active && fill_line && !read_used[b] && !(low_done[b] && high_done[b]);
      desc_ce[b] = read_used[b] || fill_write[b];
      desc_we[b] = !read_used[b];
      desc_addr[b] = read_used[b] ? read_addr[b] : {fill_queue, low_done[b]};
      desc_wdata[b] = low_done[b] ? fill_data[64 * (b + 2) +: 64] : fill_data[64 * b +: 64];
    end
    written[0] = fill_write[0] && !low_done[0];
    written[1] = fill_write[1] && !low_done[1];
    written[2] = fill_write[0] && low_done[0];
    written[3] = fill_write[1] && low_done[1];
  end

  // Fill buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_valid_q <= 2'b00;
      fb_head_q <= 1'b0;
      fb_tail_q <= 1'b0;
      fb_done_q <= 4'd0;
      fill_wr_credit <= 1'b0;
      line_received <= 1'b0;
    end else begin
      if (fill_wr_valid) begin
        fb_valid_q[fb_tail_q] <= 1'b1;
        fb_tail_q <= !fb_tail_q;
      end
      if (fill_final) begin
        fb_valid_q[fb_head_q] <= 1'b0;
        fb_head_q <= !fb_head_q;
        fb_done_q <= 4'd0;
      end else begin
        fb_done_q <= fb_done_q | written;
      end
      fill_wr_credit <= fill_final;
      line_received <= fill_wr_valid && fill_wr_status == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_wr_valid && fb_valid_q[fb_tail_q]));
    end
  end

  always_ff @(posedge clk) begin
    if (fill_wr_valid) begin
      fb_queue_q[fb_tail_q] <= fill_wr_queue;
      fb_status_q[fb_tail_q] <= fill_wr_status;
      fb_data_q[fb_tail_q] <= fill_wr_data;
    end
  end

  // Line request
  // The request is registered once before its address is formed, and the queue counts
  // it while it waits there. The line starts at byte B + 32 * (L mod D/4), so the
  // base adds L masked to the ring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ask_valid_q <= 1'b0;
    end else begin
      ask_valid_q <= ask;
    end
  end

  always_ff @(posedge clk) begin
    ask_queue_q <= g3_queue;
    ask_line_q <= d1_c[31:2];
    ask_base_q <= g3_base;
    ask_code_q <= g3_code;
    ask_restart_q <= group_restart || queue_write;
  end

  assign line_mask = ask_code_q < 5'd2 ? 30'd0 : (30'd1 << (ask_code_q - 5'd2)) - 30'd1;
  assign line_address = ask_base_q + 43'(ask_line_q & line_mask);
  assign request = {ask_restart_q, line_address, ask_line_q, ask_queue_q};
  assign request_room = !rq_valid_q[1] && !(rq_valid_q[0] && ask_valid_q);
  assign rq_pop = rq_valid_q[0] && fill_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid_q <= 2'b00;
    end else begin
      if (rq_pop) begin
        rq_valid_q <= {1'b0, rq_valid_q[1] || ask_valid_q};
      end else if (ask_valid_q) begin
        rq_valid_q <= {rq_valid_q[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rq_pop) begin
      rq_data_q[0] <= rq_valid_q[1] ? rq_data_q[1] : request;
    end else if (ask_valid_q && !rq_valid_q[0]) begin
      rq_data_q[0] <= request;
    end
    if (ask_valid_q && rq_valid_q[0] && !rq_pop) begin
      rq_data_q[1] <= request;
    end
  end

  assign fill_req_valid = rq_valid_q[0];
  assign fill_req_data = rq_data_q[0];

endmodule
