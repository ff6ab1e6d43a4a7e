`timescale 1ns/1ps

// AXI4 read slave over the bench's descriptor memory, with random timing and error injection
module wqu_axi_slave
  import wqu_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [47:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [5:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  bit o_valid [64];
  logic [47:0] o_addr [64];
  longint unsigned o_due [64];
  bit o_err [64];
  int o_order [$];

  bit ar_waiting = 0;
  logic [47:0] ar_addr_held = 0;
  logic [5:0] ar_id_held = 0;
  logic [13:0] ar_ctrl_held = 0;
  int low_edges = 0;
  bit r_error = 0;
  logic arvalid_last = 0;
  logic rready_last = 0;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = 0;
    rresp = 0;
    rlast = 1;
    for (int i = 0; i < 64; i++) o_valid[i] = 0;
  end

  function automatic bit error_for(int q);
    if (q == BASE0_ANY) return 1;
    if (q >= 0 && q == axi_err_queue && axi_err_count > 0) begin
      axi_err_count--;
      return 1;
    end
    return chance(axi_err_pct);
  endfunction

  always @(posedge clk) begin
    bit r_busy;

    if (!rst_n) begin
      // the link resets with the core: every outstanding read is dropped
      low_edges++;
      if (low_edges == 1) begin
        fall_arvalid |= arvalid_last;
        fall_rready |= rready_last;
      end
      if (powered_up || low_edges > RESET_GRACE) begin
        if (arvalid) fail($sformatf("axi_arvalid high at clk edge %0d of the core reset, so a read address can transfer in reset", low_edges));
        if (rready) fail($sformatf("axi_rready high at clk edge %0d of the core reset, so read data can transfer in reset", low_edges));
      end
      for (int i = 0; i < 64; i++) o_valid[i] = 0;
      o_order.delete();
      ar_waiting = 0;
      arready <= 0;
      rvalid <= 0;
    end else begin
      low_edges = 0;
      arvalid_last = arvalid;
      rready_last = rready;

      // address channel
      if (ar_waiting && (!arvalid || araddr != ar_addr_held || arid != ar_id_held || {arlen, arsize, arburst} != ar_ctrl_held))
        fail("AR changed or withdrawn before axi_arready");
      if (arvalid && arready) begin
        int q;
        if (arlen != 0 || arsize != 5 || arburst != 1)
          fail($sformatf("AR with arlen %0d arsize %0d arburst %0d, expected 0, 5, 1", arlen, arsize, arburst));
        if (araddr[4:0] != 0) fail($sformatf("AR address %h not aligned to 32 bytes", araddr));
        if (o_valid[arid]) fail($sformatf("AR reuses ID %0d while its read is outstanding", arid));
        if (verbose) info($sformatf("AR %h id %0d", araddr, arid));
        on_ar(araddr, arid);
        q = addr_queue(araddr);
        o_valid[arid] = 1;
        o_addr[arid] = araddr;
        o_due[arid] = cycle + longint'(urange(axi_lat_min, axi_lat_max));
        o_err[arid] = error_for(q);
        o_order.push_back(arid);
      end
      ar_waiting = arvalid && !arready;
      ar_addr_held = araddr;
      ar_id_held = arid;
      ar_ctrl_held = {arlen, arsize, arburst};
      arready <= chance(axi_arready_pct);

      // data channel
      r_busy = rvalid;
      if (rvalid && rready) begin
        if (verbose) info($sformatf("R id %0d err %0d", rid, r_error));
        on_r(rid, r_error);
        o_valid[rid] = 0;
        for (int i = 0; i < o_order.size(); i++) begin
          if (o_order[i] == int'(rid)) begin
            o_order.delete(i);
            break;
          end
        end
        r_busy = 0;
      end
      if (!r_busy) begin
        int pick;
        int ready_ids [$];
        pick = -1;
        ready_ids.delete();
        if (!axi_hold && chance(axi_rvalid_pct)) begin
          foreach (o_order[i]) begin
            if (o_valid[o_order[i]] && o_due[o_order[i]] <= cycle) begin
              ready_ids.push_back(o_order[i]);
              if (axi_in_order) break;
            end
          end
          if (ready_ids.size() != 0) pick = ready_ids[urand(ready_ids.size())];
        end
        if (pick >= 0) begin
          logic [255:0] line;
          r_error = o_err[pick];
          if (r_error) begin
            for (int k = 0; k < 4; k++) line[64*k +: 64] = rand64();
            rresp <= 2'(urange(2, 3));
          end else begin
            for (int k = 0; k < 4; k++) line[64*k +: 64] = mem_read(o_addr[pick] + 48'(8 * k));
            rresp <= 2'(urand(2));
          end
          rvalid <= 1;
          rid <= 6'(pick);
          rdata <= line;
          rlast <= 1;
        end else begin
          rvalid <= 0;
        end
      end
    end
  end

endmodule
