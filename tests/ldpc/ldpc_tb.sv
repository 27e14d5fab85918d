// LDPC unit testbench
`timescale 1ns/1ps

module ldpc_tb;
  import chepstow_pkg::*;

  parameter int POST_WIDTH = 7;

  localparam int MAX_BLOCKS = 16;
  localparam int RING_WORDS = 300;
  localparam int DEC_WORDS = 96;
  localparam int BUDGET = 21296;
  localparam int LATE_BLOCK = 5;
  localparam int LATE_CYCLES = 30000;
  localparam int BCH_CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = !clk;

  // Decoder ports
  logic         blk_avail;
  block_info_t  blk_info;
  logic         ring_rd_req;
  logic [8:0]   ring_rd_idx;
  logic         ring_rd_gnt;
  logic         ring_rd_valid;
  logic [124:0] ring_rd_data;
  logic         blk_release;
  logic         dec_buf_free;
  logic         dec_wr_en;
  logic [6:0]   dec_wr_word;
  logic [63:0]  dec_wr_data;
  logic         dec_blk_done;
  block_info_t  dec_blk_info;
  logic         block_decoded;
  logic [15:0]  block_cycles;
  logic         busy;
  logic [10:0]  bist_fail;

  ldpc #(
    .POST_WIDTH (POST_WIDTH)
  ) dut (
    .clk           (clk),
    .lane_clk      ({16{clk}}),
    .mem_clk       (clk),
    .bist_clk      (clk),
    .rst_n         (rst_n),
    .mem_rst_n     (rst_n),
    .blk_avail     (blk_avail),
    .blk_info      (blk_info),
    .ring_rd_req   (ring_rd_req),
    .ring_rd_idx   (ring_rd_idx),
    .ring_rd_gnt   (ring_rd_gnt),
    .ring_rd_valid (ring_rd_valid),
    .ring_rd_data  (ring_rd_data),
    .blk_release   (blk_release),
    .dec_buf_free  (dec_buf_free),
    .dec_wr_en     (dec_wr_en),
    .dec_wr_word   (dec_wr_word),
    .dec_wr_data   (dec_wr_data),
    .dec_blk_done  (dec_blk_done),
    .dec_blk_info  (dec_blk_info),
    .block_decoded (block_decoded),
    .block_cycles  (block_cycles),
    .busy          (busy),
    .bist          ('0),
    .bist_fail     (bist_fail)
  );

  // Test vectors
  logic [127:0] ring_mem [MAX_BLOCKS * RING_WORDS];
  logic [7:0]   info_mem [MAX_BLOCKS];
  logic [63:0]  expected_mem [MAX_BLOCKS * DEC_WORDS];
  logic [9:0]   check_words [9];
  int           blocks;
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "ldpc_tb: +vectors=FOLDER is required");
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      $fatal(1, "ldpc_tb: +blocks=N is required");
    end
    $readmemh({folder, "/ring.memh"}, ring_mem);
    $readmemh({folder, "/info.memh"}, info_mem);
    $readmemh({folder, "/expected.memh"}, expected_mem);
    $readmemh({folder, "/check_words.memh"}, check_words);
  end

  // Ring model: blocks in order, one arriving late, reads refused now and then
  int          cycle;
  int          ring_block;
  int          next_word;
  logic [15:0] lfsr;
  logic        grant_q [2];
  logic [8:0]  grant_idx_q [2];
  int          late_from;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign blk_avail = rst_n && ring_block < blocks && !(ring_block == LATE_BLOCK && cycle < late_from);
  assign blk_info = block_info_t'(info_mem[ring_block]);
  assign ring_rd_gnt = ring_rd_req && (lfsr[3:0] != 4'd0);
  assign ring_rd_valid = grant_q[1];
  assign ring_rd_data = ring_mem[ring_block * RING_WORDS + 32'(grant_idx_q[1])][124:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_block <= 0;
      next_word <= 0;
      lfsr <= 16'hACE1;
      grant_q[0] <= 1'b0;
      grant_q[1] <= 1'b0;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      grant_q[0] <= ring_rd_gnt;
      grant_q[1] <= grant_q[0];
      grant_idx_q[0] <= ring_rd_idx;
      grant_idx_q[1] <= grant_idx_q[0];
      if (ring_rd_req && !blk_avail) begin
        $error("ldpc_tb: ring read with no block available");
      end
      if (ring_rd_gnt) begin
        if (32'(ring_rd_idx) != next_word) begin
          $error("ldpc_tb: ring word %0d read out of order (expected %0d)", ring_rd_idx, next_word);
        end
        next_word <= next_word + 1;
      end
      if (blk_release) begin
        if (next_word != RING_WORDS) begin
          $error("ldpc_tb: block %0d released after %0d words", ring_block, next_word);
        end
        ring_block <= ring_block + 1;
        next_word <= 0;
      end
    end
  end

  // Decoded-bit store model: two buffers, each freed some time after it fills
  logic [63:0] dec_mem [DEC_WORDS];
  int          dec_count;
  int          free_at [$];
  int          checked;
  int          failed;
  int          worst [3];
  int          decoded_block;

  assign dec_buf_free = dec_count < 2;

  always_ff @(posedge clk) begin
    if (dec_wr_en) begin
      dec_mem[dec_wr_word] <= dec_wr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_count <= 0;
      checked <= 0;
      failed <= 0;
      decoded_block <= 0;
    end else begin
      if (free_at.size() > 0 && cycle >= free_at[0]) begin
        void'(free_at.pop_front());
        dec_count <= dec_count - 1 + int'(dec_blk_done);
      end else if (dec_blk_done) begin
        dec_count <= dec_count + 1;
      end
      if (dec_wr_en && !dec_buf_free) begin
        $error("ldpc_tb: decoded word written with no free buffer");
      end
      if (dec_blk_done) begin
        check_block(decoded_block);
        free_at.push_back(cycle + BCH_CYCLES);
        decoded_block <= decoded_block + 1;
      end
      if (block_decoded) begin
        report_cycles(decoded_block - 1);
      end
    end
  end

  task automatic check_block(input int index);
    int columns;
    int errors;
    block_info_t info;
    info = block_info_t'(info_mem[index]);
    columns = (info.rate == RATE04) ? 24 : (info.rate == RATE06) ? 36 : 48;
    errors = 0;
    for (int word = 0; word < 2 * columns; word++) begin
      if (dec_mem[word] !== expected_mem[index * DEC_WORDS + word]) begin
        errors++;
        if (errors <= 4) begin
          $display("ldpc_tb: block %0d word %0d is %016x, expected %016x", index, word,
                   dec_mem[word], expected_mem[index * DEC_WORDS + word]);
        end
      end
    end
    if (dec_blk_info !== info) begin
      $error("ldpc_tb: block %0d info %0x, expected %0x", index, dec_blk_info, info);
      errors++;
    end
    checked <= checked + 1;
    if (errors != 0) begin
      failed <= failed + 1;
      $error("ldpc_tb: block %0d FAIL (%0d words differ)", index, errors);
    end else begin
      $display("ldpc_tb: block %0d matches the model (rate code %0d, ITER %0d)", index, info.rate, info.iter);
    end
  endtask

  task automatic report_cycles(input int index);
    block_info_t info;
    info = block_info_t'(info_mem[index]);
    $display("ldpc_tb: block %0d took %0d cycles", index, block_cycles);
    if (info.iter == 4'd7) begin
      if (int'(block_cycles) > worst[info.rate]) begin
        worst[info.rate] = int'(block_cycles);
      end
    end
  endtask

  // Compare the inverse rotator with a plain placement of the lanes
  // Slots outside the 17 placed lanes must be 0. The merge never takes them,
  // but the high-half register holds them and scan capture shows it.
  function automatic logic [32*POST_WIDTH-1:0] unrotated(input logic [16*POST_WIDTH-1:0] lanes,
                                                         input logic [3:0] offset,
                                                         input logic [15:0] wrap);
    logic [32*POST_WIDTH-1:0] slots;
    int source;
    slots = '0;
    for (int place = 0; place < 17; place++) begin
      source = (place == 16 || (place > 0 && wrap[place])) ? place - 1 : place;
      slots[(int'(offset) + place)*POST_WIDTH +: POST_WIDTH] = lanes[source*POST_WIDTH +: POST_WIDTH];
    end
    return slots;
  endfunction

  always @(negedge clk) begin
    if (rst_n && dut.u_unrotator.slots !== unrotated(dut.u_unrotator.lanes, dut.u_unrotator.offset,
                                                      dut.u_unrotator.wrap)) begin
      $error("ldpc_tb: inverse rotator at offset %0d gives %x", dut.u_unrotator.offset,
             dut.u_unrotator.slots);
    end
  end

  // Shadow the gated merge mask on the free clock
  // The merge gate must open at every change of the mask, or scan capture
  // sees a stale mask.
  logic [15:0] merge_shadow;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      merge_shadow[slot] <= (4'(slot) < dut.u_ctrl.merge_source[3:0])
                            || (dut.u_ctrl.merge_wrap && 4'(slot) == dut.u_ctrl.merge_source[3:0]);
    end
  end

  always @(negedge clk) begin
    if (rst_n && cycle > 32 && dut.merge_high !== merge_shadow) begin
      $error("ldpc_tb: merge mask %04x at phase %0d, expected %04x", dut.merge_high,
             dut.u_ctrl.phase, merge_shadow);
    end
  end

  // Keep the check store inside the words of the schedule report
  // Sign words placed outside the layout still decode correctly, so only
  // this check sees them.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int macro = 0; macro < 3; macro++) begin
        automatic int limit = int'(check_words[3 * int'(dut.u_ctrl.current_info_q.rate) + macro]);
        if (dut.check_en[macro] && int'(dut.check_addr[macro]) >= limit) begin
          $error("ldpc_tb: check macro %0d word %0d used at rate code %0d, which has %0d words",
                 macro, dut.check_addr[macro], dut.u_ctrl.current_info_q.rate, limit);
        end
      end
    end
  end

  // Run, then report
  initial begin
    worst = '{0, 0, 0};
    late_from = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (ring_block == LATE_BLOCK);
    late_from = cycle + LATE_CYCLES;
    wait (checked == blocks || cycle > 400000);
    repeat (10) @(posedge clk);
    for (int rate = 0; rate < 3; rate++) begin
      $display("ldpc_tb: rate %0d block cycles at 7 iterations: %0d (budget %0d)", rate, worst[rate], BUDGET);
      if (worst[rate] > BUDGET) begin
        $error("ldpc_tb: rate %0d misses the cycle budget", rate);
        failed++;
      end
    end
    if (checked != blocks) begin
      $error("ldpc_tb: only %0d of %0d blocks came out", checked, blocks);
    end
    $display("%0d passed, %0d failed", checked - failed, failed + (blocks - checked));
    if (failed == 0 && checked == blocks) begin
      $display("ldpc_tb: PASS");
    end else begin
      $display("ldpc_tb: FAIL");
    end
    $finish;
  end

endmodule
