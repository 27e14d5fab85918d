// Chepstow-FEC chip
module chepstow #(
  parameter int POST_WIDTH = 7
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        sym_clk,
  input  logic        sym_valid,
  input  logic        sym_frame,
  input  logic [5:0]  sym_i,
  input  logic [5:0]  sym_q,
  input  logic [1:0]  sym_csi,

  output logic [19:0] sram_addr,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  inout  wire  [15:0] sram_dq,

  output logic        ts_clk,
  output logic [7:0]  ts_data,
  output logic        ts_valid,
  output logic        ts_sync,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode
);

  logic        core_clk_in;
  logic        rst_n_in;
  logic        sym_clk_in;
  logic        sym_valid_in;
  logic        sym_frame_in;
  logic [5:0]  sym_i_in;
  logic [5:0]  sym_q_in;
  logic [1:0]  sym_csi_in;
  logic [19:0] sram_addr_out;
  logic        sram_clk_out;
  logic        sram_ce_n_out;
  logic        sram_we_n_out;
  logic        sram_oe_n_out;
  logic [15:0] sram_dq_out;
  logic        sram_dq_oe;
  logic [15:0] sram_dq_in;
  logic        ts_clk_out;
  logic [7:0]  ts_data_out;
  logic        ts_valid_out;
  logic        ts_sync_out;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        test_mode_in;
  logic        scan_en;

  chepstow_core #(
    .POST_WIDTH (POST_WIDTH)
  ) u_core (
    .core_clk    (core_clk_in),
    .rst_n       (rst_n_in),
    .test_mode   (test_mode_in),
    .sym_clk     (sym_clk_in),
    .sym_valid   (sym_valid_in),
    .sym_frame   (sym_frame_in),
    .sym_i       (sym_i_in),
    .sym_q       (sym_q_in),
    .sym_csi     (sym_csi_in),
    .sram_clk    (sram_clk_out),
    .sram_addr   (sram_addr_out),
    .sram_ce_n   (sram_ce_n_out),
    .sram_we_n   (sram_we_n_out),
    .sram_oe_n   (sram_oe_n_out),
    .sram_dq_out (sram_dq_out),
    .sram_dq_oe  (sram_dq_oe),
    .sram_dq_in  (sram_dq_in),
    .ts_clk      (ts_clk_out),
    .ts_data     (ts_data_out),
    .ts_valid    (ts_valid_out),
    .ts_sync     (ts_sync_out),
    .spi_sclk    (spi_sclk_in),
    .spi_cs_n    (spi_cs_n_in),
    .spi_mosi    (spi_mosi_in),
    .spi_miso    (spi_miso_out),
    .scan_en     (scan_en),
    .scan_in     ({sym_q_in[1:0], sym_i_in}),
    .scan_out    ()
  );

  // West side

  sg13g2_IOPadIn u_pad_core_clk (
    .pad    (core_clk),
    .p2c    (core_clk_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad    (rst_n),
    .p2c    (rst_n_in)
  );

  sg13g2_IOPadIn u_pad_sym_clk (
    .pad    (sym_clk),
    .p2c    (sym_clk_in)
  );

  sg13g2_IOPadIn u_pad_sym_valid (
    .pad    (sym_valid),
    .p2c    (sym_valid_in)
  );

  sg13g2_IOPadIn u_pad_sym_frame (
    .pad    (sym_frame),
    .p2c    (sym_frame_in)
  );

  sg13g2_IOPadIn u_pad_sym_i_0 (
    .pad    (sym_i[0]),
    .p2c    (sym_i_in[0])
  );

  sg13g2_IOPadIn u_pad_sym_i_1 (
    .pad    (sym_i[1]),
    .p2c    (sym_i_in[1])
  );

  sg13g2_IOPadIn u_pad_sym_i_2 (
    .pad    (sym_i[2]),
    .p2c    (sym_i_in[2])
  );

  sg13g2_IOPadIn u_pad_sym_i_3 (
    .pad    (sym_i[3]),
    .p2c    (sym_i_in[3])
  );

  sg13g2_IOPadIn u_pad_sym_i_4 (
    .pad    (sym_i[4]),
    .p2c    (sym_i_in[4])
  );

  sg13g2_IOPadIn u_pad_sym_i_5 (
    .pad    (sym_i[5]),
    .p2c    (sym_i_in[5])
  );

  sg13g2_IOPadIn u_pad_sym_q_0 (
    .pad    (sym_q[0]),
    .p2c    (sym_q_in[0])
  );

  sg13g2_IOPadIn u_pad_sym_q_1 (
    .pad    (sym_q[1]),
    .p2c    (sym_q_in[1])
  );

  sg13g2_IOPadIn u_pad_sym_q_2 (
    .pad    (sym_q[2]),
    .p2c    (sym_q_in[2])
  );

  sg13g2_IOPadIn u_pad_sym_q_3 (
    .pad    (sym_q[3]),
    .p2c    (sym_q_in[3])
  );

  sg13g2_IOPadIn u_pad_sym_q_4 (
    .pad    (sym_q[4]),
    .p2c    (sym_q_in[4])
  );

  sg13g2_IOPadIn u_pad_sym_q_5 (
    .pad    (sym_q[5]),
    .p2c    (sym_q_in[5])
  );

  sg13g2_IOPadIn u_pad_sym_csi_0 (
    .pad    (sym_csi[0]),
    .p2c    (sym_csi_in[0])
  );

  sg13g2_IOPadIn u_pad_sym_csi_1 (
    .pad    (sym_csi[1]),
    .p2c    (sym_csi_in[1])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west ();

  // North side

  sg13g2_IOPadOut16mA u_pad_sram_addr_0 (
    .pad    (sram_addr[0]),
    .c2p    (sram_addr_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_1 (
    .pad    (sram_addr[1]),
    .c2p    (sram_addr_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_2 (
    .pad    (sram_addr[2]),
    .c2p    (sram_addr_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_3 (
    .pad    (sram_addr[3]),
    .c2p    (sram_addr_out[3])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_4 (
    .pad    (sram_addr[4]),
    .c2p    (sram_addr_out[4])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_5 (
    .pad    (sram_addr[5]),
    .c2p    (sram_addr_out[5])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_6 (
    .pad    (sram_addr[6]),
    .c2p    (sram_addr_out[6])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_7 (
    .pad    (sram_addr[7]),
    .c2p    (sram_addr_out[7])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_8 (
    .pad    (sram_addr[8]),
    .c2p    (sram_addr_out[8])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_9 (
    .pad    (sram_addr[9]),
    .c2p    (sram_addr_out[9])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_10 (
    .pad    (sram_addr[10]),
    .c2p    (sram_addr_out[10])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_11 (
    .pad    (sram_addr[11]),
    .c2p    (sram_addr_out[11])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_12 (
    .pad    (sram_addr[12]),
    .c2p    (sram_addr_out[12])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_13 (
    .pad    (sram_addr[13]),
    .c2p    (sram_addr_out[13])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_14 (
    .pad    (sram_addr[14]),
    .c2p    (sram_addr_out[14])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_15 (
    .pad    (sram_addr[15]),
    .c2p    (sram_addr_out[15])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_16 (
    .pad    (sram_addr[16]),
    .c2p    (sram_addr_out[16])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_17 (
    .pad    (sram_addr[17]),
    .c2p    (sram_addr_out[17])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_18 (
    .pad    (sram_addr[18]),
    .c2p    (sram_addr_out[18])
  );

  sg13g2_IOPadOut16mA u_pad_sram_addr_19 (
    .pad    (sram_addr[19]),
    .c2p    (sram_addr_out[19])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  // East side

  sg13g2_IOPadOut16mA u_pad_sram_clk (
    .pad    (sram_clk),
    .c2p    (sram_clk_out)
  );

  sg13g2_IOPadOut16mA u_pad_sram_ce_n (
    .pad    (sram_ce_n),
    .c2p    (sram_ce_n_out)
  );

  sg13g2_IOPadOut16mA u_pad_sram_we_n (
    .pad    (sram_we_n),
    .c2p    (sram_we_n_out)
  );

  sg13g2_IOPadOut16mA u_pad_sram_oe_n (
    .pad    (sram_oe_n),
    .c2p    (sram_oe_n_out)
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_0 (
    .pad    (sram_dq[0]),
    .c2p    (sram_dq_out[0]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[0])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_1 (
    .pad    (sram_dq[1]),
    .c2p    (sram_dq_out[1]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[1])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_2 (
    .pad    (sram_dq[2]),
    .c2p    (sram_dq_out[2]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[2])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_3 (
    .pad    (sram_dq[3]),
    .c2p    (sram_dq_out[3]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[3])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_4 (
    .pad    (sram_dq[4]),
    .c2p    (sram_dq_out[4]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[4])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_5 (
    .pad    (sram_dq[5]),
    .c2p    (sram_dq_out[5]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[5])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_6 (
    .pad    (sram_dq[6]),
    .c2p    (sram_dq_out[6]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[6])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_7 (
    .pad    (sram_dq[7]),
    .c2p    (sram_dq_out[7]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[7])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_8 (
    .pad    (sram_dq[8]),
    .c2p    (sram_dq_out[8]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[8])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_9 (
    .pad    (sram_dq[9]),
    .c2p    (sram_dq_out[9]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[9])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_10 (
    .pad    (sram_dq[10]),
    .c2p    (sram_dq_out[10]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[10])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_11 (
    .pad    (sram_dq[11]),
    .c2p    (sram_dq_out[11]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[11])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_12 (
    .pad    (sram_dq[12]),
    .c2p    (sram_dq_out[12]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[12])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_13 (
    .pad    (sram_dq[13]),
    .c2p    (sram_dq_out[13]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[13])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_14 (
    .pad    (sram_dq[14]),
    .c2p    (sram_dq_out[14]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[14])
  );

  sg13g2_IOPadInOut16mA u_pad_sram_dq_15 (
    .pad    (sram_dq[15]),
    .c2p    (sram_dq_out[15]),
    .c2p_en (sram_dq_oe),
    .p2c    (sram_dq_in[15])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  // South side

  sg13g2_IOPadOut16mA u_pad_ts_clk (
    .pad    (ts_clk),
    .c2p    (ts_clk_out)
  );

  sg13g2_IOPadOut16mA u_pad_ts_data_0 (
    .pad    (ts_data[0]),
    .c2p    (ts_data_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_ts_data_1 (
    .pad    (ts_data[1]),
    .c2p    (ts_data_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_ts_data_2 (
    .pad    (ts_data[2]),
    .c2p    (ts_data_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_ts_data_3 (
    .pad    (ts_data[3]),
    .c2p    (ts_data_out[3])
  );

  sg13g2_IOPadOut16mA u_pad_ts_data_4 (
    .pad    (ts_data[4]),
    .c2p    (ts_data_out[4])
  );

  sg13g2_IOPadOut16mA u_pad_ts_data_5 (
    .pad    (ts_data[5]),
    .c2p    (ts_data_out[5])
  );

  sg13g2_IOPadOut16mA u_pad_ts_data_6 (
    .pad    (ts_data[6]),
    .c2p    (ts_data_out[6])
  );

  sg13g2_IOPadOut16mA u_pad_ts_data_7 (
    .pad    (ts_data[7]),
    .c2p    (ts_data_out[7])
  );

  sg13g2_IOPadOut16mA u_pad_ts_valid (
    .pad    (ts_valid),
    .c2p    (ts_valid_out)
  );

  sg13g2_IOPadOut16mA u_pad_ts_sync (
    .pad    (ts_sync),
    .c2p    (ts_sync_out)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad    (spi_sclk),
    .p2c    (spi_sclk_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad    (spi_cs_n),
    .p2c    (spi_cs_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad    (spi_mosi),
    .p2c    (spi_mosi_in)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_out)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad    (test_mode),
    .p2c    (test_mode_in)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

endmodule
