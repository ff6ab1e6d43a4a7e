`timescale 1ns/1ps

// Reference model and scoreboard of the work queue unit, shared by the testbench agents
package wqu_model_pkg;

  localparam int PORTS = 8;
  localparam int QUEUES = 512;
  localparam int BANKS = 4;

  localparam logic [31:0] ID_A0 = 32'h5751_00A0;
  localparam logic [31:0] ID_B0 = 32'h5751_00B0;

  localparam logic [1:0] OP_CLAIM = 2'd0;
  localparam logic [1:0] OP_PUBLISH = 2'd1;

  localparam int ST_OK = 0;
  localparam int ST_SHORT = 1;
  localparam int ST_FULL = 2;
  localparam int ST_ERROR = 3;

  localparam logic [7:0] NODE_ID = 8'h01;
  localparam int RING_OK = 0;
  localparam int RING_NOT_READY = 1;
  localparam int RING_BAD = 2;
  localparam int RING_LOST = 4;

  localparam logic [15:0] ADDR_COUNTERS = 16'h0C00;
  localparam logic [15:0] ADDR_REFILL = 16'h0C40;
  localparam logic [15:0] ADDR_ID = 16'h0C80;

  // Every queue owns a 2 MB window of descriptor memory, split in two halves so
  // that a reconfigured queue can move away from lines still in flight.
  localparam logic [31:0] REGION = 32'h4000_0000;
  localparam int REGION_SHIFT = 21;

  // Responses within this many clk edges of the core reset pin falling are
  // not held against the model. After power-on the port outputs also go
  // unchecked for that long, because flops start at random values.
  localparam int RESET_GRACE = 6;

  // ---------------------------------------------------------------- run state
  // Scalars that one process sets and another reads are public: Verilator
  // otherwise drops a write that a later write in the same task overrides,
  // even when the task waits in between.
  int unsigned errors /*verilator public_flat_rw*/ = 0;
  int unsigned max_errors /*verilator public_flat_rw*/ = 20;
  longint unsigned cycle /*verilator public_flat_rw*/ = 0;
  longint unsigned rcycle /*verilator public_flat_rw*/ = 0;
  bit rev_b0 /*verilator public_flat_rw*/ = 0;
  longint unsigned rng /*verilator public_flat_rw*/ = 64'h9E37_79B9_7F4A_7C15;
  bit verbose /*verilator public_flat_rw*/ = 0;

  // pins and clock edges shared with the test sequences
  event clk_tick;
  event ring_tick;
  logic core_rst_n /*verilator public_flat_rw*/ = 1;
  logic ring_async_n /*verilator public_flat_rw*/ = 1;
  logic test_mode_pin /*verilator public_flat_rw*/ = 0;
  bit ring_rst_busy /*verilator public_flat_rw*/ = 1;
  real clk_period_ns /*verilator public_flat_rw*/ = 1.111;

  // core reset tracking
  bit in_reset /*verilator public_flat_rw*/ = 1;
  bit in_grace /*verilator public_flat_rw*/ = 1;
  int reset_gen /*verilator public_flat_rw*/ = 0;
  bit core_ready /*verilator public_flat_rw*/ = 0;
  longint unsigned core_ready_cycle /*verilator public_flat_rw*/ = 0;
  longint unsigned core_ready_rcycle /*verilator public_flat_rw*/ = 0;
  longint unsigned first_ready_cycle [PORTS];
  bit powered_up /*verilator public_flat_rw*/ = 0;

  // port handshake signals high at the last clk edge before a core reset, gathered over the run
  logic [7:0] fall_ready /*verilator public_flat_rw*/ = '0;
  logic [7:0] fall_rsp /*verilator public_flat_rw*/ = '0;
  bit fall_arvalid /*verilator public_flat_rw*/ = 0;
  bit fall_rready /*verilator public_flat_rw*/ = 0;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR at %t, cycle %0d: %s", $realtime, cycle, msg);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void info(string msg);
    $display("[%t, cycle %0d] %s", $realtime, cycle, msg);
  endfunction

  // ------------------------------------------------------------------- random
  function automatic void seed_random(int unsigned seed);
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng == 0) rng = 1;
    repeat (8) void'(rand64());
  endfunction

  function automatic longint unsigned rand64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int unsigned urand(int unsigned n);
    if (n == 0) return 0;
    return int'(rand64() % longint'(n));
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(urand(hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return urand(100) < pct;
  endfunction

  function automatic int sdiff(logic [31:0] a, logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return $signed(d);
  endfunction

  function automatic logic [31:0] smax(logic [31:0] a, logic [31:0] b);
    return (sdiff(a, b) >= 0) ? a : b;
  endfunction

  function automatic logic [31:0] smin(logic [31:0] a, logic [31:0] b);
    return (sdiff(a, b) <= 0) ? a : b;
  endfunction

  // -------------------------------------------------------- descriptor memory
  logic [63:0] mem [logic [44:0]];
  logic [15:0] salt /*verilator public_flat_rw*/ = 16'h5A17;

  function automatic logic [63:0] desc_value(int q, int epoch, logic [31:0] index);
    logic [6:0] e;
    logic [8:0] qn;
    e = epoch[6:0];
    qn = q[8:0];
    return {e, qn, salt, index};
  endfunction

  function automatic logic [63:0] mem_read(logic [47:0] addr);
    if (mem.exists(addr[47:3])) return mem[addr[47:3]];
    return {16'hDEAD, addr};
  endfunction

  // ---------------------------------------------------------------- queues
  logic [47:0] q_base [QUEUES];
  logic [31:0] q_depth [QUEUES];
  logic [15:0] q_wm [QUEUES];
  logic [47:0] q_prev_base [QUEUES];
  logic [31:0] q_prev_depth [QUEUES];

  // While the bench rewrites a queue's configuration the block sees each
  // write before the bench does, and a read it starts in between can use any
  // mix of old and new values. Such reads are only checked against the rings.
  bit q_cfg_busy [QUEUES];
  longint unsigned q_cfg_until [QUEUES];
  logic [47:0] q_next_base [QUEUES];
  logic [31:0] q_next_depth [QUEUES];
  int q_epoch [QUEUES];
  int q_sync [QUEUES];

  // Cursor knowledge. p0/c0 are values the cursor is known to have passed;
  // pl/cl are lower bounds and pu/cu upper bounds on the live cursors;
  // pf/cf are the ends of the contiguous runs of answered requests, and pw is
  // the end of what the bench producer has written and pushed.
  logic [31:0] q_p0 [QUEUES];
  logic [31:0] q_c0 [QUEUES];
  logic [31:0] q_pl [QUEUES];
  logic [31:0] q_cl [QUEUES];
  logic [31:0] q_pu [QUEUES];
  logic [31:0] q_cu [QUEUES];
  logic [31:0] q_pf [QUEUES];
  logic [31:0] q_cf [QUEUES];
  logic [31:0] q_pw [QUEUES];

  // Answered ranges that are not yet contiguous, by offset from c0 or p0, and
  // the set of cursor values that answered requests are known to have left.
  int unsigned c_pend [QUEUES][logic [31:0]];
  int unsigned p_pend [QUEUES][logic [31:0]];
  bit c_bound [QUEUES][logic [31:0]];
  bit p_bound [QUEUES][logic [31:0]];
  logic [31:0] c_need [QUEUES][$];
  logic [31:0] p_need [QUEUES][$];

  int q_inflight [QUEUES];
  int q_claims_inflight [QUEUES];
  int q_queued [QUEUES];
  bit q_frozen [QUEUES];

  // AXI reads per queue
  int q_reads_out [QUEUES];
  int unsigned q_reads [QUEUES];
  logic [31:0] q_cl_at_r [QUEUES];
  logic [31:0] q_prev_cu [QUEUES];
  logic [31:0] q_prev_pu [QUEUES];
  logic [31:0] q_prev_low [QUEUES];
  bit q_err_line [QUEUES][logic [31:0]];

  int unsigned q_staged [QUEUES];

  // per port and queue: issue order and the cursors its answers reached
  int unsigned pq_issued [PORTS][QUEUES];
  int unsigned pq_answered [PORTS][QUEUES];
  logic [31:0] pq_cend [PORTS][QUEUES];
  logic [31:0] pq_pend [PORTS][QUEUES];
  bit pq_cend_valid [PORTS][QUEUES];
  bit pq_pend_valid [PORTS][QUEUES];

  // AXI reads by ID
  bit rd_valid [64];
  int rd_q [64];
  int rd_sync [64];
  bit rd_known [64];
  logic [31:0] rd_line [64];
  int axi_outstanding /*verilator public_flat_rw*/ = 0;
  longint unsigned last_axi_cycle /*verilator public_flat_rw*/ = 0;
  longint unsigned axi_reads_total /*verilator public_flat_rw*/ = 0;
  longint unsigned axi_beats_total /*verilator public_flat_rw*/ = 0;
  longint unsigned last_r_cycle /*verilator public_flat_rw*/ = 0;

  // register writes whose outcome a reset left open
  logic [31:0] reg_alt [logic [15:0]];

  function automatic int qbank(int q);
    return q & 3;
  endfunction

  function automatic bit enabled(int q);
    return q_depth[q] != 0;
  endfunction

  function automatic bit q_idle(int q);
    return q_inflight[q] == 0 && q_queued[q] == 0;
  endfunction

  function automatic logic [47:0] index_addr(int q, logic [31:0] index);
    logic [31:0] slot;
    slot = index & (q_depth[q] - 1);
    return q_base[q] + {13'd0, slot, 3'd0};
  endfunction

  function automatic void write_desc(int q, logic [31:0] index);
    logic [47:0] a;
    a = index_addr(q, index);
    mem[a[47:3]] = desc_value(q, q_epoch[q], index);
  endfunction

  function automatic void fill_descs(int q, logic [31:0] from, logic [31:0] to);
    for (logic [31:0] i = from; i != to; i++) write_desc(q, i);
  endfunction

  // Restart the cursor bookkeeping of an idle queue at known cursor values.
  function automatic void cursor_sync(int q, logic [31:0] p, logic [31:0] c);
    q_prev_cu[q] = q_cu[q];
    q_prev_pu[q] = q_pu[q];
    q_prev_low[q] = q_c0[q];
    q_p0[q] = p;
    q_pl[q] = p;
    q_pu[q] = p;
    q_pf[q] = p;
    q_pw[q] = p;
    q_c0[q] = c;
    q_cl[q] = c;
    q_cu[q] = c;
    q_cf[q] = c;
    c_pend[q].delete();
    p_pend[q].delete();
    c_bound[q].delete();
    p_bound[q].delete();
    c_bound[q][0] = 1;
    p_bound[q][0] = 1;
    c_need[q].delete();
    p_need[q].delete();
    q_cl_at_r[q] = c;
    q_err_line[q].delete();
    q_sync[q]++;
    for (int p = 0; p < PORTS; p++) begin
      pq_cend_valid[p][q] = 0;
      pq_pend_valid[p][q] = 0;
    end
  endfunction

  // ------------------------------------------------------------ bank counters
  logic [31:0] cnt_grants [BANKS];
  logic [31:0] cnt_refusals [BANKS];
  logic [31:0] cnt_publishes [BANKS];
  logic [31:0] cnt_full [BANKS];
  logic [31:0] cnt_errors [BANKS];
  logic [31:0] cnt_lines [BANKS];
  logic [31:0] cnt_claims [BANKS];
  logic [31:0] merge_possible [BANKS];
  logic [31:0] lw_min [BANKS];
  logic [31:0] lw_max [BANKS];
  logic [31:0] cnt_reads /*verilator public_flat_rw*/ = 0;
  logic [31:0] cnt_axi_errors /*verilator public_flat_rw*/ = 0;

  // -------------------------------------------------------------- GPC traffic
  typedef struct packed {
    int id;
    logic [31:0] data;
    bit keep;
    int gen;
  } item_t;

  typedef struct {
    bit valid;
    bit doomed;
    bit keep;
    int id;
    logic [31:0] data;
    longint unsigned t_acc;
    int seq;
    logic [31:0] pl_acc;
    logic [31:0] cl_acc;
    bit alone;
    longint unsigned acc_seq;
  } entry_t;

  item_t gpc_fifo [PORTS][$];
  entry_t out_tab [PORTS][128];
  int next_id /*verilator public_flat_rw*/ = 1;
  int queued_total /*verilator public_flat_rw*/ = 0;
  int inflight_total /*verilator public_flat_rw*/ = 0;

  logic [111:0] rsp_of [int];
  longint unsigned rsp_cycle [int];
  longint unsigned acc_cycle [int];

  longint unsigned responses_total /*verilator public_flat_rw*/ = 0;
  longint unsigned granted_total /*verilator public_flat_rw*/ = 0;
  longint unsigned staged_total /*verilator public_flat_rw*/ = 0;
  longint unsigned claims_total /*verilator public_flat_rw*/ = 0;
  longint unsigned accepts_total /*verilator public_flat_rw*/ = 0;
  int latency_limit /*verilator public_flat_rw*/ = 0;

  // traffic generator settings, read by the GPC agent every cycle
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_CLAIM1 = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_FIXED = 3;
  localparam int TRAFFIC_LINES = 4;
  int traffic_mode /*verilator public_flat_rw*/ = TRAFFIC_OFF;
  logic [7:0] traffic_ports /*verilator public_flat_rw*/ = 8'hFF;
  int traffic_pct /*verilator public_flat_rw*/ = 100;
  int traffic_q [$];
  int mix_error_pct /*verilator public_flat_rw*/ = 2;
  int mix_publish_pct /*verilator public_flat_rw*/ = 40;
  int mix_single_pct /*verilator public_flat_rw*/ = 0;

  function automatic logic [31:0] req_word(logic [1:0] op, int q, int n, logic [7:0] rsvd);
    logic [8:0] qn;
    logic [5:0] cnt;
    qn = q[8:0];
    cnt = n[5:0];
    return {rsvd, 7'd0, cnt, qn, op};
  endfunction

  function automatic int push_req(int port, logic [1:0] op, int q, int n, logic [7:0] rsvd = 0, bit keep = 0);
    item_t it;
    it.id = next_id++;
    it.data = req_word(op, q, n, rsvd);
    it.keep = keep;
    it.gen = reset_gen;
    gpc_fifo[port].push_back(it);
    q_queued[q]++;
    queued_total++;
    return it.id;
  endfunction

  // Room for a publish that can neither be refused nor overwrite an entry
  // whose claim has not been answered yet.
  function automatic int publish_room(int q);
    return int'(q_depth[q]) - sdiff(q_pw[q], q_cf[q]);
  endfunction

  // The producer writes its descriptors, then publishes them.
  function automatic int push_publish(int port, int q, int n, bit keep = 0);
    if (enabled(q)) begin
      fill_descs(q, q_pw[q], q_pw[q] + n);
      q_pw[q] += n;
    end
    return push_req(port, OP_PUBLISH, q, n, 0, keep);
  endfunction

  function automatic int pick_count(int most);
    int n;
    int r;
    r = int'(urand(100));
    if (r < 5) n = 0;
    else if (r < 60) n = urange(1, 4);
    else if (r < 85) n = urange(5, 16);
    else n = urange(17, 63);
    return (n > most) ? most : n;
  endfunction

  function automatic void gen_request(int port);
    int q;
    int r;
    int room;
    if (traffic_q.size() == 0) return;
    q = (traffic_mode == TRAFFIC_FIXED) ? traffic_q[port % traffic_q.size()] : traffic_q[urand(traffic_q.size())];
    if (q_frozen[q]) return;
    // claims of four, topped up by publishes of twelve while there is room
    if (traffic_mode == TRAFFIC_LINES) begin
      if (publish_room(q) >= 12) void'(push_publish(port, q, 12));
      void'(push_req(port, OP_CLAIM, q, 4));
      return;
    end
    // TRAFFIC_CLAIM1 and TRAFFIC_FIXED, which ties each port to one queue
    if (traffic_mode != TRAFFIC_RANDOM) begin
      void'(push_req(port, OP_CLAIM, q, 1));
      return;
    end
    r = int'(urand(100));
    if (r < mix_error_pct) begin
      case (urand(3))
        0: void'(push_req(port, 2'd2, q, urand(64)));
        1: void'(push_req(port, 2'd3, q, urand(64)));
        default: void'(push_req(port, 2'(urand(2)), q, urand(64), 8'(urange(1, 255))));
      endcase
    end else if (r < mix_error_pct + mix_publish_pct) begin
      if (!enabled(q)) begin
        void'(push_req(port, OP_PUBLISH, q, urand(64)));
        return;
      end
      room = publish_room(q);
      if (room >= 1) void'(push_publish(port, q, chance(mix_single_pct) ? 1 : pick_count(room > 63 ? 63 : room)));
      else void'(push_req(port, OP_CLAIM, q, pick_count(63)));
    end else begin
      void'(push_req(port, OP_CLAIM, q, chance(mix_single_pct) ? 1 : pick_count(63)));
    end
  endfunction

  function automatic void flush_fifos();
    for (int p = 0; p < PORTS; p++) begin
      item_t keep [$];
      item_t it;
      while (gpc_fifo[p].size() != 0) begin
        it = gpc_fifo[p].pop_front();
        if (it.gen == reset_gen) keep.push_back(it);
        else begin
          q_queued[it.data[10:2]]--;
          queued_total--;
        end
      end
      gpc_fifo[p] = keep;
    end
  endfunction

  // --------------------------------------------------------------- core reset
  function automatic void model_core_reset();
    for (int q = 0; q < QUEUES; q++) begin
      q_base[q] = 0;
      q_depth[q] = 0;
      q_wm[q] = 0;
      q_prev_base[q] = 0;
      q_prev_depth[q] = 0;
      q_epoch[q]++;
      q_inflight[q] = 0;
      q_claims_inflight[q] = 0;
      q_reads_out[q] = 0;
      cursor_sync(q, 0, 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        pq_issued[p][q] = 0;
        pq_answered[p][q] = 0;
      end
      for (int t = 0; t < 128; t++) if (out_tab[p][t].valid) out_tab[p][t].doomed = 1;
    end
    for (int b = 0; b < BANKS; b++) begin
      cnt_grants[b] = 0;
      cnt_refusals[b] = 0;
      cnt_publishes[b] = 0;
      cnt_full[b] = 0;
      cnt_errors[b] = 0;
      cnt_lines[b] = 0;
      cnt_claims[b] = 0;
      merge_possible[b] = 0;
      lw_min[b] = 0;
      lw_max[b] = 0;
    end
    cnt_reads = 0;
    cnt_axi_errors = 0;
    for (int i = 0; i < 64; i++) rd_valid[i] = 0;
    axi_outstanding = 0;
    reg_alt.delete();
    core_ready = 0;
  endfunction

  // Every table starts from a known value, whatever the simulator filled in.
  function automatic void model_init();
    errors = 0;
    cycle = 0;
    rcycle = 0;
    for (int q = 0; q < QUEUES; q++) begin
      q_epoch[q] = 0;
      q_sync[q] = 0;
      q_queued[q] = 0;
      q_frozen[q] = 0;
      q_cfg_busy[q] = 0;
      q_cfg_until[q] = 0;
      q_next_base[q] = 0;
      q_next_depth[q] = 0;
      q_staged[q] = 0;
      q_reads[q] = 0;
      q_cu[q] = 0;
      q_pu[q] = 0;
      q_c0[q] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      first_ready_cycle[p] = 0;
      for (int t = 0; t < 128; t++) begin
        out_tab[p][t].valid = 0;
        out_tab[p][t].doomed = 0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      rd_q[i] = -1;
      rd_sync[i] = 0;
      rd_known[i] = 0;
      rd_line[i] = 0;
    end
    model_core_reset();
    in_reset = 1;
    in_grace = 1;
  endfunction

  function automatic void drop_doomed();
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < 128; t++) begin
        if (out_tab[p][t].valid && out_tab[p][t].doomed) begin
          out_tab[p][t].valid = 0;
          inflight_total--;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------ cursor chains
  function automatic void c_interval(int q, logic [31:0] old, int g);
    logic [31:0] off;
    logic [31:0] f;
    logic [31:0] k;
    off = old - q_c0[q];
    f = q_cf[q] - q_c0[q];
    if (off < f) begin
      fail($sformatf("queue %0d: claim at C %h overlaps entries already granted (granted up to %h)", q, old, q_cf[q]));
    end else if (off == f) begin
      f += g;
      while (c_pend[q].exists(f)) begin
        int unsigned g2;
        g2 = c_pend[q][f];
        c_pend[q].delete(f);
        f += g2;
      end
      if (c_pend[q].first(k) && k < f)
        fail($sformatf("queue %0d: claims granted overlapping ranges near C %h", q, q_c0[q] + k));
      q_cf[q] = q_c0[q] + f;
    end else if (c_pend[q].exists(off)) begin
      fail($sformatf("queue %0d: two claims granted from C %h", q, old));
    end else begin
      c_pend[q][off] = g;
    end
    c_bound[q][off + g] = 1;
  endfunction

  function automatic void p_interval(int q, logic [31:0] old, int n);
    logic [31:0] off;
    logic [31:0] f;
    logic [31:0] k;
    off = old - q_p0[q];
    f = q_pf[q] - q_p0[q];
    if (off < f) begin
      fail($sformatf("queue %0d: publish at P %h overlaps entries already published (up to %h)", q, old, q_pf[q]));
    end else if (off == f) begin
      f += n;
      while (p_pend[q].exists(f)) begin
        int unsigned n2;
        n2 = p_pend[q][f];
        p_pend[q].delete(f);
        f += n2;
      end
      if (p_pend[q].first(k) && k < f)
        fail($sformatf("queue %0d: publishes accepted overlapping ranges near P %h", q, q_p0[q] + k));
      q_pf[q] = q_p0[q] + f;
    end else if (p_pend[q].exists(off)) begin
      fail($sformatf("queue %0d: two publishes accepted at P %h", q, old));
    end else begin
      p_pend[q][off] = n;
    end
    p_bound[q][off + n] = 1;
  endfunction

  function automatic void c_point(int q, logic [31:0] at);
    logic [31:0] off;
    off = at - q_c0[q];
    if (!c_bound[q].exists(off)) c_need[q].push_back(off);
  endfunction

  function automatic void p_point(int q, logic [31:0] at);
    logic [31:0] off;
    off = at - q_p0[q];
    if (!p_bound[q].exists(off)) p_need[q].push_back(off);
  endfunction

  // Every request of the queue is answered: the granted ranges must tile the
  // cursor space, and every other answer must sit between two of them.
  function automatic void settle(int q);
    logic [31:0] k;
    if (c_pend[q].first(k))
      fail($sformatf("queue %0d: consumer cursor has a gap, C %h to %h was never granted", q, q_cf[q], q_c0[q] + k));
    if (p_pend[q].first(k))
      fail($sformatf("queue %0d: producer cursor has a gap, P %h to %h was never accepted", q, q_pf[q], q_p0[q] + k));
    foreach (c_need[q][i])
      if (!c_bound[q].exists(c_need[q][i]))
        fail($sformatf("queue %0d: a claim answered at C %h, which no serial order reaches", q, q_c0[q] + c_need[q][i]));
    foreach (p_need[q][i])
      if (!p_bound[q].exists(p_need[q][i]))
        fail($sformatf("queue %0d: an answer implies P %h, which no serial order reaches", q, q_p0[q] + p_need[q][i]));
    if (q_cu[q] != q_cf[q] || q_pu[q] != q_pf[q])
      fail($sformatf("queue %0d: cursor bookkeeping off at rest (C %h/%h, P %h/%h)", q, q_cf[q], q_cu[q], q_pf[q], q_pu[q]));
    if (enabled(q) && (sdiff(q_pf[q], q_cf[q]) < 0 || sdiff(q_pf[q], q_cf[q]) > int'(q_depth[q])))
      fail($sformatf("queue %0d: P %h and C %h leave A outside 0 to %0d", q, q_pf[q], q_cf[q], q_depth[q]));
    q_c0[q] = q_cf[q];
    q_p0[q] = q_pf[q];
    q_cl[q] = q_cf[q];
    q_pl[q] = q_pf[q];
    c_bound[q].delete();
    p_bound[q].delete();
    c_bound[q][0] = 1;
    p_bound[q][0] = 1;
    c_need[q].delete();
    p_need[q].delete();
  endfunction

  // --------------------------------------------------------------- GPC events
  function automatic void on_accept(int port, int tag, item_t it);
    entry_t e;
    int q;
    logic [1:0] op;
    logic [31:0] d;
    d = it.data;
    d[23:17] = tag[6:0];
    op = d[1:0];
    q = d[10:2];
    if (out_tab[port][tag].valid) fail($sformatf("bench: port %0d reused tag %0d", port, tag));
    e.valid = 1;
    e.doomed = in_reset;
    e.keep = it.keep;
    e.id = it.id;
    e.data = d;
    e.t_acc = cycle;
    e.seq = pq_issued[port][q];
    e.pl_acc = q_pl[q];
    e.cl_acc = q_cl[q];
    e.alone = inflight_total == 0;
    accepts_total++;
    e.acc_seq = accepts_total;
    out_tab[port][tag] = e;
    inflight_total++;
    q_queued[q]--;
    queued_total--;
    if (e.doomed) return;
    pq_issued[port][q]++;
    q_inflight[q]++;
    if (it.keep) acc_cycle[it.id] = cycle;
    // a claim to a disabled queue still merges with its neighbours
    if (d[31:24] == 0 && op == OP_CLAIM) begin
      if (q_claims_inflight[q] > 0) merge_possible[qbank(q)]++;
      q_claims_inflight[q]++;
    end
    if (d[31:24] == 0 && op <= OP_PUBLISH && enabled(q)) begin
      if (op == OP_CLAIM) q_cu[q] += d[16:11];
      else q_pu[q] += d[16:11];
    end
  endfunction

  function automatic string rsp_text(logic [111:0] r);
    return $sformatf("status %0d granted %0d old %h staged %0d desc %h", r[110:109], r[101:96], r[95:64], r[111], r[63:0]);
  endfunction

  function automatic void on_response(int port, logic [111:0] r);
    int tag;
    entry_t e;
    int q;
    int b;
    int n;
    int g;
    int st;
    logic [1:0] op;
    logic [31:0] old;
    logic [31:0] low_c;
    logic [31:0] low_p;
    logic [63:0] desc;
    bit staged;
    string what;

    tag = r[108:102];
    if (!out_tab[port][tag].valid) begin
      if (!in_grace) fail($sformatf("port %0d: response with tag %0d, which no outstanding request carries (%s)", port, tag, rsp_text(r)));
      return;
    end
    e = out_tab[port][tag];
    out_tab[port][tag].valid = 0;
    inflight_total--;
    if (e.doomed) return;

    op = e.data[1:0];
    q = e.data[10:2];
    b = qbank(q);
    n = e.data[16:11];
    g = r[101:96];
    st = r[110:109];
    old = r[95:64];
    desc = r[63:0];
    staged = r[111];
    what = $sformatf("port %0d tag %0d queue %0d op %0d count %0d, accepted at cycle %0d: %s", port, tag, q, op, n, e.t_acc, rsp_text(r));

    responses_total++;
    if (e.seq != pq_answered[port][q])
      fail($sformatf("response out of issue order for one port and queue (%0d answered before %0d): %s", e.seq, pq_answered[port][q], what));
    pq_answered[port][q]++;
    q_inflight[q]--;
    if (e.data[31:24] == 0 && op == OP_CLAIM) q_claims_inflight[q]--;
    if (e.keep) begin
      rsp_of[e.id] = r;
      rsp_cycle[e.id] = cycle;
    end

    // a claim alone in the block, with no request accepted after it
    if (latency_limit > 0 && op == OP_CLAIM && e.alone && e.acc_seq == accepts_total && cycle - e.t_acc > longint'(latency_limit))
      fail($sformatf("uncontended claim answered %0d cycles after its handshake: %s", cycle - e.t_acc, what));

    low_c = e.cl_acc;
    low_p = e.pl_acc;
    if (pq_cend_valid[port][q]) low_c = smax(low_c, pq_cend[port][q]);
    if (pq_pend_valid[port][q]) low_p = smax(low_p, pq_pend[port][q]);

    if (e.data[31:24] != 0 || op > OP_PUBLISH || !enabled(q)) begin
      if (st != ST_ERROR || g != 0 || old != 0 || staged || desc != 0)
        fail($sformatf("expected an error answer: %s", what));
      cnt_errors[b]++;
    end else if (op == OP_CLAIM) begin
      check_claim(port, q, n, low_c, low_p, r, what);
    end else begin
      check_publish(port, q, n, low_c, low_p, r, what);
    end

    if (q_inflight[q] == 0) settle(q);
  endfunction

  function automatic void check_claim(int port, int q, int n, logic [31:0] low_c, logic [31:0] low_p, logic [111:0] r, string what);
    int b;
    int g;
    int st;
    logic [31:0] old;
    logic [31:0] last;
    logic [63:0] desc;
    bit staged;
    int a_hi;
    int a_lo;

    b = qbank(q);
    g = r[101:96];
    st = r[110:109];
    old = r[95:64];
    desc = r[63:0];
    staged = r[111];
    last = old + g;
    cnt_claims[b]++;
    claims_total++;
    q_cu[q] -= (n - g);

    if (st == ST_FULL || st == ST_ERROR) begin
      fail($sformatf("claim answered with status %0d: %s", st, what));
      return;
    end
    if (sdiff(old, low_c) < 0)
      fail($sformatf("claim reports old C below %h, which it must follow: %s", low_c, what));
    if (sdiff(q_pu[q], old) < 0)
      fail($sformatf("claim reports old C beyond every P the queue can have reached (%h): %s", q_pu[q], what));

    if (st == ST_OK) begin
      if (g != n) fail($sformatf("claim answered ok with granted %0d for count %0d: %s", g, n, what));
      else if (sdiff(q_pu[q], last) < 0)
        fail($sformatf("claim granted beyond every P the queue can have reached (%h): %s", q_pu[q], what));
    end else if (!rev_b0) begin
      if (g != 0) fail($sformatf("a0 refusal with entries granted: %s", what));
      else if (n == 0) fail($sformatf("claim of 0 refused: %s", what));
      else if (sdiff(old + n, low_p) <= 0)
        fail($sformatf("claim refused although P had reached %h, leaving at least %0d available: %s", low_p, sdiff(low_p, old), what));
    end else begin
      if (g >= n) fail($sformatf("b0 partial answer with granted not below count: %s", what));
      else if (sdiff(last, low_p) < 0 || sdiff(q_pu[q], last) < 0)
        fail($sformatf("b0 partial grant ends at %h, outside the P range %h to %h of its time: %s", last, low_p, q_pu[q], what));
      else p_point(q, last);
    end

    if (g > 0) begin
      c_interval(q, old, g);
      q_cl[q] = smax(q_cl[q], last);
      cnt_grants[b]++;
      granted_total++;
      if (st == ST_SHORT) begin
        a_hi = 0;
        a_lo = 0;
      end else begin
        a_hi = sdiff(q_pu[q], last);
        a_lo = sdiff(low_p, last);
        if (a_lo < 0) a_lo = 0;
      end
      if (a_hi < int'(q_wm[q])) lw_min[b]++;
      if (a_lo < int'(q_wm[q])) lw_max[b]++;
    end else begin
      c_point(q, old);
    end
    pq_cend[port][q] = (pq_cend_valid[port][q]) ? smax(pq_cend[port][q], last) : last;
    pq_cend_valid[port][q] = 1;
    if (st != ST_OK) cnt_refusals[b]++;

    if (staged) begin
      if (g == 0) fail($sformatf("staged answer with nothing granted: %s", what));
      else if (desc != desc_value(q, q_epoch[q], old))
        fail($sformatf("staged descriptor differs from the one written for index %h (%h): %s", old, desc_value(q, q_epoch[q], old), what));
      else if (q_err_line[q].exists(old & ~32'd3))
        fail($sformatf("staged descriptor from a line whose read failed: %s", what));
      staged_total++;
      q_staged[q]++;
    end else if (desc != 0) begin
      fail($sformatf("unstaged answer with a nonzero descriptor: %s", what));
    end
  endfunction

  function automatic void check_publish(int port, int q, int n, logic [31:0] low_c, logic [31:0] low_p, logic [111:0] r, string what);
    int b;
    int g;
    int st;
    logic [31:0] old;
    logic [31:0] depth;

    b = qbank(q);
    g = r[101:96];
    st = r[110:109];
    old = r[95:64];
    depth = q_depth[q];

    if (r[111] || r[63:0] != 0) fail($sformatf("publish answered with a descriptor: %s", what));
    if (st == ST_SHORT || st == ST_ERROR) begin
      fail($sformatf("publish answered with status %0d: %s", st, what));
      return;
    end
    if (sdiff(old, low_p) < 0)
      fail($sformatf("publish reports old P below %h, which it must follow: %s", low_p, what));
    if (sdiff(old, low_c) < 0)
      fail($sformatf("publish reports old P below C, which had reached %h: %s", low_c, what));

    if (st == ST_OK) begin
      if (g != n) fail($sformatf("publish answered ok with granted %0d for count %0d: %s", g, n, what));
      else if (sdiff(old + n - q_cu[q], depth) > 0)
        fail($sformatf("publish accepted although C can have been at most %h, leaving no room: %s", q_cu[q], what));
      if (n > 0) begin
        p_interval(q, old, n);
        q_pl[q] = smax(q_pl[q], old + n);
      end else begin
        p_point(q, old);
      end
      pq_pend[port][q] = (pq_pend_valid[port][q]) ? smax(pq_pend[port][q], old + g) : old + g;
      cnt_publishes[b]++;
    end else begin
      if (g != 0) fail($sformatf("full answer with entries accepted: %s", what));
      else if (n == 0) fail($sformatf("publish of 0 answered full: %s", what));
      else if (sdiff(old + n - low_c, depth) <= 0)
        fail($sformatf("publish answered full although C had reached %h, leaving room: %s", low_c, what));
      q_pu[q] -= n;
      p_point(q, old);
      pq_pend[port][q] = (pq_pend_valid[port][q]) ? smax(pq_pend[port][q], old) : old;
      cnt_full[b]++;
    end
    pq_pend_valid[port][q] = 1;
  endfunction

  // -------------------------------------------------------------- AXI events

  // slave behaviour, set by the tests
  int axi_arready_pct /*verilator public_flat_rw*/ = 70;
  int axi_rvalid_pct /*verilator public_flat_rw*/ = 80;
  int axi_lat_min /*verilator public_flat_rw*/ = 4;
  int axi_lat_max /*verilator public_flat_rw*/ = 40;
  int axi_err_pct /*verilator public_flat_rw*/ = 0;
  int axi_err_queue /*verilator public_flat_rw*/ = -1;
  int axi_err_count /*verilator public_flat_rw*/ = 0;
  bit axi_hold /*verilator public_flat_rw*/ = 0;
  bit axi_in_order /*verilator public_flat_rw*/ = 0;

  // Queues left at base 0 share the memory below REGION. At most one of them
  // reads it at a time, and base0_queue names that queue, or is BASE0_ANY while
  // reads there go unchecked and answer with an error.
  localparam int BASE0_ANY = -2;
  int base0_queue /*verilator public_flat_rw*/ = -1;

  function automatic int addr_queue(logic [47:0] addr);
    logic [31:0] lo;
    lo = addr[31:0];
    if (lo < REGION) return (addr[47:32] == 0) ? base0_queue : -1;
    lo = lo - REGION;
    if ((lo >> REGION_SHIFT) >= QUEUES) return -1;
    return int'(lo >> REGION_SHIFT);
  endfunction

  function automatic bit in_ring(logic [47:0] addr, logic [47:0] base, logic [31:0] depth);
    return depth != 0 && addr >= base && addr < base + {13'd0, depth, 3'd0};
  endfunction

  // An AR must read the line that holds C and that P has passed. The bank asks
  // for a queue's next line only after the previous read of that queue
  // returned, so C at the request is at least the C answered by then.
  function automatic void on_ar(logic [47:0] addr, int id);
    int q;
    logic [31:0] depth;
    logic [31:0] slot;
    logic [31:0] line;
    logic [31:0] low;
    q = addr_queue(addr);
    cnt_reads++;
    axi_reads_total++;
    last_axi_cycle = cycle;
    rd_valid[id] = 1;
    rd_q[id] = q;
    rd_known[id] = 0;
    rd_sync[id] = (q >= 0) ? q_sync[q] : 0;
    axi_outstanding++;
    if (q == BASE0_ANY) return;
    if (q < 0) begin
      fail($sformatf("AXI read of %h, outside every queue's descriptor ring", addr));
      return;
    end
    q_reads_out[q]++;
    q_reads[q]++;
    depth = q_depth[q];
    if (q_cfg_busy[q] || cycle < q_cfg_until[q]) begin
      if (!in_ring(addr, q_base[q], depth) && !in_ring(addr, q_prev_base[q], q_prev_depth[q]) &&
          !in_ring(addr, q_next_base[q], q_next_depth[q]))
        fail($sformatf("AXI read of %h, outside the rings of queue %0d (base %h, depth %0d, being configured)", addr, q, q_base[q], depth));
      return;
    end
    if (!in_ring(addr, q_base[q], depth)) begin
      if (!in_ring(addr, q_prev_base[q], q_prev_depth[q]))
        fail($sformatf("AXI read of %h, outside the ring of queue %0d (base %h, depth %0d)", addr, q, q_base[q], depth));
      return;
    end
    slot = 32'((addr - q_base[q]) >> 3);
    low = (q_reads_out[q] == 1) ? q_cl_at_r[q] : q_c0[q];
    line = line_at(slot, depth, q_cu[q], q_pu[q]);
    if (sdiff(line + 3, low) < 0) begin
      if (sdiff(line_at(slot, depth, q_prev_cu[q], q_prev_pu[q]) + 3, q_prev_low[q]) < 0)
        fail($sformatf("AXI read of %h: queue %0d has no line at that slot that holds C (C from %h, at most %h) and is fully published (P at most %h)",
                       addr, q, low, q_cu[q], q_pu[q]));
      return;
    end
    if (sdiff(line + 3 - depth, low) < 0) begin
      rd_known[id] = 1;
      rd_line[id] = line;
    end
  endfunction

  // the highest line start at this ring slot that C can have reached and P passed
  function automatic logic [31:0] line_at(logic [31:0] slot, logic [31:0] depth, logic [31:0] cu, logic [31:0] pu);
    logic [31:0] hi;
    hi = smin(cu, pu - 4);
    return hi - ((hi - slot) & (depth - 1));
  endfunction

  function automatic void on_r(int id, bit error);
    int q;
    last_axi_cycle = cycle;
    last_r_cycle = cycle;
    axi_beats_total++;
    if (!rd_valid[id]) begin
      fail($sformatf("bench: read data for AXI ID %0d, which has no read outstanding", id));
      return;
    end
    rd_valid[id] = 0;
    axi_outstanding--;
    q = rd_q[id];
    if (error) cnt_axi_errors++;
    if (q < 0) return;
    q_reads_out[q]--;
    if (!error) cnt_lines[qbank(q)]++;
    if (rd_sync[id] == q_sync[q]) begin
      q_cl_at_r[q] = q_cl[q];
      if (error && rd_known[id]) q_err_line[q][rd_line[id]] = 1;
    end
  endfunction

  // ---------------------------------------------------------------- registers

  function automatic int reg_region(logic [15:0] a, output int q, output int field);
    q = 0;
    field = 0;
    if (a < 16'h0800) begin
      q = a[10:2];
      field = a[1:0];
      return 0;
    end
    if (a < 16'h0C00) begin
      q = a[9:1];
      field = a[0];
      return 1;
    end
    if (a < 16'h0C40) begin
      q = a[5:4];
      field = a[3:0];
      return (field < 8) ? 2 : -1;
    end
    if (a < 16'h0C80) begin
      field = a[5:0];
      return (field < 3) ? 3 : -1;
    end
    if (a == ADDR_ID) return 4;
    return -1;
  endfunction

  function automatic bit depth_ok(logic [31:0] d);
    return d == 0 || (d >= 4 && d <= 65536 && (d & (d - 1)) == 0);
  endfunction

  function automatic int reg_write_status(logic [15:0] a, logic [31:0] d);
    int q;
    int f;
    int region;
    region = reg_region(a, q, f);
    if (region == 0) begin
      if (f == 0 && d[4:0] != 0) return RING_BAD;
      if (f == 2 && !depth_ok(d)) return RING_BAD;
      return RING_OK;
    end
    if (region == 1) return RING_OK;
    return RING_BAD;
  endfunction

  // what a register reads after this write was taken
  function automatic logic [31:0] reg_readback(logic [15:0] a, logic [31:0] d);
    if (a < 16'h0800 && (a[1:0] == 1 || a[1:0] == 3)) return {16'd0, d[15:0]};
    return d;
  endfunction

  function automatic void reg_apply(logic [15:0] a, logic [31:0] d);
    int q;
    int f;
    int region;
    region = reg_region(a, q, f);
    if (reg_write_status(a, d) != RING_OK) return;
    if (region == 0) begin
      case (f)
        0: q_base[q][31:0] = d;
        1: q_base[q][47:32] = d[15:0];
        2: q_depth[q] = d;
        default: q_wm[q] = d[15:0];
      endcase
    end else if (region == 1) begin
      if (!q_idle(q)) fail($sformatf("bench: cursor write to queue %0d with requests in flight", q));
      if (f == 0) cursor_sync(q, d, q_cf[q]);
      else cursor_sync(q, q_pf[q], d);
    end
  endfunction

  // Expected read: exact value, or a window of cursor values, or anything.
  localparam int EXP_EXACT = 0;
  localparam int EXP_WINDOW = 1;
  localparam int EXP_ANY = 2;

  bit counters_exact /*verilator public_flat_rw*/ = 0;

  function automatic int reg_read_expect(logic [15:0] a, output int kind, output logic [31:0] v0, output logic [31:0] v1);
    int q;
    int f;
    int region;
    region = reg_region(a, q, f);
    kind = EXP_EXACT;
    v0 = 0;
    v1 = 0;
    case (region)
      0: begin
        case (f)
          0: v0 = q_base[q][31:0];
          1: v0 = {16'd0, q_base[q][47:32]};
          2: v0 = q_depth[q];
          default: v0 = {16'd0, q_wm[q]};
        endcase
      end
      1: begin
        if (q_inflight[q] == 0) v0 = (f == 0) ? q_pf[q] : q_cf[q];
        else begin
          kind = EXP_WINDOW;
          v0 = (f == 0) ? q_pl[q] : q_cl[q];
          v1 = (f == 0) ? q_pu[q] : q_cu[q];
        end
      end
      2: begin
        if (!counters_exact) kind = EXP_ANY;
        case (f)
          0: v0 = cnt_grants[q];
          1: v0 = cnt_refusals[q];
          2: begin
            kind = counters_exact ? EXP_WINDOW : EXP_ANY;
            v0 = 0;
            v1 = merge_possible[q];
          end
          3: v0 = cnt_publishes[q];
          4: v0 = cnt_full[q];
          5: begin
            kind = counters_exact ? EXP_WINDOW : EXP_ANY;
            v0 = lw_min[q];
            v1 = lw_max[q];
          end
          6: v0 = cnt_errors[q];
          default: v0 = cnt_lines[q];
        endcase
      end
      3: begin
        if (!counters_exact) kind = EXP_ANY;
        case (f)
          0: v0 = cnt_reads;
          1: v0 = cnt_axi_errors;
          default: kind = EXP_ANY;
        endcase
      end
      4: v0 = rev_b0 ? ID_B0 : ID_A0;
      default: return RING_BAD;
    endcase
    if (reg_alt.exists(a)) kind = EXP_ANY;
    return RING_OK;
  endfunction

  // -------------------------------------------------------------- ring access
  // One access to node 0x01 at a time, handed to the ring master.
  localparam int RA_IDLE = 0;
  localparam int RA_QUEUED = 1;
  localparam int RA_SENDING = 2;
  localparam int RA_WAITING = 3;
  localparam int RA_DONE = 4;
  localparam int RA_LOST = 5;

  int ra_state /*verilator public_flat_rw*/ = RA_IDLE;
  bit ra_write /*verilator public_flat_rw*/ = 0;
  logic [15:0] ra_addr /*verilator public_flat_rw*/ = 0;
  logic [31:0] ra_wdata /*verilator public_flat_rw*/ = 0;
  int ra_status /*verilator public_flat_rw*/ = 0;
  logic [31:0] ra_rdata /*verilator public_flat_rw*/ = 0;
  int ra_bounces /*verilator public_flat_rw*/ = 0;
  longint unsigned ra_first_rcycle /*verilator public_flat_rw*/ = 0;
  longint unsigned ra_last_rcycle /*verilator public_flat_rw*/ = 0;
  longint unsigned ra_rsp_rcycle /*verilator public_flat_rw*/ = 0;
  int ra_reset_gen /*verilator public_flat_rw*/ = 0;
  bit ra_check_time /*verilator public_flat_rw*/ = 0;

  bit ring_fwd_on /*verilator public_flat_rw*/ = 0;
  int ring_fwd_pct /*verilator public_flat_rw*/ = 20;
  int ring_reset_req /*verilator public_flat_rw*/ = 0;
  bit ring_bounce_ok /*verilator public_flat_rw*/ = 0;
  int ring_gen /*verilator public_flat_rw*/ = 0;
  longint unsigned ring_fwd_sent /*verilator public_flat_rw*/ = 0;
  longint unsigned ring_fwd_seen /*verilator public_flat_rw*/ = 0;
  int ring_fwd_pending /*verilator public_flat_rw*/ = 0;
  bit ring_bg_stop /*verilator public_flat_rw*/ = 0;
  bit ring_bg_busy /*verilator public_flat_rw*/ = 0;

endpackage
