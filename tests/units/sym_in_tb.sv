// Symbol input testbench
`timescale 1ns / 1ps

module sym_in_tb;
  import chepstow_pkg::*;

  logic                   sym_clk = 1'b0;
  logic                   clk = 1'b0;
  logic                   chip_rst_n = 1'b0;
  logic                   dp_rst_n = 1'b1;
  logic                   sym_rst_n;
  logic                   core_rst_n;
  logic                   sym_valid = 1'b0;
  logic [13:0]            sequence_number = '0;
  logic                   out_valid;
  logic [SYMBOL_BITS-1:0] out_data;
  logic                   out_ready = 1'b1;
  logic                   sym_overflow;

  int errors = 0;
  int received = 0;
  int overflows = 0;
  int last_number = -1;
  int edge_count = 0;
  logic consumer_random = 1'b0;

  always #16.5345 sym_clk = !sym_clk;
  always #4.348 clk = !clk;

  reset_sync u_sym_reset (
    .clk        (sym_clk),
    .rst_n      (chip_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (sym_rst_n)
  );

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_rst_n)
  );

  sym_in dut (
    .sym_clk      (sym_clk),
    .sym_rst_n    (sym_rst_n),
    .sym_valid    (sym_valid),
    .sym_frame    (sequence_number[0]),
    .sym_i        (sequence_number[5:0]),
    .sym_q        (sequence_number[11:6]),
    .sym_csi      (sequence_number[13:12]),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .dp_rst_n     (dp_rst_n && core_rst_n),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .sym_overflow (sym_overflow)
  );

  // Check order on the core side
  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (int'(out_data[13:0]) <= last_number) begin
        $display("ERROR: symbol %0d after %0d", out_data[13:0], last_number);
        errors++;
      end
      if (out_data[14] != out_data[0]) begin
        $display("ERROR: frame bit of symbol %0d", out_data[13:0]);
        errors++;
      end
      last_number = int'(out_data[13:0]);
      received++;
    end
    if (sym_overflow) begin
      overflows++;
    end
    if (consumer_random) begin
      out_ready <= ($urandom_range(9) < 7);
    end
  end

  always @(posedge sym_clk) begin
    edge_count++;
  end

  task automatic send(input int number, input int spacing);
    sym_valid <= 1'b1;
    sequence_number <= 14'(number);
    @(posedge sym_clk);
    #1;
    sym_valid <= 1'b0;
    repeat (spacing - 1) @(posedge sym_clk);
    #1;
  endtask

  task automatic wait_drain();
    repeat (60) @(posedge clk);
  endtask

  task automatic chip_reset(input real offset);
    #(offset);
    chip_rst_n = 1'b0;
    #100;
    chip_rst_n = 1'b1;
    edge_count = 0;
  endtask

  // Symbol taken exactly from the eighth sym_clk edge after the reset
  task automatic first_edge_trial(input real offset);
    int start;
    sym_valid = 1'b0;
    chip_reset(offset);
    last_number = -1;
    start = received;
    while (edge_count < 12) begin
      sym_valid = 1'b1;
      sequence_number = 14'(edge_count + 1);
      @(posedge sym_clk);
      #1;
    end
    sym_valid = 1'b0;
    wait_drain();
    if (received - start != 5) begin
      $display("ERROR: offset %0.1f ns: %0d symbols taken in edges 1 to 12, expected 5", offset, received - start);
      errors++;
    end else begin
      $display("reset offset %4.1f ns: first symbol from edge %0d", offset, last_number - 4);
      if (last_number != 12) begin
        errors++;
      end
    end
  endtask

  initial begin
    int start_count;
    int number;

    $display("sym_in: first symbol after reset");
    #3;
    for (int trial = 0; trial < 8; trial++) begin
      first_edge_trial(4.1 * trial + 0.3);
    end

    $display("sym_in: one symbol every 4 sym_clk cycles");
    last_number = -1;
    start_count = received;
    consumer_random = 1'b1;
    for (number = 0; number < 300; number++) begin
      send(number, 4);
    end
    wait_drain();
    if (received - start_count != 300 || overflows != 0) begin
      $display("ERROR: received %0d of 300, %0d overflows", received - start_count, overflows);
      errors++;
    end

    $display("sym_in: burst into a stalled reader");
    consumer_random = 1'b0;
    out_ready = 1'b0;
    last_number = -1;
    start_count = received;
    for (number = 0; number < 20; number++) begin
      send(number, 1);
    end
    repeat (20) @(posedge clk);
    out_ready = 1'b1;
    wait_drain();
    if (received - start_count != 17 || last_number != 16 || overflows != 3) begin
      $display("ERROR: burst gave %0d symbols up to %0d and %0d overflows, expected 17, 16 and 3",
               received - start_count, last_number, overflows);
      errors++;
    end
    overflows = 0;

    $display("sym_in: chip reset in mid-traffic");
    consumer_random = 1'b1;
    for (int trial = 0; trial < 12; trial++) begin
      last_number = -1;
      number = 0;
      fork
        begin
          for (int step = 0; step < 40; step++) begin
            send(number, 4);
            number++;
          end
        end
        begin
          repeat (30 + trial) @(posedge clk);
          #(0.7 * trial);
          chip_rst_n = 1'b0;
          #100;
          chip_rst_n = 1'b1;
        end
      join
      wait_drain();
    end
    if (overflows != 0) begin
      $display("ERROR: overflow during reset trials");
      errors++;
    end

    $display("sym_in: datapath reset drains the FIFO");
    dp_rst_n = 1'b0;
    last_number = -1;
    start_count = received;
    for (number = 0; number < 10; number++) begin
      send(number, 2);
    end
    wait_drain();
    if (received != start_count) begin
      $display("ERROR: %0d symbols left the FIFO during the datapath reset", received - start_count);
      errors++;
    end
    dp_rst_n = 1'b1;
    for (number = 100; number < 105; number++) begin
      send(number, 4);
    end
    wait_drain();
    if (received - start_count != 5 || last_number != 104) begin
      $display("ERROR: after the datapath reset %0d symbols, last %0d", received - start_count, last_number);
      errors++;
    end

    if (errors == 0) begin
      $display("sym_in: PASS (%0d symbols)", received);
    end else begin
      $display("sym_in: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("sym_in: FAIL (watchdog)");
    $finish;
  end

endmodule
