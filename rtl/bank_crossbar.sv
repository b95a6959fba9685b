// Eight requester ports onto the eight sample banks with a fixed four-cycle read latency.
module bank_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready,          // low while the banks' pipeline is or is about to be in reset
  input  logic             scan_en,
  input  logic [7:0]       req_valid,
  input  logic [7:0]       req_write,
  input  logic [7:0][2:0]  req_bank,
  input  logic [7:0][8:0]  req_addr,
  input  logic [7:0][31:0] req_wdata,
  input  logic [7:0][31:0] req_mask,
  output logic [7:0]       req_grant,
  output logic [7:0]       rsp_valid,
  output logic [7:0][31:0] rsp_data
);

  // Ports 0 to 7 in falling priority: sample writer, tracker, deinterleaver,
  // FFT read A, FFT read B, FFT write A, FFT write B, equalizer.
  localparam int FFT_FIRST = 3;
  localparam int FFT_LAST = 6;
  localparam int EQUALIZER = 7;

  logic             gated_clk;
  logic [7:0][7:0]  request;        // [bank][port]
  logic [7:0][7:0]  winner;         // [bank][port]
  logic [7:0]       port_wins;
  logic             fft_granted;
  logic             crossbar_active;
  logic [7:0]       bank_granted;
  logic [7:0]       port_active;
  logic [7:0][7:0]  return_reader;  // [bank][port]
  logic [7:0][31:0] return_data;

  // BANK DECODE
  // No port is granted while ready is low. A grant taken while the bank
  // registers are held in reset would never return its data.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 8; port++) begin
        request[bank][port] = ready & req_valid[port] & (req_bank[port] == 3'(bank));
      end
    end
  end

  // PRIORITY PER BANK
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 8; port++) begin
        winner[bank][port] = request[bank][port] & ~(|(request[bank] & ((8'd1 << port) - 8'd1)));
      end
    end
  end

  always_comb begin
    port_wins = '0;
    for (int bank = 0; bank < 8; bank++) begin
      port_wins = port_wins | winner[bank];
    end
  end

  // FFT GROUP
  // The four FFT ports go together or not at all. A bank whose winner is a
  // stalled FFT port stays idle for the cycle, which keeps the late group
  // decision off the request mux select.
  assign fft_granted = &(~req_valid[FFT_LAST:FFT_FIRST] | port_wins[FFT_LAST:FFT_FIRST]);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_granted[bank] = (|winner[bank][FFT_FIRST-1:0])
                         | (fft_granted & (|winner[bank][FFT_LAST:FFT_FIRST]))
                         | winner[bank][EQUALIZER];
    end
  end

  // GRANTS
  always_comb begin
    req_grant = port_wins;
    req_grant[FFT_LAST:FFT_FIRST] = req_valid[FFT_LAST:FFT_FIRST] & {4{fft_granted}};
  end

  // CLOCK GATE
  assign crossbar_active = (|req_valid) | (|port_active);

  clock_gate gate (
    .clk         (clk),
    .enable      (crossbar_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BANKS
  for (genvar index = 0; index < 8; index++) begin : banks
    logic        sram_enable;
    logic        sram_write;
    logic [8:0]  sram_addr;
    logic [31:0] sram_wdata;
    logic [31:0] sram_mask;
    logic [31:0] sram_rdata;

    bank_port registers (
      .clk           (gated_clk),
      .rst_n         (rst_n),
      .select        (winner[index]),
      .granted       (bank_granted[index]),
      .req_write     (req_write),
      .req_addr      (req_addr),
      .req_wdata     (req_wdata),
      .req_mask      (req_mask),
      .sram_enable   (sram_enable),
      .sram_write    (sram_write),
      .sram_addr     (sram_addr),
      .sram_wdata    (sram_wdata),
      .sram_mask     (sram_mask),
      .sram_rdata    (sram_rdata),
      .return_reader (return_reader[index]),
      .return_data   (return_data[index]),
      .active        (port_active[index])
    );

    bank_sram bank (
      .clk    (gated_clk),
      .enable (sram_enable),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .mask   (sram_mask),
      .rdata  (sram_rdata)
    );
  end

  // RETURN MUX
  always_comb begin
    rsp_valid = '0;
    rsp_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 8; port++) begin
        rsp_valid[port] = rsp_valid[port] | return_reader[bank][port];
        rsp_data[port] = rsp_data[port] | ({32{return_reader[bank][port]}} & return_data[bank]);
      end
    end
  end

  // CHECKS
  no_grant_in_reset: assert property (@(posedge clk) !rst_n |-> req_grant == 8'd0);

  for (genvar index = 0; index < 8; index++) begin : checks
    logic [7:0] granted;
    logic [3:0] fft_requests;

    assign granted = request[index] & req_grant;
    assign fft_requests = request[index][FFT_LAST:FFT_FIRST];

    one_grant_per_bank: assert property (@(posedge clk) (granted & (granted - 8'd1)) == 8'd0);
    grant_matches_bank: assert property (@(posedge clk) (|granted) == bank_granted[index]);
    fft_ports_apart: assert property (@(posedge clk) (fft_requests & (fft_requests - 4'd1)) == 4'd0);
  end

endmodule
