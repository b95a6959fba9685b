// Baitfish-RX chip with its pad ring around the receiver core.
module baitfish_rx (
  input  wire        smp_clk,
  input  wire [11:0] smp_data,
  input  wire        smp_valid,
  input  wire        smp_sof,
  input  wire [2:0]  smp_chan,
  output wire        out_clk,
  output wire [7:0]  out_data,
  output wire [2:0]  out_chan,
  output wire        out_valid,
  output wire        out_start,
  output wire        out_end,
  output wire        out_error,
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  output wire        ovf,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire        scan_en,
  input  wire        test_mode
);

  logic        core_smp_clk;
  logic [11:0] core_smp_data;
  logic        core_smp_valid;
  logic        core_smp_sof;
  logic [2:0]  core_smp_chan;
  logic        core_out_clk;
  logic [7:0]  core_out_data;
  logic [2:0]  core_out_chan;
  logic        core_out_valid;
  logic        core_out_start;
  logic        core_out_end;
  logic        core_out_error;
  logic        core_clk_core;
  logic        core_rst_n;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_irq;
  logic        core_ovf;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;
  logic        core_scan_en;
  logic        core_test_mode;
  logic        core_scan_en_gated;

  // Input pads are inout ports, as the pad cell's pin is. The supply pins of every pad cell
  // are joined to the ring nets by the flow's global connections.
  /* verilator lint_off PINMISSING */

  // SOUTH PADS
  (* keep *) sg13g2_IOPadVdd pad_south_vdd1 ();
  (* keep *) sg13g2_IOPadVss pad_south_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_south_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss pad_south_iovss1 ();
  (* keep *) sg13g2_IOPadVdd pad_south_vdd2 ();
  (* keep *) sg13g2_IOPadVss pad_south_vss2 ();
  (* keep *) sg13g2_IOPadOut16mA pad_south_ovf (.pad(ovf), .c2p(core_ovf));
  (* keep *) sg13g2_IOPadOut16mA pad_south_irq (.pad(irq), .c2p(core_irq));
  (* keep *) sg13g2_IOPadOut16mA pad_south_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  (* keep *) sg13g2_IOPadIn pad_south_clk_core (.pad(clk_core), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn pad_south_rst_n (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadIn pad_south_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  (* keep *) sg13g2_IOPadIn pad_south_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn pad_south_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadVdd pad_south_vdd3 ();
  (* keep *) sg13g2_IOPadVss pad_south_vss3 ();
  (* keep *) sg13g2_IOPadIOVdd pad_south_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss pad_south_iovss2 ();
  (* keep *) sg13g2_IOPadVdd pad_south_vdd4 ();
  (* keep *) sg13g2_IOPadVss pad_south_vss4 ();

  // EAST PADS
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_chan2 (.pad(out_chan[2]), .c2p(core_out_chan[2]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_chan1 (.pad(out_chan[1]), .c2p(core_out_chan[1]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_chan0 (.pad(out_chan[0]), .c2p(core_out_chan[0]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_data0 (.pad(out_data[0]), .c2p(core_out_data[0]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_data1 (.pad(out_data[1]), .c2p(core_out_data[1]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_data2 (.pad(out_data[2]), .c2p(core_out_data[2]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_data3 (.pad(out_data[3]), .c2p(core_out_data[3]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_clk (.pad(out_clk), .c2p(core_out_clk));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_data4 (.pad(out_data[4]), .c2p(core_out_data[4]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_data5 (.pad(out_data[5]), .c2p(core_out_data[5]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_data6 (.pad(out_data[6]), .c2p(core_out_data[6]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_data7 (.pad(out_data[7]), .c2p(core_out_data[7]));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_valid (.pad(out_valid), .c2p(core_out_valid));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_start (.pad(out_start), .c2p(core_out_start));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_end (.pad(out_end), .c2p(core_out_end));
  (* keep *) sg13g2_IOPadOut16mA pad_east_out_error (.pad(out_error), .c2p(core_out_error));
  (* keep *) sg13g2_IOPadIOVdd pad_east_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss pad_east_iovss1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_east_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss pad_east_iovss2 ();

  // NORTH PADS
  (* keep *) sg13g2_IOPadIOVdd pad_north_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss pad_north_iovss1 ();
  (* keep *) sg13g2_IOPadVdd pad_north_vdd1 ();
  (* keep *) sg13g2_IOPadVss pad_north_vss1 ();
  (* keep *) sg13g2_IOPadOut16mA pad_north_scan_out3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  (* keep *) sg13g2_IOPadOut16mA pad_north_scan_out2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  (* keep *) sg13g2_IOPadOut16mA pad_north_scan_out1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadOut16mA pad_north_scan_out0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadIn pad_north_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadVdd pad_north_vdd2 ();
  (* keep *) sg13g2_IOPadVss pad_north_vss2 ();
  (* keep *) sg13g2_IOPadIn pad_north_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn pad_north_scan_in0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn pad_north_scan_in1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn pad_north_scan_in2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn pad_north_scan_in3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadVdd pad_north_vdd3 ();
  (* keep *) sg13g2_IOPadVss pad_north_vss3 ();
  (* keep *) sg13g2_IOPadIOVdd pad_north_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss pad_north_iovss2 ();

  // WEST PADS
  (* keep *) sg13g2_IOPadIn pad_west_smp_chan2 (.pad(smp_chan[2]), .p2c(core_smp_chan[2]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_chan1 (.pad(smp_chan[1]), .p2c(core_smp_chan[1]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_chan0 (.pad(smp_chan[0]), .p2c(core_smp_chan[0]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_sof (.pad(smp_sof), .p2c(core_smp_sof));
  (* keep *) sg13g2_IOPadIn pad_west_smp_valid (.pad(smp_valid), .p2c(core_smp_valid));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data11 (.pad(smp_data[11]), .p2c(core_smp_data[11]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data10 (.pad(smp_data[10]), .p2c(core_smp_data[10]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data9 (.pad(smp_data[9]), .p2c(core_smp_data[9]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data8 (.pad(smp_data[8]), .p2c(core_smp_data[8]));
  (* keep *) sg13g2_IOPadVdd pad_west_vdd1 ();
  (* keep *) sg13g2_IOPadIn pad_west_smp_clk (.pad(smp_clk), .p2c(core_smp_clk));
  (* keep *) sg13g2_IOPadVss pad_west_vss1 ();
  (* keep *) sg13g2_IOPadIn pad_west_smp_data7 (.pad(smp_data[7]), .p2c(core_smp_data[7]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data6 (.pad(smp_data[6]), .p2c(core_smp_data[6]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data5 (.pad(smp_data[5]), .p2c(core_smp_data[5]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data4 (.pad(smp_data[4]), .p2c(core_smp_data[4]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data3 (.pad(smp_data[3]), .p2c(core_smp_data[3]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data2 (.pad(smp_data[2]), .p2c(core_smp_data[2]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data1 (.pad(smp_data[1]), .p2c(core_smp_data[1]));
  (* keep *) sg13g2_IOPadIn pad_west_smp_data0 (.pad(smp_data[0]), .p2c(core_smp_data[0]));

  /* verilator lint_on PINMISSING */

  // SCAN ENABLE GATE
  // scan_en reaches the core only through this gate, so that while test_mode is low it
  // opens no clock gate and shifts no chain.
  scan_enable_gate u_scan_enable_gate (
    .scan_en       (core_scan_en),
    .test_mode     (core_test_mode),
    .scan_en_gated (core_scan_en_gated)
  );

  // CORE
  baitfish_core u_core (
    .smp_clk    (core_smp_clk),
    .smp_data   (core_smp_data),
    .smp_valid  (core_smp_valid),
    .smp_sof    (core_smp_sof),
    .smp_chan   (core_smp_chan),
    .out_clk    (core_out_clk),
    .out_data   (core_out_data),
    .out_chan   (core_out_chan),
    .out_valid  (core_out_valid),
    .out_start  (core_out_start),
    .out_end    (core_out_end),
    .out_error  (core_out_error),
    .clk_core   (core_clk_core),
    .rst_n      (core_rst_n),
    .spi_sclk   (core_spi_sclk),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .irq        (core_irq),
    .ovf        (core_ovf),
    .scan_in    (core_scan_in),
    .scan_out   (core_scan_out),
    .scan_en    (core_scan_en_gated),
    .test_mode  (core_test_mode)
  );

endmodule
