// =============================================================================
// lane_macro.v
// Free state macro for the lane 2 proofs
// =============================================================================

// State macro with its wrapper and check, outputs left free. The miter
// assumes both copies read the same, which holds for any macro whose output
// depends only on its port history, and asserts that both copies drive the
// same port history (address with the enable, data and mask with a write).
module volans_sram_64x64 (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         men,
  input  wire         wen,
  input  wire         ren,
  input  wire  [5:0]  addr,
  input  wire  [63:0] din,
  input  wire  [63:0] bm,
  output wire  [63:0] dout,
  input  wire         bist_active,
  input  wire         bist_en,
  input  wire         bist_men,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire  [8:0]  bist_addr,
  input  wire         bist_data,
  input  wire         bist_check,
  input  wire         bist_expect,
  input  wire         bist_clear,
  output wire         bist_fail
);

  assign dout      = $anyseq;
  assign bist_fail = $anyseq;

endmodule
