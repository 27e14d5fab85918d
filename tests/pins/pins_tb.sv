// Chip testbench at the pins

module pins_tb;

  localparam realtime SymPeriod = 33.069;
  localparam realtime ResetLength = 100.0;
  localparam realtime Settle = 0.01;
  localparam int FrameSymbols = 3744;
  localparam int BlockSymbols = 1248;
  localparam int BlocksPerFrame = 3;
  localparam int BlockBytes = 752;
  localparam int BlockBits = 8 * BlockBytes;
  localparam int GapSlots = 456 * 4;
  localparam int MaxSymbols = 65536;
  localparam int MbistCycles = 10270;
  localparam int Positions = 8;
  localparam int PacketBytes = 188;

  // A datapath reset may first act at the edge at which its write takes
  // effect (W) or up to this many edges later, for a hold register between
  // the register bit and the reset.
  localparam int ActWindow = 2;

  // register addresses
  localparam logic [6:0] RegId = 7'h00;
  localparam logic [6:0] RegCtrl = 7'h02;
  localparam logic [6:0] RegMode = 7'h03;
  localparam logic [6:0] RegStatus = 7'h08;
  localparam logic [6:0] RegFrames = 7'h10;
  localparam logic [6:0] RegPackets = 7'h18;
  localparam logic [6:0] RegMbistCtrl = 7'h20;
  localparam logic [6:0] RegMbistStatus = 7'h21;

  // chip pins
  logic        core_clk = 0;
  logic        rst_n = 1;
  logic        sym_clk = 0;
  logic        sym_valid = 0;
  logic        sym_frame = 0;
  logic [5:0]  sym_i = 0;
  logic [5:0]  sym_q = 0;
  logic [1:0]  sym_csi = 0;
  logic        test_mode = 0;
  wire  [19:0] sram_addr;
  wire         sram_clk;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_oe_n;
  wire  [15:0] sram_dq;
  wire         ts_clk;
  wire  [7:0]  ts_data;
  wire         ts_valid;
  wire         ts_sync;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;

  chepstow dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .sym_clk   (sym_clk),
    .sym_valid (sym_valid),
    .sym_frame (sym_frame),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_csi   (sym_csi),
    .sram_addr (sram_addr),
    .sram_clk  (sram_clk),
    .sram_ce_n (sram_ce_n),
    .sram_we_n (sram_we_n),
    .sram_oe_n (sram_oe_n),
    .sram_dq   (sram_dq),
    .ts_clk    (ts_clk),
    .ts_data   (ts_data),
    .ts_valid  (ts_valid),
    .ts_sync   (ts_sync),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode)
  );

  wire        write_toggle;
  wire [19:0] write_addr;
  wire [15:0] write_data;
  wire        read_toggle;
  wire [19:0] read_addr;
  wire [15:0] float_pattern;

  // The weak pull sits here because Verilator adds a weak driver to the
  // strong ones only when it is inside a submodule.
  assign (weak0, weak1) sram_dq = float_pattern;

  ext_sram u_sram (
    .sram_clk     (sram_clk),
    .sram_addr    (sram_addr),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .sram_oe_n    (sram_oe_n),
    .sram_dq      (sram_dq),
    .write_toggle (write_toggle),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_toggle  (read_toggle),
    .read_addr    (read_addr),
    .float_pattern(float_pattern)
  );

  spi_host u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  ts_monitor u_ts (
    .ts_clk   (ts_clk),
    .ts_data  (ts_data),
    .ts_valid (ts_valid),
    .ts_sync  (ts_sync)
  );

  // run settings
  string       test_name = "";
  string       case_root = "tests/cases";
  realtime     core_period = 8.696;
  realtime     deadline = 1.0e6;
  int unsigned errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 40) $display("PINS ERROR %0t ns: %s", $realtime, text);
  endtask

  // clocks
  initial begin
    #(real'($urandom_range(4000, 0)) / 1000.0);
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(real'($urandom_range(30000, 0)) / 1000.0);
    forever #(SymPeriod / 2.0) sym_clk = !sym_clk;
  end

  // Pin groups
  // The simulator resolves no drive strength on sram_dq, so the drive is read
  // from the enables of the data pads.
  wire [15:0] dq_enable = {dut.u_pad_sram_dq_15.c2p_en, dut.u_pad_sram_dq_14.c2p_en, dut.u_pad_sram_dq_13.c2p_en,
                           dut.u_pad_sram_dq_12.c2p_en, dut.u_pad_sram_dq_11.c2p_en, dut.u_pad_sram_dq_10.c2p_en,
                           dut.u_pad_sram_dq_9.c2p_en, dut.u_pad_sram_dq_8.c2p_en, dut.u_pad_sram_dq_7.c2p_en,
                           dut.u_pad_sram_dq_6.c2p_en, dut.u_pad_sram_dq_5.c2p_en, dut.u_pad_sram_dq_4.c2p_en,
                           dut.u_pad_sram_dq_3.c2p_en, dut.u_pad_sram_dq_2.c2p_en, dut.u_pad_sram_dq_1.c2p_en,
                           dut.u_pad_sram_dq_0.c2p_en};
  wire [15:0] dq_value = {dut.u_pad_sram_dq_15.c2p, dut.u_pad_sram_dq_14.c2p, dut.u_pad_sram_dq_13.c2p,
                          dut.u_pad_sram_dq_12.c2p, dut.u_pad_sram_dq_11.c2p, dut.u_pad_sram_dq_10.c2p,
                          dut.u_pad_sram_dq_9.c2p, dut.u_pad_sram_dq_8.c2p, dut.u_pad_sram_dq_7.c2p,
                          dut.u_pad_sram_dq_6.c2p, dut.u_pad_sram_dq_5.c2p, dut.u_pad_sram_dq_4.c2p,
                          dut.u_pad_sram_dq_3.c2p, dut.u_pad_sram_dq_2.c2p, dut.u_pad_sram_dq_1.c2p,
                          dut.u_pad_sram_dq_0.c2p};

  typedef struct packed {
    logic [19:0] addr;
    logic        ce_n;
    logic        we_n;
    logic        oe_n;
    logic [15:0] dq_enable;
    logic [15:0] dq_driven;
  } sram_pins_t;

  typedef struct packed {
    logic       valid;
    logic       sync;
    logic [7:0] data;
  } stream_pins_t;

  localparam sram_pins_t SramRest = '{addr: 20'd0, ce_n: 1'b1, we_n: 1'b1, oe_n: 1'b1, dq_enable: 16'd0, dq_driven: 16'd0};
  localparam stream_pins_t StreamRest = '{valid: 1'b0, sync: 1'b0, data: 8'd0};

  sram_pins_t   sram_now;
  stream_pins_t stream_now;

  assign sram_now = '{addr: sram_addr, ce_n: sram_ce_n, we_n: sram_we_n, oe_n: sram_oe_n, dq_enable: dq_enable,
                      dq_driven: dq_enable & dq_value};
  assign stream_now = '{valid: ts_valid, sync: ts_sync, data: ts_data};

  // Pin monitor
  // Just after every rising core_clk edge the outputs are compared with
  // those after the edge before. SRAM outputs may change only at an edge
  // that raises sram_clk, stream outputs only at the edge after the one
  // that raises ts_clk, and never both at one edge.
  typedef struct {
    longint unsigned index;
    int              position;
    bit              sram_rise;
    bit              launch;
    bit              sram_rest;
    bit              stream_rest;
    int              packet_byte;
    sram_pins_t      sram;
    stream_pins_t    stream;
  } edge_record_t;

  bit              monitor_on = 0;
  bit              have_last = 0;
  sram_pins_t      sram_last;
  stream_pins_t    stream_last;
  bit              sram_clk_last = 0;
  bit              ts_clk_last = 0;
  bit              ts_rose_last = 0;
  int              position = -1;
  longint unsigned core_edges = 0;
  realtime         core_edge_time = -1.0;
  longint unsigned sampled_edge = 0;
  realtime         sampled_time = -1.0;
  int              sampled_position = -1;
  int unsigned     edges_judged = 0;
  int unsigned     sram_change_edges = 0;
  int unsigned     stream_change_edges = 0;
  int unsigned     rule_faults = 0;
  int unsigned     rest_faults = 0;
  int              launch_byte = 0;
  longint unsigned packet_starts[$];
  longint unsigned packet_ends[$];
  string           phase_label = "start";
  bit              hold_rest = 0;
  edge_record_t    history[$];

  task automatic rule_fault(string text);
    rule_faults++;
    fail(text);
  endtask

  function automatic string edge_name(longint unsigned index, int at, bit sram_rise, bit launch);
    string kind;
    if (sram_rise) kind = "raises sram_clk";
    else if (launch) kind = "launch edge, lowers sram_clk";
    else kind = "lowers sram_clk, no launch";
    return $sformatf("core edge %0d (position %0d, %s)", index, at, kind);
  endfunction

  function automatic string pin_changes(sram_pins_t sram_before, sram_pins_t sram_after, stream_pins_t stream_before,
                                        stream_pins_t stream_after);
    string text;
    text = "";
    if (sram_before.addr != sram_after.addr) text = {text, $sformatf(" sram_addr %05h->%05h", sram_before.addr, sram_after.addr)};
    if (sram_before.ce_n != sram_after.ce_n) text = {text, $sformatf(" sram_ce_n %b->%b", sram_before.ce_n, sram_after.ce_n)};
    if (sram_before.we_n != sram_after.we_n) text = {text, $sformatf(" sram_we_n %b->%b", sram_before.we_n, sram_after.we_n)};
    if (sram_before.oe_n != sram_after.oe_n) text = {text, $sformatf(" sram_oe_n %b->%b", sram_before.oe_n, sram_after.oe_n)};
    if (sram_before.dq_enable != sram_after.dq_enable)
      text = {text, $sformatf(" sram_dq drive %04h->%04h", sram_before.dq_enable, sram_after.dq_enable)};
    else if (sram_before.dq_driven != sram_after.dq_driven)
      text = {text, $sformatf(" sram_dq %04h->%04h", sram_before.dq_driven, sram_after.dq_driven)};
    if (stream_before.valid != stream_after.valid) text = {text, $sformatf(" ts_valid %b->%b", stream_before.valid, stream_after.valid)};
    if (stream_before.sync != stream_after.sync) text = {text, $sformatf(" ts_sync %b->%b", stream_before.sync, stream_after.sync)};
    if (stream_before.data != stream_after.data) text = {text, $sformatf(" ts_data %02h->%02h", stream_before.data, stream_after.data)};
    return text;
  endfunction

  task automatic sample_edge(longint unsigned index);
    edge_record_t record;
    bit sram_rise;
    bit ts_rise;
    bit launch;
    bit sram_changed;
    bit stream_changed;

    if (rst_n !== 1'b1 || !monitor_on) begin
      have_last = 0;
      position = -1;
      ts_rose_last = 0;
      launch_byte = 0;
      return;
    end

    // name the edge from the forwarded clocks
    sram_rise = have_last && !sram_clk_last && sram_clk;
    ts_rise = have_last && !ts_clk_last && ts_clk;
    launch = ts_rose_last;
    if (ts_rise) position = 0;
    else if (position >= 0) position = (position + 1) % Positions;

    if (have_last) begin
      edges_judged++;
      sram_changed = sram_now != sram_last;
      stream_changed = stream_now != stream_last;
      if (sram_changed) sram_change_edges++;
      if (stream_changed) stream_change_edges++;
      if (sram_changed && !sram_rise)
        rule_fault($sformatf("%s: SRAM pins change at %s:%s", phase_label, edge_name(index, position, sram_rise, launch),
                             pin_changes(sram_last, sram_now, stream_last, stream_now)));
      if (stream_changed && !launch)
        rule_fault($sformatf("%s: stream pins change at %s:%s", phase_label, edge_name(index, position, sram_rise, launch),
                             pin_changes(sram_last, sram_now, stream_last, stream_now)));
      if (sram_changed && stream_changed)
        rule_fault($sformatf("%s: SRAM and stream pins change together at %s", phase_label,
                             edge_name(index, position, sram_rise, launch)));
      if (hold_rest && (sram_now != SramRest || stream_now != StreamRest)) begin
        rest_faults++;
        fail($sformatf("%s: pins leave their rest values during the datapath reset at %s:%s", phase_label,
                       edge_name(index, position, sram_rise, launch),
                       pin_changes(SramRest, sram_now, StreamRest, stream_now)));
      end

      record.index = index;
      record.position = position;
      record.sram_rise = sram_rise;
      record.launch = launch;
      record.sram = sram_now;
      record.stream = stream_now;
      record.sram_rest = sram_now == SramRest;
      record.stream_rest = stream_now == StreamRest;

      // number the launched bytes of each packet from its sync byte
      if (launch && stream_now.valid === 1'b1) begin
        if (stream_now.sync === 1'b1) launch_byte = 1;
        else if (launch_byte != 0 && launch_byte < PacketBytes) launch_byte++;
        else launch_byte = 0;
        if (launch_byte == 1) packet_starts.push_back(index);
        if (launch_byte == PacketBytes) packet_ends.push_back(index);
        if (packet_starts.size() > 8) void'(packet_starts.pop_front());
        if (packet_ends.size() > 8) void'(packet_ends.pop_front());
      end
      record.packet_byte = launch && stream_now.valid === 1'b1 ? launch_byte : 0;
      history.push_back(record);
      if (history.size() > 256) void'(history.pop_front());
    end

    sram_last = sram_now;
    stream_last = stream_now;
    sram_clk_last = sram_clk;
    ts_clk_last = ts_clk;
    ts_rose_last = ts_rise;
    have_last = 1;
    sampled_edge = index;
    sampled_time = core_edge_time;
    sampled_position = position;
  endtask

  always @(posedge core_clk) begin
    longint unsigned index;
    core_edges++;
    index = core_edges;
    core_edge_time = $realtime;
    #(Settle);
    sample_edge(index);
  end

  // Outputs switch only at rising core_clk edges while rst_n is high.
  wire [74:0] clocked_pins = {sram_now, stream_now, sram_clk, ts_clk};

  always @(clocked_pins) begin
    if (monitor_on && rst_n === 1'b1 && $realtime != core_edge_time)
      rule_fault($sformatf("%s: outputs change away from a rising core_clk edge:%s", phase_label,
                           pin_changes(sram_last, sram_now, stream_last, stream_now)));
  end

  task automatic print_monitor();
    $display("PINS pin monitor: %0d core_clk edges judged, SRAM pins changed at %0d and stream pins at %0d of them, %0d edges broke the rule, %0d left rest in a reset",
             edges_judged, sram_change_edges, stream_change_edges, rule_faults, rest_faults);
  endtask

  // Stream capture, for the block summary
  logic [8:0] stream_bytes[$];

  always @(posedge ts_clk) begin
    if (ts_valid === 1'b1 && u_ts.enabled) stream_bytes.push_back({ts_sync, ts_data});
  end

  // watchdog
  initial begin
    forever begin
      #(10000.0);
      if ($realtime > deadline) begin
        fail("watchdog: the run took too long");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int unsigned total;
    print_monitor();
    total = errors + u_sram.errors + u_spi.errors + u_ts.errors;
    $display("PINS %0t ns: %s ends, %0d stream bytes, %0d errors", $realtime, test_name, u_ts.received, total);
    if (total == 0) $display("PINS PASS");
    else $display("PINS FAIL");
    $finish;
  endtask

  // Registers

  task automatic read_reg(logic [6:0] address, output logic [7:0] value);
    u_spi.read_reg(address, value);
  endtask

  task automatic configure(logic [7:0] mode, logic [7:0] iterations);
    logic [7:0] values[$];
    values.push_back(mode);
    values.push_back(iterations);
    u_spi.write_regs(RegMode, values);

    // The depth is taken as the datapath reset ends.
    u_spi.write_reg(RegCtrl, 8'h01);
    u_spi.write_reg(RegCtrl, 8'h00);
    u_spi.read_regs(RegMode, 2, values);
    if (values[0] !== mode || values[1] !== iterations)
      fail($sformatf("MODE and ITER read %02h %02h, expected %02h %02h", values[0], values[1], mode, iterations));
    u_sram.depth = mode[4] ? 720 : 240;
  endtask

  // Chip reset

  function automatic bit outputs_at_rest();
    return sram_now == SramRest && stream_now == StreamRest && sram_clk === 1'b0 && ts_clk === 1'b0 && spi_miso === 1'b0;
  endfunction

  task automatic chip_reset(realtime length);
    rst_n = 0;
    u_sram.restart();
    u_sram.quiet = 1;
    #(length);
    if (!outputs_at_rest()) fail("outputs not at rest at the end of the chip reset");
    u_sram.quiet = 0;
    rst_n = 1;
    monitor_on = 1;
    $display("PINS %0t ns: chip reset of %0.1f ns ends", $realtime, length);
  endtask

  // Symbols

  function automatic realtime input_delay();
    return 1.0 + real'($urandom_range(13900, 0)) / 1000.0;
  endfunction

  // Present one slot at the next sym_clk edge, called just after an edge
  task automatic drive_slot(bit valid, logic [15:0] word);
    #(input_delay());
    sym_valid = valid;
    sym_frame = valid && word[14];
    sym_i = word[5:0];
    sym_q = word[11:6];
    sym_csi = word[13:12];
    @(posedge sym_clk);
  endtask

  task automatic idle_slots(int count);
    #(input_delay());
    sym_valid = 0;
    sym_frame = 0;
    repeat (count) @(posedge sym_clk);
  endtask

  // ring_overflow: whole frames at the peak rate, checked at the pins

  logic [16:0] case_symbols[0:MaxSymbols-1];
  logic [8:0]  case_modes[0:15];
  logic [8:0]  case_iters[0:15];
  logic [16:0] case_counts[0:7];
  int unsigned symbol_count = 0;
  int unsigned symbols_sent = 0;

  // lost blocks as (frame, block), counted from 0, in input order
  int          lost_frames[$];
  int          lost_blocks[$];

  // descrambler sequence of 1 + x^14 + x^15 from the frame seed
  bit          prbs[0:32766];

  task automatic make_prbs();
    logic [14:0] registers;
    bit          value;
    registers = 15'b000000010101001;
    for (int index = 0; index < 32767; index++) begin
      value = registers[13] ^ registers[14];
      prbs[index] = value;
      registers = {registers[13:0], value};
    end
  endtask

  function automatic logic [7:0] prbs_byte(int start);
    logic [7:0] value;
    for (int bit_index = 0; bit_index < 8; bit_index++) value = {value[6:0], prbs[(start + bit_index) % 32767]};
    return value;
  endfunction

  function automatic bit is_lost(int frame, int block);
    foreach (lost_frames[index]) if (lost_frames[index] == frame && lost_blocks[index] == block) return 1;
    return 0;
  endfunction

  function automatic int unsigned lost_start(int index);
    return lost_frames[index] * FrameSymbols + lost_blocks[index] * BlockSymbols;
  endfunction

  task automatic read_case_file(string path);
    int    file;
    string line;
    int    frame;
    int    block;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "discarded_block %d %d", frame, block) == 2) begin
        lost_frames.push_back(frame);
        lost_blocks.push_back(block);
      end
    end
    $fclose(file);
  endtask

  task automatic load_case(string name);
    string folder;
    string lost;
    folder = {case_root, "/", name};
    for (int index = 0; index < MaxSymbols; index++) case_symbols[index] = 17'h1ffff;
    for (int index = 0; index < 16; index++) case_modes[index] = 9'h1ff;
    for (int index = 0; index < 16; index++) case_iters[index] = 9'h1ff;
    for (int index = 0; index < 8; index++) case_counts[index] = 17'h1ffff;
    $readmemh({folder, "/symbols.memh"}, case_symbols);
    $readmemh({folder, "/modes.memh"}, case_modes);
    $readmemh({folder, "/iters.memh"}, case_iters);
    $readmemh({folder, "/expected_counts.memh"}, case_counts);
    read_case_file({folder, "/case.txt"});
    u_ts.load({folder, "/expected_ts.memh"});
    u_sram.load({folder, "/preload.memh"});
    symbol_count = 0;
    while (symbol_count < MaxSymbols && !case_symbols[symbol_count][16]) symbol_count++;
    lost = "";
    foreach (lost_frames[index]) lost = {lost, $sformatf(" frame %0d block %0d", lost_frames[index], lost_blocks[index])};
    $display("PINS %0t ns: case %s: %0d symbols, %0d stream bytes expected, lost to the full ring:%s (counted from 0)",
             $realtime, name, symbol_count, u_ts.expected_count, lost);
  endtask

  task automatic send_case();
    for (int unsigned index = 0; index < symbol_count; index++) begin
      logic [15:0] word;
      word = case_symbols[index][15:0];
      if (word[15] && index != 0) idle_slots(GapSlots);
      drive_slot(1, word);
      symbols_sent = index + 1;
      idle_slots(3);
      if (index % FrameSymbols == FrameSymbols - 1) $display("PINS %0t ns: frame %0d sent", $realtime, index / FrameSymbols);
    end
  endtask

  // Poll STATUS while the case is sent, noting the input symbol at each
  // sample. Before each lost block after the first, the counters are read
  // and CTRL.clear clears the sticky bit, so that each loss shows apart.
  // The clear comes ClearLead symbols before that block, while the decoder
  // works on an earlier block and no counter moves.
  localparam int ClearLead = 400;
  localparam int RingLatency = 16;

  int unsigned poll_symbol[$];
  logic [7:0]  poll_status[$];
  int unsigned poll_segment[$];
  bit          polling = 0;
  logic [15:0] counts_before[6] = '{default: 16'd0};

  task automatic clear_sticky_bits(int segment);
    logic [7:0] values[$];
    u_spi.read_regs(RegFrames, 12, values);
    for (int index = 0; index < 6; index++) counts_before[index] += {values[2 * index + 1], values[2 * index]};
    u_spi.write_reg(RegCtrl, 8'h04);
    $display("PINS %0t ns: CTRL.clear at input symbol %0d, before lost block %0d; FRAMES %0d, BLOCKS %0d, PACKETS %0d, SYNC_ERRORS %0d read before it",
             $realtime, symbols_sent, segment, {values[1], values[0]}, {values[3], values[2]}, {values[9], values[8]},
             {values[11], values[10]});
  endtask

  task automatic poll_status_bits();
    logic [7:0] status;
    int unsigned symbol;
    int segment;
    segment = 0;
    while (polling) begin
      if (segment + 1 < lost_frames.size() && symbols_sent + ClearLead >= lost_start(segment + 1)) begin
        segment++;
        clear_sticky_bits(segment);
      end
      fork
        read_reg(RegStatus, status);
        begin
          repeat (8) @(posedge spi_sclk);
          symbol = symbols_sent;
        end
      join
      poll_symbol.push_back(symbol);
      poll_status.push_back(status);
      poll_segment.push_back(segment);
    end
  endtask

  // STATUS.llr_overflow must rise while each lost block enters the ring.
  task automatic check_overflow_windows();
    foreach (poll_status[index]) begin
      if (poll_status[index][0]) fail($sformatf("STATUS.sym_overflow set at input symbol %0d", poll_symbol[index]));
    end
    foreach (lost_frames[lost]) begin
      int unsigned first;
      int unsigned last;
      int first_set;
      int last_clear;

      first = lost_start(lost);
      last = first + BlockSymbols - 1;
      first_set = -1;
      last_clear = -1;
      foreach (poll_status[index]) begin
        if (poll_segment[index] != lost) continue;
        if (poll_status[index][1]) begin
          if (first_set < 0) first_set = index;
        end else begin
          last_clear = index;
          if (first_set >= 0) fail($sformatf("STATUS.llr_overflow clear again at input symbol %0d", poll_symbol[index]));
        end
      end
      if (first_set < 0) begin
        fail($sformatf("STATUS.llr_overflow never set for block %0d of frame %0d (input symbols %0d to %0d)",
                       lost_blocks[lost], lost_frames[lost], first, last));
        continue;
      end
      $display("PINS %0t ns: STATUS.llr_overflow read 0 up to input symbol %0d and 1 from symbol %0d; frame %0d block %0d is symbols %0d to %0d",
               $realtime, last_clear < 0 ? 0 : poll_symbol[last_clear], poll_symbol[first_set], lost_frames[lost],
               lost_blocks[lost], first, last);
      if (poll_symbol[first_set] < first || poll_symbol[first_set] > last + RingLatency)
        fail($sformatf("STATUS.llr_overflow first read as 1 at input symbol %0d, outside block %0d of frame %0d (symbols %0d to %0d)",
                       poll_symbol[first_set], lost_blocks[lost], lost_frames[lost], first, last));
      if (last_clear < 0 || poll_symbol[last_clear] + 64 < first)
        fail($sformatf("no STATUS read shows llr_overflow clear near the start of block %0d of frame %0d",
                       lost_blocks[lost], lost_frames[lost]));
    end
  endtask

  // Compare the stream block by block and name the descrambler start of a wrong block.
  task automatic check_blocks(int frames);
    int unsigned offset;
    offset = 0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int block = 0; block < BlocksPerFrame; block++) begin
        int unsigned differ;
        int found;
        if (is_lost(frame, block)) begin
          $display("PINS frame %0d block %0d: lost to the full LLR ring, as the case expects", frame, block);
          continue;
        end
        if (offset + BlockBytes > stream_bytes.size()) begin
          fail($sformatf("frame %0d block %0d: the stream ends after %0d bytes", frame, block, stream_bytes.size()));
          offset += BlockBytes;
          continue;
        end
        differ = 0;
        for (int index = 0; index < BlockBytes; index++)
          if (stream_bytes[offset + index] !== u_ts.expected[offset + index]) differ++;
        if (differ == 0) begin
          $display("PINS frame %0d block %0d: %0d bytes as the model gives them", frame, block, BlockBytes);
        end else begin
          found = -1;
          for (int start = 0; start < BlocksPerFrame; start++) begin
            bit match;
            match = 1;
            for (int index = 0; index < BlockBytes && match; index++) begin
              logic [7:0] difference;
              difference = prbs_byte(start * BlockBits + 8 * index) ^ prbs_byte(block * BlockBits + 8 * index);
              if ((stream_bytes[offset + index][7:0] ^ u_ts.expected[offset + index][7:0]) != difference) match = 0;
            end
            if (match) found = start;
          end
          if (found >= 0)
            fail($sformatf("frame %0d block %0d: first byte %02h, expected %02h; %0d of %0d bytes differ, as if descrambled from bit %0d of the frame instead of bit %0d",
                           frame, block, stream_bytes[offset][7:0], u_ts.expected[offset][7:0], differ, BlockBytes,
                           found * BlockBits, block * BlockBits));
          else
            fail($sformatf("frame %0d block %0d: first byte %02h, expected %02h; %0d of %0d bytes differ",
                           frame, block, stream_bytes[offset][7:0], u_ts.expected[offset][7:0], differ, BlockBytes));
        end
        offset += BlockBytes;
      end
    end
    if (stream_bytes.size() != offset)
      fail($sformatf("%0d stream bytes received, expected %0d", stream_bytes.size(), offset));
  endtask

  task automatic test_ring_overflow();
    logic [7:0] values[$];
    logic [7:0] status;
    string names[6] = '{"FRAMES", "BLOCKS", "BCH_CORRECTED", "BCH_FAILED", "PACKETS", "SYNC_ERRORS"};
    int frames;
    realtime limit;

    make_prbs();
    load_case("ring_overflow");
    frames = symbol_count / FrameSymbols;
    if (symbol_count % FrameSymbols != 0 || lost_frames.size() == 0 || case_modes[0][7:0] != 8'h0A ||
        case_iters[0][7:0] != 8'h0F)
      fail("case ring_overflow is not whole 64QAM frames at rate 0.8 and 15 iterations with a lost block");
    for (int frame = 1; frame < frames; frame++)
      if (case_modes[frame] != case_modes[0] || case_iters[frame] != case_iters[0]) fail("case ring_overflow changes its mode");
    for (int index = 1; index < lost_frames.size(); index++)
      if (lost_start(index) < lost_start(index - 1) + BlockSymbols + ClearLead + RingLatency)
        fail("lost blocks too close together to tell apart with CTRL.clear");
    deadline = $realtime + real'(symbol_count) * 4.0 * SymPeriod + 3.0e6;

    phase_label = "ring_overflow";
    configure(case_modes[0][7:0], case_iters[0][7:0]);
    u_ts.enabled = 1;
    u_ts.jump(0);

    // send with STATUS polled alongside
    polling = 1;
    fork
      poll_status_bits();
    join_none
    send_case();
    polling = 0;
    #(20000.0);
    check_overflow_windows();

    // drain the stream
    limit = $realtime + 2.5e6;
    while (u_ts.position < u_ts.expected_count && $realtime < limit) #(1000.0);
    #(200.0 * 8.0 * core_period);
    $display("PINS %0t ns: %0d of %0d stream bytes received", $realtime, u_ts.position, u_ts.expected_count);
    check_blocks(frames);

    // counters, with those read before each clear added
    u_spi.read_regs(RegFrames, 12, values);
    for (int index = 0; index < 6; index++) begin
      logic [15:0] actual;
      actual = counts_before[index] + {values[2 * index + 1], values[2 * index]};
      if (actual !== case_counts[index][15:0]) fail($sformatf("%s is %0d, expected %0d", names[index], actual, case_counts[index][15:0]));
      else $display("PINS %0t ns: %s = %0d as expected", $realtime, names[index], actual);
    end
    read_reg(RegStatus, status);
    if (status !== 8'h06) fail($sformatf("STATUS reads %02h after the case, expected 06 (llr_overflow and frame_lock)", status));
    else $display("PINS %0t ns: STATUS = %02h, llr_overflow set", $realtime, status);
  endtask

  // dp_reset_pins: datapath resets at every position of the forwarded clocks

  bit          traffic_on = 0;
  bit          traffic_restart = 0;

  // 64QAM frames of one block each, a mark every 1,248 symbols
  task automatic traffic();
    int unsigned place;
    logic [15:0] word;
    place = 0;
    forever begin
      if (!traffic_on) begin
        idle_slots(1);
        continue;
      end
      if (traffic_restart) begin
        place = 0;
        traffic_restart = 0;
      end
      word = 16'($urandom) & 16'h3fff;
      word[14] = place == 0;
      drive_slot(1, word);
      idle_slots(3);
      place = (place + 1) % BlockSymbols;
    end
  endtask

  // Wait for the start of a run of stream bytes, after a pause of some launches.
  task automatic wait_for_bytes(string what, output bit found);
    int unsigned quiet;
    realtime limit;
    limit = $realtime + 600000.0;
    quiet = 0;
    found = 0;
    while ($realtime < limit) begin
      @(posedge ts_clk);
      if (ts_valid === 1'b1 && quiet >= 4) begin
        found = 1;
        return;
      end
      quiet = ts_valid === 1'b1 ? 0 : quiet + 1;
    end
    fail($sformatf("%s: no stream bytes within 600 us", what));
  endtask

  // Start a one-byte write so that its last rising spi_sclk edge falls half a
  // core period after the edge three before the given one, so that it takes
  // effect at that edge.
  task automatic write_at_edge(logic [6:0] address, logic [7:0] value, longint unsigned effect_edge);
    realtime start;

    u_spi.wait_idle();
    wait (sampled_position >= 0);
    start = sampled_time + real'(longint'(effect_edge) - 3 - longint'(sampled_edge)) * core_period + core_period / 2.0 -
            u_spi.rise_delay(15);
    if (start < $realtime) begin
      fail("a timed write starts too late");
      return;
    end
    #(start - $realtime);
    u_spi.write_reg(address, value);
  endtask

  // Time a one-byte write to take effect at the first edge of the given
  // position that leaves it room to start.
  task automatic write_at_position(logic [6:0] address, logic [7:0] value, int target, output longint unsigned effect_edge);
    realtime lead;
    longint unsigned base;
    int base_position;

    u_spi.wait_idle();
    wait (sampled_position >= 0);
    base = sampled_edge;
    base_position = sampled_position;
    lead = u_spi.rise_delay(15);
    effect_edge = base + longint'($ceil((lead + 2.0 * core_period) / core_period)) + 3;
    while ((base_position + int'(effect_edge - base)) % Positions != target) effect_edge++;
    write_at_edge(address, value, effect_edge);
  endtask

  // A conditional between two string literals pads the shorter one, so choose here.
  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic int find_edge(longint unsigned index);
    foreach (history[slot]) if (history[slot].index == index) return slot;
    return -1;
  endfunction

  // Judge the pins from the write's effect. The reset first acts at some
  // edge A from W to W + ActWindow. Each group must rest from the first edge
  // of its kind at or after A (an edge that raises sram_clk for the SRAM
  // pins, a launch for the stream pins), unless it was at rest before W or
  // came to rest at such an edge before A on its own.
  function automatic bit group_fits(int rest_at, int first, int act, int own_edge, bit own_kind);
    return rest_at == own_edge || rest_at < first || (rest_at < act && own_kind);
  endfunction

  task automatic judge_reset(string what, longint unsigned effect_edge, output bit active);
    int first;
    int final_slot;
    string fitting;
    int sram_at;
    int stream_at;

    wait (sampled_edge >= effect_edge + ActWindow + 12);
    first = find_edge(effect_edge);
    final_slot = find_edge(effect_edge + ActWindow + 12);
    active = 0;
    if (first < 1 || final_slot < 0) begin
      fail($sformatf("%s: the pin monitor holds no record of the edges after the write", what));
      return;
    end
    active = !history[first - 1].sram_rest && !history[first - 1].stream_rest;

    // edges from which each group stays at rest
    sram_at = final_slot + 1;
    while (sram_at > 0 && history[sram_at - 1].sram_rest) sram_at--;
    stream_at = final_slot + 1;
    while (stream_at > 0 && history[stream_at - 1].stream_rest) stream_at--;
    if (sram_at > final_slot || stream_at > final_slot) begin
      fail($sformatf("%s: pins not at rest %0d edges after the write took effect at position %0d: SRAM pins %s, stream pins %s", what,
                     ActWindow + 12, history[first].position, pick(sram_at > final_slot, "not at rest", "at rest"),
                     pick(stream_at > final_slot, "not at rest", "at rest")));
      return;
    end

    // list the edges A that explain both groups
    fitting = "";
    for (int act = first; act <= first + ActWindow; act++) begin
      int next_rise;
      int next_launch;
      next_rise = act;
      while (next_rise <= final_slot && !history[next_rise].sram_rise) next_rise++;
      next_launch = act;
      while (next_launch <= final_slot && !history[next_launch].launch) next_launch++;
      if (group_fits(sram_at, first, act, next_rise, history[sram_at].sram_rise) &&
          group_fits(stream_at, first, act, next_launch, history[stream_at].launch))
        fitting = {fitting, $sformatf(" W+%0d", act - first)};
    end
    if (fitting == "")
      fail($sformatf("%s: the write took effect at W, %s; the SRAM pins rest from edge W+%0d (position %0d) and the stream pins from edge W+%0d (position %0d), which are not the first sram_clk rise and the first launch from any one edge W to W+%0d",
                     what, edge_name(history[first].index, history[first].position, history[first].sram_rise, history[first].launch),
                     sram_at - first, history[sram_at].position, stream_at - first, history[stream_at].position, ActWindow));
    else
      $display("PINS %0t ns: %s: write effect W at position %0d, %s before it; SRAM pins at rest from edge W+%0d, stream pins from edge W+%0d, as for a reset acting from edge%s",
               $realtime, what, history[first].position, pick(active, "both groups active", "a group already at rest"),
               sram_at - first, stream_at - first, fitting);
  endtask

  // Let the pins go from the edge that samples the release's last bit.
  task automatic release_datapath();
    fork
      u_spi.write_reg(RegCtrl, 8'h00);
      begin
        repeat (16) @(posedge spi_sclk);
        hold_rest = 0;
      end
    join
  endtask

  int unsigned covered[2][Positions];

  task automatic reset_trial(bit by_mbist, int target, int attempt, output bit active);
    longint unsigned effect_edge;
    logic [7:0] status;
    bit found;
    string what;

    what = $sformatf("%s reset at position %0d, attempt %0d", pick(by_mbist, "MBIST", "CTRL"), target, attempt);
    phase_label = what;
    active = 0;
    wait_for_bytes(what, found);
    if (!found) return;

    // assert the reset at the wanted position
    if (by_mbist) write_at_position(RegMbistCtrl, 8'h01, target, effect_edge);
    else write_at_position(RegCtrl, 8'h01, target, effect_edge);
    judge_reset(what, effect_edge, active);

    // hold it, with the pins at rest throughout
    hold_rest = 1;
    u_sram.quiet = 1;
    if (by_mbist) begin
      wait (sampled_edge >= effect_edge + MbistCycles - 40);
      hold_rest = 0;
      wait (sampled_edge >= effect_edge + MbistCycles + 40);
      read_reg(RegMbistStatus, status);
      if (status !== 8'h02) fail($sformatf("%s: MBIST_STATUS reads %02h after the run, expected 02", what, status));
    end else begin
      #(real'($urandom_range(3000, 500)));
      read_reg(RegStatus, status);
      if (!status[3]) fail($sformatf("%s: STATUS.dp_in_reset not set during the reset", what));
      release_datapath();
    end
    u_sram.quiet = 0;

    // The symbol input may still be in reset after MBIST, so wait before the next mark.
    #(2000.0);
    traffic_restart = 1;
  endtask

  task automatic test_dp_reset_pins();
    bit active;
    int missing;

    deadline = $realtime + 1.5e7;
    phase_label = "dp_reset_pins setup";
    configure(8'h0A, 8'h01);
    u_ts.enabled = 1;
    u_ts.compare = 0;
    traffic_on = 1;
    traffic_restart = 1;
    fork
      traffic();
    join_none

    // datapath resets at each position, by CTRL and by MBIST
    for (int source = 0; source < 2; source++) begin
      for (int target = 0; target < Positions; target++) begin
        for (int attempt = 0; attempt < 3 && covered[source][target] == 0; attempt++) begin
          reset_trial(source == 1, target, attempt, active);
          if (active) covered[source][target]++;
        end
      end
    end

    // coverage
    missing = 0;
    for (int source = 0; source < 2; source++) begin
      string line;
      line = "";
      for (int target = 0; target < Positions; target++) begin
        line = {line, $sformatf(" %0d%s", target, pick(covered[source][target] != 0, "", " (missed)"))};
        if (covered[source][target] == 0) missing++;
      end
      $display("PINS %0t ns: %s resets with both pin groups active at positions%s (even positions raise sram_clk)",
               $realtime, pick(source == 1, "MBIST", "CTRL"), line);
    end
    if (missing != 0) fail($sformatf("%0d of %0d reset positions were not covered with both pin groups active", missing, 2 * Positions));

    // rst_n in mid-traffic, between core edges and away from both kinds of edge
    test_pin_reset();
  endtask

  task automatic test_pin_reset();
    bit found;
    string busy;

    phase_label = "rst_n in mid-traffic";
    wait_for_bytes(phase_label, found);
    if (!found) return;
    #(2000.0);
    do begin
      @(posedge core_clk);
      #(2.0 * Settle);
    end while (sampled_position != 3);
    #(3.0 - 2.0 * Settle);
    busy = pin_changes(SramRest, sram_now, StreamRest, stream_now);
    if (busy == "") fail("every output already at rest when rst_n falls, so the reset shows nothing");
    rst_n = 0;
    u_sram.restart();
    u_sram.quiet = 1;
    #(Settle);
    if (!outputs_at_rest())
      fail($sformatf("rst_n low 3 ns after a core edge at position 3 leaves outputs away from rest:%s sram_clk %b ts_clk %b spi_miso %b",
                     pin_changes(SramRest, sram_now, StreamRest, stream_now), sram_clk, ts_clk, spi_miso));
    else
      $display("PINS %0t ns: rst_n low 3 ns after a core edge at position 3: every output at rest at once (away from rest before it:%s)",
               $realtime, busy);
    traffic_on = 0;
    #(ResetLength - Settle);
    if (!outputs_at_rest()) fail("outputs leave rest while rst_n is low");
    rst_n = 1;
    u_sram.quiet = 0;
    u_ts.enabled = 0;
    #(2000.0);
    begin
      logic [7:0] value;
      read_reg(RegId, value);
      if (value !== 8'hC5) fail($sformatf("ID reads %02h after the chip reset", value));
    end
  endtask

  // dp_reset_counts: PACKETS and SYNC_ERRORS against the pins across a datapath reset

  // Count packets and wrong sync bytes as the receiver takes them
  int unsigned received_byte = 0;
  int unsigned packets_seen = 0;
  int unsigned sync_errors_seen = 0;

  always @(negedge rst_n) begin
    received_byte = 0;
    packets_seen = 0;
    sync_errors_seen = 0;
  end

  always @(posedge ts_clk) begin
    if (rst_n === 1'b1 && ts_valid === 1'b1) begin
      if (ts_sync === 1'b1) begin
        received_byte = 1;
        if (ts_data !== 8'h47) sync_errors_seen++;
      end else if (received_byte != 0) begin
        received_byte++;
      end
      if (received_byte == PacketBytes) begin
        packets_seen++;
        received_byte = 0;
      end
    end
  end

  // counter shortfall left by the trials so far
  int packets_short = 0;
  int sync_errors_short = 0;

  function automatic string edge_offset(int offset);
    return offset == 0 ? "L" : $sformatf("L%0d", offset);
  endfunction

  function automatic string launch_text(int slot);
    if (!history[slot].launch) return "no launch";
    if (history[slot].stream_rest) return "nothing";
    return $sformatf("byte %0d of a packet (ts_sync %b, ts_data %02h)", history[slot].packet_byte, history[slot].stream.sync,
                     history[slot].stream.data);
  endfunction

  // Wait for the first or last bytes of three packets of the next block.
  task automatic wait_for_packets(string what, bit first_byte, output bit found);
    realtime limit;
    limit = $realtime + 600000.0;
    found = 0;
    packet_starts.delete();
    packet_ends.delete();
    while ($realtime < limit) begin
      @(posedge ts_clk);
      if ((first_byte ? packet_starts.size() : packet_ends.size()) >= 3) begin
        found = 1;
        return;
      end
    end
    fail($sformatf("%s: no three packets within 600 us", what));
  endtask

  // Judge from the edge history whether the target byte was launched at L.
  // A reset acting at L - 1 keeps it off the pins, so for a write at L - 2
  // the pins must rest at L. At L - 8 they carry byte 187 before a last byte
  // and rest before a first byte, which follows a pause.
  task automatic judge_target(string what, bit first_byte, int offset, longint last_edge, output bit hit);
    int prior;
    int due;

    hit = 0;
    prior = find_edge(last_edge - 8);
    due = find_edge(last_edge);
    if (prior < 0 || due < 0) begin
      fail($sformatf("%s: the pin monitor holds no record of edges L - 8 and L", what));
      return;
    end
    if (offset < -1 && first_byte) hit = history[due].stream_rest && history[prior].stream_rest;
    else if (offset < -1) hit = history[due].stream_rest && history[prior].packet_byte == PacketBytes - 1;
    else if (first_byte) hit = history[due].packet_byte == 1 && history[due].stream.data != 8'h47;
    else hit = history[due].packet_byte == PacketBytes;
    hit = hit && history[due].launch;
    $display("PINS %0t ns: %s: L - 8 launched %s, L launched %s%s", $realtime, what, launch_text(prior), launch_text(due),
             pick(hit, ", as planned", "; target missed, so the trial is repeated"));
  endtask

  task automatic count_trial(bit first_byte, int offset, int attempt, output bit hit);
    string what;
    bit found;
    bit steady;
    longint spacing;
    longint last_edge;
    logic [7:0] values[$];
    int unsigned packets;
    int unsigned sync_errors;

    what = $sformatf("%s, write effect at %s, attempt %0d", pick(first_byte, "wrong first byte", "last byte"), edge_offset(offset),
                     attempt);
    phase_label = what;
    hit = 0;
    wait_for_packets(what, first_byte, found);
    if (!found) return;

    // The queue runs dry for a launch now and then, so a launch edge does
    // not follow from an earlier byte of the packet. Packets of a block leave
    // at a steady spacing set by the BCH decoder, so L is predicted from the
    // three packets before the target instead.
    if (first_byte) begin
      spacing = longint'(packet_starts[2] - packet_starts[1]);
      steady = spacing == longint'(packet_starts[1] - packet_starts[0]);
      last_edge = longint'(packet_starts[2]) + spacing;
    end else begin
      spacing = longint'(packet_ends[2] - packet_ends[1]);
      steady = spacing == longint'(packet_ends[1] - packet_ends[0]);
      last_edge = longint'(packet_ends[2]) + spacing;
    end
    $display("PINS %0t ns: %s: packets 1 to 3 %s %0d edges apart, so L = edge %0d", $realtime, what, pick(steady, "are", "are not"),
             spacing, last_edge);

    // assert the reset around L
    write_at_edge(RegCtrl, 8'h01, last_edge + offset);
    wait (sampled_edge >= last_edge + 8);
    judge_target(what, first_byte, offset, last_edge, hit);
    hit = hit && steady;

    // read the counters with the pins at rest
    hold_rest = 1;
    u_sram.quiet = 1;
    #(real'($urandom_range(3000, 500)));
    u_spi.read_regs(RegPackets, 4, values);
    packets = {values[1], values[0]};
    sync_errors = {values[3], values[2]};
    $display("PINS %0t ns: %s: PACKETS %0d, pins %0d; SYNC_ERRORS %0d, pins %0d", $realtime, what, packets, packets_seen,
             sync_errors, sync_errors_seen);
    if (packets != packets_seen || sync_errors != sync_errors_seen)
      fail($sformatf("%s: PACKETS %0d and SYNC_ERRORS %0d, but %0d packets and %0d wrong sync bytes reached the receiver (%0d and %0d missed in this trial)",
                     what, packets, sync_errors, packets_seen, sync_errors_seen,
                     int'(packets_seen - packets) - packets_short, int'(sync_errors_seen - sync_errors) - sync_errors_short));
    packets_short = int'(packets_seen - packets);
    sync_errors_short = int'(sync_errors_seen - sync_errors);

    // release and restart the traffic
    release_datapath();
    u_sram.quiet = 0;
    #(2000.0);
    traffic_restart = 1;
  endtask

  task automatic test_dp_reset_counts();
    int missing;
    string line;

    deadline = $realtime + 8.0e6;
    phase_label = "dp_reset_counts setup";
    configure(8'h0A, 8'h01);
    u_ts.enabled = 1;
    u_ts.compare = 0;
    traffic_on = 1;
    traffic_restart = 1;
    fork
      traffic();
    join_none

    // resets acting one edge before, at and after the launch of each target
    missing = 0;
    line = "";
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -2; offset <= 0; offset++) begin
        bit hit;
        hit = 0;
        for (int attempt = 0; attempt < 4 && !hit; attempt++) count_trial(kind == 1, offset, attempt, hit);
        line = {line, $sformatf("%s %s %s", pick(line == "", "", ","), pick(kind == 1, "first byte", "last byte"),
                                edge_offset(offset)), pick(hit, "", " (missed)")};
        if (!hit) missing++;
      end
    end
    $display("PINS %0t ns: targets hit:%s", $realtime, line);
    if (missing != 0) fail($sformatf("%0d of 6 reset timings never hit their target byte", missing));
  endtask

  // Run selection

  initial begin
    $timeformat(-9, 1, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    $display("PINS test %s, cases from %s", test_name, case_root);
    $display("PINS positions count core_clk edges from the one that raises ts_clk (0); even positions raise sram_clk, position 1 is the stream launch");
    u_ts.launch_delay = core_period;

    // Start with a falling rst_n, so that every asynchronous reset acts.
    #(1.0);
    chip_reset(ResetLength);

    case (test_name)
      "ring_overflow": test_ring_overflow();
      "dp_reset_pins": test_dp_reset_pins();
      "dp_reset_counts": test_dp_reset_counts();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
