// Core and ring reset synchronizers, and the core reset pipeline.
module wqu_reset_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic ring_side_rst_n
);

  logic core_sync_n;
  logic core_pipe_n;

  wqu_reset_sync u_core_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  // Two stages so that the reset can reach the partitions and the top within a cycle each
  // They assert with the pin, as the synchronizer does, so that the
  // partitions' synchronous resets are held from the first clock edge
  // whatever state the pipeline powered up in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_pipe_n <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      core_pipe_n <= core_sync_n;
      core_rst_n <= core_pipe_n;
    end
  end

  wqu_reset_sync u_ring_sync (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_side_rst_n)
  );

endmodule
