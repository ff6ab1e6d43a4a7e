// AXI read address channel, the ID free list and the outstanding-read table.
// The head of the issue queue takes the lowest free ID while the skid register
// is empty, writes its local queue into the table at that ID and moves on to
// the address register, or to the skid register when the address register is
// stalled. So arready only steers those two registers. An ID comes back to the
// free list when its completion has gone out on the fill bus.
module wqu_refill_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [8:0]  head_queue,
  input  logic [42:0] head_address,
  output logic        head_pop,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [47:0] axi_araddr,
  output logic [5:0]  axi_arid,
  output logic        ar_fire,
  output logic        alloc_valid,
  output logic [5:0]  alloc_id,
  output logic [1:0]  alloc_bank,
  input  logic        free_valid,
  input  logic [5:0]  free_id,
  input  logic        table_read,
  input  logic [5:0]  table_read_id,
  output logic [6:0]  table_queue
);

  logic [63:0] free_q;
  logic [6:0]  in_use_q;
  logic        arvalid_q;
  logic [42:0] araddr_q;
  logic [5:0]  arid_q;
  logic        skid_valid_q;
  logic [42:0] skid_addr_q;
  logic [5:0]  skid_id_q;

  logic [63:0] first_free;
  logic [5:0]  first_free_id;
  logic        alloc;
  logic        ar_load;
  logic [63:0] table_rdata;
  logic        unused;

  // free list
  wqu_refill_first_one #(
    .INDEX_BITS (6)
  ) u_first_free (
    .vector (free_q),
    .onehot (first_free),
    .index  (first_free_id)
  );

  // An ID is free while fewer than 64 are in use.
  assign alloc = head_valid & ~in_use_q[6] & ~skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      in_use_q <= '0;
    end else begin
      free_q <= (free_q & ~({64{alloc}} & first_free)) | ({64{free_valid}} & (64'd1 << free_id));
      in_use_q <= in_use_q + 7'(alloc) - 7'(free_valid);
    end
  end

  // address and skid registers
  assign ar_load = ~arvalid_q | axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= (skid_valid_q | alloc) & ~ar_load;
    end
  end

  // arvalid resets asynchronously, so that no read is sent at the first edge of a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (ar_load) begin
      arvalid_q <= skid_valid_q | alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load && (skid_valid_q || alloc)) begin
      araddr_q <= skid_valid_q ? skid_addr_q : head_address;
      arid_q <= skid_valid_q ? skid_id_q : first_free_id;
    end
    if (alloc) begin
      skid_addr_q <= head_address;
      skid_id_q <= first_free_id;
    end
  end

  // outstanding-read table
  wqu_rf_64x64 u_table (
    .clk   (clk),
    .ren   (table_read),
    .raddr (table_read_id),
    .rdata (table_rdata),
    .wen   (alloc),
    .waddr (first_free_id),
    .wdata ({57'd0, head_queue[8:2]})
  );

  assign table_queue = table_rdata[6:0];
  assign unused = ^table_rdata[63:7];

  assign head_pop = alloc;
  assign alloc_valid = alloc;
  assign alloc_id = first_free_id;
  assign alloc_bank = head_queue[1:0];
  assign ar_fire = arvalid_q & axi_arready;

  assign axi_arvalid = arvalid_q;
  assign axi_araddr = {araddr_q, 5'd0};
  assign axi_arid = arid_q;

endmodule
