// Padma-RRC chip: pad ring around the core
module padma_rrc #(
  parameter int LINKS = 48
) (
  input  logic        obj_clk,
  input  logic        obj_valid,
  input  logic [15:0] obj_data,
  output logic        req_clk_out,
  output logic        req_valid,
  output logic        req_throttle,
  output logic [15:0] req_data,
  input  logic        sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        req_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic        obj_clk_p2c;
  logic        obj_valid_p2c;
  logic [15:0] obj_data_p2c;
  logic        req_clk_out_c2p;
  logic        req_valid_c2p;
  logic        req_throttle_c2p;
  logic [15:0] req_data_c2p;
  logic        sclk_p2c;
  logic        spi_cs_n_p2c;
  logic        spi_mosi_p2c;
  logic        spi_miso_c2p;
  logic        core_clk_p2c;
  logic        req_clk_p2c;
  logic        scan_clk_p2c;
  logic        rst_n_p2c;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic [5:0]  scan_in_p2c;
  logic [5:0]  scan_out_c2p;

  // West edge: object bus
  sg13g2_IOPadIn u_pad_obj_clk (
    .pad (obj_clk),
    .p2c (obj_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_obj_valid (
    .pad (obj_valid),
    .p2c (obj_valid_p2c)
  );

  sg13g2_IOPadIn u_pad_obj_data_0 (
    .pad (obj_data[0]),
    .p2c (obj_data_p2c[0])
  );

  sg13g2_IOPadIn u_pad_obj_data_1 (
    .pad (obj_data[1]),
    .p2c (obj_data_p2c[1])
  );

  sg13g2_IOPadIn u_pad_obj_data_2 (
    .pad (obj_data[2]),
    .p2c (obj_data_p2c[2])
  );

  sg13g2_IOPadIn u_pad_obj_data_3 (
    .pad (obj_data[3]),
    .p2c (obj_data_p2c[3])
  );

  sg13g2_IOPadIn u_pad_obj_data_4 (
    .pad (obj_data[4]),
    .p2c (obj_data_p2c[4])
  );

  sg13g2_IOPadIn u_pad_obj_data_5 (
    .pad (obj_data[5]),
    .p2c (obj_data_p2c[5])
  );

  sg13g2_IOPadIn u_pad_obj_data_6 (
    .pad (obj_data[6]),
    .p2c (obj_data_p2c[6])
  );

  sg13g2_IOPadIn u_pad_obj_data_7 (
    .pad (obj_data[7]),
    .p2c (obj_data_p2c[7])
  );

  sg13g2_IOPadIn u_pad_obj_data_8 (
    .pad (obj_data[8]),
    .p2c (obj_data_p2c[8])
  );

  sg13g2_IOPadIn u_pad_obj_data_9 (
    .pad (obj_data[9]),
    .p2c (obj_data_p2c[9])
  );

  sg13g2_IOPadIn u_pad_obj_data_10 (
    .pad (obj_data[10]),
    .p2c (obj_data_p2c[10])
  );

  sg13g2_IOPadIn u_pad_obj_data_11 (
    .pad (obj_data[11]),
    .p2c (obj_data_p2c[11])
  );

  sg13g2_IOPadIn u_pad_obj_data_12 (
    .pad (obj_data[12]),
    .p2c (obj_data_p2c[12])
  );

  sg13g2_IOPadIn u_pad_obj_data_13 (
    .pad (obj_data[13]),
    .p2c (obj_data_p2c[13])
  );

  sg13g2_IOPadIn u_pad_obj_data_14 (
    .pad (obj_data[14]),
    .p2c (obj_data_p2c[14])
  );

  sg13g2_IOPadIn u_pad_obj_data_15 (
    .pad (obj_data[15]),
    .p2c (obj_data_p2c[15])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss0 ();

  // East edge: request bus
  sg13g2_IOPadOut16mA u_pad_req_clk_out (
    .pad (req_clk_out),
    .c2p (req_clk_out_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_req_valid (
    .pad (req_valid),
    .c2p (req_valid_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_req_throttle (
    .pad (req_throttle),
    .c2p (req_throttle_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_req_data_0 (
    .pad (req_data[0]),
    .c2p (req_data_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_1 (
    .pad (req_data[1]),
    .c2p (req_data_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_2 (
    .pad (req_data[2]),
    .c2p (req_data_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_3 (
    .pad (req_data[3]),
    .c2p (req_data_c2p[3])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_4 (
    .pad (req_data[4]),
    .c2p (req_data_c2p[4])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_5 (
    .pad (req_data[5]),
    .c2p (req_data_c2p[5])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_6 (
    .pad (req_data[6]),
    .c2p (req_data_c2p[6])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_7 (
    .pad (req_data[7]),
    .c2p (req_data_c2p[7])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_8 (
    .pad (req_data[8]),
    .c2p (req_data_c2p[8])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_9 (
    .pad (req_data[9]),
    .c2p (req_data_c2p[9])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_10 (
    .pad (req_data[10]),
    .c2p (req_data_c2p[10])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_11 (
    .pad (req_data[11]),
    .c2p (req_data_c2p[11])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_12 (
    .pad (req_data[12]),
    .c2p (req_data_c2p[12])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_13 (
    .pad (req_data[13]),
    .c2p (req_data_c2p[13])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_14 (
    .pad (req_data[14]),
    .c2p (req_data_c2p[14])
  );

  sg13g2_IOPadOut16mA u_pad_req_data_15 (
    .pad (req_data[15]),
    .c2p (req_data_c2p[15])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss0 ();

  // South edge: SPI
  sg13g2_IOPadIn u_pad_sclk (
    .pad (sclk),
    .p2c (sclk_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_p2c)
  );

  sg13g2_IOPadOut4mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_c2p)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss0 ();

  // North edge: clocks, reset and test
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_req_clk (
    .pad (req_clk),
    .p2c (req_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_scan_clk (
    .pad (scan_clk),
    .p2c (scan_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_p2c)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_p2c)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_p2c[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_p2c[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_p2c[2])
  );

  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_in_p2c[3])
  );

  sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (scan_in_p2c[4])
  );

  sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (scan_in_p2c[5])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_c2p[0])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_c2p[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_c2p[2])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (scan_out_c2p[3])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_4 (
    .pad (scan_out[4]),
    .c2p (scan_out_c2p[4])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_5 (
    .pad (scan_out[5]),
    .c2p (scan_out_c2p[5])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();

  // Core
  rrc_core #(
    .LINKS (LINKS)
  ) u_core (
    .obj_clk      (obj_clk_p2c),
    .obj_valid    (obj_valid_p2c),
    .obj_data     (obj_data_p2c),
    .req_clk_out  (req_clk_out_c2p),
    .req_valid    (req_valid_c2p),
    .req_throttle (req_throttle_c2p),
    .req_data     (req_data_c2p),
    .sclk         (sclk_p2c),
    .spi_cs_n     (spi_cs_n_p2c),
    .spi_mosi     (spi_mosi_p2c),
    .spi_miso     (spi_miso_c2p),
    .core_clk     (core_clk_p2c),
    .req_clk      (req_clk_p2c),
    .scan_clk     (scan_clk_p2c),
    .rst_n        (rst_n_p2c),
    .test_mode    (test_mode_p2c),
    .scan_en      (scan_en_p2c),
    .scan_in      (scan_in_p2c),
    .scan_out     (scan_out_c2p)
  );

endmodule
