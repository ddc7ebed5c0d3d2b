// =============================================================================
// timescale_pending.sv
// Time scale against a copy with a changed product_pending
// =============================================================================

module timescale_pending_miter
  import volans_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] trim,
  input logic        slew_valid,
  input logic [31:0] slew,
  input logic        pps_en,
  input logic        tp_en,
  input logic        hb_sel,
  input logic        hb_we,
  input logic [15:0] hb_addr,
  input logic [31:0] hb_wdata
);

  logic [63:0] gold_now,  mutant_now;
  logic        gold_step, mutant_step;
  logic [63:0] gold_step_value, mutant_step_value;
  logic        gold_pps,  mutant_pps;
  logic        gold_tp,   mutant_tp;
  logic        gold_event, mutant_event;
  logic        gold_ack,  mutant_ack;
  logic [31:0] gold_rdata, mutant_rdata;

  volans_timescale gold (
    .clk, .rst_n, .trim, .slew_valid, .slew, .pps_en, .tp_en, .hb_sel, .hb_we, .hb_addr, .hb_wdata,
    .ts_now (gold_now), .ts_step (gold_step), .ts_step_value (gold_step_value), .pps_out (gold_pps),
    .tp_out (gold_tp), .pps_event (gold_event), .hb_ack (gold_ack), .hb_rdata (gold_rdata)
  );

  volans_timescale_mutant mutant (
    .clk, .rst_n, .trim, .slew_valid, .slew, .pps_en, .tp_en, .hb_sel, .hb_we, .hb_addr, .hb_wdata,
    .ts_now (mutant_now), .ts_step (mutant_step), .ts_step_value (mutant_step_value), .pps_out (mutant_pps),
    .tp_out (mutant_tp), .pps_event (mutant_event), .hb_ack (mutant_ack), .hb_rdata (mutant_rdata)
  );

  // Both copies start from the chip reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // The trimmed increment that a load in this cycle would write
  logic [64:0] load_value;

  assign load_value = {1'b0, gold.increment} - {{25{gold.product[63]}}, gold.product[63:24]};

  always_comb begin
    if (started) begin
      // outputs
      assert (gold_now == mutant_now);
      assert (gold_step == mutant_step);
      assert (gold_step_value == mutant_step_value);
      assert (gold_pps == mutant_pps);
      assert (gold_tp == mutant_tp);
      assert (gold_event == mutant_event);
      assert (gold_ack == mutant_ack);
      assert (gold_rdata == mutant_rdata);

      // every register but product_pending
      assert (gold.step_go == mutant.step_go);
      assert (gold.increment == mutant.increment);
      assert (gold.step == mutant.step);
      assert (gold.pps_width == mutant.pps_width);
      assert (gold.tp_select == mutant.tp_select);
      assert (gold.pps_delay == mutant.pps_delay);
      assert (gold.frac_latch == mutant.frac_latch);
      assert (gold.trim_taken == mutant.trim_taken);
      assert (gold.increment_written == mutant.increment_written);
      assert (gold.increment_trimmed == mutant.increment_trimmed);
      assert (gold.addend == mutant.addend);
      assert (gold.accumulator == mutant.accumulator);
      assert (gold.seconds_change == mutant.seconds_change);
      assert (gold.out_seconds_last == mutant.out_seconds_last);
      assert (gold.pps_level == mutant.pps_level);
      assert (gold.u_trim_multiplier.running == mutant.u_trim_multiplier.running);
      assert (gold.u_trim_multiplier.done == mutant.u_trim_multiplier.done);
      assert (gold.u_trim_multiplier.steps_left == mutant.u_trim_multiplier.steps_left);
      assert (gold.u_trim_multiplier.short_q == mutant.u_trim_multiplier.short_q);

      // The product registers have no reset and are loaded at each start
      if (gold.u_trim_multiplier.running || gold.u_trim_multiplier.done) begin
        assert (gold.u_trim_multiplier.high == mutant.u_trim_multiplier.high);
        assert (gold.u_trim_multiplier.low == mutant.u_trim_multiplier.low);
      end

      // A finished product is held until the next start
      assert (!(gold.u_trim_multiplier.done && gold.u_trim_multiplier.running));

      // Where only the copy is pending, either the multiplier has not run
      // since the reset or the register already holds what a load writes,
      // unless TS_INC changed in the last cycle, which starts the multiplier
      assert (!gold.product_pending || mutant.product_pending);
      if (mutant.product_pending && !gold.product_pending) begin
        assert ((!gold.product_done && !gold.u_trim_multiplier.running) ||
                (gold.product_done && (gold.increment_written || gold.increment_trimmed == load_value)));
      end
    end
  end

endmodule
