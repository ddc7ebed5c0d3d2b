// =============================================================================
// volans_reset_mux.sv
// Reset bypass multiplexer around one kit cell
// =============================================================================

module volans_reset_mux (
  input  logic rst_sync_n,
  input  logic rst_pin_n,
  input  logic select,
  output logic rst_out_n
);

  // select 0 passes the synchronized reset, 1 the pin.  One kit cell keeps
  // the pin off the functional reset network wherever select is held low:
  // synthesis left free merged this selection with the synchronizer's own
  // reset term into gates that no constant on select could block.
  sg13g2_mux2_2 u_cell (
    .A0 (rst_sync_n),
    .A1 (rst_pin_n),
    .S  (select),
    .X  (rst_out_n)
  );

endmodule
