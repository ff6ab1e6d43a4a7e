`timescale 1ns/1ps

// Partition testbench of the refill engine; +seed=N picks the traffic
module wqu_refill_tb;

  localparam int EPOCHS = 6;
  localparam int INIT_CYCLES = 300;
  localparam int DRAIN_CYCLES = 20000;
  localparam int CFG_CYCLES = 1000;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int BURST_SETTLE = 8;
  localparam int BURST_CYCLES = 32;
  localparam logic [1:0] LINE = 2'd0;
  localparam logic [1:0] AXI_ERROR = 2'd1;
  localparam logic [1:0] DROPPED = 2'd2;

  typedef struct {
    int          bank;
    logic [6:0]  queue;
    logic [42:0] address;
  } read_t;

  typedef struct {
    int           bank;
    logic [6:0]   queue;
    logic [1:0]   status;
    logic [255:0] data;
    int           id;
  } completion_t;

  typedef struct {
    int           id;
    longint       due;
    bit           error;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    int          counter;
    longint      low;
  } access_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 1.111;
  int seed = 1;

  // partition ports
  logic [3:0]        fill_req_valid = '0;
  logic [3:0]        fill_req_ready;
  logic [3:0][80:0]  fill_req_data = '0;
  logic [3:0]        fill_wr_valid;
  logic [3:0]        fill_wr_credit = '0;
  logic [6:0]        fill_wr_queue;
  logic [1:0]        fill_wr_status;
  logic [255:0]      fill_wr_data;
  logic              axi_arvalid;
  logic              axi_arready = 1'b0;
  logic [47:0]       axi_araddr;
  logic [5:0]        axi_arid;
  logic [7:0]        axi_arlen;
  logic [2:0]        axi_arsize;
  logic [1:0]        axi_arburst;
  logic              axi_rvalid = 1'b0;
  logic              axi_rready;
  logic [255:0]      axi_rdata = '0;
  logic [5:0]        axi_rid = '0;
  logic [1:0]        axi_rresp = '0;
  logic              axi_rlast = 1'b1;
  logic              cfg_req_valid = 1'b0;
  logic              cfg_req_ready;
  logic              cfg_req_write = 1'b0;
  logic [11:0]       cfg_req_addr = '0;
  logic [31:0]       cfg_req_wdata = '0;
  logic              cfg_rsp_valid;
  logic              cfg_rsp_error;
  logic [31:0]       cfg_rsp_rdata;
  logic              init_done;
  logic [7:0]        scan_out;

  wqu_refill dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .fill_req0_valid (fill_req_valid[0]),
    .fill_req0_ready (fill_req_ready[0]),
    .fill_req0_data  (fill_req_data[0]),
    .fill_req1_valid (fill_req_valid[1]),
    .fill_req1_ready (fill_req_ready[1]),
    .fill_req1_data  (fill_req_data[1]),
    .fill_req2_valid (fill_req_valid[2]),
    .fill_req2_ready (fill_req_ready[2]),
    .fill_req2_data  (fill_req_data[2]),
    .fill_req3_valid (fill_req_valid[3]),
    .fill_req3_ready (fill_req_ready[3]),
    .fill_req3_data  (fill_req_data[3]),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_credit  (fill_wr_credit),
    .fill_wr_queue   (fill_wr_queue),
    .fill_wr_status  (fill_wr_status),
    .fill_wr_data    (fill_wr_data),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_error   (cfg_rsp_error),
    .cfg_rsp_rdata   (cfg_rsp_rdata),
    .init_done       (init_done)
  );

  // bench state
  longint cycle = 0;
  bit failed = 1'b0;
  int reset_edges = 0;
  int reset_hold = 0;
  int since_release = 0;
  bit init_seen = 1'b0;
  bit traffic_on = 1'b0;

  // traffic settings, drawn for each epoch
  int request_pct = 50;
  int restart_pct = 15;
  int arready_pct = 70;
  int rvalid_pct = 70;
  int latency_min = 1;
  int latency_max = 20;
  int error_pct = 10;
  int stall_pct = 1;
  int credit_delay_max = 8;
  int cfg_pct = 3;
  bit fresh_lines = 1'b0;

  // intake rate burst
  bit burst_on = 1'b0;
  int burst_cycle = -1;
  int burst_bank = -1;

  // reference fetch cursors, and the cursors that a reset must clear
  bit          cursor_valid [512];
  logic [29:0] cursor_next [512];
  bit          stale_valid [512];
  logic [29:0] stale_next [512];

  // requests, reads and completions in flight
  read_t       pending [$];
  read_t       id_read [64];
  int          id_state [64];
  beat_t       beats [$];
  completion_t expected [$];
  int          beat_id = 0;
  bit          beat_error = 1'b0;
  logic [255:0] beat_data = '0;
  bit          ar_waiting = 1'b0;
  logic [47:0] ar_address_held = '0;
  logic [5:0]  ar_id_held = '0;

  // the banks' fill buffers
  int          buffer_free [4];
  longint      release_due [4][$];
  longint      stall_until [4];

  // configuration accesses
  access_t     cfg_todo [$];
  access_t     cfg_current;
  int          cfg_state = 0;
  int          cfg_wait = 0;

  // event counts, reset with the partition
  longint      ar_count = 0;
  longint      error_beats = 0;
  longint      error_sent = 0;
  longint      drop_decided = 0;
  longint      drop_sent = 0;
  longint      lines_sent = 0;
  longint      requests_taken = 0;
  longint      total_requests = 0;
  longint      total_drops = 0;
  longint      total_restarts = 0;
  longint      total_errors = 0;
  longint      total_accesses = 0;
  int          resets = 0;

  function automatic void fail(string text);
    if (!failed) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    for (int k = 0; k < 8; k++) begin
      line[32*k +: 32] = $urandom;
    end
    return line;
  endfunction

  // The plan's fetch cursor rule, applied when the partition takes a request.
  // A line below a valid cursor, the difference taken modulo 2^30, is dropped
  // unless the request has the restart bit.
  function automatic bit decide_drop(int bank, logic [80:0] data);
    logic [8:0]  queue;
    logic [29:0] line;
    logic [29:0] difference;
    queue = {data[6:0], 2'(bank)};
    line = data[36:7];
    difference = line - cursor_next[queue];
    if (cursor_valid[queue] && !data[80] && difference[29]) begin
      return 1'b1;
    end
    cursor_valid[queue] = 1'b1;
    cursor_next[queue] = line + 30'd1;
    return 1'b0;
  endfunction

  // Lines are picked around the queue's cursor so that both sides of the
  // compare, its wrap and the 2^29 boundary are all reached.
  function automatic logic [80:0] make_request(int bank);
    logic [6:0]  local_queue;
    logic [8:0]  queue;
    logic [29:0] line;
    logic [29:0] delta;
    logic [42:0] address;
    int          pick;
    local_queue = chance(75) ? 7'(urange(0, 3)) : 7'($urandom);
    queue = {local_queue, 2'(bank)};
    pick = urange(0, 99);
    if (!cursor_valid[queue]) begin
      if (stale_valid[queue] && chance(70)) begin
        line = stale_next[queue] - 30'(urange(1, 4));
      end else begin
        line = 30'($urandom);
      end
    end else if (fresh_lines || pick < 35) begin
      line = cursor_next[queue] + 30'(urange(0, 2));
    end else if (pick < 55) begin
      line = cursor_next[queue] - 30'd1;
    end else if (pick < 70) begin
      line = cursor_next[queue] - 30'(urange(2, 5000));
    end else if (pick < 88) begin
      case (urange(0, 5))
        0: delta = 30'h1fff_ffff;
        1: delta = 30'h2000_0000;
        2: delta = 30'h2000_0001;
        3: delta = 30'h1fff_fffe;
        4: delta = 30'h3fff_ffff;
        default: delta = 30'($urandom);
      endcase
      line = cursor_next[queue] + delta;
    end else begin
      line = 30'($urandom);
    end
    address = {11'($urandom), $urandom};
    return {chance(restart_pct), address, line, local_queue};
  endfunction

  function automatic void clear_state();
    for (int q = 0; q < 512; q++) begin
      if (cursor_valid[q]) begin
        stale_valid[q] = 1'b1;
        stale_next[q] = cursor_next[q];
      end
      cursor_valid[q] = 1'b0;
    end
    for (int id = 0; id < 64; id++) begin
      id_state[id] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      buffer_free[b] = 2;
      release_due[b].delete();
      stall_until[b] = 0;
    end
    pending.delete();
    beats.delete();
    expected.delete();
    cfg_state = 0;
    ar_waiting = 1'b0;
    ar_count = 0;
    error_beats = 0;
    error_sent = 0;
    drop_decided = 0;
    drop_sent = 0;
    init_seen = 1'b0;
  endfunction

  function automatic bit idle();
    return fill_req_valid == '0 && pending.size() == 0 && beats.size() == 0 && !axi_rvalid &&
           expected.size() == 0 && cfg_todo.size() == 0 && cfg_state == 0;
  endfunction

  function automatic string outstanding();
    return $sformatf("%0d requests held, %0d reads not issued, %0d beats due, %0d completions expected, cfg state %0d",
                     $countones(fill_req_valid), pending.size(), beats.size(), expected.size(), cfg_state);
  endfunction

  function automatic access_t counter_read(int counter);
    access_t access;
    access.write = 1'b0;
    access.address = {2'd2, 8'd0, 2'(counter)};
    access.counter = counter;
    access.low = 0;
    return access;
  endfunction

  // An access that must answer error: a write anywhere, a region other than
  // 2, or an index of region 2 past the counters.
  function automatic access_t bad_access();
    access_t access;
    access.counter = -1;
    access.low = 0;
    case (urange(0, 2))
      0: begin
        access.write = 1'b1;
        access.address = chance(60) ? {2'd2, 8'd0, 2'(urange(0, 2))} : 12'($urandom);
      end
      1: begin
        access.write = 1'b0;
        access.address = {2'(urange(0, 2)), 10'($urandom)};
        if (access.address[11:10] == 2'd2) begin
          access.address[11:10] = 2'd3;
        end
      end
      default: begin
        access.write = 1'b0;
        access.address = {2'd2, 10'(urange(4, 1023))};
      end
    endcase
    return access;
  endfunction

  function automatic longint count_now(int counter, bit upper);
    case (counter)
      0: return ar_count;
      1: return upper ? error_beats : error_sent;
      default: return upper ? drop_decided : drop_sent;
    endcase
  endfunction

  // every cycle
  always @(posedge clk) begin
    logic [3:0]       req_valid_d;
    logic [3:0][80:0] req_data_d;
    logic [3:0]       credit_d;
    logic             arready_d;
    logic             rvalid_d;
    logic [5:0]       rid_d;
    logic [255:0]     rdata_d;
    logic [1:0]       rresp_d;
    logic             cfg_valid_d;
    logic             cfg_write_d;
    logic [11:0]      cfg_addr_d;
    logic [31:0]      cfg_wdata_d;

    // rst_n is driven here with the other inputs, so that it never races the edge
    cycle++;
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles, %s", WATCHDOG_CYCLES, outstanding()));
    end

    req_valid_d = fill_req_valid;
    req_data_d = fill_req_data;
    credit_d = '0;
    arready_d = chance(arready_pct);
    rvalid_d = axi_rvalid;
    rid_d = axi_rid;
    rdata_d = axi_rdata;
    rresp_d = axi_rresp;
    cfg_valid_d = cfg_req_valid;
    cfg_write_d = cfg_req_write;
    cfg_addr_d = cfg_req_addr;
    cfg_wdata_d = cfg_req_wdata;

    if (!rst_n) begin
      // reset: the banks and the AXI slave reset with the partition
      reset_edges++;
      since_release = 0;
      if (reset_edges == 1) begin
        resets++;
      end
      clear_state();
      if (reset_edges >= 2) begin
        if (axi_arvalid) fail("axi_arvalid high in reset");
        if (axi_rready) fail("axi_rready high in reset");
        if (fill_wr_valid != '0) fail("fill_wr_valid high in reset");
        if (cfg_rsp_valid) fail("cfg_rsp_valid high in reset");
        if (init_done) fail("init_done high in reset");
      end
      req_valid_d = '0;
      arready_d = 1'b0;
      rvalid_d = 1'b0;
      cfg_valid_d = 1'b0;
    end else begin
      reset_edges = 0;
      since_release++;

      // fetch cursor sweep
      if (init_done) begin
        init_seen = 1'b1;
      end else if (init_seen) begin
        fail("init_done fell outside reset");
      end else if (since_release > INIT_CYCLES) begin
        fail($sformatf("init_done still low %0d cycles after reset", INIT_CYCLES));
      end

      // fill bus
      if ($countones(fill_wr_valid) > 1) begin
        fail($sformatf("fill_wr_valid %b: two completions share the data bus", fill_wr_valid));
      end else if (fill_wr_valid != '0) begin
        int bank;
        int found;
        bank = $clog2(int'(fill_wr_valid));
        found = -1;
        if (buffer_free[bank] == 0) begin
          fail($sformatf("completion to bank %0d with no credit", bank));
        end
        buffer_free[bank]--;
        release_due[bank].push_back(cycle + longint'(urange(0, credit_delay_max)));
        foreach (expected[i]) begin
          if (found < 0 && expected[i].bank == bank && expected[i].queue == fill_wr_queue &&
              expected[i].status == fill_wr_status && (fill_wr_status != LINE || expected[i].data == fill_wr_data)) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("bank %0d completion, local queue %0d, status %0d, matches no request in flight",
                         bank, fill_wr_queue, fill_wr_status));
        end else begin
          case (expected[found].status)
            LINE: begin
              id_state[expected[found].id] = 0;
              lines_sent++;
            end
            AXI_ERROR: error_sent++;
            default: drop_sent++;
          endcase
          expected.delete(found);
        end
      end

      // bank requests
      for (int b = 0; b < 4; b++) begin
        if (fill_req_valid[b] && fill_req_ready[b]) begin
          requests_taken++;
          total_requests++;
          if (fill_req_data[b][80]) begin
            total_restarts++;
          end
          if (decide_drop(b, fill_req_data[b])) begin
            completion_t drop;
            drop.bank = b;
            drop.queue = fill_req_data[b][6:0];
            drop.status = DROPPED;
            drop.data = '0;
            drop.id = -1;
            expected.push_back(drop);
            drop_decided++;
            total_drops++;
          end else begin
            read_t read;
            read.bank = b;
            read.queue = fill_req_data[b][6:0];
            read.address = fill_req_data[b][79:37];
            pending.push_back(read);
          end
          req_valid_d[b] = 1'b0;
        end
        if (!req_valid_d[b] && init_seen && traffic_on && chance(request_pct)) begin
          req_valid_d[b] = 1'b1;
          req_data_d[b] = make_request(b);
        end
      end

      // intake rate in the burst
      if (burst_on) begin
        logic [3:0] taken;
        taken = fill_req_valid & fill_req_ready;
        if (burst_cycle >= 0 || taken != '0) begin
          burst_cycle++;
        end
        if (burst_cycle > BURST_SETTLE && burst_cycle <= BURST_SETTLE + BURST_CYCLES) begin
          if ($countones(taken) != 1) begin
            fail($sformatf("intake took %0d requests (banks %b) in cycle %0d of the burst, expected one a cycle",
                           $countones(taken), taken, burst_cycle));
          end else if (burst_bank >= 0 && taken != 4'(1 << ((burst_bank + 1) % 4))) begin
            fail($sformatf("intake took bank %0d after bank %0d with all four banks waiting",
                           $clog2(int'(taken)), burst_bank));
          end
          burst_bank = $clog2(int'(taken));
        end
      end

      // AXI read address
      if (ar_waiting && (!axi_arvalid || axi_araddr != ar_address_held || axi_arid != ar_id_held)) begin
        fail("AR changed or withdrawn before axi_arready");
      end
      if (axi_arvalid && axi_arready) begin
        int found;
        beat_t beat;
        found = -1;
        if (axi_arlen != 8'd0 || axi_arsize != 3'd5 || axi_arburst != 2'd1) begin
          fail($sformatf("AR with arlen %0d, arsize %0d, arburst %0d", axi_arlen, axi_arsize, axi_arburst));
        end
        if (axi_araddr[4:0] != 5'd0) begin
          fail($sformatf("AR address %h not aligned to 32 bytes", axi_araddr));
        end
        if (id_state[axi_arid] == 1) begin
          fail($sformatf("AR reuses ID %0d before its data", axi_arid));
        end else if (id_state[axi_arid] == 2) begin
          fail($sformatf("AR reuses ID %0d before its line went out on the fill bus", axi_arid));
        end
        foreach (pending[i]) begin
          if (found < 0 && pending[i].address == axi_araddr[47:5]) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("AR %h matches no line request that was to be read", axi_araddr));
        end else begin
          id_read[axi_arid] = pending[found];
          pending.delete(found);
        end
        id_state[axi_arid] = 1;
        beat.id = int'(axi_arid);
        beat.due = cycle + longint'(urange(latency_min, latency_max));
        beat.error = chance(error_pct);
        beat.data = random_line();
        beats.push_back(beat);
        ar_count++;
      end
      ar_waiting = axi_arvalid && !axi_arready;
      ar_address_held = axi_araddr;
      ar_id_held = axi_arid;

      // AXI read data, out of order
      if (axi_rvalid && axi_rready) begin
        completion_t done;
        done.bank = id_read[beat_id].bank;
        done.queue = id_read[beat_id].queue;
        done.status = beat_error ? AXI_ERROR : LINE;
        done.data = beat_data;
        done.id = beat_id;
        expected.push_back(done);
        id_state[beat_id] = beat_error ? 0 : 2;
        if (beat_error) begin
          error_beats++;
          total_errors++;
        end
        rvalid_d = 1'b0;
      end
      if (!rvalid_d && chance(rvalid_pct)) begin
        int ready [$];
        ready.delete();
        foreach (beats[i]) begin
          if (beats[i].due <= cycle) begin
            ready.push_back(i);
          end
        end
        if (ready.size() != 0) begin
          int pick;
          pick = ready[urange(0, ready.size() - 1)];
          beat_id = beats[pick].id;
          beat_error = beats[pick].error;
          beat_data = beats[pick].data;
          rvalid_d = 1'b1;
          rid_d = 6'(beat_id);
          rdata_d = beat_error ? random_line() : beat_data;
          rresp_d = beat_error ? 2'(urange(2, 3)) : 2'(urange(0, 1));
          beats.delete(pick);
        end
      end

      // fill buffer entries freed, one credit pulse each
      for (int b = 0; b < 4; b++) begin
        if (traffic_on && chance(stall_pct) && stall_until[b] < cycle) begin
          stall_until[b] = cycle + longint'(urange(20, 300));
        end
        if (release_due[b].size() != 0 && release_due[b][0] <= cycle && stall_until[b] <= cycle) begin
          void'(release_due[b].pop_front());
          buffer_free[b]++;
          credit_d[b] = 1'b1;
        end
      end

      // configuration port
      if (cfg_rsp_valid) begin
        if (cfg_state != 2) begin
          fail("cfg_rsp_valid with no access in progress");
        end else if (cfg_current.counter < 0) begin
          if (!cfg_rsp_error) begin
            fail($sformatf("cfg %s of address %h answered without error",
                           cfg_current.write ? "write" : "read", cfg_current.address));
          end
        end else begin
          longint high;
          high = count_now(cfg_current.counter, 1'b1);
          if (cfg_rsp_error) begin
            fail($sformatf("read of counter %0d answered error", cfg_current.counter));
          end else if (longint'(cfg_rsp_rdata) < cfg_current.low || longint'(cfg_rsp_rdata) > high) begin
            fail($sformatf("counter %0d reads %0d, expected %0d to %0d",
                           cfg_current.counter, cfg_rsp_rdata, cfg_current.low, high));
          end
        end
        total_accesses++;
        cfg_state = 0;
      end else if (cfg_state == 2) begin
        cfg_wait++;
        if (cfg_wait > CFG_CYCLES) begin
          fail($sformatf("no cfg response %0d cycles after the access was taken", CFG_CYCLES));
        end
      end
      if (cfg_state == 1 && cfg_req_valid && cfg_req_ready) begin
        if (cfg_current.counter >= 0) begin
          cfg_current.low = count_now(cfg_current.counter, 1'b0);
        end
        cfg_valid_d = 1'b0;
        cfg_state = 2;
        cfg_wait = 0;
      end
      if (cfg_state == 0 && init_seen) begin
        if (cfg_todo.size() == 0 && traffic_on && chance(cfg_pct)) begin
          cfg_todo.push_back(chance(60) ? counter_read(urange(0, 2)) : bad_access());
        end
        if (cfg_todo.size() != 0) begin
          cfg_current = cfg_todo.pop_front();
          cfg_valid_d = 1'b1;
          cfg_write_d = cfg_current.write;
          cfg_addr_d = cfg_current.address;
          cfg_wdata_d = $urandom;
          cfg_state = 1;
        end
      end
    end

    fill_req_valid <= req_valid_d;
    fill_req_data <= req_data_d;
    fill_wr_credit <= credit_d;
    axi_arready <= arready_d;
    axi_rvalid <= rvalid_d;
    axi_rid <= rid_d;
    axi_rdata <= rdata_d;
    axi_rresp <= rresp_d;
    cfg_req_valid <= cfg_valid_d;
    cfg_req_write <= cfg_write_d;
    cfg_req_addr <= cfg_addr_d;
    cfg_req_wdata <= cfg_wdata_d;
  end

  // sequence of epochs
  task automatic hold_reset(int length);
    reset_hold = length;
    @(posedge clk);
    while (reset_hold > 0 || !rst_n) @(posedge clk);
  endtask

  task automatic wait_init();
    while (!init_seen) @(posedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    traffic_on = 1'b0;
    @(posedge clk);
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_CYCLES) begin
        fail($sformatf("not drained after %0d cycles: %s", DRAIN_CYCLES, outstanding()));
      end
    end
  endtask

  // Every counter is read once the partition is idle, when it must equal the
  // count, and each kind of access that must answer error is tried.
  task automatic check_counters();
    for (int counter = 0; counter < 3; counter++) begin
      cfg_todo.push_back(counter_read(counter));
    end
    for (int n = 0; n < 4; n++) begin
      cfg_todo.push_back(bad_access());
    end
    for (int counter = 0; counter < 3; counter++) begin
      cfg_todo.push_back(counter_read(counter));
    end
    while (cfg_todo.size() != 0 || cfg_state != 0) @(posedge clk);
  endtask

  // The intake takes one request per cycle from the four banks by round robin
  // (the design plan, Refill engine). In the burst every bank always offers a
  // line that will not be dropped and AR is always ready. The burst starts idle
  // and takes about 50 requests, so the 64 IDs never run out (the interface,
  // AXI4 read master) and nothing behind the intake can hold it back. Once the
  // intake registers have filled, exactly one bank must be taken every cycle,
  // each the one after the bank taken before.
  task automatic check_intake_rate();
    request_pct = 100;
    arready_pct = 100;
    error_pct = 0;
    stall_pct = 0;
    credit_delay_max = 0;
    cfg_pct = 0;
    fresh_lines = 1'b1;
    burst_cycle = -1;
    burst_bank = -1;
    burst_on = 1'b1;
    traffic_on = 1'b1;
    while (burst_cycle <= BURST_SETTLE + BURST_CYCLES) @(posedge clk);
    burst_on = 1'b0;
    fresh_lines = 1'b0;
    drain();
    check_counters();
  endtask

  task automatic draw_settings();
    request_pct = urange(5, 90);
    restart_pct = urange(0, 30);
    arready_pct = urange(20, 100);
    rvalid_pct = urange(20, 100);
    latency_min = urange(0, 5);
    latency_max = latency_min + urange(0, 80);
    error_pct = chance(25) ? 0 : urange(1, 30);
    stall_pct = urange(0, 2);
    credit_delay_max = urange(0, 20);
    cfg_pct = urange(1, 5);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    for (int q = 0; q < 512; q++) begin
      cursor_valid[q] = 1'b0;
      stale_valid[q] = 1'b0;
    end
    clear_state();
    reset_hold = urange(3, 20);
    $display("refill bench, seed %0d, clk %0.3f ns", seed, period_ns);

    fork
      // A simulator applies an asynchronous reset on its edge only, so the
      // pin starts high and falls before the first clock edge.
      begin
        #0.1;
        rst_n = 1'b0;
      end
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
    join_none

    while (reset_hold > 0 || !rst_n) @(posedge clk);
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      if (epoch > 0) begin
        hold_reset(urange(3, 20));
      end

      // a reset that lands in the sweep
      if (chance(25)) begin
        repeat (urange(1, 250)) @(posedge clk);
        hold_reset(urange(3, 20));
      end
      wait_init();

      draw_settings();
      traffic_on = 1'b1;
      repeat (urange(1500, 4000)) @(posedge clk);

      // a reset in the middle of the traffic, with reads outstanding
      if (epoch != EPOCHS - 1 && chance(30)) begin
        traffic_on = 1'b0;
        continue;
      end
      drain();
      check_counters();
    end
    check_intake_rate();

    $display("%0d requests (%0d dropped, %0d with the restart bit), %0d lines, %0d AXI errors, %0d cfg accesses, %0d resets, %0d cycles",
             total_requests, total_drops, total_restarts, lines_sent, total_errors, total_accesses, resets, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
