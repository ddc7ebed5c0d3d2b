// =============================================================================
// regfile_request.sv
// Register file against a copy with a changed request load
// =============================================================================

module regfile_request_miter #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hb_req,
  input  logic               hb_we,
  input  logic [15:0]        hb_addr,
  input  logic [31:0]        hb_wdata,
  input  logic               ack_buffer,
  input  logic               ack_measure,
  input  logic               ack_timescale,
  input  logic               ack_filter,
  input  logic               ack_bist,
  input  logic [LANES-1:0]   ack_lane,
  input  logic [31:0]        rdata_buffer,
  input  logic [31:0]        rdata_measure,
  input  logic [31:0]        rdata_timescale,
  input  logic [31:0]        rdata_filter,
  input  logic [31:0]        rdata_bist,
  input  logic [LANES*32-1:0] rdata_lane,
  input  logic [63:0]        restart_done,
  input  logic               stale_set_all,
  input  logic               bist_busy,
  input  logic               filt_busy,
  input  logic               lanes_busy,
  input  logic               ring_empty,
  input  logic [9:0]         dump_level,
  input  logic               dump_overflow,
  input  logic               record_overrun,
  input  logic               filt_drop,
  input  logic               bist_refused,
  input  logic               bist_access,
  input  logic               smp_loss,
  input  logic               filt_update,
  input  logic               bist_done,
  input  logic               pps_event
);

  localparam int OUTPUTS = 2 + 32 + 5 + LANES + 5 + 3 * 64 + 1;

  logic [OUTPUTS-1:0] gold_out,  mutant_out;
  logic [15:0]        gold_addr, mutant_addr;
  logic [31:0]        gold_wdata, mutant_wdata;

  // Every output but unit_addr and unit_wdata, in one vector
  `define REGFILE_PORTS(out, addr, wdata) \
    .clk, .rst_n, .hb_req, .hb_we, .hb_addr, .hb_wdata, \
    .hb_ack (out[0]), .hb_rdata (out[33:2]), .unit_we (out[1]), \
    .unit_addr (addr), .unit_wdata (wdata), \
    .sel_buffer (out[34]), .sel_measure (out[35]), .sel_timescale (out[36]), \
    .sel_filter (out[37]), .sel_bist (out[38]), .sel_lane (out[39 +: LANES]), \
    .ack_buffer, .ack_measure, .ack_timescale, .ack_filter, .ack_bist, .ack_lane, \
    .rdata_buffer, .rdata_measure, .rdata_timescale, .rdata_filter, .rdata_bist, .rdata_lane, \
    .smp_rst (out[39+LANES]), .trk_rst (out[40+LANES]), .filt_en (out[41+LANES]), \
    .pps_en (out[42+LANES]), .tp_en (out[43+LANES]), \
    .ch_enable (out[44+LANES +: 64]), .ch_restart (out[108+LANES +: 64]), \
    .ch_stale (out[172+LANES +: 64]), .restart_done, .stale_set_all, \
    .bist_busy, .filt_busy, .lanes_busy, .ring_empty, .dump_level, .dump_overflow, \
    .record_overrun, .filt_drop, .bist_refused, .bist_access, .smp_loss, .filt_update, \
    .bist_done, .pps_event, .host_irq (out[236+LANES])

  volans_regfile #(.LANES (LANES)) gold (`REGFILE_PORTS(gold_out, gold_addr, gold_wdata));

  volans_regfile_mutant #(.LANES (LANES)) mutant (`REGFILE_PORTS(mutant_out, mutant_addr, mutant_wdata));

  // Both copies start from the chip reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Every input is free, so nothing is assumed of the SPI slave. The copies
  // may differ in unit_addr and unit_wdata only in ST_IDLE, where no select
  // and no own_write is set. That every unit ignores both registers while
  // the register file is in ST_IDLE is assumed and not proven here, with
  // macro address and data pins driven from them while the macro is
  // disabled taken as ignored by the macro.
  logic gold_idle;
  logic gold_used;

  assign gold_idle = (gold.state == 2'd0);
  assign gold_used = (|gold.unit_sel) || gold.own_write || (gold.state == 2'd1);

  always_comb begin
    if (started) begin
      // outputs
      assert (gold_out == mutant_out);
      if (!gold_idle || gold_used) begin
        assert (gold_addr == mutant_addr);
        assert (gold_wdata == mutant_wdata);
      end
      assert (!(gold_idle && gold_used));

      // registers
      assert (gold.state == mutant.state);
      assert (gold.unit_sel == mutant.unit_sel);
      assert (gold.ctrl == mutant.ctrl);
      assert (gold.error == mutant.error);
      assert (gold.irq_status == mutant.irq_status);
      assert (gold.irq_enable == mutant.irq_enable);
      assert (gold.dump_irq_level == mutant.dump_irq_level);
      assert (gold.enable_bits == mutant.enable_bits);
      assert (gold.restart_bits == mutant.restart_bits);
      assert (gold.stale_bits == mutant.stale_bits);
      assert (gold.u_loss_sync.stage == mutant.u_loss_sync.stage);
      assert (gold.u_loss_sync.q == mutant.u_loss_sync.q);
      assert ((gold.unit_sel == '0) || (gold.state == 2'd2));
    end
  end

endmodule
