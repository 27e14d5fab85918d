// Deinterleaver and SRAM port testbench
`timescale 1ns / 1ps

module tdi_tb;
  import chepstow_pkg::*;

  localparam int CELLS = 1 << 20;
  localparam logic [15:0] POISON = 16'hDEAD;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   pin_rst_n = 1'b0;
  logic                   sram_clk_q = 1'b0;
  logic                   sram_phase;
  logic                   depth_720;
  logic                   in_valid = 1'b0;
  logic [SYMBOL_BITS-1:0] in_data = '0;
  logic                   in_ready;
  logic                   req_valid;
  logic [19:0]            req_addr;
  logic [15:0]            req_wdata;
  logic                   req_ready;
  logic                   rsp_valid;
  logic [15:0]            rsp_data;
  logic                   out_valid;
  logic [SYMBOL_BITS-1:0] out_data;
  logic                   out_ready = 1'b1;
  logic                   frame_mark;
  logic [19:0]            sram_addr;
  logic                   sram_ce_n;
  logic                   sram_we_n;
  logic                   sram_oe_n;
  logic [15:0]            sram_dq_out;
  logic                   sram_dq_en;
  logic [15:0]            sram_dq_in = POISON;
  logic                   test_mode = 1'b0;

  logic [15:0] memory [CELLS];
  logic [13:0] shadow [CELLS];

  int errors = 0;
  int depth;
  int reads = 0;
  int writes = 0;
  int outputs = 0;
  int marks_out = 0;
  int accepted = 0;
  int first_accept_cycle = 0;
  int last_accept_cycle = 0;
  int cycle = 0;
  logic random_ready = 1'b0;

  always #4.348 clk = !clk;

  // Forwarded sram_clk, raised by the edge that closes a phase cycle
  // The divider takes the chip reset, so sram_clk runs on through a datapath reset.
  always @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      sram_clk_q <= 1'b0;
    end else begin
      sram_clk_q <= !sram_clk_q;
    end
  end

  assign sram_phase = !sram_clk_q;

  tdi u_tdi (
    .clk        (clk),
    .rst_n      (rst_n),
    .depth_720  (depth_720),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .req_valid  (req_valid),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_ready  (req_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .frame_mark (frame_mark)
  );

  xsram_if u_xsram_if (
    .clk         (clk),
    .rst_n       (rst_n),
    .pin_rst_n   (pin_rst_n),
    .sram_phase  (sram_phase),
    .test_mode   (test_mode),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_ready   (req_ready),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .sram_addr   (sram_addr),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_oe_n   (sram_oe_n),
    .sram_dq_out (sram_dq_out),
    .sram_dq_en  (sram_dq_en),
    .sram_dq_in  (sram_dq_in)
  );

  // Reference deinterleaver, written from the formulas
  int          pointer [52];
  int          branch = 0;
  logic        locked = 1'b0;
  int          expected_symbol [$];
  int          expected_write_addr [$];
  int          expected_write_data [$];

  function automatic int branch_base(input int b);
    return depth * (51 * b - b * (b - 1) / 2);
  endfunction

  task automatic reference_reset();
    for (int b = 0; b < 52; b++) begin
      pointer[b] = 0;
    end
    branch = 0;
    locked = 1'b0;
    expected_symbol.delete();
    expected_write_addr.delete();
    expected_write_data.delete();
    for (int location = 0; location < CELLS; location++) begin
      shadow[location] = memory[location][13:0];
    end
  endtask

  task automatic reference_step(input logic [SYMBOL_BITS-1:0] symbol);
    logic mark;
    int   address;
    mark = symbol[14];
    if (!locked && !mark) begin
      return;
    end
    locked = 1'b1;
    if (mark) begin
      branch = 0;
    end
    if (branch == 51) begin
      expected_symbol.push_back(int'(symbol));
    end else begin
      address = branch_base(branch) + pointer[branch];
      expected_symbol.push_back(int'({mark, shadow[address]}));
      expected_write_addr.push_back(address);
      expected_write_data.push_back(int'(symbol[13:0]));
      shadow[address] = symbol[13:0];
      pointer[branch] = (pointer[branch] + 1) % ((51 - branch) * depth);
    end
    branch = (branch + 1) % 52;
  endtask

  // Behavioural flow-through SRAM and bus checks
  // A visit is read, turnaround, gap and write, one sram_clk cycle each.
  // The SRAM drives from 1 ns after the edge that samples a read until
  // 5 ns after the edge that ends its data cycle, the worst times allowed.
  typedef enum int {
    CYCLE_IDLE,
    CYCLE_READ,
    CYCLE_TURN,
    CYCLE_GAP,
    CYCLE_WRITE
  } cycle_t;

  cycle_t      last_cycle = CYCLE_IDLE;
  logic        rest_set = 1'b0;
  logic [19:0] last_read_addr = '0;
  logic [15:0] read_word;
  logic        sram_driving = 1'b0;
  int          contentions = 0;
  int          test_mode_writes = 0;

  task automatic bus_error(input string text);
    $display("ERROR: %s at %05h", text, sram_addr);
    errors++;
  endtask

  // Name the cycle on the pins, given the one before it
  function automatic cycle_t pins_cycle(input cycle_t previous);
    if (!sram_ce_n && sram_we_n) begin
      return CYCLE_READ;
    end else if (!sram_ce_n) begin
      return CYCLE_WRITE;
    end else if (!sram_oe_n) begin
      return CYCLE_TURN;
    end else if (previous == CYCLE_TURN) begin
      return CYCLE_GAP;
    end
    return CYCLE_IDLE;
  endfunction

  function automatic string cycle_name(input cycle_t value);
    case (value)
      CYCLE_READ: return "read";
      CYCLE_TURN: return "turnaround";
      CYCLE_GAP: return "gap";
      CYCLE_WRITE: return "write";
      default: return "idle";
    endcase
  endfunction

  function automatic logic pins_at_rest();
    return sram_ce_n && sram_we_n && sram_oe_n && !sram_dq_en && (sram_addr == 20'd0) && (sram_dq_out == 16'd0);
  endfunction

  always @(posedge clk) begin
    cycle_t now;
    cycle++;
    if (!pin_rst_n) begin
      last_cycle <= CYCLE_IDLE;
      rest_set <= 1'b0;
    end else if (sram_phase) begin
      // name the cycle that ends at this edge
      // Pins set by an edge inside a datapath reset end any visit, so that
      // cycle counts as idle whatever came before it.
      now = rest_set ? CYCLE_IDLE : pins_cycle(last_cycle);

      // check its pins
      if (sram_dq_en && (now != CYCLE_WRITE) && !test_mode) begin
        bus_error("sram_dq driven outside a write cycle");
      end
      if (!sram_we_n && sram_ce_n) begin
        bus_error("sram_we_n low with the SRAM deselected");
      end
      case (now)
        CYCLE_READ: begin
          reads++;
          if (last_cycle != CYCLE_IDLE && last_cycle != CYCLE_WRITE) begin
            bus_error("read inside a visit");
          end
          if (int'(sram_addr) >= 1326 * depth) begin
            bus_error("read above the deinterleaver");
          end
          if (sram_oe_n) begin
            bus_error("read with oe_n high");
          end
          read_word = memory[sram_addr];
          last_read_addr <= sram_addr;
          fork
            begin
              #1;
              sram_dq_in = POISON;
              sram_driving = 1'b1;
              #7.7;
              sram_dq_in = sram_oe_n ? POISON : read_word;
              #9.6;
              sram_dq_in = POISON;
              #4.092;
              sram_driving = 1'b0;
            end
          join_none
        end
        CYCLE_TURN: begin
          if (last_cycle != CYCLE_READ) begin
            bus_error("turnaround without a read before it");
          end
        end
        CYCLE_GAP: begin
          if (sram_addr != last_read_addr) begin
            bus_error("address moves in the gap cycle");
          end
        end
        CYCLE_WRITE: begin
          writes++;
          if (last_cycle != CYCLE_GAP) begin
            bus_error("write without a gap cycle before it");
          end
          if (!sram_oe_n) begin
            bus_error("write with oe_n low");
          end
          if (test_mode) begin
            test_mode_writes++;
          end else if (!sram_dq_en) begin
            bus_error("write with the bus released");
          end
          if (sram_addr != last_read_addr) begin
            bus_error("write not preceded by its read");
          end
          // The reference restarts after a test-mode stretch, so its writes go unchecked.
          if (!test_mode && expected_write_addr.size() == 0) begin
            bus_error("unexpected write");
          end else if (!test_mode) begin
            if ((int'(sram_addr) != expected_write_addr[0]) || (int'(sram_dq_out) != expected_write_data[0])) begin
              $display("ERROR: write %05h <= %04h, expected %05h <= %04h", sram_addr, sram_dq_out,
                       expected_write_addr[0], expected_write_data[0]);
              errors++;
            end
            void'(expected_write_addr.pop_front());
            void'(expected_write_data.pop_front());
          end
          memory[sram_addr] <= sram_dq_out;
        end
        default: begin
        end
      endcase
      if (last_cycle == CYCLE_READ && now != CYCLE_TURN && !rest_set) begin
        bus_error("read not followed by a turnaround");
      end
      if (last_cycle == CYCLE_TURN && now != CYCLE_GAP && !rest_set) begin
        bus_error("turnaround not followed by a gap cycle");
      end
      last_cycle <= now;
      rest_set <= !rst_n;
    end
  end

  // Pins at rest in a reset
  // The chip reset clears them at once. A datapath reset brings them to
  // rest at the first edge with sram_phase high after it asserts, and they
  // stay there until it ends.
  logic rest_due = 1'b0;

  always @(posedge clk) begin
    rest_due <= !rst_n && (rest_due || sram_phase);
  end

  always @(negedge clk) begin
    if (!pin_rst_n && !pins_at_rest()) begin
      bus_error("SRAM pins not at rest in the chip reset");
    end else if (pin_rst_n && rest_due && !pins_at_rest()) begin
      bus_error("SRAM pins not at rest in a datapath reset");
    end
  end

  // Pins change only at edges that raise sram_clk
  // The time of every change is held against the last core_clk edge. Test
  // mode is skipped, as it masks the pad enable at once.
  realtime edge_time = 0.0;
  logic    edge_phase = 1'b0;

  always @(posedge clk) begin
    edge_time = $realtime;
    edge_phase = sram_phase;
  end

  always @(sram_addr or sram_ce_n or sram_we_n or sram_oe_n or sram_dq_out or sram_dq_en) begin
    if (pin_rst_n && !test_mode && !(($realtime == edge_time) && edge_phase)) begin
      $display("ERROR: SRAM pins changed at %0.3f ns, away from an edge with sram_phase high (rst_n %b)",
               $realtime, rst_n);
      errors++;
    end
  end

  // The chip and the SRAM never drive sram_dq at once, and the chip never
  // drives it in test mode.
  always @(sram_driving or sram_dq_en or test_mode) begin
    if (pin_rst_n && sram_driving && sram_dq_en) begin
      $display("ERROR: contention on sram_dq at %0.3f ns", $realtime);
      contentions++;
      errors++;
    end
    if (pin_rst_n && test_mode && sram_dq_en) begin
      $display("ERROR: sram_dq driven in test mode at %0.3f ns", $realtime);
      errors++;
    end
  end

  // Compare the symbols that leave
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready && !test_mode) begin
      outputs++;
      if (expected_symbol.size() == 0) begin
        $display("ERROR: unexpected output %04h", out_data);
        errors++;
      end else begin
        if (int'(out_data) != expected_symbol[0]) begin
          $display("ERROR: output %0d is %04h, expected %04h", outputs, out_data, expected_symbol[0]);
          errors++;
        end
        void'(expected_symbol.pop_front());
      end
    end
    if (rst_n && frame_mark) begin
      marks_out++;
    end
    if (random_ready) begin
      out_ready <= ($urandom_range(7) != 0);
    end
  end

  // Feed the reference at each accepted symbol
  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      reference_step(in_data);
      if (accepted == 0) begin
        first_accept_cycle = cycle;
      end
      last_accept_cycle = cycle;
      accepted++;
    end
  end

  task automatic send_frame(input int symbols, input logic with_mark, input int gap);
    for (int index = 0; index < symbols; index++) begin
      in_valid <= #1 1'b1;
      in_data <= #1 {with_mark && (index == 0), 14'($urandom)};
      @(posedge clk);
      while (!in_ready) begin
        @(posedge clk);
      end
      in_valid <= #1 1'b0;
      repeat (gap) @(posedge clk);
    end
  endtask

  task automatic drain();
    repeat (40) @(posedge clk);
  endtask

  // Reset log
  string reset_lines [$];

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // Apply a datapath reset with the pin reset high
  // Call it just after an edge, where the synchronizer asserts and releases
  // the reset. The reference restarts from the SRAM contents once the pins
  // are at rest.
  task automatic datapath_reset(input int hold);
    logic  phase;
    logic  busy;
    string shown;
    int    rest_edge;
    int    due_edge;
    phase = edge_phase;
    busy = !pins_at_rest();
    shown = cycle_name(pins_cycle(last_cycle));
    $display("tdi: datapath reset %0d at %0.3f ns after an edge with sram_phase %b, %s on the pins",
             reset_lines.size() + 1, $realtime, phase, shown);
    rst_n = 1'b0;

    // hold it, noting the edge from which the pins rest
    rest_edge = 0;
    for (int edge_count = 1; edge_count <= hold; edge_count++) begin
      @(posedge clk);
      #1;
      if (busy && (rest_edge == 0) && pins_at_rest()) begin
        rest_edge = edge_count;
      end
    end
    due_edge = phase ? 2 : 1;
    if (busy && (rest_edge == 0)) begin
      $display("ERROR: SRAM pins never at rest in the datapath reset, expected from edge %0d", due_edge);
      errors++;
    end else if (busy && (rest_edge != due_edge)) begin
      $display("ERROR: SRAM pins at rest from edge %0d of the datapath reset, expected edge %0d", rest_edge, due_edge);
      errors++;
    end
    reset_lines.push_back($sformatf("%s  %s  %s  %s  %0d", padded(phase ? "high" : "low", 10), padded(shown, 10),
                                    padded(busy ? "busy" : "at rest", 7),
                                    padded(busy ? $sformatf("%0d", rest_edge) : "-", 9), hold));

    // release it and restart the reference
    in_valid = 1'b0;
    reference_reset();
    rst_n = 1'b1;
  endtask

  initial begin
    int reads_before;
    int marks_in = 0;
    real cycles_per_symbol;

    depth_720 = $test$plusargs("depth720");
    depth = depth_720 ? 720 : 240;
    for (int location = 0; location < CELLS; location++) begin
      memory[location] = 16'((location * 37) ^ (location >> 6));
    end
    reference_reset();
    $display("tdi: M = %0d", depth);

    #20;
    pin_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    $display("tdi: symbols before the first mark are dropped");
    reads_before = reads;
    send_frame(300, 1'b0, 0);
    drain();
    if (reads != reads_before || outputs != 0) begin
      $display("ERROR: %0d SRAM reads and %0d outputs before the first mark", reads - reads_before, outputs);
      errors++;
    end

    $display("tdi: whole and short frames at full speed");
    accepted = 0;
    send_frame(3744, 1'b1, 0);
    marks_in++;
    cycles_per_symbol = real'(last_accept_cycle - first_accept_cycle) / real'(accepted - 1);
    $display("tdi: %0.2f core cycles a symbol at full speed (7.56 Msymbols/s needs 15.21)", cycles_per_symbol);
    if (cycles_per_symbol > 10.0) begin
      $display("ERROR: deinterleaver too slow");
      errors++;
    end
    random_ready = 1'b1;
    send_frame(1000, 1'b1, 0);
    send_frame(3744, 1'b1, 2);
    marks_in += 2;
    if (!depth_720) begin
      send_frame(3744, 1'b1, 0);
      send_frame(1800, 1'b1, 1);
      marks_in += 2;
    end
    drain();

    $display("tdi: no drive in test mode, then a chip reset");
    fork
      send_frame(3744, 1'b1, 0);
      begin
        repeat (300) @(posedge clk);
        test_mode = 1'b1;
        repeat (400) @(posedge clk);
      end
    join_any
    disable fork;
    in_valid <= #1 1'b0;
    #1;
    pin_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    test_mode = 1'b0;
    reference_reset();
    pin_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (test_mode_writes == 0) begin
      $display("ERROR: no write cycle in test mode");
      errors++;
    end else begin
      $display("tdi: %0d write cycles in test mode, the bus stayed released", test_mode_writes);
    end

    $display("tdi: datapath reset in mid-frame before a mark");
    fork
      send_frame(200, 1'b0, 0);
      begin
        repeat (500) @(posedge clk);
        #1;
      end
    join_any
    disable fork;
    datapath_reset(3);
    repeat (3) @(posedge clk);
    reads_before = reads;
    send_frame(100, 1'b0, 0);
    drain();
    if (reads != reads_before) begin
      $display("ERROR: SRAM reads before the first mark after the reset");
      errors++;
    end
    marks_out = 0;
    send_frame(3744, 1'b1, 0);
    send_frame(3744, 1'b1, 3);
    drain();
    if (marks_out != 2) begin
      $display("ERROR: %0d frame marks left after the reset, expected 2", marks_out);
      errors++;
    end

    // Reset in each bus cycle, after edges of either sram_phase
    // Traffic restarts with a frame mark in the first cycle after each one.
    $display("tdi: datapath resets in mid-traffic with the pin reset high");
    for (int trial = 0; trial < 8; trial++) begin
      logic   want_phase;
      cycle_t want;
      logic   found;
      want_phase = trial[0];
      want = cycle_t'(int'(CYCLE_READ) + trial / 2);
      found = 1'b0;
      reads_before = reads;
      fork
        send_frame(3744, 1'b1, 0);
        begin
          repeat (150 + 29 * trial) @(posedge clk);
          while (!found) begin
            @(posedge clk);
            #1;
            found = (edge_phase == want_phase) && (pins_cycle(last_cycle) == want);
          end
        end
      join_any
      disable fork;
      if (!found) begin
        $display("ERROR: no %s cycle after an edge with sram_phase %b", cycle_name(want), want_phase);
        errors++;
      end else begin
        datapath_reset(3 + trial);
      end
      if (reads == reads_before) begin
        $display("ERROR: no SRAM read between datapath resets");
        errors++;
      end
    end
    reads_before = reads;
    send_frame(1000, 1'b1, 0);
    drain();
    if (reads == reads_before) begin
      $display("ERROR: no SRAM read after the last datapath reset");
      errors++;
    end

    // List the resets
    $display("tdi: datapath resets applied");
    $display("tdi:       sram_phase  bus cycle   pins     rest edge  hold");
    foreach (reset_lines[index]) begin
      $display("tdi:   %2d  %s", index + 1, reset_lines[index]);
    end

    if (expected_symbol.size() != 0 || expected_write_addr.size() != 0) begin
      $display("ERROR: %0d symbols and %0d writes missing", expected_symbol.size(), expected_write_addr.size());
      errors++;
    end
    if (errors == 0) begin
      $display("tdi: PASS (%0d symbols out, %0d reads, %0d writes)", outputs, reads, writes);
    end else begin
      $display("tdi: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("tdi: FAIL (watchdog)");
    $finish;
  end

endmodule
