`timescale 1ns/1ps

module sync_top_smoke;

  import sync_pkg::*;

  localparam int WORDS = 4800;
  localparam int MAX_HALF_FRAMES = 8;

  // settings
  int gap = 8;
  int half_frames = 3;
  int delay_samples = 3000;
  int cycle_limit = 400000;
  int step_samples = 0;
  int hold_from = 0;
  int hold_to = 0;
  int slip_words = 0;
  int sss_distance = 274;
  int quiet_frame = -1;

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
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // stimulus
  logic [31:0] words[$];
  logic [7:0] raw[MAX_HALF_FRAMES][HALF_FRAME_SAMPLES][2];
  longint energy_of[MAX_HALF_FRAMES];
  localparam longint AGC_TARGET = 4200000;

  function automatic void packet(input int kind, input logic [23:0] payload[$]);
    logic [23:0] check;
    logic [31:0] header;
    header = {8'd0, 8'(payload.size()), 8'(kind), 8'h80};
    check = header[31:8];
    words.push_back(header);
    foreach (payload[k]) begin
      words.push_back({payload[k], 8'(k + 1)});
      check = check ^ payload[k];
    end
    words.push_back({check, 8'(payload.size() + 1)});
  endfunction

  function automatic logic [7:0] random_sample(input int range = 100);
    int value;
    value = $urandom_range(2 * range) - range;
    return 8'(value);
  endfunction

  initial begin
    logic [23:0] payload[$];
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("half_frames=%d", half_frames));
    void'($value$plusargs("delay=%d", delay_samples));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("step=%d", step_samples));
    void'($value$plusargs("hold_from=%d", hold_from));
    void'($value$plusargs("hold_to=%d", hold_to));
    void'($value$plusargs("slip_words=%d", slip_words));
    void'($value$plusargs("sss_distance=%d", sss_distance));
    void'($value$plusargs("quiet_frame=%d", quiet_frame));
    void'($urandom(7));

    // four bad packets: wrong check, unknown type, wrong length, and one cut by the next header
    payload = '{24'd1, 24'd2, 24'd3, 24'd4, 24'd5, 24'd6};
    packet(1, payload);
    words[words.size() - 1] = words[words.size() - 1] ^ 32'h100;
    payload = '{24'd7};
    packet(9, payload);
    payload = '{24'd8, 24'd9};
    packet(5, payload);
    words.push_back({8'd0, 8'd3, 8'd2, 8'h80});
    words.push_back({24'd10, 8'd1});

    payload = '{24'(delay_samples * 1024), 24'(step_samples * 1024), 24'd0, 24'd0, 24'd0, 24'd0};
    packet(1, payload);
    payload = '{{6'd1, 6'd2, 12'd100}, 24'd10, 24'd0};
    packet(2, payload);
    payload = '{{4'd1, 2'd0, 18'd0}, {6'd0, 4'd2, 14'(sss_distance)}};
    packet(3, payload);
    payload.delete();
    for (int k = 0; k < 16; k++) begin
      payload.push_back(24'($urandom));
    end
    packet(4, payload);
    payload = '{24'(AGC_TARGET)};
    packet(5, payload);

    for (int frame = 0; frame < half_frames; frame++) begin
      payload = '{24'd0};
      packet(7, payload);
      // a mark in mid half-frame restarts the fill
      if (frame == 1 && slip_words > 0) begin
        for (int word = 0; word < slip_words; word++) begin
          words.push_back({8'(random_sample()), 8'(random_sample()), 8'(random_sample()), 8'(random_sample())});
        end
        packet(7, payload);
      end
      for (int word = 0; word < WORDS; word++) begin
        for (int part = 0; part < 2; part++) begin
          raw[frame][2 * word + part][0] = random_sample(frame == quiet_frame ? 30 : 100);
          raw[frame][2 * word + part][1] = random_sample(frame == quiet_frame ? 30 : 100);
        end
        words.push_back({raw[frame][2 * word + 1][1], raw[frame][2 * word + 1][0], raw[frame][2 * word][1], raw[frame][2 * word][0]});
        for (int part = 0; part < 2; part++) begin
          for (int axis = 0; axis < 2; axis++) begin
            energy_of[frame] += longint'(signed'(raw[frame][2 * word + part][axis])) ** 2;
          end
        end
      end
    end
    payload = '{24'd0};
    packet(7, payload);
    payload = '{24'h000100};
    packet(6, payload);
    payload = '{24'h000040};
    packet(6, payload);
    payload = '{24'h000042};
    packet(6, payload);
    payload = '{24'(AGC_TARGET + 1)};
    packet(5, payload);
    payload = '{24'h000020};
    packet(6, payload);
    payload = '{24'h0000ff};
    packet(6, payload);
  end

  // front-end driver, one word every gap cycles
  int sent = 0;
  int wait_count = 0;
  int ready_falls = 0;
  logic ready_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fe_valid && fe_ready) begin
        sent <= sent + 1;
        fe_valid <= 1'b0;
        wait_count <= gap - 1;
      end else if (!fe_valid) begin
        if (wait_count > 0) begin
          wait_count <= wait_count - 1;
        end else if (sent < words.size()) begin
          fe_valid <= 1'b1;
          fe_data <= words[sent];
        end
      end
      if (fe_valid && fe_ready && gap == 0 && sent + 1 < words.size()) begin
        fe_valid <= 1'b1;
        fe_data <= words[sent + 1];
      end
      if (fe_ready) begin
        ready_seen <= 1'b1;
      end
      if (ready_seen && !fe_ready && sent < words.size()) begin
        ready_falls <= ready_falls + 1;
      end
    end
  end

  // latency from the front-end word that completes an SRAM word to its write
  longint completing_word[$];
  int write_latency = 0;

  always @(posedge clk) begin
    if (fe_valid && fe_ready && fe_data[7:0] != 8'h80 && dut.u_ingest_parser.started && dut.u_ingest_parser.sample_count[2:1] == 2'd3 && !dut.u_ingest_parser.in_packet) begin
      completing_word.push_back(cycle);
    end
    if (dut.u_hfb_ctrl.own_go && completing_word.size() > 0) begin
      int latency;
      latency = int'(cycle - completing_word.pop_front());
      if (write_latency == 0 || latency < write_latency) write_latency = latency;
    end
  end

  // per half-frame gain, taken with the status request
  logic [2:0] shift_of[MAX_HALF_FRAMES];

  int energy_checked = 0;

  always @(posedge clk) begin
    if (dut.shift_update) begin
      shift_of[dut.half_frame] <= dut.agc_shift;
    end
    if (dut.u_ingest_agc.start_pending && dut.half_frame > 0 && slip_words == 0) begin
      energy_checked++;
      if (longint'(dut.u_ingest_agc.energy) != energy_of[dut.half_frame - 1]) begin
        fail($sformatf("half-frame energy %0d, expected %0d", dut.u_ingest_agc.energy, energy_of[dut.half_frame - 1]));
      end
    end
  end

  function automatic logic [3:0] requantize(input logic [7:0] value, input logic [2:0] amount);
    int x;
    int q;
    x = int'(signed'(value));
    q = amount == 0 ? x : (x + (1 << (amount - 1))) >>> amount;
    if (q > 7) q = 7;
    if (q < -7) q = -7;
    return 4'(q);
  endfunction

  // expected content of buffer position index of the half that half_frame fills
  function automatic logic [7:0] expected_sample(input int frame, input int index, input int shift_frame);
    int source_frame;
    int source_index;
    source_frame = index < HALF_FRAME_SAMPLES ? frame : frame + 1;
    source_index = index < HALF_FRAME_SAMPLES ? index : index - HALF_FRAME_SAMPLES;
    return {requantize(raw[source_frame][source_index][1], shift_of[shift_frame]), requantize(raw[source_frame][source_index][0], shift_of[shift_frame])};
  endfunction

  // passes as the generator takes them
  typedef struct {
    int frame;
    int index;
    int other;
    int sss;
    int last;
    int window_start;
    longint accepted;
  } pass_t;

  pass_t passes[$];

  always @(posedge clk) begin
    if (dut.pass_accept) begin
      pass_t item;
      item.frame = int'(dut.replay_record.half_frame);
      item.index = int'(dut.pass_index);
      item.other = int'(dut.pass_half != dut.replay_record.half_frame[0]);
      item.sss = int'(dut.pass_sss);
      item.last = int'(dut.pass_last);
      item.window_start = int'(dut.replay_record.window_start);
      item.accepted = cycle;
      passes.push_back(item);
    end
  end

  // SRAM reads, to time the broadcast
  longint read_cycle[$];
  logic [63:0] read_word[$];
  int read_bank[$];

  always @(posedge clk) begin
    int bank_read;
    bank_read = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (dut.sram_read[bank]) begin
        if (bank_read >= 0) fail("two banks read in one cycle");
        bank_read = bank;
      end
    end
    if (bank_read >= 0) begin
      read_cycle.push_back(cycle);
      read_bank.push_back(bank_read);
      #0.1;
      read_word.push_back(dut.sram_read_data[bank_read]);
    end
  end

  // broadcast at the spine registers, the partitions take it one cycle later
  pass_t current;
  int position = -1;
  int samples_checked = 0;
  int sss_samples = 0;
  int sss_other = 0;
  int passes_seen = 0;
  int rounds_seen = 0;
  int latency_checked = 0;
  longint round_starts[$];
  logic round_pending = 1'b1;
  int seeds_since_round = 0;
  logic [SEED_WIDTH-1:0] seed_of[4];

  // grid walk, i fastest from (-ND, -NR), restarting with each period
  int walk_i = 0;
  int walk_j = 0;
  int seeds_checked = 0;

  always @(posedge clk) begin
    if (dut.period_start) begin
      walk_i = -int'(dut.replay_record.doppler_span);
      walk_j = -int'(dut.replay_record.rate_span);
    end
  end

  function automatic void check_seeds();
    round_info_t info;
    logic [23:0] doppler;
    logic [15:0] rate;
    info = dut.round_info[1'(dut.u_sched_hyp.round_count - 16'd1)];
    for (int k = 0; k < 4; k++) begin
      doppler = 24'(int'(dut.replay_record.predicted_doppler) + walk_i * int'(dut.replay_record.doppler_spacing) * 16);
      rate = 16'(int'(dut.replay_record.predicted_rate) + walk_j * int'(dut.replay_record.rate_spacing));
      if (int'(signed'(info.doppler_index[k])) != walk_i || int'(signed'(info.rate_index[k])) != walk_j) begin
        fail($sformatf("partition %0d searched (%0d, %0d), expected (%0d, %0d)", k, signed'(info.doppler_index[k]), signed'(info.rate_index[k]), walk_i, walk_j));
      end
      if (seed_of[k] != {rate, doppler}) begin
        fail($sformatf("partition %0d seed %h, expected %h", k, seed_of[k], {rate, doppler}));
      end
      seeds_checked++;
      if (walk_i == int'(dut.replay_record.doppler_span)) begin
        walk_i = -int'(dut.replay_record.doppler_span);
        walk_j = walk_j == int'(dut.replay_record.rate_span) ? -int'(dut.replay_record.rate_span) : walk_j + 1;
      end else begin
        walk_i++;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic valid;
    logic first;
    logic [7:0] data;
    valid = dut.west_bc_valid || dut.track_sss_valid;
    first = dut.west_bc_first || dut.track_sss_first;
    data = dut.west_bc_valid ? dut.west_bc_data : dut.track_sss_data;
    if (dut.west_bc_valid != dut.east_bc_valid || dut.west_bc_data != dut.east_bc_data || dut.west_bc_first != dut.east_bc_first || dut.west_bc_last != dut.east_bc_last) begin
      fail("west and east spine copies differ");
    end
    if (valid) begin
      if (first) begin
        if (passes.size() == 0) begin
          fail("sample without an accepted pass");
        end else begin
          current = passes.pop_front();
        end
        position = 0;
        passes_seen++;
        if (dut.track_sss_valid != 1'(current.sss)) begin
          fail("pass kind differs from the accepted pass");
        end
        if (dut.west_bc_valid && round_pending) begin
          rounds_seen++;
          round_starts.push_back(cycle);
          if (seeds_since_round < 4) begin
            fail($sformatf("round started after %0d seeds", seeds_since_round));
          end
          seeds_since_round = 0;
          check_seeds();
        end
        if (dut.west_bc_valid) begin
          round_pending = dut.west_bc_last;
        end
        // the spine register seen here feeds the partition input register at this edge
        begin
          int found;
          found = 0;
          foreach (read_cycle[k]) begin
            if (read_cycle[k] == cycle - 4) begin
              found = 1;
              if (read_word[k][8 * (current.index % 8) +: 8] != data) begin
                fail("first sample differs from the word read four cycles before the partition");
              end
            end
          end
          if (found == 0) begin
            fail("no read four cycles before the first sample of a pass at the partition");
          end
          latency_checked++;
        end
      end
      if (dut.west_bc_valid != 1'b0 && dut.west_bc_last != 1'(current.last)) begin
        fail("bc_last differs from the pass");
      end
      begin
        int index;
        logic [7:0] expected;
        index = current.index + position;
        if (current.sss != 0) begin
          if (current.other != 0) begin
            expected = expected_sample(current.frame + 1, index >= HALF_SAMPLES ? index - HALF_FRAME_SAMPLES : index, current.frame + 1);
          end else if (index >= HALF_SAMPLES) begin
            expected = expected_sample(current.frame + 1, index - HALF_FRAME_SAMPLES, current.frame + 1);
          end else begin
            expected = expected_sample(current.frame, index, current.frame);
          end
          sss_samples++;
          if (current.other != 0 || index >= HALF_FRAME_SAMPLES) sss_other++;
        end else if (index > current.window_start + WINDOW_SAMPLES - 1) begin
          expected = 8'd0;
        end else begin
          expected = expected_sample(current.frame, index, current.frame);
        end
        if (data !== expected) begin
          fail($sformatf("pass from %0d of half-frame %0d: sample %0d is %h, expected %h", current.index, current.frame, position, data, expected));
        end
        samples_checked++;
      end
      position++;
    end
    if (dut.west_seed_valid != 0 || dut.east_seed_valid != 0) begin
      seeds_since_round++;
      for (int k = 0; k < 2; k++) begin
        if (dut.west_seed_valid[k]) seed_of[k] = dut.west_seed_data;
        if (dut.east_seed_valid[k]) seed_of[k + 2] = dut.east_seed_data;
      end
    end
    while (read_cycle.size() > 0 && read_cycle[0] < cycle - 8) begin
      void'(read_cycle.pop_front());
      void'(read_word.pop_front());
      void'(read_bank.pop_front());
    end
  end

  // at most two reads in a row on any bank, writes wait at most two cycles
  int write_wait[2];
  int longest_wait = 0;

  always @(posedge clk) begin
    if (dut.u_hfb_ctrl.own_pending && !dut.u_hfb_ctrl.own_go && !(dut.u_hfb_ctrl.round_busy && dut.u_hfb_ctrl.own_overlap)) begin
      write_wait[0]++;
    end else begin
      write_wait[0] = 0;
    end
    if (dut.u_hfb_ctrl.tail_pending && !dut.u_hfb_ctrl.tail_go && !(dut.u_hfb_ctrl.round_busy && dut.u_hfb_ctrl.tail_overlap)) begin
      write_wait[1]++;
    end else begin
      write_wait[1] = 0;
    end
    if (write_wait[0] > longest_wait) longest_wait = write_wait[0];
    if (write_wait[1] > longest_wait) longest_wait = write_wait[1];
    if (write_wait[0] > 2 || write_wait[1] > 2) begin
      fail("a fill write waited more than two cycles for reads");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (dut.sram_read[bank] && dut.sram_write[bank]) fail("read and write in one cycle");
    end
  end

  // report stream
  int report_words_left = 0;
  int report_type = 0;
  int report_index = 0;
  int expected_sequence = 0;
  int status_reports = 0;
  int peak_reports = 0;
  int readback_reports = 0;
  int corrections = 0;
  logic [31:0] report[$];

  always @(posedge clk) begin
    if (rpt_valid && rpt_ready) begin
      if (report_words_left == 0) begin
        report_type = int'(rpt_data[7:0]);
        report_words_left = int'(rpt_data[15:8]);
        if (int'(rpt_data[31:16]) != expected_sequence) begin
          fail($sformatf("report sequence %0d, expected %0d", rpt_data[31:16], expected_sequence));
        end
        expected_sequence++;
        report.delete();
        if (!((report_type == 1 && report_words_left == 2) || (report_type == 2 && report_words_left == 18) || (report_type == 3 && report_words_left == 3))) begin
          fail($sformatf("bad report header %h", rpt_data));
        end
      end else begin
        report.push_back(rpt_data);
        report_words_left--;
        if (report_words_left == 0) begin
          case (report_type)
            1: begin
              status_reports++;
              $display("status at %0d: half-frame %0d shift %0d valid %b locked %0d errors %0d drops %0d", cycle, report[0][15:0], report[0][18:16], report[0][23:19], report[0][24], report[1][15:0], report[1][31:16]);
              if (report[0][23:19] != 5'b11111) fail("configuration valid bits");
              if (report[1][15:0] != 16'd4) fail("packet error count");
              begin
                int expected_shift;
                int frame;
                frame = int'(report[0][15:0]);
                expected_shift = 2;
                if (frame > 0) begin
                  expected_shift = 5;
                  for (int candidate = 4; candidate >= 0; candidate--) begin
                    if (energy_of[frame - 1] <= AGC_TARGET * (longint'(1) << (2 * candidate))) expected_shift = candidate;
                  end
                end
                if (int'(report[0][18:16]) != expected_shift) fail($sformatf("shift %0d, expected %0d", report[0][18:16], expected_shift));
              end
            end
            2: begin
              peak_reports++;
              if (peak_reports <= 2) begin
                $display("peaks at %0d: round %0d half-frame %0d ws %0d rank0 %h %h %h %h", cycle, report[0][15:0], report[0][31:16], report[1][27:14], report[2], report[3], report[4], report[5]);
              end
              for (int k = 0; k < 16; k++) begin
                if (report[2 + k] != 0 && (report[2 + k][30:29] != 2'(k / 4))) fail("peak rank out of order");
              end
            end
            default: begin
              readback_reports++;
              $display("readback at %0d: address %h unknown %0d data %h %h", cycle, report[0][8:0], report[0][9], report[2][15:0], report[1]);
              if (report[0][8:0] == 9'h020 && report[1] != 32'(AGC_TARGET + 1)) fail("readback after a write of the same register");
              if (report[0][9] != (report[0][8:0] == 9'h0ff) || (report[0][8:0] == 9'h0ff && report[1] != 0)) fail("unknown address bit");
            end
          endcase
        end
      end
    end
    if (corr_valid) begin
      corrections++;
      $display("correction at %0d: %h", cycle, corr_data);
    end
  end

  // periods
  int period_rounds = 0;
  longint period_opened = 0;

  always @(posedge clk) begin
    if (dut.pass_accept && dut.pass_round_first) begin
      period_rounds++;
    end
    if (dut.period_start) begin
      if (period_opened != 0) begin
        $display("  %0d rounds in %0d cycles", period_rounds, cycle - period_opened);
      end
      period_rounds = 0;
      period_opened = cycle;
      $display("period at %0d: half-frame %0d ws %0d", cycle, dut.replay_record.half_frame, dut.replay_record.window_start);
    end
    rpt_ready <= !(cycle >= hold_from && cycle < hold_to);
  end

  // run
  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    while (cycle < cycle_limit && !(sent == words.size() && readback_reports == 5)) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    $display("words sent %0d of %0d, fe_ready low %0d cycles while words waited", sent, words.size(), ready_falls);
    $display("passes %0d, rounds %0d, samples checked %0d (SSS %0d), first-sample latency checks %0d", passes_seen, rounds_seen, samples_checked, sss_samples, latency_checked);
    $display("confirmation samples beyond the half-frame %0d", sss_other);
    if (round_starts.size() > 2) begin
      $display("round length %0d cycles", round_starts[round_starts.size() - 1] - round_starts[round_starts.size() - 2]);
    end
    $display("shortest front-end word to SRAM write edge: %0d cycles, seeds checked %0d", write_latency, seeds_checked);
    $display("reports: status %0d, peaks %0d, readback %0d; corrections %0d; longest write wait %0d", status_reports, peak_reports, readback_reports, corrections, longest_wait);
    if (status_reports != half_frames + 1) fail("status report count");
    if (energy_checked != half_frames && slip_words == 0) fail("energy check count");
    if (peak_reports == 0) fail("no peak report");
    if (rounds_seen == 0) fail("no round");
    if (seeds_checked != 4 * rounds_seen) fail("seed check count");
    if (sss_samples == 0 && gap >= 8) fail("no confirmation pass");
    if (readback_reports != 5) fail("readback count");
    if (sent != words.size()) fail("stream stalled");
    if (ready_falls != 0 && gap >= 8 && step_samples == 0) fail("fe_ready fell at the accelerated rate");
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
