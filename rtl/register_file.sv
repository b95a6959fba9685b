// Host register file behind the SPI port, with status, interrupt and memory test control.
module register_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            spi_cs_n,
  input  logic            spi_request_toggle,
  input  logic            spi_command_read,
  input  logic [6:0]      spi_command_address,
  input  logic [7:0]      spi_command_data,
  output logic [7:0]      read_data,

  input  logic            soft_reset,
  output logic            soft_reset_request,
  output logic            rx_enable,
  output logic [2:0]      track_shift,
  output logic            stage_max_clear,
  output logic            overrun_count_clear,

  input  logic            overrun,
  input  logic [7:0]      overrun_count,
  input  logic [15:0]     stage_max,
  input  logic            phr_error,
  input  logic            frame_done,
  input  logic            sample_overflow,
  input  logic            output_overflow,
  input  logic            frame_aborted,
  input  logic [7:0][5:0] channel_status,
  output logic            irq,
  output logic            ovf,

  output logic            memtest_req_valid,
  output logic            memtest_req_write,
  output logic [2:0]      memtest_req_bank,
  output logic [8:0]      memtest_req_addr,
  output logic [31:0]     memtest_req_wdata,
  output logic [31:0]     memtest_req_mask,
  output logic            memtest_busy,
  input  logic            memtest_req_grant,
  input  logic            memtest_rsp_valid,
  input  logic [31:0]     memtest_rsp_data
);

  localparam logic [7:0] CHIP_ID = 8'hB5;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_TRACK_SHIFT = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDRESS_OVERRUN_COUNT = 7'h05;
  localparam logic [6:0] ADDRESS_STAGE_MAX_LO = 7'h06;
  localparam logic [6:0] ADDRESS_STAGE_MAX_HI = 7'h07;
  localparam logic [6:0] ADDRESS_PHR_ERROR_COUNT = 7'h08;
  localparam logic [6:0] ADDRESS_FRAME_COUNT = 7'h09;
  localparam logic [6:0] ADDRESS_MEMTEST_CONTROL = 7'h0A;
  localparam logic [6:0] ADDRESS_MEMTEST_ADDR_LO = 7'h0B;
  localparam logic [6:0] ADDRESS_MEMTEST_ADDR_HI = 7'h0C;
  localparam logic [6:0] ADDRESS_MEMTEST_DATA0 = 7'h0D;
  localparam logic [6:0] ADDRESS_MEMTEST_DATA1 = 7'h0E;
  localparam logic [6:0] ADDRESS_MEMTEST_DATA2 = 7'h0F;
  localparam logic [6:0] ADDRESS_MEMTEST_DATA3 = 7'h10;
  localparam logic [6:0] ADDRESS_MEMTEST_LATENCY = 7'h11;
  localparam logic [3:0] ADDRESS_CHANNEL_STATUS_PAGE = 4'h3;

  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_PHR_ERROR = 1;
  localparam int STATUS_SAMPLE_OVERFLOW = 2;
  localparam int STATUS_OUTPUT_OVERFLOW = 3;
  localparam int STATUS_FRAME_ABORTED = 4;
  localparam int STATUS_MEMTEST_DONE = 5;

  logic        register_clk;
  logic        clock_enable;

  logic        toggle_synced;
  logic        cs_n_synced;
  logic        request_seen_reg;
  logic        frame_armed_reg;
  logic        new_request;
  logic        host_access;
  logic        host_write;
  logic        host_read;
  logic [7:0]  write_data;
  logic [7:0]  read_value;
  logic [7:0]  read_data_reg;

  logic        rx_enable_reg;
  logic [2:0]  track_shift_reg;
  logic        soft_reset_request_reg;
  logic        stage_max_clear_reg;
  logic        overrun_count_clear_reg;
  logic [7:0]  stage_max_high_reg;

  logic [5:0]  irq_status_reg;
  logic [5:0]  irq_enable_reg;
  logic [5:0]  status_events;
  logic [5:0]  status_clear;
  logic        sample_overflow_prev_reg;
  logic        output_overflow_prev_reg;
  logic        irq_reg;
  logic        ovf_reg;

  logic [7:0]  phr_error_count_reg;
  logic [7:0]  frame_count_reg;
  logic [7:0]  phr_error_count_base;
  logic [7:0]  frame_count_base;

  logic        memtest_busy_reg;
  logic        memtest_request_reg;
  logic        memtest_waiting_reg;
  logic        memtest_write_reg;
  logic [2:0]  memtest_bank_reg;
  logic [8:0]  memtest_addr_reg;
  logic [31:0] memtest_data_reg;
  logic [7:0]  memtest_count_reg;
  logic [7:0]  memtest_latency_reg;
  logic        memtest_start;
  logic        memtest_write_done;
  logic        memtest_read_done;

  // SPI REQUEST SYNCHRONIZERS
  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request_toggle),
    .q     (toggle_synced)
  );

  sync_2ff u_cs_n_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_synced)
  );

  // CLOCK GATE
  assign clock_enable = new_request
                      | (cs_n_synced & ~frame_armed_reg)
                      | overrun
                      | phr_error
                      | frame_done
                      | frame_aborted
                      | (sample_overflow ^ sample_overflow_prev_reg)
                      | (output_overflow ^ output_overflow_prev_reg)
                      | memtest_busy_reg
                      | soft_reset_request_reg
                      | stage_max_clear_reg
                      | overrun_count_clear_reg;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // HOST ACCESS
  // A request is taken only after spi_cs_n was seen high, so a frame that was already running
  // when the reset ended is dropped.
  assign new_request = toggle_synced ^ request_seen_reg;
  assign host_access = new_request & frame_armed_reg;
  assign host_write = host_access & ~spi_command_read;
  assign host_read = host_access & spi_command_read;
  assign write_data = spi_command_data;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_reg <= 1'b0;
      frame_armed_reg <= 1'b0;
    end else begin
      request_seen_reg <= toggle_synced;

      if (cs_n_synced) begin
        frame_armed_reg <= 1'b1;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable_reg <= 1'b1;
      track_shift_reg <= 3'd3;
      irq_enable_reg <= 6'd0;
      soft_reset_request_reg <= 1'b0;
      stage_max_clear_reg <= 1'b0;
      overrun_count_clear_reg <= 1'b0;
    end else begin
      soft_reset_request_reg <= host_write && spi_command_address == ADDRESS_CONTROL && write_data[0];
      stage_max_clear_reg <= host_write && spi_command_address == ADDRESS_STAGE_MAX_LO;
      overrun_count_clear_reg <= host_write && spi_command_address == ADDRESS_OVERRUN_COUNT;

      if (host_write && spi_command_address == ADDRESS_CONTROL) begin
        rx_enable_reg <= write_data[1];
      end

      if (host_write && spi_command_address == ADDRESS_TRACK_SHIFT) begin
        track_shift_reg <= write_data[2:0];
      end

      if (host_write && spi_command_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable_reg <= write_data[5:0];
      end
    end
  end

  assign soft_reset_request = soft_reset_request_reg;
  assign stage_max_clear = stage_max_clear_reg;
  assign overrun_count_clear = overrun_count_clear_reg;
  assign rx_enable = rx_enable_reg;
  assign track_shift = track_shift_reg;

  // STATUS AND INTERRUPT
  assign status_events[STATUS_OVERRUN] = overrun;
  assign status_events[STATUS_PHR_ERROR] = phr_error;
  assign status_events[STATUS_SAMPLE_OVERFLOW] = sample_overflow & ~sample_overflow_prev_reg;
  assign status_events[STATUS_OUTPUT_OVERFLOW] = output_overflow & ~output_overflow_prev_reg;
  assign status_events[STATUS_FRAME_ABORTED] = frame_aborted;
  assign status_events[STATUS_MEMTEST_DONE] = memtest_write_done | memtest_read_done;

  assign status_clear = (host_write && spi_command_address == ADDRESS_IRQ_STATUS) ? write_data[5:0] : 6'd0;

  // An event in the cycle of a clearing write stays set, so that no event is lost.
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_reg <= 6'd0;
      sample_overflow_prev_reg <= 1'b0;
      output_overflow_prev_reg <= 1'b0;
    end else begin
      irq_status_reg <= (irq_status_reg & ~status_clear) | status_events;
      sample_overflow_prev_reg <= sample_overflow;
      output_overflow_prev_reg <= output_overflow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_reg <= 1'b0;
      ovf_reg <= 1'b0;
    end else begin
      irq_reg <= |(irq_status_reg & irq_enable_reg);
      ovf_reg <= irq_status_reg[STATUS_SAMPLE_OVERFLOW] | irq_status_reg[STATUS_OUTPUT_OVERFLOW];
    end
  end

  assign irq = irq_reg;
  assign ovf = ovf_reg;

  // EVENT COUNTERS
  // A clearing write and an event in the same cycle leave the count at one.
  assign phr_error_count_base = (host_write && spi_command_address == ADDRESS_PHR_ERROR_COUNT) ? 8'd0 : phr_error_count_reg;
  assign frame_count_base = (host_write && spi_command_address == ADDRESS_FRAME_COUNT) ? 8'd0 : frame_count_reg;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      phr_error_count_reg <= 8'd0;
      frame_count_reg <= 8'd0;
    end else begin
      phr_error_count_reg <= (phr_error && phr_error_count_base != 8'hFF) ? phr_error_count_base + 8'd1 : phr_error_count_base;
      frame_count_reg <= frame_done ? frame_count_base + 8'd1 : frame_count_base;
    end
  end

  // MEMORY TEST
  assign memtest_start = host_write && spi_command_address == ADDRESS_MEMTEST_CONTROL && write_data[0]
                       && !rx_enable_reg && !memtest_busy_reg && !soft_reset;
  assign memtest_write_done = memtest_request_reg & memtest_req_grant & memtest_write_reg;
  assign memtest_read_done = memtest_waiting_reg & memtest_rsp_valid;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      memtest_busy_reg <= 1'b0;
      memtest_request_reg <= 1'b0;
      memtest_waiting_reg <= 1'b0;
      memtest_count_reg <= 8'd0;
      memtest_latency_reg <= 8'd0;
    end else begin
      if (memtest_start) begin
        memtest_busy_reg <= 1'b1;
        memtest_request_reg <= 1'b1;
      end else if (memtest_request_reg && memtest_req_grant) begin
        memtest_request_reg <= 1'b0;
        memtest_busy_reg <= ~memtest_write_reg;
        memtest_waiting_reg <= ~memtest_write_reg;
        memtest_count_reg <= 8'd1;
      end else if (memtest_read_done) begin
        memtest_busy_reg <= 1'b0;
        memtest_waiting_reg <= 1'b0;
        memtest_latency_reg <= memtest_count_reg + 8'd1;
      end else if (memtest_waiting_reg && soft_reset) begin
        // A soft reset clears the bank's pipeline with the read data in it, so
        // the read is requested again and granted once the crossbar is ready.
        memtest_request_reg <= 1'b1;
        memtest_waiting_reg <= 1'b0;
      end else if (memtest_waiting_reg && memtest_count_reg != 8'hFF) begin
        memtest_count_reg <= memtest_count_reg + 8'd1;
      end
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      memtest_write_reg <= 1'b0;
      memtest_bank_reg <= 3'd0;
      memtest_addr_reg <= 9'd0;
      memtest_data_reg <= 32'd0;
    end else begin
      if (host_write && spi_command_address == ADDRESS_MEMTEST_CONTROL && !memtest_busy_reg) begin
        memtest_write_reg <= write_data[1];
        memtest_bank_reg <= write_data[6:4];
      end

      if (host_write && spi_command_address == ADDRESS_MEMTEST_ADDR_LO) begin
        memtest_addr_reg[7:0] <= write_data;
      end

      if (host_write && spi_command_address == ADDRESS_MEMTEST_ADDR_HI) begin
        memtest_addr_reg[8] <= write_data[0];
      end

      if (memtest_read_done) begin
        memtest_data_reg <= memtest_rsp_data;
      end else if (host_write && spi_command_address == ADDRESS_MEMTEST_DATA0) begin
        memtest_data_reg[7:0] <= write_data;
      end else if (host_write && spi_command_address == ADDRESS_MEMTEST_DATA1) begin
        memtest_data_reg[15:8] <= write_data;
      end else if (host_write && spi_command_address == ADDRESS_MEMTEST_DATA2) begin
        memtest_data_reg[23:16] <= write_data;
      end else if (host_write && spi_command_address == ADDRESS_MEMTEST_DATA3) begin
        memtest_data_reg[31:24] <= write_data;
      end
    end
  end

  assign memtest_req_valid = memtest_request_reg;
  assign memtest_req_write = memtest_write_reg;
  assign memtest_req_bank = memtest_bank_reg;
  assign memtest_req_addr = memtest_addr_reg;
  assign memtest_req_wdata = memtest_data_reg;
  assign memtest_req_mask = 32'hFFFF_FFFF;
  assign memtest_busy = memtest_busy_reg;

  // READ DATA
  always_comb begin
    read_value = 8'd0;

    case (spi_command_address)
      ADDRESS_ID:              read_value = CHIP_ID;
      ADDRESS_CONTROL:         read_value = {6'd0, rx_enable_reg, soft_reset};
      ADDRESS_TRACK_SHIFT:     read_value = {5'd0, track_shift_reg};
      ADDRESS_IRQ_STATUS:      read_value = {2'd0, irq_status_reg};
      ADDRESS_IRQ_ENABLE:      read_value = {2'd0, irq_enable_reg};
      ADDRESS_OVERRUN_COUNT:   read_value = overrun_count;
      ADDRESS_STAGE_MAX_LO:    read_value = stage_max[7:0];
      ADDRESS_STAGE_MAX_HI:    read_value = stage_max_high_reg;
      ADDRESS_PHR_ERROR_COUNT: read_value = phr_error_count_reg;
      ADDRESS_FRAME_COUNT:     read_value = frame_count_reg;
      ADDRESS_MEMTEST_CONTROL: read_value = {1'b0, memtest_bank_reg, 2'd0, memtest_write_reg, memtest_busy_reg};
      ADDRESS_MEMTEST_ADDR_LO: read_value = memtest_addr_reg[7:0];
      ADDRESS_MEMTEST_ADDR_HI: read_value = {7'd0, memtest_addr_reg[8]};
      ADDRESS_MEMTEST_DATA0:   read_value = memtest_data_reg[7:0];
      ADDRESS_MEMTEST_DATA1:   read_value = memtest_data_reg[15:8];
      ADDRESS_MEMTEST_DATA2:   read_value = memtest_data_reg[23:16];
      ADDRESS_MEMTEST_DATA3:   read_value = memtest_data_reg[31:24];
      ADDRESS_MEMTEST_LATENCY: read_value = memtest_latency_reg;
      default: begin
        if (spi_command_address[6:3] == ADDRESS_CHANNEL_STATUS_PAGE) begin
          read_value = {2'd0, channel_status[spi_command_address[2:0]]};
        end
      end
    endcase
  end

  // STAGE_MAX_HI is the high byte taken when STAGE_MAX_LO is read, so the two reads agree.
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_reg <= 8'd0;
      stage_max_high_reg <= 8'd0;
    end else if (host_read) begin
      read_data_reg <= read_value;

      if (spi_command_address == ADDRESS_STAGE_MAX_LO) begin
        stage_max_high_reg <= stage_max[15:8];
      end
    end
  end

  assign read_data = read_data_reg;

endmodule
