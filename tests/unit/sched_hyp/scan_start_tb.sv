module scan_start_tb;

  import sync_pkg::*;

  localparam int WINDOW_CYCLES = 4;
  localparam int WORD_SPACING = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic period_open = 1'b0;
  logic period_start = 1'b0;
  half_frame_record_t replay_record;
  logic pass_valid;
  logic [INDEX_WIDTH-1:0] pass_index;
  logic pass_half;
  logic pass_sss;
  logic pass_last;
  logic pass_round_first;
  logic pass_accept = 1'b0;
  logic round_end = 1'b0;
  logic round_busy;
  logic [3:0] seed_valid;
  logic [SEED_WIDTH-1:0] seed_data;
  round_info_t [1:0] round_info;
  logic [INDEX_WIDTH:0] sss_last;
  logic report_peak_valid = 1'b0;
  logic report_peak_tag = 1'b0;
  int word_round = 0;
  logic scan_start;

  sched_hyp dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .period_open       (period_open),
    .period_start      (period_start),
    .replay_record     (replay_record),
    .pass_valid        (pass_valid),
    .pass_index        (pass_index),
    .pass_half         (pass_half),
    .pass_sss          (pass_sss),
    .pass_last         (pass_last),
    .pass_round_first  (pass_round_first),
    .pass_accept       (pass_accept),
    .round_end         (round_end),
    .round_busy        (round_busy),
    .seed_valid        (seed_valid),
    .seed_data         (seed_data),
    .round_info        (round_info),
    .sss_request       (1'b0),
    .sss_offset        (9'd0),
    .sss_distance      (14'd0),
    .sss_last          (sss_last),
    .sss_written       (1'b0),
    .report_peak_valid (report_peak_valid),
    .report_peak_tag   (report_peak_tag),
    .scan_start        (scan_start)
  );

  initial forever #5 clk = ~clk;

  string test_name = "";
  longint cycle = 0;
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, text);
  endtask

  // pass generator in place of hfb_ctrl, which starts a round only while allow_round is set
  bit allow_round = 0;
  int rounds_started = 0;
  int round_ends = 0;
  int pass_gap = 3;

  initial begin
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (pass_valid && (!pass_round_first || allow_round)) begin
        automatic bit last = pass_last;
        if (pass_round_first) begin
          rounds_started++;
        end
        pass_accept <= 1'b1;
        @(negedge clk);
        pass_accept <= 1'b0;
        repeat (pass_gap) @(negedge clk);
        if (last) begin
          round_end <= 1'b1;
          @(negedge clk);
          round_end <= 1'b0;
          round_ends++;
        end
      end
    end
  end

  // periods
  int period_number = 0;

  task automatic open_period();
    @(negedge clk);
    period_open <= 1'b1;
    period_start <= 1'b1;
    period_number++;
    replay_record.half_frame <= 16'(period_number);
    @(negedge clk);
    period_start <= 1'b0;
  endtask

  task automatic close_period();
    @(negedge clk);
    period_open <= 1'b0;
  endtask

  task automatic wait_rounds_started(int count);
    while (rounds_started < count) @(negedge clk);
  endtask

  task automatic wait_round_ends(int count);
    while (round_ends < count) @(negedge clk);
  endtask

  // peak words of one round, tagged with its parity, and gap idle cycles ahead of word gap_before_word
  task automatic serve_words(int round, int gap_before_word = -1, int gap = 0);
    for (int word = 0; word < 16; word++) begin
      if (word == gap_before_word) begin
        repeat (gap) @(negedge clk);
      end
      @(negedge clk);
      report_peak_valid <= 1'b1;
      report_peak_tag <= round[0];
      word_round <= round;
      @(negedge clk);
      report_peak_valid <= 1'b0;
      repeat (WORD_SPACING - 2) @(negedge clk);
    end
  endtask

  // scan start checks
  // A first round's sixteenth word allows one scan start in the WINDOW_CYCLES cycles after the cycle that
  // presents it. The word of the period in force requires that start, a word of a period already ended only
  // allows it, and a period has at most one scan. The interface gives no latency for the start, so the window
  // is the bench's own allowance.
  int current_period = 0;
  int first_round_of[int];
  int words_of_first[int];
  longint window_open_at = -1;
  bit window_required = 0;
  int window_period = 0;
  int scans_in_period[int];
  int scans_total = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (scan_start) begin
        scans_total++;
        if (window_open_at < 0 || cycle <= window_open_at || cycle > window_open_at + WINDOW_CYCLES) begin
          fail("scan start without a sixteenth peak word of a first round in the cycles before it");
        end else begin
          window_open_at = -1;
        end
        if (scans_in_period.exists(current_period) && scans_in_period[current_period] > 0) begin
          fail($sformatf("second scan start in period %0d", current_period));
        end
        scans_in_period[current_period] = scans_in_period.exists(current_period) ? scans_in_period[current_period] + 1 : 1;
      end else if (window_open_at >= 0 && cycle > window_open_at + WINDOW_CYCLES) begin
        if (window_required && window_period == current_period) begin
          fail($sformatf("no scan start within %0d cycles of the sixteenth peak word of period %0d", WINDOW_CYCLES, window_period));
        end
        window_open_at = -1;
      end

      if (period_start) begin
        current_period = period_number;
      end
      if (pass_accept && pass_round_first && !first_round_of.exists(current_period)) begin
        first_round_of[current_period] = rounds_started - 1;
        words_of_first[current_period] = 0;
      end
      if (report_peak_valid) begin
        foreach (first_round_of[period]) begin
          if (word_round == first_round_of[period] && words_of_first[period] < 16) begin
            words_of_first[period]++;
            if (words_of_first[period] == 16) begin
              window_open_at = cycle;
              window_required = period == current_period && !period_start;
              window_period = period;
            end
          end
        end
      end
    end
  end

  task automatic reset_and_configure();
    replay_record = '0;
    replay_record.config_ready = 1'b1;
    replay_record.window_start = 14'd1000;
    replay_record.doppler_span = 6'd2;
    replay_record.doppler_spacing = 12'd64;
    replay_record.rate_span = 6'd1;
    replay_record.rate_spacing = 16'd8;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
  endtask

  // three periods of two rounds, words every two cycles
  task automatic test_steady();
    for (int period = 0; period < 3; period++) begin
      automatic int first = rounds_started;
      open_period();
      allow_round = 1;
      wait_rounds_started(first + 1);
      wait_round_ends(first + 1);
      fork
        serve_words(first);
        begin
          wait_rounds_started(first + 2);
          allow_round = 0;
          close_period();
        end
      join
      wait_round_ends(first + 2);
      serve_words(first + 1);
      repeat (20) @(negedge clk);
    end
  endtask

  // the sixteenth word of the first round comes 20 cycles after the fifteenth
  task automatic test_late_word();
    open_period();
    allow_round = 1;
    wait_rounds_started(1);
    allow_round = 0;
    wait_round_ends(1);
    serve_words(0, 15, 20);
    repeat (20) @(negedge clk);
    close_period();
  endtask

  // The period closes during its first round and the next opens in the cycle after that round's fifteenth
  // word. The next period's own first round and its sixteen words follow.
  task automatic test_period_between();
    open_period();
    allow_round = 1;
    wait_rounds_started(1);
    allow_round = 0;
    close_period();
    wait_round_ends(1);
    fork
      begin
        repeat (15 * WORD_SPACING - 1) @(negedge clk);
        open_period();
      end
      serve_words(0);
    join
    allow_round = 1;
    wait_rounds_started(2);
    allow_round = 0;
    wait_round_ends(2);
    serve_words(1);
    repeat (20) @(negedge clk);
    close_period();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        repeat (200_000) @(posedge clk);
        fail($sformatf("watchdog: %s did not finish, %0d rounds started, %0d ended", test_name, rounds_started, round_ends));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    reset_and_configure();
    case (test_name)
      "steady": test_steady();
      "late_word": test_late_word();
      "period_between": test_period_between();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (10) @(negedge clk);
    $display("%s: %0d periods, %0d rounds, %0d scan starts", test_name, period_number, rounds_started, scans_total);
    foreach (words_of_first[period]) begin
      if (period == current_period && words_of_first[period] == 16 && !(scans_in_period.exists(period) && scans_in_period[period] == 1)) begin
        fail($sformatf("period %0d had its sixteen words and no scan", period));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
