// a cell at window offset `offset` of a window starting at `window_start`, no correction in force
task automatic default_setup(int window_start, int offset);
  cfg.delay = ((window_start + 256) % HALF_FRAME) * 1024;
  cfg.doppler = 100000;
  cfg.doppler_spacing = 4095;
  cfg.doppler_span = 2;
  cfg.peak_threshold = 2000;
  cfg.sss_threshold = 4000;
  cfg.sss_distance = 274;
  cfg.agc_target = 40000;
  signal.position = window_start + offset;
  signal.doppler = cfg.doppler + 3000;
  signal.sss_distance = cfg.sss_distance;
  signal.amplitude = 30.0;
  signal.noise = 4.0;
endtask

task automatic start_run(int gap, int hold = 4, bit bypass = 0);
  u_fe.sample_gap = gap;
  apply_reset(hold, bypass);
  fe_shift = 0;
  fe_frequency = 0;
  fe_sequence = 0;
endtask

task automatic read_registers();
  int addresses[] = '{9'h000, 9'h001, 9'h002, 9'h003, 9'h004, 9'h005, 9'h006, 9'h008, 9'h009, 9'h00a,
                      9'h00b, 9'h00c, 9'h00d, 9'h00e, 9'h010, 9'h017, 9'h01f, 9'h020, 9'h021, 9'h03f,
                      9'h040, 9'h041, 9'h042, 9'h043, 9'h044, 9'h045, 9'h0ff};
  foreach (addresses[n])
    send_read(addresses[n]);
endtask

// counts of the bench model against those of the reference model at the end of a run of a test case
task automatic check_case_counts(int errors, int slips, int started);
  if (model.packet_errors != errors || model.slips != slips || model.count + 1 != started)
    fail($sformatf("case run %0d: bench model has %0d packet errors, %0d slips, %0d half-frames; tests/cases %0d, %0d, %0d",
                   case_run, model.packet_errors, model.slips, model.count + 1, errors, slips, started));
endtask

