// =============================================================================
// volans_reset_sync.sv
// Reset synchronizer with test bypass
// =============================================================================

module volans_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic rst_sync_n
);

  logic shift;
  logic rst_in_n;
  logic stage;
  logic stage_q;

  // Reset held off during scan shift
  assign shift    = test_mode & scan_en;
  assign rst_in_n = rst_async_n | shift;

  // Asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage   <= 1'b0;
      stage_q <= 1'b0;
    end else begin
      stage   <= 1'b1;
      stage_q <= stage;
    end
  end

  // Test bypass: the pin drives the reset directly
  volans_reset_mux u_bypass (
    .rst_sync_n (stage_q),
    .rst_pin_n  (rst_in_n),
    .select     (test_mode),
    .rst_out_n  (rst_sync_n)
  );

endmodule
