`timescale 1ns/1ps

// Test sequences of the work queue unit testbench; a class so that every
// sequence is compiled once instead of at each call
package wqu_test_pkg;
  import wqu_model_pkg::*;

  class wqu_test;
    logic [31:0] bad_depth [10] = '{32'd1, 32'd2, 32'd3, 32'd6, 32'd5, 32'd12, 32'd131072, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0001_0004};
    logic [15:0] bad_addr [10] = '{16'h0C08, 16'h0C0F, 16'h0C3F, 16'h0C43, 16'h0C7F, 16'h0C81, 16'h0CFF, 16'h1000, 16'h8000, 16'hFFFF};

    bit q_taken [QUEUES];
    bit q_used [QUEUES];
    bit q_half [QUEUES];
    logic [47:0] q_cfg_base [QUEUES];
    int ring_accesses = 0;
    int ring_not_ready = 0;

    // The sweep tallies are members because Verilator loses some updates of a
    // task's own variables made across a wait.
    int sweep_passes;
    int sweep_staged;
    int sweep_later;

    // first and last cycle of a read burst in open_ar
    longint unsigned burst_first;
    longint unsigned burst_last;

    // port 1's claims in the response lane cases, three to banks 1 to 3 and
    // then the pair to one queue of bank 0
    int lane_ids [5];
    logic [111:0] lane_rsp [2];

    // the producer of the fed hot queue runs until feed_stop
    bit feed_stop;

    // requests of the timing comparison, and their answer cycles counted from
    // its start, by port * 1000 + the port's request number
    int timing_ids [$];
    int timing_keys [$];
    int timing_at [2][int];

    // ------------------------------------------------------------------ basics
    task wait_pin(bit level);
      while (core_rst_n != level) @(clk_tick);
    endtask

    task clk_wait(int n);
      repeat (n) @(clk_tick);
    endtask

    task ring_wait(int n);
      repeat (n) @(ring_tick);
    endtask

    function logic [31:0] rand32();
      return 32'(rand64());
    endfunction

    function int pick_queue(int bank);
      int q;
      for (int i = 0; i < 1000; i++) begin
        q = 4 * int'(urand(128)) + bank;
        if (!q_taken[q]) begin
          q_taken[q] = 1;
          return q;
        end
      end
      fail("bench: no free queue left");
      return bank;
    endfunction

    task wait_idle(int limit = 20000);
      int t;
      t = 0;
      while (queued_total != 0 || inflight_total != 0) begin
        @(clk_tick);
        t++;
        if (t > limit) begin
          fail($sformatf("%0d requests queued and %0d accepted still unanswered after %0d cycles", queued_total, inflight_total, limit));
          return;
        end
      end
    endtask

    task wait_queue_idle(int q, int limit = 20000);
      int t;
      t = 0;
      while (!q_idle(q)) begin
        @(clk_tick);
        t++;
        if (t > limit) begin
          fail($sformatf("queue %0d still has requests in flight after %0d cycles", q, limit));
          return;
        end
      end
    endtask

    // no read outstanding and no AXI activity for a while, so fills have landed
    task wait_axi_quiet(int quiet = 200, int limit = 40000);
      int t;
      t = 0;
      while (axi_outstanding != 0 || cycle < last_axi_cycle + longint'(quiet)) begin
        @(clk_tick);
        t++;
        if (t > limit) begin
          fail($sformatf("AXI still busy after %0d cycles (%0d reads outstanding)", limit, axi_outstanding));
          return;
        end
      end
    endtask

    task wait_core_ready(int limit = 2000);
      int t;
      t = 0;
      while (!core_ready || !core_rst_n) begin
        @(clk_tick);
        t++;
        if (t > limit) begin
          fail("core never became ready after its reset");
          return;
        end
      end
    endtask

    task wait_rsp(int id, output logic [111:0] r, input int limit = 5000);
      int t;
      t = 0;
      while (!rsp_of.exists(id)) begin
        @(clk_tick);
        t++;
        if (t > limit) begin
          fail($sformatf("request %0d got no response within %0d cycles", id, limit));
          r = '1;
          return;
        end
      end
      r = rsp_of[id];
      rsp_of.delete(id);
    endtask

    task gpc_do(int port, logic [1:0] op, int q, int n, output logic [111:0] r, input logic [7:0] rsvd = 0);
      int id;
      id = push_req(port, op, q, n, rsvd, 1);
      q_used[q] = 1;
      wait_rsp(id, r);
    endtask

    task gpc_publish(int port, int q, int n, output logic [111:0] r);
      int id;
      id = push_publish(port, q, n, 1);
      q_used[q] = 1;
      wait_rsp(id, r);
    endtask

    function void expect_rsp(logic [111:0] r, int st, int g, logic [31:0] old, string what);
      if (r[110:109] != st || r[101:96] != g || r[95:64] != old)
        fail($sformatf("%s: expected status %0d granted %0d old %h, got %s", what, st, g, old, rsp_text(r)));
    endfunction

    // --------------------------------------------------------------- resets
    task core_reset(int len);
      #(real'(urange(1, 999)) / 1000.0 * clk_period_ns);
      reset_gen++;
      core_rst_n = 0;
      #(real'(len) * clk_period_ns);
      core_rst_n = 1;
    endtask

    task ring_reset_async(int len);
      #(real'(urange(1, 9999)) / 1000.0);
      ring_async_n = 0;
      #(real'(len) * 10.0);
      ring_async_n = 1;
    endtask

    // a ring reset of len ring cycles, released on an edge so that a queued
    // access starts in the first cycle after it
    task ring_reset_sync(int len);
      ring_reset_req = len;
      while (ring_reset_req != 0) @(ring_tick);
      while (ring_rst_busy) @(ring_tick);
    endtask

    // ------------------------------------------------------------- ring access
    task ring_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input bit retry,
                               output int status, output logic [31:0] rdata);
      int waited;
      int tries;
      int gen;
      tries = 0;
      ring_not_ready = 0;
      status = RING_LOST;
      rdata = 0;
      forever begin
        ra_write = write;
        ra_addr = addr;
        ra_wdata = wdata;
        ra_bounces = 0;
        gen = ring_gen;
        if (verbose) info($sformatf("ring access to %h", addr));
        ra_state = RA_QUEUED;
        ring_accesses++;
        waited = 0;
        while (ra_state != RA_DONE && ra_state != RA_LOST) begin
          @(ring_tick);
          if (ra_state == RA_WAITING) waited++;
          if (waited > 400) begin
            fail($sformatf("ring: no response to the %s of %h within 400 ring cycles", write ? "write" : "read", addr));
            ra_state = RA_IDLE;
            return;
          end
        end
        if (ra_state == RA_LOST) begin
          ra_state = RA_IDLE;
          status = RING_LOST;
          return;
        end
        ra_state = RA_IDLE;
        if (ra_check_time && ra_reset_gen == reset_gen && gen == ring_gen) begin
          if (ra_status == RING_NOT_READY)
            fail($sformatf("ring: access to %h answered not ready although the core had been ready", addr));
          if (ra_rsp_rcycle > ra_last_rcycle + 40)
            fail($sformatf("ring: access to %h answered %0d ring cycles after its last flit", addr, ra_rsp_rcycle - ra_last_rcycle));
        end
        if (ra_status != RING_NOT_READY && !core_ready && ra_reset_gen == reset_gen)
          fail($sformatf("ring: access to %h answered status %0d before the core was ready", addr, ra_status));
        if (ra_status == RING_NOT_READY && retry) begin
          tries++;
          ring_not_ready = tries;
          if (tries > 300) begin
            fail($sformatf("ring: access to %h still answered not ready after %0d tries", addr, tries));
            return;
          end
          continue;
        end
        status = ra_status;
        rdata = ra_rdata;
        return;
      end
    endtask

    task reg_write(logic [15:0] a, logic [31:0] d, output int st);
      int want;
      logic [31:0] rd;
      want = reg_write_status(a, d);
      ring_access(1, a, d, 1, st, rd);
      if (st == RING_LOST) begin
        if (want == RING_OK) reg_alt[a] = d;
        return;
      end
      if (st != want) fail($sformatf("ring: write of %h to %h answered status %0d, expected %0d", d, a, st, want));
      if (st == RING_OK && core_ready) reg_apply(a, d);
    endtask

    task reg_wr(logic [15:0] a, logic [31:0] d);
      int st;
      reg_write(a, d, st);
      if (st == RING_LOST) fail($sformatf("ring: write to %h lost without a ring reset", a));
    endtask

    task reg_read(logic [15:0] a, output logic [31:0] v, output int st);
      int want;
      int kind;
      int kind_sent;
      logic [31:0] v0;
      logic [31:0] v1;
      logic [31:0] low;
      // a cursor can only have moved on between the send and the answer
      void'(reg_read_expect(a, kind_sent, low, v1));
      ring_access(0, a, 0, 1, st, v);
      if (st == RING_LOST) return;
      want = reg_read_expect(a, kind, v0, v1);
      if (a >= 16'h0800 && a < 16'h0C00 && (kind_sent != EXP_EXACT || kind != EXP_EXACT || low != v0)) begin
        if (kind == EXP_EXACT) v1 = v0;
        v0 = low;
        kind = EXP_WINDOW;
      end
      if (st != want) begin
        fail($sformatf("ring: read of %h answered status %0d, expected %0d", a, st, want));
        return;
      end
      if (st != RING_OK) return;
      if (reg_alt.exists(a)) begin
        logic [31:0] alt;
        alt = reg_alt[a];
        reg_alt.delete(a);
        void'(reg_read_expect(a, kind, v0, v1));
        if (v == reg_readback(a, alt) && v != v0) reg_apply(a, alt);
        else if (kind == EXP_EXACT && v != v0)
          fail($sformatf("ring: read of %h returned %h, expected %h or %h", a, v, v0, reg_readback(a, alt)));
        return;
      end
      if (kind == EXP_EXACT && v != v0)
        fail($sformatf("ring: read of %h returned %h, expected %h", a, v, v0));
      if (kind == EXP_WINDOW && (sdiff(v, v0) < 0 || sdiff(v1, v) < 0))
        fail($sformatf("ring: read of %h returned %h, outside %h to %h", a, v, v0, v1));
      // a cursor read falls between two requests of the queue
      if (a >= 16'h0800 && a < 16'h0C00 && kind == EXP_WINDOW) begin
        int q;
        q = a[9:1];
        if (a[0] && sdiff(v, q_c0[q]) >= 0) c_point(q, v);
        if (!a[0] && sdiff(v, q_p0[q]) >= 0) p_point(q, v);
      end
    endtask

    task reg_check(logic [15:0] a);
      logic [31:0] v;
      int st;
      reg_read(a, v, st);
      if (st == RING_LOST) fail($sformatf("ring: read of %h lost without a ring reset", a));
    endtask

    function logic [15:0] reg_of(int q, int field);
      return 16'(4 * q + field);
    endfunction

    function logic [15:0] cursor_of(int q, bit consumer);
      return 16'h0800 + 16'(2 * q) + 16'(consumer);
    endfunction

    // Configure an idle queue: depth, base and watermark first, then the
    // cursors. The descriptors of every published index are written before.
    task setup_queue(int q, int depth, logic [31:0] c, logic [31:0] p, int wm = 0, logic [15:0] base_hi = 0,
                               bit keep_base = 0);
      logic [47:0] base;
      logic [31:0] off;
      int span;
      if (!q_idle(q)) fail($sformatf("bench: queue %0d configured with requests in flight", q));
      if (keep_base && q_cfg_base[q] != 0) begin
        base = q_cfg_base[q];
      end else begin
        q_half[q] = !q_half[q];
        span = (1 << 20) - 8 * depth;
        off = 32'(urand(span / 32 + 1) * 32);
        base = {base_hi, REGION + (32'(q) << REGION_SHIFT) + (32'(q_half[q]) << 20) + off};
      end
      q_cfg_base[q] = base;
      q_prev_base[q] = q_base[q];
      q_prev_depth[q] = q_depth[q];
      q_next_base[q] = base;
      q_next_depth[q] = 32'(depth);
      q_cfg_busy[q] = 1;
      if (q_depth[q] != 32'(depth)) reg_wr(reg_of(q, 2), 32'(depth));
      if (q_base[q][31:0] != base[31:0]) reg_wr(reg_of(q, 0), base[31:0]);
      if (q_base[q][47:32] != base[47:32]) reg_wr(reg_of(q, 1), {16'd0, base[47:32]});
      if (q_wm[q] != 16'(wm)) reg_wr(reg_of(q, 3), 32'(wm));
      q_epoch[q]++;
      if (depth != 0) fill_descs(q, c, p);
      if (c != q_cf[q]) reg_wr(cursor_of(q, 1), c);
      if (p != q_pf[q] || q_used[q]) reg_wr(cursor_of(q, 0), p);
      q_used[q] = 1;
      q_cfg_busy[q] = 0;
      q_cfg_until[q] = cycle + 64;
    endtask

    // after a core reset every register reads zero; configure again
    task setup_again(int q, int depth, logic [31:0] c, logic [31:0] p);
      q_used[q] = 0;
      setup_queue(q, depth, c, p, 0, 0, 1);
    endtask

    task check_queue_regs(int q);
      for (int f = 0; f < 4; f++) reg_check(reg_of(q, f));
      reg_check(cursor_of(q, 0));
      reg_check(cursor_of(q, 1));
    endtask

    // every counter, with the block at rest
    task check_counters();
      wait_idle();
      wait_axi_quiet();
      counters_exact = 1;
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < 8; k++) reg_check(ADDR_COUNTERS + 16'(16 * b + k));
      for (int k = 0; k < 3; k++) reg_check(ADDR_REFILL + 16'(k));
      counters_exact = 0;
    endtask

    task read_id();
      logic [31:0] v;
      int st;
      ring_access(0, ADDR_ID, 0, 1, st, v);
      if (st != RING_OK) begin
        fail($sformatf("ring: ID read answered status %0d", st));
        return;
      end
      if (v == ID_A0) rev_b0 = 0;
      else if (v == ID_B0) rev_b0 = 1;
      else fail($sformatf("ID register reads %h, which is neither revision", v));
      info($sformatf("revision %s (ID %h)", rev_b0 ? "b0" : "a0", v));
    endtask

    task startup();
      #(real'(20) * clk_period_ns + 0.3);
      core_rst_n = 1;
      wait_core_ready();
      read_id();
    endtask

    // claim one entry at a time until one is staged
    task claim_until_staged(int port, int q, int tries, int gap, output bit got);
      logic [111:0] r;
      got = 0;
      for (int i = 0; i < tries && !got; i++) begin
        clk_wait(gap);
        gpc_do(port, OP_CLAIM, q, 1, r);
        if (r[110:109] != ST_OK) fail($sformatf("queue %0d: claim of 1 not granted: %s", q, rsp_text(r)));
        got = r[111];
      end
    endtask

    // ------------------------------------------------------------ slot sweep
    // cycles from a line's read data to its slots, with margin
    localparam int LINE_SETTLE = 8;

    task axi_fast();
      axi_arready_pct = 100;
      axi_rvalid_pct = 100;
      axi_lat_min = 0;
      axi_lat_max = 2;
    endtask

    task axi_default();
      axi_arready_pct = 70;
      axi_rvalid_pct = 80;
      axi_lat_min = 4;
      axi_lat_max = 40;
    endtask

    function void expect_staged(logic [111:0] r, bit want, string what);
      if (r[111] != want) fail($sformatf("%s: expected %s, got %s", what, want ? "staged" : "unstaged", rsp_text(r)));
    endfunction

    // a line read started after reads_before has come back and reached the slots
    task wait_line(longint unsigned reads_before, string what);
      int t;
      t = 0;
      while (axi_reads_total == reads_before || axi_outstanding != 0) begin
        @(clk_tick);
        t++;
        if (t > 1000) begin
          fail($sformatf("%s: no line read within 1000 cycles", what));
          return;
        end
      end
      clk_wait(LINE_SETTLE);
    endtask

    task sweep_claim(int port, int q, int n, bit staged, string what);
      logic [111:0] r;
      logic [31:0] c;
      c = q_cf[q];
      gpc_do(port, OP_CLAIM, q, n, r);
      expect_rsp(r, ST_OK, n, c, what);
      expect_staged(r, staged, what);
    endtask

    task sweep_publish(int port, int q, int n, string what);
      logic [111:0] r;
      logic [31:0] p;
      p = q_pf[q];
      clk_wait(urange(0, 3));
      gpc_publish(port, q, n, r);
      expect_rsp(r, ST_OK, n, p, what);
    endtask

    // One queue from reset through six lines, one request at a time. Alone in
    // the block, its staging follows from the slot rules: a claim made while
    // its line is being read is unstaged, one made after the line has arrived
    // is staged, and one in a line whose read failed is unstaged.
    task sweep_queue(int q);
      longint unsigned reads;
      int port;
      string what;
      port = q % PORTS;
      what = $sformatf("queue %0d from reset", q);

      // line 0 is read once it is published, and two claims land while it is on its way
      sweep_publish(port, q, 3, what);
      axi_hold = 1;
      reads = axi_reads_total;
      sweep_publish((port + 1) % PORTS, q, 5, what);
      sweep_claim((port + 2) % PORTS, q, 1, 0, what);
      clk_wait(urange(0, 3));
      sweep_claim((port + 3) % PORTS, q, 1, 0, what);
      axi_hold = 0;
      wait_line(reads, what);
      sweep_claim((port + 4) % PORTS, q, 1, 1, what);

      // the claim that leaves line 0 asks for line 1
      reads = axi_reads_total;
      sweep_claim((port + 5) % PORTS, q, 1, 1, what);
      wait_line(reads, what);
      sweep_claim((port + 6) % PORTS, q, 1, 1, what);
      sweep_claim((port + 7) % PORTS, q, 3, 1, what);

      // a publish that completes the line of C asks for it
      for (int line = 2; line < 5; line++) begin
        reads = axi_reads_total;
        sweep_publish(port, q, 4, what);
        wait_line(reads, what);
        sweep_claim((port + line) % PORTS, q, 1, 1, what);
        sweep_claim((port + line + 4) % PORTS, q, 3, 1, what);
      end

      // The read of line 5 fails. Its claims stay unstaged, and the hold bit
      // keeps the bank from asking for the line again until C has left it.
      // The refill engine would drop a second request at the fetch cursor,
      // so only its dropped counter can show one.
      axi_err_queue = q;
      axi_err_count = 1;
      reads = axi_reads_total;
      sweep_publish(port, q, 4, what);
      wait_line(reads, what);
      if (axi_err_count != 0) fail($sformatf("%s: line 5 was never read", what));
      axi_err_queue = -1;
      sweep_claim((port + 1) % PORTS, q, 1, 0, what);
      sweep_claim((port + 2) % PORTS, q, 3, 0, what);
    endtask

    // Sweep count queues from reset at base 0, one at a time, with the depth
    // write of the next queue under way meanwhile. No line is asked for twice,
    // so the refill engine drops nothing. Then every cursor is read back
    // through claims and publishes of 0, so a write that strayed into another
    // queue shows up.
    task sweep_queues(int first, int count);
      int ids [$];
      logic [31:0] want [$];
      logic [111:0] r;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      int st;

      axi_fast();
      reg_read(ADDR_REFILL + 16'd2, drops_before, st);
      reg_wr(reg_of(first, 2), 32'd16);
      for (int q = first; q < first + count; q++) begin
        q_taken[q] = 1;
        base0_queue = q;
        fork
          if (q + 1 < first + count) reg_wr(reg_of(q + 1, 2), 32'd16);
          begin
            sweep_queue(q);
            sweep_failed_behind(q);
            sweep_write_back(q);
          end
        join
      end
      base0_queue = -1;

      reg_read(ADDR_REFILL + 16'd2, drops_after, st);
      if (drops_after != drops_before)
        fail($sformatf("queues %0d to %0d: %0d line requests dropped during the sweep, expected none",
                       first, first + count - 1, drops_after - drops_before));

      for (int q = first; q < first + count; q++) begin
        ids.push_back(push_req(q % PORTS, OP_CLAIM, q, 0, 0, 1));
        want.push_back(q_cf[q]);
        ids.push_back(push_req((q + 3) % PORTS, OP_PUBLISH, q, 0, 0, 1));
        want.push_back(q_pf[q]);
      end
      foreach (ids[i]) begin
        wait_rsp(ids[i], r);
        expect_rsp(r, ST_OK, 0, want[i], $sformatf("queue %0d: %s of 0 after the sweep", first + i / 2, i % 2 ? "publish" : "claim"));
      end
      axi_default();
    endtask

    // The read of a line fails after C has left it for the next line, so
    // every slot of the failed line is consumed and the failure must not set
    // the hold bit. The next claim then asks for the line of C, and the one
    // after it is staged. The queue starts with C = P at the start of a line.
    task sweep_failed_behind(int q);
      longint unsigned reads;
      int port;
      string what;
      port = q % PORTS;
      what = $sformatf("queue %0d, line after one whose read failed behind C", q);

      axi_hold = 1;
      axi_err_queue = q;
      axi_err_count = 1;
      reads = axi_reads_total;
      sweep_publish(port, q, 8, what);
      sweep_claim((port + 1) % PORTS, q, 4, 0, what);
      axi_hold = 0;
      wait_line(reads, what);
      if (axi_err_count != 0) fail($sformatf("%s: the failing line was never read", what));
      axi_err_queue = -1;
      reads = axi_reads_total;
      sweep_claim((port + 2) % PORTS, q, 1, 0, what);
      wait_line(reads, what);
      sweep_claim((port + 3) % PORTS, q, 1, 1, what);
    endtask

    // C is written back to where it was while the read of the next line is
    // under way, so the write asks for no line itself. The claim after it
    // asks for the line of C again, which the refill engine has fetched
    // already, and the line must be read again rather than dropped. The queue
    // starts with C no later than slot 2 of a line whose slots have arrived.
    task sweep_write_back(int q);
      longint unsigned reads;
      logic [31:0] c;
      int port;
      int n;
      string what;
      port = q % PORTS;
      c = q_cf[q];
      what = $sformatf("queue %0d, C written back to %h while the next line is read", q, c);

      n = int'((c & ~32'd3) + 32'd8 - q_pf[q]);
      if (n > 0) sweep_publish(port, q, n, what);
      axi_hold = 1;
      reads = axi_reads_total;
      sweep_claim((port + 1) % PORTS, q, 4 - int'(c & 32'd3), 1, what);
      wait_ar(reads, what);
      while (ra_state != RA_IDLE) @(clk_tick);
      write_cursor(q, 1, c);
      axi_hold = 0;
      wait_line(reads, what);
      reads = axi_reads_total;
      sweep_claim((port + 2) % PORTS, q, 1, 0, what);
      wait_line(reads, what);
      sweep_claim((port + 3) % PORTS, q, 1, 1, what);

      // a claim that leaves the line has its next one read before the sweep moves on
      wait_axi_quiet(30);
    endtask

    // Publish to the end of the line after C, then claim into that line, so
    // that the bank asks for one line whatever state the queue is in.
    task line_trigger(int q, int port);
      logic [31:0] c;
      int n;
      c = q_cf[q];
      n = int'((c & ~32'd3) + 32'd8 - q_pf[q]);
      if (n > 0) void'(push_publish(port, q, n));
      void'(push_req(port, OP_CLAIM, q, 4 - int'(c & 32'd3)));
    endtask

    // Lines of the swept queues are read with their data held back until 64
    // reads are outstanding, twice over, so every AXI ID must have come back
    // into use after the first round. The swept queues share base 0, so these
    // reads fail and nothing is staged from them.
    task fill_all_ids(int first, int count);
      base0_queue = BASE0_ANY;
      for (int round = 0; round < 2; round++) begin
        int t;
        axi_hold = 1;
        for (int q = first; q < first + count && axi_outstanding < 64; q++) begin
          line_trigger(q, q % PORTS);
          clk_wait(3);
        end
        t = 0;
        while (axi_outstanding < 64 && t < 500) begin
          @(clk_tick);
          t++;
        end
        if (axi_outstanding != 64) fail($sformatf("round %0d: %0d AXI reads outstanding, not 64", round, axi_outstanding));
        wait_idle();
        axi_hold = 0;
        wait_axi_quiet(50);
      end
      base0_queue = -1;
    endtask

    // The bank may read a line as soon as it has taken the write, before the
    // answer is back on the ring, so the queue counts as being configured.
    task write_cursor(int q, bit consumer, logic [31:0] v);
      q_next_base[q] = q_base[q];
      q_next_depth[q] = q_depth[q];
      q_cfg_busy[q] = 1;
      reg_wr(cursor_of(q, consumer), v);
      q_cfg_busy[q] = 0;
      q_cfg_until[q] = cycle + 64;
    endtask

    // a claim that moves C into a new line must lead to a read of that line
    task probe_read(int port, int q, int n, string what);
      logic [111:0] r;
      int unsigned reads;
      int t;
      reads = q_reads[q];
      gpc_do(port, OP_CLAIM, q, n, r);
      t = 0;
      while (q_reads[q] == reads && t < 150) begin
        @(clk_tick);
        t++;
      end
      if (q_reads[q] == reads) fail($sformatf("queue %0d: no line read within 150 cycles of a claim, %s", q, what));
    endtask

    // One bank keeps asking for lines, through claims of four on its swept
    // queues, whose reads at base 0 fail. The other bank on the same fetch
    // cursor SRAM must still have its lines read, and a cursor write to one of
    // its queues must reach the fetch cursor, so that the lines behind the old
    // cursor are read again.
    task refill_under_load(int flood_bank, int first, int count);
      int probe_bank;
      int qp;
      int flood [$];
      string what;

      probe_bank = flood_bank ^ 2;
      qp = pick_queue(probe_bank);
      setup_queue(qp, 256, 0, 256);
      wait_axi_quiet(50);
      for (int q = first + flood_bank; q < first + count; q += BANKS) flood.push_back(q);
      what = $sformatf("while bank %0d keeps asking for lines", flood_bank);
      axi_fast();
      base0_queue = BASE0_ANY;
      traffic_q = flood;
      traffic_ports = ~(8'd1 << probe_bank);
      traffic_pct = 100;
      traffic_mode = TRAFFIC_LINES;
      clk_wait(100);

      for (int i = 0; i < 3; i++) begin
        clk_wait(urange(30, 60));
        probe_read(probe_bank, qp, 4, what);
      end
      for (int i = 0; i < 3; i++) begin
        logic [31:0] c;
        c = q_cf[qp];
        clk_wait(60);
        probe_read(probe_bank, qp, 32, what);
        clk_wait(60);
        write_cursor(qp, 1, c);
        clk_wait(100);
        probe_read(probe_bank, qp, 4, {what, ", after C was written back"});
      end

      traffic_mode = TRAFFIC_OFF;
      wait_idle();
      wait_axi_quiet(50);
      base0_queue = -1;
      axi_default();
    endtask

    // Every AXI ID is taken by line reads of the swept queues in the other
    // three banks, and more of their requests wait behind. Then a line request
    // of the probe bank joins them, and the data comes back slowly, one ID at a
    // time. The intake serves the banks by round robin, so at most four
    // requests granted earlier and one from each other bank are read first.
    task refill_turn(int probe_bank, int first, int count);
      logic [111:0] r;
      int qp;
      int unsigned reads;
      longint unsigned reads_before;
      int t;

      qp = pick_queue(probe_bank);
      setup_queue(qp, 256, 0, 256);
      wait_axi_quiet(50);
      axi_fast();
      base0_queue = BASE0_ANY;
      axi_hold = 1;
      for (int q = first; q < first + count; q++) begin
        if (qbank(q) == probe_bank) continue;
        line_trigger(q, q % PORTS);
        clk_wait(2);
      end
      wait_idle();
      if (axi_outstanding != 64) fail($sformatf("%0d AXI reads outstanding, not 64", axi_outstanding));

      reads = q_reads[qp];
      gpc_do(probe_bank, OP_CLAIM, qp, 4, r);
      clk_wait(30);
      reads_before = axi_reads_total;
      axi_rvalid_pct = 10;
      axi_hold = 0;
      t = 0;
      while (q_reads[qp] == reads && t < 2000) begin
        @(clk_tick);
        t++;
      end
      if (q_reads[qp] == reads)
        fail($sformatf("bank %0d: no line read for queue %0d within 2000 cycles of its claim", probe_bank, qp));
      else if (axi_reads_total - reads_before > 8)
        fail($sformatf("bank %0d: a line request waited for %0d reads of other banks", probe_bank, axi_reads_total - reads_before - 1));
      axi_rvalid_pct = 100;
      wait_idle();
      wait_axi_quiet(50);
      base0_queue = -1;
      axi_default();
    endtask

    // A publish of 8 makes the bank ask for line X/4 of queue q, and the
    // request waits behind 64 held reads and more requests of other banks
    // while C is written to X, its own value. The write's invalidation of the
    // fetch cursor must act after that request, so the next request for line
    // X/4 is read again and staged rather than dropped.
    task write_behind_request(int probe_bank, int first, int count);
      int q;
      logic [31:0] x;
      logic [31:0] drops [2];
      int unsigned reads;
      logic [111:0] r;
      int st;
      string what;

      q = pick_queue(probe_bank);
      x = rand32() & ~32'd3;
      setup_queue(q, 64, x, x);
      wait_axi_quiet(50);
      what = $sformatf("queue %0d, C written to %h behind its own request for line %h", q, x, x >> 2);
      reg_read(ADDR_REFILL + 16'd2, drops[0], st);

      // every AXI ID held by reads of the other banks, more requests behind them
      axi_fast();
      base0_queue = BASE0_ANY;
      axi_hold = 1;
      for (int k = first; k < first + count; k++) begin
        if (qbank(k) == probe_bank) continue;
        line_trigger(k, k % PORTS);
        clk_wait(2);
      end
      wait_idle();
      if (axi_outstanding != 64) fail($sformatf("%s: %0d AXI reads outstanding, not 64", what, axi_outstanding));

      reads = q_reads[q];
      gpc_publish(probe_bank, q, 8, r);
      expect_rsp(r, ST_OK, 8, x, {what, ", publish of 8"});
      clk_wait(20);
      if (q_reads[q] != reads) fail($sformatf("%s: line read before the write, so the case was not reached", what));
      write_cursor(q, 1, x);
      axi_hold = 0;
      wait_idle();
      wait_axi_quiet(50);

      gpc_publish(probe_bank, q, 4, r);
      expect_rsp(r, ST_OK, 4, x + 8, {what, ", publish of 4"});
      clk_wait(100);
      gpc_do((probe_bank + 1) % PORTS, OP_CLAIM, q, 1, r);
      expect_rsp(r, ST_OK, 1, x, {what, ", claim 100 cycles after the publish of 4"});
      expect_staged(r, 1, {what, ", claim 100 cycles after the publish of 4"});
      reg_read(ADDR_REFILL + 16'd2, drops[1], st);
      if (drops[1] != drops[0])
        fail($sformatf("%s: refill dropped counter went from %0d to %0d, expected no drop", what, drops[0], drops[1]));
      base0_queue = -1;
      axi_default();
    endtask

    // Ports 0 to 3 claim 1 from q in every cycle for 240 cycles and port 4
    // publishes 16 in every eighth, from C = c and A = avail. Every answer's
    // cycle from the start goes into timing_at[run].
    task timing_run(int q, int run, logic [31:0] c, int avail);
      longint unsigned start;
      int issued [5];
      logic [111:0] r;

      setup_queue(q, 65536, c, c + avail, 0, 0, 1);
      wait_axi_quiet(50);

      // Claims of 0, one at a time, leave the round robins of the bank's lane
      // pair and of the five ports' responses alike in both runs.
      for (int p = 0; p < 5; p++) gpc_do(p, OP_CLAIM, q, 0, r);
      gpc_do(7, OP_CLAIM, q, 0, r);
      clk_wait(20);

      timing_ids.delete();
      timing_keys.delete();
      timing_at[run].delete();
      foreach (issued[p]) issued[p] = 0;
      start = cycle;
      for (int t = 0; t < 240; t++) begin
        for (int p = 0; p < 5; p++) begin
          if (p < 4 ? gpc_fifo[p].size() < 2 : t % 8 == 0) begin
            timing_ids.push_back(p < 4 ? push_req(p, OP_CLAIM, q, 1, 0, 1) : push_publish(p, q, 16, 1));
            timing_keys.push_back(1000 * p + issued[p]);
            issued[p]++;
          end
        end
        @(clk_tick);
      end
      foreach (timing_ids[i]) begin
        wait_rsp(timing_ids[i], r);
        if (r[110:109] != ST_OK) fail($sformatf("timing from A = %0d: request not granted: %s", avail, rsp_text(r)));
        timing_at[run][timing_keys[i]] = int'(rsp_cycle[timing_ids[i]] - start);
      end
      wait_idle();
    endtask

    // The same traffic on one queue from A = 60000 and from A = 200 must be
    // answered in the same cycles, since no stall of the bank may depend on A.
    task timing_against_a(int q);
      int moved;
      int k;
      string first;
      logic [31:0] c;

      c = rand32();
      timing_run(q, 0, c, 60000);
      timing_run(q, 1, c, 200);
      moved = 0;
      first = "";
      if (timing_at[1].first(k)) begin
        do begin
          if (!timing_at[0].exists(k) || timing_at[0][k] != timing_at[1][k]) begin
            if (moved == 0)
              first = $sformatf("port %0d request %0d answered %0d cycles after the start from A = 200, %0d from A = 60000",
                                k / 1000, k % 1000, timing_at[1][k], timing_at[0].exists(k) ? timing_at[0][k] : -1);
            moved++;
          end
        end while (timing_at[1].next(k));
      end
      if (timing_at[0].size() != timing_at[1].size())
        fail($sformatf("queue %0d: %0d requests sent from A = 60000, %0d from A = 200, under the same traffic",
                       q, timing_at[0].size(), timing_at[1].size()));
      if (moved != 0)
        fail($sformatf("queue %0d: %0d of %0d answers come in another cycle from A = 200 than from A = 60000; first %s",
                       q, moved, timing_at[1].size(), first));
      info($sformatf("queue %0d: %0d answers from A = 60000 and %0d from A = 200, %0d in another cycle",
                     q, timing_at[0].size(), timing_at[1].size(), moved));
    endtask

    // ----------------------------------------------------------------- tests

    // Claims of 1 to queue q from the given ports in every cycle, counted
    // per 1000 cycles after a warm-up
    task hot_rate(int q, logic [7:0] ports, int warm, int cycles, output int rate);
      longint unsigned g0;
      traffic_q = {q};
      traffic_ports = ports;
      traffic_pct = 100;
      traffic_mode = TRAFFIC_CLAIM1;
      clk_wait(warm);
      g0 = granted_total;
      clk_wait(cycles);
      rate = int'((granted_total - g0) * 1000 / longint'(cycles));
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
    endtask

    // Ports 0 to 6 claim 1 from q in every cycle, and port 7 publishes what
    // they have taken, up to 63, whenever its last publish has been answered,
    // so A stays under level. The publishes share the bank's two response
    // lanes with the claims, so the rate counts every answer of the queue,
    // and claim_rate the granted claims alone.
    task hot_rate_fed(int q, int level, int warm, int cycles, output int rate, output int claim_rate);
      longint unsigned n0;
      longint unsigned g0;
      longint unsigned k0;
      feed_stop = 0;
      traffic_q = {q};
      traffic_ports = 8'h7F;
      traffic_pct = 100;
      traffic_mode = TRAFFIC_CLAIM1;
      fork
        while (!feed_stop) begin
          int a;
          a = sdiff(q_pw[q], q_cl[q]);
          if (gpc_fifo[7].size() == 0 && pq_issued[7][q] == pq_answered[7][q] && a < level)
            void'(push_publish(7, q, (level - a > 63) ? 63 : level - a));
          @(clk_tick);
        end
        begin
          clk_wait(warm);
          n0 = responses_total;
          g0 = granted_total;
          k0 = claims_total;
          clk_wait(cycles);
          rate = int'((responses_total - n0) * 1000 / longint'(cycles));
          claim_rate = int'((granted_total - g0) * 1000 / longint'(cycles));
          if (claims_total - k0 != granted_total - g0)
            fail($sformatf("bench: %0d claims found the fed hot queue empty", (claims_total - k0) - (granted_total - g0)));
          traffic_mode = TRAFFIC_OFF;
          feed_stop = 1;
        end
      join
      wait_idle();
    endtask

    // Claims of 1 sent back to back from one port, alone in the block, with a
    // publish of 1 to 3 ahead of each when fed. Returns the worst latency of
    // the claims.
    task back_to_back(int port, int q, int claims, bit fed, string what, output int worst);
      int ids [$];
      logic [111:0] r;
      worst = 0;
      for (int i = 0; i < claims; i++) begin
        if (fed) void'(push_publish(port, q, urange(1, 3)));
        ids.push_back(push_req(port, OP_CLAIM, q, 1, 0, 1));
      end
      foreach (ids[i]) begin
        int lat;
        wait_rsp(ids[i], r);
        lat = int'(rsp_cycle[ids[i]] - acc_cycle[ids[i]]);
        if (r[110:109] != ST_OK) fail($sformatf("%s: claim %0d not granted: %s", what, i, rsp_text(r)));
        if (lat > worst) worst = lat;
      end
      wait_idle();
      info($sformatf("%s: worst claim latency %0d cycles", what, worst));
    endtask

    // one claim at a time on every port to one queue of every bank
    task single_claims(output int worst);
      int qs [BANKS];
      logic [111:0] r;
      for (int b = 0; b < BANKS; b++) begin
        qs[b] = pick_queue(b);
        setup_queue(qs[b], 256, 0, 256);
      end
      wait_axi_quiet(50);
      worst = 0;
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int b = 0; b < BANKS; b++) begin
            int id;
            int lat;
            clk_wait(round == 0 ? urange(20, 60) : urange(0, 3));
            id = push_req(p, OP_CLAIM, qs[b], 1, 0, 1);
            wait_rsp(id, r);
            lat = int'(rsp_cycle[id] - acc_cycle[id]);
            if (r[110:109] != ST_OK) fail($sformatf("uncontended claim not granted: %s", rsp_text(r)));
            if (lat > worst) worst = lat;
          end
        end
      end
      info($sformatf("one claim at a time on every port and bank: worst latency %0d cycles", worst));
    endtask

    // Every one of the 512 queues at depth 1024 and A = 1024, and every port
    // claiming 1 in every cycle from a queue drawn uniformly. Queues that this
    // run has not used stay at base 0, so their line reads answer error, and
    // P is moved by publishes rather than over the ring.
    task uniform_rate(int warm, int cycles, output int rate);
      longint unsigned g0;
      int all [$];
      base0_queue = BASE0_ANY;
      for (int q = 0; q < QUEUES; q++) begin
        all.push_back(q);
        q_taken[q] = 1;
        if (q_used[q]) begin
          logic [31:0] c;
          c = rand32();
          setup_queue(q, 1024, c, c + 1024);
        end else begin
          reg_wr(reg_of(q, 2), 32'd1024);
          q_used[q] = 1;
          for (int k = 0; k < 1024; k += 63) void'(push_req(q % PORTS, OP_PUBLISH, q, (1024 - k > 63) ? 63 : 1024 - k));
        end
      end
      wait_idle();
      for (int q = 0; q < QUEUES; q++)
        if (sdiff(q_pf[q], q_cf[q]) != 1024) fail($sformatf("bench: queue %0d starts the uniform case with A = %0d", q, sdiff(q_pf[q], q_cf[q])));

      traffic_q = all;
      traffic_ports = 8'hFF;
      traffic_pct = 100;
      traffic_mode = TRAFFIC_CLAIM1;
      clk_wait(warm);
      g0 = granted_total;
      clk_wait(cycles);
      rate = int'((granted_total - g0) * 1000 / longint'(cycles));
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
      wait_axi_quiet(50);
      base0_queue = -1;
    endtask

    // The three goals, each measured under the traffic that its requirement
    // names; each figure is the worst of its cases.
    task test_workload();
      int hot;
      int fed;
      int rate;
      int claim_rate;
      int hot_worst;
      int uni_rate;
      int lat;
      int lat_worst;
      logic [31:0] c;
      logic [31:0] merges;
      logic [7:0] port_sets [3] = '{8'h03, 8'h07, 8'hFF};
      int st;

      // hot queue with plenty available, from two, three and eight ports
      hot = pick_queue(urand(4));
      c = rand32();
      setup_queue(hot, 65536, c, c + 65536);
      hot_worst = 2000;
      foreach (port_sets[i]) begin
        hot_rate(hot, port_sets[i], 300, 2000, rate);
        info($sformatf("hot queue, %0d ports claiming, A from 65536: %0d claims per 1000 cycles", $countones(port_sets[i]), rate));
        if (rate < hot_worst) hot_worst = rate;
      end
      reg_read(ADDR_COUNTERS + 16'(16 * qbank(hot) + 2), merges, st);
      if (merges == 0) fail("hot queue claimed from up to eight ports with no merge counted");

      // hot queue with A under 256, fed by a producer
      fed = pick_queue(urand(4));
      c = rand32();
      setup_queue(fed, 65536, c, c + 200);
      hot_rate_fed(fed, 240, 300, 2000, rate, claim_rate);
      info($sformatf("hot queue, 7 ports claiming and 1 publishing, A under 240: %0d answers (%0d claims) per 1000 cycles", rate, claim_rate));
      if (rate < hot_worst) hot_worst = rate;
      $display("FIGURE hot_claims_per_kcycle %0d", hot_worst);
      if (hot_worst < 1990) fail($sformatf("hot queue rate %0d per 1000 cycles, worst of its cases, misses the goal of 1990", hot_worst));

      // latency: one claim at a time, then back to back from one port
      single_claims(lat_worst);
      setup_queue(hot, 65536, 1000, 1600);
      wait_axi_quiet(50);
      back_to_back(0, hot, 120, 0, "120 claims back to back from one port, A from 600", lat);
      if (lat > lat_worst) lat_worst = lat;
      setup_queue(hot, 65536, 1000, 1240);
      wait_axi_quiet(50);
      back_to_back(1, hot, 120, 0, "120 claims back to back from one port, A from 240", lat);
      if (lat > lat_worst) lat_worst = lat;
      setup_queue(hot, 65536, 1000, 1040);
      wait_axi_quiet(50);
      back_to_back(2, hot, 60, 1, "60 claims back to back from one port between publishes of 1 to 3, A from 40", lat);
      if (lat > lat_worst) lat_worst = lat;
      $display("FIGURE claim_latency_cycles %0d", lat_worst);
      if (lat_worst > 12) fail($sformatf("claim latency %0d cycles, worst of its cases, exceeds 12", lat_worst));

      // uniform over all 512 queues
      uniform_rate(600, 4000, uni_rate);
      $display("FIGURE uniform_claims_per_kcycle %0d", uni_rate);
      if (uni_rate < 3980) fail($sformatf("uniform claim rate %0d per 1000 cycles over all 512 queues misses the goal of 3980", uni_rate));
      check_counters();
    endtask

    // Claims one at a time on every port to every bank.
    task test_latency();
      int qs [4];
      int worst;
      logic [111:0] r;

      sweep_queues(0, 128);
      fill_all_ids(0, 128);
      for (int b = 0; b < BANKS; b++) refill_under_load(b, 0, 128);
      for (int b = 0; b < BANKS; b++) refill_turn(b, 0, 128);
      write_behind_request(urand(4), 0, 128);
      timing_against_a(pick_queue(urand(4)));
      for (int b = 0; b < 4; b++) begin
        qs[b] = pick_queue(b);
        setup_queue(qs[b], 256, 0, 256);
      end

      // the cursor write that ends each setup asks for the first line
      wait_axi_quiet(50);
      for (int b = 0; b < 4; b++) begin
        gpc_do(b, OP_CLAIM, qs[b], 1, r);
        expect_rsp(r, ST_OK, 1, 0, "first claim after the setup");
        expect_staged(r, 1, "first claim after the setup");
      end
      worst = 0;
      for (int round = 0; round < 3; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int b = 0; b < 4; b++) begin
            int id;
            int lat;
            clk_wait(round == 1 ? urange(0, 3) : urange(20, 60));
            id = push_req(p, OP_CLAIM, qs[b], 1, 0, 1);
            wait_rsp(id, r);
            lat = int'(rsp_cycle[id] - acc_cycle[id]);
            if (r[110:109] != ST_OK) fail($sformatf("uncontended claim not granted: %s", rsp_text(r)));
            if (lat > worst) worst = lat;
            if (lat > 12) info($sformatf("port %0d bank %0d: claim answered %0d cycles after its handshake", p, b, lat));
          end
        end
      end
      info($sformatf("worst uncontended claim latency %0d cycles", worst));
      if (worst > 12) fail($sformatf("uncontended claim latency %0d cycles exceeds 12", worst));
      if (staged_total == 0) fail("no uncontended claim was ever staged");
      check_counters();
    endtask

    // Four ports publish 3 entries each to an empty queue of depth 8 in the
    // same cycle. The bank decides them one after another, each against the
    // room that the ones ahead left, so two are accepted and two answer full.
    task publish_race(int q);
      int ids [4];
      int accepted;
      logic [31:0] p;
      logic [111:0] r;

      p = rand32();
      setup_queue(q, 8, p, p);
      fill_descs(q, p, p + 8);
      for (int i = 0; i < 4; i++) ids[i] = push_req(2 * i + 1, OP_PUBLISH, q, 3, 0, 1);
      q_used[q] = 1;
      accepted = 0;
      for (int i = 0; i < 4; i++) begin
        wait_rsp(ids[i], r);
        if (r[110:109] == ST_OK) accepted++;
      end
      if (accepted != 2)
        fail($sformatf("queue %0d: %0d of four publishes of 3 into depth 8 accepted at once, expected 2", q, accepted));
      wait_idle();
    endtask

    // Claim, publish and register rules, one request at a time.
    task test_semantics();
      int qa;
      int qd;
      int qb;
      int qc;
      logic [111:0] r;
      logic [31:0] c;
      logic [31:0] p;
      logic [31:0] v;
      int st;
      bit got;
      int staged_before;

      sweep_queues(128, 128);

      qa = pick_queue(0);
      qd = pick_queue(1);
      qb = pick_queue(2);
      qc = pick_queue(3);

      // queue a: depth 16, watermark 5
      setup_queue(qa, 16, 0, 0, 5);
      gpc_do(0, OP_CLAIM, qa, 0, r);
      expect_rsp(r, ST_OK, 0, 0, "claim of 0");
      gpc_do(1, OP_CLAIM, qa, 1, r);
      expect_rsp(r, ST_SHORT, 0, 0, "claim of 1 from an empty queue");
      gpc_do(2, OP_PUBLISH, qa, 0, r);
      expect_rsp(r, ST_OK, 0, 0, "publish of 0");
      gpc_publish(3, qa, 16, r);
      expect_rsp(r, ST_OK, 16, 0, "publish up to the depth");
      gpc_do(4, OP_PUBLISH, qa, 1, r);
      expect_rsp(r, ST_FULL, 0, 16, "publish into a full queue");
      gpc_do(5, OP_PUBLISH, qa, 0, r);
      expect_rsp(r, ST_OK, 0, 16, "publish of 0 into a full queue");
      gpc_do(6, OP_CLAIM, qa, 63, r);
      if (rev_b0) begin
        expect_rsp(r, ST_SHORT, 16, 0, "claim of 63 with 16 available (b0)");
        gpc_publish(7, qa, 16, r);
        expect_rsp(r, ST_OK, 16, 16, "publish after a partial claim");
      end else begin
        expect_rsp(r, ST_SHORT, 0, 0, "claim of 63 with 16 available (a0)");
      end
      c = rev_b0 ? 16 : 0;
      gpc_do(0, OP_CLAIM, qa, 12, r);
      expect_rsp(r, ST_OK, 12, c, "claim of 12");
      gpc_do(1, OP_CLAIM, qa, 4, r);
      expect_rsp(r, ST_OK, 4, c + 12, "claim of the last 4");
      gpc_do(2, OP_CLAIM, qa, 1, r);
      expect_rsp(r, ST_SHORT, 0, c + 16, "claim of 1 after emptying");
      gpc_publish(3, qa, 15, r);
      expect_rsp(r, ST_OK, 15, c + 16, "publish of 15");
      gpc_do(4, OP_PUBLISH, qa, 63, r);
      expect_rsp(r, ST_FULL, 0, c + 31, "publish of 63");
      gpc_do(5, OP_PUBLISH, qa, 2, r);
      expect_rsp(r, ST_FULL, 0, c + 31, "publish of 2 with room for 1");
      gpc_publish(6, qa, 1, r);
      expect_rsp(r, ST_OK, 1, c + 31, "publish of the last free entry");

      // malformed requests change nothing
      gpc_do(7, 2'd2, qa, 3, r);
      expect_rsp(r, ST_ERROR, 0, 0, "opcode 2");
      gpc_do(0, 2'd3, qa, 0, r);
      expect_rsp(r, ST_ERROR, 0, 0, "opcode 3");
      gpc_do(1, OP_CLAIM, qa, 1, r, 8'h80);
      expect_rsp(r, ST_ERROR, 0, 0, "claim with reserved bit 31");
      gpc_do(2, OP_PUBLISH, qa, 1, r, 8'h01);
      expect_rsp(r, ST_ERROR, 0, 0, "publish with reserved bit 24");
      gpc_do(3, OP_CLAIM, qa, 0, r);
      expect_rsp(r, ST_OK, 0, c + 16, "claim of 0 after malformed requests");

      // a slow consumer drains the queue and must see staged descriptors
      staged_before = q_staged[qa];
      for (int i = 0; i < 16; i++) begin
        clk_wait(urange(40, 80));
        gpc_do(i % 8, OP_CLAIM, qa, 1, r);
        expect_rsp(r, ST_OK, 1, c + 16 + i, "slow single claims");
      end
      if (q_staged[qa] == staged_before) fail($sformatf("queue %0d: a slow consumer was never handed a staged descriptor", qa));

      // disabled queue
      gpc_do(4, OP_CLAIM, qd, 1, r);
      expect_rsp(r, ST_ERROR, 0, 0, "claim on a disabled queue");
      gpc_do(5, OP_PUBLISH, qd, 3, r);
      expect_rsp(r, ST_ERROR, 0, 0, "publish on a disabled queue");
      gpc_do(6, OP_CLAIM, qd, 0, r);
      expect_rsp(r, ST_ERROR, 0, 0, "claim of 0 on a disabled queue");
      gpc_do(7, OP_PUBLISH, qd, 0, r);
      expect_rsp(r, ST_ERROR, 0, 0, "publish of 0 on a disabled queue");

      // queue b: depth 65536 above 4 GB, counts of 63
      p = 32'hFFFF_0000 + 32'(urand(4096));
      setup_queue(qb, 65536, p, p, 100, 16'h8A3C);
      for (int i = 0; i < 3; i++) begin
        gpc_publish(i, qb, 63, r);
        expect_rsp(r, ST_OK, 63, p + 32'(63 * i), "publish of 63");
      end
      for (int i = 0; i < 3; i++) begin
        gpc_do(3 + i, OP_CLAIM, qb, 63, r);
        expect_rsp(r, ST_OK, 63, p + 32'(63 * i), "claim of 63");
      end
      gpc_do(6, OP_CLAIM, qb, 63, r);
      expect_rsp(r, ST_SHORT, 0, p + 189, "claim of 63 from an empty queue");
      gpc_publish(7, qb, 40, r);
      gpc_do(0, OP_CLAIM, qb, 63, r);
      if (rev_b0) expect_rsp(r, ST_SHORT, 40, p + 189, "claim of 63 with 40 available (b0)");
      else expect_rsp(r, ST_SHORT, 0, p + 189, "claim of 63 with 40 available (a0)");

      // queue c: configuration value errors
      foreach (bad_depth[i]) reg_write(reg_of(qc, 2), bad_depth[i], st);
      reg_check(reg_of(qc, 2));
      reg_write(reg_of(qc, 0), REGION + 32'h8, st);
      reg_write(reg_of(qc, 0), REGION + 32'h1, st);
      reg_write(reg_of(qc, 0), REGION + 32'h10, st);
      reg_check(reg_of(qc, 0));
      reg_wr(reg_of(qc, 1), 32'hFFFF_1234);
      reg_check(reg_of(qc, 1));
      reg_wr(reg_of(qc, 1), 32'h0);
      reg_wr(reg_of(qc, 3), 32'hABCD_0007);
      reg_check(reg_of(qc, 3));

      // depth 4 with staged descriptors
      setup_queue(qc, 4, 32'h7FFF_FFFE, 32'h7FFF_FFFE, 2);
      c = 32'h7FFF_FFFE;
      gpc_publish(0, qc, 4, r);
      expect_rsp(r, ST_OK, 4, c, "publish of 4 into depth 4");
      gpc_do(1, OP_PUBLISH, qc, 1, r);
      expect_rsp(r, ST_FULL, 0, c + 4, "publish into a full depth-4 queue");
      staged_before = q_staged[qc];
      for (int i = 0; i < 24; i++) begin
        clk_wait(urange(30, 70));
        gpc_do(2 + i % 3, OP_CLAIM, qc, 1, r);
        expect_rsp(r, ST_OK, 1, c + 32'(i), "depth-4 claim");
        gpc_publish(5 + i % 3, qc, 1, r);
        expect_rsp(r, ST_OK, 1, c + 32'(4 + i), "depth-4 publish");
      end
      if (q_staged[qc] == staged_before) fail($sformatf("queue %0d (depth 4): never staged", qc));

      for (int b = 0; b < BANKS; b++) publish_race(pick_queue(b));

      // addresses that answer error
      reg_write(ADDR_COUNTERS, 32'd1, st);
      reg_write(ADDR_COUNTERS + 16'h37, 32'd1, st);
      reg_write(ADDR_REFILL + 16'd1, 32'd0, st);
      reg_write(ADDR_ID, 32'd0, st);
      reg_write(16'h0C81, 32'd5, st);
      foreach (bad_addr[i]) reg_check(bad_addr[i]);
      reg_check(ADDR_ID);

      check_queue_regs(qa);
      check_queue_regs(qb);
      check_queue_regs(qc);
      check_queue_regs(qd);
      check_counters();
    endtask

    // single producer and consumer, one entry at a time
    task one_at_a_time(int q, int producer, int consumer, int rounds);
      logic [111:0] r;
      logic [31:0] c;
      c = q_cf[q];
      for (int i = 0; i < rounds; i++) begin
        gpc_publish(producer, q, 1, r);
        expect_rsp(r, ST_OK, 1, c + 32'(i), "one-at-a-time publish");
        // the line is fetched once its last entry is published, so wait
        // there long enough for it to arrive now and then
        clk_wait(((c + 32'(i)) % 4 == 3 && i % 8 >= 4) ? 120 : urange(0, 30));
        gpc_do(consumer, OP_CLAIM, q, 1, r);
        expect_rsp(r, ST_OK, 1, c + 32'(i), "one-at-a-time claim");
      end
      if (q_staged[q] == 0) fail($sformatf("queue %0d (depth %0d): a consumer one entry behind was never staged", q, q_depth[q]));
    endtask

    // A slow consumer takes C across a boundary, and the lines after it must
    // be staged as the lines before it were. Fetch cursors compare line
    // numbers modulo 2^30, and line bit 29 flips at both boundaries.
    task cross_boundary(int q, logic [31:0] boundary);
      logic [111:0] r;
      logic [31:0] c;
      int staged_after;
      c = boundary - 32'd8;
      setup_queue(q, 16, c, c + 32'd16, 0, 0, 1);
      staged_after = 0;
      for (int i = 0; i < 16; i++) begin
        clk_wait(40);
        gpc_do(i % PORTS, OP_CLAIM, q, 1, r);
        expect_rsp(r, ST_OK, 1, c + 32'(i), "claim across a boundary");
        if (i >= 8 && r[111]) staged_after++;
      end
      if (staged_after == 0) fail($sformatf("queue %0d: nothing staged after C passed %h", q, boundary));
    endtask

    // A claim that takes C into the next line must lead to a read of that
    // line, also where the line number carries far. The fetch cursor compare
    // works on groups of bits, so the carries end in the upper half of groups
    // of 4, 8, 16 and 32 bits.
    task line_carries(int q);
      int carry_bits [8] = '{2, 6, 10, 14, 18, 22, 26, 28};
      logic [111:0] r;
      logic [31:0] c;
      string what;
      foreach (carry_bits[i]) begin
        c = (32'd4 << carry_bits[i]) - 32'd4;
        what = $sformatf("claim into line %h", (c >> 2) + 1);
        setup_queue(q, 16, c, c + 32'd8, 0, 0, 1);
        wait_axi_quiet(30);
        probe_read(i % PORTS, q, 4, what);
        wait_axi_quiet(30);
        gpc_do((i + 1) % PORTS, OP_CLAIM, q, 1, r);
        expect_rsp(r, ST_OK, 1, c + 32'd4, what);
        expect_staged(r, 1, what);
      end
    endtask

    // Cursor wrap, one-at-a-time streaming, a line fetched mid-line.
    task test_stream();
      int qw;
      int qv;
      int q4;
      int q8;
      int q16;
      int qs;
      int qm;
      logic [111:0] r;
      logic [31:0] c;
      bit got;
      bit stop;

      sweep_queues(256, 128);

      // across 2^32, producer and consumer taking turns
      qw = pick_queue(0);
      c = 32'hFFFF_FFD2;
      setup_queue(qw, 64, c, c, 8);
      while (sdiff(q_cf[qw], 32'h40) < 0) begin
        int room;
        room = publish_room(qw);
        if (room > 0) gpc_publish(1, qw, urange(1, room < 6 ? room : 6), r);
        clk_wait(urange(0, 50));
        gpc_do(5, OP_CLAIM, qw, urange(1, 3), r);
      end
      if (q_staged[qw] == 0) fail($sformatf("queue %0d: nothing staged across the cursor wrap", qw));

      // P numerically below C
      qv = pick_queue(1);
      setup_queue(qv, 16, 32'hFFFF_FFF8, 32'h0000_0008);
      for (int i = 0; i < 16; i++) begin
        clk_wait(urange(20, 60));
        gpc_do(2, OP_CLAIM, qv, 1, r);
        expect_rsp(r, ST_OK, 1, 32'hFFFF_FFF8 + 32'(i), "claim across the wrap");
      end
      gpc_do(3, OP_CLAIM, qv, 1, r);
      expect_rsp(r, ST_SHORT, 0, 32'h8, "claim after draining across the wrap");
      if (q_staged[qv] == 0) fail($sformatf("queue %0d: nothing staged across the cursor wrap", qv));

      // one entry at a time at depths 4, 8 and 16
      q4 = pick_queue(1);
      q8 = pick_queue(2);
      q16 = pick_queue(3);
      setup_queue(q4, 4, 32'hFFFF_FFF6, 32'hFFFF_FFF6);
      setup_queue(q8, 8, 0, 0);
      setup_queue(q16, 16, 32'h0123_4567, 32'h0123_4567);
      fork
        one_at_a_time(q4, 0, 4, 40);
        one_at_a_time(q8, 1, 5, 40);
        one_at_a_time(q16, 2, 6, 40);
      join

      // a slow consumer behind a producer that keeps the queue fed
      qs = pick_queue(0);
      setup_queue(qs, 32, 0, 0);
      stop = 0;
      fork
        begin
          while (!stop) begin
            if (publish_room(qs) >= 4 && q_idle(qs)) void'(push_publish(3, qs, 4));
            clk_wait(10);
          end
        end
        begin
          for (int i = 0; i < 60; i++) begin
            clk_wait(30);
            gpc_do(7, OP_CLAIM, qs, 1, r);
          end
          stop = 1;
        end
      join
      if (q_staged[qs] == 0) fail($sformatf("queue %0d: a slow consumer behind a producer was never staged", qs));

      // the line holding C is fetched while C is in the middle of it
      qm = pick_queue(3);
      setup_queue(qm, 8, 0, 0);
      for (int lap = 0; lap < 4; lap++) begin
        c = q_cf[qm];
        gpc_publish(0, qm, 2, r);
        gpc_do(1, OP_CLAIM, qm, 2, r);
        expect_rsp(r, ST_OK, 2, c, "mid-line claim of 2");
        gpc_publish(2, qm, 6, r);
        clk_wait(200);
        gpc_do(3, OP_CLAIM, qm, 2, r);
        expect_rsp(r, ST_OK, 2, c + 2, "claim of 2 to the line end");
        gpc_do(4, OP_CLAIM, qm, 1, r);
        expect_rsp(r, ST_OK, 1, c + 4, "claim at the next line");
        if (r[111] && r[63:0] != desc_value(qm, q_epoch[qm], c + 4))
          fail("claim at the next line staged the wrong descriptor");
        gpc_do(5, OP_CLAIM, qm, 3, r);
        expect_rsp(r, ST_OK, 3, c + 5, "claim of the rest");
      end

      // carries of the line number
      line_carries(pick_queue(urand(4)));

      // both boundaries where line bit 29 flips, on every bank
      for (int b = 0; b < BANKS; b++) begin
        int q;
        q = pick_queue(b);
        cross_boundary(q, 32'h8000_0000);
        cross_boundary(q, 32'h0000_0000);
      end
      check_counters();
    endtask

    task traffic_rate(int mode, int q_list [$], int warm, int cycles, output int rate);
      longint unsigned n0;
      traffic_q = q_list;
      traffic_ports = 8'hFF;
      traffic_pct = 100;
      traffic_mode = mode;
      clk_wait(warm);
      n0 = responses_total;
      clk_wait(cycles);
      rate = int'((responses_total - n0) * 1000 / longint'(cycles));
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
    endtask

    task read_counter(int b, int k, output logic [31:0] v);
      int st;
      reg_read(ADDR_COUNTERS + 16'(16 * b + k), v, st);
      if (st != RING_OK) fail($sformatf("ring: read of bank %0d counter %0d answered status %0d", b, k, st));
    endtask

    // The four banks are alike, so the same traffic on each must be answered
    // at the same rate and merge alike. The queues stay disabled, so every
    // answer is an error and no line is read. Each port sends to a fixed
    // queue, which makes the rates repeat from bank to bank: all ports on one
    // queue, and groups of three ports on a queue.
    task bank_rates();
      int rate [2][BANKS];
      logic [31:0] merges [BANKS];
      string name [2];

      name = '{"one queue", "groups of three"};
      for (int b = 0; b < BANKS; b++) begin
        int qh;
        int qg;
        int qs [$];
        logic [31:0] m0;
        qh = pick_queue(b);
        qg = pick_queue(b);
        for (int i = 0; i < 2; i++) qs.push_back(pick_queue(b));
        read_counter(b, 2, m0);
        traffic_rate(TRAFFIC_FIXED, '{qh}, 200, 600, rate[0][b]);
        traffic_rate(TRAFFIC_FIXED, '{qh, qh, qh, qg, qg, qg, qs[0], qs[1]}, 200, 600, rate[1][b]);
        read_counter(b, 2, merges[b]);
        merges[b] -= m0;
      end

      for (int k = 0; k < 2; k++) begin
        int lo;
        int hi;
        lo = rate[k][0];
        hi = rate[k][0];
        for (int b = 1; b < BANKS; b++) begin
          if (rate[k][b] < lo) lo = rate[k][b];
          if (rate[k][b] > hi) hi = rate[k][b];
        end
        if (hi - lo > hi / 50)
          fail($sformatf("%s: banks answer %0d, %0d, %0d and %0d per 1000 cycles", name[k], rate[k][0], rate[k][1], rate[k][2], rate[k][3]));
      end
      for (int b = 0; b < BANKS; b++)
        if (rate[0][b] < 1900) fail($sformatf("bank %0d: eight ports claiming one queue are answered at only %0d per 1000 cycles", b, rate[0][b]));
      for (int b = 1; b < BANKS; b++)
        if (merges[b] > merges[0] + merges[0] / 50 || merges[0] > merges[b] + merges[b] / 50)
          fail($sformatf("banks count %0d, %0d, %0d and %0d merges under the same traffic", merges[0], merges[1], merges[2], merges[3]));
      info($sformatf("banks answer %0d and %0d per 1000 cycles, with %0d merges", rate[0][0], rate[1][0], merges[0]));
    endtask

    // Per-port order within a queue while the bank is busy with other ports'
    // claims to queues that are not enabled.
    task order_on_bank(int b, int bursts, int pairs, int cycles);
      int qo;
      int qe;
      int qt;
      int flood [$];
      logic [111:0] r;
      logic [111:0] rp;

      qo = pick_queue(b);
      qe = pick_queue(b);
      setup_queue(qo, 4096, 32'h10, 32'h10 + 4096);
      setup_queue(qe, 64, 0, 0);
      for (int i = 0; i < 6; i++) flood.push_back(pick_queue(b));

      // bursts from one port behind the other ports' claims
      traffic_q = flood;
      traffic_q.push_back(qo);
      traffic_q.push_back(qo);
      traffic_ports = ~(8'd1 << b);
      traffic_pct = 100;
      traffic_mode = TRAFFIC_CLAIM1;
      for (int burst = 0; burst < bursts; burst++) begin
        int ids [4];
        logic [31:0] last;
        for (int k = 0; k < 4; k++) ids[k] = push_req(b, OP_CLAIM, qo, urange(1, 3), 0, 1);
        for (int k = 0; k < 4; k++) begin
          wait_rsp(ids[k], r);
          if (r[110:109] != ST_OK) fail($sformatf("burst claim not granted: %s", rsp_text(r)));
          if (k > 0 && sdiff(r[95:64], last) < 0) fail($sformatf("burst claim %0d reports old C %h before the previous claim's end %h", k, r[95:64], last));
          last = r[95:64] + r[101:96];
        end
        clk_wait(urange(0, 20));
      end

      // a publish and, right behind it, a claim from the same port
      traffic_q = flood;
      for (int i = 0; i < pairs; i++) begin
        int idp;
        int idc;
        int n;
        int port;
        n = urange(1, 8);
        port = (i % 2 == 0) ? b : urange(0, 7);
        traffic_ports = ~(8'd1 << port);
        idp = push_publish(port, qe, n, 1);
        idc = push_req(port, OP_CLAIM, qe, n, 0, 1);
        wait_rsp(idp, rp);
        wait_rsp(idc, r);
        expect_rsp(rp, ST_OK, n, rp[95:64], "publish ahead of a claim");
        expect_rsp(r, ST_OK, n, rp[95:64], "claim right behind its port's publish");
        clk_wait(urange(0, 10));
      end

      // several producers and consumers on two queues
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
      traffic_q = {qo, qe};
      traffic_ports = 8'hFF;
      traffic_pct = 60;
      traffic_mode = TRAFFIC_RANDOM;
      clk_wait(cycles);
      traffic_mode = TRAFFIC_OFF;
      wait_idle();

      // every port on one shallow queue, so that most groups mix refused and granted claims
      qt = pick_queue(b);
      setup_queue(qt, 8, 0, 0);
      traffic_q = {qt};
      traffic_pct = 100;
      mix_publish_pct = 50;
      traffic_mode = TRAFFIC_RANDOM;
      clk_wait(cycles);
      traffic_mode = TRAFFIC_OFF;
      mix_publish_pct = 40;
      wait_idle();
    endtask

    // claims and publishes on an idle queue that bring C to c_low within its
    // line and A to avail
    task steer(int port, int q, int c_low, int avail);
      logic [111:0] r;
      int a;
      int n;
      n = (c_low - int'(q_cf[q] & 32'd3) + 4) % 4;
      a = sdiff(q_pf[q], q_cf[q]);
      if (a < n) gpc_publish(port, q, n - a, r);
      if (n > 0) gpc_do(port, OP_CLAIM, q, n, r);
      a = sdiff(q_pf[q], q_cf[q]);
      if (a < avail) gpc_publish(port, q, avail - a, r);
      if (a > avail) gpc_do(port, OP_CLAIM, q, a - avail, r);
    endtask

    // Three claims from three ports meet in one group while the bank is busy
    // with other ports' claims to disabled queues: the oldest asks for more
    // than A, and the two behind it fit. They leave the line of the new C one
    // to three entries short of fully published, where a slip in the group's
    // sums would make the bank read that line.
    task mixed_groups(int b, int trials);
      int q;
      int filler [$];

      q = pick_queue(b);
      setup_queue(q, 16, 0, 0);
      for (int i = 0; i < PORTS; i++) filler.push_back(pick_queue(b));
      for (int t = 0; t < trials; t++) begin
        int c;
        int y;
        int z;
        int reach;
        int left;
        int a;
        int ids [3];
        logic [111:0] r;

        // A left over plus the place of the new C in its line, short of four
        c = urand(4);
        y = urange(1, 3);
        z = urange(1, 3);
        reach = chance(50) ? 3 : urange(1, 3);
        left = reach - (c + y + z) % 4;
        if (left < 0) left = 0;
        a = left + y + z;
        steer(b, q, c, a);

        traffic_q = filler;
        traffic_ports = 8'hF8;
        traffic_pct = 100;
        traffic_mode = TRAFFIC_FIXED;
        clk_wait(urange(20, 23));
        ids[0] = push_req(0, OP_CLAIM, q, a + urange(1, 4), 0, 1);
        clk_wait(urange(0, 2));
        ids[1] = push_req(1, OP_CLAIM, q, y, 0, 1);
        clk_wait(urange(0, 1));
        ids[2] = push_req(2, OP_CLAIM, q, z, 0, 1);
        foreach (ids[k]) wait_rsp(ids[k], r);
        traffic_mode = TRAFFIC_OFF;
        wait_idle();
        clk_wait(40);
      end
    endtask

    // the pair goes out gap cycles after port 1's third claim, and ports 0
    // and 2 send extra claims each to the same queue with it
    task lane_pair(int q, int gap, int extra, string what);
      logic [111:0] r [2];
      int t;

      t = 0;
      while (!acc_cycle.exists(lane_ids[2]) && t < 500) begin
        @(clk_tick);
        t++;
      end
      clk_wait(gap);
      for (int p = 0; p < 3; p += 2) repeat (extra) void'(push_req(p, OP_CLAIM, q, 1));
      lane_ids[3] = push_req(1, OP_CLAIM, q, 1, 0, 1);
      lane_ids[4] = push_req(1, OP_CLAIM, q, 1, 0, 1);
      wait_rsp(lane_ids[3], r[0]);
      wait_rsp(lane_ids[4], r[1]);
      lane_rsp = r;
      if (sdiff(r[1][95:64], r[0][95:64]) <= 0 || rsp_cycle[lane_ids[4]] <= rsp_cycle[lane_ids[3]])
        fail($sformatf("%s: second response (old %h, cycle %0d) not behind the first (old %h, cycle %0d)",
                       what, r[1][95:64], rsp_cycle[lane_ids[4]], r[0][95:64], rsp_cycle[lane_ids[3]]));
      for (int k = 0; k < 3; k++) begin
        wait_rsp(lane_ids[k], r[0]);
        expect_rsp(r[0], ST_OK, 1, r[0][95:64], what);
      end
    endtask

    // model case: response lanes
    // Port 1 claims from banks 1 to 3 and then twice from queue 0 in bank 0,
    // while ports 0 and 2 claim from banks 1 to 3. Its second response from
    // bank 0 must not overtake the first in the top's lane buffers.
    task response_lanes();
      for (int q = 0; q < 4; q++) begin
        q_taken[q] = 1;
        setup_queue(q, 4, 0, 4);
      end
      for (int gap = 0; gap <= 8; gap++) begin
        string what;
        for (int q = 0; q < 4; q++)
          if (q_cf[q] != 0) write_cursor(q, 1, 0);
        for (int q = 1; q < 4; q++) begin
          lane_ids[q - 1] = push_req(1, OP_CLAIM, q, 1, 0, 1);
          void'(push_req(0, OP_CLAIM, q, 1));
          void'(push_req(2, OP_CLAIM, q, 1));
        end
        what = $sformatf("two claims of port 1 to queue 0, %0d idle cycles behind its others", gap);
        lane_pair(0, gap, 0, what);
        expect_rsp(lane_rsp[0], ST_OK, 1, 0, {what, ", first"});
        expect_rsp(lane_rsp[1], ST_OK, 1, 1, {what, ", second"});
        wait_idle();
      end
    endtask

    // The bank moves a port's next response into the other lane only when
    // another port's response takes the first lane, so the sequence above
    // keeps the pair in one lane. Here ports 0 and 2 join the pair's queue,
    // and the other ports keep claiming from all four banks, so that the lane
    // buffers back up and the pair can be split between the two lanes.
    task response_lanes_loaded();
      int qs [5];

      for (int k = 0; k < 5; k++) begin
        qs[k] = pick_queue(k % 4);
        setup_queue(qs[k], 65536, 0, 65536);
      end
      for (int gap = 0; gap <= 8; gap++) begin
        traffic_q = {qs[1], qs[2], qs[3], qs[4]};
        traffic_ports = 8'hFD;
        traffic_pct = 100;
        traffic_mode = TRAFFIC_CLAIM1;
        clk_wait(30);
        for (int k = 1; k < 4; k++) lane_ids[k - 1] = push_req(1, OP_CLAIM, qs[k], 1, 0, 1);
        lane_pair(qs[0], gap, 4, $sformatf("two claims of port 1 to queue %0d in a busy bank, %0d idle cycles behind its others", qs[0], gap));
        traffic_mode = TRAFFIC_OFF;
        if (lane_rsp[0][110:109] != ST_OK || lane_rsp[1][110:109] != ST_OK)
          fail($sformatf("queue %0d: claims of the pair not granted", qs[0]));
        wait_idle();
      end
    endtask

    // A few ports claim at full rate from one queue in each bank. Their
    // answers come back from all four banks at once, so the port arbiters and
    // lane buffers hold up the banks and each response buffer runs full and
    // wraps while younger groups are written behind its oldest entries. Every
    // answer must still reach its port once, intact and in order. With all
    // eight ports the lane pairs limit the rate instead, and the buffers stay
    // well short of full.
    task response_backlog(logic [7:0] ports, int cycles);
      int qs [$];

      for (int b = 0; b < BANKS; b++) begin
        int q;
        logic [31:0] c;
        q = pick_queue(b);
        c = rand32();
        setup_queue(q, 65536, c, c + 65536);
        qs.push_back(q);
      end
      traffic_q = qs;
      traffic_ports = ports;
      traffic_pct = 100;
      traffic_mode = TRAFFIC_CLAIM1;
      clk_wait(cycles);
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
    endtask

    // Per-port order within a queue under a busy window, on every bank.
    task test_order();
      sweep_queues(384, 128);
      response_lanes();
      response_lanes_loaded();
      response_backlog(8'h0F, 1500);
      response_backlog(8'hE0, 1500);
      bank_rates();
      for (int b = 0; b < BANKS; b++) mixed_groups(b, 16);
      for (int b = 0; b < BANKS; b++) order_on_bank(b, 12, 15, 600);
      check_counters();
    endtask

    // A failed read leaves its line unstaged, also after a watermark write has
    // cleared the fetch cursor: the hold bit keeps the bank from asking for
    // that line again. The claim that leaves the line asks for the next one,
    // which is read and staged as usual.
    task failed_line(int b);
      int q;
      logic [111:0] r;

      axi_fast();
      q = pick_queue(b);
      setup_queue(q, 16, 0, 0);
      axi_err_queue = q;
      axi_err_count = 1;
      gpc_publish(b, q, 16, r);
      clk_wait(100);
      if (axi_err_count != 0) fail($sformatf("queue %0d: the first line was never read", q));
      for (int i = 0; i < 4; i++) begin
        if (i == 1) begin
          reg_wr(reg_of(q, 3), 32'(urange(1, 16)));
          clk_wait(100);
        end
        gpc_do((b + i) % PORTS, OP_CLAIM, q, 1, r);
        expect_rsp(r, ST_OK, 1, 32'(i), "claim in a line whose read failed");
        expect_staged(r, 0, "claim in a line whose read failed");
        clk_wait(60);
      end
      gpc_do(b, OP_CLAIM, q, 1, r);
      expect_rsp(r, ST_OK, 1, 32'd4, "claim in the line after a failed one");
      expect_staged(r, 1, "claim in the line after a failed one");
      axi_err_queue = -1;
      axi_default();
    endtask

    // --------------------------------------------------------- fill buffer
    // The fill cases below repeat one request sequence with the line's R beat
    // one cycle later each pass. The read answers a fixed time after its AR and
    // the claim under test leaves a fixed time after that AR, so the sweep puts
    // the line's arrival on every cycle around that claim.
    localparam int SWEEP_DELAY = 6;
    localparam int SWEEP_LIMIT = 40;

    task axi_fixed(int latency);
      axi_arready_pct = 100;
      axi_rvalid_pct = 100;
      axi_lat_min = latency;
      axi_lat_max = latency;
    endtask

    task wait_ar(longint unsigned reads_before, string what);
      int t;
      t = 0;
      while (axi_reads_total == reads_before) begin
        @(clk_tick);
        t++;
        if (t > 200) begin
          fail($sformatf("%s: no line read within 200 cycles", what));
          return;
        end
      end
    endtask

    // A publish whose descriptors reach memory only after the R beat of the
    // read under way, so that this read returns the older ones. The beat's
    // cycle comes back in r_cycle.
    task publish_late(int port, int q, int n, longint unsigned beats_before, output longint unsigned r_cycle,
                      input string what);
      logic [31:0] from;
      int t;
      from = q_pw[q];
      q_pw[q] += n;
      void'(push_req(port, OP_PUBLISH, q, n));
      t = 0;
      while (axi_beats_total == beats_before && t < 1000) begin
        @(clk_tick);
        t++;
      end
      if (axi_beats_total == beats_before) fail($sformatf("%s: the line read never returned", what));
      r_cycle = last_r_cycle;
      fill_descs(q, from, from + n);
    endtask

    // The claim under test must be staged in the early passes and unstaged in
    // the late ones, or the sweep never reached the cycle that matters.
    function void sweep_done(bit reached, string what);
      if (!reached) fail($sformatf("%s: the R beat never came 12 cycles past the claim in %0d passes", what, sweep_passes));
      if (sweep_staged == 0 || sweep_staged == sweep_passes)
        fail($sformatf("%s: the claim was staged in %0d of %0d passes, so the sweep missed the line's arrival", what, sweep_staged, sweep_passes));
      if (sweep_later == 0) fail($sformatf("%s: the next line was never staged", what));
      info($sformatf("%s: %0d passes, claim staged in %0d", what, sweep_passes, sweep_staged));
    endfunction

    // model case: fill claim same cycle
    // Line 0 completes while the claim of index 3 is in B4. The claim's clear
    // must win over the line's valid bits, or slot 3 stays valid into line 1.
    task fill_claim_same_cycle(int q);
      logic [111:0] r;
      logic [31:0] c;
      longint unsigned reads;
      longint unsigned beats;
      longint unsigned r_cycle;
      int id;
      bit reached;
      string what;

      what = "claim in the cycle of a line completion";
      sweep_passes = 0;
      sweep_staged = 0;
      sweep_later = 0;
      reached = 0;
      for (int latency = 0; latency < SWEEP_LIMIT && !reached; latency++) begin
        axi_fixed(latency);
        c = q_cf[q];
        reads = axi_reads_total;
        beats = axi_beats_total;
        void'(push_publish(0, q, 4));
        repeat (3) void'(push_req(0, OP_CLAIM, q, 1));
        wait_ar(reads, what);
        clk_wait(SWEEP_DELAY);
        id = push_req(0, OP_CLAIM, q, 1, 0, 1);
        publish_late(0, q, 4, beats, r_cycle, what);
        wait_rsp(id, r);
        expect_rsp(r, ST_OK, 1, c + 3, what);
        if (r[111]) sweep_staged++;
        for (int i = 0; i < 4; i++) begin
          if (i < 2) clk_wait(latency + 30);
          gpc_do(0, OP_CLAIM, q, 1, r);
          expect_rsp(r, ST_OK, 1, c + 4 + 32'(i), what);
          if (r[111]) sweep_later++;
        end
        wait_axi_quiet(20);
        sweep_passes++;
        reached = r_cycle >= acc_cycle[id] + 12;
      end
      sweep_done(reached, what);
    endtask

    // model case: fill consumed at completion
    // The claim of index 0 reaches B4 between the first word of line 0 and its
    // completion. The valid bits must follow the consumed mask at completion.
    task fill_consumed_at_completion(int q);
      logic [111:0] r;
      logic [31:0] c;
      longint unsigned reads;
      longint unsigned beats;
      longint unsigned r_cycle;
      int id;
      bit reached;
      string what;

      what = "claim while a line is being written";
      sweep_passes = 0;
      sweep_staged = 0;
      sweep_later = 0;
      reached = 0;
      for (int latency = 0; latency < SWEEP_LIMIT && !reached; latency++) begin
        axi_fixed(latency);
        c = q_cf[q];
        reads = axi_reads_total;
        beats = axi_beats_total;
        void'(push_publish(0, q, 4));
        wait_ar(reads, what);
        clk_wait(SWEEP_DELAY);
        id = push_req(0, OP_CLAIM, q, 1, 0, 1);
        repeat (3) void'(push_req(0, OP_CLAIM, q, 1));
        publish_late(0, q, 4, beats, r_cycle, what);
        wait_rsp(id, r);
        expect_rsp(r, ST_OK, 1, c, what);
        if (r[111]) sweep_staged++;
        clk_wait(latency + 30);
        gpc_do(0, OP_CLAIM, q, 1, r);
        expect_rsp(r, ST_OK, 1, c + 4, what);
        if (r[111]) sweep_later++;

        // back to a line start for the next pass
        gpc_do(0, OP_CLAIM, q, 3, r);
        wait_axi_quiet(20);
        sweep_passes++;
        reached = r_cycle >= acc_cycle[id] + 12;
      end
      sweep_done(reached, what);
    endtask

    // model case: fill pending until written
    // Line 0 is asked for with slots 0 and 1 consumed, and the claim of indices
    // 2 and 3 is decided while the line waits in the fill buffer. Fill-pending
    // must hold until the line is written so that the claim marks its slots.
    task fill_pending_until_written(int q);
      logic [111:0] r;
      logic [31:0] c;
      longint unsigned reads;
      longint unsigned beats;
      longint unsigned r_cycle;
      int id;
      bit reached;
      string what;

      what = "claim while a line waits in the fill buffer";
      sweep_passes = 0;
      sweep_staged = 0;
      sweep_later = 0;
      reached = 0;
      for (int latency = 0; latency < SWEEP_LIMIT && !reached; latency++) begin
        axi_fixed(latency);
        c = q_cf[q];
        reads = axi_reads_total;
        beats = axi_beats_total;
        void'(push_publish(0, q, 2));
        void'(push_req(0, OP_CLAIM, q, 2));
        void'(push_publish(0, q, 2));
        wait_ar(reads, what);
        clk_wait(SWEEP_DELAY);
        id = push_req(0, OP_CLAIM, q, 2, 0, 1);
        publish_late(0, q, 4, beats, r_cycle, what);
        wait_rsp(id, r);
        expect_rsp(r, ST_OK, 2, c + 2, what);
        if (r[111]) sweep_staged++;
        for (int i = 0; i < 4; i++) begin
          if (i < 2) clk_wait(latency + 30);
          gpc_do(0, OP_CLAIM, q, 1, r);
          expect_rsp(r, ST_OK, 1, c + 4 + 32'(i), what);
          if (r[111]) sweep_later++;
        end
        wait_axi_quiet(20);
        sweep_passes++;
        reached = r_cycle >= acc_cycle[id] + 12;
      end
      sweep_done(reached, what);
    endtask

    // model case: fill credits
    // Lines 0 and 1 fail. Both error completions must return their fill
    // credit, or line 2 never leaves the refill engine.
    task fill_credits(int q);
      logic [111:0] r;
      logic [31:0] c;
      logic [31:0] errors_before;
      logic [31:0] errors_after;
      longint unsigned reads;
      int st;
      string what;

      what = "line after two failed reads";
      axi_fast();
      c = q_cf[q];
      reg_read(ADDR_REFILL + 16'd1, errors_before, st);
      axi_err_queue = q;
      axi_err_count = 2;
      for (int line = 0; line < 3; line++) begin
        reads = axi_reads_total;
        gpc_publish(0, q, 4, r);
        expect_rsp(r, ST_OK, 4, c + 32'(4 * line), what);
        wait_line(reads, what);
        if (line < 2) begin
          gpc_do(0, OP_CLAIM, q, 4, r);
          expect_rsp(r, ST_OK, 4, c + 32'(4 * line), what);
        end
      end
      clk_wait(20 - LINE_SETTLE);
      gpc_do(0, OP_CLAIM, q, 1, r);
      expect_rsp(r, ST_OK, 1, c + 8, what);
      expect_staged(r, 1, what);
      gpc_do(0, OP_CLAIM, q, 3, r);
      axi_err_queue = -1;
      if (axi_err_count != 0) fail($sformatf("%s: %0d of the two failed reads never happened", what, axi_err_count));
      reg_read(ADDR_REFILL + 16'd1, errors_after, st);
      if (errors_after - errors_before != 2)
        fail($sformatf("%s: AXI error counter went from %0d to %0d, expected two more", what, errors_before, errors_after));
    endtask

    // Lets out n line reads that were held back at AR while their requests
    // waited in the refill engine, from banks on both fetch cursor SRAMs. The
    // intake takes one request a cycle, so the reads must leave within n + 2
    // cycles.
    task open_ar(int n, string what);
      longint unsigned reads;
      int t;
      reads = axi_reads_total;
      burst_first = 0;
      burst_last = 0;
      axi_arready_pct = 100;
      t = 0;
      while (axi_reads_total < reads + longint'(n) && t < 500) begin
        @(clk_tick);
        t++;
        if (burst_first == 0 && axi_reads_total != reads) burst_first = cycle;
      end
      burst_last = cycle;
      if (axi_reads_total < reads + longint'(n))
        fail($sformatf("%s: only %0d of %0d held reads issued within 500 cycles", what, axi_reads_total - reads, n));
      else if (burst_last - burst_first + 1 > longint'(n + 2))
        fail($sformatf("%s: %0d held reads took %0d cycles to issue, expected at most %0d", what, n, burst_last - burst_first + 1, n + 2));
    endtask

    // A line request that waits in front of the fetch cursors is read when it
    // gets through, after a second cursor write has already emptied the slots
    // it would fill. The bank then asks for the same line again, and since the
    // second write came after the first request, that line is read again and
    // staged, and nothing is dropped.
    task dropped_lines(int b, int fillers [$], int rounds);
      int qp;
      logic [111:0] r;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      int unsigned reads;
      int st;
      string what;

      qp = pick_queue(b);
      setup_queue(qp, 256, 0, 256);
      wait_axi_quiet(50);
      what = $sformatf("queue %0d, line asked for again after a cursor write", qp);
      reg_read(ADDR_REFILL + 16'd2, drops_before, st);
      for (int round = 0; round < rounds; round++) begin
        logic [31:0] c;
        c = q_cf[qp];

        // reads of other banks back up from AR into the refill intake
        axi_fast();
        axi_arready_pct = 0;
        foreach (fillers[i]) line_trigger(fillers[i], i % PORTS);
        wait_idle();
        clk_wait(20);

        // the first write asks for the line of C, the second empties the slots
        reads = q_reads[qp];
        write_cursor(qp, 1, c);
        write_cursor(qp, 0, q_pf[qp]);
        open_ar(fillers.size() + 1, what);
        for (int t = 0; t < 200 && q_reads[qp] == reads; t++) @(clk_tick);
        wait_axi_quiet(30);
        if (q_reads[qp] != reads + 1)
          fail($sformatf("%s: %0d line reads after the cursor writes, expected one", what, q_reads[qp] - reads));

        gpc_do(b, OP_CLAIM, qp, 1, r);
        expect_rsp(r, ST_OK, 1, c, what);
        expect_staged(r, 0, what);
        for (int t = 0; t < 200 && q_reads[qp] == reads + 1; t++) @(clk_tick);
        wait_axi_quiet(30);
        if (q_reads[qp] != reads + 2) fail($sformatf("%s: the line was not read again", what));
        gpc_do(b, OP_CLAIM, qp, 1, r);
        expect_rsp(r, ST_OK, 1, c + 32'd1, what);
        expect_staged(r, 1, {what, ", read again"});

        // the claim that leaves the line asks for the next one
        gpc_do(b, OP_CLAIM, qp, 2, r);
        clk_wait(60);
        gpc_do(b, OP_CLAIM, qp, 1, r);
        expect_rsp(r, ST_OK, 1, c + 4, what);
        expect_staged(r, 1, {what, ", next line"});

        // the next round starts with the line after that one read and written
        reads = q_reads[qp];
        gpc_do(b, OP_CLAIM, qp, 3, r);
        for (int t = 0; t < 200 && q_reads[qp] == reads; t++) @(clk_tick);
        wait_axi_quiet(30);
      end
      reg_read(ADDR_REFILL + 16'd2, drops_after, st);
      if (drops_after != drops_before)
        fail($sformatf("%s: dropped counter went from %0d to %0d in %0d rounds", what, drops_before, drops_after, rounds));
      axi_default();
    endtask

    // The line after C is read first: the bank asks for it when C is written
    // one line ahead, the request waits in front of the fetch cursors until C
    // has been written back, and its completion finds every slot consumed. The
    // bank then asks for the line of C, one below the fetch cursor, and it is
    // read, not dropped, because the write back came after the first request.
    // The two line numbers first differ at bit low_bit.
    task line_behind(int b, int fillers [$], int low_bit);
      int qp;
      logic [111:0] r;
      logic [29:0] ahead;
      logic [31:0] c;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      int unsigned reads;
      int st;
      string what;

      qp = pick_queue(b);
      ahead = (30'(rand32()) & ~((30'd2 << low_bit) - 30'd1)) | (30'd1 << low_bit);
      c = {ahead - 30'd1, 2'b00};
      setup_queue(qp, 256, c, c + 32'd64);
      wait_axi_quiet(50);
      what = $sformatf("queue %0d, line %h asked for below the fetch cursor after a write", qp, ahead - 30'd1);
      reg_read(ADDR_REFILL + 16'd2, drops_before, st);

      // reads of other banks back up from AR into the refill intake
      axi_fast();
      axi_arready_pct = 0;
      foreach (fillers[i]) line_trigger(fillers[i], i % PORTS);
      wait_idle();
      clk_wait(20);

      // the line ahead is read after both writes
      reads = q_reads[qp];
      write_cursor(qp, 1, c + 32'd4);
      write_cursor(qp, 1, c);
      open_ar(fillers.size() + 1, what);
      for (int t = 0; t < 200 && q_reads[qp] == reads; t++) @(clk_tick);
      wait_axi_quiet(30);
      if (q_reads[qp] != reads + 1)
        fail($sformatf("%s: %0d line reads after the cursor writes, expected one", what, q_reads[qp] - reads));

      // the line of C is read and staged
      gpc_do(b, OP_CLAIM, qp, 1, r);
      expect_rsp(r, ST_OK, 1, c, what);
      expect_staged(r, 0, what);
      for (int t = 0; t < 200 && q_reads[qp] == reads + 1; t++) @(clk_tick);
      wait_axi_quiet(30);
      if (q_reads[qp] != reads + 2) fail($sformatf("%s: the line was not read", what));
      reg_read(ADDR_REFILL + 16'd2, drops_after, st);
      if (drops_after != drops_before)
        fail($sformatf("%s: dropped counter went from %0d to %0d, expected no change", what, drops_before, drops_after));
      gpc_do(b, OP_CLAIM, qp, 1, r);
      expect_rsp(r, ST_OK, 1, c + 32'd1, what);
      expect_staged(r, 1, {what, ", read"});

      // and the lines after it as usual
      gpc_do(b, OP_CLAIM, qp, 2, r);
      clk_wait(60);
      probe_read(b, qp, 4, what);
      wait_axi_quiet(30);
      gpc_do(b, OP_CLAIM, qp, 1, r);
      expect_rsp(r, ST_OK, 1, c + 32'd8, what);
      expect_staged(r, 1, {what, ", two lines on"});
      axi_default();
    endtask

    // fillers of every bank but b
    function void fillers_for(int b, int all [$], output int picked [$]);
      picked.delete();
      foreach (all[i]) if (qbank(all[i]) != b) picked.push_back(all[i]);
    endfunction

    // AXI errors, slow and reordered reads, and a backlog on one bank.
    task test_axi();
      int qs [$];
      int flood [$];
      int backlog [$];
      int fillers [$];
      int others [$];
      int probe_bank;
      logic [111:0] r;

      // fill buffer cases on queue 0, depth 4
      q_taken[0] = 1;
      setup_queue(0, 4, 0, 0);
      fill_claim_same_cycle(0);
      fill_consumed_at_completion(0);
      fill_pending_until_written(0);
      fill_credits(0);
      axi_default();

      // dropped completions, with two queues of every bank to fill the refill pipeline
      probe_bank = urand(4);
      for (int i = 0; i < 8; i++) begin
        int q;
        q = pick_queue((probe_bank + 1 + i) % 4);
        setup_queue(q, 256, 0, 256);
        fillers.push_back(q);
      end
      fillers_for(probe_bank, fillers, others);
      dropped_lines(probe_bank, others, 3);

      // lines below the fetch cursor, in each of the other banks
      fillers_for((probe_bank + 1) % 4, fillers, others);
      line_behind((probe_bank + 1) % 4, others, 2);
      fillers_for((probe_bank + 2) % 4, fillers, others);
      line_behind((probe_bank + 2) % 4, others, 3);
      fillers_for((probe_bank + 3) % 4, fillers, others);
      line_behind((probe_bank + 3) % 4, others, 4);

      for (int b = 0; b < BANKS; b++) failed_line(b);

      // slow, reordered reads under random traffic
      axi_arready_pct = 40;
      axi_rvalid_pct = 60;
      axi_lat_min = 50;
      axi_lat_max = 400;
      axi_err_pct = 5;
      for (int i = 0; i < 8; i++) begin
        int q;
        q = pick_queue(i % 4);
        setup_queue(q, 256, 0, 128);
        qs.push_back(q);
      end
      traffic_q = qs;
      traffic_ports = 8'hFF;
      traffic_pct = 50;
      traffic_mode = TRAFFIC_RANDOM;
      clk_wait(3000);
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
      axi_err_pct = 0;
      wait_axi_quiet();

      // every outstanding read belongs to one bank; the data returns back to back
      axi_arready_pct = 100;
      axi_hold = 1;
      axi_lat_min = 0;
      axi_lat_max = 0;
      for (int i = 0; i < 24; i++) begin
        int q;
        q = pick_queue(3);
        setup_queue(q, 64, 0, 64);
        backlog.push_back(q);
      end
      foreach (backlog[i]) begin
        gpc_do(i % 8, OP_CLAIM, backlog[i], 1, r);
        expect_rsp(r, ST_OK, 1, 0, "claim that starts a fetch");
      end
      for (int t = 0; t < 2000 && axi_outstanding < 24; t++) clk_wait(1);
      if (axi_outstanding < 24) fail($sformatf("only %0d of 24 queues have a read outstanding", axi_outstanding));

      // the bank keeps claiming at full rate while the lines pour in, so
      // that its descriptor memories are busy and the fill buffer backs up
      flood.delete();
      for (int i = 0; i < 3; i++) begin
        int q;
        q = pick_queue(3);
        setup_queue(q, 4096, 0, 4096);
        flood.push_back(q);
      end
      traffic_q = flood;
      traffic_ports = 8'hFF;
      traffic_pct = 100;
      traffic_mode = TRAFFIC_CLAIM1;
      clk_wait(50);
      axi_rvalid_pct = 100;
      axi_hold = 0;
      clk_wait(300);
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
      foreach (backlog[i]) begin
        bit got;
        claim_until_staged(i % 8, backlog[i], 6, 40, got);
        if (!got) fail($sformatf("queue %0d never staged again after the back-to-back returns", backlog[i]));
      end
      axi_arready_pct = 70;
      axi_rvalid_pct = 80;
      axi_lat_min = 4;
      axi_lat_max = 40;
      check_counters();
    endtask

    // random traffic on a set of queues for some cycles
    task run_traffic(int q_list [$], int cycles, int pct = 60);
      traffic_q = q_list;
      traffic_ports = 8'hFF;
      traffic_pct = pct;
      traffic_mode = TRAFFIC_RANDOM;
      clk_wait(cycles);
      traffic_mode = TRAFFIC_OFF;
    endtask

    task setup_set(int q_list [$], bit again);
      foreach (q_list[i]) begin
        logic [31:0] c;
        c = rand32();
        if (again) setup_again(q_list[i], 256, c, c + 192);
        else setup_queue(q_list[i], 256, c, c + 192);
      end
    endtask

    // A request held valid through the reset must be taken in the first cycle
    // that req_ready is high, and answered.
    task first_request_after_reset(int q, output int id, output int port);
      port = urange(0, 7);
      id = push_req(port, OP_CLAIM, q, 1, 0, 1);
    endtask

    task check_first_request(int id, int port);
      logic [111:0] r;
      wait_rsp(id, r, 2000);
      expect_rsp(r, ST_ERROR, 0, 0, "request taken right after the reset, to a disabled queue");
      if (acc_cycle.exists(id) && acc_cycle[id] != first_ready_cycle[port])
        fail($sformatf("port %0d: request waiting through the reset taken at cycle %0d, ready rose at %0d", port, acc_cycle[id], first_ready_cycle[port]));
    endtask

    // A core reset in the middle of traffic, with the given length, followed by
    // a request and a ring write in the first cycles after it.
    task core_reset_under_traffic(int q_list [$], int len, int scratch);
      int id;
      int port;
      logic [31:0] v;
      int st;
      int staged_before;
      fork
        core_reset(len);
      join_none
      wait_pin(0);
      clk_wait(RESET_GRACE + 2);
      traffic_mode = TRAFFIC_OFF;
      first_request_after_reset(q_list[0], id, port);
      wait_pin(1);
      v = {rand32()} & 32'h0000_FFFF;
      reg_wr(reg_of(scratch, 3), v);
      if (ring_not_ready == 0) fail("ring write sent as the core reset ended was taken before the memory sweep could end");
      check_first_request(id, port);
      reg_check(reg_of(scratch, 3));
      reg_check(reg_of(q_list[1], 2));
      reg_check(cursor_of(q_list[1], 0));
      counters_exact = 1;
      reg_check(ADDR_COUNTERS + 16'(16 * qbank(q_list[0]) + 6));
      reg_check(ADDR_COUNTERS + 16'(16 * qbank(q_list[1]) + 0));
      reg_check(ADDR_REFILL);
      counters_exact = 0;
    endtask

    // rst_n falls before_edge_ns ahead of a rising clk edge
    task core_reset_at(real before_edge_ns, int len);
      @(clk_tick);
      #(clk_period_ns - before_edge_ns);
      reset_gen++;
      core_rst_n = 0;
      #(real'(len) * clk_period_ns);
      core_rst_n = 1;
    endtask

    // Core resets that start at set points of the clk period, 400 ps ahead of
    // an edge among them, while every port offers a request in every cycle
    // and a line read waits at AR. The GPC agent and the AXI slave check that
    // every handshake signal of the block is low at each clk edge of the reset.
    task reset_edges();
      real offsets [4] = '{0.400, clk_period_ns - 0.001, 0.001, 0.750};
      int q;
      int idle [$];

      q = pick_queue(urand(4));
      for (int b = 0; b < BANKS; b++) idle.push_back(pick_queue(b));
      fall_ready = '0;
      fall_rsp = '0;
      fall_arvalid = 0;
      fall_rready = 0;
      foreach (offsets[i]) begin
        if (i == 0) setup_queue(q, 4096, 0, 4096);
        else setup_again(q, 4096, 0, 4096);
        wait_axi_quiet(50);

        // claims of four on q ask for a line each, the other ports claim disabled queues
        axi_fast();
        traffic_q = idle;
        traffic_q.push_back(q);
        traffic_ports = 8'hFF;
        traffic_pct = 100;
        traffic_mode = TRAFFIC_LINES;
        clk_wait(150);
        axi_arready_pct = 0;
        clk_wait(30);
        core_reset_at(offsets[i], 16);
        traffic_mode = TRAFFIC_OFF;
        axi_default();
        wait_core_ready();
        wait_idle();
        info($sformatf("core reset from rst_n falling %0.3f ns before a clk edge", offsets[i]));
      end
      if (fall_ready == 0) fail("bench: no port had req_ready high at the clk edge before a core reset");
      if (fall_rsp == 0) fail("bench: no port had rsp_valid high at the clk edge before a core reset");
      if (!fall_arvalid) fail("bench: axi_arvalid was never high at the clk edge before a core reset");
      if (!fall_rready) fail("bench: axi_rready was never high at the clk edge before a core reset");
    endtask

    // Core resets under traffic, with reads outstanding and with a ring access in flight.
    task test_reset_core();
      int qs [$];
      int scratch;
      logic [31:0] v;
      int st;
      longint unsigned staged_before;

      reset_edges();
      for (int i = 0; i < 8; i++) qs.push_back(pick_queue(i % 4));
      scratch = pick_queue(0);
      ring_fwd_on = 1;
      axi_lat_min = 50;
      axi_lat_max = 300;
      setup_set(qs, 0);
      traffic_q = qs;
      traffic_ports = 8'hFF;
      traffic_pct = 60;
      traffic_mode = TRAFFIC_RANDOM;
      clk_wait(1500);
      core_reset_under_traffic(qs, urange(16, 40), scratch);
      setup_set(qs, 1);
      staged_before = staged_total;
      run_traffic(qs, 1500);
      wait_idle();
      if (staged_total == staged_before) fail("nothing staged after the core reset");

      // reads held outstanding across the reset are never answered
      axi_hold = 1;
      traffic_mode = TRAFFIC_RANDOM;
      clk_wait(600);
      if (axi_outstanding == 0) fail("no AXI read outstanding before the reset");
      core_reset_under_traffic(qs, urange(16, 24), scratch);
      axi_hold = 0;
      axi_lat_min = 4;
      axi_lat_max = 60;
      setup_set(qs, 1);
      staged_before = staged_total;
      run_traffic(qs, 1500);
      wait_idle();
      if (staged_total == staged_before) fail("nothing staged after the reset with reads outstanding");

      // a ring write in flight when the core resets
      for (int i = 0; i < 3; i++) begin
        int len;
        len = urange(16, 20);
        fork
          reg_write(reg_of(scratch, 0), {rand32()} & ~32'h1F, st);
          begin
            while (ra_state != RA_WAITING) @(ring_tick);
            ring_wait(urange(0, 6));
            core_reset(len);
          end
        join
        wait_core_ready();
        reg_check(reg_of(scratch, 0));
      end
      setup_set(qs, 1);
      run_traffic(qs, 1000);
      check_counters();
    endtask

    // random ring accesses to registers that no GPC traffic uses

    task ring_background(int scratch [$], int busy [$]);
      int st;
      logic [31:0] v;
      while (!ring_bg_stop) begin
        int q;
        q = scratch[urand(scratch.size())];
        case (urand(6))
          0: reg_write(reg_of(q, 3), rand32(), st);
          1: reg_write(reg_of(q, 1), rand32(), st);
          2: reg_write(reg_of(q, 0), rand32() & ~32'h1F, st);
          3: reg_read(cursor_of(busy[urand(busy.size())], urand(2)), v, st);
          4: reg_read(ADDR_COUNTERS + 16'(urand(64)), v, st);
          default: reg_read(reg_of(q, urand(4)), v, st);
        endcase
        ring_wait(urange(0, 10));
      end
      ring_bg_busy = 0;
    endtask

    task stop_background();
      ring_bg_stop = 1;
      while (ring_bg_busy) @(ring_tick);
      ring_bg_stop = 0;
    endtask

    // Ring resets while GPC traffic and ring accesses run.
    task test_reset_ring();
      int qs [$];
      int scratch [$];
      logic [31:0] v;
      int st;
      for (int i = 0; i < 8; i++) qs.push_back(pick_queue(i % 4));
      for (int i = 0; i < 2; i++) scratch.push_back(pick_queue(i));
      ring_fwd_on = 1;
      setup_set(qs, 0);
      traffic_q = qs;
      traffic_ports = 8'hFF;
      traffic_pct = 60;
      traffic_mode = TRAFFIC_RANDOM;
      for (int i = 0; i < 8; i++) begin
        longint unsigned count_before;
        ring_bg_busy = 1;
        fork
          ring_background(scratch, qs);
        join_none
        clk_wait(urange(200, 700));
        count_before = responses_total;
        if (i % 2 == 0) begin
          ring_reset_async(urange(4, 8));
        end else begin
          // the next access goes out in the first cycle after the reset
          fork
            ring_reset_sync(urange(4, 6));
          join_none
          ring_wait(1);
          stop_background();
          reg_check(ADDR_ID);
        end
        if (responses_total == count_before) fail("GPC responses stopped during a ring reset");
        stop_background();
        reg_check(ADDR_ID);
        foreach (scratch[k]) check_queue_regs(scratch[k]);
      end
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
      reg_check(cursor_of(qs[0], 0));
      check_counters();
    endtask

    // Each reset at its minimum length, alone and together, from a busy state.
    task test_reset_min();
      int qs [$];
      int scratch;
      int st;
      for (int i = 0; i < 8; i++) qs.push_back(pick_queue(i % 4));
      scratch = pick_queue(1);
      ring_fwd_on = 1;
      setup_set(qs, 0);

      // core reset alone
      traffic_q = qs;
      traffic_mode = TRAFFIC_RANDOM;
      clk_wait(1000);
      core_reset_under_traffic(qs, 16, scratch);
      setup_set(qs, 1);

      // ring reset alone, with an access in flight
      traffic_mode = TRAFFIC_RANDOM;
      clk_wait(500);
      fork
        reg_write(reg_of(scratch, 1), rand32(), st);
        begin
          while (ra_state != RA_WAITING && ra_state != RA_SENDING) @(ring_tick);
          ring_reset_async(4);
        end
      join
      reg_check(ADDR_ID);
      reg_check(reg_of(scratch, 1));

      // both together, from random offsets, the last pair in scan test mode,
      // where the reset pins bypass their synchronizers
      for (int i = 0; i < 3; i++) begin
        int id;
        int port;
        logic [31:0] v;
        traffic_mode = TRAFFIC_RANDOM;
        clk_wait(urange(300, 800));
        test_mode_pin = i == 2;
        fork
          core_reset(16);
          begin
            #(real'(urange(0, 25000)) / 1000.0);
            ring_reset_async(4);
          end
          begin
            wait_pin(0);
            clk_wait(RESET_GRACE + 2);
            traffic_mode = TRAFFIC_OFF;
            first_request_after_reset(qs[i], id, port);
          end
        join
        check_first_request(id, port);
        test_mode_pin = 0;
        v = rand32();
        reg_wr(reg_of(scratch, 3), v);
        reg_check(reg_of(scratch, 3));
        reg_check(ADDR_COUNTERS + 16'(16 * i + 0));
        check_queue_regs(qs[i + 3]);
        setup_set(qs, 1);
      end

      // ring reset released into an access, then a core reset right after
      traffic_mode = TRAFFIC_RANDOM;
      clk_wait(500);
      fork
        ring_reset_sync(4);
        begin
          ring_wait(1);
          reg_check(ADDR_ID);
        end
      join
      core_reset_under_traffic(qs, 16, scratch);
      setup_set(qs, 1);
      run_traffic(qs, 1000);
      check_counters();
    endtask

    // A reset started in every ring cycle of one ring access.
    task test_reset_sweep();
      int scratch;
      int span;
      int st;
      logic [31:0] v;
      longint unsigned t0;

      scratch = pick_queue(2);
      reg_wr(reg_of(scratch, 0), REGION);
      t0 = rcycle;
      reg_wr(reg_of(scratch, 0), REGION + 32'h40);
      span = int'(ra_rsp_rcycle + 4 - ra_first_rcycle) + 2;
      info($sformatf("a ring write takes %0d ring cycles from its first flit to the end of its response", span - 2));
      if (span > 60) span = 60;
      for (int kind = 0; kind < 3; kind++) begin
        for (int k = 0; k <= span; k++) begin
          v = (rand32() & 32'h0FFF_FFE0) | REGION;
          fork
            reg_write(reg_of(scratch, 0), v, st);
            begin
              while (ra_state != RA_SENDING && ra_state != RA_WAITING) @(ring_tick);
              ring_wait(k);
              if (kind != 1) ring_reset_req = 4;
              if (kind != 0) begin
                #1;
                core_reset(16);
              end
            end
          join
          while (ring_rst_busy || ring_reset_req != 0) @(ring_tick);
          if (kind != 0) wait_core_ready();
          reg_wr(reg_of(scratch, 3), rand32());
          reg_check(reg_of(scratch, 3));
          reg_check(reg_of(scratch, 0));
          reg_check(ADDR_ID);
        end
      end
    endtask

    // Random traffic, ring accesses, reconfiguration and AXI behaviour.
    task test_random(bit short_rings);
      longint unsigned staged_before;
      int qs [$];
      int depths [$];
      int cycles;
      longint unsigned end_cycle;
      int st;
      logic [31:0] v;

      depths = short_rings ? '{4, 8, 16, 32} : '{4, 16, 64, 256, 1024, 4096};
      for (int i = 0; i < 16; i++) qs.push_back(pick_queue(i % 4));
      foreach (qs[i]) begin
        int d;
        logic [31:0] c;
        d = depths[urand(depths.size())];
        c = (i == 0) ? 32'hFFFF_FFFF - 32'(urand(40)) : rand32();
        if (i == 15) continue;
        setup_queue(qs[i], d, c, c + 32'(urand(d + 1)), urand(d + 1));
      end
      ring_fwd_on = 1;
      axi_lat_min = 1;
      axi_lat_max = short_rings ? 60 : 150;
      axi_arready_pct = 60;
      axi_rvalid_pct = 70;
      axi_err_pct = short_rings ? 8 : 3;
      axi_in_order = 0;
      mix_error_pct = short_rings ? 5 : 2;
      mix_publish_pct = short_rings ? 48 : 40;
      traffic_q = qs;
      traffic_ports = 8'hFF;
      traffic_pct = short_rings ? 80 : 60;
      traffic_mode = TRAFFIC_RANDOM;
      cycles = 20000;
      end_cycle = cycle + longint'(cycles);
      while (cycle < end_cycle) begin
        int q;
        ring_wait(urange(10, 60));
        q = qs[urand(qs.size())];
        case (urand(5))
          0: reg_read(cursor_of(q, urand(2)), v, st);
          1: reg_read(ADDR_COUNTERS + 16'(urand(64)), v, st);
          2: reg_read(reg_of(q, urand(4)), v, st);
          default: begin
            int d;
            logic [31:0] c;
            q_frozen[q] = 1;
            wait_queue_idle(q);
            d = depths[urand(depths.size())];
            if (urand(8) == 0) d = 0;
            c = (urand(4) == 0) ? q_cf[q] : rand32();
            setup_queue(q, d, c, c + 32'(urand(d + 1)), urand(d + 1), 16'(urand(3)));
            axi_in_order = urand(4) == 0;
            q_frozen[q] = 0;
          end
        endcase
      end
      // a slower phase of single entries, where lines have time to arrive
      staged_before = staged_total;
      foreach (qs[i]) q_frozen[qs[i]] = 0;
      mix_single_pct = 80;
      traffic_pct = 5;
      clk_wait(3000);
      mix_single_pct = 0;
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
      if (staged_total == staged_before) fail("nothing staged under slow random traffic");
      axi_err_pct = 0;
      check_counters();
    endtask

    // ------------------------------------------------------------------ finish
    task finish_run();
      int t;
      traffic_mode = TRAFFIC_OFF;
      wait_idle();
      ring_fwd_on = 0;
      t = 0;
      while (ring_fwd_pending != 0 && t < 200) begin
        @(ring_tick);
        t++;
      end
      if (ring_fwd_pending != 0) fail($sformatf("ring: %0d forwarded packets never came out", ring_fwd_pending));
      for (int q = 0; q < QUEUES; q++)
        if (q_inflight[q] != 0) fail($sformatf("queue %0d: %0d requests never answered", q, q_inflight[q]));
      info($sformatf("%0d responses, %0d claims, %0d granted, %0d staged, %0d AXI reads, %0d ring accesses, %0d of %0d packets forwarded",
                     responses_total, claims_total, granted_total, staged_total, axi_reads_total, ring_accesses, ring_fwd_seen, ring_fwd_sent));
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

    // ------------------------------------------------------------------- run
    task run(string name);
      for (int q = 0; q < QUEUES; q++) begin
        q_taken[q] = 0;
        q_used[q] = 0;
        q_half[q] = 0;
        q_cfg_base[q] = 0;
      end
      startup();
      ring_fwd_on = name != "workload";
      latency_limit = (name == "latency" || name == "semantics" || name == "stream") ? 12 : 0;
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "semantics": test_semantics();
        "stream": test_stream();
        "order": test_order();
        "axi": test_axi();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "reset_min": test_reset_min();
        "reset_sweep": test_reset_sweep();
        "random": test_random(0);
        "short": test_random(1);
        default: fail($sformatf("unknown test %s", name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
