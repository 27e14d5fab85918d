diff --git a/rtl/chepstow_core.sv b/rtl/chepstow_core.sv
index 11711b6..7d05fc2 100644
--- a/rtl/chepstow_core.sv
+++ b/rtl/chepstow_core.sv
@@ -57,6 +57,7 @@ module chepstow_core
   logic       spi_clear_n;
   logic       sram_phase;
   logic       ts_phase;
+  logic       ts_launch;
 
   logic       dp_reset;
   logic       sym_reset;
@@ -89,7 +90,8 @@ module chepstow_core
     .sram_clk       (sram_clk),
     .sram_phase     (sram_phase),
     .ts_clk         (ts_clk),
-    .ts_phase       (ts_phase)
+    .ts_phase       (ts_phase),
+    .ts_launch      (ts_launch)
   );
 
   // MBIST bus and failures
@@ -167,7 +169,7 @@ module chepstow_core
     .sram_we_n   (sram_we_n),
     .sram_oe_n   (sram_oe_n),
     .sram_dq_out (sram_dq_out),
-    .sram_dq_oe  (sram_dq_oe),
+    .sram_dq_en  (sram_dq_oe),
     .sram_dq_in  (sram_dq_in)
   );
 
@@ -352,6 +354,7 @@ module chepstow_core
     .clk            (group_clk[2]),
     .rst_n          (dp_rst_n),
     .ts_phase       (ts_phase),
+    .ts_launch      (ts_launch),
     .in_valid       (info_valid),
     .in_bit         (info_bit),
     .in_block_start (info_block_start),
diff --git a/rtl/clk_rst.sv b/rtl/clk_rst.sv
index 33bf7ea..58f0c64 100644
--- a/rtl/clk_rst.sv
+++ b/rtl/clk_rst.sv
@@ -34,7 +34,8 @@ module clk_rst (
   output logic       sram_clk,
   output logic       sram_phase,
   output logic       ts_clk,
-  output logic       ts_phase
+  output logic       ts_phase,
+  output logic       ts_launch
 );
 
   logic shift;
