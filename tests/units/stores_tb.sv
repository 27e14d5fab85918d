// LLR ring and decoded-bit store testbench
`timescale 1ns / 1ps

module stores_tb;
  import chepstow_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.348 clk = !clk;

  // Drive and sample 1 ns after the edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Mix the block number and word index into a data word
  function automatic logic [31:0] mix(input int block, input int word, input int part);
    logic [31:0] value;
    value = 32'(block * 40503 + word * 2719 + part * 101);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [124:0] ring_word(input int block, input int word);
    return {mix(block, word, 3)[28:0], mix(block, word, 2), mix(block, word, 1), mix(block, word, 0)};
  endfunction

  function automatic logic [63:0] store_word(input int block, input int word);
    return {mix(block, word, 5), mix(block, word, 4)};
  endfunction

  // LLR ring

  logic         ring_wr_valid = 1'b0;
  logic [124:0] ring_wr_data = '0;
  logic         ring_wr_ready;
  logic         ring_wr_start = 1'b0;
  logic         ring_wr_end = 1'b0;
  logic         ring_wr_drop = 1'b0;
  block_info_t  ring_wr_info = '0;
  logic         ring_overflow;
  logic         ring_avail;
  block_info_t  ring_info;
  logic         ring_rd_req = 1'b0;
  logic [8:0]   ring_rd_idx = '0;
  logic         ring_rd_gnt;
  logic         ring_rd_valid;
  logic [124:0] ring_rd_data;
  logic         ring_release = 1'b0;
  logic [1:0]   ring_bist_fail;

  llr_ring u_ring (
    .clk          (clk),
    .mem_clk      (clk),
    .bist_clk     (clk),
    .rst_n        (rst_n),
    .mem_rst_n    (rst_n),
    .wr_valid     (ring_wr_valid),
    .wr_data      (ring_wr_data),
    .wr_ready     (ring_wr_ready),
    .wr_blk_start (ring_wr_start),
    .wr_blk_end   (ring_wr_end),
    .wr_blk_drop  (ring_wr_drop),
    .wr_blk_info  (ring_wr_info),
    .overflow     (ring_overflow),
    .blk_avail    (ring_avail),
    .blk_info     (ring_info),
    .rd_req       (ring_rd_req),
    .rd_idx       (ring_rd_idx),
    .rd_gnt       (ring_rd_gnt),
    .rd_valid     (ring_rd_valid),
    .rd_data      (ring_rd_data),
    .blk_release  (ring_release),
    .bist         ('0),
    .bist_fail    (ring_bist_fail)
  );

  int   ring_overflows = 0;
  int   ring_blocks_read [$];
  logic ring_reader_on = 1'b1;
  logic [2:0] ring_grant_history = '0;
  int   ring_grant_index [$];

  always @(posedge clk) begin
    if (rst_n && ring_overflow) begin
      ring_overflows++;
    end
    if (rst_n && ring_rd_req && ring_rd_gnt && u_ring.write_word) begin
      $display("ERROR: ring read granted beside a write");
      errors++;
    end
    ring_grant_history <= {ring_grant_history[1:0], rst_n && ring_rd_req && ring_rd_gnt};
    if (rst_n && (ring_rd_valid != ring_grant_history[2])) begin
      $display("ERROR: ring rd_valid not three cycles after rd_gnt");
      errors++;
    end
  end

  task automatic ring_write_block(input int block, input int words, input logic drop_at_end, input int gap);
    ring_wr_start = 1'b1;
    ring_wr_info = block_info_t'(7'(block));
    tick();
    ring_wr_start = 1'b0;
    for (int word = 0; word < words; word++) begin
      repeat ($urandom_range(gap)) tick();
      ring_wr_valid = 1'b1;
      ring_wr_data = ring_word(block, word);
      ring_wr_end = (word == RING_WORDS_PER_BLOCK - 1);
      tick();
      ring_wr_valid = 1'b0;
      ring_wr_end = 1'b0;
    end
    if (drop_at_end) begin
      ring_wr_drop = 1'b1;
      tick();
      ring_wr_drop = 1'b0;
    end
    tick();
  endtask

  // Copy the oldest block as the decoder does
  initial begin
    int          block;
    int          requested;
    int          received;
    logic        granted;
    logic [124:0] expected;
    forever begin
      tick();
      if (rst_n && ring_reader_on && ring_avail) begin
        block = int'(ring_info);
        requested = 0;
        received = 0;
        while (received < RING_WORDS_PER_BLOCK) begin
          ring_rd_req = (requested < RING_WORDS_PER_BLOCK) && ($urandom_range(3) != 0);
          ring_rd_idx = 9'(requested);
          #1;
          granted = ring_rd_req && ring_rd_gnt;
          tick();
          if (granted) begin
            requested++;
          end
          if (ring_rd_valid) begin
            expected = ring_word(block, received);
            if (ring_rd_data != expected) begin
              $display("ERROR: ring block %0d word %0d wrong", block, received);
              errors++;
            end
            received++;
          end
        end
        ring_rd_req = 1'b0;
        ring_release = 1'b1;
        tick();
        ring_release = 1'b0;
        ring_blocks_read.push_back(block);
      end
    end
  end

  // Decoded-bit store

  logic        store_wr_free;
  logic        store_wr_en = 1'b0;
  logic [6:0]  store_wr_word = '0;
  logic [63:0] store_wr_data = '0;
  logic        store_wr_done = 1'b0;
  block_info_t store_wr_info = '0;
  logic        store_avail;
  block_info_t store_info;
  logic        store_rd_req = 1'b0;
  logic [6:0]  store_rd_word = '0;
  logic        store_rd_gnt;
  logic        store_rd_valid;
  logic [63:0] store_rd_data;
  logic        store_release = 1'b0;
  logic        store_bist_fail;
  int          store_blocks_read [$];

  dec_buf u_store (
    .clk         (clk),
    .mem_clk     (clk),
    .bist_clk    (clk),
    .rst_n       (rst_n),
    .mem_rst_n   (rst_n),
    .wr_free     (store_wr_free),
    .wr_en       (store_wr_en),
    .wr_word     (store_wr_word),
    .wr_data     (store_wr_data),
    .wr_blk_done (store_wr_done),
    .wr_blk_info (store_wr_info),
    .blk_avail   (store_avail),
    .blk_info    (store_info),
    .rd_req      (store_rd_req),
    .rd_word     (store_rd_word),
    .rd_gnt      (store_rd_gnt),
    .rd_valid    (store_rd_valid),
    .rd_data     (store_rd_data),
    .blk_release (store_release),
    .bist        ('0),
    .bist_fail   (store_bist_fail)
  );

  logic [2:0] store_grant_history = '0;

  always @(posedge clk) begin
    if (rst_n && store_rd_gnt && store_wr_en) begin
      $display("ERROR: store read granted beside a write");
      errors++;
    end
    store_grant_history <= {store_grant_history[1:0], rst_n && store_rd_req && store_rd_gnt};
    if (rst_n && (store_rd_valid != store_grant_history[2])) begin
      $display("ERROR: store rd_valid not three cycles after rd_gnt");
      errors++;
    end
  end

  task automatic store_write_block(input int block);
    while (!store_wr_free) begin
      tick();
    end
    for (int word = 0; word < 96; word++) begin
      store_wr_en = 1'b1;
      store_wr_word = 7'(word);
      store_wr_data = store_word(block, word);
      tick();
    end
    store_wr_en = 1'b0;
    store_wr_done = 1'b1;
    store_wr_info = block_info_t'(7'(block));
    tick();
    store_wr_done = 1'b0;
    repeat ($urandom_range(40)) tick();
  endtask

  // Read each block in the BCH decoder's order, slowly
  initial begin
    int block;
    int requested;
    int received;
    logic granted;
    forever begin
      tick();
      if (rst_n && store_avail) begin
        block = int'(store_info);
        requested = 0;
        received = 0;
        while (received < 96) begin
          store_rd_req = (requested < 96) && ($urandom_range(3) == 0);
          store_rd_word = 7'(requested);
          #1;
          granted = store_rd_req && store_rd_gnt;
          tick();
          if (granted) begin
            requested++;
          end
          if (store_rd_valid) begin
            if (store_rd_data != store_word(block, received)) begin
              $display("ERROR: store block %0d word %0d wrong", block, received);
              errors++;
            end
            received++;
          end
        end
        store_rd_req = 1'b0;
        store_release = 1'b1;
        tick();
        store_release = 1'b0;
        store_blocks_read.push_back(block);
      end
    end
  end

  initial begin
    int expected_ring [$];
    int expected_store [$];

    #20;
    rst_n = 1'b1;
    repeat (2) tick();

    $display("stores: ring blocks with the copy running");
    for (int block = 1; block <= 4; block++) begin
      ring_write_block(block, RING_WORDS_PER_BLOCK, 1'b0, 6);
    end
    repeat (1200) tick();
    if (ring_overflows != 0) begin
      $display("ERROR: ring overflow with the copy running");
      errors++;
    end

    $display("stores: ring full while the copy is held");
    ring_reader_on = 1'b0;
    ring_write_block(5, RING_WORDS_PER_BLOCK, 1'b0, 1);
    ring_write_block(6, RING_WORDS_PER_BLOCK, 1'b0, 1);
    ring_write_block(7, RING_WORDS_PER_BLOCK, 1'b0, 1);
    if (ring_overflows != 2) begin
      $display("ERROR: %0d ring overflows, expected 2", ring_overflows);
      errors++;
    end
    ring_reader_on = 1'b1;
    repeat (1200) tick();

    $display("stores: ring block dropped at a frame mark");
    ring_write_block(8, 120, 1'b1, 1);
    ring_write_block(9, RING_WORDS_PER_BLOCK, 1'b0, 6);
    ring_write_block(10, RING_WORDS_PER_BLOCK, 1'b0, 6);
    repeat (1200) tick();
    expected_ring = '{1, 2, 3, 4, 5, 9, 10};
    if (ring_blocks_read != expected_ring || ring_overflows != 2) begin
      $display("ERROR: ring gave blocks %p with %0d overflows", ring_blocks_read, ring_overflows);
      errors++;
    end

    $display("stores: decoded-bit store, writes at full rate");
    for (int block = 1; block <= 6; block++) begin
      store_write_block(block);
    end
    repeat (2000) tick();
    expected_store = '{1, 2, 3, 4, 5, 6};
    if (store_blocks_read != expected_store) begin
      $display("ERROR: store gave blocks %p", store_blocks_read);
      errors++;
    end

    if (errors == 0) begin
      $display("stores: PASS (%0d ring blocks, %0d store blocks)", ring_blocks_read.size(), store_blocks_read.size());
    end else begin
      $display("stores: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("stores: FAIL (watchdog)");
    $finish;
  end

endmodule
