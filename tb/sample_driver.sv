module sample_driver (
  input  logic        smp_clk,
  output logic [11:0] smp_data,
  output logic        smp_valid,
  output logic        smp_sof,
  output logic [2:0]  smp_chan
);

  // Each channel sends one sample every 24 bus cycles (750 ns, 90 core cycles)
  localparam int PeriodCycles = 24;

  logic [24:0] pending [8][$];      // {sof, I, Q}
  int unsigned samples_sent [8];
  int unsigned samples_queued [8];  // index that the next pushed sample takes
  int unsigned sofs_queued [8];
  int unsigned sofs_sent [8];
  int unsigned flood_words;         // words still to send back to back
  int lead [$];                     // channels sent first in their order, then the rest shuffled
  realtime period_time;             // first bus cycle of the current period
  bit period_open;
  event period_started;

  initial begin
    smp_data = 12'd0;
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    smp_chan = 3'd0;
    flood_words = 0;
    period_time = 0.0;
    period_open = 1'b0;
    for (int chan = 0; chan < 8; chan++) begin
      samples_sent[chan] = 0;
      samples_queued[chan] = 0;
      sofs_queued[chan] = 0;
      sofs_sent[chan] = 0;
    end
  end

  // QUEUE ACCESS
  function automatic void push(input int chan, input logic sof, input logic [11:0] i_value, input logic [11:0] q_value);
    pending[chan].push_back({sof, i_value, q_value});
    samples_queued[chan]++;
    if (sof) sofs_queued[chan]++;
  endfunction

  // Keeps only the first count samples still waiting on a channel
  function automatic void truncate(input int chan, input int count);
    while (pending[chan].size() > count) begin
      if (pending[chan][pending[chan].size() - 1][24]) sofs_queued[chan]--;
      void'(pending[chan].pop_back());
      samples_queued[chan]--;
    end
  endfunction

  function automatic bit idle();
    for (int chan = 0; chan < 8; chan++) begin
      if (pending[chan].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // BUS CYCLE
  task automatic drive_word(input logic valid, input logic sof, input logic [2:0] chan, input logic [11:0] data);
    @(negedge smp_clk);
    smp_valid = valid;
    smp_sof = sof;
    smp_chan = chan;
    smp_data = data;
    if (period_open) begin
      period_open = 1'b0;
      period_time = $realtime;
      -> period_started;
    end
  endtask

  // PERIOD SCHEDULE
  // Every period takes one sample from each channel that has one. The sample
  // pairs and the idle cycles are placed in a random order, I and Q back to back.
  initial begin : schedule
    int tokens [$];
    logic [24:0] word [8];
    bit taken [8];
    int first [$];
    int pairs;
    forever begin
      if (flood_words != 0) begin
        drive_word(1'b1, 1'b0, 3'(flood_words), 12'(flood_words * 12'h5A5));
        flood_words--;
      end else begin
        tokens.delete();
        first.delete();
        for (int chan = 0; chan < 8; chan++) begin
          taken[chan] = pending[chan].size() != 0;
          if (taken[chan]) begin
            word[chan] = pending[chan].pop_front();
            if (!(chan inside {lead})) tokens.push_back(chan);
          end
        end
        foreach (lead[index]) begin
          if (taken[lead[index]]) first.push_back(lead[index]);
        end
        pairs = tokens.size() + first.size();
        for (int index = 0; index < PeriodCycles - 2 * pairs; index++) tokens.push_back(-1);

        // Random order behind the lead channels
        for (int index = tokens.size() - 1; index > 0; index--) begin
          int other;
          int swap;
          other = $urandom_range(index);
          swap = tokens[index];
          tokens[index] = tokens[other];
          tokens[other] = swap;
        end
        for (int index = first.size() - 1; index >= 0; index--) tokens.push_front(first[index]);
        period_open = 1'b1;

        foreach (tokens[index]) begin
          if (tokens[index] < 0) begin
            drive_word(1'b0, 1'b0, 3'd0, 12'd0);
          end else begin
            int chan;
            chan = tokens[index];
            drive_word(1'b1, word[chan][24], 3'(chan), word[chan][23:12]);
            if (word[chan][24]) sofs_sent[chan]++;
            drive_word(1'b1, 1'b0, 3'(chan), word[chan][11:0]);
            samples_sent[chan]++;
          end
        end
      end
    end
  end

endmodule
