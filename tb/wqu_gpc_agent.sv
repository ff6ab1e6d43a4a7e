`timescale 1ns/1ps

// Drives the eight GPC ports from the request FIFOs and scores every response
module wqu_gpc_agent
  import wqu_model_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [7:0]            req_valid,
  input  logic [7:0]            req_ready,
  output logic [7:0][31:0]      req_data,
  input  logic [7:0]            rsp_valid,
  input  logic [7:0][111:0]     rsp_data
);

  bit presenting [PORTS];
  int tag_of [PORTS];
  int tag_next [PORTS];
  int low_edges = 0;
  int since_release = 0;
  bit waiting_ready = 0;
  bit port_ready_seen [PORTS];
  bit rsp_seen [PORTS];
  logic [111:0] rsp_last [PORTS];
  logic [7:0] ready_last = '0;
  logic [7:0] rsp_valid_last = '0;
  realtime fall_time = 0;

  always @(negedge rst_n) fall_time = $realtime;

  initial begin
    req_valid = '0;
    req_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      presenting[p] = 0;
      tag_of[p] = 0;
      tag_next[p] = p * 16;
      port_ready_seen[p] = 0;
      rsp_seen[p] = 0;
    end
  end

  function automatic int free_tag(int p);
    for (int i = 0; i < 128; i++) begin
      int t;
      t = (tag_next[p] + i) & 127;
      if (!out_tab[p][t].valid) begin
        tag_next[p] = (t + 1) & 127;
        return t;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic [7:0] valid_next;
    logic [7:0][31:0] data_next;
    bit judge_rsp;

    cycle++;
    valid_next = req_valid;
    data_next = req_data;

    // handshakes and responses of the cycle that just ended
    judge_rsp = rst_n || low_edges < RESET_GRACE;
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] && req_ready[p]) begin
        if (!presenting[p]) begin
          fail($sformatf("bench: port %0d handshake without a request", p));
        end else begin
          on_accept(p, tag_of[p], gpc_fifo[p][0]);
          void'(gpc_fifo[p].pop_front());
          presenting[p] = 0;
          valid_next[p] = 0;
        end
      end
      if (rsp_valid[p] && judge_rsp) on_response(p, rsp_data[p]);
    end

    // rsp_data holds the last response while rsp_valid is low
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        rsp_seen[p] = 0;
      end else if (rsp_valid[p]) begin
        rsp_seen[p] = 1;
        rsp_last[p] = rsp_data[p];
      end else if (rsp_seen[p] && rsp_data[p] !== rsp_last[p]) begin
        fail($sformatf("port %0d: rsp_data changed from %h to %h with rsp_valid low", p, rsp_last[p], rsp_data[p]));
        rsp_last[p] = rsp_data[p];
      end
    end

    // core reset and the memory sweep after it
    if (!rst_n) begin
      low_edges++;
      since_release = 0;
      waiting_ready = 0;
      if (low_edges == 1) begin
        fall_ready |= ready_last;
        fall_rsp |= rsp_valid_last;
        in_reset = 1;
        in_grace = 1;
        model_core_reset();
        flush_fifos();
        for (int p = 0; p < PORTS; p++) begin
          presenting[p] = 0;
          port_ready_seen[p] = 0;
        end
        valid_next = '0;
      end
      if (low_edges == RESET_GRACE) begin
        in_grace = 0;
        drop_doomed();
      end
      // Only the power-on reset gets a grace, because flops start at random
      // values there until the first edge.
      if (powered_up || low_edges > RESET_GRACE) begin
        if (req_ready != 0)
          fail($sformatf("req_ready high on ports %b at clk edge %0d of the core reset, %0.3f ns after rst_n fell, so requests can transfer in reset",
                         req_ready, low_edges, $realtime - fall_time));
        if (rsp_valid != 0)
          fail($sformatf("rsp_valid high on ports %b at clk edge %0d of the core reset, %0.3f ns after rst_n fell, so responses transfer in reset",
                         rsp_valid, low_edges, $realtime - fall_time));
      end
    end else begin
      powered_up = 1;
      ready_last = req_ready;
      rsp_valid_last = rsp_valid;
      if (low_edges > 0) begin
        if (low_edges < RESET_GRACE) begin
          in_grace = 0;
          drop_doomed();
        end
        low_edges = 0;
        in_reset = 0;
        waiting_ready = 1;
      end
      since_release++;
      if (waiting_ready) begin
        for (int p = 0; p < PORTS; p++) begin
          if (req_ready[p] && !port_ready_seen[p]) begin
            port_ready_seen[p] = 1;
            first_ready_cycle[p] = cycle;
            if (since_release <= 256)
              fail($sformatf("port %0d: req_ready rose %0d cycles after the core reset, before the refill sweep can have ended", p, since_release));
            if (!core_ready) begin
              core_ready = 1;
              core_ready_cycle = cycle;
              core_ready_rcycle = rcycle;
            end
          end
        end
        if (since_release > 300) begin
          for (int p = 0; p < PORTS; p++)
            if (!port_ready_seen[p]) fail($sformatf("port %0d: req_ready still low 300 cycles after the core reset", p));
          waiting_ready = 0;
        end
      end
    end

    // traffic
    if (traffic_mode != TRAFFIC_OFF && !in_reset) begin
      for (int p = 0; p < PORTS; p++)
        if (traffic_ports[p] && gpc_fifo[p].size() < 2 && chance(traffic_pct)) gen_request(p);
    end

    // present the next request; a presented request stays until it is taken
    for (int p = 0; p < PORTS; p++) begin
      if (!presenting[p] && gpc_fifo[p].size() != 0) begin
        int t;
        t = free_tag(p);
        if (t >= 0) begin
          logic [31:0] d;
          d = gpc_fifo[p][0].data;
          d[23:17] = t[6:0];
          tag_of[p] = t;
          presenting[p] = 1;
          valid_next[p] = 1;
          data_next[p] = d;
        end
      end
    end

    req_valid <= valid_next;
    req_data <= data_next;
    -> clk_tick;
  end

endmodule
