module baitfish_tb;

  import bench_pkg::*;

  // REGISTER MAP
  localparam logic [6:0] RegId = 7'h00;
  localparam logic [6:0] RegControl = 7'h01;
  localparam logic [6:0] RegTrackShift = 7'h02;
  localparam logic [6:0] RegIrqStatus = 7'h03;
  localparam logic [6:0] RegIrqEnable = 7'h04;
  localparam logic [6:0] RegOverrunCount = 7'h05;
  localparam logic [6:0] RegStageMaxLow = 7'h06;
  localparam logic [6:0] RegStageMaxHigh = 7'h07;
  localparam logic [6:0] RegPhrErrorCount = 7'h08;
  localparam logic [6:0] RegFrameCount = 7'h09;
  localparam logic [6:0] RegMemtestControl = 7'h0A;
  localparam logic [6:0] RegMemtestAddressLow = 7'h0B;
  localparam logic [6:0] RegMemtestAddressHigh = 7'h0C;
  localparam logic [6:0] RegMemtestData = 7'h0D;
  localparam logic [6:0] RegMemtestLatency = 7'h11;
  localparam logic [6:0] RegChannelStatus = 7'h18;

  localparam logic [7:0] IrqOverrun = 8'h01;
  localparam logic [7:0] IrqPhrError = 8'h02;
  localparam logic [7:0] IrqSampleOverflow = 8'h04;
  localparam logic [7:0] IrqFrameAborted = 8'h10;
  localparam logic [7:0] IrqMemtestDone = 8'h20;

  localparam logic [7:0] ControlSoftReset = 8'h01;
  localparam logic [7:0] ControlRxEnable = 8'h02;

  localparam realtime SymbolPeriod = 120_000.0;
  localparam int SlotLimit = 1800;
  localparam int StageLimit = 1600;
  localparam int BlockSamples = 160;
  localparam int FirstPsduBlock = 5;  // two LTF and three PHR symbols ahead
  localparam int PsduSteps = 96;      // trellis steps of an MCS3 symbol
  localparam int WindowFirstBlock = 5;
  localparam int WindowBlocks = 3;
  localparam int LatencyLimit = 6;
  localparam realtime BlockLatency = 130.0;   // block completion after its last I word, in ns

  // PINS
  logic        smp_clk;
  logic [11:0] smp_data;
  logic        smp_valid;
  logic        smp_sof;
  logic [2:0]  smp_chan;
  logic        out_clk;
  logic [7:0]  out_data;
  logic [2:0]  out_chan;
  logic        out_valid;
  logic        out_start;
  logic        out_end;
  logic        out_error;
  logic        clk_core;
  logic        rst_n;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic        ovf;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  // Chip inputs are pad nets
  wire        smp_clk_pad = smp_clk;
  wire [11:0] smp_data_pad = smp_data;
  wire        smp_valid_pad = smp_valid;
  wire        smp_sof_pad = smp_sof;
  wire [2:0]  smp_chan_pad = smp_chan;
  wire        clk_core_pad = clk_core;
  wire        rst_n_pad = rst_n;
  wire        spi_sclk_pad = spi_sclk;
  wire        spi_cs_n_pad = spi_cs_n;
  wire        spi_mosi_pad = spi_mosi;
  wire [3:0]  scan_in_pad = scan_in;
  wire        scan_en_pad = scan_en;
  wire        test_mode_pad = test_mode;

  baitfish_rx dut (
    .smp_clk   (smp_clk_pad),
    .smp_data  (smp_data_pad),
    .smp_valid (smp_valid_pad),
    .smp_sof   (smp_sof_pad),
    .smp_chan  (smp_chan_pad),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_end   (out_end),
    .out_error (out_error),
    .clk_core  (clk_core_pad),
    .rst_n     (rst_n_pad),
    .spi_sclk  (spi_sclk_pad),
    .spi_cs_n  (spi_cs_n_pad),
    .spi_mosi  (spi_mosi_pad),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .ovf       (ovf),
    .scan_in   (scan_in_pad),
    .scan_out  (scan_out),
    .scan_en   (scan_en_pad),
    .test_mode (test_mode_pad)
  );

  sample_driver driver (
    .smp_clk   (smp_clk),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_sof   (smp_sof),
    .smp_chan  (smp_chan)
  );

  spi_host spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  output_monitor monitor (
    .rst_n     (rst_n),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_end   (out_end),
    .out_error (out_error)
  );

  case_store cases ();

  // CLOCKS
  // The three clocks start at unrelated offsets and never share an edge pattern
  real period_ns;
  bit core_clock_run;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clock_run = 1'b1;
    clk_core = 1'b0;
    #1.713;
    forever begin
      #(period_ns / 2.0);
      if (core_clock_run || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    smp_clk = 1'b0;
    #5.291;
    forever #15.625 smp_clk = ~smp_clk;
  end

  // BENCH STATE
  int unsigned errors;
  realtime watchdog_limit;
  bit pins_checked;
  string test;
  int slot_limit;                   // +slot_limit lowers it for the negative run
  longint unsigned core_cycles;

  initial begin
    errors = 0;
    slot_limit = SlotLimit;
    void'($value$plusargs("slot_limit=%d", slot_limit));
    core_cycles = 0;
    pins_checked = 1'b0;
    watchdog_limit = 20_000_000.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;

    // rst_n starts high so that its fall is an edge for every asynchronous
    // reset, and falls before the first rising edge of any clock, so that no
    // register is clocked from its power-up state
    rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
  end

  task automatic fail(input string message);
    if (errors < 40) $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test, message);
    if (errors == 40) $display("BENCH FAIL %0.1f ns %s: further failures are counted only", $realtime, test);
    errors++;
  endtask

  // WATCHDOG
  initial begin
    forever begin
      #10_000.0;
      if ($realtime > watchdog_limit) begin
        $display("BENCH FAIL %0.1f ns %s: watchdog, the run did not finish", $realtime, test);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  always @(posedge clk_core) core_cycles++;

  // PIN ASSERTIONS
  int unsigned valid_rises;

  always @(posedge out_valid) valid_rises++;

  always @(posedge clk_core) begin
    if (pins_checked && rst_n) begin
      assert (!$isunknown({irq, ovf, scan_out, out_clk}))
        else fail("irq, ovf, scan_out or out_clk unknown after reset");
      assert (spi_cs_n || !$isunknown(spi_miso))
        else fail("spi_miso unknown inside a frame");
      assert (test_mode || scan_out == 4'd0)
        else fail($sformatf("scan_out is %h with test_mode low", scan_out));
    end
  end

  // Every interrupt is enabled in the symbol window, and the sequencer raises
  // OVERRUN for any stage past 1,600 cycles and for any slot still held
  bit window_open;
  bit window_irq_seen;

  always @(posedge clk_core) begin
    if (window_open && irq !== 1'b0 && !window_irq_seen) begin
      window_irq_seen = 1'b1;
      fail("irq rose inside the symbol window");
    end
  end

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // REGISTER ACCESS
  function automatic string register_name(input logic [6:0] address);
    case (address)
      RegId: return "ID";
      RegControl: return "CONTROL";
      RegTrackShift: return "TRACK_SHIFT";
      RegIrqStatus: return "IRQ_STATUS";
      RegIrqEnable: return "IRQ_ENABLE";
      RegOverrunCount: return "OVERRUN_COUNT";
      RegStageMaxLow: return "STAGE_MAX_LO";
      RegStageMaxHigh: return "STAGE_MAX_HI";
      RegPhrErrorCount: return "PHR_ERROR_COUNT";
      RegFrameCount: return "FRAME_COUNT";
      RegMemtestControl: return "MEMTEST_CONTROL";
      RegMemtestAddressLow: return "MEMTEST_ADDR_LO";
      RegMemtestAddressHigh: return "MEMTEST_ADDR_HI";
      RegMemtestLatency: return "MEMTEST_LATENCY";
      default: begin
        if (address >= RegMemtestData && address < RegMemtestData + 4) return $sformatf("MEMTEST_DATA%0d", address - RegMemtestData);
        if (address >= RegChannelStatus && address < RegChannelStatus + 8) return $sformatf("CHANNEL_STATUS%0d", address - RegChannelStatus);
        return $sformatf("register %02h", address);
      end
    endcase
  endfunction

  task automatic write_register(input logic [6:0] address, input logic [7:0] data);
    spi.write(address, data);
  endtask

  // spi_miso stays 0 through the command and dummy bytes
  task automatic read_register(input logic [6:0] address, output logic [7:0] data);
    logic [23:0] received;
    spi.transfer(24, {1'b1, address, 16'd0}, received);
    if (received[23:8] !== 16'd0) fail($sformatf("spi_miso not 0 before the data byte of a %s read (%04h)", register_name(address), received[23:8]));
    data = received[7:0];
  endtask

  task automatic write_long_frame(input logic [47:0] frame_bits);
    logic sampled;
    spi.open_frame(frame_bits[47]);
    for (int index = 0; index < 48; index++) spi.clock_bit(index == 47, index < 47 ? frame_bits[46 - index] : 1'b0, sampled);
    spi.close_frame(spi.release_delay);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [7:0] mask, input logic [7:0] value);
    logic [7:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %02h, expected %02h (mask %02h)", register_name(address), data, value, mask));
    end
  endtask

  // irq is the OR of IRQ_STATUS and IRQ_ENABLE, ovf the OR of the two overflow bits
  task automatic check_irq(input logic [7:0] status_expected, input logic [7:0] status_mask);
    logic [7:0] status;
    logic [7:0] again;
    logic [7:0] enable;
    for (int attempt = 0; attempt < 3; attempt++) begin
      read_register(RegIrqStatus, status);
      read_register(RegIrqEnable, enable);
      read_register(RegIrqStatus, again);
      if (status == again) break;
    end
    if ((status & status_mask) !== (status_expected & status_mask)) begin
      fail($sformatf("IRQ_STATUS reads %02h, expected %02h (mask %02h)", status, status_expected, status_mask));
    end
    assert (irq === |(status & enable))
      else fail($sformatf("irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, status, enable));
    assert (ovf === (status[2] | status[3]))
      else fail($sformatf("ovf is %b with IRQ_STATUS %02h", ovf, status));
  endtask

  // RESETS
  task automatic cut_all_frames();
    for (int chan = 0; chan < 8; chan++) monitor.cut(chan, driver.sofs_sent[chan]);
  endtask

  // Chip reset of the specified minimum length, released at the given offset after a smp_clk rising edge
  task automatic chip_reset(input realtime width, input realtime phase);
    rst_n = 1'b0;
    cut_all_frames();
    #(width);
    @(posedge smp_clk);
    #(phase);
    rst_n = 1'b1;
    cut_all_frames();
  endtask

  // First SPI frame 100 ns after the release, as the specification allows
  task automatic power_on();
    wait_until(377.0);
    rst_n = 1'b1;
    pins_checked = 1'b1;
    #(100.0);
    expect_register(RegId, 8'hFF, 8'hB5);
  endtask

  // CASE TRAFFIC
  task automatic push_noise(input int chan, input int count);
    for (int index = 0; index < count; index++) begin
      driver.push(chan, 1'b0, 12'($signed($urandom_range(8)) - 4), 12'($signed($urandom_range(8)) - 4));
    end
  endtask

  // Queues the stream of one channel of a case on a chip channel, and the
  // records that the model gives for it. from_sof drops the samples ahead of
  // the first smp_sof; optional lets every good frame be dropped whole.
  task automatic send_stream(input string name, input int source, input int chan, input bit from_sof, input bit optional);
    int index;
    int first;
    int frame;
    int unsigned sof_base;
    logic [7:0] bytes [$];
    logic [7:0] data;
    logic start;
    logic stop;
    logic error;
    string label;

    cases.load(name);
    index = cases.find_channel(source);
    if (index < 0) begin
      errors++;
      return;
    end
    cases.load_samples(index);
    first = from_sof ? cases.frame_start[index][0] : 0;
    sof_base = driver.sofs_queued[chan];
    for (int sample = first; sample < cases.sample_count[index]; sample++) begin
      driver.push(chan, cases.is_start(index, sample), cases.sample_i(sample), cases.sample_q(sample));
    end

    // Records of the source channel, grouped by frame
    frame = 0;
    while (frame < cases.frame_count[index] && !cases.leaves_records(index, frame)) frame++;
    bytes.delete();
    for (int record = 0; record < cases.record_count; record++) begin
      if (cases.record_field(record, 0) != 8'(source)) continue;
      data = cases.record_field(record, 1);
      start = cases.record_field(record, 2)[0];
      stop = cases.record_field(record, 3)[0];
      error = cases.record_field(record, 4)[0];
      label = $sformatf("%s_ch%0d.%0d", name, source, frame);
      if (start && bytes.size() != 0) fail($sformatf("%s: expected records start twice", label));
      if (error) begin
        monitor.expect_frame(chan, cases.is_cut(index, frame) ? FRAME_ABORTED : FRAME_PHR_ERROR, sof_base + frame, label, bytes);
      end else begin
        bytes.push_back(data);
        if (stop) monitor.expect_frame(chan, optional ? FRAME_OPTIONAL : FRAME_GOOD, sof_base + frame, label, bytes);
      end
      if (error || stop) begin
        bytes.delete();
        frame++;
        while (frame < cases.frame_count[index] && !cases.leaves_records(index, frame)) frame++;
      end
    end
  endtask

  // Waits until every queued sample was sent and every expected record was seen
  task automatic wait_outputs(input realtime timeout, input string what);
    realtime deadline;
    deadline = $realtime + timeout;
    while ((!driver.idle() || monitor.outstanding() != 0) && $realtime < deadline) #(1000.0);
    #(2 * SymbolPeriod / 8);
    monitor.settle();
    if (monitor.outstanding() != 0 || !driver.idle()) begin
      fail($sformatf("%s: outputs missing after %0.0f us", what, timeout / 1000.0));
      monitor.report_missing();
      for (int chan = 0; chan < 8; chan++) monitor.expected[chan].delete();
    end
  endtask

  // MEMORY TEST
  function automatic logic [31:0] bank_pattern(input int bank, input int row);
    return {8'h10 + 8'(bank), 8'hA5 ^ 8'(bank), 8'h3C + 8'(row), 8'(bank << 4) | 8'h09};
  endfunction

  task automatic memtest_access(input int bank, input bit write);
    logic [7:0] control;
    write_register(RegMemtestControl, 8'(bank << 4) | (write ? 8'h03 : 8'h01));
    for (int poll = 0; poll < 8; poll++) begin
      read_register(RegMemtestControl, control);
      if (!control[0]) break;
    end
    if (control[0]) fail($sformatf("memory test of bank %0d: START did not clear", bank));
  endtask

  task automatic memory_test(output int latency_common);
    int latency [8];
    logic [7:0] data;
    logic [31:0] word;
    int row;

    write_register(RegControl, 8'h00);
    write_register(RegIrqStatus, IrqMemtestDone);

    for (int pass = 0; pass < 2; pass++) begin
      row = pass == 0 ? 9'h1A5 : 9'h05A;

      // Write every bank before reading any
      write_register(RegMemtestAddressLow, 8'(row));
      write_register(RegMemtestAddressHigh, 8'(row >> 8));
      for (int bank = 0; bank < 8; bank++) begin
        word = bank_pattern(bank, row);
        for (int part = 0; part < 4; part++) write_register(RegMemtestData + 7'(part), word[8 * part +: 8]);
        memtest_access(bank, 1'b1);
      end
      check_irq(IrqMemtestDone, IrqMemtestDone);
      write_register(RegIrqStatus, IrqMemtestDone);

      for (int bank = 0; bank < 8; bank++) begin
        memtest_access(bank, 1'b0);
        word = 32'd0;
        for (int part = 0; part < 4; part++) begin
          read_register(RegMemtestData + 7'(part), data);
          word[8 * part +: 8] = data;
        end
        if (word !== bank_pattern(bank, row)) begin
          fail($sformatf("memory test bank %0d row %03h reads %08h, expected %08h", bank, row, word, bank_pattern(bank, row)));
        end
        read_register(RegMemtestLatency, data);
        latency[bank] = int'(data);
      end
    end

    latency_common = latency[0];
    for (int bank = 0; bank < 8; bank++) begin
      $display("bench: bank %0d read latency %0d cycles", bank, latency[bank]);
      if (latency[bank] != latency[0]) fail($sformatf("bank %0d read latency %0d differs from bank 0 (%0d)", bank, latency[bank], latency[0]));
    end
    if (latency_common < 1 || latency_common > LatencyLimit) fail($sformatf("read latency %0d outside 1 to %0d cycles", latency_common, LatencyLimit));

    write_register(RegIrqStatus, IrqMemtestDone);
    write_register(RegControl, ControlRxEnable);
    expect_register(RegControl, 8'h03, ControlRxEnable);
  endtask

  task automatic read_stage_max(output int value);
    logic [7:0] low;
    logic [7:0] high;
    read_register(RegStageMaxLow, low);
    read_register(RegStageMaxHigh, high);
    value = int'({high, low});
  endtask

  // HELPERS
  // Waits until the channels in the mask have no frame left to check
  task automatic wait_channels(input logic [7:0] mask, input realtime timeout, input string what);
    realtime deadline;
    bit busy;
    deadline = $realtime + timeout;
    do begin
      #(1000.0);
      busy = 1'b0;
      for (int chan = 0; chan < 8; chan++) begin
        if (mask[chan] && monitor.pending_on(chan) != 0) busy = 1'b1;
      end
    end while (busy && $realtime < deadline);
    if (busy) begin
      fail($sformatf("%s: frames missing after %0.0f us", what, timeout / 1000.0));
      monitor.report_missing();
    end
  endtask

  task automatic wait_samples(input int chan, input int unsigned count);
    while (driver.samples_sent[chan] < count) @(driver.period_started);
  endtask

  task automatic expect_counters();
    expect_register(RegFrameCount, 8'hFF, 8'(monitor.frames_done));
    expect_register(RegPhrErrorCount, 8'hFF, 8'(monitor.frames_phr_error));
  endtask

  // Short frames at MCS3, one or two PSDU symbols
  task automatic send_short(input int chan, input bit optional);
    send_stream("pad_bits", chan % 2 == 0 ? 7 : 6, chan, 1'b1, optional);
  endtask

  task automatic send_long(input int chan);
    send_stream("workload", chan, chan, 1'b0, 1'b0);
  endtask

  // Queues the first kept samples of a case's first frame, from its smp_sof.
  // The frame closes with an abort record after exactly its first released
  // bytes.
  task automatic send_cut(input string name, input int source, input int chan, input int kept, input int released);
    int index;
    int first;
    logic [7:0] bytes [$];

    cases.load(name);
    index = cases.find_channel(source);
    if (index < 0) begin
      errors++;
      return;
    end
    cases.load_samples(index);
    first = cases.frame_start[index][0];
    for (int record = 0; record < cases.record_count && bytes.size() < released; record++) begin
      if (cases.record_field(record, 0) == 8'(source)) bytes.push_back(cases.record_field(record, 1));
    end
    if (bytes.size() != released) fail($sformatf("case %s channel %0d has fewer than %0d bytes", name, source, released));
    monitor.expect_cut(chan, driver.sofs_queued[chan], $sformatf("%s_ch%0d.cut", name, source), bytes, released);
    for (int sample = first; sample < first + kept; sample++) begin
      driver.push(chan, cases.is_start(index, sample), cases.sample_i(sample), cases.sample_q(sample));
    end
  endtask

  // BUS TIMING
  // Gives the time at which the I word of a sample goes out, for a channel
  // that leads its bus periods
  task automatic wait_sample(input int chan, input int unsigned index, output realtime sent);
    while (driver.samples_sent[chan] < index) @(driver.period_started);
    if (driver.samples_sent[chan] != index) fail($sformatf("channel %0d: sample %0d went out before the bench waited for it", chan, index));
    sent = driver.period_time;
  endtask

  // Starts a write so that its 16th SCLK rising edge comes at the given time
  task automatic write_register_at(input logic [6:0] address, input logic [7:0] data, input realtime edge_time);
    realtime lead;
    lead = spi.SelectLead + 30 * spi.HalfPeriod;
    if ($realtime > edge_time - lead || spi.frame_end_time + spi.SelectGap > edge_time - lead) begin
      fail($sformatf("%s write cannot reach its 16th SCLK edge at %0.1f ns", register_name(address), edge_time));
    end
    wait_until(edge_time - lead);
    write_register(address, data);
  endtask

  // SYMBOL WINDOW
  // Blocks complete in the same bus period on all eight channels, so the three
  // symbol periods from block 5 hold the 24 channel-symbols of blocks 5 to 7,
  // every frame open. The pipeline is idle at the end of each period, where
  // STAGE_MAX is cleared, so the value read at the window's end bounds every
  // stage of those 24 channel-symbols. The read may take in the first cycles
  // of block 8's first stage.
  task automatic check_symbol_window(input int unsigned frame_start, output int stage_max_before);
    int unsigned block_done;
    int unsigned symbol;
    int unsigned bytes_due;
    int checked;
    int stage_max;
    logic [7:0] overruns;
    logic [7:0] status;
    realtime start_time;
    realtime end_time;
    longint unsigned start_cycle;
    longint unsigned cycles;

    // Idle end of the period before
    block_done = frame_start + BlockSamples * (WindowFirstBlock + 1);
    wait_samples(0, block_done - 40);
    read_stage_max(stage_max_before);
    write_register(RegStageMaxLow, 8'h00);
    read_stage_max(stage_max);
    if (stage_max != 0) fail($sformatf("STAGE_MAX reads %0d after its clear before the symbol window, a stage is still running", stage_max));

    // The window starts with the bus period that carries block 5's last sample
    wait_samples(0, block_done - 1);
    start_time = $realtime;
    start_cycle = core_cycles;
    window_irq_seen = 1'b0;
    window_open = 1'b1;
    checked = 0;
    for (int chan = 0; chan < 8; chan++) begin
      read_register(RegChannelStatus + 7'(chan), status);
      if (status[2:0] != 3'd4) fail($sformatf("CHANNEL_STATUS%0d reads state %0d at the start of the symbol window, expected 4", chan, status[2:0]));
    end

    // Bits older than the last 48 trellis steps are out once a symbol is decoded
    for (int block = 1; block <= WindowBlocks; block++) begin
      wait_samples(0, block_done + BlockSamples * block - 1);
      symbol = WindowFirstBlock + block - 1 - FirstPsduBlock;
      bytes_due = (PsduSteps * (symbol + 1) - 48) / 8;
      for (int chan = 0; chan < 8; chan++) begin
        if (monitor.received[chan] < bytes_due) begin
          fail($sformatf("channel %0d: %0d bytes out after PSDU symbol %0d, expected %0d before the next block", chan, monitor.received[chan], symbol, bytes_due));
        end else begin
          checked++;
        end
      end
    end

    // Three symbol periods of the bus are 43,197 cycles of the bench's 8.334 ns
    // clk_core, so the window runs on to 43,200
    while (core_cycles - start_cycle < WindowBlocks * 14_400) @(posedge clk_core);
    cycles = core_cycles - start_cycle;
    end_time = $realtime;
    read_stage_max(stage_max);
    window_open = 1'b0;
    read_register(RegOverrunCount, overruns);
    for (int chan = 0; chan < 8; chan++) begin
      read_register(RegChannelStatus + 7'(chan), status);
      if (status[2:0] != 3'd4) fail($sformatf("CHANNEL_STATUS%0d reads state %0d after the symbol window, expected 4", chan, status[2:0]));
    end

    $display("bench: symbol window %0.1f to %0.1f us, %0d symbol periods, %0d clk_core cycles, all eight channels in the PSDU",
             start_time / 1000.0, end_time / 1000.0, WindowBlocks, cycles);
    $display("bench: symbol window %0d of %0d channel-symbols checked, every stage at most STAGE_MAX %0d of the %0d-cycle slot, OVERRUN_COUNT %0d",
             checked, 8 * WindowBlocks, stage_max, slot_limit, overruns);
    $display("FIGURE window_cycles %0d", cycles);
    $display("FIGURE window_symbols %0d", checked);
    $display("FIGURE window_slot_cycles %0d", stage_max);
    if (checked != 8 * WindowBlocks) fail($sformatf("%0d of %0d channel-symbols decoded in the symbol window", checked, 8 * WindowBlocks));
    if (stage_max == 0) fail("STAGE_MAX reads 0 after the symbol window");
    if (stage_max > slot_limit) fail($sformatf("STAGE_MAX %0d cycles in the symbol window exceeds the %0d-cycle slot", stage_max, slot_limit));
    if (overruns != 8'd0) fail($sformatf("OVERRUN_COUNT is %0d after the symbol window", overruns));
  endtask

  // WORKLOAD
  // The eight MCS3 frames start in the same sample period, so every channel
  // completes its symbols together with the others.
  task automatic test_workload();
    int stage_max;
    int stage_max_before;
    logic [7:0] overruns;
    int latency;

    watchdog_limit = 4_000_000.0;
    power_on();
    write_register(RegIrqEnable, 8'h3F);

    for (int chan = 0; chan < 8; chan++) begin
      push_noise(chan, 11);
      send_stream("workload", chan, chan, 1'b1, 1'b0);
    end
    fork
      check_symbol_window(11, stage_max_before);
      wait_outputs(20 * SymbolPeriod, "workload");
    join

    check_irq(8'h00, 8'h1F);
    // STAGE_MAX of the whole run, across the window's clear
    read_stage_max(stage_max);
    if (stage_max_before > stage_max) stage_max = stage_max_before;
    read_register(RegOverrunCount, overruns);
    expect_counters();
    memory_test(latency);

    $display("FIGURE slot_cycles %0d", stage_max);
    $display("FIGURE overruns %0d", overruns);
    $display("FIGURE read_latency %0d", latency);
    if (stage_max > slot_limit) fail($sformatf("STAGE_MAX %0d cycles exceeds the %0d-cycle slot", stage_max, slot_limit));
    if (stage_max == 0) fail("STAGE_MAX reads 0 after the workload");
    if (overruns != 0) fail($sformatf("OVERRUN_COUNT is %0d", overruns));

    // Clearing the statistics
    write_register(RegStageMaxLow, 8'h00);
    expect_register(RegStageMaxLow, 8'hFF, 8'h00);
    expect_register(RegStageMaxHigh, 8'hFF, 8'h00);
    write_register(RegFrameCount, 8'h00);
    expect_register(RegFrameCount, 8'hFF, 8'h00);
  endtask

  // EVERY MCS, PHR ERRORS AND PAD BITS
  // Streams of three cases share the eight channels, two in a row on most.
  task automatic test_mcs();
    logic [7:0] status;
    int mcs_channel [4];

    watchdog_limit = 5_000_000.0;
    power_on();
    write_register(RegIrqEnable, IrqPhrError);

    send_stream("mcs_each", 1, 0, 1'b0, 1'b0);
    send_stream("header_error", 2, 1, 1'b0, 1'b0);
    send_stream("mcs_each", 3, 2, 1'b0, 1'b0);
    send_stream("pad_bits", 6, 2, 1'b0, 1'b0);
    send_stream("mcs_each", 4, 3, 1'b0, 1'b0);
    send_stream("pad_bits", 7, 3, 1'b0, 1'b0);
    send_stream("mcs_each", 6, 4, 1'b0, 1'b0);
    send_stream("pad_bits", 5, 4, 1'b0, 1'b0);
    send_stream("header_error", 5, 5, 1'b0, 1'b0);
    send_stream("pad_bits", 0, 5, 1'b0, 1'b0);
    send_stream("pad_bits", 1, 6, 1'b0, 1'b0);
    send_stream("pad_bits", 2, 6, 1'b0, 1'b0);
    send_stream("pad_bits", 3, 7, 1'b0, 1'b0);
    send_stream("pad_bits", 4, 7, 1'b0, 1'b0);

    // In the PSDU the status shows the PHR's MCS
    mcs_channel = '{0, 2, 3, 4};
    wait_samples(4, 1250);
    for (int mcs = 0; mcs < 4; mcs++) begin
      read_register(RegChannelStatus + 7'(mcs_channel[mcs]), status);
      if (status[5:4] != 2'(mcs)) fail($sformatf("CHANNEL_STATUS%0d reads %02h in an MCS%0d PSDU", mcs_channel[mcs], status, mcs));
      if (status[2:0] != 3'd4) fail($sformatf("CHANNEL_STATUS%0d reads state %0d in a PSDU, expected 4", mcs_channel[mcs], status[2:0]));
    end

    wait_outputs(30 * SymbolPeriod, "mcs");
    for (int chan = 0; chan < 8; chan++) expect_register(RegChannelStatus + 7'(chan), 8'h07, 8'h00);
    expect_counters();
    check_irq(IrqPhrError, 8'h3F);
    if (irq !== 1'b1) fail("irq low with PHR_ERROR pending and enabled");

    write_register(RegIrqStatus, IrqPhrError);
    check_irq(8'h00, 8'h3F);
    write_register(RegPhrErrorCount, 8'h00);
    expect_register(RegPhrErrorCount, 8'hFF, 8'h00);
  endtask

  // DEEP FADE IN MID-FRAME
  task automatic test_fade();
    watchdog_limit = 4_000_000.0;
    power_on();
    send_stream("deep_fade", 0, 5, 1'b0, 1'b0);
    wait_outputs(30 * SymbolPeriod, "deep fade");
    expect_counters();
    check_irq(8'h00, 8'h3F);
  endtask

  // EARLY SMP_SOF
  // A new smp_sof ends the old frame: in the PSDU with bytes released, after
  // the PHR before any byte, and inside the PHR (no record at all).
  task automatic test_sof();
    watchdog_limit = 6_000_000.0;
    power_on();
    write_register(RegIrqEnable, IrqFrameAborted);

    send_stream("early_start", 0, 0, 1'b0, 1'b0);
    send_stream("early_start", 1, 3, 1'b0, 1'b0);
    send_stream("early_start", 2, 6, 1'b0, 1'b0);

    // Channel 1 is cut two samples after its first PSDU symbol, while the FFT
    // transforms that symbol. Its blocks end at least 23 samples away from
    // those of the other channels, so the front stage is free for it.
    push_noise(1, 145);
    send_cut("pad_bits", 6, 1, 6 * 160 + 2, 0);
    send_short(1, 1'b0);
    wait_outputs(30 * SymbolPeriod, "early smp_sof");
    expect_counters();
    check_irq(IrqFrameAborted, 8'h3F);
    if (irq !== 1'b1) fail("irq low with FRAME_ABORTED pending and enabled");
    write_register(RegIrqStatus, IrqFrameAborted);
    check_irq(8'h00, 8'h3F);

    cut_around_first_release();
  endtask

  // EARLY SMP_SOF AROUND THE FIRST RELEASE
  // Five channels, 20 samples apart, are cut by a new frame's smp_sof 8 to 14
  // samples into block 6. At 8 samples block 5 is still in the equalizer, so
  // no byte comes out. From 10 to 12 the back stage is decoding block 5, whose
  // end is the field's first release of 6 bytes, and at 14 those bytes are
  // out. The 6 bytes come before the abort record, and no bit of the killed
  // frame follows it.
  task automatic cut_around_first_release();
    int cut_at [5];
    int chan;

    cut_at = '{8, 10, 11, 12, 14};
    for (int index = 0; index < 5; index++) begin
      chan = index + 1;
      push_noise(chan, 20 * index);
      send_cut("workload", chan, chan, 6 * BlockSamples + cut_at[index], cut_at[index] < 10 ? 0 : 6);
      send_short(chan, 1'b0);
    end
    driver.lead = '{1, 2, 3, 4, 5};
    wait_outputs(16 * SymbolPeriod, "smp_sof around the first release");
    driver.lead.delete();
    expect_counters();
    check_irq(IrqFrameAborted, 8'h3F);
    write_register(RegIrqStatus, IrqFrameAborted);
  endtask

  // LOW SNR
  // Every PSDU decodes with byte errors, so its bytes match the model's only
  // if every FFT point, soft value, estimate and traceback is bit-exact. The
  // even channels run ahead of the odd ones, so consecutive jobs share a quad.
  task automatic test_low_snr();
    int stage_max;
    logic [7:0] overruns;

    watchdog_limit = 4_000_000.0;
    power_on();
    write_register(RegIrqEnable, 8'h3F);
    for (int chan = 0; chan < 8; chan++) send_stream("low_snr", chan, chan, 1'b0, 1'b0);
    wait_outputs(30 * SymbolPeriod, "low SNR");
    expect_counters();
    check_irq(8'h00, 8'h3F);
    if (irq !== 1'b0) fail("irq high after a run without events");

    // Stages that share a quad stay within their limit
    read_stage_max(stage_max);
    read_register(RegOverrunCount, overruns);
    $display("bench: STAGE_MAX %0d cycles with consecutive jobs on one quad", stage_max);
    if (stage_max == 0 || stage_max > StageLimit) fail($sformatf("STAGE_MAX %0d cycles outside 1 to %0d", stage_max, StageLimit));
    if (overruns != 8'd0) fail($sformatf("OVERRUN_COUNT is %0d", overruns));
  endtask

  // FIELD STARTS
  // Four MCS3 frames a channel at an SNR where the first trellis steps of each
  // PSDU are ambiguous. A field's first step follows another channel's steps,
  // whose metrics have often wrapped in a four-symbol PSDU, so the bytes match
  // the model's only if that step starts from the reset metrics.
  task automatic test_field_starts();
    watchdog_limit = 6_000_000.0;
    power_on();
    write_register(RegIrqEnable, 8'h3F);
    for (int chan = 0; chan < 8; chan++) send_stream("field_starts", chan, chan, 1'b0, 1'b0);
    wait_outputs(40 * SymbolPeriod, "field starts");
    expect_counters();
    check_irq(8'h00, 8'h3F);
  endtask

  // OVERRUN
  // With RX_ENABLE low no job starts, so every channel soon finds a slot still
  // held when its next block starts. The block is dropped and the frame is
  // closed with an error record. OVERRUN_COUNT keeps its count through writes
  // to other registers until it is written itself.
  task automatic test_overrun();
    logic [7:0] overruns;
    logic [7:0] again;
    logic [7:0] status;

    watchdog_limit = 12_000_000.0;
    power_on();
    write_register(RegIrqEnable, IrqOverrun);

    for (int chan = 0; chan < 8; chan++) begin
      push_noise(chan, 11 + 3 * chan);
      send_stream("workload", chan, chan, 1'b1, 1'b0);
      monitor.expected[chan][monitor.expected[chan].size() - 1].kind = FRAME_ABORTED;
    end

    // Stop in the second PSDU symbol, after every PHR was taken
    wait_samples(0, 1060);
    write_register(RegControl, 8'h00);
    read_register(RegOverrunCount, overruns);
    if (overruns != 8'd0) fail($sformatf("OVERRUN_COUNT is %0d before any slot was held", overruns));
    for (int chan = 0; chan < 8; chan++) begin
      read_register(RegChannelStatus + 7'(chan), status);
      if (status[2:0] != 3'd4) fail($sformatf("CHANNEL_STATUS%0d reads state %0d in a PSDU, expected 4", chan, status[2:0]));
    end
    wait_samples(0, 1560);
    if (irq !== 1'b1) fail("irq low after overruns with OVERRUN enabled");
    for (int chan = 0; chan < 8; chan++) expect_register(RegChannelStatus + 7'(chan), 8'h07, 8'h00);
    write_register(RegControl, ControlRxEnable);

    wait_channels(8'hFF, 8 * SymbolPeriod, "overrun, aborted frames");
    check_irq(IrqOverrun | IrqFrameAborted, 8'h3F);
    read_register(RegOverrunCount, overruns);
    $display("bench: OVERRUN_COUNT %0d after %0d aborted frames", overruns, monitor.frames_aborted);
    if (monitor.frames_aborted != 8) fail($sformatf("%0d frames aborted, expected 8", monitor.frames_aborted));
    if (overruns < 8'd8) fail($sformatf("OVERRUN_COUNT is %0d after eight frames lost blocks", overruns));
    soft_reset_keeps_registers();

    // Writes elsewhere keep the count, its own write clears it
    write_register(RegIrqStatus, IrqOverrun | IrqFrameAborted);
    write_register(RegTrackShift, 8'h03);
    write_register(RegStageMaxLow, 8'h00);
    write_register(RegFrameCount, 8'h00);
    check_irq(8'h00, 8'h3F);
    expect_register(RegOverrunCount, 8'hFF, overruns);
    write_register(RegOverrunCount, 8'h00);
    read_register(RegOverrunCount, again);
    if (again != 8'd0) fail($sformatf("OVERRUN_COUNT reads %0d after it was written", again));

    // Every channel decodes again
    for (int chan = 0; chan < 8; chan++) begin
      driver.truncate(chan, 0);
      push_noise(chan, 5 * chan);
      send_short(chan, 1'b0);
    end
    wait_outputs(16 * SymbolPeriod, "overrun recovery");
    expect_register(RegFrameCount, 8'hFF, 8'd8);
    expect_register(RegOverrunCount, 8'hFF, 8'd0);
    check_irq(8'h00, 8'h3F);

    pause_reception();
    test_reception_off();
  endtask

  // SOFT RESET AFTER OVERRUNS
  // Every register keeps its value over a soft reset that keeps reception
  // on, and CONTROL.SOFT_RESET reads 0 again after its 32 cycles.
  task automatic soft_reset_keeps_registers();
    logic [6:0] addresses [$];
    logic [7:0] kept [$];
    logic [7:0] value;
    int stage_max;

    write_register(RegTrackShift, 8'h05);
    write_register(RegMemtestAddressLow, 8'h9C);
    write_register(RegMemtestAddressHigh, 8'h01);
    for (int part = 0; part < 4; part++) write_register(RegMemtestData + 7'(part), 8'h3A + 8'(17 * part));
    addresses = '{RegControl, RegTrackShift, RegIrqStatus, RegIrqEnable, RegOverrunCount, RegStageMaxLow, RegStageMaxHigh,
                  RegPhrErrorCount, RegFrameCount, RegMemtestControl, RegMemtestAddressLow, RegMemtestAddressHigh,
                  RegMemtestData, RegMemtestData + 7'd1, RegMemtestData + 7'd2, RegMemtestData + 7'd3, RegMemtestLatency};
    foreach (addresses[index]) begin
      read_register(addresses[index], value);
      kept.push_back(value);
    end
    stage_max = int'({kept[6], kept[5]});
    $display("bench: before the soft reset OVERRUN_COUNT %0d, STAGE_MAX %0d, IRQ_STATUS %02h", kept[4], stage_max, kept[2]);
    if (stage_max == 0) fail("STAGE_MAX reads 0 before the soft reset");

    write_register(RegControl, ControlSoftReset | ControlRxEnable);
    #(2000.0);
    foreach (addresses[index]) begin
      read_register(addresses[index], value);
      if (value !== kept[index]) fail($sformatf("%s reads %02h after a soft reset, %02h before it", register_name(addresses[index]), value, kept[index]));
    end
  endtask

  // RECEPTION PAUSED
  // Channel 2 ends its frame in block 5 and sends a block of noise after it,
  // and channel 5 runs 20 samples behind. RX_ENABLE is low from before block 5
  // until after the noise block, so the front queue holds channel 2's last
  // symbol, channel 5's first PSDU symbol and the noise block. Channel 2's
  // frame has ended when the noise block reaches the head, so the block is
  // dropped without a record.
  task automatic pause_reception();
    int unsigned base;
    int unsigned done_before;
    logic [7:0] status;

    base = driver.samples_sent[5];
    done_before = monitor.frames_done;
    send_short(2, 1'b0);
    push_noise(2, 150);
    push_noise(5, 20);
    send_short(5, 1'b0);

    wait_samples(5, base + 900);
    write_register(RegControl, 8'h00);
    wait_samples(5, base + 1125);
    if (monitor.frames_done != done_before) fail("a frame completed while RX_ENABLE was 0");
    read_register(RegChannelStatus + 7'd2, status);
    if (status[2:0] != 3'd4) fail($sformatf("CHANNEL_STATUS2 reads state %0d with its last symbol queued, expected 4", status[2:0]));
    write_register(RegControl, ControlRxEnable);

    wait_outputs(8 * SymbolPeriod, "reception paused");
    expect_register(RegChannelStatus + 7'd2, 8'h07, 8'h00);
    expect_register(RegChannelStatus + 7'd5, 8'h07, 8'h00);
    expect_register(RegFrameCount, 8'hFF, 8'(monitor.frames_done));
    expect_register(RegOverrunCount, 8'hFF, 8'd0);
    check_irq(8'h00, 8'h3F);
  endtask

  // RECEPTION OFF IN A STAGE
  // Each case holds one channel's frame alone in the stages, and places the
  // CONTROL writes against the completion of its block 8, which follows the
  // I word of the block's last sample by the Q word, the FIFO's synchronizer
  // and the writer. The channel leads its bus periods, so its samples go out
  // every 750 ns at a known time.
  task automatic test_reception_off();
    write_register(RegIrqStatus, IrqOverrun | IrqFrameAborted);
    write_register(RegStageMaxLow, 8'h00);
    write_register(RegOverrunCount, 8'h00);

    kill_in_decode(6);
    stop_front_stage("off in the FFT", 0, 3, 1650.0, 270_000.0);
    stop_front_stage("off and at once on in the equalizer pass", 1, 4, 5200.0, 0.0);
    stop_front_stage("off in the equalizer pass", 2, 5, 5200.0, 270_000.0);

    wait_outputs(16 * SymbolPeriod, "reception off in a stage");
    expect_counters();
    check_irq(IrqOverrun | IrqFrameAborted, 8'h3F);
    write_register(RegIrqStatus, IrqOverrun | IrqFrameAborted);
  endtask

  // A stage that hangs would fail every later case too, so a soft reset
  // clears it once the case has failed
  task automatic recover_after(input int unsigned errors_before);
    if (errors + monitor.errors == errors_before) return;
    $display("bench: soft reset after a failed case");
    write_register(RegControl, ControlSoftReset | ControlRxEnable);
    cut_all_frames();
    write_register(RegStageMaxLow, 8'h00);
    write_register(RegOverrunCount, 8'h00);
  endtask

  // Reception goes off in block 8's back stage and comes back on so that the
  // block 9 job is in its decode, after its first release, when block 11
  // finds block 9's slot still held. The overrun kills the frame, the decode
  // still releases its bits, and all 54 bytes come before the abort record.
  task automatic kill_in_decode(input int chan);
    int unsigned sof_index;
    int unsigned errors_before;
    realtime block_end;
    realtime kill_time;
    logic [7:0] overruns;
    logic [7:0] status;

    errors_before = errors + monitor.errors;
    sof_index = driver.samples_queued[chan];
    send_cut("reception_off", 0, chan, 12 * BlockSamples + 40, 54);
    driver.lead = '{chan};
    wait_sample(chan, sof_index + 9 * BlockSamples - 1, block_end);
    block_end += BlockLatency;

    // The overrun comes with the first kept sample of block 11. Block 9 takes
    // about 7.7 us in the front stage once reception is back on, and its
    // decode releases 32 bits at 1.4, 2.8 and 4.3 us, so reception comes back
    // on about 10 us ahead to place the kill between the first two releases.
    kill_time = block_end + (2 * BlockSamples + 33) * 750.0;
    write_register_at(RegControl, 8'h00, block_end + 10_000.0);
    write_register_at(RegControl, ControlRxEnable, kill_time - 9_970.0);
    wait_until(kill_time + 30_000.0);
    driver.lead.delete();

    read_register(RegOverrunCount, overruns);
    read_register(RegChannelStatus + 7'(chan), status);
    $display("bench: reception off in a back stage, kill in the next decode on channel %0d, OVERRUN_COUNT %0d", chan, overruns);
    if (overruns != 8'd1) fail($sformatf("kill in a decode: OVERRUN_COUNT is %0d, expected 1", overruns));
    if (status[2:0] != 3'd0) fail($sformatf("kill in a decode: CHANNEL_STATUS%0d reads state %0d after the overrun, expected 0", chan, status[2:0]));
    write_register(RegOverrunCount, 8'h00);
    recover_after(errors_before);
  endtask

  // Block 8 starts the front stage alone, and CONTROL 0x00 takes effect at
  // the given time after the block completes. The running stage must finish
  // in its usual time. Reception stays off for off_time, long enough for the
  // held slot to overrun and kill the frame with its 30 bytes out, or with an
  // off_time of 0 a write of 0x02 follows at once and the frame decodes
  // whole. A frame on another channel follows 240 us after reception is back
  // on, and the task returns while it runs.
  task automatic stop_front_stage(input string label, input int chan, input int later, input realtime offset, input realtime off_time);
    int unsigned sof_index;
    int unsigned errors_before;
    realtime block_end;
    realtime edge_time;
    realtime on_time;
    int stage_max;
    int stage_again;
    logic [7:0] overruns;
    logic [7:0] status;
    bit killed;

    errors_before = errors + monitor.errors;
    killed = off_time != 0.0;
    sof_index = driver.samples_queued[chan];
    if (killed) send_cut("reception_off", 0, chan, 11 * BlockSamples, 30);
    else send_stream("workload", 0, chan, 1'b1, 1'b0);

    driver.lead = '{chan};
    wait_sample(chan, sof_index + 9 * BlockSamples - 1, block_end);
    driver.lead.delete();
    block_end += BlockLatency;
    edge_time = block_end + offset;
    write_register_at(RegControl, 8'h00, edge_time);
    if (killed) write_register_at(RegControl, ControlRxEnable, edge_time + off_time);
    else write_register(RegControl, ControlRxEnable);
    on_time = $realtime;
    push_noise(later, 320);                       // 240 us
    send_stream("reception_off", 1, later, 1'b1, 1'b0);

    wait_until(on_time + 30_000.0);
    read_stage_max(stage_max);
    read_stage_max(stage_again);
    read_register(RegOverrunCount, overruns);
    read_register(RegChannelStatus + 7'(chan), status);
    $display("bench: %s, channel %0d off %0.2f us after block 8 for %0.1f us, STAGE_MAX %0d, OVERRUN_COUNT %0d",
             label, chan, offset / 1000.0, (on_time - edge_time) / 1000.0, stage_max, overruns);
    if (stage_max > StageLimit) fail($sformatf("%s: STAGE_MAX is %0d cycles, above the %0d-cycle stage limit", label, stage_max, StageLimit));
    if (stage_again != stage_max) fail($sformatf("%s: STAGE_MAX rose from %0d to %0d, a stage still runs 30 us after reception is back on", label, stage_max, stage_again));
    if (overruns != 8'(killed)) fail($sformatf("%s: OVERRUN_COUNT is %0d, expected %0d", label, overruns, killed));
    if (status[2:0] != (killed ? 3'd0 : 3'd4)) fail($sformatf("%s: CHANNEL_STATUS%0d reads state %0d, expected %0d", label, chan, status[2:0], killed ? 0 : 4));
    write_register(RegStageMaxLow, 8'h00);
    write_register(RegOverrunCount, 8'h00);
    recover_after(errors_before);
  endtask

  // SAMPLE FIFO OVERFLOW
  // The core clock stops while the bus sends a word every cycle, which is the
  // only way to fill the FIFO from the pins.
  task automatic test_fifo();
    watchdog_limit = 3_000_000.0;
    power_on();
    write_register(RegIrqEnable, IrqSampleOverflow);
    check_irq(8'h00, 8'h3F);

    @(negedge clk_core);
    core_clock_run = 1'b0;
    driver.flood_words = 300;
    wait (driver.flood_words == 0);
    #(200.0);
    core_clock_run = 1'b1;
    #(2000.0);

    if (ovf !== 1'b1) fail("ovf low after the sample FIFO overflowed");
    if (irq !== 1'b1) fail("irq low after the sample FIFO overflowed");
    check_irq(IrqSampleOverflow, 8'h3F);

    // Sticky until cleared
    #(20_000.0);
    if (ovf !== 1'b1) fail("ovf did not stay high");
    write_register(RegIrqStatus, IrqSampleOverflow);
    check_irq(8'h00, 8'h3F);
    if (ovf !== 1'b0) fail("ovf high after IRQ_STATUS was cleared");

    // Recovery
    push_noise(2, 13);
    send_short(2, 1'b0);
    push_noise(5, 2);
    send_short(5, 1'b0);
    wait_outputs(20 * SymbolPeriod, "FIFO recovery");
    expect_counters();
    check_irq(8'h00, 8'h3F);
  endtask

  // CHIP RESET IN MID-TRAFFIC
  // Each pass releases rst_n at another point of smp_clk and of the bus
  // period, around the smp_sof of a frame that may be taken or dropped whole.
  // Frames started before the reset are cut, and new frames must decode.
  task automatic reset_after_traffic(input int pass, input bit with_soft_reset);
    realtime start;
    realtime release_time;
    int lead_chan;
    int unsigned done_before;

    write_register(RegTrackShift, 8'h06);
    write_register(RegIrqEnable, 8'h3F);
    #(real'($urandom_range(150, 10)) * 1000.0);

    if (with_soft_reset) begin
      write_register(RegControl, ControlSoftReset | ControlRxEnable);
      #(real'($urandom_range(150)));
    end
    rst_n = 1'b0;
    start = $realtime;
    cut_all_frames();

    // Align the release to the bus period that carries the lead smp_sof
    lead_chan = 4 + pass % 4;
    @(driver.period_started);
    driver.truncate(lead_chan, 0);
    if (!with_soft_reset) begin
      send_short(lead_chan, 1'b1);
      driver.lead = '{lead_chan};
    end
    release_time = driver.period_time + 24 * 31.25 + 15.625 + (pass % 4 - 3) * 31.25 + 1.3 + (pass % 4) * 7.8;
    if (release_time - start < 200.0) release_time += 750.0;
    wait_until(release_time);
    rst_n = 1'b1;
    cut_all_frames();
    #(100.0);
    expect_register(RegId, 8'hFF, 8'hB5);
    driver.lead.delete();
    done_before = monitor.frames_done;

    expect_register(RegControl, 8'h03, ControlRxEnable);
    expect_register(RegTrackShift, 8'h07, 8'h03);
    expect_register(RegIrqEnable, 8'h3F, 8'h00);
    check_irq(8'h00, 8'h3F);
    expect_register(RegFrameCount, 8'hFF, 8'h00);

    // Old frames keep streaming for a while, then new ones follow
    for (int chan = 0; chan < 8; chan++) begin
      if (chan == lead_chan) continue;
      driver.truncate(chan, 40 + 7 * chan);
      if (chan < 4) send_short(chan, 1'b0);
      else send_long(chan);
    end
    wait_channels(8'h0F, 16 * SymbolPeriod, $sformatf("reset pass %0d", pass));
    #(SymbolPeriod);
    monitor.settle();
    expect_register(RegFrameCount, 8'hFF, 8'(monitor.frames_done - done_before));
  endtask

  task automatic test_resets();
    watchdog_limit = 12_000_000.0;
    power_on();

    for (int chan = 0; chan < 8; chan++) begin
      push_noise(chan, $urandom_range(60));
      send_long(chan);
    end
    wait_samples(0, 600);

    for (int pass = 0; pass < 4; pass++) reset_after_traffic(pass, 1'b0);
    reset_after_traffic(4, 1'b1);

    // The long frames of the last pass are cut by a final reset
    rst_n = 1'b0;
    cut_all_frames();
    for (int chan = 0; chan < 8; chan++) driver.truncate(chan, 0);
    #(200.0);
    rst_n = 1'b1;
    #(100.0);
    expect_register(RegId, 8'hFF, 8'hB5);
    #(2 * SymbolPeriod);
    monitor.settle();
    if (monitor.outstanding() != 0) monitor.report_missing();
  endtask

  // SOFT RESET IN MID-TRAFFIC
  // The soft reset ends while the smp_sof words of channels 4 to 7 arrive, so
  // each of those frames is either taken whole or dropped.
  task automatic test_soft_reset();
    realtime period_start;
    int unsigned done_before;

    watchdog_limit = 6_000_000.0;
    power_on();
    write_register(RegIrqEnable, 8'h3F);

    // A frame's last symbol can wait up to a symbol period for the stages, and
    // an smp_sof before it is decoded would abort it, so frames on one channel
    // are at least 160 samples apart.
    for (int chan = 0; chan < 8; chan++) begin
      push_noise(chan, $urandom_range(30));
      send_short(chan, 1'b0);
      push_noise(chan, 160);
      if (chan < 4) send_long(chan);
      else push_noise(chan, 2000);
    end
    wait_channels(8'hF0, 16 * SymbolPeriod, "soft reset, first frames");
    wait_samples(0, 1850);
    if (monitor.frames_done != 8) fail($sformatf("%0d frames decoded before the soft reset, expected 8", monitor.frames_done));
    expect_register(RegFrameCount, 8'hFF, 8'd8);

    // The write's last bit comes 2,113 ns after the period start, and the soft
    // reset ends about 290 ns later in the core. The lead words of the period
    // starting at 2,250 ns reach the pins 16 to 203 ns later.
    @(driver.period_started);
    period_start = driver.period_time;
    wait_until(period_start + 563.0);
    fork
      write_register(RegControl, ControlSoftReset | ControlRxEnable);
      begin
        wait_until(period_start + 1600.0);
        for (int chan = 4; chan < 8; chan++) begin
          driver.truncate(chan, 0);
          send_short(chan, 1'b1);
        end
        driver.lead = '{4, 5, 6, 7};
      end
    join
    cut_all_frames();
    wait_until(period_start + 2600.0);
    driver.lead.delete();
    done_before = monitor.frames_done;

    // The register file keeps its contents
    expect_register(RegControl, 8'h03, ControlRxEnable);
    expect_register(RegIrqEnable, 8'h3F, 8'h3F);
    expect_register(RegTrackShift, 8'h07, 8'h03);
    expect_register(RegFrameCount, 8'hFF, 8'd8);
    check_irq(8'h00, 8'h0F);

    for (int chan = 0; chan < 4; chan++) begin
      driver.truncate(chan, 30 + 11 * chan);
      send_short(chan, 1'b0);
      push_noise(chan, 20);
    end
    wait_outputs(16 * SymbolPeriod, "soft reset");
    expect_counters();
    $display("bench: %0d of the 4 frames at the end of the soft reset were taken", monitor.frames_done - done_before - 4);
    check_irq(8'h00, 8'h0F);

    soft_reset_meets_memtest_read();
  endtask

  // SOFT RESET MEETS A WAITING MEMORY-TEST READ
  // Reception goes off in the FFT of a frame's block 1, since a memory test
  // runs only then, and the front stage runs on into its equalizer pass. A
  // memory-test read started just after the FFT waits for that pass to give
  // up the equalizer's crossbar port. A soft reset then comes while the read waits, in the cycles around
  // its grant, or after it ended. Every time the read must end with the word
  // at its address, and a later frame must decode. The word is an estimate
  // word of channel 6 (tone 41, bank 1, row 74), which no frame here uses.
  localparam int MemtestChannel = 2;
  localparam int MemtestCheckChannel = 4;      // one-symbol MCS3 frame of 11 octets
  localparam int MemtestBank = 1;
  localparam logic [8:0] MemtestAddress = 9'(128 * 3 + 64 + 10);
  localparam realtime MemtestOffTime = 1000.0;
  localparam realtime MemtestReadStart = 4650.0;   // FFT until about 4,390 ns, equalizer pass from about 4,400 ns
  localparam realtime MemtestReadEnd = 7200.0;     // with no soft reset

  realtime irq_rise_time;

  always @(posedge irq) irq_rise_time = $realtime;

  // Offsets count from the time at which block 1's last sample is due at the
  // pins, and place the 16th SCLK rising edge of the soft reset's write
  task automatic memtest_read_with_soft_reset(input int point, input realtime offset, output realtime read_end);
    int unsigned sof_index;
    int unsigned errors_before;
    realtime block_end;
    logic [31:0] word;
    logic [31:0] read_word;
    logic [7:0] data;
    string label;

    errors_before = errors + monitor.errors;
    label = $sformatf("soft reset at T+%0.0f ns", offset);
    word = 32'h5EC7_3A10 + 32'(point) * 32'h0103_0507;

    // Known word, then its complement in the data registers
    write_register(RegControl, 8'h00);
    write_register(RegMemtestAddressLow, MemtestAddress[7:0]);
    write_register(RegMemtestAddressHigh, 8'(MemtestAddress[8]));
    for (int part = 0; part < 4; part++) write_register(RegMemtestData + 7'(part), word[8 * part +: 8]);
    memtest_access(MemtestBank, 1'b1);
    for (int part = 0; part < 4; part++) write_register(RegMemtestData + 7'(part), ~word[8 * part +: 8]);
    write_register(RegIrqStatus, IrqMemtestDone);
    write_register(RegControl, ControlRxEnable);

    // MCS3 frame cut after the 10th sample of block 2
    sof_index = driver.samples_queued[MemtestChannel];
    send_cut("workload", MemtestChannel, MemtestChannel, 2 * BlockSamples + 10, 0);
    driver.lead = '{MemtestChannel};
    wait_sample(MemtestChannel, sof_index + 2 * BlockSamples - 4, block_end);
    block_end += 3 * 750.0;

    write_register_at(RegControl, 8'h00, block_end + MemtestOffTime);
    write_register_at(RegMemtestControl, 8'(MemtestBank << 4) | 8'h01, block_end + MemtestReadStart);
    write_register_at(RegControl, ControlSoftReset, block_end + offset);
    cut_all_frames();
    driver.lead.delete();

    wait_until(block_end + offset + 5000.0);
    read_end = irq_rise_time > block_end ? irq_rise_time - block_end : -1.0;
    read_register(RegMemtestControl, data);
    if (data[0]) fail($sformatf("%s: MEMTEST_CONTROL START still 1", label));
    read_register(RegIrqStatus, data);
    if (!data[5]) fail($sformatf("%s: IRQ_STATUS %02h, MEMTEST_DONE not set", label, data));
    for (int part = 0; part < 4; part++) begin
      read_register(RegMemtestData + 7'(part), data);
      read_word[8 * part +: 8] = data;
    end
    if (read_word !== word) fail($sformatf("%s: MEMTEST_DATA reads %08h, expected %08h", label, read_word, word));
    expect_register(RegControl, 8'h03, 8'h00);
    if (read_end < 0.0) $display("bench: %s, no MEMTEST_DONE, MEMTEST_DATA %08h", label, read_word);
    else $display("bench: %s, MEMTEST_DONE at T+%0.0f ns, MEMTEST_DATA %08h", label, read_end, read_word);

    // Next frame on another channel
    write_register(RegIrqStatus, IrqMemtestDone);
    write_register(RegControl, ControlRxEnable);
    push_noise(MemtestCheckChannel, $urandom_range(20));
    send_short(MemtestCheckChannel, 1'b0);
    wait_channels(8'(1 << MemtestCheckChannel), 8 * SymbolPeriod, $sformatf("%s, frame on channel %0d", label, MemtestCheckChannel));

    // A hang outlasts a soft reset, so rst_n clears it before the next point
    if (errors + monitor.errors == errors_before) return;
    $display("bench: chip reset after a failed point");
    driver.truncate(MemtestChannel, 0);
    driver.truncate(MemtestCheckChannel, 0);
    chip_reset(200.0, 7.0);
    #(100.0);
    expect_register(RegId, 8'hFF, 8'hB5);
    write_register(RegIrqEnable, IrqMemtestDone);
  endtask

  // The first point places the soft reset 1.5 us after the read's usual end
  // and measures the end on irq. Eight points then cover the window from 580
  // to 70 ns before that end, and the last comes 40 ns after it.
  task automatic soft_reset_meets_memtest_read();
    realtime read_end;
    realtime window_start;
    realtime ignored;

    watchdog_limit = $realtime + 20_000_000.0;
    write_register(RegIrqEnable, IrqMemtestDone);

    memtest_read_with_soft_reset(0, MemtestReadEnd + 1500.0, read_end);
    if (read_end < 0.0) begin
      fail($sformatf("memory-test read with a late soft reset: irq did not rise, T+%0.0f ns taken as its end", MemtestReadEnd));
      read_end = MemtestReadEnd;
    end
    window_start = read_end - 580.0;
    for (int point = 0; point < 8; point++) begin
      memtest_read_with_soft_reset(point + 1, window_start + point * 510.0 / 7.0, ignored);
    end
    memtest_read_with_soft_reset(9, read_end + 40.0, ignored);
  endtask

  // SPI PORT
  task automatic frame_across_release(input int leading_bits, input logic [15:0] command);
    logic sampled;
    rst_n = 1'b0;
    #(150.0);
    spi.open_frame(leading_bits == 0 ? command[15] : 1'b1);
    for (int index = 0; index < leading_bits; index++) spi.clock_bit(1'b0, index == leading_bits - 1 ? command[15] : 1'b1, sampled);
    #(13.0 + 4.1 * leading_bits);
    rst_n = 1'b1;
    #(37.0);
    for (int index = 0; index < 24; index++) spi.clock_bit(index == 23, index < 15 ? command[14 - index] : 1'b0, sampled);
    spi.close_frame(10.0);
  endtask

  task automatic reset_in_handshake(input int commit_bit, input realtime offset, input bit read);
    realtime finish;
    logic [7:0] data;
    fork
      begin
        if (read) read_register(RegMemtestData, data);
        else write_register(RegIrqEnable, 8'h3F);
      end
      begin
        do @(spi.rose); while (spi.bit_index != commit_bit);
        #(offset);
        rst_n = 1'b0;
        #(200.0);
        rst_n = 1'b1;
        finish = $realtime;
      end
    join
    wait_until(finish + 100.0);
    expect_register(RegId, 8'hFF, 8'hB5);
    expect_register(RegIrqEnable, 8'h3F, 8'h00);
    expect_register(RegMemtestData, 8'hFF, 8'h00);
    write_register(RegMemtestData, 8'h5C);
    expect_register(RegMemtestData, 8'hFF, 8'h5C);
  endtask

  task automatic test_spi();
    logic [7:0] value;
    logic [7:0] track;
    logic [7:0] latency;
    logic [23:0] received;
    logic [15:0] commands [4];
    logic [7:0] enables [5];

    watchdog_limit = 3_000_000.0;
    power_on();

    // Back-to-back accesses with spi_cs_n high for 100 ns
    write_register(RegTrackShift, 8'h05);
    expect_register(RegTrackShift, 8'h07, 8'h05);
    write_register(RegIrqEnable, 8'h2A);
    write_register(RegMemtestAddressLow, 8'hC3);
    write_register(RegMemtestData + 0, 8'h11);
    write_register(RegMemtestData + 1, 8'h22);
    write_register(RegMemtestData + 2, 8'h44);
    write_register(RegMemtestData + 3, 8'h88);
    expect_register(RegId, 8'hFF, 8'hB5);
    expect_register(RegMemtestData + 0, 8'hFF, 8'h11);
    expect_register(RegMemtestData + 3, 8'hFF, 8'h88);
    expect_register(RegMemtestAddressLow, 8'hFF, 8'hC3);
    expect_register(RegMemtestData + 1, 8'hFF, 8'h22);
    expect_register(RegIrqEnable, 8'h3F, 8'h2A);
    expect_register(RegMemtestData + 2, 8'hFF, 8'h44);
    expect_register(RegTrackShift, 8'h07, 8'h05);
    expect_register(RegId, 8'hFF, 8'hB5);
    expect_register(RegId, 8'hFF, 8'hB5);

    // spi_cs_n rising in each core cycle after the last data bit
    value = 8'h05;
    for (int high = 0; high < 4; high++) begin
      for (int step = 0; step < 8; step++) begin
        value = (value + 8'd3) & 8'h07;
        spi.last_high = 50.0 - 13.0 * high;
        spi.release_delay = 2.6 * step;
        write_register(RegTrackShift, value);
        spi.last_high = 50.0;
        spi.release_delay = 10.0;
        expect_register(RegTrackShift, 8'h07, value);
      end
    end

    // Frames cut short commit nothing, extra bits are ignored
    spi.transfer(15, {1'b0, RegIrqEnable, 8'h15, 8'h00}, received);
    expect_register(RegIrqEnable, 8'h3F, 8'h2A);
    spi.transfer(24, {1'b0, RegIrqEnable, 8'h15, 8'hFF}, received);
    expect_register(RegIrqEnable, 8'h3F, 8'h15);
    for (int cut = 8; cut <= 20; cut += 4) begin
      spi.transfer(cut, {1'b1, RegId, 16'd0}, received);
      expect_register(RegMemtestData, 8'hFF, 8'h11);
    end

    // The bit counter stops at 31, so bits 32 to 47 are no second command
    read_register(RegTrackShift, track);
    write_long_frame({1'b0, RegIrqEnable, 8'h0C, 16'h0000, 1'b0, RegTrackShift, ~track});
    expect_register(RegIrqEnable, 8'h3F, 8'h0C);
    expect_register(RegTrackShift, 8'h07, track);

    // rst_n released inside a frame
    commands = '{{1'b0, RegIrqEnable, 8'h3F}, {1'b0, RegControl, 8'h00}, {1'b0, RegTrackShift, 8'h06}, {1'b0, RegMemtestData, 8'hE7}};
    for (int step = 0; step < 4; step++) begin
      frame_across_release(5 * step, commands[step]);
      expect_register(RegIrqEnable, 8'h3F, 8'h00);
      expect_register(RegControl, 8'h03, ControlRxEnable);
      expect_register(RegTrackShift, 8'h07, 8'h03);
      expect_register(RegMemtestData, 8'hFF, 8'h00);
    end

    // rst_n asserted in each core cycle of a write and of a read handshake
    for (int step = 0; step < 10; step++) reset_in_handshake(16, 3.1 * step, 1'b0);
    for (int step = 0; step < 10; step++) reset_in_handshake(8, 3.7 * step, 1'b1);

    // irq follows IRQ_STATUS and IRQ_ENABLE
    write_register(RegControl, 8'h00);
    memtest_access(3, 1'b0);
    enables = '{8'h00, 8'h20, 8'h1F, 8'h3F, 8'h10};
    foreach (enables[index]) begin
      write_register(RegIrqEnable, enables[index]);
      check_irq(IrqMemtestDone, 8'h3F);
    end
    write_register(RegIrqEnable, 8'h20);
    write_register(RegIrqStatus, 8'h1F);
    check_irq(IrqMemtestDone, 8'h3F);
    if (irq !== 1'b1) fail("irq low with MEMTEST_DONE pending and enabled");
    write_register(RegIrqStatus, IrqMemtestDone);
    check_irq(8'h00, 8'h3F);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");

    // Read-only registers ignore writes
    read_register(RegMemtestLatency, latency);
    write_register(RegMemtestLatency, ~latency);
    expect_register(RegMemtestLatency, 8'hFF, latency);
    write_register(RegId, 8'h00);
    expect_register(RegId, 8'hFF, 8'hB5);
    write_register(RegChannelStatus, 8'hFF);
    expect_register(RegChannelStatus, 8'h37, 8'h00);
    write_register(RegControl, ControlRxEnable);
  endtask

  // IDLE PINS AND REGISTER FILE
  task automatic test_scan_idle();
    logic [7:0] pattern;
    logic [7:0] patterns [4];
    logic [6:0] unlisted [5];

    watchdog_limit = 1_000_000.0;
    power_on();

    // Reset values
    expect_register(RegControl, 8'h03, ControlRxEnable);
    expect_register(RegTrackShift, 8'h07, 8'h03);
    expect_register(RegIrqStatus, 8'h3F, 8'h00);
    expect_register(RegIrqEnable, 8'h3F, 8'h00);
    expect_register(RegOverrunCount, 8'hFF, 8'h00);
    expect_register(RegStageMaxLow, 8'hFF, 8'h00);
    expect_register(RegStageMaxHigh, 8'hFF, 8'h00);
    expect_register(RegPhrErrorCount, 8'hFF, 8'h00);
    expect_register(RegFrameCount, 8'hFF, 8'h00);
    expect_register(RegMemtestControl, 8'h73, 8'h00);
    expect_register(RegMemtestAddressLow, 8'hFF, 8'h00);
    expect_register(RegMemtestAddressHigh, 8'h01, 8'h00);
    for (int part = 0; part < 4; part++) expect_register(RegMemtestData + 7'(part), 8'hFF, 8'h00);
    expect_register(RegMemtestLatency, 8'hFF, 8'h00);
    for (int chan = 0; chan < 8; chan++) expect_register(RegChannelStatus + 7'(chan), 8'h37, 8'h00);

    // Unlisted addresses read 0 and ignore writes
    unlisted = '{7'h12, 7'h17, 7'h20, 7'h55, 7'h7F};
    foreach (unlisted[index]) begin
      write_register(unlisted[index], 8'hA5);
      expect_register(unlisted[index], 8'hFF, 8'h00);
    end

    // Writable fields
    patterns = '{8'h55, 8'hAA, 8'hFF, 8'h00};
    foreach (patterns[index]) begin
      pattern = patterns[index];
      write_register(RegTrackShift, pattern);
      write_register(RegIrqEnable, pattern);
      write_register(RegMemtestControl, pattern & 8'h72);
      write_register(RegMemtestAddressLow, pattern ^ 8'h0F);
      write_register(RegMemtestAddressHigh, pattern);
      for (int part = 0; part < 4; part++) write_register(RegMemtestData + 7'(part), pattern + 8'(part));
      expect_register(RegTrackShift, 8'h07, pattern);
      expect_register(RegIrqEnable, 8'h3F, pattern);
      expect_register(RegMemtestControl, 8'h72, pattern);
      expect_register(RegMemtestAddressLow, 8'hFF, pattern ^ 8'h0F);
      expect_register(RegMemtestAddressHigh, 8'h01, pattern);
      for (int part = 0; part < 4; part++) expect_register(RegMemtestData + 7'(part), 8'hFF, pattern + 8'(part));
    end
    write_register(RegTrackShift, 8'h03);

    // Scan inputs move in functional mode while the bus carries words without smp_sof
    valid_rises = 0;
    fork
      begin
        repeat (300) begin
          #(real'($urandom_range(100, 20)));
          scan_in = 4'($urandom);
          scan_en = 1'($urandom);
        end
        scan_en = 1'b0;
        scan_in = 4'd0;
      end
      begin
        for (int chan = 0; chan < 8; chan++) begin
          for (int index = 0; index < 40; index++) driver.push(chan, 1'b0, 12'($urandom), 12'($urandom));
        end
        wait (driver.idle());
      end
    join
    #(20_000.0);
    if (valid_rises != 0 || monitor.records != 0) fail("out_valid rose with no frame on the bus");
    check_irq(8'h00, 8'h3F);
    expect_register(RegFrameCount, 8'hFF, 8'h00);
  endtask

  // SCAN ENABLE HELD IN FUNCTIONAL MODE
  // scan_en stays high with test_mode low while short frames decode on every channel and
  // scan_in moves. The output staging register has no load enable of its own, so a clock gate
  // opened by scan_en would load it in every clk_core cycle and records would be lost.
  task automatic test_scan_held();
    bit scan_done;
    logic [7:0] memtest_words [4];

    watchdog_limit = $realtime + 3_000_000.0;
    scan_done = 1'b0;
    scan_en = 1'b1;
    fork
      while (!scan_done) begin
        #(real'($urandom_range(100, 20)));
        scan_in = 4'($urandom);
      end
    join_none

    // Register writes with scan_en high
    write_register(RegIrqEnable, 8'h3F);
    write_register(RegTrackShift, 8'h03);
    foreach (memtest_words[part]) begin
      memtest_words[part] = 8'($urandom);
      write_register(RegMemtestData + 7'(part), memtest_words[part]);
    end

    for (int chan = 0; chan < 8; chan++) begin
      push_noise(chan, $urandom_range(40));
      send_short(chan, 1'b0);
    end
    wait_outputs(16 * SymbolPeriod, "scan_en held high");

    expect_counters();
    check_irq(8'h00, 8'h3F);
    expect_register(RegControl, 8'h03, ControlRxEnable);
    expect_register(RegTrackShift, 8'h07, 8'h03);
    expect_register(RegOverrunCount, 8'hFF, 8'h00);
    foreach (memtest_words[part]) expect_register(RegMemtestData + 7'(part), 8'hFF, memtest_words[part]);
    for (int chan = 0; chan < 8; chan++) expect_register(RegChannelStatus + 7'(chan), 8'h07, 8'h00);
    if (monitor.frames_done != 8) fail($sformatf("%0d frames decoded with scan_en held high, expected 8", monitor.frames_done));

    scan_done = 1'b1;
    scan_en = 1'b0;
    scan_in = 4'd0;
  endtask

  // FRAME COUNT WRAP
  // 32 more one-symbol MCS3 frames on each channel bring the frames decoded
  // since reset to 264, and FRAME_COUNT wraps to 8. The channels run in step,
  // so the count is still between rounds of frames when it is read.
  task automatic test_frame_count();
    realtime deadline;

    watchdog_limit = $realtime + 32_000_000.0;
    for (int round = 0; round < 32; round++) begin
      for (int chan = 0; chan < 8; chan++) begin
        send_stream("pad_bits", 7, chan, 1'b1, 1'b0);
        push_noise(chan, BlockSamples - 16);
      end
    end

    deadline = $realtime + 30_000_000.0;
    while (monitor.frames_done < 248 && $realtime < deadline) #(10_000.0);
    #(20_000.0);
    expect_counters();
    wait_outputs(20 * SymbolPeriod, "frame count wrap");
    expect_counters();
    if (monitor.frames_done != 264) fail($sformatf("%0d frames decoded since reset, expected 264", monitor.frames_done));
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("bench: test %s, clk_core period %0.3f ns", test, period_ns);

    case (test)
      "workload": test_workload();
      "mcs": test_mcs();
      "fade": test_fade();
      "sof": test_sof();
      "fifo": test_fifo();
      "low_snr": test_low_snr();
      "field_starts": test_field_starts();
      "overrun": test_overrun();
      "resets": test_resets();
      "soft_reset": test_soft_reset();
      "spi": test_spi();
      "scan_idle": begin
        test_scan_idle();
        test_scan_held();
      end
      "frame_count": begin
        test_scan_idle();
        test_scan_held();
        test_frame_count();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    errors += monitor.errors;
    $display("bench: %0d records checked, %0d frames decoded, %0d aborted, %0d PHR errors, %0.1f us simulated",
             monitor.records, monitor.frames_done, monitor.frames_aborted, monitor.frames_phr_error, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
