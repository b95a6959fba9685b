module output_monitor
  import bench_pkg::*;
(
  input logic       rst_n,
  input logic       out_clk,
  input logic [7:0] out_data,
  input logic [2:0] out_chan,
  input logic       out_valid,
  input logic       out_start,
  input logic       out_end,
  input logic       out_error
);

  // Board window: outputs are valid 10 ns either side of out_clk rising
  localparam realtime Window = 10.0;
  localparam realtime CutGrace = 100.0;

  typedef struct {
    frame_kind_e kind;
    int unsigned sof_number;
    int unsigned length;
    int unsigned least;            // bytes that must come before an abort record
    string name;
    logic [7:0] bytes [$];
  } frame_t;

  frame_t expected [8][$];
  int unsigned received [8];       // records taken for the head frame
  frame_t cut_frame [8];
  int unsigned cut_received [8];
  realtime cut_deadline [8];
  string aborted_name [8];         // frame whose abort record came last, until the next start

  int unsigned errors;
  int unsigned records;
  int unsigned frames_done;
  int unsigned frames_aborted;
  int unsigned frames_phr_error;
  realtime last_change;
  realtime last_rise;
  bit reset_seen;
  bit checking;                    // pin checks start after the first reset
  bit show;                        // +records prints every record

  initial begin
    errors = 0;
    records = 0;
    frames_done = 0;
    frames_aborted = 0;
    frames_phr_error = 0;
    last_change = 0.0;
    last_rise = -1000.0;
    reset_seen = 1'b0;
    checking = 1'b0;
    show = $test$plusargs("records");
    for (int chan = 0; chan < 8; chan++) begin
      received[chan] = 0;
      cut_received[chan] = 0;
      cut_deadline[chan] = -1.0;
      aborted_name[chan] = "";
    end
  end

  function automatic void fail(input string message);
    if (errors < 40) $display("BENCH FAIL %0.1f ns output: %s", $realtime, message);
    if (errors == 40) $display("BENCH FAIL %0.1f ns output: further output failures are counted only", $realtime);
    errors++;
  endfunction

  // EXPECTATIONS
  function automatic void expect_frame(input int chan, input frame_kind_e kind, input int unsigned sof_number, input string name, input logic [7:0] bytes [$]);
    frame_t frame;
    frame.kind = kind;
    frame.sof_number = sof_number;
    frame.length = bytes.size();
    frame.least = 0;
    frame.name = name;
    frame.bytes = bytes;
    expected[chan].push_back(frame);
  endfunction

  // A cut frame whose first least bytes must come before its abort record
  function automatic void expect_cut(input int chan, input int unsigned sof_number, input string name, input logic [7:0] bytes [$], input int unsigned least);
    expect_frame(chan, FRAME_ABORTED, sof_number, name, bytes);
    expected[chan][expected[chan].size() - 1].least = least;
  endfunction

  // A reset ends every frame whose smp_sof was already sent. Records of the
  // frame at the head may still trickle out for a short while.
  function automatic void cut(input int chan, input int unsigned sofs_sent);
    bit head = 1'b1;
    aborted_name[chan] = "";
    while (expected[chan].size() != 0 && expected[chan][0].sof_number < sofs_sent) begin
      if (head) begin
        cut_frame[chan] = expected[chan][0];
        cut_received[chan] = received[chan];
        cut_deadline[chan] = $realtime + CutGrace;
        head = 1'b0;
      end
      void'(expected[chan].pop_front());
      received[chan] = 0;
    end
  endfunction

  // Optional frames that produced nothing are dropped once the bench has waited long enough
  function automatic void settle();
    for (int chan = 0; chan < 8; chan++) begin
      while (expected[chan].size() != 0 && expected[chan][0].kind == FRAME_OPTIONAL && received[chan] == 0) begin
        void'(expected[chan].pop_front());
      end
    end
  endfunction

  function automatic int unsigned outstanding();
    int unsigned count = 0;
    for (int chan = 0; chan < 8; chan++) begin
      foreach (expected[chan][index]) begin
        if (expected[chan][index].kind != FRAME_OPTIONAL || (index == 0 && received[chan] != 0)) count++;
      end
    end
    return count;
  endfunction

  function automatic int unsigned pending_on(input int chan);
    int unsigned count = 0;
    foreach (expected[chan][index]) begin
      if (expected[chan][index].kind != FRAME_OPTIONAL || (index == 0 && received[chan] != 0)) count++;
    end
    return count;
  endfunction

  function automatic void report_missing();
    for (int chan = 0; chan < 8; chan++) begin
      foreach (expected[chan][index]) begin
        if (expected[chan][index].kind != FRAME_OPTIONAL || (index == 0 && received[chan] != 0)) begin
          fail($sformatf("channel %0d: frame %s incomplete, %0d of %0d records seen", chan, expected[chan][index].name,
                         index == 0 ? received[chan] : 0, expected[chan][index].length));
        end
      end
    end
  endfunction

  // RECORD CHECK
  function automatic bit continues_cut(input int chan, input logic [7:0] data, input logic start, input logic stop, input logic error);
    if ($realtime > cut_deadline[chan]) return 1'b0;
    if (error && stop) begin
      cut_deadline[chan] = -1.0;
      return 1'b1;
    end
    if (cut_received[chan] >= cut_frame[chan].length || error) return 1'b0;
    if (data !== cut_frame[chan].bytes[cut_received[chan]] || start !== (cut_received[chan] == 0)) return 1'b0;
    cut_received[chan]++;
    return 1'b1;
  endfunction

  function automatic void take(input int chan, input logic [7:0] data, input logic start, input logic stop, input logic error);
    int unsigned index;
    string where;

    records++;
    if (show) $display("bench: %0.1f ns record channel %0d data %02h start %b end %b error %b", $realtime, chan, data, start, stop, error);
    if (continues_cut(chan, data, start, stop, error)) return;

    // After an abort record the channel's next record opens a new frame, or
    // closes one that was killed before its first byte
    if (aborted_name[chan] != "" && !start && !(stop && error)) begin
      fail($sformatf("channel %0d: record data %02h start %b end %b error %b after the abort record of frame %s", chan, data, start, stop, error, aborted_name[chan]));
      return;
    end
    aborted_name[chan] = "";

    // Optional frame that never started
    while (expected[chan].size() != 0 && expected[chan][0].kind == FRAME_OPTIONAL && received[chan] == 0
           && !(start && !error && data === expected[chan][0].bytes[0])) begin
      void'(expected[chan].pop_front());
    end

    if (expected[chan].size() == 0) begin
      fail($sformatf("channel %0d: unexpected record data %02h start %b end %b error %b", chan, data, start, stop, error));
      return;
    end

    index = received[chan];
    where = $sformatf("channel %0d frame %s record %0d", chan, expected[chan][0].name, index);
    case (expected[chan][0].kind)
      FRAME_PHR_ERROR: begin
        if (!(start && stop && error)) fail($sformatf("%s: expected one record with start, end and error, got start %b end %b error %b", where, start, stop, error));
        void'(expected[chan].pop_front());
        received[chan] = 0;
        frames_phr_error++;
      end

      FRAME_ABORTED: begin
        if (error) begin
          if (!stop) fail($sformatf("%s: closing record has error without end", where));
          if (start) fail($sformatf("%s: closing record after %0d bytes has start set", where, index));
          if (index < expected[chan][0].least) fail($sformatf("%s: closing record after %0d bytes, expected %0d before it", where, index, expected[chan][0].least));
          aborted_name[chan] = expected[chan][0].name;
          void'(expected[chan].pop_front());
          received[chan] = 0;
          frames_aborted++;
        end else begin
          if (index >= expected[chan][0].length) begin
            fail($sformatf("%s: more than the %0d bytes released before the new smp_sof", where, expected[chan][0].length));
          end else begin
            if (start !== (index == 0)) fail($sformatf("%s: start is %b", where, start));
            if (stop) fail($sformatf("%s: end without error inside a cut frame", where));
            if (data !== expected[chan][0].bytes[index]) fail($sformatf("%s: data %02h, expected %02h", where, data, expected[chan][0].bytes[index]));
          end
          received[chan]++;
        end
      end

      default: begin
        if (data !== expected[chan][0].bytes[index]) fail($sformatf("%s: data %02h, expected %02h", where, data, expected[chan][0].bytes[index]));
        if (start !== (index == 0)) fail($sformatf("%s: start is %b", where, start));
        if (stop !== (index == expected[chan][0].length - 1)) fail($sformatf("%s of %0d: end is %b", where, expected[chan][0].length, stop));
        if (error) fail($sformatf("%s: error set", where));
        received[chan]++;
        if (stop || received[chan] == expected[chan][0].length) begin
          void'(expected[chan].pop_front());
          received[chan] = 0;
          frames_done++;
        end
      end
    endcase
  endfunction

  // PIN CHECKS
  always @(out_data or out_chan or out_valid or out_start or out_end or out_error) begin
    if (rst_n && checking && $realtime - last_rise < Window) begin
      fail($sformatf("out_* changed %0.3f ns after out_clk rose", $realtime - last_rise));
    end
    last_change = $realtime;
  end

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge rst_n) checking = reset_seen;

  always @(posedge out_clk) begin
    last_rise = $realtime;
    if (checking) begin
      assert (!$isunknown({out_data, out_chan, out_valid, out_start, out_end, out_error}))
        else fail("out_* unknown at out_clk rising");
      assert ($realtime - last_change >= Window)
        else fail($sformatf("out_* changed %0.3f ns before out_clk rose", $realtime - last_change));
      if (rst_n && out_valid === 1'b1) take(int'(out_chan), out_data, out_start, out_end, out_error);
    end
  end

endmodule
