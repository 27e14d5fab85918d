// LDPC decoder control
module ldpc_ctrl
  import chepstow_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // Blocks in and out
  input  logic        blk_avail,
  input  block_info_t blk_info,
  input  logic        dec_buf_free,
  output logic        copy_start,
  input  logic        copy_active,
  input  logic        copy_word_valid,
  input  logic [8:0]  copy_word_addr,
  output logic        readout_start,
  input  logic        readout_active,
  input  logic        readout_read_valid,
  input  logic [8:0]  readout_read_addr,
  input  logic        readout_done,
  output logic [5:0]  copy_columns,
  output logic [5:0]  readout_columns,
  output block_info_t dec_blk_info,
  output logic        block_decoded,
  output logic [15:0] block_cycles,
  output logic        busy,

  // Slot phase
  output logic [2:0]  phase,

  // Posterior store pins
  output logic        post_rd_en,
  output logic [8:0]  post_rd_addr,
  output logic        post_wr_en,
  output logic [8:0]  post_wr_addr,
  output logic        write_from_copy,
  output logic        merge_word0,
  output logic [15:0] merge_high,

  // Rotators
  output logic [3:0]  rot_offset,
  output logic [15:0] rot_wrap,
  output logic        rot_use_first,
  output logic        first_load,
  output logic [3:0]  unrot_offset,
  output logic [15:0] unrot_wrap,
  output logic        unrot_save_first,

  // Lanes
  output logic        next_iter0,
  output logic [4:0]  next_position,
  output logic        next_ring,
  output logic        m_valid,
  output logic        m_clear,
  output logic        m_last,
  output logic [4:0]  m_position,
  output logic [4:0]  r_position,
  output logic        new_signs_valid,

  // FIFO pins
  output logic        fifo_wr_en,
  output logic [7:0]  fifo_wr_addr,
  output logic        fifo_rd_en,
  output logic [7:0]  fifo_rd_addr,

  // Check-message store
  output logic        read_valid,
  output logic [8:0]  read_index,
  output logic [4:0]  read_position,
  output logic [5:0]  read_layer,
  output logic        read_iter0,
  output logic        read_ring,
  output logic        back_valid,
  output logic [8:0]  back_index,
  output logic [4:0]  back_position,
  output logic [5:0]  back_layer,
  output logic        late_valid,
  output logic [8:0]  late_index,
  output logic [3:0]  planes,
  output logic [5:0]  layers,
  output logic [8:0]  sign_start1,
  output logic [8:0]  sign_start0,
  output logic [8:0]  sign_offset0,
  output logic [8:0]  sign_offset1,
  output logic [8:0]  sign_offset2
);

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    ALIGN,
    DECODE
  } state_t;

  state_t      state_q;
  logic        holding_q;
  logic        pass_copy_q;
  logic        armed_q;
  block_info_t current_info_q;
  block_info_t out_info_q;
  logic [3:0]  iterations_q;
  logic        counting_q;
  logic [15:0] cycle_count_q;
  logic [15:0] held_cycles_q;
  logic [15:0] out_cycles_q;

  // Count the slot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Read the schedule
  logic [8:0] rom_index_q;
  logic [5:0] rom_column;
  logic [6:0] rom_shift;
  logic [3:0] rom_stall;
  logic       rom_last;
  logic [8:0] circulants;
  logic [8:0] rate_circulants;
  logic [5:0] rate_layers;
  logic [3:0] rate_planes;
  logic [8:0] rate_sign_start1;
  logic [8:0] rate_sign_start0;
  logic [8:0] rate_sign_offset0;
  logic [8:0] rate_sign_offset1;
  logic [8:0] rate_sign_offset2;
  logic [5:0] rom_read_column_q;
  logic [6:0] rom_read_shift_q;
  logic [3:0] rom_read_stall_q;
  logic       rom_read_last_q;
  logic [5:0] rom_write_column_q;
  logic [6:0] rom_write_shift_q;

  // Follow the ROM index the cycle after it changes
  logic rom_load;

  assign rom_load = (phase == 3'd0) || (phase == 3'd2);

  ldpc_schedule_rom u_rom (
    .clk                (clk),
    .scan_en            (scan_en),
    .index_load         (rom_load),
    .rate               (current_info_q.rate),
    .index              (rom_index_q),
    .column             (rom_column),
    .shift              (rom_shift),
    .stall_slots        (rom_stall),
    .last               (rom_last),
    .circulants         (rate_circulants),
    .layers             (rate_layers),
    .planes             (rate_planes),
    .sign_start1        (rate_sign_start1),
    .sign_start0        (rate_sign_start0),
    .sign_offset0       (rate_sign_offset0),
    .sign_offset1       (rate_sign_offset1),
    .sign_offset2       (rate_sign_offset2)
  );

  // Hold the rate's sizes in registers
  // They load in reset and in the cycle after a new block's rate is taken.
  logic rate_load_q;
  logic rate_clk;

  scan_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (!rst_n || rate_load_q),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    circulants <= rate_circulants;
    layers <= rate_layers;
    planes <= rate_planes;
    sign_start1 <= rate_sign_start1;
    sign_start0 <= rate_sign_start0;
    sign_offset0 <= rate_sign_offset0;
    sign_offset1 <= rate_sign_offset1;
    sign_offset2 <= rate_sign_offset2;
  end

  // Read sequencer state
  logic [8:0] read_next_q;
  logic [3:0] iteration_q;
  logic [4:0] position_q;
  logic [5:0] layer_q;
  logic [8:0] layer_first_q;
  logic       stall_loaded_q;
  logic [3:0] stall_left_q;
  logic       reads_done_q;
  logic       ring_q;

  // Write sequencer state
  logic       start_pending_q;
  logic [8:0] start_index_q;
  logic [5:0] start_count_q;
  logic [5:0] start_layer_q;
  logic [8:0] write_next_q;
  logic [5:0] write_left_q;
  logic [4:0] write_position_q;
  logic [5:0] write_layer_q;
  logic [4:0] drain_q;
  logic       decode_done;

  // Read slot descriptors
  logic       seq_valid_q;
  logic [5:0] seq_column_q;
  logic [6:0] seq_shift_q;
  logic [4:0] seq_position_q;
  logic       seq_last_q;
  logic       seq_iter0_q;
  logic       seq_ring_q;
  logic [8:0] seq_index_q;
  logic [5:0] seq_layer_q;
  logic [6:0] rot_shift_q;
  logic       q_valid_q;
  logic [4:0] q_position_q;
  logic       q_iter0_q;
  logic       q_ring_q;
  logic       m_valid_q;
  logic [4:0] m_position_q;
  logic       m_last_q;

  // Write slot descriptors
  logic       wseq_valid_q;
  logic [5:0] wseq_column_q;
  logic [6:0] wseq_shift_q;
  logic [4:0] wseq_position_q;
  logic [8:0] wseq_index_q;
  logic [5:0] wseq_layer_q;
  logic       r_valid_q;
  logic [4:0] r_position_q;
  logic [8:0] r_index_q;
  logic [5:0] r_layer_q;
  logic       r_valid_d_q;
  logic [6:0] u_shift_q;
  logic       w_valid_q;
  logic [5:0] w_column_q;
  logic [6:0] w_shift_q;
  logic [8:0] w_index_q;
  logic       w_first_q;

  logic [7:0] fifo_write_q;
  logic [7:0] fifo_read_q;

  // Start a pass
  // A pass reads out the held block, copies the next one, or does both.
  logic pass_start;
  logic pass_readout;
  logic pass_copy;

  assign pass_readout = holding_q && dec_buf_free;
  assign pass_copy = blk_avail && (pass_readout || !holding_q);
  assign pass_start = (state_q == IDLE) && (pass_readout || pass_copy);
  assign copy_start = pass_start && pass_copy;
  assign readout_start = pass_start && pass_readout;

  // Size the copy and readout
  function automatic logic [5:0] columns_of(input logic [1:0] rate);
    case (rate)
      RATE04: return 6'd24;
      RATE06: return 6'd36;
      default: return 6'd48;
    endcase
  endfunction

  assign copy_columns = columns_of(blk_info.rate);
  assign readout_columns = columns_of(current_info_q.rate);
  assign dec_blk_info = out_info_q;
  assign busy = (state_q != IDLE) || copy_active || readout_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      holding_q      <= 1'b0;
      pass_copy_q    <= 1'b0;
      armed_q        <= 1'b0;
      current_info_q <= '0;
      iterations_q   <= 4'd1;
      counting_q     <= 1'b0;
      cycle_count_q  <= '0;
      rate_load_q    <= 1'b0;
      block_decoded  <= 1'b0;
    end else begin
      block_decoded <= readout_done;
      rate_load_q <= pass_start && pass_copy;

      // Count block cycles
      if (counting_q && cycle_count_q != 16'hFFFF) begin
        cycle_count_q <= cycle_count_q + 16'd1;
      end

      case (state_q)
        IDLE: begin
          if (pass_start) begin
            state_q <= PASS;
            pass_copy_q <= pass_copy;
            if (pass_readout) begin
              holding_q <= 1'b0;
            end
            if (pass_copy) begin
              current_info_q <= blk_info;
              iterations_q <= (blk_info.iter == 4'd0) ? 4'd1 : blk_info.iter;
              counting_q <= 1'b1;
              cycle_count_q <= '0;
            end
          end
        end
        PASS: begin
          if (!copy_active && !readout_active) begin
            state_q <= pass_copy_q ? ALIGN : IDLE;
            armed_q <= 1'b0;
          end
        end
        ALIGN: begin
          if (phase == 3'd7) begin
            armed_q <= 1'b1;
          end
          if (armed_q && phase == 3'd5) begin
            state_q <= DECODE;
          end
        end
        default: begin
          if (decode_done) begin
            state_q <= IDLE;
            holding_q <= 1'b1;
            counting_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Keep the cycle count of the decoded block
  logic held_clk;

  scan_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (!rst_n || ((state_q == DECODE) && reads_done_q)),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_cycles_q <= '0;
    end else if (decode_done) begin
      held_cycles_q <= cycle_count_q;
    end
  end

  // Pass the held block's count and settings to the readout
  logic out_clk;

  scan_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!rst_n || ((state_q == IDLE) && holding_q)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_info_q   <= '0;
      out_cycles_q <= '0;
    end else if (dec_buf_free) begin
      out_info_q   <= current_info_q;
      out_cycles_q <= held_cycles_q;
    end
  end

  // Report the count as the block leaves
  logic report_clk;

  scan_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (!rst_n || readout_done),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles <= '0;
    end else begin
      block_cycles <= out_cycles_q;
    end
  end

  // Look up the ROM
  // A lookup takes two cycles, from phase 7 for the reads and from phase 1 for the writes.
  logic index_clk;
  logic rom_read_clk;
  logic rom_write_clk;

  scan_clock_gate u_index_gate (
    .clk         (clk),
    .enable      ((phase == 3'd7) || (phase == 3'd1)),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (phase == 3'd7) begin
      rom_index_q <= read_next_q;
    end else begin
      rom_index_q <= start_pending_q ? start_index_q : write_next_q;
    end
  end

  scan_clock_gate u_rom_read_gate (
    .clk         (clk),
    .enable      (phase == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (rom_read_clk)
  );

  always_ff @(posedge rom_read_clk) begin
    rom_read_column_q <= rom_column;
    rom_read_shift_q <= rom_shift;
    rom_read_stall_q <= rom_stall;
    rom_read_last_q <= rom_last;
  end

  scan_clock_gate u_rom_write_gate (
    .clk         (clk),
    .enable      (phase == 3'd3),
    .test_enable (scan_en),
    .gated_clk   (rom_write_clk)
  );

  always_ff @(posedge rom_write_clk) begin
    rom_write_column_q <= rom_column;
    rom_write_shift_q <= rom_shift;
  end

  // Decide the next slot
  logic issue_read;

  assign issue_read = (state_q == DECODE) && !reads_done_q && (phase == 3'd6)
                      && !(!stall_loaded_q && rom_read_stall_q != 4'd0)
                      && !(stall_loaded_q && stall_left_q != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_loaded_q  <= 1'b0;
      stall_left_q    <= '0;
      start_pending_q <= 1'b0;
      seq_valid_q     <= 1'b0;
    end else begin
      if (state_q == PASS) begin
        stall_loaded_q <= 1'b0;
      end
      if (phase == 3'd2) begin
        start_pending_q <= 1'b0;
      end
      if (phase == 3'd6) begin
        seq_valid_q <= issue_read;
        if (state_q == DECODE && !reads_done_q && !issue_read) begin
          if (!stall_loaded_q) begin
            stall_loaded_q <= 1'b1;
            stall_left_q <= rom_read_stall_q - 4'd1;
          end else begin
            stall_left_q <= stall_left_q - 4'd1;
          end
        end
        if (issue_read) begin
          stall_loaded_q <= 1'b0;
          if (rom_read_last_q) begin
            start_pending_q <= 1'b1;
          end
        end
      end
    end
  end

  // Step the read position at each issued read
  logic sequence_clk;

  scan_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (!rst_n || (state_q == PASS) || issue_read),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next_q  <= '0;
      iteration_q  <= '0;
      position_q   <= '0;
      layer_q      <= '0;
      reads_done_q <= 1'b0;
      ring_q       <= 1'b0;
    end else begin
      if (state_q == PASS) begin
        ring_q       <= 1'b0;
        read_next_q  <= '0;
        iteration_q  <= '0;
        position_q   <= '0;
        layer_q      <= '0;
        reads_done_q <= 1'b0;
      end
      if (issue_read) begin
        if (rom_read_last_q) begin
          ring_q <= !ring_q;
          position_q <= '0;
          layer_q <= (read_next_q + 9'd1 == circulants) ? 6'd0 : layer_q + 6'd1;
        end else begin
          position_q <= position_q + 5'd1;
        end
        if (read_next_q + 9'd1 == circulants) begin
          read_next_q <= '0;
          iteration_q <= iteration_q + 4'd1;
          if (iteration_q + 4'd1 == iterations_q) begin
            reads_done_q <= 1'b1;
          end
        end else begin
          read_next_q <= read_next_q + 9'd1;
        end
      end
    end
  end

  // Note the first circulant of each layer
  logic layer_first_clk;

  scan_clock_gate u_layer_first_gate (
    .clk         (clk),
    .enable      (!rst_n || (issue_read && (position_q == 5'd0))),
    .test_enable (scan_en),
    .gated_clk   (layer_first_clk)
  );

  always_ff @(posedge layer_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_first_q <= '0;
    end else begin
      layer_first_q <= read_next_q;
    end
  end

  // Hand over to the writes at the last read of a layer
  logic handover_clk;

  scan_clock_gate u_handover_gate (
    .clk         (clk),
    .enable      (!rst_n || (issue_read && rom_read_last_q)),
    .test_enable (scan_en),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_index_q <= '0;
      start_count_q <= '0;
      start_layer_q <= '0;
    end else begin
      start_index_q <= (position_q == 5'd0) ? read_next_q : layer_first_q;
      start_count_q <= 6'(position_q) + 6'd1;
      start_layer_q <= layer_q;
    end
  end

  // Describe the read slot
  logic read_slot_clk;

  scan_clock_gate u_read_slot_gate (
    .clk         (clk),
    .enable      (phase == 3'd6),
    .test_enable (scan_en),
    .gated_clk   (read_slot_clk)
  );

  always_ff @(posedge read_slot_clk) begin
    seq_column_q   <= rom_read_column_q;
    seq_shift_q    <= rom_read_shift_q;
    seq_position_q <= position_q;
    seq_last_q     <= rom_read_last_q;
    seq_iter0_q    <= (iteration_q == 4'd0);
    seq_ring_q     <= ring_q;
    seq_index_q    <= read_next_q;
    seq_layer_q    <= layer_q;
  end

  // Sequence the write slots
  logic write_start;
  logic write_step;
  logic write_clk;

  assign write_start = (phase == 3'd2) && start_pending_q;
  assign write_step = (phase == 3'd4) && (write_left_q != 6'd0);

  scan_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (!rst_n || write_start || write_step),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Keep the step condition inside, because a reset that ends at a clock
  // edge finds the gate still open and the count must not move then.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_next_q     <= '0;
      write_left_q     <= '0;
      write_position_q <= '0;
      write_layer_q    <= '0;
    end else if (write_start) begin
      write_next_q <= start_index_q;
      write_left_q <= start_count_q;
      write_position_q <= '0;
      write_layer_q <= start_layer_q;
    end else if (write_step) begin
      write_left_q <= write_left_q - 6'd1;
      write_next_q <= write_next_q + 9'd1;
      write_position_q <= write_position_q + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wseq_valid_q <= 1'b0;
      drain_q      <= '0;
    end else begin
      if (phase == 3'd4) begin
        wseq_valid_q <= (write_left_q != 6'd0);
      end

      // Wait out the last write-back before the readout may read
      if (wseq_valid_q || w_valid_q || start_pending_q || write_left_q != 6'd0) begin
        drain_q <= 5'd16;
      end else if (drain_q != 5'd0) begin
        drain_q <= drain_q - 5'd1;
      end
    end
  end

  assign decode_done = (state_q == DECODE) && reads_done_q && !seq_valid_q && drain_q == 5'd0
                       && !wseq_valid_q && !w_valid_q && !start_pending_q && write_left_q == 6'd0;

  // Describe the write slot
  logic write_slot_clk;

  scan_clock_gate u_write_slot_gate (
    .clk         (clk),
    .enable      (phase == 3'd4),
    .test_enable (scan_en),
    .gated_clk   (write_slot_clk)
  );

  always_ff @(posedge write_slot_clk) begin
    wseq_column_q   <= rom_write_column_q;
    wseq_shift_q    <= rom_write_shift_q;
    wseq_position_q <= write_position_q;
    wseq_index_q    <= write_next_q;
    wseq_layer_q    <= write_layer_q;
  end

  // Pass descriptors down the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid_q   <= 1'b0;
      m_valid_q   <= 1'b0;
      r_valid_q   <= 1'b0;
      r_valid_d_q <= 1'b0;
      w_valid_q   <= 1'b0;
    end else begin
      r_valid_d_q <= r_valid_q;
      case (phase)
        3'd2: w_valid_q <= wseq_valid_q;
        3'd3: q_valid_q <= seq_valid_q;
        3'd4: m_valid_q <= seq_valid_q;
        3'd7: r_valid_q <= wseq_valid_q;
        default: ;
      endcase
    end
  end

  // Load the W stage and the rotator shift at phase 2
  logic w_stage_clk;

  scan_clock_gate u_w_stage_gate (
    .clk         (clk),
    .enable      (phase == 3'd2),
    .test_enable (scan_en),
    .gated_clk   (w_stage_clk)
  );

  always_ff @(posedge w_stage_clk) begin
    rot_shift_q <= seq_shift_q;
    w_column_q <= wseq_column_q;
    w_shift_q <= wseq_shift_q;
    w_index_q <= wseq_index_q;
    w_first_q <= (wseq_position_q == 5'd0);
  end

  // Load the R stage at phase 7
  logic r_stage_clk;

  scan_clock_gate u_r_stage_gate (
    .clk         (clk),
    .enable      (phase == 3'd7),
    .test_enable (scan_en),
    .gated_clk   (r_stage_clk)
  );

  always_ff @(posedge r_stage_clk) begin
    r_position_q <= wseq_position_q;
    r_index_q <= wseq_index_q;
    r_layer_q <= wseq_layer_q;
  end

  always_ff @(posedge clk) begin
    case (phase)
      3'd1: u_shift_q <= wseq_shift_q;
      3'd3: begin
        q_position_q <= seq_position_q;
        q_iter0_q <= seq_iter0_q || !seq_valid_q;
        q_ring_q <= seq_ring_q;
      end
      3'd4: begin
        m_position_q <= seq_position_q;
        m_last_q <= seq_last_q;
      end
      default: ;
    endcase
  end

  // Find the lanes past slot 127
  function automatic logic [15:0] wrap_mask(input logic [2:0] lane_cycle, input logic [6:0] shift);
    logic [7:0] first;
    first = {1'b0, lane_cycle, 4'b0000} + {1'b0, shift};
    for (int lane = 0; lane < 16; lane++) begin
      wrap_mask[lane] = (first + 8'(lane)) >= 8'd127;
    end
  endfunction

  // Register the rotator controls
  logic [2:0]  write_cycle;
  logic [6:0]  rot_source;
  logic [6:0]  unrot_source;
  logic [6:0]  merge_source;
  logic [2:0]  merge_cycle;
  logic        merge_wrap;

  assign write_cycle = phase - 3'd2;
  assign rot_source = (phase == 3'd2) ? seq_shift_q : rot_shift_q;
  assign unrot_source = (phase == 3'd1) ? wseq_shift_q : u_shift_q;
  assign merge_source = (phase == 3'd2) ? wseq_shift_q : w_shift_q;
  assign merge_cycle = phase - 3'd1;
  assign merge_wrap = (merge_cycle != 3'd0) && wrap_mask(merge_cycle, merge_source)[0];

  // Find the merge boundary moving
  // The merge mask changes only with the new shift at phase 2, where the
  // lane-0 wrap starts, and at phase 1, where it ends. Between them the shift
  // comes from w_shift_q, so only the wrap is decoded for the gate.
  logic merge_wrap_before;
  logic merge_enable;
  logic merge_clk;

  assign merge_wrap_before = (merge_cycle > 3'd1) && wrap_mask(merge_cycle - 3'd1, merge_source)[0];
  assign merge_enable = (phase == 3'd1) || (phase == 3'd2) || (merge_wrap && !merge_wrap_before);

  scan_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      merge_high[slot] <= (4'(slot) < merge_source[3:0]) || (merge_wrap && 4'(slot) == merge_source[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    rot_offset <= rot_source[3:0];
    rot_wrap <= wrap_mask(phase - 3'd2, rot_source);
    rot_use_first <= (phase == 3'd1);
    unrot_offset <= unrot_source[3:0];
    unrot_wrap <= wrap_mask(phase - 3'd1, unrot_source);
    unrot_save_first <= (phase == 3'd1);
    merge_word0 <= (phase == 3'd1);
  end

  assign first_load = (phase == 3'd2);
  // Lead the Q stage by a cycle, by two for the registers here
  always_ff @(posedge clk) begin
    if (phase == 3'd2 || phase == 3'd3) begin
      next_iter0 <= seq_iter0_q || !seq_valid_q;
      next_position <= seq_position_q;
      next_ring <= seq_ring_q;
    end else begin
      next_iter0 <= q_iter0_q;
      next_position <= q_position_q;
      next_ring <= q_ring_q;
    end
  end
  assign m_valid = m_valid_q;
  assign m_clear = (state_q != DECODE);
  assign m_last = m_last_q;
  assign m_position = m_position_q;
  assign r_position = r_position_q;
  assign new_signs_valid = r_valid_d_q;

  // Drive the posterior store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_rd_en      <= 1'b0;
      post_rd_addr    <= '0;
      post_wr_en      <= 1'b0;
      post_wr_addr    <= '0;
    end else begin
      if (state_q == DECODE) begin
        post_rd_en <= seq_valid_q;
        post_rd_addr <= {seq_column_q, 3'(seq_shift_q[6:4] + phase + 3'd1)};
      end else begin
        post_rd_en <= readout_read_valid;
        post_rd_addr <= readout_read_addr;
      end
      if (state_q == DECODE) begin
        post_wr_en <= w_valid_q;
        post_wr_addr <= {w_column_q, 3'(w_shift_q[6:4] + write_cycle)};
      end else begin
        post_wr_en <= copy_word_valid;
        post_wr_addr <= copy_word_addr;
      end
    end
  end

  assign write_from_copy = (state_q != DECODE);

  // Drive the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en   <= 1'b0;
      fifo_rd_en   <= 1'b0;
      fifo_write_q <= '0;
      fifo_read_q  <= '0;
    end else begin
      if (state_q == PASS) begin
        fifo_wr_en <= 1'b0;
        fifo_rd_en <= 1'b0;
        fifo_write_q <= '0;
        fifo_read_q <= '0;
      end else begin
        fifo_wr_en <= q_valid_q;
        fifo_rd_en <= wseq_valid_q;
        if (q_valid_q) begin
          fifo_write_q <= fifo_write_q + 8'd1;
        end
        if (wseq_valid_q) begin
          fifo_read_q <= fifo_read_q + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fifo_wr_addr <= fifo_write_q;
    fifo_rd_addr <= fifo_read_q;
  end

  // Count FIFO words
  logic [8:0] fifo_level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_level_q <= '0;
    end else if (state_q == PASS) begin
      fifo_level_q <= '0;
    end else begin
      fifo_level_q <= fifo_level_q + 9'(q_valid_q) - 9'(wseq_valid_q);
    end
  end

  // Describe the check-store slots
  assign read_valid = seq_valid_q;
  assign read_index = seq_index_q;
  assign read_position = seq_position_q;
  assign read_layer = seq_layer_q;
  assign read_iter0 = seq_iter0_q;
  assign read_ring = seq_ring_q;
  assign back_valid = r_valid_q;
  assign back_index = r_index_q;
  assign back_position = r_position_q;
  assign back_layer = r_layer_q;
  assign late_valid = w_valid_q;
  assign late_index = w_index_q;

  // Track pending write-backs
  logic [58:0] pending_q;
  logic [3:0]  since_last_read_q;
  logic        watching_q;
  logic        post_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q         <= '0;
      since_last_read_q <= '0;
      watching_q        <= 1'b0;
      post_first_q      <= 1'b0;
    end else begin
      if (state_q != DECODE) begin
        pending_q <= '0;
      end else begin
        for (int column = 0; column < 59; column++) begin
          if (issue_read && rom_read_column_q == 6'(column)) begin
            pending_q[column] <= 1'b1;
          end else if (phase == 3'd2 && w_valid_q && w_column_q == 6'(column)) begin
            pending_q[column] <= 1'b0;
          end
        end
      end

      // Time the first write-back
      post_first_q <= w_valid_q && w_first_q && (phase == 3'd3);
      if (seq_valid_q && seq_last_q && phase == 3'd6) begin
        since_last_read_q <= '0;
        watching_q <= 1'b1;
      end else if (watching_q && since_last_read_q != 4'hF) begin
        since_last_read_q <= since_last_read_q + 4'd1;
      end
      if (post_wr_en && post_first_q) begin
        watching_q <= 1'b0;
      end
    end
  end

  // Check the schedule's rules
  a_read_pending : assert property (@(posedge clk) disable iff (!rst_n)
    issue_read |-> !pending_q[rom_read_column_q]);

  a_write_overlap : assert property (@(posedge clk) disable iff (!rst_n)
    (phase == 3'd2 && start_pending_q) |-> (write_left_q == 6'd0));

  a_first_write_late : assert property (@(posedge clk) disable iff (!rst_n)
    (post_wr_en && post_first_q && watching_q) |-> (since_last_read_q <= 4'd9));

  a_same_word : assert property (@(posedge clk) disable iff (!rst_n)
    (post_rd_en && post_wr_en) |-> (post_rd_addr != post_wr_addr));

  a_fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
    fifo_level_q < 9'd256);

endmodule
