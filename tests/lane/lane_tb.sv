// LDPC lane against release 1.1's lane
`timescale 1ns / 1ps

module lane_tb;

  localparam int W = 7;

  // Assumptions on the ports, as the LDPC section drives them:
  // - ring_phase counts up by one every cycle (the ring phase count in ldpc).
  // - stage_load comes only at ring phase 2 or 6, because the check store registers it from
  //   slot phases 1 and 5, and the ring phase runs in step with the slot phase.
  // Every other port takes random values in every cycle.

  logic clk = 1'b0;

  always #4.348 clk = !clk;

  // Lane inputs
  logic [2:0]   ring_phase = '0;
  logic [W-1:0] rotated;
  logic         next_iter0;
  logic [4:0]   next_position;
  logic         next_ring;
  logic         next_sign_old;
  logic         m_valid;
  logic         m_last;
  logic         m_clear;
  logic [4:0]   m_position;
  logic         stage_load;
  logic         stage_ring;
  logic [2:0]   stage_index;
  logic [2:0]   stage_keep;
  logic [11:0]  stage_bits;
  logic [W-1:0] fifo_q;
  logic [4:0]   r_position;
  logic [2:0]   record_index;

  // Outputs of both lanes
  logic [W-1:0] q_value;
  logic         r_sign;
  logic [W-1:0] p_new;
  logic [11:0]  record_bits;
  logic [W-1:0] ref_q_value;
  logic         ref_r_sign;
  logic [W-1:0] ref_p_new;
  logic [11:0]  ref_record_bits;

  ldpc_lane #(
    .POST_WIDTH (W)
  ) dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .ring_phase    (ring_phase),
    .rotated       (rotated),
    .next_iter0    (next_iter0),
    .next_position (next_position),
    .next_ring     (next_ring),
    .next_sign_old (next_sign_old),
    .q_value       (q_value),
    .m_valid       (m_valid),
    .m_last        (m_last),
    .m_clear       (m_clear),
    .m_position    (m_position),
    .stage_load    (stage_load),
    .stage_ring    (stage_ring),
    .stage_index   (stage_index),
    .stage_keep    (stage_keep),
    .stage_bits    (stage_bits),
    .fifo_q        (fifo_q),
    .r_position    (r_position),
    .r_sign        (r_sign),
    .p_new         (p_new),
    .record_index  (record_index),
    .record_bits   (record_bits)
  );

  ldpc_lane_ref #(
    .POST_WIDTH (W)
  ) reference (
    .clk           (clk),
    .rotated       (rotated),
    .next_iter0    (next_iter0),
    .next_position (next_position),
    .next_ring     (next_ring),
    .next_sign_old (next_sign_old),
    .q_value       (ref_q_value),
    .m_valid       (m_valid),
    .m_last        (m_last),
    .m_clear       (m_clear),
    .m_position    (m_position),
    .stage_load    (stage_load),
    .stage_ring    (stage_ring),
    .stage_index   (stage_index),
    .stage_keep    (stage_keep),
    .stage_bits    (stage_bits),
    .fifo_q        (fifo_q),
    .r_position    (r_position),
    .r_sign        (ref_r_sign),
    .p_new         (ref_p_new),
    .record_index  (record_index),
    .record_bits   (ref_record_bits)
  );

  // Run settings
  int unsigned seed = 1;
  int          cycles = 200000;
  int          flush_cycles = 128;

  // Regime, redrawn every few thousand cycles
  int  load_percent;
  int  valid_percent;
  int  last_percent;
  int  clear_percent;
  bit  slot_held;
  bit  narrow;

  // Coverage counts
  int loads [2][8];
  int keeps [8];
  int records [8];
  int clears;
  int finishes;
  int updates;
  int compared;
  int mismatches;

  function automatic int chance(input int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  task automatic draw_regime();
    load_percent = $urandom_range(100);
    valid_percent = $urandom_range(100);
    last_percent = $urandom_range(60);
    clear_percent = (chance(30) != 0) ? $urandom_range(100) : 0;
    slot_held = chance(50) != 0;
  endtask

  // Drive one cycle of the flush, which writes every entry of every ring
  // Both lanes start from different random contents, so nothing is compared until each
  // ring entry has been written once: old ring loads for both rings, groups and halves, then
  // the minimum ring cleared and the new ring filled from it.
  task automatic drive_flush(input int cycle);
    int load_number;
    next_iter0 = 1'b1;
    next_position = 5'($urandom);
    next_ring = 1'($urandom);
    next_sign_old = 1'($urandom);
    m_position = 5'($urandom);
    m_valid = 1'b0;
    m_last = 1'b0;
    m_clear = 1'b1;
    stage_load = 1'b0;
    if (ring_phase == 3'd2 || ring_phase == 3'd6) begin
      load_number = cycle / 4;
      stage_load = load_number < 20;
      stage_ring = 1'(load_number / 10);
      stage_index = 3'((load_number / 2) % 5);
      stage_keep = 3'($urandom);
    end
    if (cycle >= 96 && cycle < 104) begin
      m_clear = 1'b0;
      m_valid = 1'b1;
      m_last = 1'b1;
    end
  endtask

  // Drive one random cycle
  task automatic drive_random();
    next_iter0 = chance(20) != 0;
    next_position = 5'($urandom);
    next_ring = 1'($urandom);
    next_sign_old = 1'($urandom);
    if (!slot_held || ring_phase == 3'd5) begin
      m_valid = chance(valid_percent) != 0;
      m_last = chance(last_percent) != 0;
      m_position = narrow ? 5'($urandom_range(4)) : 5'($urandom);
    end
    m_clear = chance(clear_percent) != 0;
    stage_load = 1'b0;
    if (ring_phase == 3'd2 || ring_phase == 3'd6) begin
      stage_load = chance(load_percent) != 0;
    end
    stage_ring = 1'($urandom);
    stage_index = 3'($urandom);
    stage_keep = 3'($urandom);
    if (narrow) begin
      next_position = 5'($urandom_range(4));
      r_position = 5'($urandom_range(4));
    end
  endtask

  // Count what the cycle exercises
  task automatic count_cycle();
    if (stage_load) begin
      loads[stage_ring][stage_index]++;
      keeps[stage_keep]++;
    end
    records[record_index]++;
    if (m_clear) begin
      clears++;
    end
    if (m_valid && m_last) begin
      finishes++;
    end else if (m_valid) begin
      updates++;
    end
  endtask

  // Compare every output
  task automatic compare(input int cycle);
    compared++;
    if (q_value !== ref_q_value || r_sign !== ref_r_sign || p_new !== ref_p_new
        || record_bits !== ref_record_bits) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("lane_tb: cycle %0d phase %0d: q_value %h/%h r_sign %b/%b p_new %h/%h record_bits %h/%h",
                 cycle, ring_phase, q_value, ref_q_value, r_sign, ref_r_sign, p_new, ref_p_new,
                 record_bits, ref_record_bits);
      end
    end
  endtask

  initial begin
    int failed;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $display("lane_tb: seed %0d, %0d cycles", seed, cycles);
    draw_regime();
    narrow = 1'b0;

    for (int cycle = 0; cycle < flush_cycles + cycles; cycle++) begin
      // Drive inputs away from the rising edge, and move the phase as a register would
      @(negedge clk);
      if (cycle > 0) begin
        ring_phase = ring_phase + 3'd1;
      end
      if (cycle >= flush_cycles + 4) begin
        compare(cycle);
      end
      rotated = W'($urandom);
      fifo_q = W'($urandom);
      stage_bits = 12'($urandom);
      record_index = 3'($urandom);
      r_position = 5'($urandom);
      if (cycle < flush_cycles) begin
        drive_flush(cycle);
      end else begin
        if ((cycle - flush_cycles) % 3000 == 0) begin
          draw_regime();
          narrow = chance(30) != 0;
        end
        drive_random();
      end
      count_cycle();
      if (cycle > 0 && cycle % 50000 == 0) begin
        $display("lane_tb: %0d cycles, %0d compared, %0d mismatches", cycle, compared, mismatches);
      end
    end

    // Report the coverage
    $display("lane_tb: m_clear %0d, m_valid and m_last %0d, m_valid alone %0d cycles",
             clears, finishes, updates);
    failed = 0;
    for (int ring = 0; ring < 2; ring++) begin
      $display("lane_tb: ring %0d loads by stage_index %0d %0d %0d %0d %0d %0d %0d %0d", ring,
               loads[ring][0], loads[ring][1], loads[ring][2], loads[ring][3],
               loads[ring][4], loads[ring][5], loads[ring][6], loads[ring][7]);
      for (int index = 0; index < 8; index++) begin
        if (loads[ring][index] == 0) begin
          failed = 1;
        end
      end
    end
    for (int value = 0; value < 8; value++) begin
      if (keeps[value] == 0 || records[value] == 0) begin
        failed = 1;
      end
    end
    if (clears == 0 || finishes == 0 || updates == 0) begin
      failed = 1;
    end
    if (failed != 0) begin
      $display("lane_tb: FAIL, the stimulus missed a load, keep value, record index or minimum-stage case");
    end

    $display("lane_tb: %0d cycles compared, %0d mismatches", compared, mismatches);
    if (mismatches == 0 && failed == 0 && compared > 0) begin
      $display("lane_tb: PASS");
    end else begin
      $display("lane_tb: FAIL");
    end
    $finish;
  end

endmodule
