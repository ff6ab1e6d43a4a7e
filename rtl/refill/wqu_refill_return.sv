// AXI read data channel and the line buffer.
// A beat is registered and then written into the line buffer at its ID. The
// buffer is single-port and the fill bus driver's reads come first, so the
// beat register holds while a read is under way. The driver announces each
// read a cycle ahead and rready drops for that cycle, so the register is
// always free by the end of a cycle in which rready was high.
module wqu_refill_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         read_next,
  input  logic         read_valid,
  input  logic [5:0]   read_id,
  output logic [255:0] line_data,
  output logic         retire,
  output logic [5:0]   retire_id,
  output logic         retire_error
);

  logic         rready_q;
  logic         beat_valid_q;
  logic [5:0]   beat_id_q;
  logic         beat_error_q;
  logic [255:0] beat_data_q;

  logic         take;
  logic         buffer_write;
  logic         unused;

  // beat register
  assign take = axi_rvalid & rready_q;
  assign retire = beat_valid_q & (beat_error_q | ~read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= take | (beat_valid_q & ~retire);
    end
  end

  // rready resets asynchronously, so that no beat is taken at the first edge of a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= ~read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_id_q <= axi_rid;
      beat_error_q <= axi_rresp[1];
      beat_data_q <= axi_rdata;
    end
  end

  assign retire_id = beat_id_q;
  assign retire_error = beat_error_q;

  // line buffer; an error beat is not written
  assign buffer_write = retire & ~beat_error_q;

  wqu_sram_64x256 u_buffer (
    .clk   (clk),
    .ce    (read_valid | buffer_write),
    .we    (~read_valid),
    .addr  (read_valid ? read_id : beat_id_q),
    .wdata (beat_data_q),
    .rdata (line_data)
  );

  assign axi_rready = rready_q;
  assign unused = axi_rresp[0] ^ axi_rlast;

endmodule
