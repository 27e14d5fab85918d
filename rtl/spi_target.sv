// SPI target shift logic
module spi_target (
  input  logic       spi_clk,
  input  logic       rst_n,
  input  logic       clear_n,
  input  logic       mosi,
  output logic       miso,

  // Requests to the register file
  output logic       write_toggle,
  output logic [6:0] write_address,
  output logic [7:0] write_data,
  output logic       read_toggle,
  output logic [6:0] read_address,
  input  logic [7:0] read_data
);

  logic [2:0] bit_count_q;
  logic [6:0] shift_q;
  logic       command_done_q;
  logic       is_read_q;
  logic [6:0] address_q;
  logic [7:0] miso_shift_q;
  logic [7:0] byte_in;
  logic       byte_done;

  assign byte_in = {shift_q, mosi};
  assign byte_done = (bit_count_q == 3'd7);

  // Shift logic, cleared between transfers
  always_ff @(posedge spi_clk or negedge clear_n) begin
    if (!clear_n) begin
      bit_count_q    <= 3'd0;
      shift_q        <= 7'd0;
      command_done_q <= 1'b0;
      is_read_q      <= 1'b0;
      address_q      <= 7'd0;
      miso_shift_q   <= 8'd0;
    end else begin
      bit_count_q <= bit_count_q + 3'd1;
      shift_q     <= byte_in[6:0];
      miso_shift_q <= {miso_shift_q[6:0], 1'b0};

      // Take the command byte
      if (byte_done && !command_done_q) begin
        command_done_q <= 1'b1;
        is_read_q      <= byte_in[7];
        address_q      <= byte_in[6:0];
      end

      // Step the address after each data byte
      // On a read the register word is loaded at the last edge of the byte
      // before it, so that its first bit leaves one edge ahead.
      if (byte_done && command_done_q) begin
        address_q <= address_q + 7'd1;
        if (is_read_q) begin
          miso_shift_q <= read_data;
        end
      end
    end
  end

  assign miso = miso_shift_q[7];

  // Requests, held until the next one
  // These keep their values across transfers, because a toggle that
  // returned to 0 with spi_cs_n would look like a new request.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle  <= 1'b0;
      write_address <= 7'd0;
      write_data    <= 8'd0;
      read_toggle   <= 1'b0;
      read_address  <= 7'd0;
    end else if (byte_done) begin
      if (!command_done_q) begin
        if (byte_in[7]) begin
          read_toggle  <= !read_toggle;
          read_address <= byte_in[6:0];
        end
      end else if (is_read_q) begin
        read_toggle  <= !read_toggle;
        read_address <= address_q + 7'd1;
      end else begin
        write_toggle  <= !write_toggle;
        write_address <= address_q;
        write_data    <= byte_in;
      end
    end
  end

endmodule
