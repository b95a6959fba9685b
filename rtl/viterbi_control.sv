// Job control of the Viterbi decoder: soft value feed, metric swap, survivor rows, tracebacks and bit release.
module viterbi_control #(
  parameter int ACS_UNITS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sequencer
  input  logic        dec_start,
  input  logic [2:0]  dec_chan,
  input  logic        dec_parity,
  input  logic [1:0]  dec_mcs,
  input  logic        dec_field,
  input  logic        dec_first,
  input  logic [6:0]  dec_steps,
  input  logic        dec_last,
  input  logic [1:0]  dec_seed,
  input  logic [10:0] dec_length,
  output logic        dec_done,
  output logic        phr_valid,
  output logic [29:0] phr_bits,

  // Crossbar port of the soft values
  output logic        soft_req_valid,
  output logic [2:0]  soft_req_bank,
  output logic [8:0]  soft_req_addr,
  input  logic        soft_req_grant,
  input  logic        soft_rsp_valid,
  input  logic [31:0] soft_rsp_data,

  // ACS partition
  output logic        bm_valid,
  output logic [7:0]  bm_soft,
  output logic        bm_first,
  input  logic        bm_ready,
  output logic        pm_load_valid,
  output logic [2:0]  pm_load_row,
  output logic [63:0] pm_load_data,
  output logic        pm_store_request,
  input  logic        pm_store_valid,
  input  logic [2:0]  pm_store_row,
  input  logic [63:0] pm_store_data,
  input  logic        dec_valid,
  input  logic        dec_half,
  input  logic [63:0] dec_word,
  output logic        best_request,
  input  logic        best_valid,
  input  logic [5:0]  best_state,

  // Tracker
  output logic        dcs_valid,
  output logic [6:0]  dcs_step,
  output logic [1:0]  dcs_bits,

  // Output path
  output logic        hb_valid,
  output logic        hb_bit,
  output logic [2:0]  hb_chan,
  output logic        hb_first,
  output logic [1:0]  hb_seed,
  output logic        hb_last,
  output logic        host_busy,
  output logic [2:0]  host_chan
);

  localparam bit HALF_RATE = (ACS_UNITS == 32);
  localparam logic [7:0] RELEASE_DEPTH = 8'd48;
  localparam logic [7:0] RELEASE_FILL = 8'd80;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DECODE,
    WAIT_TRACE,
    TRACE,
    FINISH
  } job_state_t;

  logic        gated_clk;
  logic        clock_enable;

  job_state_t  job_state;
  logic [2:0]  job_chan;
  logic        job_field;
  logic        job_first;
  logic [6:0]  job_steps;
  logic        job_last;
  logic [1:0]  job_seed;
  logic [13:0] job_limit;

  logic [13:0] field_step_table [8];
  logic [7:0]  unreleased_table [8];
  logic [13:0] field_step;
  logic [7:0]  unreleased;
  logic [6:0]  steps_loaded;
  logic [6:0]  rows_written;
  logic [6:0]  write_row;
  logic        resident_valid;
  logic [2:0]  resident_chan;

  logic        step_available;
  logic [7:0]  step_soft;
  logic        step_load;
  logic        step_last;
  logic        step_release;
  logic [13:0] field_step_next;
  logic [7:0]  unreleased_next;
  logic        deinterleaver_busy;

  logic [2:0]  load_row;
  logic        metric_enable;
  logic        metric_write;
  logic [5:0]  metric_addr;
  logic [63:0] metric_wdata;
  logic [63:0] metric_rdata;
  logic        metric_reading;
  logic        metric_data_valid;
  logic [2:0]  metric_data_row;
  logic        load_quiet;
  logic [3:0]  store_left;

  logic        survivor_enable_low;
  logic        survivor_enable_high;
  logic        survivor_write;
  logic [8:0]  survivor_addr;
  logic [63:0] survivor_wdata;
  logic        survivor_mask_high;
  logic        survivor_mask_low;
  logic [63:0] survivor_rdata_low;
  logic [63:0] survivor_rdata_high;
  logic        row_complete;

  logic        best_ready;
  logic [5:0]  best_held;
  logic        trace_end;
  logic        trace_release;
  logic [7:0]  trace_skip;
  logic [7:0]  trace_limit;
  logic [7:0]  trace_depth;
  logic [13:0] trace_step;
  logic [6:0]  dcs_counter;
  logic        end_release;
  logic        trace_releases;
  logic        trace_ready;
  logic        trace_start;
  logic [5:0]  trace_state;
  logic [7:0]  trace_length;
  logic        trace_read_valid;
  logic [6:0]  trace_read_row;
  logic        trace_out_valid;
  logic        trace_out_bit;
  logic [1:0]  trace_out_coded;
  logic        trace_busy;
  logic        trace_in_release;

  logic        buffer_write;
  logic        drain_start;
  logic        buffer_busy;

  // CLOCK GATE
  assign clock_enable = dec_start | (job_state != IDLE) | buffer_busy | hb_valid | dec_done
                      | phr_valid | dcs_valid | metric_enable | survivor_enable_low
                      | survivor_enable_high | pm_load_valid;

  clock_gate gate (
    .clk(clk),
    .enable(clock_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // SOFT VALUE FEED
  deinterleaver reader (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(dec_start && job_state == IDLE),
    .chan(dec_chan),
    .parity(dec_parity),
    .steps(dec_steps),
    .soft_req_valid(soft_req_valid),
    .soft_req_bank(soft_req_bank),
    .soft_req_addr(soft_req_addr),
    .soft_req_grant(soft_req_grant),
    .soft_rsp_valid(soft_rsp_valid),
    .soft_rsp_data(soft_rsp_data),
    .step_valid(step_available),
    .step_soft(step_soft),
    .step_take(step_load),
    .busy(deinterleaver_busy)
  );

  // A step waits for the last metric row of a load to leave for the partition.
  assign load_quiet = job_state != LOAD && !metric_reading && !metric_data_valid;
  assign step_load = job_state == DECODE && step_available && (!bm_valid || bm_ready) && load_quiet;
  assign field_step_next = field_step + 14'd1;
  assign unreleased_next = unreleased + 8'd1;
  assign step_last = steps_loaded + 7'd1 == job_steps;
  assign step_release = field_step_next[4:0] == 5'd0 && unreleased_next >= RELEASE_FILL;

  // TRACEBACK START
  // Host bits are released every 32 field steps once 80 are unreleased, and at the field's end.
  assign end_release = job_last || (field_step[4:0] == 5'd0 && unreleased >= RELEASE_FILL);
  assign trace_releases = !trace_end || end_release;
  assign trace_ready = !bm_valid && rows_written == steps_loaded
                    && (best_ready || (trace_end && job_last))
                    && !(trace_releases && buffer_busy);
  assign trace_start = job_state == WAIT_TRACE && trace_ready;
  assign trace_state = (trace_end && job_last) ? 6'd0 : best_held;

  always_comb begin
    trace_length = unreleased;
    if (trace_end) begin
      if (!end_release || {1'b0, job_steps} > unreleased) begin
        trace_length = {1'b0, job_steps};
      end
    end
  end

  // JOB SEQUENCE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= IDLE;
      job_chan <= 3'd0;
      job_field <= 1'b0;
      job_first <= 1'b0;
      job_steps <= 7'd0;
      job_last <= 1'b0;
      job_seed <= 2'd0;
      job_limit <= 14'd0;
      for (int c = 0; c < 8; c++) begin
        field_step_table[c] <= 14'd0;
        unreleased_table[c] <= 8'd0;
      end
      field_step <= 14'd0;
      unreleased <= 8'd0;
      steps_loaded <= 7'd0;
      resident_valid <= 1'b0;
      resident_chan <= 3'd0;
      load_row <= 3'd0;
      store_left <= 4'd0;
      bm_valid <= 1'b0;
      bm_soft <= 8'd0;
      bm_first <= 1'b0;
      best_request <= 1'b0;
      pm_store_request <= 1'b0;
      best_ready <= 1'b0;
      best_held <= 6'd0;
      trace_end <= 1'b0;
      trace_release <= 1'b0;
      trace_skip <= 8'd0;
      trace_limit <= 8'd0;
      dec_done <= 1'b0;
      phr_valid <= 1'b0;
    end else begin
      dec_done <= 1'b0;
      phr_valid <= 1'b0;

      // Step register towards the partition
      if (step_load) begin
        bm_valid <= 1'b1;
        bm_soft <= step_soft;
        bm_first <= job_first && steps_loaded == 7'd0;
        best_request <= step_last ? !job_last : step_release;
        pm_store_request <= step_last && !job_last;
        steps_loaded <= steps_loaded + 7'd1;
        field_step <= field_step_next;
        unreleased <= unreleased_next;
      end else if (bm_ready) begin
        bm_valid <= 1'b0;
        best_request <= 1'b0;
        pm_store_request <= 1'b0;
      end

      if (best_valid) begin
        best_ready <= 1'b1;
        best_held <= best_state;
      end else if (trace_start) begin
        best_ready <= 1'b0;
      end

      if (step_load && step_last && !job_last) begin
        store_left <= 4'd8;
      end else if (pm_store_valid) begin
        store_left <= store_left - 4'd1;
      end

      case (job_state)
        IDLE: begin
          if (dec_start) begin
            job_chan <= dec_chan;
            job_field <= dec_field;
            job_first <= dec_first;
            job_steps <= dec_steps;
            job_last <= dec_last;
            job_seed <= dec_seed;
            job_limit <= {dec_length, 3'd0};
            field_step <= dec_first ? 14'd0 : field_step_table[dec_chan];
            unreleased <= dec_first ? 8'd0 : unreleased_table[dec_chan];
            steps_loaded <= 7'd0;
            load_row <= 3'd0;
            resident_valid <= 1'b1;
            resident_chan <= dec_chan;

            // The partition still holds the metrics of the channel it decoded last.
            if (!dec_first && !(resident_valid && resident_chan == dec_chan)) begin
              job_state <= LOAD;
            end else begin
              job_state <= DECODE;
            end

            assert (dec_steps != 7'd0 && dec_steps <= (7'd12 << dec_mcs) && !deinterleaver_busy);
          end
        end

        LOAD: begin
          load_row <= load_row + 3'd1;
          if (load_row == 3'd7) begin
            job_state <= DECODE;
          end
        end

        DECODE: begin
          if (step_load && (step_last || step_release)) begin
            job_state <= WAIT_TRACE;
            trace_end <= step_last;
          end
        end

        WAIT_TRACE: begin
          if (trace_start) begin
            job_state <= TRACE;
            trace_release <= trace_releases;
            trace_skip <= (trace_end && job_last) ? 8'd0 : RELEASE_DEPTH;
            trace_limit <= unreleased;
          end
        end

        TRACE: begin
          if (!trace_busy) begin
            job_state <= trace_end ? FINISH : DECODE;
            if (trace_release) begin
              unreleased <= (trace_end && job_last) ? 8'd0 : RELEASE_DEPTH;
            end
            phr_valid <= trace_end && job_last && !job_field;
          end
        end

        FINISH: begin
          if (store_left == 4'd0) begin
            job_state <= IDLE;
            dec_done <= 1'b1;
            field_step_table[job_chan] <= field_step;
            unreleased_table[job_chan] <= unreleased;
          end
        end

        default: begin
          job_state <= IDLE;
        end
      endcase
    end
  end

  // METRIC MEMORY
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_enable <= 1'b0;
      metric_write <= 1'b0;
      metric_addr <= 6'd0;
      metric_wdata <= 64'd0;
      metric_reading <= 1'b0;
      metric_data_valid <= 1'b0;
      metric_data_row <= 3'd0;
      pm_load_valid <= 1'b0;
      pm_load_row <= 3'd0;
      pm_load_data <= 64'd0;
    end else begin
      if (pm_store_valid) begin
        metric_enable <= 1'b1;
        metric_write <= 1'b1;
        metric_addr <= {job_chan, pm_store_row};
        metric_wdata <= pm_store_data;
      end else if (job_state == LOAD) begin
        metric_enable <= 1'b1;
        metric_write <= 1'b0;
        metric_addr <= {job_chan, load_row};
      end else begin
        metric_enable <= 1'b0;
        metric_write <= 1'b0;
      end

      // Read data leaves the macro one cycle after its address is taken
      metric_reading <= job_state == LOAD;
      metric_data_valid <= metric_reading;
      metric_data_row <= metric_addr[2:0];
      pm_load_valid <= metric_data_valid;
      if (metric_data_valid) begin
        pm_load_row <= metric_data_row;
        pm_load_data <= metric_rdata;
      end

      assert (!(pm_store_valid && job_state == LOAD));
    end
  end

  metric_sram metric_macro (
    .clk(gated_clk),
    .enable(metric_enable),
    .write(metric_write),
    .addr(metric_addr),
    .wdata(metric_wdata),
    .mask({64{1'b1}}),
    .rdata(metric_rdata)
  );

  // SURVIVOR MEMORY
  // Channel c uses macro c[2], rows {c[1:0], field step modulo 128}.
  assign row_complete = dec_valid && (!HALF_RATE || dec_half);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_enable_low <= 1'b0;
      survivor_enable_high <= 1'b0;
      survivor_write <= 1'b0;
      survivor_addr <= 9'd0;
      survivor_wdata <= 64'd0;
      survivor_mask_high <= 1'b0;
      survivor_mask_low <= 1'b0;
      rows_written <= 7'd0;
      write_row <= 7'd0;
    end else begin
      if (dec_valid) begin
        survivor_enable_low <= !job_chan[2];
        survivor_enable_high <= job_chan[2];
        survivor_write <= 1'b1;
        survivor_addr <= {job_chan[1:0], write_row};
        survivor_wdata <= dec_word;
        survivor_mask_high <= !HALF_RATE || dec_half;
        survivor_mask_low <= !HALF_RATE || !dec_half;
      end else if (trace_read_valid) begin
        survivor_enable_low <= !job_chan[2];
        survivor_enable_high <= job_chan[2];
        survivor_write <= 1'b0;
        survivor_addr <= {job_chan[1:0], trace_read_row};
      end else begin
        survivor_enable_low <= 1'b0;
        survivor_enable_high <= 1'b0;
        survivor_write <= 1'b0;
      end

      if (job_state == IDLE && dec_start) begin
        rows_written <= 7'd0;
        write_row <= dec_first ? 7'd0 : field_step_table[dec_chan][6:0];
      end else if (row_complete) begin
        rows_written <= rows_written + 7'd1;
        write_row <= write_row + 7'd1;
      end

      // Rows of unreleased steps and of the current symbol must all fit in the channel's 128 rows.
      assert (!dec_valid || (unreleased <= 8'd128 && !trace_read_valid));
    end
  end

  survivor_sram survivor_macro_low (
    .clk(gated_clk),
    .enable(survivor_enable_low),
    .write(survivor_write),
    .addr(survivor_addr),
    .wdata(survivor_wdata),
    .mask({{32{survivor_mask_high}}, {32{survivor_mask_low}}}),
    .rdata(survivor_rdata_low)
  );

  survivor_sram survivor_macro_high (
    .clk(gated_clk),
    .enable(survivor_enable_high),
    .write(survivor_write),
    .addr(survivor_addr),
    .wdata(survivor_wdata),
    .mask({{32{survivor_mask_high}}, {32{survivor_mask_low}}}),
    .rdata(survivor_rdata_high)
  );

  // TRACEBACK
  traceback tracer (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(trace_start),
    .start_state(trace_state),
    .start_row(field_step[6:0] - 7'd1),
    .length(trace_length),
    .macro_high(job_chan[2]),
    .read_valid(trace_read_valid),
    .read_row(trace_read_row),
    .row_data_low(survivor_rdata_low),
    .row_data_high(survivor_rdata_high),
    .out_valid(trace_out_valid),
    .out_bit(trace_out_bit),
    .out_coded(trace_out_coded),
    .busy(trace_busy)
  );

  // Outputs come newest first: depth 0 is the newest step of the traceback.
  assign trace_in_release = trace_release && trace_depth >= trace_skip && trace_depth < trace_limit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_depth <= 8'd0;
      trace_step <= 14'd0;
      dcs_counter <= 7'd0;
      dcs_valid <= 1'b0;
      dcs_step <= 7'd0;
      dcs_bits <= 2'd0;
      phr_bits <= 30'd0;
    end else begin
      if (trace_start) begin
        trace_depth <= 8'd0;
        trace_step <= field_step - 14'd1;
        dcs_counter <= job_steps - 7'd1;
      end else if (trace_out_valid) begin
        trace_depth <= trace_depth + 8'd1;
        trace_step <= trace_step - 14'd1;
        dcs_counter <= dcs_counter - 7'd1;
      end

      // Decisions of the symbol for the tracker
      dcs_valid <= trace_out_valid && trace_end && trace_depth < {1'b0, job_steps};
      if (trace_out_valid) begin
        dcs_step <= dcs_counter;
        dcs_bits <= trace_out_coded;
      end

      // Header bits
      if (trace_out_valid && trace_in_release && !job_field && trace_step < 14'd30) begin
        phr_bits[trace_step[4:0]] <= trace_out_bit;
      end
    end
  end

  // HOST BITS
  assign buffer_write = trace_out_valid && trace_in_release && job_field;
  assign drain_start = job_state == TRACE && !trace_busy && trace_release && job_field;

  // A drain outlives its job, so the bits still to come are reported with their channel.
  assign host_busy = drain_start | buffer_busy;
  assign host_chan = drain_start ? job_chan : hb_chan;

  host_bit_buffer host_bits (
    .clk(gated_clk),
    .rst_n(rst_n),
    .write_valid(buffer_write),
    .write_index(trace_step[6:0]),
    .write_bit(trace_out_bit),
    .drain_start(drain_start),
    .drain_first(field_step - {6'd0, trace_limit}),
    .drain_count(trace_limit - trace_skip),
    .drain_limit(job_limit),
    .drain_chan(job_chan),
    .drain_seed(job_seed),
    .busy(buffer_busy),
    .hb_valid(hb_valid),
    .hb_bit(hb_bit),
    .hb_chan(hb_chan),
    .hb_first(hb_first),
    .hb_seed(hb_seed),
    .hb_last(hb_last)
  );

endmodule