// replays tests/cases/NAME_fe.hex with one word every gap cycles and compares with the files beside it
task automatic play_case(string name, int gap);
  int words;
  int reset_at[$];
  int position;
  int periods;
  int skipped_count;
  int listed_skips[$];
  int corrections;
  int runs;
  int run_counts[$];
  string path;
  path = {"tests/cases/", name};
  for (int n = 0; n < 256; n++)
    case_params[n] = 32'h0;
  $readmemh({path, "_params.hex"}, case_params);
  words = int'(case_params[0]);
  if (words == 0 || words > 65536) begin
    fail($sformatf("%s_params.hex gives %0d front-end words", path, words));
    return;
  end
  position = 1;
  repeat (case_params[position]) begin
    position++;
    reset_at.push_back(int'(case_params[position]));
  end
  position++;
  case_rounds = int'(case_params[position++]);
  periods = int'(case_params[position++]);
  case_period_of.delete();
  for (int n = 0; n < periods; n++) begin
    case_period_of[int'(case_params[position])] = n;
    position += 3;
  end
  skipped_count = int'(case_params[position++]);
  repeat (skipped_count)
    listed_skips.push_back(int'(case_params[position++]));
  corrections = int'(case_params[position++]);
  case_correction_of.delete();
  repeat (corrections) begin
    case_correction_of[int'(case_params[position])] = {case_params[position + 4][15:0], case_params[position + 3]};
    position += 5;
  end
  case_reads_count = int'(case_params[position++]);
  runs = int'(case_params[position++]);
  repeat (3 * runs)
    run_counts.push_back(int'(case_params[position++]));

  $readmemh({path, "_fe.hex"}, case_words);
  if (periods > 0)
    $readmemh({path, "_peaks.hex"}, case_peaks);
  if (case_reads_count > 0)
    $readmemh({path, "_readbacks.hex"}, case_reads);
  note($sformatf("test case %s: %0d words, %0d resets, %0d listed periods; one word every %0d cycles, and one a cycle before the first complete window of a run",
                 name, words, reset_at.size(), periods, gap));

  // words before the first complete window of a run go at one a cycle, since no round can run yet
  u_fe.abandon();
  step(2);
  start_run(1);
  case_active = 1;
  case_run = 0;
  case_reads_seen = 0;
  case_peaks_checked = 0;
  case_compared.delete();
  case_corrections_checked = 0;
  for (int w = 0; w < words; w++) begin
    if (reset_at.size() > 0 && reset_at[0] == w) begin
      void'(reset_at.pop_front());
      wait_room(0);
      wait_listed_rounds(case_run);
      wait_readbacks();
      check_case_counts(run_counts[3 * case_run], run_counts[3 * case_run + 1], run_counts[3 * case_run + 2]);
      check_case_skips(listed_skips);
      check_listed_rounds(case_run);
      start_run(1);
      case_run++;
    end
    u_fe.push_word(case_words[w], 1);
    if (w % 128 == 127) begin
      wait_room(256);
      if (u_fe.sample_gap != gap && model.records.exists(model.count) &&
          (model.count > 0 || model.records[model.count].window_complete_at() >= 0))
        u_fe.sample_gap = gap;
    end
  end
  u_fe.sample_gap = gap;
  wait_room(0);
  wait_listed_rounds(case_run);
  step(1000);
  check_case_counts(run_counts[3 * case_run], run_counts[3 * case_run + 1], run_counts[3 * case_run + 2]);
  check_case_skips(listed_skips);
  check_listed_rounds(case_run);
  if (case_reads_seen != case_reads_count)
    fail($sformatf("%0d of the %0d readback reports of %s arrived", case_reads_seen, case_reads_count, name));
  if (case_corrections_checked != corrections)
    fail($sformatf("%0d of the %0d first corrections of %s were seen", case_corrections_checked, corrections, name));
  note($sformatf("test case %s: %0d listed peak reports, %0d readbacks and %0d first corrections compared", name,
                 case_peaks_checked, case_reads_seen, case_corrections_checked));
  case_active = 0;
endtask

// every listed period ran, and each of its first rounds (up to the number listed) was compared
task automatic check_listed_rounds(int run);
  foreach (case_period_of[key])
    if (key >> 16 == run) begin
      int half_frame;
      int ran;
      int compared;
      half_frame = key & 16'hffff;
      ran = reports_of.exists(half_frame) ? reports_of[half_frame] : 0;
      compared = case_compared.exists(case_period_of[key]) ? case_compared[case_period_of[key]] : 0;
      if (ran == 0)
        fail($sformatf("listed period of half-frame %0d of case run %0d ran no round", half_frame, run));
      else if (compared != (ran < case_rounds ? ran : case_rounds))
        fail($sformatf("%0d rounds of the listed period of half-frame %0d of case run %0d compared, %0d ran",
                       compared, half_frame, run, ran));
    end
endtask

task automatic wait_readbacks();
  longint start;
  start = cycle;
  while (model.readbacks.size() > 0 && cycle - start < 5000)
    step();
endtask

// rounds of the listed periods still running when the stream of a run ends; a period is over once a later
// half-frame has reported
task automatic wait_listed_rounds(int run);
  longint start;
  bit waiting;
  start = cycle;
  waiting = 1;
  while (waiting && cycle - start < 5 * PASSES * PASS_SAMPLES) begin
    waiting = 0;
    foreach (case_period_of[key])
      if (key >> 16 == run) begin
        int half_frame;
        bit later;
        half_frame = key & 16'hffff;
        later = 0;
        foreach (reports_of[h])
          if (h > half_frame)
            later = 1;
        if (!later && !(case_compared.exists(case_period_of[key]) && case_compared[case_period_of[key]] >= case_rounds))
          waiting = 1;
      end
    step();
  end
endtask

task automatic check_case_skips(int listed[$]);
  foreach (model.skipped[n])
    if (!(listed.size() > 0 && (case_run << 16 | model.skipped[n]) inside {listed}))
      fail($sformatf("half-frame %0d of case run %0d skipped, tests/cases does not skip it", model.skipped[n], case_run));
  foreach (listed[n])
    if (listed[n] >> 16 == case_run && !((listed[n] & 16'hffff) inside {model.skipped}))
      fail($sformatf("tests/cases skips half-frame %0d of case run %0d, the bench model does not", listed[n] & 16'hffff,
                     case_run));
endtask

// cycles of whole replay periods over the rounds completed in them
task automatic report_round_cycles(int first, int last);
  longint cycles;
  int rounds;
  if (!first_arrival_of.exists(first) || !first_arrival_of.exists(last) || last - first < 2) begin
    fail($sformatf("round_cycles needs the periods of half-frames %0d and %0d", first, last));
    return;
  end
  cycles = first_arrival_of[last] - first_arrival_of[first];
  rounds = first_round_of[last] - first_round_of[first];
  if (rounds <= 0) begin
    fail("no rounds between the measured periods");
    return;
  end
  $display("rounds: %0d in %0d cycles over the periods of half-frames %0d to %0d", rounds, cycles, first, last - 1);
  $display("FIGURE round_cycles %0d", (cycles + rounds / 2) / rounds);
endtask


// sustained search over the workload case, whose windows lie near the end of the half
task automatic test_workload();
  int gap;
  gap = 6;
  $display("workload: one front-end word every %0d cycles, %0.1f times the 1.92 Msps rate", gap, 144.0 / gap);
  expect_confirmations = 1;
  play_case("workload", gap);
  read_registers();
  drain(500);
  report_round_cycles(0, 2);
endtask

// windows at 9,327, 9,585 and 9,599 with a cell at offset 511 whose SSS lies past ws + 639, then a gain
// step with a cell in the tail of the earlier half-frame
task automatic test_window_edge();
  expect_confirmations = 1;
  play_case("window_edge", 3);
  play_case("gain_step", 3);
endtask

// rpt_ready low for two half-frames, with a readback inside
task automatic test_report_stall();
  int total;
  default_setup(2000, 300);
  drops_allowed = 1;
  fast_status = 0;
  start_run(3);
  send_config();
  pump(3);
  step(8000);
  u_rpt.mode = 1;
  note("rpt_ready held low");
  pump(2);
  wait_room(3000);
  for (int n = 0; n < 8; n++)
    send_read(9'h00c + n % 2, 1);
  step(2000);
  u_rpt.mode = 0;
  note("rpt_ready released");
  pump(2);
  send_read(9'h041);
  drain();
  total = missing_status + missing_peaks + missing_readbacks;
  note($sformatf("reports missing: %0d status, %0d peak, %0d readback; drop count read %0d", missing_status,
                 missing_peaks, missing_readbacks, read_drops));
  if (total == 0)
    fail("rpt_ready low for two half-frames dropped no report");
  if (read_drops != total)
    fail($sformatf("report drop count %0d, but %0d reports are missing", read_drops, total));
  if (missing_readbacks == 0)
    fail("no readback was dropped while rpt_ready was low");
  check_rounds_per_period();
endtask

// rounds per period over the stalled stretch equal those of the free-running periods; only periods whose first
// round was seen count
task automatic check_rounds_per_period();
  int searched[$];
  real mean;
  int pairs;
  foreach (first_round_of[h])
    searched.push_back(h);
  mean = 0.0;
  pairs = 0;
  for (int n = 1; n < searched.size(); n++)
    if (searched[n] == searched[n - 1] + 1 && searched[n - 1] >= 1) begin
      mean += first_round_of[searched[n]] - first_round_of[searched[n - 1]];
      pairs++;
    end
  if (pairs == 0) begin
    fail("no two consecutive periods seen to compare rounds");
    return;
  end
  mean = mean / pairs;
  for (int n = 1; n < searched.size(); n++)
    if (searched[n] > searched[n - 1] + 1) begin
      int span;
      int rounds;
      span = searched[n] - searched[n - 1];
      rounds = first_round_of[searched[n]] - first_round_of[searched[n - 1]];
      note($sformatf("%0d rounds over the %0d periods from half-frame %0d, %0.2f a period elsewhere", rounds, span,
                     searched[n - 1], mean));
      if (rounds < span * mean - 1.5 || rounds > span * mean + 1.5)
        fail($sformatf("%0d rounds in %0d stalled periods, %0.2f a period when free", rounds, span, mean));
    end
endtask

// framing errors and resynchronization
task automatic test_framing();
  logic [31:0] words[];
  logic [31:0] samples[];
  logic [23:0] data[];
  longint start;
  default_setup(2000, 300);
  start_run(2);

  // reset in the middle of a packet; its tail arrives after the reset
  send_group(TYPE_EPHEM);
  start = u_fe.transfers;
  while (u_fe.transfers < start + 4)
    step();
  apply_reset();
  step(50);

  send_config();
  send_mark();
  signal.half_frame(fe_half_frame, 0, 0, HALF_FRAME, samples);
  fe_half_frame++;
  for (int w = 0; w < 1000; w++)
    u_fe.push_word(samples[w], 1);

  // truncated packet ended by a sample word
  cfg.group_data(TYPE_SEARCH, data);
  build_packet(TYPE_SEARCH, data, words);
  for (int k = 0; k < 2; k++)
    u_fe.push_word(words[k], 0);
  for (int w = 1000; w < 1200; w++)
    u_fe.push_word(samples[w], 1);

  // truncated packet ended by the header of a good one
  for (int k = 0; k < 3; k++)
    u_fe.push_word(words[k], 0);
  send_read(9'h008);

  // bad check word; the register keeps its value
  begin
    logic [23:0] changed[];
    changed = new[1];
    changed[0] = 24'h00_1234;
    build_packet(TYPE_AGC, changed, words, 24'h000100);
    send_packet(words);
  end
  send_read(9'h020);

  // wrong length with a good check
  data = new[3];
  data[0] = 24'h123456;
  data[1] = 24'h000001;
  data[2] = 24'h000002;
  build_packet(TYPE_TRACK, data, words);
  send_packet(words);

  // unknown types
  data = new[2];
  data[0] = 24'h0;
  data[1] = 24'h0;
  build_packet(9, data, words);
  send_packet(words);
  build_packet(0, data, words);
  send_packet(words);

  // a payload word with the wrong index ends the packet and counts as a sample word
  cfg.group_data(TYPE_EPHEM, data);
  build_packet(TYPE_EPHEM, data, words);
  words[3][7:0] = 8'h21;
  for (int k = 0; k < 4; k++)
    u_fe.push_word(words[k], k == 3);
  send_read(9'h000);

  // a wrong index that looks like a header starts a new packet
  build_packet(TYPE_EPHEM, data, words);
  for (int k = 0; k < 3; k++)
    u_fe.push_word(words[k], 0);
  single_packet(TYPE_READ, 9'h001, words);
  send_packet(words);

  // stored bits without function, read back after the write
  cfg.spare_bits = 24'hA50000;
  send_group(TYPE_EPHEM);
  send_group(TYPE_SEARCH);
  send_read(9'h005);
  send_read(9'h009);
  cfg.spare_bits = 24'h0;
  send_group(TYPE_SEARCH);
  send_read(9'h009);

  // unknown addresses, with upper payload bits that must be ignored
  send_read(24'hfffe00 | 9'h006);
  send_read(9'h030);

  // samples at -127 and +127; one sample word fewer for the word taken as samples above
  for (int w = 1200; w < 1400; w++)
    u_fe.push_word(sample_word(-127, -127, 127, -127), 1);
  for (int w = 1401; w < HALF_FRAME / 2; w++)
    u_fe.push_word(samples[w], 1);

  pump(1);
  signal.amplitude_override[fe_half_frame] = 400.0;
  pump(2);
  read_registers();
  drain();
  if (model.packet_errors != 8)
    fail($sformatf("the bench model counts %0d packet errors, the test expects 8", model.packet_errors));
  play_case("framing", 4);
endtask

// packets of every type on both sides of half-frame starts, and the replay period changing at
// every pass of the round in progress; meanwhile the front end applies every correction from its next
// half-frame and names it in its marks, over enough corrections to wrap the sequence number. At the end the
// marks name the older of the last two corrections, then an unknown number.
task automatic test_config_timing();
  int round_length;
  int unvisited[$];
  int step_count;
  default_setup(1200, 300);
  stall_allowed = 1;
  start_run(2);
  send_config();
  pump(2);
  wait_peak_report(1);
  for (int position = 0; position < PASSES; position++)
    unvisited.push_back(position);

  step_count = 0;
  while ((unvisited.size() > 0 || corrections_total < 16) && step_count < 2 * PASSES) begin
    logic [31:0] samples[];
    int split;
    half_frame_record record;
    int kind;
    int chosen;
    longint target;

    // a group changes right before a mark and changes back right after it
    kind = TYPE_EPHEM + step_count % 5;
    change_group(kind, 1 + step_count / 5);
    send_group(kind);
    wait_room();
    send_mark();
    change_group(kind, 0);
    send_group(kind);
    if (step_count % 4 == 2)
      send_read(9'h008 + step_count % 3);
    step_count++;

    // the word that completes the next window waits for the nearest pass of the round in progress not yet taken
    signal.half_frame(fe_half_frame, fe_shift, fe_frequency, HALF_FRAME, samples);
    fe_half_frame++;
    while (u_fe.pending() > 0)
      step();
    record = model.records.exists(model.count) ? model.records[model.count] : null;
    split = record == null ? 1000 : (record.window_start + WINDOW_SPAN - 1) / 2;
    if (split >= HALF_FRAME / 2)
      split = HALF_FRAME / 2 - 1;
    for (int w = 0; w < split; w++)
      u_fe.push_word(samples[w], 1);
    while (u_fe.pending() > 0)
      step();
    round_length = recent_round_length();
    chosen = 0;
    target = 0;
    foreach (unvisited[n]) begin
      longint candidate;
      candidate = last_report_arrival + (longint'(unvisited[n]) * round_length) / PASSES + round_length / (2 * PASSES);
      while (candidate < cycle)
        candidate += round_length;
      if (n == 0 || candidate < target) begin
        target = candidate;
        chosen = n;
      end
    end
    if (unvisited.size() == 0)
      target = cycle;
    else
      unvisited.delete(chosen);
    while (cycle < target)
      step();
    for (int w = split; w < HALF_FRAME / 2; w++)
      u_fe.push_word(samples[w], 1);
  end
  if (unvisited.size() > 0)
    fail($sformatf("%0d pass positions were not reached", unvisited.size()));
  if (corrections_total < 16)
    fail($sformatf("only %0d corrections, too few to wrap the sequence number", corrections_total));
  if (correction_words.size() >= 2) begin
    fe_forced_sequence = int'(correction_words[correction_words.size() - 2][47:44]);
    pump(1);
    fe_forced_sequence = correction_words[$][47:44] == 4'd15 ? 14 : int'(correction_words[$][47:44]) + 3;
    pump(1);
    fe_forced_sequence = -1;
  end
  drain();
  if (mismatch_seen == 0 || mismatch_flags == 0)
    fail("the mark with an unknown number set no correction mismatch flag");
endtask

function automatic int recent_round_length();
  int length;
  length = int'(last_report_arrival - previous_report_arrival);
  if (length < PASSES * PASS_SAMPLES || length > 2 * PASSES * PASS_SAMPLES)
    length = PASSES * PASS_SAMPLES + 100;
  return length;
endfunction

// variant 0 is the starting configuration; the others move the cell within the window, change the grid,
// gains, reference and AGC target
task automatic change_group(int kind, int variant);
  case (kind)
    TYPE_EPHEM: begin
      cfg.delay = ((1200 + 256 + (variant % 3) * 5) % HALF_FRAME) * 1024;
      cfg.doppler = 100000 + (variant % 4) * 9000;
    end
    TYPE_SEARCH: begin
      cfg.doppler_span = variant == 0 ? 2 : 1;
      cfg.doppler_spacing = variant == 0 ? 4095 : 3000 + (variant % 5) * 200;
      cfg.peak_threshold = variant == 0 ? 2000 : 1500 + (variant % 3) * 500;
    end
    TYPE_TRACK: begin
      cfg.gain_phase = variant == 0 ? 1 : variant % 3;
      cfg.gain_rate = variant == 0 ? 3 : 2 + variant % 3;
      cfg.sss_threshold = variant == 0 ? 4000 : 3000;
    end
    TYPE_SSSREF:
      cfg.sss_reference = variant == 0 ? signal.sss_reference : {signal.sss_reference[127:0], signal.sss_reference[255:128]};
    default:
      cfg.agc_target = variant == 0 ? 40000 : 20000;
  endcase
endtask

// the first cycle after reset, and a reset in mid traffic without new configuration, during which a
// half-frame comes without its mark and a READ comes between the last sample word and a mark; then a READ
// offered in the first cycle after a reset; then resets with the synchronizer bypassed
task automatic test_reset();
  default_setup(2000, 300);
  start_run(4);
  send_config();
  pump(2);
  wait_peak_report(2);
  step(1000);
  apply_reset();
  note("reset in mid traffic; the configuration is not sent again");
  u_fe.sample_gap = 2;
  pump(1);
  send_read(9'h042);
  pump(1);
  pump(1, HALF_FRAME, 0);
  note("half-frame without a frame mark");
  read_in_mid_half_frame(9'h042);
  pump(1);
  read_in_mid_half_frame(9'h042);
  send_read(9'h000);
  send_read(9'h020);
  send_read(9'h040);
  drain();
  if (read_slips != 1)
    fail($sformatf("slip count %0d after one half-frame without a mark", read_slips));

  u_fe.abandon();
  step(2);
  fork
    apply_reset(3);
    begin
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      send_read(9'h042);
      u_rpt.mode = 2;
      step(12);
      u_rpt.mode = 0;
    end
  join
  step(20);
  if (u_fe.pending() != 0)
    fail("the word offered right after reset was not taken");
  pump(1);
  drain();
  if (read_slips != 0)
    fail("slip count not cleared by reset");
  bypassed_resets();
endtask

// With test_mode high a reset may last one edge or none, too short for the pipelines to drain in reset. Each
// one falls in round 1 while the last segment energies of a pass are summed, and the round 0 after it is
// checked. The places come from trying every cycle of a pass: a reset within four cycles after a replay read
// trips the latency assertion in bc_spine, whose $past reaches back across the reset.
task automatic bypassed_resets();
  int places[4] = '{76, 77, 91, 92};
  default_setup(500, 300);
  u_fe.sample_gap = 2;
  foreach (places[n]) begin
    send_config();
    pump(1);
    wait_peak_report();
    step(places[n]);
    u_fe.abandon();
    start_run(2, 1 - n % 2, 1);
  end
  send_config();
  pump(1);
  wait_peak_report();
  drain(500);
endtask

// acquisition with the true Doppler 0, 7.5 and 15 kHz from the prediction, one run each; the first
// correction must come from the period of half-frame 0, 1 or 2 of its run. The runs have SSB periods of four,
// two and one half-frames, so of these periods the first run confirms in half-frame 0 only and the second in
// half-frame 2 only, although both candidates would also confirm in half-frame 1
task automatic test_acquire();
  expect_confirmations = 1;
  acquisition_limit = 2;
  play_case("doppler", 2);
  if (ssb_held < 2)
    fail($sformatf("%0d periods held back by the SSB period, the doppler case has two", ssb_held));
endtask

// table readback against the table rule, fed by the peak reports. The cell is PSS 0 with an echo one sample late
// and three later ones, so that PSS 0 fills all four ranks while smaller maxima follow, and the offset after the
// main peak, which is no local maximum, has a sum above rank 3.
task automatic test_table();
  default_setup(4000, 300);
  cfg.rate_span = 1;
  cfg.rate_spacing = 30000;
  cfg.rate = 1000;
  cfg.peak_threshold = 120;
  cfg.sss_threshold = 18'h3ffff;
  signal.sss_on = 0;
  signal.doppler = cfg.doppler + 40000;
  signal.noise = 10.0;
  signal.pss_id = 0;
  signal.echo_delay = '{1, 41, 83, 127};
  signal.echo_gain = '{0.9, 0.8, 0.7, 0.6};
  count_peak_cases = 1;
  start_run(4);
  send_config();
  pump(2);
  for (int round = 0; round < 16; round++) begin
    int addresses[$];
    wait_peak_report();
    step(200);
    table_quiet = 1;
    addresses.push_back(150);
    addresses.push_back(151);
    addresses.push_back((round * 37) % 256);
    for (int w = 0; w < 16; w += 5)
      if (last_peak_words[w] != 0)
        addresses.push_back(int'(last_peak_words[w][26:19]));
    foreach (addresses[n])
      send_read(9'h100 + addresses[n], 1);
    step(300);
    table_quiet = 0;
    if (u_fe.pending() < 2000)
      pump(1);
  end
  drain();
  if (table_reads_checked < 80)
    fail($sformatf("only %0d table readbacks were checked", table_reads_checked));
  note($sformatf("%0d partition rounds with all ranks on PSS 0, %0d with a PSS 0 shoulder above rank 3",
                 one_pss_cases[0], shoulder_cases[0]));
  if (one_pss_cases[0] == 0 || shoulder_cases[0] == 0)
    fail("the echoes of the PSS 0 cell did not give both peak cases");
endtask

// random valid gaps on the front end and random rpt_ready
task automatic test_random();
  default_setup(5000, 300);
  drops_allowed = 1;
  fast_status = 0;
  expect_confirmations = 1;
  u_fe.random_gaps = 1;
  u_fe.random_limit = 8;
  u_fe.random = new(64'(seed) * 7 + 3);
  u_rpt.random = new(64'(seed) * 11 + 5);
  u_rpt.mode = 2;
  u_rpt.random_percent = 45;
  start_run(4);
  send_config();
  pump(3);
  read_registers();
  drain();
  u_rpt.mode = 0;
  send_read(9'h041);
  drain(2000);
  if (read_drops != missing_status + missing_peaks + missing_readbacks)
    fail($sformatf("report drop count %0d, but %0d reports are missing", read_drops,
                   missing_status + missing_peaks + missing_readbacks));
endtask

// frame slip and reset in mid half-frame
task automatic test_slip();
  play_case("frame_slip", 2);
endtask

task automatic read_in_mid_half_frame(int address);
  wait_room(2400);
  send_read(address, 1);
endtask

// window wrap forward (one half-frame skipped) and backward
task automatic test_wrap();
  stall_allowed = 1;
  play_case("wrap", 2);
  if (model.skipped.size() != 1)
    fail($sformatf("%0d half-frames skipped, the forward wrap should skip one", model.skipped.size()));
endtask

// the first period after reset, timed from the port. With ws = 9,000 the period of half-frame 0 opens at sample 39 of
// half-frame 1 and its confirmation pass follows round 1. The SSS of the cell lies in the tail, written while round 0
// reads the same SRAM, and must reach a threshold set to its exact sum under a large predicted Doppler, so a lost
// tail word or a wrong seed loses the correction. The window of half-frame 1 is completed during the confirmation
// pass, and the confirmed entry, below address 128, is read back.
task automatic test_confirm();
  logic [31:0] words[];
  longint opened;
  longint due;
  longint start;
  longint written_at;
  int address;
  int offset;
  int checked;
  default_setup(9000, 200);
  cfg.doppler = 480000;
  cfg.doppler_span = 0;
  cfg.sss_distance = 500;
  cfg.sss_threshold = 18'h3ffff;
  signal.doppler = cfg.doppler;
  signal.sss_distance = cfg.sss_distance;
  start_run(1);
  send_config();
  pump(1);

  // half-frame 1 up to the word that completes the window of half-frame 0
  send_mark();
  signal.half_frame(fe_half_frame, fe_shift, fe_frequency, HALF_FRAME, words);
  fe_half_frame++;
  for (int w = 0; w < 20; w++)
    u_fe.push_word(words[w], 1);
  wait_room(0);
  opened = model.records[0].window_complete_at();

  // a tail write every 9 cycles against a replay read every 8 meets each read phase
  u_fe.gap_pattern = '{2, 2, 2, 3};
  for (int w = 20; w < 128; w++)
    u_fe.push_word(words[w], 1);
  wait_room(0);
  u_fe.gap_pattern.delete();
  for (int w = 128; w < HALF_FRAME / 2; w++)
    u_fe.push_word(words[w], 1);

  // threshold at the exact sum of the candidate of the scan after round 0
  wait_peak_report();
  address = table_model.best(0);
  if (address < 0) begin
    fail("no candidate after the first round of half-frame 0");
    return;
  end
  offset = 2 * address + int'(table_model.entry[address][3]);
  cfg.sss_threshold = sss_value(model.records[0], offset, 0, 0, 0, written_at);
  note($sformatf("candidate at offset %0d, SSS threshold %0d", offset, cfg.sss_threshold));
  send_group(TYPE_TRACK);

  // half-frame 2 up to the word before the one that completes the window of half-frame 1
  send_mark();
  signal.half_frame(fe_half_frame, fe_shift, fe_frequency, HALF_FRAME, words);
  fe_half_frame++;
  for (int w = 0; w < 19; w++)
    u_fe.push_word(words[w], 1);
  wait_room(0);

  // the confirmation pass runs for 128 cycles from the end of round 1, and the last word of the window goes in its middle
  due = opened + 2 * PASSES * PASS_SAMPLES + 64;
  if (cycle >= due)
    fail($sformatf("half-frame 2 reached its sample 37 only %0d cycles after the period of half-frame 0 opened",
                   cycle - opened));
  while (cycle < due)
    step();
  for (int w = 19; w < 400; w++)
    u_fe.push_word(words[w], 1);

  // correction of the period of half-frame 0, then its table entry
  start = cycle;
  while (corrections_total == 0 && cycle - start < 2000)
    step();
  if (!corrected_in.exists(0))
    fail("no correction in the period of half-frame 0 with the SSS threshold at the candidate's sum");
  checked = table_reads_checked;
  table_quiet = 1;
  send_read(9'h100 + address, 1);
  send_read(9'h100 + (address ^ 128), 1);
  step(300);
  table_quiet = 0;
  if (table_reads_checked < checked + 2)
    fail("the confirmed entry was not read back against the table model");

  start = cycle;
  while (!reports_of.exists(1) && cycle - start < 2 * PASSES * PASS_SAMPLES)
    step();
  if (!reports_of.exists(1))
    fail("no round in the period of half-frame 1");
  drain(500);
endtask

task automatic run_test(string name);
  case (name)
    "workload": test_workload();
    "window_edge": test_window_edge();
    "report_stall": test_report_stall();
    "framing": test_framing();
    "config_timing": test_config_timing();
    "reset": test_reset();
    "acquire": test_acquire();
    "table": test_table();
    "random": test_random();
    "slip": test_slip();
    "wrap": test_wrap();
    "confirm": test_confirm();
    default: finish_fail($sformatf("unknown test %s", name));
  endcase
endtask
