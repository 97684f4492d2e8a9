`timescale 1ns/1ps

module sync_top_wrap_rate;

  localparam int HALF_FRAME = 9600;
  localparam int WORDS = HALF_FRAME / 2;
  localparam int REAL_GAP = 144;
  localparam int FAST_GAP = 2;
  localparam int CLOSE_MARGIN = 64;
  localparam int ROUND_CYCLES = 3322;
  localparam int NO_AIM = 1 << 30;

  // window starts of the half-frames; each start below 64 is followed by a backward step to 9,500
  int starts[] = '{0, 9500, 8000, 63, 9500, 8000, 40, 9500, 8000};
  int last_samples = 1000;

  // where the close of each of these periods falls, in cycles after the report of a round of the period;
  // a round report arrives about 70 cycles after the round's end, so the first two aims put the close a few
  // cycles after the start of a round, the worst case
  int aims[] = '{-60, -40, 20};

  // samples around each close that are sent at the real rate; half-frame 1 goes at the real rate throughout
  int real_before = 400;
  int real_after = 400;
  longint cycle_limit = 2_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fe_valid = 1'b0;
  logic [31:0] fe_data = '0;
  logic fe_ready;
  logic corr_valid;
  logic [47:0] corr_data;
  logic rpt_valid;
  logic [31:0] rpt_data;
  logic rpt_ready = 1'b1;
  logic [19:0] scan_out;

  always #3.6165 clk = !clk;

  sync_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_valid   (fe_valid),
    .fe_data    (fe_data),
    .fe_ready   (fe_ready),
    .corr_valid (corr_valid),
    .corr_data  (corr_data),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // every word of the stream with its gap after the previous take, its rate, the sample it completes and the
  // aim of a pause before it
  logic [31:0] words[$];
  int gaps[$];
  bit real_word[$];
  int half_frame_of[$];
  int sample_of[$];
  int aim_of[$];
  int close_word[$];
  int pitch_used = 0;
  int stretch = 0;

  function automatic void push(input logic [31:0] word, input bit real_rate, input int half_frame, input int sample);
    int gap;
    if (!real_rate)
      gap = FAST_GAP;
    else if (sample < 0)
      gap = 1;
    else
      gap = REAL_GAP - pitch_used;
    pitch_used = sample < 0 && real_rate ? pitch_used + 1 : 0;
    if (real_rate && (words.size() == 0 || !real_word[$]))
      stretch = words.size();
    words.push_back(word);
    gaps.push_back(gap);
    real_word.push_back(real_rate);
    half_frame_of.push_back(half_frame);
    sample_of.push_back(sample);
    aim_of.push_back(NO_AIM);
  endfunction

  // packet words go back to back, and at the real rate the sample words keep their pitch of 144 cycles
  function automatic void packet(input int kind, input logic [23:0] payload[$], input bit real_rate, input int half_frame);
    logic [23:0] check;
    logic [31:0] header;
    header = {8'd0, 8'(payload.size()), 8'(kind), 8'h80};
    check = header[31:8];
    push(header, real_rate, half_frame, -1);
    foreach (payload[k]) begin
      push({payload[k], 8'(k + 1)}, real_rate, half_frame, -1);
      check = check ^ payload[k];
    end
    push({check, 8'(payload.size() + 1)}, real_rate, half_frame, -1);
  endfunction

  function automatic logic [23:0] delay_of(input int window_start);
    return 24'(((window_start + 256) % HALF_FRAME) * 1024 + 512);
  endfunction

  function automatic bit real_rate(input int h, input int sample);
    if (h == 1 || (h == 2 && sample < starts[0] + real_after))
      return 1;
    if (h >= 2 && starts[h - 1] < CLOSE_MARGIN && sample >= HALF_FRAME - CLOSE_MARGIN + starts[h - 1] - real_before)
      return 1;
    if (h >= 3 && starts[h - 2] < CLOSE_MARGIN && sample < starts[h - 2] + real_after)
      return 1;
    return 0;
  endfunction

  initial begin
    logic [23:0] payload[$];
    int wrap;
    void'($value$plusargs("real_before=%d", real_before));
    void'($value$plusargs("real_after=%d", real_after));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($urandom(11));

    // no peak enters the table, so rounds run back to back and nothing is confirmed
    payload = '{delay_of(starts[0]), 24'd0, 24'd0, 24'd0, 24'd0, 24'd0};
    packet(1, payload, 0, -1);
    payload = '{{6'd0, 6'd1, 12'd100}, 24'd0, 24'h03ffff};
    packet(2, payload, 0, -1);
    payload = '{{4'd1, 2'd0, 18'h3ffff}, {6'd0, 4'd3, 14'd274}};
    packet(3, payload, 0, -1);
    payload.delete();
    for (int k = 0; k < 16; k++)
      payload.push_back(24'($urandom));
    packet(4, payload, 0, -1);
    payload = '{24'h400000};
    packet(5, payload, 0, -1);

    // half-frames, each with the ephemeris of the next one in its middle
    wrap = 0;
    foreach (starts[h]) begin
      int count;
      payload = '{24'd0};
      packet(7, payload, real_rate(h, 0), h);
      count = h == starts.size() - 1 ? last_samples / 2 : WORDS;
      for (int w = 0; w < count; w++) begin
        logic [7:0] values[4];
        if (w == WORDS / 2 && h + 1 < starts.size()) begin
          payload = '{delay_of(starts[h + 1]), 24'd0, 24'd0, 24'd0, 24'd0, 24'd0};
          packet(1, payload, real_rate(h, 2 * w), h);
        end
        foreach (values[k])
          values[k] = 8'($urandom_range(120) - 60);
        push({values[3], values[2], values[1], values[0]}, real_rate(h, 2 * w + 1), h, 2 * w + 1);

        // the word whose SRAM word holds the sample that closes the period of h - 1
        if (h >= 1 && starts[h - 1] < CLOSE_MARGIN && 2 * w + 1 == (HALF_FRAME - CLOSE_MARGIN + starts[h - 1]) / 8 * 8 + 7) begin
          aim_of[stretch] = aims[wrap % aims.size()];
          close_word.push_back(words.size() - 1);
          wrap++;
        end
      end
    end
  end

  // half-frame, window start and arrival of every round report
  int report_left = 0;
  int report_kind = 0;
  logic [31:0] report[$];
  int round_half_frame[$];
  int round_start[$];
  longint round_arrival[$];

  always @(posedge clk) begin
    if (rpt_valid && rpt_ready) begin
      if (report_left == 0) begin
        report_kind = int'(rpt_data[7:0]);
        report_left = int'(rpt_data[15:8]);
        report.delete();
      end else begin
        report.push_back(rpt_data);
        report_left--;
        if (report_left == 0 && report_kind == 2) begin
          round_half_frame.push_back(int'(report[0][31:16]));
          round_start.push_back(int'(report[1][27:14]));
          round_arrival.push_back(cycle);
        end
      end
    end
    if (corr_valid)
      fail("correction with the SSS threshold at its maximum");
  end

  // a pause before a stretch at the real rate puts the coming close at its aim, from the round reports so far;
  // rounds of one period follow each other at a fixed pitch
  int next_close = 0;

  function automatic int pause_for(input int index);
    longint close_at;
    longint pitch;
    longint since;
    int pause;
    if (round_arrival.size() < 2) begin
      $display("no pause before word %0d: too few round reports", index);
      return 0;
    end
    close_at = cycle;
    for (int w = index; w <= close_word[next_close]; w++)
      close_at += gaps[w];
    pitch = round_arrival[$] - round_arrival[$ - 1];
    since = (close_at - round_arrival[$]) % pitch;
    pause = int'((aim_of[index] - since + 2 * pitch) % pitch);
    $display("pause of %0d cycles before word %0d, close aimed %0d cycles after a round report, round pitch %0d",
             pause, index, aim_of[index], pitch);
    return pause;
  endfunction

  // a word is taken gap cycles after the previous one unless it waits for fe_ready
  int sent = 0;
  int wait_count = 0;
  longint taken_at[$];
  int real_waits = 0;
  int fast_waits = 0;
  int longest_wait = 0;
  int waited = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fe_valid && !fe_ready) begin
        waited++;
        if (waited > longest_wait)
          longest_wait = waited;
        if (real_word[sent]) begin
          real_waits++;
          if (real_waits <= 5)
            fail($sformatf("fe_ready low at the real rate with word %0d (sample %0d of half-frame %0d) waiting", sent,
                           sample_of[sent], half_frame_of[sent]));
        end else
          fast_waits++;
      end else
        waited = 0;
      if (fe_valid && fe_ready) begin
        int pause;
        taken_at.push_back(cycle);
        if (sent == close_word[next_close] && next_close + 1 < close_word.size())
          next_close++;
        sent++;
        pause = sent < words.size() && aim_of[sent] != NO_AIM ? pause_for(sent) : 0;
        if (sent < words.size() && gaps[sent] + pause == 1) begin
          fe_data <= words[sent];
        end else begin
          fe_valid <= 1'b0;
          wait_count <= sent < words.size() ? gaps[sent] + pause - 2 : 0;
        end
      end else if (!fe_valid) begin
        if (wait_count > 0)
          wait_count <= wait_count - 1;
        else if (sent < words.size()) begin
          fe_valid <= 1'b1;
          fe_data <= words[sent];
        end
      end
    end
  end

  // every period with ws < 64 ran until its close, and its last round ended before the fill reached the window
  task automatic check_wraps();
    int wrap;
    wrap = 0;
    foreach (starts[n])
      if (starts[n] < CLOSE_MARGIN && n + 2 < starts.size()) begin
        longint closing;
        longint reached;
        longint last;
        int rounds;
        int next_rounds;
        closing = taken_at.size() > close_word[wrap] ? taken_at[close_word[wrap]] : -1;
        reached = -1;
        foreach (sample_of[w])
          if (reached < 0 && half_frame_of[w] == n + 2 && sample_of[w] >= (starts[n] | 7) && w < taken_at.size())
            reached = taken_at[w];
        wrap++;
        last = -1;
        rounds = 0;
        next_rounds = 0;
        foreach (round_half_frame[r]) begin
          if (round_half_frame[r] == n) begin
            rounds++;
            last = round_arrival[r];
            if (round_start[r] != starts[n])
              fail($sformatf("half-frame %0d: window start %0d, expected %0d", n, round_start[r], starts[n]));
          end
          if (round_half_frame[r] == n + 1)
            next_rounds++;
        end
        $display("half-frame %0d, ws %0d: %0d rounds, the last reported %0d cycles after the close and %0d cycles before the fill reached the window",
                 n, starts[n], rounds, last - closing, reached - last);
        if (closing < 0 || reached < 0)
          fail($sformatf("the stream of half-frames %0d and %0d is short", n + 1, n + 2));
        else if (last < closing - ROUND_CYCLES)
          fail($sformatf("the period of half-frame %0d ended before its close", n));
        else if (last > reached)
          fail($sformatf("the last round of half-frame %0d was reported after the fill reached its window", n));
        if (next_rounds == 0)
          fail($sformatf("no round of half-frame %0d after the backward step", n + 1));
      end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    while (cycle < cycle_limit && sent < words.size())
      @(posedge clk);
    repeat (2 * ROUND_CYCLES) @(posedge clk);
    if (sent < words.size())
      fail($sformatf("%0d of %0d words taken in %0d cycles", sent, words.size(), cycle_limit));
    check_wraps();
    $display("%0d words in %0d cycles, %0d round reports; fe_ready low with a word waiting: %0d cycles at the real rate, %0d faster, longest %0d",
             sent, cycle, round_half_frame.size(), real_waits, fast_waits, longest_wait);
    if (errors == 0)
      $display("WRAP RATE PASS");
    else
      $display("WRAP RATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
