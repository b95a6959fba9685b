// Clock selection, clock divider and reset generation for every clock domain.
module clock_reset (
  input  logic       clk_core,
  input  logic       smp_clk,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       spi_cs_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       soft_reset_request,
  output logic       clk_core_root,
  output logic       clk_smp,
  output logic       clk_spi,
  output logic       clk_div4,
  output logic [1:0] div4_phase,
  output logic       rst_n_core,
  output logic       rst_n_datapath,
  output logic       rst_n_smp,
  output logic       rst_n_div4,
  output logic       rst_n_spi,
  output logic       soft_reset,
  output logic       datapath_ready
);

  localparam int SOFT_RESET_CYCLES = 32;

  logic [1:0] divider_count_reg;
  logic       clk_div4_buffered;
  logic       soft_reset_reg;
  logic [4:0] soft_reset_count_reg;
  logic       datapath_reset_n_reg;
  logic       datapath_ready_reg;
  logic       soft_reset_clk;

  assign clk_core_root = clk_core;

  // TEST MODE CLOCK SELECTION
  clock_mux u_smp_mux (
    .clk0    (smp_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_smp)
  );

  clock_mux u_spi_mux (
    .clk0    (spi_sclk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

  // CORE RESET
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  // DIVIDE BY FOUR
  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      divider_count_reg <= 2'd0;
    end else begin
      divider_count_reg <= divider_count_reg + 2'd1;
    end
  end

  assign div4_phase = divider_count_reg;

  // The generated clock clk_div4 is defined on this buffer's output.
  clock_buffer u_div4_buffer (
    .clk_in  (divider_count_reg[1]),
    .clk_out (clk_div4_buffered)
  );

  clock_mux u_div4_mux (
    .clk0    (clk_div4_buffered),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_div4)
  );

  // DOMAIN RESETS
  reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_smp)
  );

  reset_sync u_div4_reset (
    .clk       (clk_div4),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_div4)
  );

  // The SPI shifter is held in reset between frames and released by spi_cs_n falling.
  assign rst_n_spi = rst_n & (test_mode | ~spi_cs_n);

  // SOFT RESET PULSE
  clock_gate u_soft_reset_gate (
    .clk         (clk_core),
    .enable      (soft_reset_request | soft_reset_reg | ~rst_n_core),
    .test_enable (scan_en),
    .gated_clk   (soft_reset_clk)
  );

  always_ff @(posedge soft_reset_clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      soft_reset_reg <= 1'b0;
      soft_reset_count_reg <= 5'd0;
    end else if (soft_reset_request) begin
      soft_reset_reg <= 1'b1;
      soft_reset_count_reg <= 5'(SOFT_RESET_CYCLES - 1);
    end else if (soft_reset_count_reg != 5'd0) begin
      soft_reset_count_reg <= soft_reset_count_reg - 5'd1;
    end else begin
      soft_reset_reg <= 1'b0;
    end
  end

  assign soft_reset = soft_reset_reg;

  // DATAPATH RESET
  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      datapath_reset_n_reg <= 1'b0;
    end else begin
      datapath_reset_n_reg <= ~soft_reset_reg;
    end
  end

  // DATAPATH READY
  // Low from the cycle before a soft reset clears the crossbar's pipeline until
  // the cycle after it releases it, so that every granted write reaches its SRAM.
  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      datapath_ready_reg <= 1'b0;
    end else begin
      datapath_ready_reg <= datapath_reset_n_reg & ~soft_reset_reg & ~soft_reset_request;
    end
  end

  assign datapath_ready = datapath_ready_reg;

  clock_mux u_datapath_reset_bypass (
    .clk0    (datapath_reset_n_reg),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (rst_n_datapath)
  );

endmodule
