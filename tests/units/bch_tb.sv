// BCH decoder testbench
`timescale 1ns / 1ps

module bch_tb;
  import chepstow_pkg::*;

  localparam int SUB_BITS = 762;
  localparam int INFO_BITS = 752;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #4.348 clk = !clk;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  logic        wr_free;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_word = '0;
  logic [63:0] wr_data = '0;
  logic        wr_blk_done = 1'b0;
  block_info_t wr_blk_info = '0;
  logic        blk_avail;
  block_info_t blk_info;
  logic        rd_req;
  logic [6:0]  rd_word;
  logic        rd_gnt;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        blk_release;
  logic        bist_fail;
  logic        out_valid;
  logic        out_bit;
  logic        out_block_start;
  logic [1:0]  out_block_index;
  logic [1:0]  out_block_rate;
  logic        out_ready;
  logic        bch_corrected;
  logic        bch_failed;
  logic [2:0]  phase_count_q = '0;
  logic        ts_phase;
  logic        ts_launch;
  logic [7:0]  ts_data;
  logic        ts_valid;
  logic        ts_sync;
  logic        packet_sent;
  logic        sync_error;

  dec_buf u_store (
    .clk         (clk),
    .mem_clk     (clk),
    .bist_clk    (clk),
    .rst_n       (rst_n),
    .mem_rst_n   (rst_n),
    .wr_free     (wr_free),
    .wr_en       (wr_en),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .wr_blk_done (wr_blk_done),
    .wr_blk_info (wr_blk_info),
    .blk_avail   (blk_avail),
    .blk_info    (blk_info),
    .rd_req      (rd_req),
    .rd_word     (rd_word),
    .rd_gnt      (rd_gnt),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .blk_release (blk_release),
    .bist        ('0),
    .bist_fail   (bist_fail)
  );

  bch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .blk_avail       (blk_avail),
    .blk_info        (blk_info),
    .rd_req          (rd_req),
    .rd_word         (rd_word),
    .rd_gnt          (rd_gnt),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .blk_release     (blk_release),
    .out_valid       (out_valid),
    .out_bit         (out_bit),
    .out_block_start (out_block_start),
    .out_block_index (out_block_index),
    .out_block_rate  (out_block_rate),
    .out_ready       (out_ready),
    .bch_corrected   (bch_corrected),
    .bch_failed      (bch_failed)
  );

  // The stream output drains the decoder at its real rate
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_count_q <= '0;
    end else begin
      phase_count_q <= phase_count_q + 3'd1;
    end
  end

  assign ts_phase = (phase_count_q == 3'd7);
  assign ts_launch = (phase_count_q == 3'd0);

  ts_out u_ts_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .pin_rst_n      (rst_n),
    .ts_phase       (ts_phase),
    .ts_launch      (ts_launch),
    .in_valid       (out_valid),
    .in_bit         (out_bit),
    .in_block_start (out_block_start),
    .in_block_index (out_block_index),
    .in_block_rate  (out_block_rate),
    .in_ready       (out_ready),
    .ts_data        (ts_data),
    .ts_valid       (ts_valid),
    .ts_sync        (ts_sync),
    .packet_sent    (packet_sent),
    .sync_error     (sync_error)
  );

  // Expected bits and counts
  logic expected_bits [$];
  logic expected_block_start [$];
  logic [3:0] expected_place [$];
  int   expected_corrected = 0;
  int   expected_failed = 0;
  int   corrected = 0;
  int   failed = 0;
  int   bits_out = 0;
  int   releases = 0;
  int   release_cycle [$];

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (expected_bits.size() == 0) begin
        $display("ERROR: unexpected output bit");
        errors++;
      end else begin
        if ((out_bit != expected_bits[0]) || (out_block_start != expected_block_start[0]) ||
            (out_block_start && ({out_block_index, out_block_rate} != expected_place[0]))) begin
          $display("ERROR: output bit %0d is %b (start %b, index and rate %b), expected %b (%b %b)", bits_out,
                   out_bit, out_block_start, {out_block_index, out_block_rate}, expected_bits[0],
                   expected_block_start[0], expected_place[0]);
          errors++;
        end
        void'(expected_bits.pop_front());
        void'(expected_block_start.pop_front());
        void'(expected_place.pop_front());
      end
      bits_out++;
    end
    if (bch_corrected) begin
      corrected++;
    end
    if (bch_failed) begin
      failed++;
    end
    if (blk_release) begin
      releases++;
      release_cycle.push_back(cycle);
    end
  end

  // Systematic encoder: parity is m(x) x^10 mod g(x)
  function automatic logic [9:0] parity_of(input logic info [INFO_BITS]);
    logic [9:0] remainder;
    logic       feedback;
    remainder = '0;
    for (int position = 0; position < INFO_BITS; position++) begin
      feedback = remainder[9] ^ info[position];
      remainder = {remainder[8:0], 1'b0} ^ (feedback ? 10'h009 : 10'h000);
    end
    return remainder;
  endfunction

  function automatic logic [9:0] power_of_x(input int exponent);
    logic [9:0] value;
    value = 10'h001;
    for (int step = 0; step < exponent; step++) begin
      value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
    end
    return value;
  endfunction

  // Build a block, put errors in it and write it to the store
  task automatic write_block(input int rate, input int index, input int error_position [$]);
    int          subs;
    logic        info [INFO_BITS];
    logic        codeword [SUB_BITS];
    logic [9:0]  parity;
    logic [9:0]  syndrome;
    logic [63:0] words [96];
    int          bit_index;
    int          column;
    int          slot;

    subs = 4 + 2 * rate;
    for (int word = 0; word < 96; word++) begin
      words[word] = '0;
    end
    for (int sub = 0; sub < subs; sub++) begin
      for (int position = 0; position < INFO_BITS; position++) begin
        info[position] = 1'($urandom);
        codeword[position] = info[position];
      end
      parity = parity_of(info);
      for (int k = 0; k < 10; k++) begin
        codeword[INFO_BITS + k] = parity[9 - k];
      end

      // Single errors at a position, or a syndrome beyond the shortened code
      if (error_position[sub] >= SUB_BITS) begin
        syndrome = power_of_x(error_position[sub]);
        for (int k = 0; k < 10; k++) begin
          if (syndrome[9 - k]) begin
            codeword[INFO_BITS + k] = !codeword[INFO_BITS + k];
          end
        end
        expected_failed++;
      end else if (error_position[sub] >= 0) begin
        codeword[error_position[sub]] = !codeword[error_position[sub]];
        expected_corrected++;
      end

      for (int position = 0; position < INFO_BITS; position++) begin
        expected_bits.push_back(info[position]);
        expected_block_start.push_back((sub == 0) && (position == 0));
        expected_place.push_back({2'(index), 2'(rate)});
      end
      for (int position = 0; position < SUB_BITS; position++) begin
        bit_index = SUB_BITS * sub + position;
        column = bit_index / 127;
        slot = bit_index % 127;
        words[2 * column + slot / 64][slot % 64] = codeword[position];
      end
    end

    while (!wr_free) begin
      tick();
    end
    for (int word = 0; word < 96; word++) begin
      wr_en = 1'b1;
      wr_word = 7'(word);
      wr_data = words[word];
      tick();
    end
    wr_en = 1'b0;
    wr_blk_done = 1'b1;
    wr_blk_info = '{rate: 2'(rate), iter: 4'd7, index: 2'(index)};
    tick();
    wr_blk_done = 1'b0;
  endtask

  initial begin
    int start_cycle;
    int block_cycles;

    #20;
    rst_n = 1'b1;
    repeat (2) tick();

    $display("bch: rate 0.8 block, one error class a sub-block");
    start_cycle = cycle;
    write_block(2, 0, '{-1, 0, 751, 752, 761, 127, 64, 900});
    while (releases < 1) begin
      tick();
    end
    block_cycles = release_cycle[0] - start_cycle;
    $display("bch: %0d core cycles for 8 sub-blocks with the stream output attached (budget 21296)", block_cycles);
    if (block_cycles > 21296 * 8 / 10) begin
      $display("ERROR: BCH decoder too slow");
      errors++;
    end

    $display("bch: rate 0.4 and 0.6 blocks, two blocks in the store");
    write_block(0, 1, '{5, 300, -1, 1000});
    write_block(1, 2, '{62, 63, 126, 700, 760, 1022});
    while (releases < 3 || expected_bits.size() != 0) begin
      tick();
    end
    repeat (20) tick();

    if (corrected != expected_corrected || failed != expected_failed) begin
      $display("ERROR: %0d corrected and %0d failed, expected %0d and %0d", corrected, failed,
               expected_corrected, expected_failed);
      errors++;
    end
    if (errors == 0) begin
      $display("bch: PASS (%0d bits, %0d corrected, %0d failed)", bits_out, corrected, failed);
    end else begin
      $display("bch: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("bch: FAIL (watchdog)");
    $finish;
  end

endmodule
