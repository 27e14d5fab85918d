// LDPC check-message store control
module ldpc_check_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic [2:0]   phase,

  // Layout of the current rate
  input  logic [3:0]   planes,
  input  logic [5:0]   layers,
  input  logic [8:0]   sign_start1,
  input  logic [8:0]   sign_start0,
  input  logic [8:0]   sign_offset0,
  input  logic [8:0]   sign_offset1,
  input  logic [8:0]   sign_offset2,

  // Circulant being read
  input  logic         read_valid,
  input  logic [8:0]   read_index,
  input  logic [4:0]   read_position,
  input  logic [5:0]   read_layer,
  input  logic         read_iter0,
  input  logic         read_ring,

  // Circulant being written back, at the R stage and at the write register
  input  logic         back_valid,
  input  logic [8:0]   back_index,
  input  logic [4:0]   back_position,
  input  logic [5:0]   back_layer,
  input  logic         late_valid,
  input  logic [8:0]   late_index,

  // Lanes
  output logic [15:0]  next_old_signs,
  output logic         stage_load,
  output logic         stage_ring,
  output logic [2:0]   stage_index,
  output logic [2:0]   stage_keep,
  output logic [191:0] stage_data,
  input  logic [15:0]  new_signs,
  input  logic         new_signs_valid,
  input  logic [191:0] record_data,

  // Macro pins
  output logic [2:0]   mem_en,
  output logic [2:0]   mem_we,
  output logic [8:0]   mem_addr [3],
  output logic [63:0]  mem_wdata [3],
  input  logic [63:0]  mem_rdata [3]
);

  // Find the start of a layer's records
  // Plane b of a layer is in macro b mod 3, two words a plane, after the layers before it.
  function automatic logic [8:0] record_base(input logic [5:0] layer, input int macro,
                                             input logic [3:0] plane_count);
    logic [8:0] base;
    base = {layer, 3'b000};
    if (5'(plane_count) + 5'd2 - 5'(macro) >= 5'd15) begin
      base = base + {2'b00, layer, 1'b0};
    end
    return base;
  endfunction

  function automatic logic plane_kept(input int macro, input logic [2:0] index,
                                      input logic [3:0] plane_count);
    return (5'(index) * 5'd3 + 5'(macro)) < 5'(plane_count);
  endfunction

  // Place the sign words
  logic [1:0] read_macro;
  logic [8:0] read_sign_addr;
  logic [1:0] back_macro;
  logic [8:0] back_sign_addr;
  logic [1:0] late_macro;
  logic [8:0] late_sign_addr;

  function automatic logic [1:0] sign_macro(input logic [8:0] index, input logic [8:0] start1,
                                            input logic [8:0] start0);
    if (index < start1) begin
      return 2'd2;
    end else if (index < start0) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [8:0] sign_addr(input logic [8:0] index, input logic [1:0] macro,
                                           input logic [8:0] offset0, input logic [8:0] offset1,
                                           input logic [8:0] offset2);
    logic [8:0] offset;
    case (macro)
      2'd0: offset = offset0;
      2'd1: offset = offset1;
      default: offset = offset2;
    endcase
    return {index[7:0], 1'b0} + offset;
  endfunction

  // Register sign locations
  logic [1:0] macro_of_read;
  logic [1:0] macro_of_back;
  logic [1:0] macro_of_late;

  assign macro_of_read = sign_macro(read_index, sign_start1, sign_start0);
  assign macro_of_back = sign_macro(back_index, sign_start1, sign_start0);
  assign macro_of_late = sign_macro(late_index, sign_start1, sign_start0);

  logic read_sign_clk;
  logic back_sign_clk;
  logic late_sign_clk;

  scan_clock_gate u_read_sign_gate (
    .clk         (clk),
    .enable      (phase == 3'd7),
    .test_enable (scan_en),
    .gated_clk   (read_sign_clk)
  );

  scan_clock_gate u_back_sign_gate (
    .clk         (clk),
    .enable      (phase == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (back_sign_clk)
  );

  scan_clock_gate u_late_sign_gate (
    .clk         (clk),
    .enable      (phase == 3'd3),
    .test_enable (scan_en),
    .gated_clk   (late_sign_clk)
  );

  always_ff @(posedge read_sign_clk) begin
    read_macro <= macro_of_read;
    read_sign_addr <= sign_addr(read_index, macro_of_read, sign_offset0, sign_offset1, sign_offset2);
  end

  always_ff @(posedge back_sign_clk) begin
    back_macro <= macro_of_back;
    back_sign_addr <= sign_addr(back_index, macro_of_back, sign_offset0, sign_offset1, sign_offset2);
  end

  always_ff @(posedge late_sign_clk) begin
    late_macro <= macro_of_late;
    late_sign_addr <= sign_addr(late_index, macro_of_late, sign_offset0, sign_offset1, sign_offset2);
  end

  // Find record transfers
  logic [5:0] next_layer;
  logic       record_slot;
  logic [2:0] record_index;
  logic       write_slot;

  assign next_layer = (read_layer + 6'd1 == layers) ? 6'd0 : read_layer + 6'd1;

  // Register the record bases
  // A record transfer never comes in a layer's first slot, so the bases from the cycle
  // before serve it. The read bases are used only at phases 7 and 3 and the back bases
  // only at phases 1 and 5, so each loads in the phase before.
  logic [8:0] read_base_q [3];
  logic [8:0] back_base_q [3];
  logic       read_base_clk;
  logic       back_base_clk;

  scan_clock_gate u_read_base_gate (
    .clk         (clk),
    .enable      ((phase == 3'd6) || (phase == 3'd2)),
    .test_enable (scan_en),
    .gated_clk   (read_base_clk)
  );

  scan_clock_gate u_back_base_gate (
    .clk         (clk),
    .enable      ((phase == 3'd0) || (phase == 3'd4)),
    .test_enable (scan_en),
    .gated_clk   (back_base_clk)
  );

  always_ff @(posedge read_base_clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      read_base_q[macro] <= record_base(next_layer, macro, planes);
    end
  end

  always_ff @(posedge back_base_clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      back_base_q[macro] <= record_base(back_layer, macro, planes);
    end
  end
  assign record_slot = read_valid && read_position >= 5'd1 && read_position <= 5'd5;
  assign record_index = 3'(read_position - 5'd1);
  assign write_slot = back_valid && back_position < 5'd5;

  // Collect new signs
  logic [15:0] sign_units [8];

  always_ff @(posedge clk) begin
    if (new_signs_valid) begin
      sign_units[phase - 3'd1] <= new_signs;
    end
  end

  // Drive the macro pins
  // Each phase has one kind of access, so the macros never need arbitration. The registers
  // are loaded a phase ahead: record reads at 0 and 4, sign reads at 1 and 5, record
  // writes at 2 and 6, sign writes at 3 and 7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= '0;
      mem_we <= '0;
    end else begin
      for (int macro = 0; macro < 3; macro++) begin
        mem_en[macro] <= 1'b0;
        mem_we[macro] <= 1'b0;
        case (phase)
          3'd7, 3'd3: begin
            if (record_slot && plane_kept(macro, record_index, planes)) begin
              mem_en[macro] <= 1'b1;
            end
          end
          3'd0, 3'd4: begin
            if (read_valid && !read_iter0 && read_macro == 2'(macro)) begin
              mem_en[macro] <= 1'b1;
            end
          end
          3'd1, 3'd5: begin
            if (write_slot && plane_kept(macro, 3'(back_position), planes)) begin
              mem_en[macro] <= 1'b1;
              mem_we[macro] <= 1'b1;
            end
          end
          3'd6: begin
            if (back_valid && back_macro == 2'(macro)) begin
              mem_en[macro] <= 1'b1;
              mem_we[macro] <= 1'b1;
            end
          end
          default: begin
            if (late_valid && late_macro == 2'(macro)) begin
              mem_en[macro] <= 1'b1;
              mem_we[macro] <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Decode the phase a cycle ahead for the wide registers
  logic take_records_q;
  logic take_low_signs_q;
  logic take_high_signs_q;

  always_ff @(posedge clk) begin
    take_records_q <= (phase == 3'd0 || phase == 3'd4);
    take_low_signs_q <= (phase == 3'd5);
    take_high_signs_q <= (phase == 3'd1);
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (take_records_q) begin
        mem_wdata[macro] <= record_data[macro*64 +: 64];
      end else if (take_low_signs_q) begin
        mem_wdata[macro] <= {sign_units[3], sign_units[2], sign_units[1], sign_units[0]};
      end else if (take_high_signs_q) begin
        mem_wdata[macro] <= {sign_units[7], sign_units[6], sign_units[5], sign_units[4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      case (phase)
        3'd7, 3'd3: begin
          mem_addr[macro] <= read_base_q[macro] + {5'd0, record_index, phase == 3'd3};
        end
        3'd0, 3'd4: begin
          mem_addr[macro] <= read_sign_addr + {8'd0, phase == 3'd4};
        end
        3'd1, 3'd5: begin
          mem_addr[macro] <= back_base_q[macro] + {5'd0, 3'(back_position), phase == 3'd5};
        end
        3'd6: begin
          mem_addr[macro] <= back_sign_addr;
        end
        default: begin
          mem_addr[macro] <= late_sign_addr + 9'd1;
        end
      endcase
    end
  end

  // Shift out old signs
  logic [1:0]  sign_read_macro_q [2];
  logic [15:0] old_units [4];

  logic [63:0] sign_word;

  always_comb begin
    case (sign_read_macro_q[1])
      2'd0: sign_word = mem_rdata[0];
      2'd1: sign_word = mem_rdata[1];
      default: sign_word = mem_rdata[2];
    endcase
  end

  always_ff @(posedge clk) begin
    sign_read_macro_q[0] <= read_macro;
    sign_read_macro_q[1] <= sign_read_macro_q[0];
    for (int unit = 0; unit < 4; unit++) begin
      if (phase == 3'd3 || phase == 3'd7) begin
        old_units[unit] <= sign_word[unit*16 +: 16];
      end else if (unit < 3) begin
        old_units[unit] <= old_units[unit + 1];
      end
    end
  end

  assign next_old_signs = (phase == 3'd3 || phase == 3'd7) ? sign_word[15:0] : old_units[1];

  // Load the idle old ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_load <= 1'b0;
    end else begin
      stage_load <= record_slot && (phase == 3'd1 || phase == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    stage_ring <= !read_ring;
    stage_index <= record_index;
    for (int macro = 0; macro < 3; macro++) begin
      stage_keep[macro] <= plane_kept(macro, record_index, planes);
    end
  end

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      stage_data[macro*64 +: 64] = mem_rdata[macro];
    end
  end

endmodule
