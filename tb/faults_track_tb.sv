module faults_track_tb;

  import sync_ref_pkg::*;
  import sync_table_pkg::*;
  import sync_model_pkg::*;
  import sync_stim_pkg::*;

  localparam real PERIOD_NS = 7.233;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;

  logic        fe_valid;
  logic [31:0] fe_data;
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
    .test_mode  (test_mode),
    .scan_in    (20'h0),
    .scan_out   (scan_out)
  );

  fe_driver u_fe (
    .clk      (clk),
    .fe_valid (fe_valid),
    .fe_data  (fe_data),
    .fe_ready (fe_ready)
  );

  rpt_sink u_rpt (
    .clk       (clk),
    .rst_n     (rst_n),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
  );

  // rst_n falls before the first edge so that the asynchronous reset clears the random start
  initial begin
    fork
      #(PERIOD_NS / 4.0) rst_n = 1'b0;
    join_none
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  bench_config cfg = new();
  fe_signal signal;
  cand_table table_model = new();
  loop_model loop = new();
  string test_name = "";
  longint watchdog_cycles = 100_000;
  int faults = 0;
  bit finished = 0;

  longint cycle = 0;
  longint taken = 0;
  int edges_after_release = 100;
  int ready_edge = 4;
  bit reset_seen = 0;

  int shift_of[int];
  report_packet statuses[$];
  report_packet readbacks[$];
  report_packet first_peaks;
  int peak_reports = 0;
  int rounds_of[int];
  int last_peak_half_frame = -1;
  bit track_table = 0;

  logic [47:0] correction_words[$];
  int correction_periods[$];
  longint correction_cycles[$];

  function automatic void fault(string text);
    faults++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  // monitors

  always @(posedge clk) begin
    cycle++;
    now_cycle = cycle;

    if (rst_n) begin
      edges_after_release++;
      if (edges_after_release < ready_edge && fe_ready)
        fault($sformatf("fe_ready high at edge %0d after rst_n rose, expected low until edge %0d",
                        edges_after_release, ready_edge));
      if (edges_after_release == ready_edge && !fe_ready)
        fault($sformatf("fe_ready low at edge %0d after rst_n rose, expected high", ready_edge));
    end else if (reset_seen && (fe_ready || rpt_valid || corr_valid))
      fault("fe_ready, rpt_valid or corr_valid high at an edge in reset, expected low");
    reset_seen = reset_seen || !rst_n;

    if (fe_valid && fe_ready)
      taken++;

    if (rst_n && corr_valid) begin
      correction_words.push_back(corr_data);
      correction_periods.push_back(last_peak_half_frame);
      correction_cycles.push_back(cycle);
    end

    while (u_rpt.packets.size() > 0)
      take_report(u_rpt.packets.pop_front());
  end

  always @(negedge rst_n) begin
    #0.5;
    if (reset_seen && (fe_ready || rpt_valid || corr_valid))
      fault("fe_ready, rpt_valid or corr_valid high 0.5 ns after rst_n fell, expected low");
  end

  function automatic void take_report(report_packet report);
    case (report.kind)
      REPORT_STATUS: begin
        shift_of[int'(report.words[0][15:0])] = int'(report.words[0][18:16]);
        statuses.push_back(report);
        // the table's sweep runs at the half-frame start that the status report stands for
        if (track_table)
          table_model.sweep(int'(report.words[0][15:0]));
      end
      REPORT_READBACK:
        readbacks.push_back(report);
      default: begin
        if (peak_reports == 0)
          first_peaks = report;
        peak_reports++;
        last_peak_half_frame = int'(report.words[0][31:16]);
        rounds_of[last_peak_half_frame]++;
        if (track_table)
          table_round(report);
      end
    endcase
  endfunction

  // the partitions search hypotheses h0 to h0 + 3 of the grid walk, wrapping at the grid size
  function automatic void table_round(report_packet report);
    int width;
    int grid;
    int first;
    int half_frame;
    width = 2 * cfg.doppler_span + 1;
    grid = width * (2 * cfg.rate_span + 1);
    first = sign_extend(report.words[1][6:0], 7) + cfg.doppler_span +
            (sign_extend(report.words[1][13:7], 7) + cfg.rate_span) * width;
    half_frame = int'(report.words[0][31:16]);
    for (int w = 0; w < 16; w++) begin
      int number;
      number = (first + w % 4) % grid;
      table_model.update(report.words[2 + w], number % width - cfg.doppler_span, number / width - cfg.rate_span,
                         shift_of.exists(half_frame) ? shift_of[half_frame] : 2, half_frame, cfg.peak_threshold);
    end
  endfunction

  // helpers

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    step(20);
    if (error_count > 0)
      fault($sformatf("%0d report stream errors, expected none", error_count));
    if (!finished) begin
      finished = 1;
      if (faults == 0)
        $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic release_reset(int hold);
    repeat (hold) @(posedge clk);
    #(PERIOD_NS * 0.4);
    rst_n = 1'b1;
    edges_after_release = 0;
    ready_edge = test_mode ? 2 : 4;
  endtask

  task automatic send_config();
    for (int kind = TYPE_EPHEM; kind <= TYPE_AGC; kind++) begin
      logic [31:0] words[];
      cfg.packet(kind, words);
      u_fe.push_packet(words);
    end
  endtask

  task automatic send_read(int address, bit urgent = 0);
    logic [31:0] words[];
    single_packet(TYPE_READ, address, words);
    if (urgent)
      u_fe.push_urgent(words);
    else
      u_fe.push_packet(words);
  endtask

  task automatic send_mark();
    logic [31:0] words[];
    single_packet(TYPE_FRAME, 0, words);
    u_fe.push_packet(words);
  endtask

  task automatic send_half_frame(int number);
    logic [31:0] words[];
    while (u_fe.pending() > 600)
      step();
    send_mark();
    signal.half_frame(number, 0, 0, HALF_FRAME, words);
    u_fe.push_samples(words);
  endtask

  task automatic wait_readback(input int address, output logic [47:0] data);
    report_packet report;
    longint start;
    start = cycle;
    data = 48'hx;
    while (readbacks.size() == 0 && cycle - start < 2000)
      step();
    if (readbacks.size() == 0) begin
      fault($sformatf("no readback of address %03h in 2,000 cycles, expected one", address));
      return;
    end
    report = readbacks.pop_front();
    if (report.words[0] != 32'(address))
      fault($sformatf("readback word 1 %08h, expected %08h", report.words[0], 32'(address)));
    data = {report.words[2][15:0], report.words[1]};
  endtask

  // tests

  // a strong cell in half-frames 0 to 2 leaves an entry whose half-frame field then stays at 2, which reads as
  // recent again 16 half-frames later; the weak cell must still be confirmed
  task automatic test_stale_entry();
    int strong_offset;
    int weak_offset;
    int missing[$];
    string short_periods;
    int short_count;
    int late_checked;
    bit weak_in[int];
    string list;
    logic [47:0] strong_entry;
    logic [47:0] weak_entry;
    watchdog_cycles = 260_000;
    cfg.delay = 5000 * 1024;
    cfg.doppler = 0;
    cfg.doppler_span = 0;
    cfg.rate_span = 0;
    cfg.peak_threshold = 800;
    cfg.sss_threshold = 6000;
    cfg.ssb_code = 0;
    cfg.sss_distance = 274;
    cfg.gain_phase = 1;
    cfg.gain_rate = 2;
    cfg.agc_target = 40000;
    signal.doppler = 0;
    signal.sss_distance = 274;
    signal.noise = 4.0;
    strong_offset = 4880 - 4744;
    weak_offset = 5090 - 4744;
    u_fe.sample_gap = 2;
    release_reset(4);
    send_config();

    for (int h = 0; h < 23 && last_peak_half_frame < 22; h++) begin
      signal.position = h < 3 ? 4880 : 5090;
      signal.amplitude = h < 3 ? 90.0 : 35.0;
      send_half_frame(h);
    end
    while (last_peak_half_frame < 22)
      step();

    // each correction against the loop rule for either cell
    list = "";
    for (int n = 0; n < correction_words.size(); n++) begin
      loop_model weak_loop;
      loop_model strong_loop;
      logic [47:0] weak_word;
      logic [47:0] strong_word;
      weak_loop = loop.copy();
      strong_loop = loop.copy();
      weak_word = weak_loop.confirm(weak_offset, 0, cfg.doppler_spacing, cfg.gain_phase, cfg.gain_rate);
      strong_word = strong_loop.confirm(strong_offset, 0, cfg.doppler_spacing, cfg.gain_phase, cfg.gain_rate);
      if (correction_words[n] == weak_word) begin
        loop = weak_loop;
        list = {list, $sformatf(" %0d:weak", correction_periods[n])};
        weak_in[correction_periods[n]] = 1;
      end else if (correction_words[n] == strong_word) begin
        loop = strong_loop;
        list = {list, $sformatf(" %0d:strong", correction_periods[n])};
      end else begin
        fault($sformatf("correction %012h in the period of half-frame %0d, expected %012h (offset %0d) or %012h (offset %0d)",
                        correction_words[n], correction_periods[n], weak_word, weak_offset, strong_word, strong_offset));
        break;
      end
    end
    $display("stale_entry: corrections by period:%s", list);

    // the scan ends inside round 1, so the pass waits for its end; at a word every 2 cycles the rounds drift until
    // about every seventh period closes during round 1 and drops the request, so only periods with a third round
    // must confirm
    short_periods = "";
    short_count = 0;
    late_checked = 0;
    for (int h = 7; h <= 21; h++)
      if (!rounds_of.exists(h) || rounds_of[h] < 3) begin
        short_periods = {short_periods, $sformatf(" %0d", h)};
        short_count++;
      end else begin
        late_checked += h >= 18;
        if (!weak_in.exists(h))
          missing.push_back(h);
      end
    foreach (missing[n])
      fault($sformatf("no correction for the weak cell (offset %0d) in the period of half-frame %0d (%0d rounds), expected one in every period from 7 to 21 with a third round",
                      weak_offset, missing[n], rounds_of[missing[n]]));
    if (late_checked < 2)
      fault($sformatf("%0d periods of 18 to 21 had a third round, expected at least two", late_checked));
    $display("stale_entry: periods of 7 to 21 closed during round 1, no confirmation due:%s", short_periods);

    send_read(9'h100 + strong_offset / 2, 1);
    wait_readback(9'h100 + strong_offset / 2, strong_entry);
    send_read(9'h100 + weak_offset / 2, 1);
    wait_readback(9'h100 + weak_offset / 2, weak_entry);
    $display("FIGURE stale_entry: %0d corrections, %0d periods of 7 to 21 checked, %0d without a correction, strong entry %012h, weak entry %012h, %0d cycles",
             correction_words.size(), 15 - short_count, missing.size(), strong_entry, weak_entry, cycle);
  endtask

  // round 0 enters the cell weakly with i = -1 and the scan takes it; rounds 1 and 2 replace the entry before the
  // confirmation pass can run, so the confirmation must leave the new key unconfirmed
  task automatic test_confirm_key();
    int scanned_address;
    logic [47:0] scanned;
    logic [47:0] expected;
    logic [47:0] seen;
    logic [47:0] correction;
    int offset;
    int rounds_at_read;
    watchdog_cycles = 40_000;
    cfg.delay = 1256 * 1024;
    cfg.doppler = 0;
    cfg.doppler_spacing = 4095;
    cfg.doppler_span = 4;
    cfg.rate_span = 0;
    cfg.peak_threshold = 600;
    cfg.sss_threshold = 0;
    cfg.ssb_code = 0;
    cfg.sss_distance = 6000;
    cfg.gain_phase = 1;
    cfg.gain_rate = 3;
    cfg.agc_target = 40000;
    signal.pss_id = 2;
    signal.position = 1000 + 256;
    signal.doppler = 3 * 4095 * 16 + 30000;
    signal.amplitude = 13.0;
    signal.noise = 4.0;
    signal.sss_distance = 6000;
    track_table = 1;
    u_fe.sample_gap = 3;
    release_reset(4);
    send_config();
    send_half_frame(0);

    while (peak_reports == 0)
      step();
    scanned_address = table_model.best(0);
    if (scanned_address < 0) begin
      fault("no recent entry after round 0, expected the cell's entry");
      return;
    end
    scanned = table_model.entry[scanned_address];
    offset = 2 * scanned_address + int'(scanned[3]);
    $display("confirm_key: scan after round 0 takes entry %0d = %012h (pss %0d, offset %0d, i %0d)", scanned_address,
             scanned, scanned[2:1], offset, sign_extend(scanned[10:4], 7));

    while (correction_words.size() == 0)
      step();
    correction = loop.confirm(offset, sign_extend(scanned[10:4], 7), cfg.doppler_spacing, cfg.gain_phase,
                              cfg.gain_rate);
    if (correction_words[0] != correction)
      fault($sformatf("correction %012h, expected %012h from the scanned entry", correction_words[0], correction));
    rounds_at_read = peak_reports;
    send_read(9'h100 + scanned_address, 1);
    wait_readback(9'h100 + scanned_address, seen);
    if (peak_reports != rounds_at_read)
      fault("a round ended between the correction and the readback, expected the readback first");

    expected = table_model.entry[scanned_address];
    $display("confirm_key: entry %0d after %0d rounds: %012h (pss %0d, i %0d, score %0d), read %012h",
             scanned_address, peak_reports, expected, expected[2:1], sign_extend(expected[10:4], 7), expected[41:18],
             seen);
    if (expected[17:0] == scanned[17:0])
      fault($sformatf("entry %0d still holds the scanned key (%012h), expected a replacement before the confirmation",
                      scanned_address, expected));
    if (seen !== expected)
      fault($sformatf("entry %0d reads %012h, expected %012h (confirmed bit %0d on a key never confirmed, expected 0)",
                      scanned_address, seen, expected, seen[42]));
    $display("FIGURE confirm_key: correction %012h at cycle %0d after %0d rounds, entry %012h expected %012h, %0d cycles",
             correction_words[0], correction_cycles[0], rounds_at_read, seen, expected, cycle);
  endtask

  // A steady, strong cell on a nine-step grid, whose peak at offset 318 is largest at i = +1 or +2. The front end
  // removes the newest correction from each half-frame that it sends. The first scan sees only i = -4 to -1, so
  // the first correction can load another key, and Cf then halves its error each half-frame (K1 = 1). From
  // half-frame 1 on, each confirmed key must be +1 or +2 and hold its entry, and the last Cf must lie within 1/16
  // step of +1 to +2 steps.
  task automatic test_strong_hypothesis();
    localparam int STEP = 4095 * 16;
    localparam int ENTRY = 159;
    logic [31:0] words[];
    logic [47:0] latest;
    logic [47:0] seen;
    int applied;
    int shift;
    int removed;
    int serial;
    int key_of[int];
    int held_from[int];
    int last_key;
    int last_change;
    int frequency;
    string list;
    watchdog_cycles = 2_400_000;
    cfg.delay = 4348 * 1024;
    cfg.delay_step = 0;
    cfg.delay_accel = 0;
    cfg.doppler = 58414;
    cfg.doppler_step = 0;
    cfg.rate = 0;
    cfg.doppler_spacing = 4095;
    cfg.doppler_span = 4;
    cfg.rate_span = 0;
    cfg.rate_spacing = 0;
    cfg.peak_threshold = 3000;
    cfg.sss_threshold = 4000;
    cfg.ssb_code = 0;
    cfg.gain_phase = 1;
    cfg.sss_distance = 274;
    cfg.gain_rate = 15;
    cfg.agc_target = 576000;
    signal.pss_id = 2;
    signal.position = 4410;
    signal.sss_distance = 274;
    signal.amplitude = 40.0;
    signal.noise = 5.0;
    signal.doppler = cfg.doppler + 2 * STEP;
    track_table = 1;
    release_reset(4);
    send_config();

    applied = 0;
    shift = 0;
    removed = 0;
    serial = 0;
    last_key = 99;
    last_change = -1;
    for (int h = 0; h < 8; h++) begin
      while (u_fe.pending() > 600)
        step();
      u_fe.sample_gap = h < 6 ? 3 : 144;
      if (correction_words.size() > applied) begin
        applied = correction_words.size();
        latest = correction_words[applied - 1];
        shift = sign_extend(latest[19:0], 20) >>> 6;
        removed = sign_extend(latest[43:20], 24);
        serial = int'(latest[47:44]);
      end
      $display("strong_hypothesis: half-frame %0d at cycle %0d, last peaks of %0d, %0d corrections", h, cycle,
               last_peak_half_frame, correction_words.size());
      single_packet(TYPE_FRAME, serial, words);
      u_fe.push_packet(words);
      signal.half_frame(h, shift, removed, HALF_FRAME, words);
      u_fe.push_samples(words);
    end
    while (last_peak_half_frame < 7 || u_fe.pending() > 0)
      step();
    step(30_000);

    // key of each correction against the loop rule, and the half-frame since which the key held its entry
    list = "";
    for (int n = 0; n < correction_words.size(); n++) begin
      bit matched;
      matched = 0;
      for (int i = -4; i <= 4 && !matched; i++) begin
        loop_model trial;
        trial = loop.copy();
        if (trial.confirm(318, i, cfg.doppler_spacing, cfg.gain_phase, cfg.gain_rate) == correction_words[n]) begin
          loop = trial;
          matched = 1;
          key_of[correction_periods[n]] = i;
          if (i != last_key) begin
            last_key = i;
            last_change = correction_periods[n];
          end
          held_from[correction_periods[n]] = last_change;
        end
      end
      frequency = sign_extend(correction_words[n][43:20], 24);
      if (!matched) begin
        fault($sformatf("correction %012h in the period of half-frame %0d matches no key of offset 318",
                        correction_words[n], correction_periods[n]));
        break;
      end
      list = {list, $sformatf(" %0d:i%0d/Cf%0d", correction_periods[n], key_of[correction_periods[n]], frequency)};
    end
    $display("strong_hypothesis: corrections by period:%s", list);

    for (int h = 1; h < 8; h++)
      if (!key_of.exists(h))
        fault($sformatf("no correction in the period of half-frame %0d, expected one in every period", h));
      else if (key_of[h] != 1 && key_of[h] != 2)
        fault($sformatf("key i = %0d confirmed in the period of half-frame %0d, expected +1 or +2, the cell's strongest",
                        key_of[h], h));
    if (key_of.exists(7) && held_from[7] > 5)
      fault($sformatf("the key of half-frame 7 was first confirmed in half-frame %0d, expected it held since half-frame 5 or earlier",
                      held_from[7]));
    if (correction_words.size() > 0 && (frequency < STEP - STEP / 16 || frequency > 2 * STEP))
      fault($sformatf("last Cf %0d, expected within 1/16 step of +1 to +2 steps (%0d to %0d)", frequency,
                      STEP - STEP / 16, 2 * STEP));

    send_read(9'h100 + ENTRY, 1);
    wait_readback(9'h100 + ENTRY, seen);
    if (seen[17:0] !== table_model.entry[ENTRY][17:0] || seen[41:18] !== table_model.entry[ENTRY][41:18])
      fault($sformatf("entry %0d reads %012h, expected %012h", ENTRY, seen, table_model.entry[ENTRY]));
    $display("FIGURE strong_hypothesis: %0d corrections, last Cf %0d, entry %0d %012h (i %0d, score %0d), %0d cycles",
             correction_words.size(), frequency, ENTRY, seen, sign_extend(seen[10:4], 7), seen[41:18], cycle);
  endtask

  // A strong cell (PSS 2) in half-frames 0 to 2, then from half-frame 3 on a weaker cell of PSS 0 at the same
  // samples, with its SSS reference written before half-frame 3's mark. The strong cell's entry holds a score
  // that the weak cell's peaks never reach; the entry turns stale at the sweep of half-frame 14, and from that
  // period on the weak cell must be confirmed in every period with a third round. The entry must end with the
  // weak cell's key, confirmed.
  task automatic test_cell_replaced();
    localparam int OFFSET = 4880 - 4744;
    localparam int ENTRY = OFFSET / 2;
    localparam int FIRST = 14;
    localparam int LAST = 22;
    fe_signal weak_cell;
    logic [31:0] words[];
    logic [47:0] seen;
    int missing[$];
    string short_periods;
    int short_count;
    bit corrected_in[int];
    string list;
    watchdog_cycles = 420_000;
    cfg.delay = 5000 * 1024;
    cfg.delay_step = 0;
    cfg.delay_accel = 0;
    cfg.doppler = 4096;
    cfg.doppler_step = 0;
    cfg.rate = 0;
    cfg.doppler_spacing = 100;
    cfg.doppler_span = 0;
    cfg.rate_span = 0;
    cfg.rate_spacing = 40;
    cfg.peak_threshold = 800;
    cfg.sss_threshold = 6000;
    cfg.ssb_code = 0;
    cfg.gain_phase = 1;
    cfg.sss_distance = 274;
    cfg.gain_rate = 2;
    cfg.agc_target = 576000;
    signal.pss_id = 2;
    signal.position = 4880;
    signal.sss_distance = 274;
    signal.amplitude = 90.0;
    signal.noise = 3.0;
    signal.doppler = cfg.doppler;
    weak_cell = new(64'd2);
    track_table = 1;
    u_fe.sample_gap = 3;
    release_reset(4);
    send_config();

    for (int h = 0; h <= LAST + 1; h++) begin
      while (u_fe.pending() > 600)
        step();
      if (h == 3) begin
        // the weak cell takes the strong cell's place, and the host writes its SSS reference
        signal.pss_id = 0;
        signal.amplitude = 15.0;
        signal.sss_reference = weak_cell.sss_reference;
        cfg.sss_reference = weak_cell.sss_reference;
        cfg.packet(TYPE_SSSREF, words);
        u_fe.push_packet(words);
      end
      $display("cell_replaced: half-frame %0d at cycle %0d, last peaks of %0d, entry %0d %012h by the table rule", h,
               cycle, last_peak_half_frame, ENTRY, table_model.entry[ENTRY]);
      send_half_frame(h);
    end
    while (last_peak_half_frame < LAST + 1)
      step();

    // the front end applies no correction, so every correction repeats the loop rule for the one offset
    list = "";
    for (int n = 0; n < correction_words.size(); n++) begin
      loop_model trial;
      logic [47:0] expected;
      trial = loop.copy();
      expected = trial.confirm(OFFSET, 0, cfg.doppler_spacing, cfg.gain_phase, cfg.gain_rate);
      if (correction_words[n] != expected) begin
        fault($sformatf("correction %012h in the period of half-frame %0d, expected %012h (offset %0d, i 0)",
                        correction_words[n], correction_periods[n], expected, OFFSET));
        break;
      end
      loop = trial;
      corrected_in[correction_periods[n]] = 1;
      list = {list, $sformatf(" %0d", correction_periods[n])};
    end
    $display("cell_replaced: corrections in the periods of half-frames:%s", list);

    // a period that closes during round 1 drops its confirmation (see stale_entry)
    short_periods = "";
    short_count = 0;
    for (int h = FIRST; h <= LAST; h++)
      if (!rounds_of.exists(h) || rounds_of[h] < 3) begin
        short_periods = {short_periods, $sformatf(" %0d", h)};
        short_count++;
      end else if (!corrected_in.exists(h))
        missing.push_back(h);
    foreach (missing[n])
      fault($sformatf("no correction in the period of half-frame %0d (%0d rounds), expected one in every period from %0d to %0d with a third round",
                      missing[n], rounds_of[missing[n]], FIRST, LAST));
    if (short_count > 2)
      fault($sformatf("%0d periods of %0d to %0d closed during round 1 (%s), expected at most two", short_count, FIRST,
                      LAST, short_periods));
    $display("cell_replaced: periods of %0d to %0d closed during round 1, no confirmation due:%s", FIRST, LAST,
             short_periods);

    send_read(9'h100 + ENTRY, 1);
    wait_readback(9'h100 + ENTRY, seen);
    if (seen[17:0] !== {7'd0, 7'd0, 1'b0, 2'd0, 1'b1} || !seen[42] || seen[43])
      fault($sformatf("entry %0d reads %012h (pss %0d, offset bit %0d, confirmed %0d, stale %0d), expected the weak cell's key (pss 0, offset bit 0, i 0, j 0), confirmed and not stale",
                      ENTRY, seen, seen[2:1], seen[3], seen[42], seen[43]));
    if (seen[17:0] !== table_model.entry[ENTRY][17:0] || seen[41:18] !== table_model.entry[ENTRY][41:18])
      fault($sformatf("entry %0d reads %012h, the table rule gives %012h", ENTRY, seen, table_model.entry[ENTRY]));
    $display("FIGURE cell_replaced: %0d corrections, %0d periods of %0d to %0d checked, %0d without a correction, entry %0d %012h (score %0d), %0d cycles",
             correction_words.size(), LAST - FIRST + 1 - short_count, FIRST, LAST, missing.size(), ENTRY, seen,
             seen[41:18], cycle);
  endtask

  // resets of one edge or none while a round replays, each followed by the configuration and a window
  task automatic test_short_reset(bit bypass);
    logic [31:0] words[];
    logic [47:0] data;
    longint power;
    int expected_shift;
    int window_word;
    int packet_words;
    watchdog_cycles = 140_000;
    cfg.delay = (200 + 256) * 1024;
    cfg.doppler = 100000;
    cfg.doppler_span = 1;
    cfg.rate_span = 0;
    cfg.peak_threshold = 2000;
    cfg.sss_threshold = 18'h3ffff;
    cfg.agc_target = 40000;
    signal.position = 500;
    signal.doppler = cfg.doppler + 3000;
    signal.amplitude = 30.0;
    signal.noise = 4.0;
    signal.half_frame(0, 0, 0, HALF_FRAME, words);
    test_mode = bypass;
    u_fe.sample_gap = 1;
    release_reset(4);

    // config and mark, then the word that completes the window at ws = 200
    packet_words = 3;
    for (int kind = TYPE_EPHEM; kind <= TYPE_AGC; kind++)
      packet_words += packet_length(kind) + 2;
    window_word = packet_words + (200 + 639) / 2 + 1;
    for (int n = 0; n < 40; n++) begin
      int form;
      real fall;
      string shape;
      form = n % 2;
      shape = form == 0 ? "between two edges" : "across one edge";
      fall = 0.15 + 0.05 * (n % 7);
      send_config();
      send_mark();
      u_fe.push_samples(words);
      while (taken < window_word)
        step();
      step(20 + 81 * n);
      $display("%s: reset %0d, %s, %0d cycles after the window's last word", test_name, n, shape, 21 + 81 * n);

      @(posedge clk);
      #(PERIOD_NS * fall);
      rst_n = 1'b0;
      u_fe.abandon();
      u_rpt.restart();
      u_rpt.packets.delete();
      if (form == 1)
        @(posedge clk);
      #(PERIOD_NS * (form == 0 ? 0.8 - fall : 0.3));
      rst_n = 1'b1;
      taken = 0;
      edges_after_release = 0;
      ready_edge = bypass ? 2 : 4;
      statuses.delete();
      readbacks.delete();
      peak_reports = 0;
    end

    // the block after the last reset
    power = 0;
    foreach (words[w])
      for (int b = 0; b < 4; b++)
        power += longint'($signed(words[w][8 * b +: 8])) * longint'($signed(words[w][8 * b +: 8]));
    expected_shift = agc_shift(power, cfg.agc_target);
    step(3);
    send_config();
    send_read(9'h000);
    send_read(9'h00d);
    send_mark();
    u_fe.push_samples(words);
    send_mark();
    while (statuses.size() < 2 || readbacks.size() < 2 || peak_reports == 0)
      step();

    wait_readback(9'h000, data);
    if (data !== {24'h0, 24'(cfg.delay)})
      fault($sformatf("EPHEM word 1 reads %012h, expected %012h", data, {24'h0, 24'(cfg.delay)}));
    wait_readback(9'h00d, data);
    if (data !== {24'h0, 6'h0, 4'(cfg.gain_rate), 14'(cfg.sss_distance)})
      fault($sformatf("TRACK word 2 reads %012h, expected %012h", data,
                      {24'h0, 6'h0, 4'(cfg.gain_rate), 14'(cfg.sss_distance)}));
    for (int h = 0; h < 2; h++) begin
      logic [31:0] status;
      logic [31:0] want;
      status = statuses[h].words[0];
      want = {5'h0, 3'b000, 5'h1f, 3'(h == 0 ? 2 : expected_shift), 16'(h)};
      if (status != want || statuses[h].words[1] != 32'h0)
        fault($sformatf("status report of half-frame %0d: %08h %08h, expected %08h 00000000", h, status,
                        statuses[h].words[1], want));
    end
    if (first_peaks.words[0] != 32'h0 || first_peaks.words[1] != {4'h0, 14'd200, 7'd0, 7'h7f})
      fault($sformatf("first peak report: %08h %08h, expected 00000000 %08h", first_peaks.words[0],
                      first_peaks.words[1], {4'h0, 14'd200, 7'd0, 7'h7f}));
    $display("FIGURE %s: 40 resets, test_mode %0d, half-frame 1 status %08h (shift %0d), first peak report %08h, %0d cycles",
             test_name, bypass, statuses[1].words[0], expected_shift, first_peaks.words[1], cycle);
  endtask

  initial begin
    search_model::build_tables();
    void'($value$plusargs("test=%s", test_name));
    signal = new(64'd1);
    cfg.sss_reference = signal.sss_reference;
    fork
      begin
        wait (cycle >= watchdog_cycles);
        $display("BENCH FAIL: watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles);
        finished = 1;
        $finish;
      end
    join_none
    case (test_name)
      "stale_entry": test_stale_entry();
      "confirm_key": test_confirm_key();
      "strong_hypothesis": test_strong_hypothesis();
      "cell_replaced": test_cell_replaced();
      "short_reset": test_short_reset(0);
      "short_reset_test": test_short_reset(1);
      default: fault($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
