// =============================================================================
// lane_pass.sv
// Lane 2 against a copy whose swap sequencer has a changed pass register
// =============================================================================

module lane_pass_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trk_rst,
  input  logic        test_mode,
  input  logic [63:0] bc_word,
  input  logic        bc_word_load,
  input  logic        bc_sample_valid,
  input  logic [2:0]  bc_byte,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic [2:0]  bc_pass,
  input  logic        bc_swap,
  input  logic        bc_save_prev,
  input  logic        bc_final,
  input  logic        bc_block_stepped,
  input  logic [1:0]  rec_index,
  input  logic        rec_release,
  input  logic [5:0]  ch_enable,
  input  logic [5:0]  ch_restart,
  input  logic [5:0]  ch_stale,
  input  logic        hb_sel,
  input  logic        hb_we,
  input  logic [15:0] hb_addr,
  input  logic [31:0] hb_wdata,
  input  logic        bist_active,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear
);

  localparam int OUTPUTS = 1 + 1 + 1 + 1 + 32 + 32 + 1 + 6 + 1 + 32 + 1 + 1;

  logic [OUTPUTS-1:0] gold_out, mutant_out;

  `define LANE_PORTS(out) \
    .clk, .rst_n, .trk_rst, .test_mode, .bc_word, .bc_word_load, .bc_sample_valid, .bc_byte, \
    .bc_first, .bc_last, .bc_pass, .bc_swap, .bc_save_prev, .bc_final, .bc_block_stepped, \
    .ready (out[0]), .slot_empty (out[1]), .rec_capture (out[2]), .rec_full (out[3]), \
    .rec_index, .rec_word (out[4 +: 32]), .rec_corr (out[36 +: 32]), .rec_release, \
    .overrun (out[68]), .ch_enable, .ch_restart, .ch_stale, .restart_done (out[69 +: 6]), \
    .hb_sel, .hb_we, .hb_addr, .hb_wdata, .hb_ack (out[75]), .hb_rdata (out[76 +: 32]), \
    .bist_access (out[108]), .bist_active, .bist_en, .bist_men, .bist_wen, .bist_ren, \
    .bist_addr, .bist_data, .bist_check, .bist_expect, .bist_clear, .bist_fail (out[109])

  volans_lane #(.LANE (2)) gold (`LANE_PORTS(gold_out));

  volans_lane_mutant #(.LANE (2)) mutant (`LANE_PORTS(mutant_out));

  // Both copies start from the chip reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // Assumptions of the proof, none of them proven here:
  //  - functional mode (test_mode 0); the clock gates are register enables
  //  - the state macro, wrapper and check together give an output that
  //    depends only on their port history, and both copies start with the
  //    same macro contents; the port history covers enable, write and read
  //    in every cycle, the address while enabled, and data and mask while
  //    writing (a disabled macro ignores its address and data pins, a read
  //    its data and mask)
  //  - registers without reset power up alike in both copies, but for the
  //    swap's pass and next pass, which start free in the copy
  //  - the measurement unit uses a lane's record word only while it serves
  //    the lane, and serves a lane only while the lane's slot is full
  //    (volans_measure.sv, volans_record_arbiter.sv): its ring data register
  //    loads the served lane's word in every cycle, but the ring writes it
  //    and the filter takes its fields only while serving; the arbiter
  //    serves a lane only once its full flag is set, and the flag clears
  //    only at the release after the record's last word, at a tracking reset
  //    or at a chip reset, each of which also ends the service (the lanes
  //    and the measurement unit share both resets)
  always_comb begin
    assume (!test_mode);
    if (!started) assume (!rst_n);
  end

  // Both macros see the same port history, so they read the same
  always_comb begin
    assume (gold.load_data == mutant.load_data);
    assume (gold.bist_fail == mutant.bist_fail);
  end

  // Every register but the pass number and the next pass stays alike
  `define SAME(name) \
    if (!started) assume (gold.name == mutant.name); \
    else          assert (gold.name == mutant.name);

  always_comb begin
    // lane
    `SAME(band)
    `SAME(two_way)
    `SAME(accumulation_shift)
    `SAME(epoch_scale)
    `SAME(dump_interval)
    `SAME(frame_length)
    `SAME(carrier_rate)
    `SAME(code_rate)
    `SAME(word_nibbles)
    `SAME(advance_valid)
    `SAME(wipe_valid)
    `SAME(wipe_epoch)
    `SAME(sum_valid)
    `SAME(sum_clear)
    `SAME(rec_capture)
    `SAME(overrun)
    `SAME(overrun_flag)
    `SAME(advance_sample)
    `SAME(wipe_sample)
    `SAME(carrier_phase)
    `SAME(code_fraction)
    `SAME(epoch_count)
    `SAME(since_record)
    `SAME(frame_count)
    `SAME(sum_early)
    `SAME(sum_prompt)
    `SAME(sum_late)
    `SAME(sum_i)
    `SAME(sum_q)

    // code generator
    `SAME(u_code.g1_feedback)
    `SAME(u_code.g2_feedback)
    `SAME(u_code.g1_output)
    `SAME(u_code.g2_output)
    `SAME(u_code.code_length)
    `SAME(u_code.g1_start)
    `SAME(u_code.g2_start)
    `SAME(u_code.g1)
    `SAME(u_code.g2)
    `SAME(u_code.chip_index)
    `SAME(u_code.previous_chip)

    // accumulators
    `SAME(u_accumulators.prompt_i)
    `SAME(u_accumulators.prompt_q)
    `SAME(u_accumulators.late_i)
    `SAME(u_accumulators.late_q)
    `SAME(u_accumulators.early_i)
    `SAME(u_accumulators.early_q)

    // record slot
    `SAME(u_record.slot_count)
    `SAME(u_record.slot_frame)
    `SAME(u_record.slot_invalid)
    `SAME(u_record.slot_overrun)
    `SAME(u_record.slot_fraction)
    `SAME(u_record.slot_early_i)
    `SAME(u_record.slot_early_q)
    `SAME(u_record.slot_prompt_i)
    `SAME(u_record.slot_prompt_q)
    `SAME(u_record.slot_late_i)
    `SAME(u_record.slot_late_q)
    `SAME(u_record.full)

    // swap sequencer and host port
    `SAME(u_swap.state)
    `SAME(u_swap.step)
    `SAME(u_swap.save_pending)
    `SAME(u_swap.load_pending)
    `SAME(u_swap.restart_pending)
    `SAME(u_swap.channel_on)
    `SAME(u_swap.ready)
    `SAME(u_swap.restart_done)
    `SAME(u_swap.read1_valid)
    `SAME(u_swap.read1_word)
    `SAME(u_swap.read2_valid)
    `SAME(u_swap.read2_word)
    `SAME(u_swap.host_read1)
    `SAME(u_swap.host_half1)
    `SAME(u_swap.host_read2)
    `SAME(u_swap.host_half2)
    `SAME(u_swap.host_done)
    `SAME(u_swap.hb_ack)
    `SAME(u_swap.bist_access)
    `SAME(u_swap.hb_rdata)

  end

  // Swap sequencer states, from the gold copy (swap states IDLE 0, DRAIN 1,
  // SAVE 2, LOAD 3, FINISH 4)
  logic [2:0] state;
  logic [3:0] step;
  logic [3:0] last;
  logic       idle;
  logic       drain;
  logic       save;
  logic       load;
  logic       finish;
  logic       read1_valid;
  logic [3:0] read1_word;
  logic       read2_valid;
  logic [3:0] read2_word;
  logic       quiet;
  logic       pass_differs;
  logic       next_differs;

  assign state       = gold.u_swap.state;
  assign step        = gold.u_swap.step;
  assign last        = gold.u_swap.restart_pending ? 4'd4 : 4'd9;
  assign idle        = (state == 3'd0);
  assign drain       = (state == 3'd1);
  assign save        = (state == 3'd2);
  assign load        = (state == 3'd3);
  assign finish      = (state == 3'd4);
  assign read1_valid = gold.u_swap.read1_valid;
  assign read1_word  = gold.u_swap.read1_word;
  assign read2_valid = gold.u_swap.read2_valid;
  assign read2_word  = gold.u_swap.read2_word;

  // No channel, no sample on its way and no record in the slot: the pass
  // number reaches no output but the record word, which the measurement
  // unit reads only from a full slot
  assign quiet = !gold.u_swap.channel_on && !gold.u_swap.save_pending &&
                 !gold.advance_valid && !gold.wipe_valid && !gold.sum_valid &&
                 !gold.wipe_epoch && !gold.sum_clear && !gold.rec_capture &&
                 !gold.u_record.full;

  assign pass_differs = (gold.u_swap.pass != mutant.u_swap.pass);
  assign next_differs = (gold.u_swap.next_pass != mutant.u_swap.next_pass);

  always_comb begin
    if (started) begin
      // sequencer
      assert (idle || drain || save || load || finish);
      assert (!save || (gold.u_swap.save_pending && step <= 4'd4));
      assert (!load || (gold.u_swap.load_pending && step <= last));
      assert (!(idle || drain || finish) || step == 4'd0 || step == 4'd5 || step == 4'd10);
      assert (!(idle || drain || save) || (!read1_valid && !read2_valid));
      assert (!finish || gold.u_swap.load_pending || (!read1_valid && !read2_valid));

      // reads in flight during a load
      if (load) begin
        assert (read1_valid == (step != 4'd0));
        assert (!read1_valid || read1_word == step - 4'd1);
        assert (read2_valid == (step >= 4'd2));
        assert (!read2_valid || read2_word == step - 4'd2);
      end
      if (finish && gold.u_swap.load_pending) begin
        assert (step == last + 4'd1);
        assert ((read1_valid && read1_word == last && read2_valid && read2_word == last - 4'd1) ||
                (!read1_valid && read2_valid && read2_word == last) ||
                (!read1_valid && !read2_valid));
      end

      // A differing pass number stays hidden: no channel runs, nothing is
      // saved and the slot is empty; a differing next pass is never loaded
      if (pass_differs) begin
        assert (quiet);
      end
      if (next_differs) begin
        assert (pass_differs);
        assert (!gold.u_swap.load_pending && !save && !load);
      end
    end
  end

  // Outputs, the record word while the slot is full, and the macro ports
  // from the reset cycle on, as the read assumption above rests on them
  always_comb begin
    if (started) begin
      assert (gold_out[3:0] == mutant_out[3:0]);
      assert (gold_out[OUTPUTS-1:36] == mutant_out[OUTPUTS-1:36]);
      if (gold_out[3]) begin
        assert (gold_out[4 +: 32] == mutant_out[4 +: 32]);
      end
    end
    assert (gold.mem_enable == mutant.mem_enable);
    assert (gold.mem_write == mutant.mem_write);
    assert (gold.mem_read == mutant.mem_read);
    if (gold.mem_enable) begin
      assert (gold.mem_address == mutant.mem_address);
    end
    if (gold.mem_enable && gold.mem_write) begin
      assert (gold.mem_data == mutant.mem_data);
      assert (gold.mem_mask == mutant.mem_mask);
    end
  end

endmodule
