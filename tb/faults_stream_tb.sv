module faults_stream_tb;

  import sync_ref_pkg::*;
  import sync_stim_pkg::*;

  localparam real PERIOD_NS = 7.233;
  localparam int REAL_TIME_GAP = 144;
  localparam int ROUND_CYCLES = 3322;
  localparam longint DELAY_MODULUS = longint'(HALF_FRAME) * 1024;
  // a peak report leaves a few tens of cycles after its round; the allowance also covers a status report ahead of it
  localparam int REPORT_LATENCY = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic        fe_valid = 1'b0;
  logic [31:0] fe_data = 32'h0;
  logic        fe_ready;
  logic        corr_valid;
  logic [47:0] corr_data;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_ready;
  logic [19:0] scan_out;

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
    .scan_in    (20'h0),
    .scan_out   (scan_out)
  );

  // rst_n falls before the first edge so that the asynchronous reset clears the random start
  initial begin
    fork
      #(PERIOD_NS / 4.0) rst_n = 1'b0;
    join_none
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  string test_name = "";
  int faults = 0;
  longint cycle = 0;
  longint watchdog_cycles = 1_000_000;
  bench_config cfg = new();
  prng noise = new(64'd41);
  prng pause = new(64'd43);

  function automatic void fault(string text);
    faults++;
    $display("BENCH FAIL: %s", text);
  endfunction

  // front-end source
  logic [31:0] outgoing[$];
  longint pushed = 0;
  longint taken = 0;
  longint next_due = 0;
  longint half_power = 0;
  int word_wait = 0;
  bit paced = 0;
  int longest_wait = 0;
  int held_words = 0;
  int long_waits = 0;
  longint slip_word = -1;
  longint slip_at = -1;
  longint back_pressure = 0;

  // report receiver
  bit always_ready = 1;
  bit ready_armed = 1'b0;
  int ready_delay = 0;
  int valid_seen = 0;
  bit report_held = 0;
  logic [31:0] held_word;
  int held_cycles = 0;
  int longest_hold = 0;
  int hold_run = 0;
  logic [31:0] report[$];
  int report_left = 0;
  int next_serial = 0;

  assign rpt_ready = always_ready || (rpt_valid && ready_armed);

  // reports received
  logic [31:0] status_first[$];
  logic [31:0] status_second[$];
  int peak_half_frame[$];
  int peak_round[$];
  int peak_start[$];
  longint peak_arrival[$];
  int read_address[$];
  logic [47:0] read_data[$];
  bit read_unknown[$];

  always @(posedge clk) begin
    cycle++;

    if (fe_valid && !fe_ready) begin
      word_wait++;
      if (slip_at >= 0) begin
        back_pressure++;
        if (back_pressure == ROUND_CYCLES + 1)
          fault($sformatf("fe_ready held low for more than %0d cycles in all since the slip, against at most one round",
                          ROUND_CYCLES));
      end
      if (paced && word_wait == ROUND_CYCLES + 1) begin
        long_waits++;
        if (long_waits == 1)
          fault($sformatf("word %0d waits more than %0d cycles for fe_ready, against at most one round", taken,
                          ROUND_CYCLES));
      end
    end
    if (fe_valid && fe_ready) begin
      if (paced) begin
        if (word_wait > longest_wait)
          longest_wait = word_wait;
      end
      if (slip_at >= 0 && word_wait > 0)
        held_words++;
      if (taken == slip_word)
        slip_at = cycle;
      taken++;
      word_wait = 0;
    end
    if (!fe_valid || fe_ready) begin
      if (outgoing.size() > 0) begin
        fe_valid <= 1'b1;
        fe_data <= outgoing.pop_front();
      end else
        fe_valid <= 1'b0;
    end

    if (rst_n) begin
      if (report_held && (!rpt_valid || rpt_data !== held_word))
        fault($sformatf("report word %08h changed to %08h (rpt_valid %0b) before it was taken, against held until taken",
                        held_word, rpt_data, rpt_valid));
      if (rpt_valid && rpt_ready) begin
        take_report(rpt_data);
        valid_seen = 0;
        ready_delay = pause.below(4);
      end else if (rpt_valid)
        valid_seen++;
      report_held = rpt_valid && !rpt_ready;
      held_word = rpt_data;
      if (report_held) begin
        held_cycles++;
        hold_run++;
        if (hold_run > longest_hold)
          longest_hold = hold_run;
      end else
        hold_run = 0;
      ready_armed <= valid_seen >= ready_delay;
    end
  end

  function automatic void take_report(logic [31:0] word);
    if (report_left == 0) begin
      int kind;
      int length;
      kind = int'(word[7:0]);
      length = int'(word[15:8]);
      if (!(kind == REPORT_STATUS && length == 2 || kind == REPORT_PEAKS && length == 18 ||
            kind == REPORT_READBACK && length == 3)) begin
        fault($sformatf("report header %08h, against type 1, 2 or 3 with length 2, 18 or 3", word));
        return;
      end
      if (int'(word[31:16]) != next_serial)
        fault($sformatf("report sequence number %0d, against %0d", word[31:16], next_serial));
      next_serial = (int'(word[31:16]) + 1) & 16'hffff;
      report.delete();
      report.push_back(word);
      report_left = length;
    end else begin
      report.push_back(word);
      report_left--;
      if (report_left == 0)
        file_report();
    end
  endfunction

  function automatic void file_report();
    case (int'(report[0][7:0]))
      REPORT_STATUS: begin
        status_first.push_back(report[1]);
        status_second.push_back(report[2]);
      end
      REPORT_PEAKS: begin
        peak_round.push_back(int'(report[1][15:0]));
        peak_half_frame.push_back(int'(report[1][31:16]));
        peak_start.push_back(int'(report[2][27:14]));
        peak_arrival.push_back(cycle);
      end
      default: begin
        read_address.push_back(int'(report[1][8:0]));
        read_unknown.push_back(report[1][9]);
        read_data.push_back({report[3][15:0], report[2]});
        if (report[1][31:10] != 0 || report[3][31:16] != 0)
          fault($sformatf("readback words %08h and %08h, against zero in bits 31:10 and 31:16", report[1], report[3]));
      end
    endcase
  endfunction

  // stimulus

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset();
    @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b0;
    step(4);
    #(PERIOD_NS * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic push(logic [31:0] words[]);
    foreach (words[k])
      outgoing.push_back(words[k]);
    pushed += words.size();
  endtask

  task automatic push_mark();
    logic [31:0] words[];
    single_packet(TYPE_FRAME, 0, words);
    push(words);
  endtask

  task automatic push_read(int address);
    logic [31:0] words[];
    single_packet(TYPE_READ, address, words);
    push(words);
  endtask

  task automatic configure(int delay);
    cfg.delay = delay;
    cfg.sss_threshold = 18'h3ffff;
    cfg.agc_target = 40000;
    for (int kind = TYPE_EPHEM; kind <= TYPE_AGC; kind++) begin
      logic [31:0] words[];
      cfg.packet(kind, words);
      push(words);
    end
  endtask

  // delay that puts the window at window_start with no correction in force
  function automatic int delay_for(int window_start);
    return ((window_start + 256) % HALF_FRAME) * 1024;
  endfunction

  function automatic logic [31:0] noise_word();
    int value[4];
    foreach (value[k]) begin
      value[k] = noise.below(49) - 24;
      half_power += longint'(value[k] * value[k]);
    end
    return sample_word(value[0], value[1], value[2], value[3]);
  endfunction

  task automatic push_samples(int count);
    repeat (count) begin
      outgoing.push_back(noise_word());
      pushed++;
    end
  endtask

  // one sample word every REAL_TIME_GAP cycles; words held up by fe_ready queue behind and go as soon as taken
  task automatic send_paced(int count, bit mark);
    while (cycle < next_due)
      step();
    if (mark)
      push_mark();
    repeat (count) begin
      while (cycle < next_due)
        step();
      outgoing.push_back(noise_word());
      pushed++;
      next_due += REAL_TIME_GAP;
    end
  endtask

  task automatic drain();
    while (outgoing.size() > 0 || fe_valid)
      step();
  endtask

  // slips

  // the slip comes slip_words into the half-frame after the whole ones; half-frame 1 is replayed when it comes
  task automatic slip_case(int window_start, int whole_half_frames, int slip_words, int words_after);
    int reports_before;
    int reports_after;
    int late;
    int last_round;
    longint last_arrival;
    longint start;

    watchdog_cycles = 10 * HALF_FRAME + longint'(slip_words + words_after) * REAL_TIME_GAP + 600_000;
    apply_reset();
    start = cycle;
    configure(delay_for(window_start));
    // the half-frames ahead go at full rate, since no fill write of theirs reaches a replayed window
    repeat (whole_half_frames) begin
      push_mark();
      push_samples(HALF_FRAME / 2);
    end
    drain();

    paced = 1;
    next_due = cycle;
    send_paced(slip_words, 1);
    slip_word = pushed + 2;
    send_paced(words_after, 1);
    drain();
    step(ROUND_CYCLES + REPORT_LATENCY);

    reports_before = 0;
    reports_after = 0;
    late = 0;
    last_round = -1;
    last_arrival = -1;
    foreach (peak_arrival[n])
      if (peak_arrival[n] <= slip_at) begin
        last_round = peak_round[n];
        if (peak_half_frame[n] == 1)
          reports_before++;
      end
    foreach (peak_arrival[n])
      if (peak_arrival[n] > slip_at && peak_half_frame[n] == 1) begin
        reports_after++;
        last_arrival = peak_arrival[n] - slip_at;
        // one round may end before the slip and report after it, and one may be in progress
        if (peak_arrival[n] > slip_at + ROUND_CYCLES + REPORT_LATENCY || peak_round[n] > last_round + 2) begin
          late++;
          if (late == 1)
            fault($sformatf("peak report of round %0d for half-frame 1 arrived %0d cycles after the slip (last round before it %0d), against no round on half-frame 1 started after the slip",
                            peak_round[n], peak_arrival[n] - slip_at, last_round));
        end
      end

    $display("FIGURES %s: longest fe_ready wait %0d cycles, %0d words held by fe_ready after the slip, back-pressure after the slip %0d cycles, half-frame 1 peak reports %0d before and %0d after the slip (last at slip + %0d cycles, %0d from rounds started after it), %0d cycles",
             test_name, longest_wait, held_words, back_pressure, reports_before, reports_after, last_arrival, late, cycle - start);
    if (slip_at < 0)
      fault("the slipping frame mark was never taken, against taken");
    if (reports_before == 0)
      fault("no peak report for half-frame 1 before the slip, against its rounds running when the slip comes");
    if (longest_wait > ROUND_CYCLES)
      fault($sformatf("%0d words waited more than %0d cycles, the longest %0d cycles, against at most one round",
                      long_waits, ROUND_CYCLES, longest_wait));
    if (back_pressure > ROUND_CYCLES)
      fault($sformatf("back-pressure after the slip %0d cycles, against at most one round (%0d cycles)", back_pressure,
                      ROUND_CYCLES));
    if (late > 0)
      fault($sformatf("%0d peak reports for half-frame 1 from rounds started after the slip, against none", late));
  endtask

  // reports

  task automatic report_wait_valid();
    int addresses[4] = '{9'h000, 9'h008, 9'h00c, 9'h020};
    logic [47:0] written[4];
    logic [23:0] data[];
    longint power[3];
    int shifts[3];
    longint start;

    watchdog_cycles = 200_000;
    always_ready = 0;
    apply_reset();
    start = cycle;
    configure(delay_for(1744));
    foreach (addresses[n])
      push_read(addresses[n]);
    cfg.group_data(TYPE_EPHEM, data);
    written[0] = {24'h0, data[0]};
    cfg.group_data(TYPE_SEARCH, data);
    written[1] = {24'h0, data[0]};
    cfg.group_data(TYPE_TRACK, data);
    written[2] = {24'h0, data[0]};
    cfg.group_data(TYPE_AGC, data);
    written[3] = {24'h0, data[0]};

    for (int h = 0; h < 3; h++) begin
      push_mark();
      half_power = 0;
      push_samples(h < 2 ? HALF_FRAME / 2 : 1000);
      power[h] = half_power;
    end
    drain();
    step(2 * ROUND_CYCLES + REPORT_LATENCY);

    shifts[0] = 2;
    shifts[1] = agc_shift(power[0], cfg.agc_target);
    shifts[2] = agc_shift(power[1], cfg.agc_target);

    $display("FIGURES %s: %0d readback, %0d status and %0d peak reports, %0d cycles with rpt_valid high and rpt_ready low (longest %0d), %0d cycles",
             test_name, read_address.size(), status_first.size(), peak_round.size(), held_cycles, longest_hold,
             cycle - start);

    foreach (addresses[n]) begin
      if (n >= read_address.size())
        fault($sformatf("readback of %03h never arrived, against %012h", addresses[n], written[n]));
      else if (read_address[n] != addresses[n] || read_unknown[n] || read_data[n] != written[n])
        fault($sformatf("readback %0d: address %03h, unknown %0b, data %012h, against %03h, 0, %012h", n,
                        read_address[n], read_unknown[n], read_data[n], addresses[n], written[n]));
    end
    if (read_address.size() > 4)
      fault($sformatf("%0d readback reports, against 4", read_address.size()));

    for (int h = 0; h < 3; h++) begin
      logic [31:0] expected;
      expected = {5'h0, 1'b0, 1'b0, 1'b0, 5'h1f, 3'(shifts[h]), 16'(h)};
      if (h >= status_first.size())
        fault($sformatf("status report of half-frame %0d never arrived, against %08h %08h", h, expected, 32'h0));
      else if (status_first[h] != expected || status_second[h] != 32'h0)
        fault($sformatf("status report %0d: %08h %08h, against %08h %08h", h, status_first[h], status_second[h],
                        expected, 32'h0));
    end
    if (status_first.size() > 3)
      fault($sformatf("%0d status reports, against 3", status_first.size()));
  endtask

  // delay

  task automatic delay_wrap();
    int delay;
    int expected[3];
    int seen[3];
    int reports[3];
    longint start;
    longint limit;

    watchdog_cycles = 300_000;
    cfg.delay_step = 7400 * 1024;
    cfg.delay_accel = 0;
    apply_reset();
    start = cycle;
    configure(9100 * 1024);

    delay = cfg.delay;
    for (int h = 0; h < 3; h++) begin
      expected[h] = ((delay >> 10) - 256 + HALF_FRAME) % HALF_FRAME;
      delay = int'((longint'(delay) + cfg.delay_step) % DELAY_MODULUS);
      seen[h] = -1;
      reports[h] = 0;
    end

    // half-frame 2 runs past its window, so that its period opens
    for (int h = 0; h < 3; h++) begin
      push_mark();
      push_samples(h < 2 ? HALF_FRAME / 2 : (expected[2] + WINDOW_SPAN) / 2 + 200);
    end
    drain();
    limit = cycle + 3 * ROUND_CYCLES + REPORT_LATENCY;
    while (cycle < limit && !(2 inside {peak_half_frame}))
      step();
    step(REPORT_LATENCY);

    foreach (peak_half_frame[n])
      if (peak_half_frame[n] < 3) begin
        int h;
        h = peak_half_frame[n];
        reports[h]++;
        if (seen[h] < 0 || peak_start[n] != expected[h])
          seen[h] = peak_start[n];
      end

    $display("FIGURES %s: window starts %0d, %0d, %0d (expected %0d, %0d, %0d) from %0d, %0d, %0d peak reports, %0d cycles",
             test_name, seen[0], seen[1], seen[2], expected[0], expected[1], expected[2], reports[0], reports[1],
             reports[2], cycle - start);

    for (int h = 0; h < 3; h++)
      if (reports[h] == 0)
        fault($sformatf("no peak report for half-frame %0d, against at least one with window start %0d", h,
                        expected[h]));
      else if (seen[h] != expected[h])
        fault($sformatf("half-frame %0d: window start %0d in its peak reports, against %0d (delay %0d samples)", h,
                        seen[h], expected[h], (expected[h] + 256) % HALF_FRAME));
  endtask

  // tests

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        step();
        while (cycle < watchdog_cycles)
          step();
        fault($sformatf("watchdog: %s still running at cycle %0d, against finished by then", test_name, cycle));
        $finish;
      end
    join_none

    case (test_name)
      "slip_own": slip_case(100, 1, 1000, 2000);
      "slip_tail": slip_case(9300, 2, 250, 1000);
      "report_wait_valid": report_wait_valid();
      "delay_wrap": delay_wrap();
      default: fault($sformatf("test '%s', against slip_own, slip_tail, report_wait_valid or delay_wrap", test_name));
    endcase

    if (faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d faults in %s", faults, test_name);
    $finish;
  end

endmodule
