// Frame sequencer: channel frame contexts and dispatch of the front and back stages.
module frame_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_n_registers,
  input  logic            scan_en,

  // REGISTER FILE
  input  logic            rx_enable,
  input  logic [2:0]      track_shift,
  input  logic            stage_max_clear,
  input  logic            overrun_count_clear,
  output logic [15:0]     stage_max,
  output logic            overrun,
  output logic [7:0]      overrun_count,
  output logic            phr_error,
  output logic            frame_done,
  output logic            frame_aborted,
  output logic            stage_busy,
  output logic [7:0][2:0] channel_state,
  output logic [7:0][1:0] channel_mcs,

  // SAMPLE WRITER
  input  logic            blk_done,
  input  logic [2:0]      blk_chan,
  input  logic            blk_slot,
  input  logic            blk_first,
  input  logic            sof_seen,
  input  logic [2:0]      sof_chan,
  input  logic            wr_overrun,
  input  logic [2:0]      wr_overrun_chan,
  output logic [15:0]     slot_busy,

  // FFT
  output logic            fft_start,
  output logic [2:0]      fft_chan,
  output logic            fft_slot,
  input  logic            fft_done,

  // EQUALIZER
  output logic            eq_start,
  output logic [2:0]      eq_chan,
  output logic            eq_slot,
  output logic [1:0]      eq_mode,
  output logic [1:0]      eq_mcs,
  output logic            eq_parity,
  output logic [5:0]      eq_shift,
  output logic [10:0]     eq_symbol,
  input  logic            eq_done,
  input  logic            eq_power_valid,
  input  logic [5:0]      eq_power_msb,

  // DECODER
  output logic            dec_start,
  output logic [2:0]      dec_chan,
  output logic            dec_parity,
  output logic [1:0]      dec_mcs,
  output logic            dec_field,
  output logic            dec_first,
  output logic [6:0]      dec_steps,
  output logic            dec_last,
  output logic [1:0]      dec_seed,
  output logic [10:0]     dec_length,
  input  logic            dec_done,
  input  logic            phr_valid,
  input  logic [29:0]     phr_bits,
  input  logic            host_busy,
  input  logic [2:0]      host_chan,

  // TRACKER
  output logic            trk_start,
  output logic [2:0]      trk_chan,
  output logic            trk_slot,
  output logic [1:0]      trk_mcs,
  output logic [10:0]     trk_symbol,
  output logic [2:0]      trk_shift,
  input  logic            trk_done,
  input  logic            trk_power_valid,
  input  logic [5:0]      trk_power_msb,

  // OUTPUT PATH
  output logic            close_valid,
  output logic [2:0]      close_chan,
  output logic            close_kind
);

  // Frame states, also reported in CHANNEL_STATUS
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LTF1 = 3'd1;
  localparam logic [2:0] STATE_LTF2 = 3'd2;
  localparam logic [2:0] STATE_PHR = 3'd3;
  localparam logic [2:0] STATE_PSDU = 3'd4;

  // Block kinds
  localparam logic [2:0] KIND_LTF1 = 3'd0;
  localparam logic [2:0] KIND_LTF2 = 3'd1;
  localparam logic [2:0] KIND_PHR0 = 3'd2;
  localparam logic [2:0] KIND_PHR2 = 3'd4;
  localparam logic [2:0] KIND_PSDU = 3'd5;

  localparam logic [1:0] FRONT_IDLE = 2'd0;
  localparam logic [1:0] FRONT_FFT = 2'd1;
  localparam logic [1:0] FRONT_WAIT = 2'd2;
  localparam logic [1:0] FRONT_EQUALIZER = 2'd3;

  localparam logic [1:0] BACK_IDLE = 2'd0;
  localparam logic [1:0] BACK_DECODER = 2'd1;
  localparam logic [1:0] BACK_TRACKER = 2'd2;

  localparam logic [15:0] STAGE_LIMIT = 16'd1600;

  // Close record kinds
  localparam logic CLOSE_PHR_ERROR = 1'b0;
  localparam logic CLOSE_ABORTED = 1'b1;

  // channel contexts
  logic [2:0]  state [8];
  logic [1:0]  phr_count [8];
  logic [1:0]  mcs [8];
  logic [10:0] length [8];
  logic [1:0]  seed [8];
  logic [13:0] steps_left [8];
  logic [5:0]  power_msb [8];
  logic [10:0] symbol_count [8];    // data symbols of the frame sent to the decoder
  logic [7:0]  psdu_started;
  logic [7:0]  psdu_open;       // header passed, last PSDU decode not yet started
  logic [7:0]  parity;
  logic [7:0]  back_pending;    // decode or tracker job queued or running
  logic [7:0]  close_pending;
  logic [7:0]  close_kinds;

  // front stage
  logic [1:0]  front_state;
  logic [2:0]  front_chan;
  logic        front_slot;
  logic [2:0]  front_kind;
  logic        front_dead;
  logic        front_last;
  logic [15:0] front_time;

  // back stage
  logic [1:0]  back_state;
  logic [2:0]  back_chan;
  logic        back_slot;
  logic [2:0]  back_kind;
  logic [1:0]  back_mcs;
  logic [10:0] back_symbol;
  logic        back_dead;
  logic        back_last;
  logic        back_phr_seen;
  logic [15:0] back_time;

  logic        gated_clk;
  logic        sequencer_active;

  // queues
  logic        front_queue_push;
  logic        front_queue_pop;
  logic        front_queue_empty;
  logic        front_queue_occupied;
  logic        front_queue_full;
  logic        front_head_live;
  logic [2:0]  front_head_chan;
  logic [3:0]  front_head_data;
  logic        back_queue_pop;
  logic        back_queue_empty;
  logic        back_queue_occupied;
  logic        back_queue_full;
  logic        back_head_live;
  logic [2:0]  back_head_chan;
  logic [5:0]  back_head_data;

  logic [2:0]  block_kind;
  logic        block_accept;
  logic        block_drop;
  logic        queue_drop_event;     // block lost to a full queue in the previous cycle
  logic [2:0]  queue_drop_channel;

  logic [7:0]  kill_sof;
  logic [7:0]  kill_external;
  logic [7:0]  kill_phr;
  logic [7:0]  kill;
  logic        front_running;
  logic        back_running;
  logic        front_killed;
  logic        back_killed_external;
  logic        back_killed;

  // registered reports
  logic        block_event;
  logic [2:0]  block_channel;
  logic        block_slot;
  logic        block_opens_frame;
  logic        sof_event;
  logic [2:0]  sof_channel;
  logic        drop_event;
  logic [2:0]  drop_channel;
  logic        fft_finished;
  logic        eq_finished;
  logic        eq_power_event;
  logic [5:0]  eq_power_value;
  logic        dec_finished;
  logic        header_event;
  logic        header_good;
  logic [1:0]  header_mcs;
  logic [10:0] header_length;
  logic [1:0]  header_seed;
  logic        trk_finished;
  logic        trk_power_event;
  logic [5:0]  trk_power_value;
  logic [10:0] received_length;
  logic        received_good;
  logic        phr_accept;
  logic        phr_pass;
  logic        phr_fail;

  logic        front_try;
  logic        front_discard;
  logic        front_launch;
  logic        front_abandon;
  logic        eq_launch;
  logic        front_finish;
  logic        front_push_back;
  logic        front_release;
  logic [2:0]  front_head_kind;
  logic        front_head_slot;
  logic [1:0]  eq_mcs_next;
  logic [6:0]  front_steps;

  logic        back_try;
  logic        back_launch;
  logic [2:0]  back_head_kind;
  logic        back_head_slot;
  logic        back_head_parity;
  logic        back_head_psdu;
  logic [6:0]  back_head_steps;
  logic        back_head_last;
  logic        back_decoder_end;
  logic        trk_launch;
  logic        back_tracker_end;
  logic        back_end;
  logic        back_release;
  logic        frame_complete;

  logic [15:0] slot_set;
  logic [15:0] slot_release;
  logic [7:0]  close_ready;
  logic        host_busy_reg;
  logic [2:0]  host_chan_reg;
  logic [2:0]  close_pick;
  logic        close_any;
  logic [1:0]  overrun_events;
  logic        front_overrun;
  logic        back_overrun;
  logic [15:0] stage_time_peak;

  // HELPERS
  function automatic logic [6:0] symbol_steps(input logic [1:0] rate);
    return 7'd12 << rate;
  endfunction

  function automatic logic [1:0] repetition_log2(input logic [1:0] rate);
    case (rate)
      2'd0: return 2'd2;
      2'd1: return 2'd1;
      2'd2: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [5:0] soft_shift(input logic [5:0] msb, input logic [1:0] rate);
    logic [6:0] total;
    total = {1'b0, msb} + {5'd0, repetition_log2(rate)};
    if (total <= 7'd9) begin
      return 6'd0;
    end else if (total >= 7'd49) begin
      return 6'd40;
    end else begin
      return 6'(total - 7'd9);
    end
  endfunction

  // CRC-8 over header bits 0 to 21, x^8 + x^2 + x + 1, preset to ones, sent inverted
  function automatic logic [7:0] header_check(input logic [21:0] bits);
    logic [7:0] remainder;
    logic feedback;
    remainder = 8'hff;
    for (int index = 0; index < 22; index++) begin
      feedback = bits[index] ^ remainder[7];
      remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return ~remainder;
  endfunction

  // CLOCK GATE
  assign front_running = front_state != FRONT_IDLE;
  assign back_running = back_state != BACK_IDLE;

  assign sequencer_active = blk_done | sof_seen | wr_overrun
                          | fft_done | eq_done | eq_power_valid
                          | dec_done | phr_valid | trk_done | trk_power_valid
                          | block_event | sof_event | drop_event
                          | fft_finished | eq_finished | eq_power_event
                          | dec_finished | header_event | trk_finished | trk_power_event
                          | stage_max_clear | overrun_count_clear
                          | front_running | back_running
                          | front_queue_occupied | back_queue_occupied | queue_drop_event | (|close_pending)
                          | fft_start | eq_start | dec_start | trk_start | close_valid
                          | overrun | phr_error | frame_done | frame_aborted;

  clock_gate gate (
    .clk         (clk),
    .enable      (sequencer_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTERS
  // Every report is registered before use, which keeps the writer's and the
  // decoder's wires and the header check out of the dispatch paths.
  always_comb begin
    for (int index = 0; index < 11; index++) begin
      received_length[10 - index] = phr_bits[6 + index];
    end
    received_good = ~(phr_bits[0] | phr_bits[1] | phr_bits[2])
                  & (received_length != 11'd0)
                  & (header_check(phr_bits[21:0]) == {phr_bits[22], phr_bits[23], phr_bits[24], phr_bits[25],
                                                      phr_bits[26], phr_bits[27], phr_bits[28], phr_bits[29]});
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_event <= 1'b0;
      block_channel <= '0;
      block_slot <= 1'b0;
      block_opens_frame <= 1'b0;
      sof_event <= 1'b0;
      sof_channel <= '0;
      drop_event <= 1'b0;
      drop_channel <= '0;
      fft_finished <= 1'b0;
      eq_finished <= 1'b0;
      eq_power_event <= 1'b0;
      eq_power_value <= '0;
      dec_finished <= 1'b0;
      header_event <= 1'b0;
      header_good <= 1'b0;
      header_mcs <= '0;
      header_length <= '0;
      header_seed <= '0;
      trk_finished <= 1'b0;
      trk_power_event <= 1'b0;
      trk_power_value <= '0;
    end else begin
      block_event <= blk_done;
      block_channel <= blk_chan;
      block_slot <= blk_slot;
      block_opens_frame <= blk_first;
      sof_event <= sof_seen;
      sof_channel <= sof_chan;
      drop_event <= wr_overrun;
      drop_channel <= wr_overrun_chan;
      fft_finished <= fft_done;
      eq_finished <= eq_done;
      eq_power_event <= eq_power_valid;
      eq_power_value <= eq_power_msb;
      dec_finished <= dec_done;
      header_event <= phr_valid;
      header_good <= received_good;
      header_mcs <= {phr_bits[3], phr_bits[4]};
      header_length <= received_length;
      header_seed <= {phr_bits[19], phr_bits[20]};
      trk_finished <= trk_done;
      trk_power_event <= trk_power_valid;
      trk_power_value <= trk_power_msb;
    end
  end

  // FRAME KILLS
  // A new smp_sof, a block dropped by the writer or a block lost to a full
  // queue ends the channel's frame. A failed header does the same from the
  // decoder.
  always_comb begin
    kill_sof = '0;
    kill_external = '0;
    for (int channel = 0; channel < 8; channel++) begin
      kill_sof[channel] = sof_event & (sof_channel == 3'(channel));
      kill_external[channel] = kill_sof[channel]
                             | (drop_event & (drop_channel == 3'(channel)))
                             | (queue_drop_event & (queue_drop_channel == 3'(channel)));
    end
  end

  assign block_drop = block_event & (state[block_channel] != STATE_IDLE) & front_queue_full;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_drop_event <= 1'b0;
      queue_drop_channel <= '0;
    end else begin
      queue_drop_event <= block_drop;
      queue_drop_channel <= block_channel;
    end
  end

  // The last PSDU decode is the end of its frame and is never killed.
  assign back_killed_external = back_dead | (kill_external[back_chan] & ~back_last);

  // A header result counts unless its job was killed in an earlier cycle.
  assign phr_accept = header_event & (back_state == BACK_DECODER) & (back_kind == KIND_PHR2) & ~back_dead;
  assign phr_pass = phr_accept & header_good;
  assign phr_fail = (phr_accept & ~header_good)
                  | ((back_state == BACK_DECODER) & (back_kind == KIND_PHR2) & dec_finished
                     & ~back_dead & ~back_phr_seen & ~phr_accept);

  assign kill_phr = {7'd0, phr_fail} << back_chan;
  assign kill = kill_external | kill_phr;
  assign back_killed = back_killed_external | phr_fail;
  assign front_killed = front_dead | kill[front_chan];

  // BLOCK COMPLETION
  always_comb begin
    case (state[block_channel])
      STATE_LTF1: block_kind = KIND_LTF1;
      STATE_LTF2: block_kind = KIND_LTF2;
      STATE_PHR: block_kind = KIND_PHR0 + {1'b0, phr_count[block_channel]};
      default: block_kind = KIND_PSDU;
    endcase
  end

  assign block_accept = block_event & (state[block_channel] != STATE_IDLE) & ~kill[block_channel] & ~front_queue_full;
  assign front_queue_push = block_accept;

  // FRONT STAGE CONTROL
  assign front_head_slot = front_head_data[3];
  assign front_head_kind = front_head_data[2:0];

  assign front_try = (front_state == FRONT_IDLE) & rx_enable & ~front_queue_empty & ~kill[front_head_chan];
  assign front_queue_pop = front_try;
  assign front_discard = front_try & front_head_live & (state[front_head_chan] == STATE_IDLE);
  assign front_launch = front_try & front_head_live & (state[front_head_chan] != STATE_IDLE);

  assign front_abandon = (((front_state == FRONT_FFT) & fft_finished) | (front_state == FRONT_WAIT))
                       & (front_killed | (state[front_chan] == STATE_IDLE));
  assign eq_launch = (front_state == FRONT_WAIT) & ~front_killed & (state[front_chan] != STATE_IDLE)
                   & ~back_pending[front_chan] & ~back_queue_full;
  assign front_finish = (front_state == FRONT_EQUALIZER) & eq_finished;
  assign front_push_back = front_finish & ~front_killed & (front_kind >= KIND_PHR0);
  assign front_release = front_abandon | (front_finish & (~front_push_back | front_last));

  assign eq_mcs_next = (front_kind == KIND_PSDU) ? mcs[front_chan] : 2'd0;
  assign front_steps = symbol_steps(mcs[front_chan]);

  // BACK STAGE CONTROL
  assign back_head_slot = back_head_data[5];
  assign back_head_kind = back_head_data[4:2];
  assign back_head_parity = back_head_data[1];
  assign back_head_last = back_head_data[0];
  assign back_head_psdu = back_head_kind == KIND_PSDU;
  assign back_head_steps = symbol_steps(mcs[back_head_chan]);

  assign back_try = (back_state == BACK_IDLE) & rx_enable & ~back_queue_empty & ~kill[back_head_chan];
  assign back_queue_pop = back_try;
  assign back_launch = back_try & back_head_live;

  assign back_decoder_end = (back_state == BACK_DECODER) & dec_finished & (back_killed | back_last);
  assign trk_launch = (back_state == BACK_DECODER) & dec_finished & ~back_killed & ~back_last;
  assign back_tracker_end = (back_state == BACK_TRACKER) & trk_finished;
  assign back_end = back_decoder_end | back_tracker_end;
  assign back_release = back_end & ~back_last;
  assign frame_complete = back_decoder_end & back_last & ~back_killed;

  job_queue #(
    .DEPTH (16),
    .WIDTH (4)
  ) front_queue (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .push         (front_queue_push),
    .push_channel (block_channel),
    .push_data    ({block_slot, block_kind}),
    .pop          (front_queue_pop),
    .purge        (kill),
    .empty        (front_queue_empty),
    .occupied     (front_queue_occupied),
    .full         (front_queue_full),
    .head_live    (front_head_live),
    .head_channel (front_head_chan),
    .head_data    (front_head_data)
  );

  // A channel has at most one live back job, so eight entries suffice.
  // Dropped entries waiting behind a running job can still fill the queue,
  // and the equalizer then waits for room.
  job_queue #(
    .DEPTH (8),
    .WIDTH (6)
  ) back_queue (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .push         (front_push_back),
    .push_channel (front_chan),
    .push_data    ({front_slot, front_kind, eq_parity, front_last}),
    .pop          (back_queue_pop),
    .purge        (kill),
    .empty        (back_queue_empty),
    .occupied     (back_queue_occupied),
    .full         (back_queue_full),
    .head_live    (back_head_live),
    .head_channel (back_head_chan),
    .head_data    (back_head_data)
  );

  // SLOT HOLD
  // A killed channel releases every slot that no running stage still uses.
  always_comb begin
    slot_set = '0;
    slot_release = '0;
    if (block_accept) begin
      slot_set[{block_channel, block_slot}] = 1'b1;
    end
    if (front_release) begin
      slot_release[{front_chan, front_slot}] = 1'b1;
    end
    if (front_discard) begin
      slot_release[{front_head_chan, front_head_slot}] = 1'b1;
    end
    if (back_release) begin
      slot_release[{back_chan, back_slot}] = 1'b1;
    end
    for (int slot = 0; slot < 16; slot++) begin
      if (kill[slot / 2]
          && !(front_running && ({front_chan, front_slot} == 4'(slot)))
          && !(back_running && !back_last && ({back_chan, back_slot} == 4'(slot)))) begin
        slot_release[slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy & ~slot_release) | slot_set;
    end
  end

  // CHANNEL CONTEXT UPDATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 8; channel++) begin
        state[channel] <= STATE_IDLE;
        phr_count[channel] <= '0;
        mcs[channel] <= '0;
        length[channel] <= '0;
        seed[channel] <= '0;
        steps_left[channel] <= '0;
        power_msb[channel] <= '0;
        symbol_count[channel] <= '0;
      end
      psdu_started <= '0;
      psdu_open <= '0;
      parity <= '0;
      back_pending <= '0;
    end else begin
      // block completion
      if (block_accept) begin
        case (state[block_channel])
          STATE_LTF1: begin
            state[block_channel] <= STATE_LTF2;
          end
          STATE_LTF2: begin
            state[block_channel] <= STATE_PHR;
            phr_count[block_channel] <= 2'd0;
          end
          STATE_PHR: begin
            if (phr_count[block_channel] == 2'd2) begin
              state[block_channel] <= STATE_PSDU;
            end
            phr_count[block_channel] <= phr_count[block_channel] + 2'd1;
          end
          default: begin
          end
        endcase
      end

      // equalizer launch
      if (eq_launch && (front_kind >= KIND_PHR0)) begin
        parity[front_chan] <= ~parity[front_chan];
      end

      // header result
      if (phr_pass) begin
        mcs[back_chan] <= header_mcs;
        length[back_chan] <= header_length;
        seed[back_chan] <= header_seed;
        steps_left[back_chan] <= {header_length, 3'd0} + 14'd6;
        psdu_open[back_chan] <= 1'b1;
      end

      // decoder launch
      if (back_launch) begin
        symbol_count[back_head_chan] <= symbol_count[back_head_chan] + 11'd1;
        if (back_head_psdu) begin
          psdu_started[back_head_chan] <= 1'b1;
          if (back_head_last) begin
            steps_left[back_head_chan] <= '0;
            state[back_head_chan] <= STATE_IDLE;
            psdu_open[back_head_chan] <= 1'b0;
          end else begin
            steps_left[back_head_chan] <= steps_left[back_head_chan] - {7'd0, back_head_steps};
          end
        end
      end

      // power reports
      if (eq_power_event && (front_state == FRONT_EQUALIZER) && (front_kind == KIND_LTF2) && !front_killed) begin
        power_msb[front_chan] <= eq_power_value;
      end
      if (trk_power_event && (back_state == BACK_TRACKER) && !back_killed) begin
        power_msb[back_chan] <= trk_power_value;
      end

      // back stage interlock
      if (front_push_back) begin
        back_pending[front_chan] <= 1'b1;
      end
      if (back_end) begin
        back_pending[back_chan] <= 1'b0;
      end

      // frame kills
      for (int channel = 0; channel < 8; channel++) begin
        if (kill[channel]) begin
          state[channel] <= kill_sof[channel] ? STATE_LTF1 : STATE_IDLE;
          phr_count[channel] <= '0;
          mcs[channel] <= '0;
          symbol_count[channel] <= '0;
          psdu_started[channel] <= 1'b0;
          psdu_open[channel] <= 1'b0;
          parity[channel] <= 1'b0;
          if (!(back_running && (back_chan == 3'(channel)))) begin
            back_pending[channel] <= 1'b0;
          end
        end
      end
    end
  end

  // FRONT STAGE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      front_chan <= '0;
      front_slot <= 1'b0;
      front_kind <= '0;
      front_dead <= 1'b0;
      front_last <= 1'b0;
      front_time <= '0;
      fft_start <= 1'b0;
      fft_chan <= '0;
      fft_slot <= 1'b0;
      eq_start <= 1'b0;
      eq_chan <= '0;
      eq_slot <= 1'b0;
      eq_mode <= '0;
      eq_mcs <= '0;
      eq_parity <= 1'b0;
      eq_shift <= '0;
      eq_symbol <= '0;
    end else begin
      fft_start <= 1'b0;
      eq_start <= 1'b0;

      if (front_running && front_time != 16'hffff) begin
        front_time <= front_time + 16'd1;
      end

      if (front_running && kill[front_chan]) begin
        front_dead <= 1'b1;
      end

      case (front_state)
        FRONT_IDLE: begin
          if (front_launch) begin
            front_state <= FRONT_FFT;
            front_chan <= front_head_chan;
            front_slot <= front_head_slot;
            front_kind <= front_head_kind;
            front_dead <= 1'b0;
            front_time <= '0;
            fft_start <= 1'b1;
            fft_chan <= front_head_chan;
            fft_slot <= front_head_slot;
          end
        end
        FRONT_FFT: begin
          if (front_abandon) begin
            front_state <= FRONT_IDLE;
          end else if (fft_finished) begin
            front_state <= FRONT_WAIT;
          end
        end
        FRONT_WAIT: begin
          if (front_abandon) begin
            front_state <= FRONT_IDLE;
          end else if (eq_launch) begin
            front_state <= FRONT_EQUALIZER;
            front_last <= (front_kind == KIND_PSDU) & (steps_left[front_chan] <= {7'd0, front_steps});
            eq_start <= 1'b1;
            eq_chan <= front_chan;
            eq_slot <= front_slot;
            eq_mode <= front_kind == KIND_LTF1 ? 2'd0 : front_kind == KIND_LTF2 ? 2'd1 : 2'd2;
            eq_mcs <= eq_mcs_next;
            eq_parity <= parity[front_chan];
            eq_shift <= soft_shift(power_msb[front_chan], eq_mcs_next);
            eq_symbol <= symbol_count[front_chan];
          end
        end
        default: begin
          if (front_finish) begin
            front_state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // BACK STAGE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_state <= BACK_IDLE;
      back_chan <= '0;
      back_slot <= 1'b0;
      back_kind <= '0;
      back_mcs <= '0;
      back_symbol <= '0;
      back_dead <= 1'b0;
      back_last <= 1'b0;
      back_phr_seen <= 1'b0;
      back_time <= '0;
      dec_start <= 1'b0;
      dec_chan <= '0;
      dec_parity <= 1'b0;
      dec_mcs <= '0;
      dec_field <= 1'b0;
      dec_first <= 1'b0;
      dec_steps <= '0;
      dec_last <= 1'b0;
      dec_seed <= '0;
      dec_length <= '0;
      trk_start <= 1'b0;
      trk_chan <= '0;
      trk_slot <= 1'b0;
      trk_mcs <= '0;
      trk_symbol <= '0;
      trk_shift <= '0;
    end else begin
      dec_start <= 1'b0;
      trk_start <= 1'b0;

      if (back_running && back_time != 16'hffff) begin
        back_time <= back_time + 16'd1;
      end

      if (back_running && back_killed) begin
        back_dead <= 1'b1;
      end

      if (phr_accept) begin
        back_phr_seen <= 1'b1;
      end

      case (back_state)
        BACK_IDLE: begin
          if (back_launch) begin
            back_state <= BACK_DECODER;
            back_chan <= back_head_chan;
            back_slot <= back_head_slot;
            back_kind <= back_head_kind;
            back_mcs <= back_head_psdu ? mcs[back_head_chan] : 2'd0;
            back_symbol <= symbol_count[back_head_chan];
            back_dead <= 1'b0;
            back_last <= back_head_last;
            back_phr_seen <= 1'b0;
            back_time <= '0;
            dec_start <= 1'b1;
            dec_chan <= back_head_chan;
            dec_parity <= back_head_parity;
            dec_mcs <= back_head_psdu ? mcs[back_head_chan] : 2'd0;
            dec_field <= back_head_psdu;
            dec_first <= back_head_psdu ? ~psdu_started[back_head_chan] : (back_head_kind == KIND_PHR0);
            dec_steps <= !back_head_psdu ? 7'd12 : back_head_last ? steps_left[back_head_chan][6:0] : back_head_steps;
            dec_last <= back_head_psdu ? back_head_last : (back_head_kind == KIND_PHR2);
            dec_seed <= seed[back_head_chan];
            dec_length <= length[back_head_chan];
          end
        end
        BACK_DECODER: begin
          if (back_decoder_end) begin
            back_state <= BACK_IDLE;
          end else if (trk_launch) begin
            back_state <= BACK_TRACKER;
            trk_start <= 1'b1;
            trk_chan <= back_chan;
            trk_slot <= back_slot;
            trk_mcs <= back_mcs;
            trk_symbol <= back_symbol;
            trk_shift <= track_shift;
          end
        end
        default: begin
          if (back_tracker_end) begin
            back_state <= BACK_IDLE;
          end
        end
      endcase
    end
  end

  // CLOSE RECORDS
  // A close waits until no decode of its channel runs and no bit of its
  // channel is left in the host-bit buffer, so it follows every byte released
  // for the old frame. A drain starts only while its decode runs, which covers
  // the cycle that the registered busy flag lags.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy_reg <= 1'b0;
      host_chan_reg <= 3'd0;
    end else begin
      host_busy_reg <= host_busy;
      host_chan_reg <= host_chan;
    end
  end

  always_comb begin
    close_ready = close_pending;
    if (back_running) begin
      close_ready[back_chan] = 1'b0;
    end
    if (host_busy_reg) begin
      close_ready[host_chan_reg] = 1'b0;
    end
    close_pick = '0;
    for (int channel = 7; channel >= 0; channel--) begin
      if (close_ready[channel]) begin
        close_pick = 3'(channel);
      end
    end
    close_any = |close_ready;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= '0;
      close_kinds <= '0;
      close_valid <= 1'b0;
      close_chan <= '0;
      close_kind <= 1'b0;
    end else begin
      close_valid <= close_any;
      if (close_any) begin
        close_chan <= close_pick;
        close_kind <= close_kinds[close_pick];
        close_pending[close_pick] <= 1'b0;
      end
      for (int channel = 0; channel < 8; channel++) begin
        if (kill_phr[channel]) begin
          close_pending[channel] <= 1'b1;
          close_kinds[channel] <= CLOSE_PHR_ERROR;
        end else if (kill_external[channel] && psdu_open[channel]) begin
          close_pending[channel] <= 1'b1;
          close_kinds[channel] <= CLOSE_ABORTED;
        end
      end
    end
  end

  // STAGE TIMING
  assign front_overrun = front_running & (front_time == STAGE_LIMIT + 16'd1);
  assign back_overrun = back_running & (back_time == STAGE_LIMIT + 16'd1);
  assign overrun_events = {1'b0, front_overrun} + {1'b0, back_overrun} + {1'b0, drop_event | block_drop};

  always_comb begin
    stage_time_peak = '0;
    if (front_running) begin
      stage_time_peak = front_time;
    end
    if (back_running && back_time > stage_time_peak) begin
      stage_time_peak = back_time;
    end
  end

  // STAGE_MAX and OVERRUN_COUNT are registers, so they keep their values over
  // a soft reset and take the core reset alone.
  always_ff @(posedge gated_clk or negedge rst_n_registers) begin
    if (!rst_n_registers) begin
      stage_max <= '0;
      overrun_count <= '0;
    end else begin
      if (stage_max_clear) begin
        stage_max <= '0;
      end else if (stage_time_peak > stage_max) begin
        stage_max <= stage_time_peak;
      end

      if (overrun_count_clear) begin
        overrun_count <= {6'd0, overrun_events};
      end else if ({1'b0, overrun_count} + {7'd0, overrun_events} > 9'd255) begin
        overrun_count <= 8'd255;
      end else begin
        overrun_count <= overrun_count + {6'd0, overrun_events};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      phr_error <= 1'b0;
      frame_done <= 1'b0;
      frame_aborted <= 1'b0;
    end else begin
      overrun <= overrun_events != 2'd0;
      phr_error <= phr_fail;
      frame_done <= frame_complete;
      frame_aborted <= 1'b0;
      for (int channel = 0; channel < 8; channel++) begin
        if (kill_external[channel] && state[channel] != STATE_IDLE) begin
          frame_aborted <= 1'b1;
        end
      end
    end
  end

  // STATUS
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      channel_state[channel] = state[channel];
      channel_mcs[channel] = mcs[channel];
    end
  end

  assign stage_busy = front_running | back_running;

  // CHECKS
  first_block_opens_frame: assert property (@(posedge clk)
    !(block_event && state[block_channel] != STATE_IDLE && !kill[block_channel]) || (block_opens_frame == (state[block_channel] == STATE_LTF1)));

  held_slot_not_written: assert property (@(posedge clk) !block_accept || !slot_busy[{block_channel, block_slot}]);

endmodule