@@ -181,6 +182,10 @@ module clk_rst (
   assign sram_phase = divide_count_q[0];
   assign ts_phase = (divide_count_q == 3'd7);
 
+  // The stream pins load one edge after the edge that raises ts_clk, at an
+  // edge where sram_clk falls and no SRAM pin changes
+  assign ts_launch = (divide_count_q == 3'd0);
+
   always_ff @(posedge group_clk[1] or negedge core_rst_n) begin
     if (!core_rst_n) begin
       divide_count_q <= 3'd0;
diff --git a/rtl/ts_out.sv b/rtl/ts_out.sv
index f4729e8..bdd5f26 100644
--- a/rtl/ts_out.sv
+++ b/rtl/ts_out.sv
@@ -3,6 +3,7 @@ module ts_out (
   input  logic       clk,
   input  logic       rst_n,
   input  logic       ts_phase,
+  input  logic       ts_launch,
 
   input  logic       in_valid,
   input  logic       in_bit,
@@ -104,7 +105,7 @@ module ts_out (
     end
   end
 
-  assign pop = ts_phase && (count_q != 3'd0);
+  assign pop = ts_launch && (count_q != 3'd0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -122,13 +123,14 @@ module ts_out (
     end
   end
 
-  // Update the pins at edges that raise ts_clk
+  // Update the pins one edge after the edge that raises ts_clk
+  // That edge lowers sram_clk, so no SRAM pin switches with the stream pins.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ts_data  <= '0;
       ts_valid <= 1'b0;
       ts_sync  <= 1'b0;
-    end else if (ts_phase) begin
+    end else if (ts_launch) begin
       ts_valid <= pop;
       ts_sync  <= pop && fifo_q[read_q].sync;
       ts_data  <= pop ? fifo_q[read_q].data : 8'd0;
@@ -149,22 +151,33 @@ module ts_out (
   assign packet_sent = packet_sent_q;
   assign sync_error = sync_error_q;
 
-  // Pins change only at edges that raise ts_clk
-  // This backs the eight-cycle path to the stream pins in the constraints.
+  // Pins change only at the edge after the one that raises ts_clk
+  // This backs the seven-cycle path to the stream pins in the constraints:
+  // a pin loaded at the edge after ts_clk rises is captured at the next
+  // rising edge of ts_clk, seven core periods later.
   logic [9:0] pins_q;
   logic       ts_phase_q;
+  logic       ts_launch_q;
+  logic       started_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pins_q     <= '0;
-      ts_phase_q <= 1'b0;
+      pins_q      <= '0;
+      ts_phase_q  <= 1'b0;
+      ts_launch_q <= 1'b0;
+      started_q   <= 1'b0;
     end else begin
-      pins_q     <= {ts_data, ts_valid, ts_sync};
-      ts_phase_q <= ts_phase;
+      pins_q      <= {ts_data, ts_valid, ts_sync};
+      ts_phase_q  <= ts_phase;
+      ts_launch_q <= ts_launch;
+      started_q   <= 1'b1;
     end
   end
 
-  a_pins_on_phase : assert property (@(posedge clk) disable iff (!rst_n)
-    ({ts_data, ts_valid, ts_sync} != pins_q) |-> ts_phase_q);
+  a_launch_after_phase : assert property (@(posedge clk) disable iff (!rst_n)
+    started_q |-> (ts_launch == ts_phase_q));
+
+  a_pins_on_launch : assert property (@(posedge clk) disable iff (!rst_n)
+    ({ts_data, ts_valid, ts_sync} != pins_q) |-> ts_launch_q);
 
 endmodule
diff --git a/rtl/xsram_if.sv b/rtl/xsram_if.sv
index 677a17f..34bdd4e 100644
--- a/rtl/xsram_if.sv
+++ b/rtl/xsram_if.sv
@@ -17,22 +17,26 @@ module xsram_if (
   output logic        sram_we_n,
   output logic        sram_oe_n,
   output logic [15:0] sram_dq_out,
-  output logic        sram_dq_oe,
+  output logic        sram_dq_en,
   input  logic [15:0] sram_dq_in
 );
 
   // Bus cycle shown on the pins, one sram_clk period each
-  typedef enum logic [1:0] {
-    BUS_IDLE,
-    BUS_READ,
-    BUS_TURN,
-    BUS_WRITE
+  // A visit is read, turnaround, gap and write. In the gap nobody drives
+  // sram_dq: the SRAM has stopped driving before the chip starts.
+  typedef enum logic [2:0] {
+    BUS_IDLE  = 3'd0,
+    BUS_READ  = 3'd1,
+    BUS_TURN  = 3'd2,
+    BUS_WRITE = 3'd3,
+    BUS_GAP   = 3'd4
   } bus_state_t;
 
   logic        pending_q;
   logic [19:0] pending_addr_q;
   logic [15:0] pending_wdata_q;
   logic [15:0] active_wdata_q;
+  logic        sram_dq_oe;
   bus_state_t  bus_q;
   logic        start_read;
   logic        capture;
@@ -80,6 +84,13 @@ module xsram_if (
           sram_oe_n  <= 1'b0;
         end
         BUS_TURN: begin
+          // Deselect and release the bus for one cycle
+          bus_q      <= BUS_GAP;
+          sram_ce_n  <= 1'b1;
+          sram_we_n  <= 1'b1;
+          sram_oe_n  <= 1'b1;
+        end
+        BUS_GAP: begin
           bus_q       <= BUS_WRITE;
           sram_ce_n   <= 1'b0;
           sram_we_n   <= 1'b0;
@@ -125,6 +136,11 @@ module xsram_if (
   end
 
   assign rsp_valid = rsp_valid_q;
+
+  // Pad enable
+  // Never in test mode: in shift the drive register takes scan data at every
+  // group 1 edge and would fight the tester on the 16 data pins.
+  assign sram_dq_en = sram_dq_oe && !test_mode;
   assign rsp_data = capture_q;
 
   // The capture register is timed as a two-cycle path from the sram_clk edge
@@ -142,7 +158,14 @@ module xsram_if (
     capture |-> sram_phase && phase_qq && !phase_q);
 
   a_drive_only_in_write : assert property (@(posedge clk) disable iff (!rst_n)
-    sram_dq_oe |-> !sram_ce_n && !sram_we_n && sram_oe_n);
+    sram_dq_oe |-> !sram_ce_n && !sram_we_n && sram_oe_n && (bus_q == BUS_WRITE));
+
+  // A write cycle comes only after a gap cycle with the SRAM deselected
+  a_gap_before_write : assert property (@(posedge clk) disable iff (!rst_n)
+    sram_phase && (bus_q == BUS_GAP) |-> sram_ce_n && sram_we_n && sram_oe_n && !sram_dq_oe);
+
+  a_no_drive_in_test_mode : assert property (@(posedge clk) disable iff (!rst_n)
+    test_mode |-> !sram_dq_en);
 
   // Pins change only at edges that raise sram_clk
   // This backs the two-cycle path to the SRAM pins in the constraints.
diff --git a/sdc/functional.sdc b/sdc/functional.sdc
index df0fee9..9b95b04 100644
--- a/sdc/functional.sdc
+++ b/sdc/functional.sdc
@@ -60,12 +60,16 @@ set stream_outputs [get_ports {ts_data[*] ts_valid ts_sync}]
 set_output_delay -clock ts_clk -max 30.0 $stream_outputs
 set_output_delay -clock ts_clk -min 0.0 $stream_outputs
 
-# Stream pins launch every eighth core edge
+# Stream pins launch one core edge after the edge that raises ts_clk
 # ts_out loads its pin registers only at an edge that closes a cycle with
-# ts_phase high, which is the edge that raises ts_clk, as the assertion
-# a_pins_on_phase in ts_out checks.
-set_multicycle_path -setup -start 8 -to $stream_outputs
-set_multicycle_path -hold -start 7 -to $stream_outputs
+# ts_launch high, which is the core edge after the one that raises ts_clk
+# (the edge that lowers sram_clk), so the pins are captured at the next
+# rising edge of ts_clk seven core periods after their launch. The
+# assertions a_launch_after_phase and a_pins_on_launch in ts_out check
+# both halves in every bench run. The later launch keeps the stream pins
+# off the core edges at which SRAM pins switch.
+set_multicycle_path -setup -start 7 -to $stream_outputs
+set_multicycle_path -hold -start 6 -to $stream_outputs
 
 # SPI target
 set spi_inputs [get_ports {spi_mosi spi_cs_n}]
diff --git a/tb/check_release_1_0.sh b/tb/check_release_1_0.sh
new file mode 100755
index 0000000..14910a1
--- /dev/null
+++ b/tb/check_release_1_0.sh
@@ -0,0 +1,47 @@
+#!/bin/sh
+# Bus contention on the release 1.0 RTL
+# The current testbench must fail on release 1.0, which turns its sram_dq
+# drivers on while the SRAM is still releasing the bus after a read. This
+# script passes only when the bench reports that contention. Its argument
+# is a release 1.0 source tree, with design.json and rtl/.
+set -eu
+
+root=$(cd "$(dirname "$0")/.." && pwd)
+release=${1:?give the release 1.0 source tree}
+release=$(cd "$release" && pwd)
+cd "$root"
+build=${BENCH_BUILD:-$root/build/bench-release-1.0}
+mkdir -p "$build"
+
+# Take the release 1.0 RTL
+echo "release 1.0: RTL from $release"
+files=$(cd "$release" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
+design_files="-f tests/models.f"
+for file in $files; do
+  design_files="$design_files $release/$file"
+done
+
+# Run the bench on it, expecting failure
+status=0
+DESIGN_FILES=$design_files RUNS=${RUNS:-+test=short_frame} BENCH_BUILD=$build \
+  tb/run.sh >"$build/run.txt" 2>&1 || status=$?
+cat "$build/run.txt"
+if [ "$status" -eq 0 ]; then
+  echo "release 1.0: FAIL (the bench passes on release 1.0)"
+  exit 1
+fi
+if ! grep -h "contention on sram_dq" "$build"/logs/*.log | head -3; then
+  echo "release 1.0: FAIL (the bench fails on release 1.0, but reports no contention)"
+  exit 1
+fi
+echo "release 1.0: the two-state bench reports contention on sram_dq"
+
+# Run it in four states, where the bus shows the drivers' strength
+status=0
+DESIGN_FILES=$design_files tools/bench_4state.sh "$build/four_state" sustained >"$build/four_state.txt" 2>&1 || status=$?
+cat "$build/four_state.txt"
+if [ "$status" -eq 0 ] || ! grep -q "contention on sram_dq" "$build/four_state.txt"; then
+  echo "release 1.0: FAIL (the four-state bench reports no contention on release 1.0)"
+  exit 1
+fi
+echo "release 1.0: PASS (both benches report contention on sram_dq)"
diff --git a/tb/chepstow_tb.sv b/tb/chepstow_tb.sv
index 097a1dc..d1fa3c6 100644
--- a/tb/chepstow_tb.sv
+++ b/tb/chepstow_tb.sv
@@ -144,6 +144,7 @@ module chepstow_tb;
 
   task automatic finish_run();
     int unsigned total;
+    print_edge_classes();
     total = total_errors();
     $display("BENCH %0t ns: %s ends, %0d symbols sent, %0d SRAM writes checked, %0d stream bytes, %0d errors",
              $realtime, test_name, u_tdi.sent_words.size(), u_tdi.writes, u_ts.received, total);
@@ -237,10 +238,224 @@ module chepstow_tb;
     end
   end
 
+  // Output edge classes
+  // Just after every rising core_clk edge the outputs are compared with
+  // those after the edge before, and the set that switched must lie inside
+  // one class: a read start, a write start, one of the smaller SRAM edges,
+  // or a stream launch. sram_clk, ts_clk and spi_miso may switch at any
+  // edge. Released data pins are counted apart, since a pad that turns off
+  // drives no edge.
+  localparam realtime EdgeSettle = 0.01;
+
+  typedef enum int {
+    EdgeReadStart,
+    EdgeWriteStart,
+    EdgeTurnaround,
+    EdgeGap,
+    EdgeWriteEnd,
+    EdgeStream,
+    EdgeReset,
+    EdgeMixed,
+    EdgeClasses
+  } edge_class_t;
+
+  typedef struct packed {
+    logic [19:0] addr;
+    logic        ce_n;
+    logic        we_n;
+    logic        oe_n;
+    logic [15:0] dq_driven;
+    logic [15:0] dq_value;
+    logic [9:0]  stream;
+    logic        sram_clk;
+    logic        ts_clk;
+  } pin_state_t;
+
+  string       class_names[EdgeClasses] = '{"read start", "write start", "turnaround", "gap", "write end",
+                                            "stream", "datapath reset", "mixed"};
+  int unsigned class_edges[EdgeClasses];
+  int unsigned class_outputs[EdgeClasses];
+  int unsigned class_released[EdgeClasses];
+  int unsigned class_faults = 0;
+  pin_state_t  pins_last;
+  bit          pins_valid = 0;
+  bit          ts_rose_last = 0;
+  int unsigned reset_requests = 0;
+
+  // occupancy window
+  bit          occupancy_on = 0;
+  bit          cycle_was_turn = 0;
+  int unsigned bus_cycles = 0;
+  int unsigned busy_cycles = 0;
+  int unsigned visits = 0;
+
+  // A datapath reset may act at any edge until shortly after its write.
+  task automatic end_reset_request();
+    #(50.0 * core_period);
+    reset_requests--;
+  endtask
+
+  task automatic class_fault(string text);
+    class_faults++;
+    report($sformatf("edge classes: %s", text));
+  endtask
+
+  function automatic string pin_changes(pin_state_t earlier, pin_state_t later);
+    return $sformatf("addr %05h->%05h ce_n %b->%b we_n %b->%b oe_n %b->%b dq %04h/%04h->%04h/%04h stream %03h->%03h",
+                     earlier.addr, later.addr, earlier.ce_n, later.ce_n, earlier.we_n, later.we_n, earlier.oe_n, later.oe_n,
+                     earlier.dq_value, earlier.dq_driven, later.dq_value, later.dq_driven, earlier.stream, later.stream);
+  endfunction
+
+  function automatic bit idle_pins(pin_state_t state);
+    return state.addr == 0 && state.ce_n && state.we_n && state.oe_n && state.dq_driven == 0 && state.stream == 0;
+  endfunction
+
+  task automatic classify_edge(pin_state_t earlier, pin_state_t later);
+    int unsigned address_count;
+    int unsigned data_count;
+    int unsigned release_count;
+    int unsigned stream_count;
+    int unsigned outputs;
+    bit          ce_change;
+    bit          we_change;
+    bit          oe_change;
+    bit          sram_change;
+    bit          sram_rose;
+    bit          sram_fell;
+    bit          ts_rose;
+    bit          allowed;
+    edge_class_t edge_class;
+
+    // count the switching outputs
+    address_count = $countones(earlier.addr ^ later.addr);
+    ce_change = earlier.ce_n != later.ce_n;
+    we_change = earlier.we_n != later.we_n;
+    oe_change = earlier.oe_n != later.oe_n;
+    data_count = $countones(later.dq_driven & (~earlier.dq_driven | (earlier.dq_value ^ later.dq_value)));
+    release_count = $countones(earlier.dq_driven & ~later.dq_driven);
+    stream_count = $countones(earlier.stream ^ later.stream);
+    sram_change = address_count != 0 || ce_change || we_change || oe_change || data_count != 0 || release_count != 0;
+    outputs = address_count + 32'(ce_change) + 32'(we_change) + 32'(oe_change) + data_count + stream_count;
+    sram_rose = !earlier.sram_clk && later.sram_clk;
+    sram_fell = earlier.sram_clk && !later.sram_clk;
+    ts_rose = !earlier.ts_clk && later.ts_clk;
+
+    // bus occupancy, one count per sram_clk cycle
+    if (sram_rose) begin
+      if (occupancy_on) begin
+        bus_cycles++;
+        if (!later.ce_n || !later.oe_n || cycle_was_turn) busy_cycles++;
+        if (!later.ce_n && later.we_n) visits++;
+      end
+      cycle_was_turn = later.ce_n && later.we_n && !later.oe_n;
+    end
+
+    // name the class
+    allowed = 1;
+    if (!sram_change && stream_count == 0) begin
+      ts_rose_last = ts_rose;
+      return;
+    end
+    if (reset_requests != 0 && idle_pins(later)) begin
+      edge_class = EdgeReset;
+    end else if (sram_change && stream_count != 0) begin
+      edge_class = EdgeMixed;
+      allowed = 0;
+    end else if (stream_count != 0) begin
+      edge_class = EdgeStream;
+      if (!ts_rose_last || !sram_fell)
+        class_fault($sformatf("stream outputs switch at an edge that does not follow a rising ts_clk: %s",
+                              pin_changes(earlier, later)));
+    end else begin
+      if (!sram_rose) class_fault($sformatf("SRAM outputs switch at an edge where sram_clk does not rise: %s",
+                                            pin_changes(earlier, later)));
+      if (!later.ce_n && later.we_n) begin
+        edge_class = EdgeReadStart;
+        allowed = data_count == 0;
+      end else if (!later.ce_n && !later.we_n) begin
+        edge_class = EdgeWriteStart;
+        allowed = address_count == 0 && !oe_change && release_count == 0;
+      end else if (later.ce_n && later.we_n && !later.oe_n) begin
+        edge_class = EdgeTurnaround;
+        allowed = address_count == 0 && !we_change && !oe_change && data_count == 0 && release_count == 0;
+      end else if (later.ce_n && later.we_n && (we_change || release_count != 0)) begin
+        edge_class = EdgeWriteEnd;
+        allowed = address_count == 0 && !oe_change && data_count == 0;
+      end else if (later.ce_n && later.we_n) begin
+        edge_class = EdgeGap;
+        allowed = address_count == 0 && !ce_change && !we_change && data_count == 0;
+      end else begin
+        edge_class = EdgeMixed;
+        allowed = 0;
+      end
+    end
+    if (!allowed)
+      class_fault($sformatf("outputs of more than one class switch at one core_clk edge: %s", pin_changes(earlier, later)));
+
+    class_edges[edge_class]++;
+    if (outputs > class_outputs[edge_class]) class_outputs[edge_class] = outputs;
+    if (release_count > class_released[edge_class]) class_released[edge_class] = release_count;
+    ts_rose_last = ts_rose;
+  endtask
+
+  always @(posedge core_clk) begin
+    pin_state_t  now;
+    logic [15:0] driven;
+    logic [15:0] value;
+
+    #(EdgeSettle);
+    if (rst_n !== 1'b1 || !reset_done) begin
+      pins_valid = 0;
+    end else begin
+      u_sram.observe(driven, value);
+`ifdef VERILATOR
+      // Leave sram_dq out of the classes where the simulator shows no drive strength.
+      driven = 16'h0000;
+      value = 16'h0000;
+`endif
+      now = '{addr: sram_addr, ce_n: sram_ce_n, we_n: sram_we_n, oe_n: sram_oe_n, dq_driven: driven, dq_value: value,
+              stream: {ts_valid, ts_sync, ts_data}, sram_clk: sram_clk, ts_clk: ts_clk};
+      if (pins_valid) classify_edge(pins_last, now);
+      pins_last = now;
+      pins_valid = 1;
+    end
+  end
+
+  // Outputs other than sram_dq and spi_miso switch only at rising core_clk
+  // edges, or when rst_n asserts.
+  wire [34:0] clocked_outputs = {sram_addr, sram_ce_n, sram_we_n, sram_oe_n, ts_valid, ts_sync, ts_data, sram_clk, ts_clk};
+
+  always @(clocked_outputs) begin
+    if (rst_n === 1'b1 && reset_done && $realtime != core_edge_time)
+      class_fault($sformatf("outputs change to %09h away from a rising core_clk edge", clocked_outputs));
+  end
+
+  task automatic print_edge_classes();
+    string line;
+    line = "";
+    for (int index = 0; index < int'(EdgeClasses); index++) begin
+      if (index == int'(EdgeMixed) && class_edges[index] == 0) continue;
+      if (line != "") line = {line, "; "};
+      line = {line, $sformatf("%s %0d edges, up to %0d output", class_names[index], class_edges[index],
+                              class_outputs[index])};
+      if (class_outputs[index] != 1) line = {line, "s"};
+      if (class_released[index] != 0) line = {line, $sformatf(" and %0d released", class_released[index])};
+    end
+    $display("BENCH edge classes: %s; %0d edges outside the classes", line, class_faults);
+  endtask
+
   // Registers
 
   task automatic write_reg(logic [6:0] address, logic [7:0] value);
+    bit resets;
+    resets = (address == RegCtrl || address == RegMbistCtrl) && value[0];
+    if (resets) reset_requests++;
     u_spi.write_reg(address, value);
+    if (resets) begin
+      fork
+        end_reset_request();
+      join_none
+    end
   endtask
 
   task automatic read_reg(logic [6:0] address, output logic [7:0] value);
@@ -462,6 +677,7 @@ module chepstow_tb;
   int unsigned mark_index [0:MaxFrames];
   int unsigned frame_bytes [0:MaxFrames-1];
   int unsigned frames_configured = 0;
+  int unsigned marks_sent = 0;
   string       case_dir;
 
   function automatic int unsigned bits_per_symbol(logic [7:0] mode);
@@ -552,6 +768,7 @@ module chepstow_tb;
       if (index == mark_index[frame] && frame < frame_count) begin
         wait (frames_configured > frame);
         send_symbol(case_symbols[index][15:0] & (index == 0 ? 16'h7fff : 16'hffff));
+        marks_sent++;
         if (frame + 1 < frame_count) begin
           if (case_modes[frame + 1] != case_modes[frame] || case_iters[frame + 1] != case_iters[frame]) begin
             fork
@@ -638,6 +855,35 @@ module chepstow_tb;
     end
   endtask
 
+  // Measure the bus over whole frames of steady decoding, from the mark of
+  // the second frame to the mark of the last.
+  realtime occupancy_start = -1.0;
+  realtime occupancy_end = -1.0;
+
+  task automatic watch_occupancy();
+    wait (marks_sent >= 2);
+    occupancy_on = 1;
+    occupancy_start = $realtime;
+    wait (marks_sent >= frame_count);
+    occupancy_on = 0;
+    occupancy_end = $realtime;
+  endtask
+
+  task automatic report_occupancy(int unsigned symbols);
+    real percent;
+    if (occupancy_end < 0.0 || bus_cycles == 0) begin
+      report("no window of steady decoding for the bus occupancy");
+      return;
+    end
+    percent = 100.0 * real'(busy_cycles) / real'(bus_cycles);
+    $display("BENCH %0t ns: SRAM bus from %0.1f to %0.1f ns: %0d of %0d sram_clk cycles busy, %0d visits for %0d data symbols",
+             $realtime, occupancy_start, occupancy_end, busy_cycles, bus_cycles, visits, symbols);
+    // The window may cut one visit at each end.
+    if (busy_cycles + 3 < 4 * visits || busy_cycles > 4 * visits + 3)
+      report($sformatf("%0d busy sram_clk cycles for %0d visits, expected four a visit", busy_cycles, visits));
+    $display("FIGURE sram_bus_occupancy_pct %0.1f", percent);
+  endtask
+
   task automatic test_sustained();
     load_case("sustained");
     for (int frame = 0; frame < int'(frame_count); frame++) begin
@@ -647,9 +893,11 @@ module chepstow_tb;
     start_case();
     fork
       watch_block_cycles();
+      watch_occupancy();
     join_none
     send_case_symbols(0, symbol_count);
     drain("sustained");
+    report_occupancy(mark_index[frame_count - 1] - mark_index[1]);
     compare_counters(0, 6);
     check_status("sustained");
     check_frame_lock();
@@ -1153,6 +1401,7 @@ module chepstow_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_root));
     $display("BENCH test %s, cases from %s", test_name, case_root);
+    u_ts.launch_delay = core_period;
 
     // Open with a falling edge on rst_n, so that every asynchronous reset acts
     // whatever state the simulator starts in.
diff --git a/tb/ext_sram.sv b/tb/ext_sram.sv
index a5b64ce..e0c75d2 100644
--- a/tb/ext_sram.sv
+++ b/tb/ext_sram.sv
@@ -1,6 +1,10 @@
 // External 1M x 16 SRAM
 
-module ext_sram (
+module ext_sram #(
+  parameter realtime ClockToHighZ = 5.0,
+  parameter realtime EnableToHighZ = 5.0,
+  parameter realtime ClockToLowZ = 1.0
+) (
   input  logic        sram_clk,
   input  logic [19:0] sram_addr,
   input  logic        sram_ce_n,
@@ -44,13 +48,22 @@ module ext_sram (
     return pins_now;
   endfunction
 
-  // Output drivers. The testbench pulls the bus weakly to float_pattern,
-  // which changes every cycle, so that a released bus can be told apart.
-  logic        drive_enable = 0;
+  // Output drivers
+  // The testbench pulls the bus weakly to float_pattern, which changes
+  // every cycle, so that a released bus can be told apart. The output stage
+  // turns on ClockToLowZ after the edge that samples a read and stays on
+  // until ClockToHighZ after the edge that samples a write or deselect, or
+  // EnableToHighZ after sram_oe_n rises, the worst times the chip allows.
+  // It drives at pull strength, below the chip's pads, so that the chip's
+  // drive stays visible on the bus while both drive.
+  logic        stage_on = 0;
+  logic        enable_on = 0;
   logic [15:0] drive_value = 0;
   int unsigned window = 0;
+  int unsigned enable_window = 0;
+  wire         driving = stage_on && enable_on;
 
-  assign sram_dq = (drive_enable && !sram_oe_n) ? drive_value : 16'bz;
+  assign (pull0, pull1) sram_dq = driving ? drive_value : 16'bz;
 
   task automatic report(string text);
     errors++;
@@ -67,18 +80,98 @@ module ext_sram (
     $display("BENCH %0t ns: SRAM preloaded from %s", $realtime, path);
   endtask
 
-  // Drive garbage until the access time is up, then the word.
-  task automatic data_phase(int unsigned this_window, bit is_read, realtime access, logic [15:0] data);
+  // Drive garbage from turn-on until the access time is up, then the word.
+  task automatic data_phase(int unsigned this_window, realtime access, logic [15:0] data);
     #(HoldTime);
     if (window != this_window) return;
     float_pattern = 16'($urandom);
-    drive_enable = is_read;
     drive_value = 16'($urandom);
-    if (!is_read) return;
-    #(access - HoldTime);
+    #(ClockToLowZ - HoldTime);
+    if (window != this_window) return;
+    if (!stage_on) begin
+      stage_on = 1;
+      turned_on();
+    end
+    if (access > ClockToLowZ) #(access - ClockToLowZ);
     if (window == this_window) drive_value = data;
   endtask
 
+  // Hold the last word briefly, then drive garbage until the turn-off time.
+  task automatic release_phase(int unsigned this_window);
+    #(HoldTime);
+    if (window != this_window) return;
+    float_pattern = 16'($urandom);
+    if (!stage_on) return;
+    drive_value = 16'($urandom);
+    #(ClockToHighZ - HoldTime);
+    if (window == this_window) stage_on = 0;
+  endtask
+
+  // output enable
+  always @(sram_oe_n) begin
+    enable_window++;
+    if (sram_oe_n !== 1'b0) begin
+      fork
+        enable_off(enable_window);
+      join_none
+    end else begin
+      enable_on = 1;
+      turned_on();
+    end
+  end
+
+  task automatic enable_off(int unsigned this_window);
+    #(EnableToHighZ);
+    if (enable_window == this_window) enable_on = 0;
+  endtask
+
+  // Contention
+  // The chip's drive is read from the bus without touching it: a bit at
+  // strong strength is driven by the chip, since the SRAM drives at pull
+  // strength and the board at weak. The chip's pad enable changes only at
+  // core_clk edges, so a look just after every edge and at each SRAM
+  // turn-on finds every overlap. The two-state simulator shows no
+  // strength, so there only bits that differ from the SRAM's drive are
+  // seen, and only while the SRAM drives.
+  logic [15:0] chip_driven = 0;
+  logic [15:0] chip_value = 0;
+  int unsigned contentions = 0;
+
+  task automatic contention(string when);
+    contentions++;
+    report($sformatf("contention on sram_dq: the chip drives %04h (bits %04h) while the SRAM drives, %s",
+                     chip_value, chip_driven, when));
+  endtask
+
+  function automatic logic [15:0] strong_bits();
+    logic [15:0] bits;
+
+`ifdef VERILATOR
+    bits = driving ? (sram_dq ^ drive_value) : 16'h0000;
+`else
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      string level;
+      level = $sformatf("%v", sram_dq[bit_index]);
+      bits[bit_index] = level.substr(0, 1) == "St";
+    end
+`endif
+    return bits;
+  endfunction
+
+  task automatic turned_on();
+    chip_driven = strong_bits();
+    chip_value = sram_dq & chip_driven;
+    if (armed && driving && chip_driven != 0) contention("from the SRAM's turn-on");
+  endtask
+
+  task automatic observe(output logic [15:0] driven, output logic [15:0] value);
+    driven = strong_bits();
+    value = sram_dq & driven;
+    chip_driven = driven;
+    chip_value = value;
+    if (armed && driving && driven != 0) contention("after a core_clk edge");
+  endtask
+
   // Controls may change only with a rising sram_clk, or to their idle
   // values when a reset asserts. A change in the same time step as the
   // edge may be seen before the edge, so it is judged at the edge.
@@ -96,6 +189,8 @@ module ext_sram (
 
   // one SRAM cycle
   bit          previous_read = 0;
+  bit          previous_turn = 0;
+  bit          previous_gap = 1;
   logic [15:0] previous_data = 0;
   bit          previous_drive = 0;
 
@@ -111,9 +206,12 @@ module ext_sram (
     armed = 1;
     stray_time = -1.0;
     previous_read = 0;
+    previous_turn = 0;
+    previous_gap = 1;
     previous_drive = 0;
     window++;
-    drive_enable = 0;
+    stage_on = 0;
+    chip_driven = 0;
   endtask
 
   always @(posedge sram_clk) begin
@@ -160,6 +258,11 @@ module ext_sram (
       if (previous_read && oe_n) report("sram_oe_n high in the data phase of a read");
       if (!ce_n && addr >= 20'(1326 * depth)) report($sformatf("address %05h beyond the deinterleaver's cells", addr));
 
+      // check the visit: read, turnaround with the SRAM deselected, gap, write
+      if (previous_read && !(ce_n && we_n && !oe_n)) report("read not followed by a turnaround cycle");
+      if (previous_turn && !(ce_n && we_n && oe_n)) report("turnaround not followed by a gap cycle");
+      if (is_write && !previous_gap) report("write without a gap cycle before it");
+
       if (is_write) begin
         if (previous_read) report("write directly after a read cycle");
         memory[addr] = dq;
@@ -176,13 +279,21 @@ module ext_sram (
       // schedule the data phase
       window++;
       this_window = window;
+      previous_turn = previous_read && ce_n && we_n && !oe_n;
+      previous_gap = ce_n && we_n && oe_n;
       previous_read = is_read;
       previous_data = data;
       previous_drive = is_read;
       access = random_access ? AccessMax * real'($urandom_range(1000, 40)) / 1000.0 : AccessMax;
-      fork
-        data_phase(this_window, is_read, access, data);
-      join_none
+      if (is_read) begin
+        fork
+          data_phase(this_window, access, data);
+        join_none
+      end else begin
+        fork
+          release_phase(this_window);
+        join_none
+      end
     end
   end
 
diff --git a/tb/run.sh b/tb/run.sh
index 68f4ecc..bcc3b53 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -11,6 +11,7 @@ mkdir -p "$build/logs"
 rm -f "$build"/logs/*.log "$build"/logs/*.result
 
 # Take the design files and runs from design.json, else from the sources.
+# DESIGN_FILES and RUNS (plusargs, one run a line) override them.
 bench_files="tb/spi_host.sv tb/ext_sram.sv tb/ts_monitor.sv tb/tdi_checker.sv tb/chepstow_tb.sv"
 if [ -n "${DESIGN_FILES:-}" ]; then
   design_files=$DESIGN_FILES
@@ -23,7 +24,9 @@ model_options=""
 if [ -z "${DESIGN_FILES:-}" ] && [ -f tests/models.f ]; then
   model_options="-f tests/models.f"
 fi
-if [ -f design.json ]; then
+if [ -n "${RUNS:-}" ]; then
+  printf '%s\n' "$RUNS" >"$build/runs.txt"
+elif [ -f design.json ]; then
   python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' >"$build/runs.txt"
 else
   cp tb/runs.txt "$build/runs.txt"
diff --git a/tb/ts_monitor.sv b/tb/ts_monitor.sv
index 14a48e8..61f200f 100644
--- a/tb/ts_monitor.sv
+++ b/tb/ts_monitor.sv
@@ -33,13 +33,18 @@ module ts_monitor (
     pins_now = pins;
   end
 
-  // Pins may change only with a rising ts_clk, or to 0 when a reset asserts.
+  // Pins may change only one core_clk period after a rising ts_clk, or to
+  // 0 when a reset asserts. The testbench sets the period. The receiver
+  // samples at the next rising edge, seven core_clk periods after launch.
+  realtime     launch_delay = 8.696;
   realtime     rise_time = -1.0;
   realtime     stray_time = -1.0;
   logic [9:0]  stray_value;
 
   always @(pins) begin
-    if ($realtime != rise_time && pins != 10'h000) begin
+    realtime offset;
+    offset = $realtime - rise_time;
+    if (pins != 10'h000 && (offset < launch_delay - 0.01 || offset > launch_delay + 0.01)) begin
       stray_time = $realtime;
       stray_value = pins;
     end
@@ -70,8 +75,9 @@ module ts_monitor (
     logic       sync;
     logic [7:0] data;
 
-    if (rise_time >= 0.0 && stray_time >= 0.0 && stray_time != $realtime)
-      report($sformatf("stream pins change to %03h at %0t, away from a rising edge of ts_clk", stray_value, stray_time));
+    if (rise_time >= 0.0 && stray_time >= 0.0)
+      report($sformatf("stream pins change to %03h at %0t, %0.3f ns after a rising edge of ts_clk, expected %0.3f ns",
+                       stray_value, stray_time, stray_time - rise_time, launch_delay));
     stray_time = -1.0;
     rise_time = $realtime;
     {valid, sync, data} = (pins_time == $realtime) ? pins_before : pins_now;
diff --git a/tests/scan/scan_shift_tb.sv b/tests/scan/scan_shift_tb.sv
index b612476..beb3f80 100644
--- a/tests/scan/scan_shift_tb.sv
+++ b/tests/scan/scan_shift_tb.sv
@@ -66,6 +66,20 @@ module scan_shift_tb;
     end
   end
 
+  // Count tester cycles on which the chip drives sram_dq in test mode
+  // Every pad enable must stay off while test_mode is high, since the
+  // tester owns those pins in capture and shift.
+  int driven_cycles = 0;
+
+  always @(negedge core_clk) begin
+    if (test_mode === 1'b1 && sram_dq !== 16'bz) begin
+      if (driven_cycles == 0) begin
+        $display("scan: sram_dq driven in test mode at %0t: %b", $time, sram_dq);
+      end
+      driven_cycles++;
+    end
+  end
+
   int expected_length [CHAINS];
   int shift_cycles;
   int activity_from;
@@ -174,8 +188,14 @@ module scan_shift_tb;
         failures++;
       end
     end
+    if (driven_cycles > 0) begin
+      $display("sram_dq: driven by the chip on %0d tester cycles in test mode: FAIL", driven_cycles);
+      failures++;
+    end else begin
+      $display("sram_dq: released on every tester cycle in test mode: PASS");
+    end
     if (failures > 0) begin
-      $error("%0d of %0d chains failed", failures, CHAINS);
+      $error("%0d of %0d checks failed", failures, CHAINS + 1);
     end else begin
       $display("scan: all %0d chains pass", CHAINS);
     end
diff --git a/tests/units/bch_tb.sv b/tests/units/bch_tb.sv
index f17b0e7..cc51446 100644
--- a/tests/units/bch_tb.sv
+++ b/tests/units/bch_tb.sv
@@ -47,6 +47,7 @@ module bch_tb;
   logic        bch_failed;
   logic [2:0]  phase_count_q = '0;
   logic        ts_phase;
+  logic        ts_launch;
   logic [7:0]  ts_data;
   logic        ts_valid;
   logic        ts_sync;
@@ -107,11 +108,13 @@ module bch_tb;
   end
 
   assign ts_phase = (phase_count_q == 3'd7);
+  assign ts_launch = (phase_count_q == 3'd0);
 
   ts_out u_ts_out (
     .clk            (clk),
     .rst_n          (rst_n),
     .ts_phase       (ts_phase),
+    .ts_launch      (ts_launch),
     .in_valid       (out_valid),
     .in_bit         (out_bit),
     .in_block_start (out_block_start),
diff --git a/tests/units/run.sh b/tests/units/run.sh
index 3e2f923..2fb111f 100755
--- a/tests/units/run.sh
+++ b/tests/units/run.sh
@@ -6,7 +6,7 @@ root=$(cd "$(dirname "$0")/../.." && pwd)
 build=${1:-$root/build/units}
 only=${2:-}
 sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-rtl=$root/rtl
+rtl=${RTL_DIR:-$root/rtl}
 failed=0
 ran=0
 
diff --git a/tests/units/tdi_tb.sv b/tests/units/tdi_tb.sv
index c945427..49a2ac6 100644
--- a/tests/units/tdi_tb.sv
+++ b/tests/units/tdi_tb.sv
@@ -30,8 +30,9 @@ module tdi_tb;
   logic                   sram_we_n;
   logic                   sram_oe_n;
   logic [15:0]            sram_dq_out;
-  logic                   sram_dq_oe;
+  logic                   sram_dq_en;
   logic [15:0]            sram_dq_in = POISON;
+  logic                   test_mode = 1'b0;
 
   logic [15:0] memory [CELLS];
   logic [13:0] shadow [CELLS];
@@ -84,7 +85,7 @@ module tdi_tb;
     .clk         (clk),
     .rst_n       (rst_n),
     .sram_phase  (sram_phase),
-    .test_mode   (1'b0),
+    .test_mode   (test_mode),
     .req_valid   (req_valid),
     .req_addr    (req_addr),
     .req_wdata   (req_wdata),
@@ -96,7 +97,7 @@ module tdi_tb;
     .sram_we_n   (sram_we_n),
     .sram_oe_n   (sram_oe_n),
     .sram_dq_out (sram_dq_out),
-    .sram_dq_oe  (sram_dq_oe),
+    .sram_dq_en  (sram_dq_en),
     .sram_dq_in  (sram_dq_in)
   );
 
@@ -151,88 +152,157 @@ module tdi_tb;
   endtask
 
   // Behavioural flow-through SRAM and bus checks
-  logic        last_was_read = 1'b0;
+  // A visit is read, turnaround, gap and write, one sram_clk cycle each.
+  // The SRAM drives from 1 ns after the edge that samples a read until
+  // 5 ns after the edge that ends its data cycle, the worst times allowed.
+  typedef enum int {
+    CYCLE_IDLE,
+    CYCLE_READ,
+    CYCLE_TURN,
+    CYCLE_GAP,
+    CYCLE_WRITE
+  } cycle_t;
+
+  cycle_t      last_cycle = CYCLE_IDLE;
   logic [19:0] last_read_addr = '0;
   logic [15:0] read_word;
   logic        reset_seen = 1'b0;
+  logic        sram_driving = 1'b0;
+  int          contentions = 0;
+  int          test_mode_writes = 0;
+
+  task automatic bus_error(input string text);
+    $display("ERROR: %s at %05h", text, sram_addr);
+    errors++;
+  endtask
 
   always @(posedge clk) begin
+    cycle_t now;
     cycle++;
     reset_seen <= !rst_n;
     if (!rst_n && reset_seen) begin
-      if (!sram_ce_n || !sram_we_n || !sram_oe_n || sram_dq_oe || (sram_addr != 20'd0)) begin
-        $display("ERROR: SRAM pins not idle in reset");
-        errors++;
+      if (!sram_ce_n || !sram_we_n || !sram_oe_n || sram_dq_en || (sram_addr != 20'd0)) begin
+        bus_error("SRAM pins not idle in reset");
       end
     end else if (rst_n && sram_phase) begin
-      if (sram_dq_oe && !(!sram_ce_n && !sram_we_n)) begin
-        $display("ERROR: sram_dq driven outside a write cycle");
-        errors++;
+      // name the cycle that ends at this edge
+      if (!sram_ce_n && sram_we_n) begin
+        now = CYCLE_READ;
+      end else if (!sram_ce_n) begin
+        now = CYCLE_WRITE;
+      end else if (!sram_oe_n) begin
+        now = CYCLE_TURN;
+      end else if (last_cycle == CYCLE_TURN) begin
+        now = CYCLE_GAP;
+      end else begin
+        now = CYCLE_IDLE;
       end
-      if (!sram_oe_n && sram_ce_n && !last_was_read) begin
-        $display("ERROR: sram_oe_n low outside a read");
-        errors++;
+
+      // check its pins
+      if (sram_dq_en && (now != CYCLE_WRITE) && !test_mode) begin
+        bus_error("sram_dq driven outside a write cycle");
       end
-      if (!sram_ce_n && !sram_we_n) begin
-        writes++;
-        if (last_was_read) begin
-          $display("ERROR: write directly after a read at %05h", sram_addr);
-          errors++;
+      if (!sram_we_n && sram_ce_n) begin
+        bus_error("sram_we_n low with the SRAM deselected");
+      end
+      case (now)
+        CYCLE_READ: begin
+          reads++;
+          if (last_cycle != CYCLE_IDLE && last_cycle != CYCLE_WRITE) begin
+            bus_error("read inside a visit");
+          end
+          if (int'(sram_addr) >= 1326 * depth) begin
+            bus_error("read above the deinterleaver");
+          end
+          if (sram_oe_n) begin
+            bus_error("read with oe_n high");
+          end
+          read_word = memory[sram_addr];
+          last_read_addr <= sram_addr;
+          fork
+            begin
+              #1;
+              sram_dq_in = POISON;
+              sram_driving = 1'b1;
+              #7.7;
+              sram_dq_in = sram_oe_n ? POISON : read_word;
+              #9.6;
+              sram_dq_in = POISON;
+              #4.092;
+              sram_driving = 1'b0;
+            end
+          join_none
         end
-        if (!sram_oe_n || !sram_dq_oe) begin
-          $display("ERROR: write with oe_n low or the bus released");
-          errors++;
+        CYCLE_TURN: begin
+          if (last_cycle != CYCLE_READ) begin
+            bus_error("turnaround without a read before it");
+          end
         end
-        if (sram_addr != last_read_addr) begin
-          $display("ERROR: write at %05h not preceded by its read", sram_addr);
-          errors++;
+        CYCLE_GAP: begin
+          if (sram_addr != last_read_addr) begin
+            bus_error("address moves in the gap cycle");
+          end
         end
-        if (expected_write_addr.size() == 0) begin
-          $display("ERROR: unexpected write at %05h", sram_addr);
-          errors++;
-        end else begin
-          if ((int'(sram_addr) != expected_write_addr[0]) || (int'(sram_dq_out) != expected_write_data[0])) begin
-            $display("ERROR: write %05h <= %04h, expected %05h <= %04h", sram_addr, sram_dq_out,
-                     expected_write_addr[0], expected_write_data[0]);
-            errors++;
+        CYCLE_WRITE: begin
+          writes++;
+          if (last_cycle != CYCLE_GAP) begin
+            bus_error("write without a gap cycle before it");
+          end
+          if (!sram_oe_n) begin
+            bus_error("write with oe_n low");
           end
-          void'(expected_write_addr.pop_front());
-          void'(expected_write_data.pop_front());
+          if (test_mode) begin
+            test_mode_writes++;
+          end else if (!sram_dq_en) begin
+            bus_error("write with the bus released");
+          end
+          if (sram_addr != last_read_addr) begin
+            bus_error("write not preceded by its read");
+          end
+          // The reference restarts after a test-mode stretch, so its writes go unchecked.
+          if (!test_mode && expected_write_addr.size() == 0) begin
+            bus_error("unexpected write");
+          end else if (!test_mode) begin
+            if ((int'(sram_addr) != expected_write_addr[0]) || (int'(sram_dq_out) != expected_write_data[0])) begin
+              $display("ERROR: write %05h <= %04h, expected %05h <= %04h", sram_addr, sram_dq_out,
+                       expected_write_addr[0], expected_write_data[0]);
+              errors++;
+            end
+            void'(expected_write_addr.pop_front());
+            void'(expected_write_data.pop_front());
+          end
+          memory[sram_addr] <= sram_dq_out;
         end
-        memory[sram_addr] <= sram_dq_out;
-        last_was_read <= 1'b0;
-      end else if (!sram_ce_n) begin
-        reads++;
-        if (int'(sram_addr) >= 1326 * depth) begin
-          $display("ERROR: read above the deinterleaver at %05h", sram_addr);
-          errors++;
+        default: begin
         end
-        if (sram_oe_n) begin
-          $display("ERROR: read with oe_n high");
-          errors++;
-        end
-        read_word = memory[sram_addr];
-        last_read_addr <= sram_addr;
-        last_was_read <= 1'b1;
-        fork
-          begin
-            #1;
-            sram_dq_in = POISON;
-            #7.7;
-            sram_dq_in = sram_oe_n ? POISON : read_word;
-            #9.6;
-            sram_dq_in = POISON;
-          end
-        join_none
-      end else begin
-        last_was_read <= 1'b0;
+      endcase
+      if (last_cycle == CYCLE_READ && now != CYCLE_TURN) begin
+        bus_error("read not followed by a turnaround");
+      end
+      if (last_cycle == CYCLE_TURN && now != CYCLE_GAP) begin
+        bus_error("turnaround not followed by a gap cycle");
       end
+      last_cycle <= now;
+    end
+  end
+
+  // The chip and the SRAM never drive sram_dq at once, and the chip never
+  // drives it in test mode.
+  always @(sram_driving or sram_dq_en or test_mode) begin
+    if (rst_n && sram_driving && sram_dq_en) begin
+      $display("ERROR: contention on sram_dq at %0.3f ns", $realtime);
+      contentions++;
+      errors++;
+    end
+    if (rst_n && test_mode && sram_dq_en) begin
+      $display("ERROR: sram_dq driven in test mode at %0.3f ns", $realtime);
+      errors++;
     end
   end
 
   // Compare the symbols that leave
   always @(posedge clk) begin
-    if (rst_n && out_valid && out_ready) begin
+    if (rst_n && out_valid && out_ready && !test_mode) begin
       outputs++;
       if (expected_symbol.size() == 0) begin
         $display("ERROR: unexpected output %04h", out_data);
@@ -329,6 +399,30 @@ module tdi_tb;
     end
     drain();
 
+    $display("tdi: no drive in test mode, then a reset");
+    fork
+      send_frame(3744, 1'b1, 0);
+      begin
+        repeat (300) @(posedge clk);
+        test_mode = 1'b1;
+        repeat (400) @(posedge clk);
+      end
+    join_any
+    disable fork;
+    in_valid <= 1'b0;
+    rst_n = 1'b0;
+    repeat (3) @(posedge clk);
+    test_mode = 1'b0;
+    reference_reset();
+    rst_n = 1'b1;
+    repeat (3) @(posedge clk);
+    if (test_mode_writes == 0) begin
+      $display("ERROR: no write cycle in test mode");
+      errors++;
+    end else begin
+      $display("tdi: %0d write cycles in test mode, the bus stayed released", test_mode_writes);
+    end
+
     $display("tdi: datapath reset in mid-frame");
     fork
       send_frame(200, 1'b0, 0);
diff --git a/tests/units/ts_out_tb.sv b/tests/units/ts_out_tb.sv
index 26e2dbf..19c7936 100644
--- a/tests/units/ts_out_tb.sv
+++ b/tests/units/ts_out_tb.sv
@@ -9,6 +9,7 @@ module ts_out_tb;
   logic       rst_n = 1'b0;
   logic [2:0] phase_count_q = '0;
   logic       ts_phase;
+  logic       ts_launch;
   logic       in_valid = 1'b0;
   logic       in_bit = 1'b0;
   logic       in_block_start = 1'b0;
@@ -43,12 +44,16 @@ module ts_out_tb;
     end
   end
 
+  // ts_clk rises at the edge that ends a ts_phase cycle, and the pins load
+  // at the edge after it
   assign ts_phase = (phase_count_q == 3'd7);
+  assign ts_launch = (phase_count_q == 3'd0);
 
   ts_out dut (
     .clk            (clk),
     .rst_n          (rst_n),
     .ts_phase       (ts_phase),
+    .ts_launch      (ts_launch),
     .in_valid       (in_valid),
     .in_bit         (in_bit),
     .in_block_start (in_block_start),
@@ -62,16 +67,20 @@ module ts_out_tb;
   );
 
   // Receiver at each rising edge of the forwarded ts_clk
-  logic       phase_q = 1'b0;
+  logic       launch_q = 1'b0;
   logic [9:0] pins_q = '0;
+  int         launches = 0;
 
   always @(posedge clk) begin
-    phase_q <= ts_phase;
+    launch_q <= ts_launch;
     pins_q <= {ts_valid, ts_sync, ts_data};
-    if (rst_n && !phase_q && ({ts_valid, ts_sync, ts_data} != pins_q)) begin
-      $display("ERROR: stream pins changed away from a ts_clk edge");
+    if (rst_n && !launch_q && ({ts_valid, ts_sync, ts_data} != pins_q)) begin
+      $display("ERROR: stream pins changed away from the edge after a rising ts_clk");
       errors++;
     end
+    if (rst_n && launch_q && ({ts_valid, ts_sync, ts_data} != pins_q)) begin
+      launches++;
+    end
     if (rst_n && ts_phase && ts_valid) begin
       if (expected_bytes.size() == 0) begin
         $display("ERROR: unexpected byte %02h", ts_data);
@@ -191,6 +200,11 @@ module ts_out_tb;
       errors++;
     end
 
+    if (launches == 0) begin
+      $display("ERROR: the stream pins never changed");
+      errors++;
+    end
+
     if (errors == 0) begin
       $display("ts_out: PASS (%0d bytes, %0d packets)", bytes_out, packets);
     end else begin
