// Demapper testbench
`timescale 1ns / 1ps

module demap_tb;
  import chepstow_pkg::*;

  localparam int BLOCK_LLRS = 7488;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  frame_cfg_t             cfg = '{qam: QAM64, rate: RATE08, iter: 4'd7};
  logic                   in_valid = 1'b0;
  logic [SYMBOL_BITS-1:0] in_data = '0;
  logic                   in_ready;
  logic                   wr_valid;
  logic [124:0]           wr_data;
  logic                   wr_blk_start;
  logic                   wr_blk_end;
  logic                   wr_blk_drop;
  block_info_t            wr_blk_info;

  int errors = 0;
  int blocks = 0;
  int drops = 0;
  int words_in_block = 0;
  int frame_llrs [$];
  int block_llrs [$];
  int frame_block = 0;
  block_info_t open_info;
  block_info_t expected_info;

  always #4.348 clk = !clk;

  demap dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg          (cfg),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_blk_start (wr_blk_start),
    .wr_blk_end   (wr_blk_end),
    .wr_blk_drop  (wr_blk_drop),
    .wr_blk_info  (wr_blk_info)
  );

  // Reference LLRs of one symbol, straight from the formulas
  function automatic int clamp(input int value);
    return (value > 15) ? 15 : ((value < -15) ? -15 : value);
  endfunction

  function automatic int weighted(input int metric, input int csi);
    int weight [4] = '{0, 2, 3, 4};
    int product;
    product = metric * weight[csi];
    return clamp((product >= 0) ? (product / 4) : -((-product + 3) / 4));
  endfunction

  task automatic reference_llrs(input int qam, input logic [13:0] symbol);
    int axis [2];
    int magnitude;
    axis[0] = int'(signed'(symbol[5:0]));
    axis[1] = int'(signed'(symbol[11:6]));
    for (int side = 0; side < 2; side++) begin
      magnitude = (axis[side] < 0) ? -axis[side] : axis[side];
      frame_llrs.push_back(weighted(axis[side], symbol[13:12]));
      if (qam >= 1) begin
        frame_llrs.push_back(weighted(16 - magnitude, symbol[13:12]));
      end
      if (qam == 2) begin
        frame_llrs.push_back(weighted(8 - ((16 - magnitude < 0) ? magnitude - 16 : 16 - magnitude), symbol[13:12]));
      end
    end
  endtask

  // Ring writer model
  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_blk_drop) begin
        drops++;
        block_llrs.delete();
      end
      if (wr_blk_start) begin
        open_info = wr_blk_info;
        words_in_block = 0;
        block_llrs.delete();
      end
      if (wr_valid) begin
        words_in_block++;
        for (int slot = 0; slot < RING_LLRS; slot++) begin
          if (wr_blk_end && slot >= 13) begin
            if (wr_data[5*slot +: 5] != 5'd0) begin
              $display("ERROR: slot %0d of the last word is not zero", slot);
              errors++;
            end
          end else begin
            block_llrs.push_back(int'(signed'(wr_data[5*slot +: 5])));
          end
        end
      end
      if (wr_valid && wr_blk_end) begin
        check_block();
      end
    end
  end

  task automatic check_block();
    int base;
    blocks++;
    base = frame_block * BLOCK_LLRS;
    if (words_in_block != RING_WORDS_PER_BLOCK || block_llrs.size() != BLOCK_LLRS) begin
      $display("ERROR: block of %0d words and %0d LLRs", words_in_block, block_llrs.size());
      errors++;
    end
    expected_info.index = 2'((frame_block > 3) ? 3 : frame_block);
    if (open_info != expected_info) begin
      $display("ERROR: block info %b, expected %b", open_info, expected_info);
      errors++;
    end
    for (int index = 0; index < BLOCK_LLRS; index++) begin
      if (block_llrs[index] != frame_llrs[base + index]) begin
        $display("ERROR: block %0d LLR %0d is %0d, expected %0d", frame_block, index, block_llrs[index],
                 frame_llrs[base + index]);
        errors++;
        break;
      end
    end
    frame_block++;
  endtask

  task automatic send(input logic mark, input logic [13:0] symbol, input int qam);
    in_valid <= #1 1'b1;
    in_data <= #1 {mark, symbol};
    @(posedge clk);
    while (!in_ready) begin
      @(posedge clk);
    end
    in_valid <= #1 1'b0;
    reference_llrs(qam, symbol);
  endtask

  // Start a frame with the given settings and hand-made symbols
  task automatic frame(input int qam, input int rate, input int symbols, input logic [13:0] vectors [$]);
    int effective;
    effective = (qam == 3) ? 2 : qam;
    cfg.qam = 2'(qam);
    cfg.rate = 2'(rate);
    cfg.iter = 4'(qam + rate + 5);
    expected_info.rate = (rate == 3) ? RATE08 : 2'(rate);
    expected_info.iter = cfg.iter;
    frame_llrs.delete();
    frame_block = 0;
    for (int index = 0; index < symbols; index++) begin
      send(index == 0, (index < vectors.size()) ? vectors[index] : 14'($urandom), effective);
    end
    repeat (30) @(posedge clk);
    cfg = '{qam: QAM4, rate: RATE04, iter: 4'd1};
  endtask

  task automatic expect_llrs(input int first, input int values [$]);
    for (int index = 0; index < values.size(); index++) begin
      if (frame_llrs[first + index] != values[index]) begin
        $display("ERROR: reference LLR %0d is %0d, hand value %0d", first + index, frame_llrs[first + index],
                 values[index]);
        errors++;
      end
    end
  endtask

  // Symbols as {csi, Q, I}
  function automatic logic [13:0] symbol_of(input int i, input int q, input int csi);
    return {2'(csi), 6'(q), 6'(i)};
  endfunction

  initial begin
    logic [13:0] vectors [$];
    int blocks_before;

    #20;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    $display("demap: symbols before the first mark");
    for (int index = 0; index < 20; index++) begin
      send(1'b0, 14'($urandom), 2);
    end
    frame_llrs.delete();
    repeat (20) @(posedge clk);
    if (blocks != 0 || words_in_block != 0) begin
      $display("ERROR: ring written before the first mark");
      errors++;
    end

    $display("demap: 64QAM frame, hand-computed LLRs for every channel state");
    vectors = '{symbol_of(-28, 13, 3), symbol_of(-28, 13, 2), symbol_of(-28, 13, 1), symbol_of(-28, 13, 0),
                symbol_of(-32, -17, 2)};
    fork
      frame(2, 2, 3744, vectors);
      begin
        repeat (100) @(posedge clk);
        expect_llrs(0, '{-15, -12, -4, 13, 3, 5});
        expect_llrs(6, '{-15, -9, -3, 9, 2, 3});
        expect_llrs(12, '{-14, -6, -2, 6, 1, 2});
        expect_llrs(18, '{0, 0, 0, 0, 0, 0});
        expect_llrs(24, '{-15, -12, -6, -13, -1, 5});
      end
    join

    $display("demap: 16QAM frame");
    vectors = '{symbol_of(-7, 31, 1)};
    fork
      frame(1, 1, 3744, vectors);
      begin
        repeat (100) @(posedge clk);
        expect_llrs(0, '{-4, 4, 15, -8});
      end
    join

    $display("demap: 4QAM frame");
    vectors = '{symbol_of(-1, -32, 2), symbol_of(5, 0, 3)};
    fork
      frame(0, 0, 3744, vectors);
      begin
        repeat (100) @(posedge clk);
        expect_llrs(0, '{-1, -15, 5, 0});
      end
    join
    repeat (20) @(posedge clk);
    if (blocks != 6) begin
      $display("ERROR: %0d blocks from 64, 16 and 4QAM frames, expected 6", blocks);
      errors++;
    end

    $display("demap: short frame is dropped at the next mark");
    vectors.delete();
    blocks_before = blocks;
    frame(3, 3, 1000, vectors);
    frame(3, 3, 3744, vectors);
    repeat (20) @(posedge clk);
    if (drops != 1 || blocks - blocks_before != 3) begin
      $display("ERROR: %0d drops and %0d blocks, expected 1 and 3", drops, blocks - blocks_before);
      errors++;
    end

    if (errors == 0) begin
      $display("demap: PASS (%0d blocks)", blocks);
    end else begin
      $display("demap: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("demap: FAIL (watchdog)");
    $finish;
  end

endmodule
