// Memory BIST controller
module mbist
  import chepstow_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,

  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic [NUM_MACROS-1:0] fail,

  output logic                  hold,
  output logic                  bist_clock_on,
  output mbist_bus_t            bist,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Quiet spells around the mode change
  localparam logic [3:0] ENTRY_CYCLES = 4'd8;
  localparam logic [3:0] SETTLE_CYCLES = 4'd2;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ENABLE,
    CLOCK_ON,
    MARCH,
    DRAIN,
    CLOCK_OFF,
    DISABLE
  } state_t;

  state_t     state_q;
  logic [3:0] wait_q;
  logic       wait_over;

  // March position
  logic       pass_q;
  logic [2:0] element_q;
  logic       operation_q;
  logic [8:0] address_q;

  logic       is_write;
  logic       element_last_op;
  logic       descending;
  logic       last_address;
  logic       march_end;

  assign wait_over = (wait_q == 4'd0);

  // Decode the March C- step
  // Elements 0 to 5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0.
  assign is_write = (element_q == 3'd0) || operation_q;
  assign element_last_op = (element_q == 3'd0) || (element_q == LAST_ELEMENT) || operation_q;
  assign descending = (element_q >= 3'd3);
  assign last_address = descending ? (address_q == 9'd0) : (address_q == LAST_ADDRESS);
  assign march_end = pass_q && (element_q == LAST_ELEMENT) && last_address;

  // Open the unit gate from the start to the end of the run
  // Outside a run the state is idle, no wait is counted and the bus
  // registers take the values they already hold.
  logic unit_clk;

  // Every gate of a reset register also opens while rst_n is low, so that
  // the reset reaches the register in simulation from any start state.
  scan_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || busy || start),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Sequence entry, march and exit
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      wait_q        <= 4'd0;
      hold          <= 1'b0;
      bist_clock_on <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
      pass_q        <= 1'b0;
      element_q     <= 3'd0;
      operation_q   <= 1'b0;
      address_q     <= 9'd0;
    end else begin
      if (!wait_over) begin
        wait_q <= wait_q - 4'd1;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= ENTER;
            wait_q  <= ENTRY_CYCLES;
            hold    <= 1'b1;
            busy    <= 1'b1;
          end
        end

        ENTER: begin
          if (wait_over) begin
            state_q <= ENABLE;
            wait_q  <= SETTLE_CYCLES;
          end
        end

        ENABLE: begin
          if (wait_over) begin
            state_q       <= CLOCK_ON;
            wait_q        <= SETTLE_CYCLES;
            bist_clock_on <= 1'b1;
          end
        end

        CLOCK_ON: begin
          if (wait_over) begin
            state_q     <= MARCH;
            pass_q      <= 1'b0;
            element_q   <= 3'd0;
            operation_q <= 1'b0;
            address_q   <= 9'd0;
          end
        end

        MARCH: begin
          if (!element_last_op) begin
            operation_q <= 1'b1;
          end else begin
            operation_q <= 1'b0;
            if (march_end) begin
              state_q <= DRAIN;
              wait_q  <= DRAIN_CYCLES;
            end else if (!last_address) begin
              address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
            end else if (element_q == LAST_ELEMENT) begin
              pass_q    <= 1'b1;
              element_q <= 3'd0;
              address_q <= 9'd0;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q >= 3'd2) ? LAST_ADDRESS : 9'd0;
            end
          end
        end

        DRAIN: begin
          if (wait_over) begin
            state_q       <= CLOCK_OFF;
            wait_q        <= SETTLE_CYCLES;
            bist_clock_on <= 1'b0;
          end
        end

        CLOCK_OFF: begin
          if (wait_over) begin
            state_q <= DISABLE;
            wait_q  <= SETTLE_CYCLES;
          end
        end

        DISABLE: begin
          if (wait_over) begin
            state_q <= IDLE;
            hold    <= 1'b0;
            busy    <= 1'b0;
            done    <= 1'b1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Drive the BIST bus from registers
  logic marching;

  assign marching = (state_q == MARCH);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist <= '0;
    end else begin
      bist.en         <= (state_q != IDLE) && (state_q != ENTER) && (state_q != DISABLE);
      bist.men        <= marching;
      bist.wen        <= marching && is_write;
      bist.ren        <= marching && !is_write;
      bist.port_b     <= pass_q;
      bist.addr       <= address_q;
      bist.data       <= element_q[0];
      bist.check      <= marching && !is_write;
      bist.expect_bit <= !element_q[0];
    end
  end

  // Collect failures of this run
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else if (busy) begin
      fail <= fail | bist_fail;
    end
  end

  a_idle_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    !busy |-> (state_q == IDLE) && wait_over && !bist.en && !bist.men && !bist.check);

endmodule
