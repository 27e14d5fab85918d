// External SRAM port
module xsram_if (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        sram_phase,
  input  logic        test_mode,

  input  logic        req_valid,
  input  logic [19:0] req_addr,
  input  logic [15:0] req_wdata,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic [15:0] rsp_data,

  output logic [19:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic [15:0] sram_dq_out,
  output logic        sram_dq_en,
  input  logic [15:0] sram_dq_in
);

  // Bus cycle shown on the pins, one sram_clk period each
  // A visit is read, turnaround, gap and write. In the gap nobody drives
  // sram_dq: the SRAM has stopped driving before the chip starts.
  typedef enum logic [2:0] {
    BUS_IDLE  = 3'd0,
    BUS_READ  = 3'd1,
    BUS_TURN  = 3'd2,
    BUS_WRITE = 3'd3,
    BUS_GAP   = 3'd4
  } bus_state_t;

  logic        pending_q;
  logic [19:0] pending_addr_q;
  logic [15:0] pending_wdata_q;
  logic [15:0] active_wdata_q;
  logic        sram_dq_oe;
  bus_state_t  bus_q;
  logic        start_read;
  logic        capture;
  logic [15:0] capture_q;
  logic        rsp_valid_q;
  logic        phase_q;
  logic        phase_qq;

  // Hold one request
  assign req_ready = !pending_q;
  assign start_read = sram_phase && pending_q && ((bus_q == BUS_IDLE) || (bus_q == BUS_WRITE));

  logic take_request;
  logic request_clk;

  assign take_request = req_valid && !pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (take_request) begin
      pending_q <= 1'b1;
    end else if (start_read) begin
      pending_q <= 1'b0;
    end
  end

  // Every gate of a reset register also opens while rst_n is low, so that
  // the reset reaches the register in simulation from any start state.
  scan_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!rst_n || take_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_addr_q  <= '0;
      pending_wdata_q <= '0;
    end else begin
      pending_addr_q  <= req_addr;
      pending_wdata_q <= req_wdata;
    end
  end

  // Step the bus at edges that raise sram_clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_q <= BUS_IDLE;
    end else if (sram_phase) begin
      case (bus_q)
        BUS_READ: bus_q <= BUS_TURN;
        BUS_TURN: bus_q <= BUS_GAP;
        BUS_GAP: bus_q <= BUS_WRITE;
        default: bus_q <= pending_q ? BUS_READ : BUS_IDLE;
      endcase
    end
  end

  // Drive the pins at the same edges
  // A datapath reset brings them to rest at the next edge that raises
  // sram_clk, so that the SRAM never sees them change inside its setup
  // window. Only the chip reset clears them at once.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      sram_addr   <= '0;
      sram_ce_n   <= 1'b1;
      sram_we_n   <= 1'b1;
      sram_oe_n   <= 1'b1;
      sram_dq_out <= '0;
      sram_dq_oe  <= 1'b0;
    end else if (sram_phase && !rst_n) begin
      sram_addr   <= '0;
      sram_ce_n   <= 1'b1;
      sram_we_n   <= 1'b1;
      sram_oe_n   <= 1'b1;
      sram_dq_out <= '0;
      sram_dq_oe  <= 1'b0;
    end else if (sram_phase) begin
      case (bus_q)
        BUS_READ: begin
          // Keep oe_n low while the SRAM drives the data
          sram_ce_n <= 1'b1;
          sram_we_n <= 1'b1;
          sram_oe_n <= 1'b0;
        end
        BUS_TURN: begin
          // Deselect and release the bus for one cycle
          sram_ce_n <= 1'b1;
          sram_we_n <= 1'b1;
          sram_oe_n <= 1'b1;
        end
        BUS_GAP: begin
          sram_ce_n   <= 1'b0;
          sram_we_n   <= 1'b0;
          sram_oe_n   <= 1'b1;
          sram_dq_out <= active_wdata_q;
          sram_dq_oe  <= 1'b1;
        end
        default: begin
          sram_we_n  <= 1'b1;
          sram_dq_oe <= 1'b0;
          if (pending_q) begin
            sram_addr <= pending_addr_q;
            sram_ce_n <= 1'b0;
            sram_oe_n <= 1'b0;
          end else begin
            sram_ce_n <= 1'b1;
            sram_oe_n <= 1'b1;
          end
        end
      endcase
    end
  end

  // Load the write data as a visit starts
  logic start_visit;
  logic visit_clk;

  assign start_visit = sram_phase && pending_q && ((bus_q == BUS_IDLE) || (bus_q == BUS_WRITE) || (bus_q > BUS_GAP));

  scan_clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (!rst_n || start_visit),
    .test_enable (scan_en),
    .gated_clk   (visit_clk)
  );

  always_ff @(posedge visit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_wdata_q <= '0;
    end else begin
      active_wdata_q <= pending_wdata_q;
    end
  end

  // Capture read data at the sram_clk edge after the SRAM sampled the read
  // Never in test mode: there the tester may change sram_dq at the core_clk
  // edge, which reaches these registers only after the clock tree, and the
  // functional read has no time to spare for the hold delay that would need.
  assign capture = sram_phase && (bus_q == BUS_TURN) && !test_mode;

  // The port registers keep the ungated clock, as their skew and insertion
  // delay are held as in release 1.x. Under a gate of their own, whose tree
  // spans the pads, capture_q was clocked 2 ns later and the tester's data
  // missed hold by 4 ns in capture mode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q   <= '0;
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= capture;
      if (capture) begin
        capture_q <= sram_dq_in;
      end
    end
  end

  assign rsp_valid = rsp_valid_q;

  // Pad enable
  // Never in test mode: in shift the drive register takes scan data at every
  // group 1 edge and would fight the tester on the 16 data pins.
  assign sram_dq_en = sram_dq_oe && !test_mode;
  assign rsp_data = capture_q;

  // The capture register is timed as a two-cycle path from the sram_clk edge
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      phase_q  <= 1'b0;
      phase_qq <= 1'b0;
    end else begin
      phase_q  <= sram_phase;
      phase_qq <= phase_q;
    end
  end

  a_capture_on_phase : assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> sram_phase && phase_qq && !phase_q);

  a_drive_only_in_write : assert property (@(posedge clk) disable iff (!rst_n)
    sram_dq_oe |-> !sram_ce_n && !sram_we_n && sram_oe_n && (bus_q == BUS_WRITE));

  // A write cycle comes only after a gap cycle with the SRAM deselected
  a_gap_before_write : assert property (@(posedge clk) disable iff (!rst_n)
    sram_phase && (bus_q == BUS_GAP) |-> sram_ce_n && sram_we_n && sram_oe_n && !sram_dq_oe);

  a_no_drive_in_test_mode : assert property (@(posedge clk) disable iff (!rst_n)
    test_mode |-> !sram_dq_en);

  // Pins change only at edges that raise sram_clk
  // This backs the two-cycle path to the SRAM pins in the constraints, and
  // holds through a datapath reset.
  logic [39:0] pins_q;

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      pins_q <= {20'd0, 3'b111, 16'd0, 1'b0};
    end else begin
      pins_q <= {sram_addr, sram_ce_n, sram_we_n, sram_oe_n, sram_dq_out, sram_dq_oe};
    end
  end

  a_pins_on_phase : assert property (@(posedge clk) disable iff (!pin_rst_n)
    ({sram_addr, sram_ce_n, sram_we_n, sram_oe_n, sram_dq_out, sram_dq_oe} != pins_q) |-> phase_q);

endmodule
