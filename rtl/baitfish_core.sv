// Receiver core: clocking, sample path, memories, front and back stages, host interfaces.
module baitfish_core (
  input  logic        smp_clk,
  input  logic [11:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [2:0]  smp_chan,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic [2:0]  out_chan,
  output logic        out_valid,
  output logic        out_start,
  output logic        out_end,
  output logic        out_error,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  output logic        ovf,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int PORT_SAMPLE = 0;
  localparam int PORT_TRACKER = 1;
  localparam int PORT_DEINTERLEAVER = 2;
  localparam int PORT_FFT_READ_A = 3;
  localparam int PORT_FFT_READ_B = 4;
  localparam int PORT_FFT_WRITE_A = 5;
  localparam int PORT_FFT_WRITE_B = 6;
  localparam int PORT_EQUALIZER = 7;

  // CLOCKS AND RESETS
  logic       clk;
  logic       clk_smp;
  logic       clk_spi;
  logic       clk_div4;
  logic [1:0] div4_phase;
  logic       rst_n_core;
  logic       rst_n_datapath;
  logic       rst_n_smp;
  logic       rst_n_div4;
  logic       rst_n_spi;
  logic       soft_reset;
  logic       soft_reset_request;
  logic       datapath_ready;

  clock_reset u_clock_reset (
    .clk_core           (clk_core),
    .smp_clk            (smp_clk),
    .spi_sclk           (spi_sclk),
    .rst_n              (rst_n),
    .spi_cs_n           (spi_cs_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .soft_reset_request (soft_reset_request),
    .clk_core_root      (clk),
    .clk_smp            (clk_smp),
    .clk_spi            (clk_spi),
    .clk_div4           (clk_div4),
    .div4_phase         (div4_phase),
    .rst_n_core         (rst_n_core),
    .rst_n_datapath     (rst_n_datapath),
    .rst_n_smp          (rst_n_smp),
    .rst_n_div4         (rst_n_div4),
    .rst_n_spi          (rst_n_spi),
    .soft_reset         (soft_reset),
    .datapath_ready     (datapath_ready)
  );

  // CROSSBAR PORTS
  logic [7:0]       req_valid;
  logic [7:0]       req_write;
  logic [7:0][2:0]  req_bank;
  logic [7:0][8:0]  req_addr;
  logic [7:0][31:0] req_wdata;
  logic [7:0][31:0] req_mask;
  logic [7:0]       req_grant;
  logic [7:0]       rsp_valid;
  logic [7:0][31:0] rsp_data;

  bank_crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (rst_n_datapath),
    .ready     (datapath_ready),
    .scan_en   (scan_en),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_bank  (req_bank),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_mask  (req_mask),
    .req_grant (req_grant),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data)
  );

  // SAMPLE PATH
  logic        fifo_pop;
  logic        fifo_empty;
  logic [15:0] fifo_word;
  logic        sample_overflow;

  sample_fifo u_sample_fifo (
    .smp_clk   (clk_smp),
    .smp_rst_n (rst_n_smp),
    .smp_valid (smp_valid),
    .smp_sof   (smp_sof),
    .smp_chan  (smp_chan),
    .smp_data  (smp_data),
    .clk       (clk),
    .rst_n     (rst_n_core),
    .scan_en   (scan_en),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .word      (fifo_word),
    .overflow  (sample_overflow)
  );

  logic        blk_done;
  logic [2:0]  blk_chan;
  logic        blk_slot;
  logic        blk_first;
  logic        sof_seen;
  logic [2:0]  sof_chan;
  logic [15:0] slot_busy;
  logic        wr_overrun;
  logic [2:0]  wr_overrun_chan;

  sample_writer u_sample_writer (
    .clk             (clk),
    .rst_n           (rst_n_datapath),
    .scan_en         (scan_en),
    .discard         (soft_reset),
    .fifo_empty      (fifo_empty),
    .fifo_word       (fifo_word),
    .fifo_pop        (fifo_pop),
    .req_valid       (req_valid[PORT_SAMPLE]),
    .req_write       (req_write[PORT_SAMPLE]),
    .req_bank        (req_bank[PORT_SAMPLE]),
    .req_addr        (req_addr[PORT_SAMPLE]),
    .req_wdata       (req_wdata[PORT_SAMPLE]),
    .req_mask        (req_mask[PORT_SAMPLE]),
    .req_grant       (req_grant[PORT_SAMPLE]),
    .blk_done        (blk_done),
    .blk_chan        (blk_chan),
    .blk_slot        (blk_slot),
    .blk_first       (blk_first),
    .sof_seen        (sof_seen),
    .sof_chan        (sof_chan),
    .slot_busy       (slot_busy),
    .wr_overrun      (wr_overrun),
    .wr_overrun_chan (wr_overrun_chan)
  );

  // FRAME SEQUENCER
  logic            rx_enable;
  logic [2:0]      track_shift;
  logic            stage_max_clear;
  logic            overrun_count_clear;
  logic [15:0]     stage_max;
  logic            overrun;
  logic [7:0]      overrun_count;
  logic            phr_error;
  logic            frame_done;
  logic            frame_aborted;
  logic            stage_busy;
  logic [7:0][2:0] channel_state;
  logic [7:0][1:0] channel_mcs;

  logic            fft_start;
  logic [2:0]      fft_chan;
  logic            fft_slot;
  logic            fft_done;

  logic            eq_start;
  logic [2:0]      eq_chan;
  logic            eq_slot;
  logic [1:0]      eq_mode;
  logic [1:0]      eq_mcs;
  logic            eq_parity;
  logic [5:0]      eq_shift;
  logic [10:0]     eq_symbol;
  logic            eq_done;
  logic            eq_power_valid;
  logic [5:0]      eq_power_msb;

  logic            dec_start;
  logic [2:0]      dec_chan;
  logic            dec_parity;
  logic [1:0]      dec_mcs;
  logic            dec_field;
  logic            dec_first;
  logic [6:0]      dec_steps;
  logic            dec_last;
  logic [1:0]      dec_seed;
  logic [10:0]     dec_length;
  logic            dec_done;
  logic            phr_valid;
  logic [29:0]     phr_bits;

  logic            trk_start;
  logic [2:0]      trk_chan;
  logic            trk_slot;
  logic [1:0]      trk_mcs;
  logic [10:0]     trk_symbol;
  logic [2:0]      trk_shift;
  logic            trk_done;
  logic            trk_power_valid;
  logic [5:0]      trk_power_msb;

  logic            close_valid;
  logic [2:0]      close_chan;
  logic            close_kind;
  logic            host_busy;
  logic [2:0]      host_chan;

  frame_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n_datapath),
    .rst_n_registers     (rst_n_core),
    .scan_en             (scan_en),
    .rx_enable           (rx_enable),
    .track_shift         (track_shift),
    .stage_max_clear     (stage_max_clear),
    .overrun_count_clear (overrun_count_clear),
    .stage_max           (stage_max),
    .overrun             (overrun),
    .overrun_count       (overrun_count),
    .phr_error           (phr_error),
    .frame_done          (frame_done),
    .frame_aborted       (frame_aborted),
    .stage_busy          (stage_busy),
    .channel_state       (channel_state),
    .channel_mcs         (channel_mcs),
    .blk_done            (blk_done),
    .blk_chan            (blk_chan),
    .blk_slot            (blk_slot),
    .blk_first           (blk_first),
    .sof_seen            (sof_seen),
    .sof_chan            (sof_chan),
    .wr_overrun          (wr_overrun),
    .wr_overrun_chan     (wr_overrun_chan),
    .slot_busy           (slot_busy),
    .fft_start           (fft_start),
    .fft_chan            (fft_chan),
    .fft_slot            (fft_slot),
    .fft_done            (fft_done),
    .eq_start            (eq_start),
    .eq_chan             (eq_chan),
    .eq_slot             (eq_slot),
    .eq_mode             (eq_mode),
    .eq_mcs              (eq_mcs),
    .eq_parity           (eq_parity),
    .eq_shift            (eq_shift),
    .eq_symbol           (eq_symbol),
    .eq_done             (eq_done),
    .eq_power_valid      (eq_power_valid),
    .eq_power_msb        (eq_power_msb),
    .dec_start           (dec_start),
    .dec_chan            (dec_chan),
    .dec_parity          (dec_parity),
    .dec_mcs             (dec_mcs),
    .dec_field           (dec_field),
    .dec_first           (dec_first),
    .dec_steps           (dec_steps),
    .dec_last            (dec_last),
    .dec_seed            (dec_seed),
    .dec_length          (dec_length),
    .dec_done            (dec_done),
    .phr_valid           (phr_valid),
    .phr_bits            (phr_bits),
    .host_busy           (host_busy),
    .host_chan           (host_chan),
    .trk_start           (trk_start),
    .trk_chan            (trk_chan),
    .trk_slot            (trk_slot),
    .trk_mcs             (trk_mcs),
    .trk_symbol          (trk_symbol),
    .trk_shift           (trk_shift),
    .trk_done            (trk_done),
    .trk_power_valid     (trk_power_valid),
    .trk_power_msb       (trk_power_msb),
    .close_valid         (close_valid),
    .close_chan          (close_chan),
    .close_kind          (close_kind)
  );

  // FRONT STAGE
  fft_engine u_fft (
    .clk                (clk),
    .rst_n              (rst_n_datapath),
    .scan_en            (scan_en),
    .fft_start          (fft_start),
    .fft_chan           (fft_chan),
    .fft_slot           (fft_slot),
    .fft_done           (fft_done),
    .read_a_req_valid   (req_valid[PORT_FFT_READ_A]),
    .read_a_req_bank    (req_bank[PORT_FFT_READ_A]),
    .read_a_req_addr    (req_addr[PORT_FFT_READ_A]),
    .read_a_req_grant   (req_grant[PORT_FFT_READ_A]),
    .read_a_rsp_valid   (rsp_valid[PORT_FFT_READ_A]),
    .read_a_rsp_data    (rsp_data[PORT_FFT_READ_A]),
    .read_b_req_valid   (req_valid[PORT_FFT_READ_B]),
    .read_b_req_bank    (req_bank[PORT_FFT_READ_B]),
    .read_b_req_addr    (req_addr[PORT_FFT_READ_B]),
    .read_b_rsp_data    (rsp_data[PORT_FFT_READ_B]),
    .write_a_req_valid  (req_valid[PORT_FFT_WRITE_A]),
    .write_a_req_bank   (req_bank[PORT_FFT_WRITE_A]),
    .write_a_req_addr   (req_addr[PORT_FFT_WRITE_A]),
    .write_a_req_wdata  (req_wdata[PORT_FFT_WRITE_A]),
    .write_a_req_grant  (req_grant[PORT_FFT_WRITE_A]),
    .write_b_req_valid  (req_valid[PORT_FFT_WRITE_B]),
    .write_b_req_bank   (req_bank[PORT_FFT_WRITE_B]),
    .write_b_req_addr   (req_addr[PORT_FFT_WRITE_B]),
    .write_b_req_wdata  (req_wdata[PORT_FFT_WRITE_B])
  );

  assign req_write[PORT_FFT_READ_A] = 1'b0;
  assign req_write[PORT_FFT_READ_B] = 1'b0;
  assign req_write[PORT_FFT_WRITE_A] = 1'b1;
  assign req_write[PORT_FFT_WRITE_B] = 1'b1;
  assign req_wdata[PORT_FFT_READ_A] = '0;
  assign req_wdata[PORT_FFT_READ_B] = '0;
  assign req_mask[PORT_FFT_READ_A] = '0;
  assign req_mask[PORT_FFT_READ_B] = '0;
  assign req_mask[PORT_FFT_WRITE_A] = '1;
  assign req_mask[PORT_FFT_WRITE_B] = '1;

  // Equalizer and memory test share port 7, switched by RX_ENABLE
  logic        equalizer_req_valid;
  logic        equalizer_req_write;
  logic [2:0]  equalizer_req_bank;
  logic [8:0]  equalizer_req_addr;
  logic [31:0] equalizer_req_wdata;
  logic [31:0] equalizer_req_mask;
  logic        memtest_req_valid;
  logic        memtest_req_write;
  logic [2:0]  memtest_req_bank;
  logic [8:0]  memtest_req_addr;
  logic [31:0] memtest_req_wdata;
  logic [31:0] memtest_req_mask;
  logic        memtest_busy;
  logic        memtest_owner_reg;
  logic        equalizer_active_reg;

  equalizer u_equalizer (
    .clk         (clk),
    .rst_n       (rst_n_datapath),
    .scan_en     (scan_en),
    .eq_start    (eq_start),
    .eq_chan     (eq_chan),
    .eq_slot     (eq_slot),
    .eq_mode     (eq_mode),
    .eq_mcs      (eq_mcs),
    .eq_parity   (eq_parity),
    .eq_shift    (eq_shift),
    .eq_symbol   (eq_symbol),
    .eq_done     (eq_done),
    .power_valid (eq_power_valid),
    .power_msb   (eq_power_msb),
    .req_valid   (equalizer_req_valid),
    .req_write   (equalizer_req_write),
    .req_bank    (equalizer_req_bank),
    .req_addr    (equalizer_req_addr),
    .req_wdata   (equalizer_req_wdata),
    .req_mask    (equalizer_req_mask),
    .req_grant   (req_grant[PORT_EQUALIZER] & ~memtest_owner_reg),
    .rsp_valid   (rsp_valid[PORT_EQUALIZER] & ~memtest_owner_reg),
    .rsp_data    (rsp_data[PORT_EQUALIZER])
  );

  // PORT 7 OWNER
  // The port changes hands only between accesses. The equalizer keeps it from
  // its start to its done, and the memory test while its own access is open.
  always_ff @(posedge clk or negedge rst_n_datapath) begin
    if (!rst_n_datapath) begin
      equalizer_active_reg <= 1'b0;
    end else if (eq_start) begin
      equalizer_active_reg <= 1'b1;
    end else if (eq_done) begin
      equalizer_active_reg <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      memtest_owner_reg <= 1'b0;
    end else if (memtest_owner_reg) begin
      memtest_owner_reg <= memtest_busy;
    end else begin
      memtest_owner_reg <= memtest_busy & ~equalizer_active_reg & ~eq_start;
    end
  end

  assign req_valid[PORT_EQUALIZER] = memtest_owner_reg ? memtest_req_valid : equalizer_req_valid;
  assign req_write[PORT_EQUALIZER] = memtest_owner_reg ? memtest_req_write : equalizer_req_write;
  assign req_bank[PORT_EQUALIZER] = memtest_owner_reg ? memtest_req_bank : equalizer_req_bank;
  assign req_addr[PORT_EQUALIZER] = memtest_owner_reg ? memtest_req_addr : equalizer_req_addr;
  assign req_wdata[PORT_EQUALIZER] = memtest_owner_reg ? memtest_req_wdata : equalizer_req_wdata;
  assign req_mask[PORT_EQUALIZER] = memtest_owner_reg ? memtest_req_mask : equalizer_req_mask;

  // BACK STAGE
  logic        bm_valid;
  logic [7:0]  bm_soft;
  logic        bm_first;
  logic        bm_ready;
  logic        pm_load_valid;
  logic [2:0]  pm_load_row;
  logic [63:0] pm_load_data;
  logic        pm_store_request;
  logic        pm_store_valid;
  logic [2:0]  pm_store_row;
  logic [63:0] pm_store_data;
  logic        dec_valid;
  logic        dec_half;
  logic [63:0] dec_word;
  logic        best_request;
  logic        best_valid;
  logic [5:0]  best_state;
  logic        dcs_valid;
  logic [6:0]  dcs_step;
  logic [1:0]  dcs_bits;
  logic        hb_valid;
  logic        hb_bit;
  logic [2:0]  hb_chan;
  logic        hb_first;
  logic [1:0]  hb_seed;
  logic        hb_last;

  viterbi_control u_viterbi_control (
    .clk              (clk),
    .rst_n            (rst_n_datapath),
    .scan_en          (scan_en),
    .dec_start        (dec_start),
    .dec_chan         (dec_chan),
    .dec_parity       (dec_parity),
    .dec_mcs          (dec_mcs),
    .dec_field        (dec_field),
    .dec_first        (dec_first),
    .dec_steps        (dec_steps),
    .dec_last         (dec_last),
    .dec_seed         (dec_seed),
    .dec_length       (dec_length),
    .dec_done         (dec_done),
    .phr_valid        (phr_valid),
    .phr_bits         (phr_bits),
    .soft_req_valid   (req_valid[PORT_DEINTERLEAVER]),
    .soft_req_bank    (req_bank[PORT_DEINTERLEAVER]),
    .soft_req_addr    (req_addr[PORT_DEINTERLEAVER]),
    .soft_req_grant   (req_grant[PORT_DEINTERLEAVER]),
    .soft_rsp_valid   (rsp_valid[PORT_DEINTERLEAVER]),
    .soft_rsp_data    (rsp_data[PORT_DEINTERLEAVER]),
    .bm_valid         (bm_valid),
    .bm_soft          (bm_soft),
    .bm_first         (bm_first),
    .bm_ready         (bm_ready),
    .pm_load_valid    (pm_load_valid),
    .pm_load_row      (pm_load_row),
    .pm_load_data     (pm_load_data),
    .pm_store_request (pm_store_request),
    .pm_store_valid   (pm_store_valid),
    .pm_store_row     (pm_store_row),
    .pm_store_data    (pm_store_data),
    .dec_valid        (dec_valid),
    .dec_half         (dec_half),
    .dec_word         (dec_word),
    .best_request     (best_request),
    .best_valid       (best_valid),
    .best_state       (best_state),
    .dcs_valid        (dcs_valid),
    .dcs_step         (dcs_step),
    .dcs_bits         (dcs_bits),
    .hb_valid         (hb_valid),
    .hb_bit           (hb_bit),
    .hb_chan          (hb_chan),
    .hb_first         (hb_first),
    .hb_seed          (hb_seed),
    .hb_last          (hb_last),
    .host_busy        (host_busy),
    .host_chan        (host_chan)
  );

  assign req_write[PORT_DEINTERLEAVER] = 1'b0;
  assign req_wdata[PORT_DEINTERLEAVER] = '0;
  assign req_mask[PORT_DEINTERLEAVER] = '0;

  // Hardened partition, scan segment of chain 3
  logic acs_scan_out;

  viterbi_acs u_viterbi_acs (
    .clk              (clk),
    .rst_n            (rst_n_datapath),
    .scan_in          (scan_in[3]),
    .scan_out         (acs_scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bm_valid         (bm_valid),
    .bm_soft          (bm_soft),
    .bm_first         (bm_first),
    .bm_ready         (bm_ready),
    .pm_load_valid    (pm_load_valid),
    .pm_load_row      (pm_load_row),
    .pm_load_data     (pm_load_data),
    .pm_store_request (pm_store_request),
    .pm_store_valid   (pm_store_valid),
    .pm_store_row     (pm_store_row),
    .pm_store_data    (pm_store_data),
    .dec_valid        (dec_valid),
    .dec_half         (dec_half),
    .dec_word         (dec_word),
    .best_request     (best_request),
    .best_valid       (best_valid),
    .best_state       (best_state)
  );

  tracker u_tracker (
    .clk         (clk),
    .rst_n       (rst_n_datapath),
    .scan_en     (scan_en),
    .dcs_valid   (dcs_valid),
    .dcs_step    (dcs_step),
    .dcs_bits    (dcs_bits),
    .trk_start   (trk_start),
    .trk_chan    (trk_chan),
    .trk_slot    (trk_slot),
    .trk_mcs     (trk_mcs),
    .trk_symbol  (trk_symbol),
    .trk_shift   (trk_shift),
    .trk_done    (trk_done),
    .power_valid (trk_power_valid),
    .power_msb   (trk_power_msb),
    .req_valid   (req_valid[PORT_TRACKER]),
    .req_write   (req_write[PORT_TRACKER]),
    .req_bank    (req_bank[PORT_TRACKER]),
    .req_addr    (req_addr[PORT_TRACKER]),
    .req_wdata   (req_wdata[PORT_TRACKER]),
    .req_mask    (req_mask[PORT_TRACKER]),
    .req_grant   (req_grant[PORT_TRACKER]),
    .rsp_valid   (rsp_valid[PORT_TRACKER]),
    .rsp_data    (rsp_data[PORT_TRACKER])
  );

  // OUTPUT PATH
  logic       fifo_valid;
  logic [2:0] fifo_chan;
  logic [7:0] fifo_data;
  logic       fifo_start;
  logic       fifo_end;
  logic       fifo_error;
  logic       output_fifo_pop;
  logic       output_overflow;

  psdu_output u_psdu_output (
    .clk             (clk),
    .rst_n           (rst_n_datapath),
    .scan_en         (scan_en),
    .hb_valid        (hb_valid),
    .hb_bit          (hb_bit),
    .hb_chan         (hb_chan),
    .hb_first        (hb_first),
    .hb_seed         (hb_seed),
    .hb_last         (hb_last),
    .close_valid     (close_valid),
    .close_chan      (close_chan),
    .close_kind      (close_kind),
    .fifo_valid      (fifo_valid),
    .fifo_chan       (fifo_chan),
    .fifo_data       (fifo_data),
    .fifo_start      (fifo_start),
    .fifo_end        (fifo_end),
    .fifo_error      (fifo_error),
    .fifo_pop        (output_fifo_pop),
    .output_overflow (output_overflow)
  );

  output_port u_output_port (
    .clk        (clk),
    .rst_n      (rst_n_datapath),
    .scan_en    (scan_en),
    .clk_div4   (clk_div4),
    .rst_n_div4 (rst_n_div4),
    .div4_phase (div4_phase),
    .fifo_valid (fifo_valid),
    .fifo_chan  (fifo_chan),
    .fifo_data  (fifo_data),
    .fifo_start (fifo_start),
    .fifo_end   (fifo_end),
    .fifo_error (fifo_error),
    .fifo_pop   (output_fifo_pop),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_chan   (out_chan),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_end    (out_end),
    .out_error  (out_error)
  );

  // HOST PORT
  logic       spi_request_toggle;
  logic       spi_command_read;
  logic [6:0] spi_command_address;
  logic [7:0] spi_command_data;
  logic [7:0] spi_read_data;

  spi_slave u_spi (
    .clk             (clk_spi),
    .rst_n           (rst_n),
    .rst_n_frame     (rst_n_spi),
    .mosi            (spi_mosi),
    .read_data       (spi_read_data),
    .miso            (spi_miso),
    .request_toggle  (spi_request_toggle),
    .command_read    (spi_command_read),
    .command_address (spi_command_address),
    .command_data    (spi_command_data)
  );

  logic [7:0][5:0] channel_status;

  for (genvar channel = 0; channel < 8; channel++) begin : g_status
    assign channel_status[channel] = {channel_mcs[channel], 1'b0, channel_state[channel]};
  end

  register_file u_registers (
    .clk                 (clk),
    .rst_n               (rst_n_core),
    .scan_en             (scan_en),
    .spi_cs_n            (spi_cs_n),
    .spi_request_toggle  (spi_request_toggle),
    .spi_command_read    (spi_command_read),
    .spi_command_address (spi_command_address),
    .spi_command_data    (spi_command_data),
    .read_data           (spi_read_data),
    .soft_reset          (soft_reset),
    .soft_reset_request  (soft_reset_request),
    .rx_enable           (rx_enable),
    .track_shift         (track_shift),
    .stage_max_clear     (stage_max_clear),
    .overrun_count_clear (overrun_count_clear),
    .overrun             (overrun),
    .overrun_count       (overrun_count),
    .stage_max           (stage_max),
    .phr_error           (phr_error),
    .frame_done          (frame_done),
    .sample_overflow     (sample_overflow),
    .output_overflow     (output_overflow),
    .frame_aborted       (frame_aborted),
    .channel_status      (channel_status),
    .irq                 (irq),
    .ovf                 (ovf),
    .memtest_req_valid   (memtest_req_valid),
    .memtest_req_write   (memtest_req_write),
    .memtest_req_bank    (memtest_req_bank),
    .memtest_req_addr    (memtest_req_addr),
    .memtest_req_wdata   (memtest_req_wdata),
    .memtest_req_mask    (memtest_req_mask),
    .memtest_busy        (memtest_busy),
    .memtest_req_grant   (req_grant[PORT_EQUALIZER] & memtest_owner_reg),
    .memtest_rsp_valid   (rsp_valid[PORT_EQUALIZER] & memtest_owner_reg),
    .memtest_rsp_data    (rsp_data[PORT_EQUALIZER])
  );

  // SCAN
  // Chains are stitched by the flow; until then the outputs hold 0, gated by test mode.
  assign scan_out[0] = 1'b0;
  assign scan_out[1] = 1'b0;
  assign scan_out[2] = 1'b0;
  assign scan_out[3] = acs_scan_out & test_mode;

endmodule
