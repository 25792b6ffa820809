// WIGEON-MCC chip top with the pad ring around the core.
module wigeon #(
  parameter int NUM_BANKS = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        adc_sclk,
  output wire        adc_cs_n,
  input  wire  [4:0] adc_sdo,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,
  input  wire        scan_en,
  input  wire        pwm_sync,
  output wire        irq,
  output wire        fault_n,
  output wire        drv_en,
  input  wire        enc0_a,
  input  wire        enc0_b,
  input  wire        enc1_a,
  input  wire        enc1_b,
  input  wire        enc2_a,
  input  wire        enc2_b,
  input  wire        enc3_a,
  input  wire        enc3_b,
  input  wire        trip0_n,
  input  wire        trip1_n,
  input  wire        trip2_n,
  input  wire        trip3_n,
  output wire        pwm0_uh,
  output wire        pwm0_ul,
  output wire        pwm0_vh,
  output wire        pwm0_vl,
  output wire        pwm0_wh,
  output wire        pwm0_wl,
  output wire        pwm1_uh,
  output wire        pwm1_ul,
  output wire        pwm1_vh,
  output wire        pwm1_vl,
  output wire        pwm1_wh,
  output wire        pwm1_wl,
  output wire        pwm2_uh,
  output wire        pwm2_ul,
  output wire        pwm2_vh,
  output wire        pwm2_vl,
  output wire        pwm2_wh,
  output wire        pwm2_wl,
  output wire        pwm3_uh,
  output wire        pwm3_ul,
  output wire        pwm3_vh,
  output wire        pwm3_vl,
  output wire        pwm3_wh,
  output wire        pwm3_wl
);

  // CORE-SIDE NETS
  logic        core_clk;
  logic        core_rst_n;
  logic        core_spi_sck;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_spi_miso_en;
  logic        core_adc_sclk;
  logic        core_adc_cs_n;
  logic [4:0]  core_adc_sdo;
  logic        core_tck;
  logic        core_tms;
  logic        core_tdi;
  logic        core_trst_n;
  logic        core_tdo;
  logic        core_tdo_en;
  logic        core_scan_en;
  logic        core_pwm_sync;
  logic        core_irq;
  logic        core_fault_n;
  logic        core_drv_en;
  logic [3:0]  core_enc_a;
  logic [3:0]  core_enc_b;
  logic [3:0]  core_trip_n;
  logic [23:0] core_pwm;                   // axis n: bits 6n+0..5 = uh, ul, vh, vl, wh, wl

  // WEST SIDE
  sg13g2_IOPadIn         u_pad_scan_en      (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn         u_pad_trst_n       (.pad(trst_n), .p2c(core_trst_n));
  sg13g2_IOPadTriOut16mA u_pad_tdo          (.pad(tdo), .c2p(core_tdo), .c2p_en(core_tdo_en));
  sg13g2_IOPadIn         u_pad_tdi          (.pad(tdi), .p2c(core_tdi));
  sg13g2_IOPadIn         u_pad_tms          (.pad(tms), .p2c(core_tms));
  sg13g2_IOPadIn         u_pad_tck          (.pad(tck), .p2c(core_tck));
  sg13g2_IOPadIn         u_pad_adc_sdo_4    (.pad(adc_sdo[4]), .p2c(core_adc_sdo[4]));
  sg13g2_IOPadIn         u_pad_adc_sdo_3    (.pad(adc_sdo[3]), .p2c(core_adc_sdo[3]));
  sg13g2_IOPadIn         u_pad_adc_sdo_2    (.pad(adc_sdo[2]), .p2c(core_adc_sdo[2]));
  sg13g2_IOPadIn         u_pad_adc_sdo_1    (.pad(adc_sdo[1]), .p2c(core_adc_sdo[1]));
  sg13g2_IOPadIn         u_pad_adc_sdo_0    (.pad(adc_sdo[0]), .p2c(core_adc_sdo[0]));
  sg13g2_IOPadOut16mA    u_pad_adc_cs_n     (.pad(adc_cs_n), .c2p(core_adc_cs_n));
  sg13g2_IOPadOut16mA    u_pad_adc_sclk     (.pad(adc_sclk), .c2p(core_adc_sclk));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso     (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_en));
  sg13g2_IOPadIn         u_pad_spi_mosi     (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadIn         u_pad_spi_cs_n     (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn         u_pad_spi_sck      (.pad(spi_sck), .p2c(core_spi_sck));

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();

  // SOUTH SIDE
  sg13g2_IOPadIn         u_pad_clk          (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn         u_pad_rst_n        (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn         u_pad_pwm_sync     (.pad(pwm_sync), .p2c(core_pwm_sync));
  sg13g2_IOPadOut16mA    u_pad_irq          (.pad(irq), .c2p(core_irq));
  sg13g2_IOPadOut16mA    u_pad_fault_n      (.pad(fault_n), .c2p(core_fault_n));
  sg13g2_IOPadOut16mA    u_pad_drv_en       (.pad(drv_en), .c2p(core_drv_en));
  sg13g2_IOPadIn         u_pad_enc0_a       (.pad(enc0_a), .p2c(core_enc_a[0]));
  sg13g2_IOPadIn         u_pad_enc0_b       (.pad(enc0_b), .p2c(core_enc_b[0]));
  sg13g2_IOPadIn         u_pad_enc1_a       (.pad(enc1_a), .p2c(core_enc_a[1]));
  sg13g2_IOPadIn         u_pad_enc1_b       (.pad(enc1_b), .p2c(core_enc_b[1]));
  sg13g2_IOPadIn         u_pad_enc2_a       (.pad(enc2_a), .p2c(core_enc_a[2]));
  sg13g2_IOPadIn         u_pad_enc2_b       (.pad(enc2_b), .p2c(core_enc_b[2]));
  sg13g2_IOPadIn         u_pad_enc3_a       (.pad(enc3_a), .p2c(core_enc_a[3]));
  sg13g2_IOPadIn         u_pad_enc3_b       (.pad(enc3_b), .p2c(core_enc_b[3]));

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  // EAST SIDE
  sg13g2_IOPadOut16mA    u_pad_pwm0_uh      (.pad(pwm0_uh), .c2p(core_pwm[0]));
  sg13g2_IOPadOut16mA    u_pad_pwm0_ul      (.pad(pwm0_ul), .c2p(core_pwm[1]));
  sg13g2_IOPadOut16mA    u_pad_pwm0_vh      (.pad(pwm0_vh), .c2p(core_pwm[2]));
  sg13g2_IOPadOut16mA    u_pad_pwm0_vl      (.pad(pwm0_vl), .c2p(core_pwm[3]));
  sg13g2_IOPadOut16mA    u_pad_pwm0_wh      (.pad(pwm0_wh), .c2p(core_pwm[4]));
  sg13g2_IOPadOut16mA    u_pad_pwm0_wl      (.pad(pwm0_wl), .c2p(core_pwm[5]));
  sg13g2_IOPadOut16mA    u_pad_pwm1_uh      (.pad(pwm1_uh), .c2p(core_pwm[6]));
  sg13g2_IOPadOut16mA    u_pad_pwm1_ul      (.pad(pwm1_ul), .c2p(core_pwm[7]));
  sg13g2_IOPadOut16mA    u_pad_pwm1_vh      (.pad(pwm1_vh), .c2p(core_pwm[8]));
  sg13g2_IOPadOut16mA    u_pad_pwm1_vl      (.pad(pwm1_vl), .c2p(core_pwm[9]));
  sg13g2_IOPadOut16mA    u_pad_pwm1_wh      (.pad(pwm1_wh), .c2p(core_pwm[10]));
  sg13g2_IOPadOut16mA    u_pad_pwm1_wl      (.pad(pwm1_wl), .c2p(core_pwm[11]));
  sg13g2_IOPadIn         u_pad_trip0_n      (.pad(trip0_n), .p2c(core_trip_n[0]));
  sg13g2_IOPadIn         u_pad_trip1_n      (.pad(trip1_n), .p2c(core_trip_n[1]));

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  // NORTH SIDE
  sg13g2_IOPadOut16mA    u_pad_pwm2_uh      (.pad(pwm2_uh), .c2p(core_pwm[12]));
  sg13g2_IOPadOut16mA    u_pad_pwm2_ul      (.pad(pwm2_ul), .c2p(core_pwm[13]));
  sg13g2_IOPadOut16mA    u_pad_pwm2_vh      (.pad(pwm2_vh), .c2p(core_pwm[14]));
  sg13g2_IOPadOut16mA    u_pad_pwm2_vl      (.pad(pwm2_vl), .c2p(core_pwm[15]));
  sg13g2_IOPadOut16mA    u_pad_pwm2_wh      (.pad(pwm2_wh), .c2p(core_pwm[16]));
  sg13g2_IOPadOut16mA    u_pad_pwm2_wl      (.pad(pwm2_wl), .c2p(core_pwm[17]));
  sg13g2_IOPadOut16mA    u_pad_pwm3_uh      (.pad(pwm3_uh), .c2p(core_pwm[18]));
  sg13g2_IOPadOut16mA    u_pad_pwm3_ul      (.pad(pwm3_ul), .c2p(core_pwm[19]));
  sg13g2_IOPadOut16mA    u_pad_pwm3_vh      (.pad(pwm3_vh), .c2p(core_pwm[20]));
  sg13g2_IOPadOut16mA    u_pad_pwm3_vl      (.pad(pwm3_vl), .c2p(core_pwm[21]));
  sg13g2_IOPadOut16mA    u_pad_pwm3_wh      (.pad(pwm3_wh), .c2p(core_pwm[22]));
  sg13g2_IOPadOut16mA    u_pad_pwm3_wl      (.pad(pwm3_wl), .c2p(core_pwm[23]));
  sg13g2_IOPadIn         u_pad_trip2_n      (.pad(trip2_n), .p2c(core_trip_n[2]));
  sg13g2_IOPadIn         u_pad_trip3_n      (.pad(trip3_n), .p2c(core_trip_n[3]));

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();

  // CORE
  wigeon_core #(
    .NUM_BANKS (NUM_BANKS)
  ) u_core (
    .root_clk    (core_clk),
    .rst_n       (core_rst_n),
    .spi_sck     (core_spi_sck),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_en (core_spi_miso_en),
    .adc_sclk    (core_adc_sclk),
    .adc_cs_n    (core_adc_cs_n),
    .adc_sdo     (core_adc_sdo),
    .tck         (core_tck),
    .tms         (core_tms),
    .tdi         (core_tdi),
    .trst_n      (core_trst_n),
    .tdo         (core_tdo),
    .tdo_en      (core_tdo_en),
    .scan_en     (core_scan_en),
    .pwm_sync    (core_pwm_sync),
    .irq         (core_irq),
    .fault_n     (core_fault_n),
    .drv_en      (core_drv_en),
    .enc_a       (core_enc_a),
    .enc_b       (core_enc_b),
    .trip_n      (core_trip_n),
    .pwm         (core_pwm)
  );

endmodule
