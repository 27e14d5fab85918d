// BCH(762,752) decoder
module bch
  import chepstow_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        blk_avail,
  input  block_info_t blk_info,
  output logic        rd_req,
  output logic [6:0]  rd_word,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        blk_release,

  output logic        out_valid,
  output logic        out_bit,
  output logic        out_block_start,
  output logic [1:0]  out_block_index,
  output logic [1:0]  out_block_rate,
  input  logic        out_ready,

  output logic        bch_corrected,
  output logic        bch_failed
);

  localparam int SUB_BITS = 762;
  localparam int INFO_BITS = 752;
  localparam int SUB_WORDS = 12;

  // g(x) = x^10 + x^3 + 1 without its leading term
  localparam logic [9:0] POLY = 10'h009;

  function automatic logic [9:0] times_x(input logic [9:0] value, input logic data);
    return {value[8:0], data} ^ (value[9] ? POLY : 10'h000);
  endfunction

  function automatic logic [9:0] divide_x(input logic [9:0] value);
    return value[0] ? {1'b1, value[9:1] ^ POLY[9:1]} : {1'b0, value[9:1]};
  endfunction

  function automatic logic [9:0] power_of_x(input int exponent);
    logic [9:0] value;
    value = 10'h001;
    for (int step = 0; step < exponent; step++) begin
      value = times_x(value, 1'b0);
    end
    return value;
  endfunction

  // x^761 mod g, the syndrome of an error in the first bit
  localparam logic [9:0] FIRST_LOCATOR = power_of_x(SUB_BITS - 1);

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_SYNDROME,
    STEP_CORRECT,
    STEP_RELEASE
  } step_t;

  step_t       step_q;
  logic [1:0]  index_q;
  logic [1:0]  rate_q;
  logic [2:0]  sub_q;
  logic [2:0]  last_sub_q;
  logic [3:0]  fetch_word_q;
  logic        fetch_wait_q;
  logic [63:0] next_q;
  logic        next_full_q;
  logic        next_odd_q;
  logic [63:0] shift_q;
  logic [6:0]  left_q;
  logic [9:0]  position_q;
  logic [9:0]  syndrome_q;
  logic [9:0]  locator_q;
  logic        found_q;
  logic        corrected_q;
  logic        failed_q;

  logic        fetching;
  logic        available;
  logic        take;
  logic        flip;
  logic        info_bit;
  logic        pass_end;

  // Start on the oldest complete block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q     <= STEP_IDLE;
      index_q    <= '0;
      rate_q     <= '0;
      sub_q      <= '0;
      last_sub_q <= '0;
    end else begin
      case (step_q)
        STEP_IDLE: begin
          if (blk_avail) begin
            step_q  <= STEP_SYNDROME;
            index_q <= blk_info.index;
            rate_q  <= blk_info.rate;
            sub_q   <= '0;
            case (blk_info.rate)
              RATE04: last_sub_q <= 3'd3;
              RATE06: last_sub_q <= 3'd5;
              default: last_sub_q <= 3'd7;
            endcase
          end
        end
        STEP_SYNDROME: begin
          if (pass_end) begin
            step_q <= STEP_CORRECT;
          end
        end
        STEP_CORRECT: begin
          if (pass_end) begin
            if (sub_q == last_sub_q) begin
              step_q <= STEP_RELEASE;
            end else begin
              step_q <= STEP_SYNDROME;
              sub_q  <= sub_q + 3'd1;
            end
          end
        end
        default: begin
          step_q <= STEP_IDLE;
        end
      endcase
    end
  end

  assign blk_release = (step_q == STEP_RELEASE);

  // Fetch the sub-block's twelve words, one ahead
  assign fetching = (step_q == STEP_SYNDROME) || (step_q == STEP_CORRECT);
  assign rd_req = fetching && !pass_end && !next_full_q && !fetch_wait_q && (fetch_word_q != 4'(SUB_WORDS));
  assign rd_word = 7'(sub_q) * 7'(SUB_WORDS) + 7'(fetch_word_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word_q <= '0;
      fetch_wait_q <= 1'b0;
      next_full_q  <= 1'b0;
      next_odd_q   <= 1'b0;
    end else if (pass_end) begin
      fetch_word_q <= '0;
      fetch_wait_q <= 1'b0;
      next_full_q  <= 1'b0;
    end else begin
      if (rd_req && rd_gnt) begin
        fetch_word_q <= fetch_word_q + 4'd1;
        fetch_wait_q <= 1'b1;
        next_odd_q   <= fetch_word_q[0];
      end
      if (rd_valid) begin
        fetch_wait_q <= 1'b0;
        next_full_q  <= 1'b1;
      end else if ((left_q == 7'd0) && next_full_q) begin
        next_full_q <= 1'b0;
      end
    end
  end

  logic next_clk;

  scan_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= rd_data;
  end

  // Shift out bit s of each column word, 64 from the even word and 63 from the odd
  assign available = (left_q != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
      left_q  <= '0;
    end else if (pass_end) begin
      left_q <= '0;
    end else if ((left_q == 7'd0) && next_full_q) begin
      shift_q <= next_q;
      left_q  <= next_odd_q ? 7'd63 : 7'd64;
    end else if (take) begin
      shift_q <= shift_q >> 1;
      left_q  <= left_q - 7'd1;
    end
  end

  // Correct when the locator meets the syndrome
  assign flip = (syndrome_q != 10'd0) && (locator_q == syndrome_q);
  assign info_bit = (step_q == STEP_CORRECT) && (position_q < 10'(INFO_BITS));
  assign take = available && (!info_bit || out_ready);
  assign pass_end = take && (position_q == 10'(SUB_BITS - 1));

  assign out_valid = available && info_bit;
  assign out_bit = shift_q[0] ^ flip;
  assign out_block_start = (sub_q == 3'd0) && (position_q == 10'd0);
  assign out_block_index = index_q;
  assign out_block_rate = rate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      found_q    <= 1'b0;
    end else if (step_q == STEP_SYNDROME) begin
      if (pass_end) begin
        position_q <= '0;
        found_q    <= 1'b0;
      end else if (take) begin
        position_q <= position_q + 10'd1;
      end
    end else if (step_q == STEP_CORRECT) begin
      if (pass_end) begin
        position_q <= '0;
      end else if (take) begin
        position_q <= position_q + 10'd1;
        found_q    <= found_q || flip;
      end
    end
  end

  // Gate the syndrome and the locator apart
  // The syndrome shifts through the syndrome pass and clears at the end of
  // the correction pass; the locator does the opposite.
  logic last_position;
  logic syndrome_enable;
  logic locator_enable;
  logic syndrome_clk;
  logic locator_clk;

  assign last_position = (position_q == 10'(SUB_BITS - 1));
  assign syndrome_enable = available && ((step_q == STEP_SYNDROME) || ((step_q == STEP_CORRECT) && last_position));
  assign locator_enable = available && ((step_q == STEP_CORRECT) || ((step_q == STEP_SYNDROME) && last_position));

  // Every gate of a reset register also opens while rst_n is low, so that
  // the reset reaches the register in simulation from any start state.
  scan_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (!rst_n || syndrome_enable),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_q <= '0;
    end else if (step_q == STEP_SYNDROME) begin
      if (take) begin
        syndrome_q <= times_x(syndrome_q, shift_q[0]);
      end
    end else if ((step_q == STEP_CORRECT) && pass_end) begin
      syndrome_q <= '0;
    end
  end

  scan_clock_gate u_locator_gate (
    .clk         (clk),
    .enable      (!rst_n || locator_enable),
    .test_enable (scan_en),
    .gated_clk   (locator_clk)
  );

  always_ff @(posedge locator_clk or negedge rst_n) begin
    if (!rst_n) begin
      locator_q <= FIRST_LOCATOR;
    end else if (step_q == STEP_SYNDROME) begin
      if (pass_end) begin
        locator_q <= FIRST_LOCATOR;
      end
    end else if ((step_q == STEP_CORRECT) && take && !pass_end) begin
      locator_q <= divide_x(locator_q);
    end
  end

  // Count the sub-block as corrected or failed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_q <= 1'b0;
      failed_q    <= 1'b0;
    end else begin
      corrected_q <= (step_q == STEP_CORRECT) && pass_end && (syndrome_q != 10'd0) && (found_q || flip);
      failed_q    <= (step_q == STEP_CORRECT) && pass_end && (syndrome_q != 10'd0) && !(found_q || flip);
    end
  end

  assign bch_corrected = corrected_q;
  assign bch_failed = failed_q;

endmodule
