// Stream output testbench
`timescale 1ns / 1ps

module ts_out_tb;

  localparam int PACKET_BYTES = 188;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       pin_rst_n = 1'b0;
  logic [2:0] phase_count_q = '0;
  logic       ts_phase;
  logic       ts_launch;
  logic       in_valid = 1'b0;
  logic       in_bit = 1'b0;
  logic       in_block_start = 1'b0;
  logic [1:0] in_block_index = '0;
  logic [1:0] in_block_rate = '0;
  logic       in_ready;
  logic [7:0] ts_data;
  logic       ts_valid;
  logic       ts_sync;
  logic       packet_sent;
  logic       sync_error;

  int errors = 0;
  int bytes_out = 0;
  int packets = 0;
  int sync_errors = 0;
  int expected_bytes [$];
  int expected_sync [$];
  int gap_max = 1;
  logic [14:0] scrambler;

  always #4.348 clk = !clk;

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  always @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      phase_count_q <= '0;
    end else begin
      phase_count_q <= phase_count_q + 3'd1;
    end
  end

  // ts_clk rises at the edge that ends a ts_phase cycle, and the pins load
  // at the edge after it
  assign ts_phase = (phase_count_q == 3'd7);
  assign ts_launch = (phase_count_q == 3'd0);

  ts_out dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pin_rst_n      (pin_rst_n),
    .ts_phase       (ts_phase),
    .ts_launch      (ts_launch),
    .in_valid       (in_valid),
    .in_bit         (in_bit),
    .in_block_start (in_block_start),
    .in_block_index (in_block_index),
    .in_block_rate  (in_block_rate),
    .in_ready       (in_ready),
    .ts_data        (ts_data),
    .ts_valid       (ts_valid),
    .ts_sync        (ts_sync),
    .packet_sent    (packet_sent),
    .sync_error     (sync_error)
  );

  // Receiver at each rising edge of the forwarded ts_clk
  // It samples through a datapath reset too, as the pins keep their byte.
  // Packets and sync errors are counted from the pins alone.
  logic       launch_q = 1'b0;
  logic [9:0] pins_q = '0;
  int         launches = 0;
  int         valid_run = 0;
  int         rx_position = -1;
  int         rx_packets = 0;
  int         rx_sync_errors = 0;
  int         bits_taken = 0;

  always @(posedge clk) begin
    launch_q <= ts_launch;
    pins_q <= {ts_valid, ts_sync, ts_data};
    if (pin_rst_n && !launch_q && ({ts_valid, ts_sync, ts_data} != pins_q)) begin
      $display("ERROR: stream pins changed away from the edge after a rising ts_clk");
      errors++;
    end
    if (pin_rst_n && launch_q && ({ts_valid, ts_sync, ts_data} != pins_q)) begin
      launches++;
    end
    if (pin_rst_n && launch_q) begin
      valid_run = ts_valid ? valid_run + 1 : 0;
    end
    if (pin_rst_n && ts_phase && ts_valid) begin
      if (ts_sync) begin
        rx_position = 0;
        rx_sync_errors += int'(ts_data != 8'h47);
      end else if (rx_position >= 0) begin
        rx_position++;
      end
      if (rx_position == PACKET_BYTES - 1) begin
        rx_packets++;
      end
      if (expected_bytes.size() == 0) begin
        $display("ERROR: unexpected byte %02h", ts_data);
        errors++;
      end else begin
        if ((int'(ts_data) != expected_bytes[0]) || (int'(ts_sync) != expected_sync[0])) begin
          $display("ERROR: byte %0d is %02h sync %b, expected %02h sync %0d", bytes_out, ts_data, ts_sync,
                   expected_bytes[0], expected_sync[0]);
          errors++;
        end
        void'(expected_bytes.pop_front());
        void'(expected_sync.pop_front());
      end
      bytes_out++;
    end
    if (pin_rst_n && !ts_valid && (ts_sync || (ts_data != 8'd0))) begin
      $display("ERROR: ts_sync or ts_data set without ts_valid");
      errors++;
    end
    if (packet_sent) begin
      packets++;
    end
    if (sync_error) begin
      sync_errors++;
    end
    if (rst_n && in_valid && in_ready) begin
      bits_taken++;
    end
  end

  // Scramble so that the descrambled bytes are the wanted ones
  function automatic logic next_prbs();
    logic prbs;
    prbs = scrambler[13] ^ scrambler[14];
    scrambler = {scrambler[13:0], prbs};
    return prbs;
  endfunction

  // Start the scrambler at a block's place in its frame
  // Block k of a frame starts k x 752 x n bits after the seed, with n
  // sub-blocks a block. A fourth or later block runs on.
  task automatic place_scrambler(input int rate, input int place);
    if (place < 3) begin
      scrambler = 15'b000000010101001;
      repeat (place * 752 * (4 + 2 * rate)) void'(next_prbs());
    end
  endtask

  // The first bytes of `typed` are sent as zero bits and expected as typed
  task automatic send_block(input int rate, input int place, input int typed [$], input int first = 'h47);
    logic [7:0] value;
    logic       zero;
    logic       prbs;
    int         packet_count;
    packet_count = 2 + rate;
    place_scrambler(rate, place);
    for (int index = 0; index < packet_count * PACKET_BYTES; index++) begin
      zero = (index < typed.size());
      if (zero) begin
        value = 8'(typed[index]);
      end else if (index == 0) begin
        value = 8'(first);
      end else if (index % PACKET_BYTES == 0) begin
        value = 8'h47;
      end else begin
        value = 8'($urandom);
      end
      expected_bytes.push_back(int'(value));
      expected_sync.push_back(int'(index % PACKET_BYTES == 0));
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        in_valid = 1'b1;
        prbs = next_prbs();
        in_bit = zero ? 1'b0 : (value[bit_index] ^ prbs);
        in_block_start = (index == 0) && (bit_index == 7);
        in_block_index = 2'(place);
        in_block_rate = 2'(rate);
        #1;
        while (!in_ready) begin
          tick();
        end
        tick();
        in_valid = 1'b0;
        in_block_start = 1'b0;
        in_block_index = 2'($urandom);
        in_block_rate = 2'($urandom);
        repeat ($urandom_range(gap_max)) tick();
      end
    end
  endtask

  // Drop what a datapath reset empties
  // A byte on the pins that the receiver has not sampled yet stays there
  // until it does, so it is kept as expected.
  task automatic keep_due_bytes();
    int due;
    due = (ts_valid && (phase_count_q != 3'd0)) ? 1 : 0;
    while (expected_bytes.size() > due) begin
      void'(expected_bytes.pop_back());
      void'(expected_sync.pop_back());
    end
  endtask

  // Datapath reset next to the launch of a packet's last byte or a wrong sync byte
  // The stream runs without gaps so that every launch edge takes a byte,
  // and the edge before a launch can be told from the receiver alone.
  task automatic reset_near_launch(input logic sync_case, input int offset);
    int   zeros [$];
    int   packets_before;
    int   sync_errors_before;
    int   rx_packets_before;
    int   rx_sync_errors_before;
    int   bits_before;
    int   target;
    int   sent;
    int   received;
    int   wanted;
    logic found;
    string what;
    string pulse;
    string place;

    packets_before = packets;
    sync_errors_before = sync_errors;
    rx_packets_before = rx_packets;
    rx_sync_errors_before = rx_sync_errors;
    bits_before = bits_taken;
    gap_max = 0;
    found = 1'b0;
    fork
      begin
        send_block(0, 0, zeros);
        if (sync_case) begin
          send_block(0, 0, zeros, 'hB8);
        end
        repeat (40) tick();
      end
      while (!found) begin
        tick();
        if (offset < 0 && !sync_case) begin
          found = (phase_count_q == 3'd0) && ts_valid && (rx_position == PACKET_BYTES - 2) && (valid_run >= 4);
        end else if (offset < 0) begin
          found = (phase_count_q == 3'd0) && ts_valid && (rx_position == PACKET_BYTES - 1) && (valid_run >= 4) &&
                  (rx_packets - rx_packets_before == 2);
        end else if (!sync_case) begin
          found = launch_q && ts_valid && !ts_sync && (rx_position == PACKET_BYTES - 2);
        end else begin
          found = launch_q && ts_valid && ts_sync && (ts_data != 8'h47);
        end
      end
    join_any
    disable fork;
    in_valid = 1'b0;
    gap_max = 1;
    if (sync_case) begin
      what = "a wrong sync byte";
      pulse = "sync_error";
    end else begin
      what = "a packet's last byte";
      pulse = "packet_sent";
    end
    if (!found) begin
      $display("ERROR: no launch of %s found", what);
      errors++;
      return;
    end
    if (offset > 0) begin
      tick();
    end

    // check that the byte waits in the queue for the next launch
    target = sync_case ? 2 * PACKET_BYTES : PACKET_BYTES - 1;
    if (offset < 0 && (bits_taken - bits_before < 8 * (target + 1))) begin
      $display("ERROR: %s not yet in the queue at the edge before its launch", what);
      errors++;
    end

    // hold the reset past the next receiver and launch edges
    keep_due_bytes();
    rst_n = 1'b0;
    repeat (12) tick();
    if (ts_valid) begin
      $display("ERROR: ts_valid still high after the launch edge in the datapath reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) tick();

    // compare the count with what the receiver took
    if (sync_case) begin
      sent = sync_errors - sync_errors_before;
      received = rx_sync_errors - rx_sync_errors_before;
    end else begin
      sent = packets - packets_before;
      received = rx_packets - rx_packets_before;
    end
    wanted = (offset < 0) ? 0 : 1;
    if (offset < 0) begin
      place = "the edge before the launch of";
    end else if (offset > 0) begin
      place = "the edge after the launch of";
    end else begin
      place = "the launch of";
    end
    $display("ts_out: reset 1 ns after %s %s: %0d %s, receiver took %0d", place, what, sent, pulse, received);
    if (sent != received || received != wanted) begin
      $display("ERROR: %0d %s pulses and %0d at the receiver, expected %0d", sent, pulse, received, wanted);
      errors++;
    end
    if (sync_case && (packets - packets_before != 2 || rx_packets - rx_packets_before != 2)) begin
      $display("ERROR: %0d packet_sent pulses and %0d packets at the receiver before the wrong sync byte, expected 2",
               packets - packets_before, rx_packets - rx_packets_before);
      errors++;
    end
  endtask

  initial begin
    int zeros [$];
    int busy;
    logic [9:0] pins;

    #20;
    rst_n = 1'b1;
    pin_rst_n = 1'b1;
    repeat (2) tick();

    $display("ts_out: descrambler first bytes from an all-zero block");
    zeros = '{'h03, 'hF6, 'h08, 'h34, 'h30, 'hB8, 'hA3, 'h93};
    send_block(0, 0, zeros);
    wait (expected_bytes.size() == 0);
    tick();
    if (sync_errors != 1) begin
      $display("ERROR: %0d sync errors for a first byte of 03, expected 1", sync_errors);
      errors++;
    end

    $display("ts_out: three blocks of a rate 0.6 frame");
    zeros.delete();
    for (int place = 0; place < 3; place++) send_block(1, place, zeros);
    $display("ts_out: rate 0.8 frame without its block 1");
    send_block(2, 0, zeros);
    send_block(2, 2, zeros);
    $display("ts_out: rate 0.4 frame of five blocks, the last two running on");
    for (int place = 0; place < 5; place++) send_block(0, (place > 3) ? 3 : place, zeros);
    wait (expected_bytes.size() == 0);
    repeat (20) tick();
    if (packets != 29 || sync_errors != 1) begin
      $display("ERROR: %0d packets and %0d sync errors, expected 29 and 1", packets, sync_errors);
      errors++;
    end

    $display("ts_out: datapath reset brings the pins to 0 at the next launch edge");
    busy = 0;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        send_block(0, 0, zeros);
        begin
          repeat (300 + offset) tick();
        end
      join_any
      disable fork;
      in_valid = 1'b0;
      keep_due_bytes();
      pins = {ts_valid, ts_sync, ts_data};
      busy += int'(pins != 10'd0);
      rst_n = 1'b0;
      #0.1;
      if ({ts_valid, ts_sync, ts_data} != pins) begin
        $display("ERROR: stream pins changed as the datapath reset asserted at offset %0d", offset);
        errors++;
      end
      while (!ts_launch) tick();
      tick();
      if (ts_valid || ts_sync || (ts_data != 8'd0)) begin
        $display("ERROR: stream pins not 0 from the launch edge after a datapath reset at offset %0d", offset);
        errors++;
      end
      repeat (10) tick();
      rst_n = 1'b1;
      repeat (3) tick();
    end
    if (busy == 0) begin
      $display("ERROR: the stream pins were 0 at every datapath reset");
      errors++;
    end

    $display("ts_out: datapath reset next to a launch, counts against the receiver");
    for (int sync_case = 0; sync_case < 2; sync_case++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        reset_near_launch(sync_case[0], offset);
      end
    end
    $display("ts_out: %0d packet_sent and %0d sync_error pulses, receiver took %0d packets and %0d wrong sync bytes",
             packets, sync_errors, rx_packets, rx_sync_errors);
    if (packets != rx_packets || sync_errors != rx_sync_errors) begin
      $display("ERROR: counts differ from the receiver");
      errors++;
    end

    $display("ts_out: chip reset clears the pins at once");
    fork
      send_block(0, 0, zeros);
      begin
        repeat (300) tick();
      end
    join_any
    disable fork;
    in_valid = 1'b0;
    while (!ts_valid) tick();
    #2;
    rst_n = 1'b0;
    pin_rst_n = 1'b0;
    #0.1;
    if (ts_valid || ts_sync || (ts_data != 8'd0)) begin
      $display("ERROR: stream pins not 0 at once in the chip reset");
      errors++;
    end

    if (launches == 0) begin
      $display("ERROR: the stream pins never changed");
      errors++;
    end

    if (errors == 0) begin
      $display("ts_out: PASS (%0d bytes, %0d packets)", bytes_out, packets);
    end else begin
      $display("ts_out: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("ts_out: FAIL (watchdog)");
    $finish;
  end

endmodule
