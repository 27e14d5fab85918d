// LDPC check-node lane
module ldpc_lane #(
  parameter int POST_WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // Ring phase, the entry that holds stage 0 of the old rings
  input  logic [2:0]            ring_phase,

  // Rotator output, registered at the lane
  input  logic [POST_WIDTH-1:0] rotated,

  // Q stage, with the old message formed a cycle ahead
  input  logic                  next_iter0,
  input  logic [4:0]            next_position,
  input  logic                  next_ring,
  input  logic                  next_sign_old,
  output logic [POST_WIDTH-1:0] q_value,

  // Minimum stage
  input  logic                  m_valid,
  input  logic                  m_last,
  input  logic                  m_clear,
  input  logic [4:0]            m_position,

  // Old records of the next layer, loaded into the ring not in use
  input  logic                  stage_load,
  input  logic                  stage_ring,
  input  logic [2:0]            stage_index,
  input  logic [2:0]            stage_keep,
  input  logic [11:0]           stage_bits,

  // Write-back stages
  input  logic [POST_WIDTH-1:0] fifo_q,
  input  logic [4:0]            r_position,
  output logic                  r_sign,
  output logic [POST_WIDTH-1:0] p_new,

  // Records of the written layer, 4 groups x 3 macros
  input  logic [2:0]            record_index,
  output logic [11:0]           record_bits
);

  localparam int W = POST_WIDTH;
  localparam logic signed [W:0] LIMIT = (W + 1)'((1 << (W - 1)) - 1);

  // Old records hold idx, n2 and n1, from the top bit down
  // Running and new records hold parity, idx, min2 or n2, min1 or n1
  typedef logic [14:0] old_t;
  typedef logic [15:0] row_t;

  function automatic logic [W-1:0] saturate(input logic signed [W:0] value);
    if (value > LIMIT) begin
      return LIMIT[W-1:0];
    end else if (value < -LIMIT) begin
      return W'(-LIMIT);
    end
    return value[W-1:0];
  endfunction

  function automatic logic [4:0] normalize(input logic [4:0] value);
    return value - (value >> 2);
  endfunction

  // Register the posterior
  logic [W-1:0] p_q;

  always_ff @(posedge clk) begin
    p_q <= rotated;
  end

  // Decode the entry of stage 1 a cycle ahead
  // The old ring reads take their select from this register rather than from the shared
  // count, to keep the count's fan-out and decode out of the old message path.
  logic [7:0] read_select_q;

  always_ff @(posedge clk) begin
    read_select_q <= 8'd1 << (ring_phase + 3'd2);
  end

  // Store the two old rings, used by alternate layers
  // Stage s of a ring sits in entry (s + ring_phase) mod 8, so an entry is written only
  // when it takes a new value. A record read lands two cycles later, when groups 0 to 3 (or
  // 4 to 7) pass stages 1 to 4, which the check store keeps to ring phase 2 (or 6), as
  // a_load_on_half in ldpc checks. The load then fills entries 4 to 7 (or 0 to 3), one
  // plane group of each, so a gate serves each half ring and plane group.
  old_t old_ring [2][8];

  for (genvar ring = 0; ring < 2; ring++) begin : g_old_ring
    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar group = 0; group < 5; group++) begin : g_group
        logic       load;
        logic       load_clk;
        logic [2:0] planes [4];

        assign load = stage_load && stage_ring == 1'(ring) && stage_index == 3'(group)
                      && ring_phase[2] != 1'(half);

        scan_clock_gate u_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (load_clk)
        );

        always_ff @(posedge load_clk) begin
          for (int unit = 0; unit < 4; unit++) begin
            for (int macro = 0; macro < 3; macro++) begin
              planes[unit][macro] <= stage_keep[macro] && stage_bits[macro * 4 + unit];
            end
          end
        end

        for (genvar unit = 0; unit < 4; unit++) begin : g_unit
          assign old_ring[ring][half * 4 + unit][group * 3 +: 3] = planes[unit];
        end
      end
    end
  end

  // Form the next old message
  old_t                  old_heads [2];
  old_t                  old_next;
  logic [4:0]            old_magnitude;
  logic signed [5:0]     old_message;
  logic signed [5:0]     old_message_q;

  always_comb begin
    old_heads = '{default: '0};
    for (int ring = 0; ring < 2; ring++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (read_select_q[entry]) begin
          old_heads[ring] = old_heads[ring] | old_ring[ring][entry];
        end
      end
    end
    old_next = next_ring ? old_heads[1] : old_heads[0];
    old_magnitude = (old_next[14:10] == next_position) ? old_next[9:5] : old_next[4:0];
    if (next_iter0) begin
      old_message = '0;
    end else if (next_sign_old) begin
      old_message = -6'(signed'({1'b0, old_magnitude}));
    end else begin
      old_message = 6'(signed'({1'b0, old_magnitude}));
    end
  end

  always_ff @(posedge clk) begin
    old_message_q <= old_message;
  end

  // Subtract the old message
  logic signed [W:0] difference;

  assign difference = (W + 1)'(signed'(p_q)) - (W + 1)'(old_message_q);

  always_ff @(posedge clk) begin
    q_value <= saturate(difference);
  end

  // Take magnitude and sign
  logic         q_negative;
  logic [W-1:0] q_absolute;
  logic [4:0]   q_magnitude;

  always_comb begin
    q_negative = q_value[W-1];
    q_absolute = q_negative ? W'(-signed'(q_value)) : q_value;
    q_magnitude = (q_absolute > W'(31)) ? 5'd31 : q_absolute[4:0];
  end

  // Update the running minima
  // A row restarts from min1 = min2 = 31 once its layer's last circulant has passed, and
  // the whole ring restarts while no block is decoded.
  row_t min_ring [8];
  row_t running;
  row_t updated;
  row_t finished;

  logic below_first;
  logic below_second;

  localparam row_t START = {1'b0, 5'd0, 5'd31, 5'd31};

  always_comb begin
    running = min_ring[0];
    below_first = q_magnitude < running[4:0];
    below_second = q_magnitude < running[9:5];
    updated = running;
    updated[15] = running[15] ^ q_negative;
    finished = {updated[15:10], normalize(running[9:5]), normalize(running[4:0])};
    if (below_first) begin
      updated[14:10] = m_position;
      updated[9:5] = running[4:0];
      updated[4:0] = q_magnitude;
      finished[14:10] = m_position;
      finished[9:5] = normalize(running[4:0]);
      finished[4:0] = normalize(q_magnitude);
    end else if (below_second) begin
      updated[9:5] = q_magnitude;
      finished[9:5] = normalize(q_magnitude);
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 7; stage++) begin
      min_ring[stage] <= min_ring[stage + 1];
    end
    if (m_clear || (m_valid && m_last)) begin
      min_ring[7] <= START;
    end else if (m_valid) begin
      min_ring[7] <= updated;
    end else begin
      min_ring[7] <= min_ring[0];
    end
  end

  // Load the new ring
  // The minimum stage of group k runs when the group sits three stages before the head.
  row_t new_ring [8];

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 8; stage++) begin
      if (stage == 2 && m_valid && m_last) begin
        new_ring[stage] <= finished;
      end else begin
        new_ring[stage] <= new_ring[(stage + 1) % 8];
      end
    end
  end

  // Form the new message
  logic [4:0]   r_magnitude;
  logic [4:0]   r_magnitude_q;
  logic [W-1:0] q_delayed;

  assign r_magnitude = (new_ring[0][14:10] == r_position) ? new_ring[0][9:5] : new_ring[0][4:0];

  always_ff @(posedge clk) begin
    r_sign <= fifo_q[W-1] ^ new_ring[0][15];
    r_magnitude_q <= r_magnitude;
    q_delayed <= fifo_q;
  end

  // Add it to Q
  logic signed [W:0] sum;

  always_comb begin
    if (r_sign) begin
      sum = (W + 1)'(signed'(q_delayed)) - (W + 1)'(r_magnitude_q);
    end else begin
      sum = (W + 1)'(signed'(q_delayed)) + (W + 1)'(r_magnitude_q);
    end
  end

  always_ff @(posedge clk) begin
    p_new <= saturate(sum);
  end

  // Pick record planes
  // Groups 0 to 3 (or 4 to 7) are in stages 7, 0, 1 and 2 when a record word is formed.
  localparam int RECORD_STAGE [4] = '{7, 0, 1, 2};

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      for (int unit = 0; unit < 4; unit++) begin
        record_bits[macro * 4 + unit] = 1'b0;
        for (int index = 0; index < 5; index++) begin
          if (record_index == 3'(index)) begin
            record_bits[macro * 4 + unit] = new_ring[RECORD_STAGE[unit]][index * 3 + macro];
          end
        end
      end
    end
  end

endmodule
