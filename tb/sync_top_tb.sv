module sync_top_tb;

  import sync_ref_pkg::*;
  import sync_table_pkg::*;
  import sync_model_pkg::*;
  import sync_stim_pkg::*;

  real period_ns = 7.233;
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

  // rst_n falls before the first clock edge, so that the asynchronous reset clears a random start before any
  // assertion samples it. A variable that starts low gives no falling edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      #(period_ns / 4.0) rst_n = 1'b0;
    join_none
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reference state
  block_model model = new();
  cand_table table_model = new();
  loop_model loop = new();
  bench_config cfg = new();
  fe_signal signal;
  string test_name = "workload";
  int seed = 1;

  // run options set by each test
  bit drops_allowed = 0;
  bit stall_allowed = 0;
  bit expect_confirmations = 0;
  bit fast_status = 1;
  longint watchdog_cycles = 600_000;

  // scoreboard counters
  longint cycle = 0;
  longint reset_released_at = 0;
  int edges_after_release = 100;
  int ready_edge = 4;
  bit reset_acted = 0;
  int peak_reports = 0;
  int status_reports = 0;
  int readback_reports = 0;
  int missing_status = 0;
  int missing_peaks = 0;
  int missing_readbacks = 0;
  longint status_started[$];
  int status_lost_flag[$];
  longint lost_reads[$];
  int last_drop_count = 0;
  int peaks_checked = 0;
  int table_reads_checked = 0;
  int corrections_checked = 0;
  int corrections_seen = 0;
  int corrections_total = 0;
  int fe_low_cycles = 0;
  int fe_low_run = 0;
  longint last_packet_cycle = 0;
  longint fe_taken = 0;

  // rounds
  longint last_report_arrival = 0;
  longint previous_report_arrival = 0;
  logic [31:0] last_peak_words[16];
  int read_drops = -1;
  int read_slips = -1;
  bit have_round = 0;
  int last_round = 0;
  int last_round_half_frame = 0;
  int last_hypothesis = 0;
  int reports_of[int];
  int first_round_of[int];
  longint first_arrival_of[int];
  int period_order[$];

  logic [127:0] peak_cache[longint];
  bit count_peak_cases = 0;
  int one_pss_cases[3] = '{0, 0, 0};
  int shoulder_cases[3] = '{0, 0, 0};

  // table and loop tracking
  bit table_known = 1;
  bit table_quiet = 0;
  int candidate_half_frame = -1;
  int candidate_address[$];
  bit candidate_gap = 0;
  logic [47:0] candidate_entry[$];
  int corrected_in[int];
  int ssb_held = 0;
  int mismatch_at[$];
  int mismatch_seen = 0;
  int mismatch_flags = 0;

  // corrections
  int last_sequence = 0;
  longint first_correction_at = -1;
  int acquisition_limit = -1;
  bit correction_pending = 0;
  logic [47:0] correction_for_fe = 48'h0;
  longint correction_cycles[$];
  logic [47:0] correction_words[$];
  logic [47:0] corr_previous = 48'h0;
  bit corr_previous_valid = 0;
  bit corr_watch = 0;

  // test cases of the reference model (tests/cases)
  logic [31:0] case_words[65536];
  logic [31:0] case_params[256];
  logic [31:0] case_peaks[2048];
  logic [31:0] case_reads[512];
  bit case_active = 0;
  int case_run = 0;
  int case_rounds = 0;
  int case_period_of[int];
  int case_reads_count = 0;
  int case_reads_seen = 0;
  int case_peaks_checked = 0;
  int case_compared[int];
  int case_corrections_checked = 0;
  logic [47:0] case_correction_of[int];

  // front end
  int fe_half_frame = 0;
  int fe_shift = 0;
  int fe_frequency = 0;
  int fe_sequence = 0;
  int fe_forced_sequence = -1;

  // monitors

  always @(posedge clk) begin
    cycle++;
    now_cycle = cycle;

    if (rst_n) begin
      edges_after_release++;
      if (edges_after_release < ready_edge && fe_ready)
        fail($sformatf("fe_ready high at edge %0d after rst_n rose, before the synchronized reset ended", edges_after_release));
      if (edges_after_release == ready_edge && !fe_ready)
        fail($sformatf("fe_ready not high at edge %0d after rst_n rose", ready_edge));
      if (fe_valid && u_fe.held_is_packet)
        last_packet_cycle = cycle;
      if (edges_after_release > ready_edge && !fe_ready) begin
        fe_low_cycles++;
        fe_low_run++;
        if (fe_low_run == 8000)
          fail("fe_ready low for 8,000 cycles");
        // a fill write may wait two cycles for a replay read, so dips of a few cycles are allowed
        if (!stall_allowed && fe_low_run == 5 && cycle - last_packet_cycle > 32 && !near_replayed_window())
          fail($sformatf("fe_ready low for 5 cycles at sample %0d of half-frame %0d, away from the replayed window",
                         model.sample_index, model.count));
      end else
        fe_low_run = 0;
    end else if (reset_acted && fe_ready)
      fail("fe_ready high in reset");

    if (fe_valid && fe_ready) begin
      int queued;
      fe_taken++;
      queued = model.readbacks.size();
      model.take_word(fe_data, cycle);
      if (model.readbacks.size() > queued && model.readbacks[$].address >= 9'h100)
        fill_table_read();
      if (model.mismatch_pending) begin
        mismatch_at.push_back(model.count);
        mismatch_seen++;
        model.mismatch_pending = 0;
      end
    end

    if (rst_n)
      watch_correction();
    else if (reset_acted && corr_valid)
      fail("corr_valid high in reset");
    reset_acted = reset_acted || !rst_n;

    while (u_rpt.packets.size() > 0)
      handle_report(u_rpt.packets.pop_front());

    if (error_count >= 20)
      finish_fail("too many errors");
  end

  // asynchronous reset of the outputs, from the second fall on, because from a random start the synchronizer
  // may already hold reset at power-up and the outputs then clear only at the first clock edge
  always @(negedge rst_n) begin
    #0.5;
    if (reset_acted && (fe_ready || rpt_valid || corr_valid))
      fail("fe_ready, rpt_valid or corr_valid still high half a nanosecond after rst_n fell");
  end

  // the fill may wait for a round only where it would reach the window being replayed
  function automatic bit near_replayed_window();
    int index;
    index = model.sample_index;
    for (int replayed = model.count - 2; replayed <= model.count; replayed++)
      if (model.records.exists(replayed) && model.records[replayed].searching) begin
        int low;
        int high;
        low = model.records[replayed].window_start - 96;
        high = model.records[replayed].window_start + WINDOW_SPAN + 16;
        if (replayed % 2 == model.count % 2 && index >= low && index <= high)
          return 1;
        if (replayed % 2 != model.count % 2 && index < WINDOW_SPAN && HALF_FRAME + index >= low &&
            HALF_FRAME + index <= high)
          return 1;
      end
    return 0;
  endfunction

  // no window complete since reset, so no peak has reached the table
  function automatic bit table_untouched();
    foreach (model.records[h])
      if (model.records[h].searching && model.records[h].window_complete_at() >= 0)
        return 0;
    return 1;
  endfunction

  function automatic void fill_table_read();
    readback_t expected;
    expected = model.readbacks[$];
    if (table_quiet && table_known || table_untouched()) begin
      expected.data = table_model.entry[expected.address - 9'h100];
      expected.mask = 48'hffff_ffff_ffff;
      table_reads_checked++;
    end
    model.readbacks[$] = expected;
  endfunction

  // corrections

  function automatic void watch_correction();
    if (corr_watch && corr_previous_valid && corr_data !== corr_previous && !corr_valid)
      fail($sformatf("corr_data changed from %012h to %012h without corr_valid", corr_previous, corr_data));
    if (corr_valid && corr_watch && correction_cycles.size() > 0 && correction_cycles[$] == cycle - 1)
      fail("corr_valid high in two consecutive cycles");
    corr_previous = corr_data;
    corr_previous_valid = 1;
    corr_watch = 1;
    if (corr_valid)
      take_correction(corr_data);
  endfunction

  function automatic void take_correction(logic [47:0] data);
    int serial;
    int expected_sequence;
    bit any_searched;
    corrections_seen++;
    corrections_total++;
    correction_cycles.push_back(cycle);
    correction_words.push_back(data);
    serial = int'(data[47:44]);
    expected_sequence = last_sequence == 15 ? 1 : last_sequence + 1;
    if (serial != expected_sequence)
      fail($sformatf("correction sequence number %0d, expected %0d", serial, expected_sequence));
    last_sequence = serial;
    if (first_correction_at < 0) begin
      first_correction_at = cycle;
      if (acquisition_limit >= 0 && candidate_half_frame > acquisition_limit)
        fail($sformatf("first correction in the period of half-frame %0d, later than half-frame %0d",
                       candidate_half_frame, acquisition_limit));
      if (case_active && case_correction_of.exists(case_run)) begin
        case_corrections_checked++;
        if (data != case_correction_of[case_run])
          fail($sformatf("first correction of run %0d: %012h, tests/cases expects %012h", case_run, data,
                         case_correction_of[case_run]));
      end
    end
    any_searched = 0;
    foreach (model.records[h])
      if (model.records[h].searching)
        any_searched = 1;
    if (!any_searched)
      fail("corr_valid before a half-frame with all five configuration groups");
    note($sformatf("correction %0d: timing %0d, frequency %0d", serial, sign_extend(data[19:0], 20),
                   sign_extend(data[43:20], 24)));
    model.correction_sent(data);
    correction_for_fe = data;
    correction_pending = 1;
    check_correction_value(data);
  endfunction

  // the SSB period comes from the working set in force, which a half-frame start during the period may replace;
  // every = 0 asks whether one of the sets in force since the period's half-frame started allows a confirmation,
  // every = 1 whether all of them do
  function automatic bit ssb_half_frame(int half_frame, bit every);
    bit any;
    bit all;
    any = 0;
    all = 1;
    for (int h = half_frame; h <= model.count; h++)
      if (model.records.exists(h)) begin
        if (half_frame % model.records[h].ssb_period() == 0)
          any = 1;
        else
          all = 0;
      end
    return every ? all : any;
  endfunction

  // the correction must follow from one of the candidates that the table held in this period
  function automatic void check_correction_value(logic [47:0] data);
    half_frame_record record;
    bit matched;
    if (model.records.exists(candidate_half_frame) && !ssb_half_frame(candidate_half_frame, 0))
      fail($sformatf("correction in the period of half-frame %0d, which is not a multiple of the SSB period",
                     candidate_half_frame));
    if (!table_known || candidate_address.size() == 0 || !model.records.exists(candidate_half_frame)) begin
      note("correction value not checked: the bench does not know the candidate table here");
      return;
    end
    record = model.records[candidate_half_frame];
    // the loop takes its gains from the working set in force and Mf from the grid of the searched half-frame
    matched = 0;
    foreach (candidate_address[n])
      if (!matched) begin
        loop_model trial;
        logic [47:0] expected;
        int offset;
        int doppler_index;
        int rate_index;
        trial = loop.copy();
        offset = 2 * candidate_address[n] + int'(candidate_entry[n][3]);
        doppler_index = sign_extend(candidate_entry[n][10:4], 7);
        rate_index = sign_extend(candidate_entry[n][17:11], 7);
        expected = trial.confirm(offset, doppler_index, record.doppler_spacing(),
                                 int'(model.working[GROUP_TRACK][0][23:20]), int'(model.working[GROUP_TRACK][1][17:14]));
        if (expected == data) begin
          longint searched_at;
          longint current_at;
          bit searched_confirms;
          bit current_confirms;
          matched = 1;
          loop = trial;
          corrections_checked++;
          corrected_in[candidate_half_frame] = 1;
          table_model.entry[candidate_address[n]][42] = 1'b1;
          searched_confirms = sss_confirms(record, offset, doppler_index, rate_index, 0, searched_at);
          current_confirms = sss_confirms(record, offset, doppler_index, rate_index, 1, current_at);
          if (!(searched_confirms && searched_at >= 0 && searched_at < cycle) &&
              !(current_confirms && current_at >= 0 && current_at < cycle))
            fail($sformatf("half-frame %0d: offset %0d confirmed, but its SSS sum is below the threshold or its last sample came later",
                           record.count, offset));
        end
      end
    if (!matched) begin
      string list;
      list = "";
      foreach (candidate_address[n])
        list = {list, $sformatf(" entry %0d (%012h)", candidate_address[n], candidate_entry[n])};
      fail($sformatf("correction %012h matches no candidate of half-frame %0d:%s", data, candidate_half_frame, list));
    end
  endfunction

  // SSS outcome of a candidate, with the distance, reference and threshold of the searched half-frame
  // (current = 0) or of the latest working set (current = 1), and the cycle its last sample was taken
  function automatic bit sss_confirms(input half_frame_record record, input int offset, input int doppler_index,
                                      input int rate_index, input bit current, output longint written_at);
    int threshold;
    threshold = current ? int'(model.working[GROUP_TRACK][0][17:0]) : record.sss_threshold();
    return sss_value(record, offset, doppler_index, rate_index, current, written_at) >= threshold;
  endfunction

  function automatic int sss_value(input half_frame_record record, input int offset, input int doppler_index,
                                   input int rate_index, input bit current, output longint written_at);
    logic [7:0] samples[];
    logic [255:0] reference;
    int distance;
    int first;
    distance = current ? int'(model.working[GROUP_TRACK][1][13:0]) : record.sss_distance();
    for (int k = 0; k < 16; k++)
      reference[16 * k +: 16] = current ? model.working[GROUP_SSSREF][k][15:0] : record.config_words[GROUP_SSSREF][k][15:0];
    samples = new[128];
    first = record.window_start + offset + distance;
    written_at = -1;
    for (int n = 0; n < 128; n++) begin
      int index;
      index = first + n;
      if (index < HALF_SIZE) begin
        samples[n] = record.buffer[index];
        written_at = record.accepted_at[index];
      end else if (model.records.exists(record.count + 1)) begin
        samples[n] = model.records[record.count + 1].buffer[index - HALF_FRAME];
        written_at = model.records[record.count + 1].accepted_at[index - HALF_FRAME];
      end else begin
        samples[n] = 8'h0;
        written_at = -1;
      end
    end
    return search_model::sss_sum(samples, record.seed_doppler(doppler_index), record.seed_rate(rate_index), reference);
  endfunction

  // reports

  function automatic void handle_report(report_packet report);
    case (report.kind)
      REPORT_STATUS: handle_status(report);
      REPORT_PEAKS: handle_peaks(report);
      default: handle_readback(report);
    endcase
  endfunction

  function automatic void handle_status(report_packet report);
    status_t expected;
    int count;
    int shift;
    int valid;
    bit locked;
    bit lost;
    bit mismatch;
    int errors;
    int drops;
    status_reports++;
    count = int'(report.words[0][15:0]);
    shift = int'(report.words[0][18:16]);
    valid = int'(report.words[0][23:19]);
    locked = report.words[0][24];
    lost = report.words[0][25];
    mismatch = report.words[0][26];
    errors = int'(report.words[1][15:0]);
    drops = int'(report.words[1][31:16]);
    if (report.words[0][31:27] != 0)
      fail($sformatf("status word 1 %08h has bits 31:27 set", report.words[0]));
    while (model.statuses.size() > 0 && (model.statuses[0].count & 16'hffff) != count) begin
      missing_status++;
      if (!drops_allowed)
        fail($sformatf("status report of half-frame %0d missing", model.statuses[0].count));
      status_started.push_back(model.statuses[0].started_at);
      status_lost_flag.push_back(-1);
      void'(model.statuses.pop_front());
    end
    if (model.statuses.size() == 0) begin
      fail($sformatf("status report of half-frame %0d, which the bench did not see start", count));
      return;
    end
    expected = model.statuses.pop_front();
    status_started.push_back(expected.started_at);
    status_lost_flag.push_back(int'(lost));
    if (shift != expected.shift)
      fail($sformatf("status of half-frame %0d: AGC shift %0d, expected %0d", count, shift, expected.shift));
    if (valid != int'(expected.valid))
      fail($sformatf("status of half-frame %0d: valid bits %05b, expected %05b", count, valid, expected.valid));
    if (errors != expected.errors)
      fail($sformatf("status of half-frame %0d: packet error count %0d, expected %0d", count, errors, expected.errors));
    if (first_correction_at >= 0 && first_correction_at < expected.started_at && !locked)
      fail($sformatf("status of half-frame %0d: locked clear after a correction was sent", count));
    if (locked && (first_correction_at < 0 || first_correction_at > report.arrived))
      fail($sformatf("status of half-frame %0d: locked set before any correction", count));
    if (drops < last_drop_count)
      fail($sformatf("report drop count fell from %0d to %0d", last_drop_count, drops));
    if (!drops_allowed && drops != 0)
      fail($sformatf("report drop count %0d in a run without back-pressure", drops));
    last_drop_count = drops;
    if (mismatch)
      mismatch_flags++;
    if (fast_status && report.arrived - expected.started_at > 800)
      fail($sformatf("status of half-frame %0d arrived %0d cycles after its frame mark", count,
                     report.arrived - expected.started_at));
    if (report.arrived < expected.started_at)
      fail($sformatf("status of half-frame %0d arrived before its frame mark was taken", count));
    check_mismatch_flag(expected.count, mismatch);
  endfunction

  // the flag covers marks since the last status report; the mark of this half-frame may fall either side
  function automatic void check_mismatch_flag(int count, bit flag);
    bit owed;
    bit possible;
    owed = 0;
    possible = 0;
    foreach (mismatch_at[n]) begin
      if (mismatch_at[n] < count)
        owed = 1;
      if (mismatch_at[n] <= count)
        possible = 1;
    end
    if (owed && !flag)
      fail($sformatf("status of half-frame %0d: correction mismatch flag clear after an unknown mark", count));
    if (flag && !possible)
      fail($sformatf("status of half-frame %0d: correction mismatch flag set with no unknown mark", count));
    if (flag) begin
      int keep[$];
      foreach (mismatch_at[n])
        if (mismatch_at[n] > count)
          keep.push_back(mismatch_at[n]);
      mismatch_at = keep;
    end
  endfunction

  function automatic void handle_readback(report_packet report);
    readback_t expected;
    int address;
    bit unknown;
    logic [47:0] data;
    readback_reports++;
    address = int'(report.words[0][8:0]);
    unknown = report.words[0][9];
    data = {report.words[2][15:0], report.words[1]};
    if (report.words[0][31:10] != 0 || report.words[2][31:16] != 0)
      fail($sformatf("readback of %03h has nonzero unused bits", address));
    while (model.readbacks.size() > 0 && model.readbacks[0].address != address) begin
      missing_readbacks++;
      if (!drops_allowed)
        fail($sformatf("readback of %03h missing", model.readbacks[0].address));
      lost_reads.push_back(model.readbacks[0].accepted_at);
      void'(model.readbacks.pop_front());
    end
    if (model.readbacks.size() == 0) begin
      fail($sformatf("readback of %03h that was never requested", address));
      return;
    end
    expected = model.readbacks.pop_front();
    if (unknown != expected.unknown)
      fail($sformatf("readback of %03h: unknown bit %0d, expected %0d", address, unknown, expected.unknown));
    if ((data & expected.mask) != (expected.data & expected.mask))
      fail($sformatf("readback of %03h (READ taken %0d cycles after reset): %012h, expected %012h (bits checked %012h)",
                     address, expected.accepted_at - reset_released_at, data, expected.data, expected.mask));
    if (address == 9'h040 && data[24] && first_correction_at < 0)
      fail("live status shows locked before any correction");
    if (case_active && case_reads_seen < case_reads_count) begin
      for (int w = 0; w < 3; w++)
        if (report.words[w] != case_reads[3 * case_reads_seen + w])
          fail($sformatf("readback report %0d word %0d: %08h, tests/cases expects %08h", case_reads_seen, w + 1,
                         report.words[w], case_reads[3 * case_reads_seen + w]));
      case_reads_seen++;
    end
    if (address == 9'h041)
      read_drops = int'(data[31:16]);
    if (address == 9'h042)
      read_slips = int'(data[15:0]);
  endfunction

  function automatic void handle_peaks(report_packet report);
    half_frame_record record;
    int round;
    int half_frame;
    int doppler_index;
    int rate_index;
    int window_start;
    int number;
    int total;
    bit contiguous;
    bit new_period;
    peak_reports++;
    round = int'(report.words[0][15:0]);
    half_frame = int'(report.words[0][31:16]);
    doppler_index = sign_extend(report.words[1][6:0], 7);
    rate_index = sign_extend(report.words[1][13:7], 7);
    window_start = int'(report.words[1][27:14]);
    if (report.words[1][31:28] != 0)
      fail($sformatf("peak report word 2 %08h has bits 31:28 set", report.words[1]));

    // round count
    contiguous = 0;
    if (!have_round) begin
      contiguous = round == 0;
      if (round != 0) begin
        missing_peaks += round;
        if (!drops_allowed)
          fail($sformatf("first peak report after reset has round count %0d", round));
      end
    end else if (round == ((last_round + 1) & 16'hffff))
      contiguous = 1;
    else begin
      int gap;
      gap = (round - last_round - 1) & 16'hffff;
      missing_peaks += gap;
      if (!drops_allowed || gap > 1000)
        fail($sformatf("peak report round count %0d follows %0d", round, last_round));
    end
    if (!contiguous)
      table_known = 0;

    if (!model.records.exists(half_frame)) begin
      fail($sformatf("peak report for half-frame %0d, which the bench does not hold", half_frame));
      return;
    end
    record = model.records[half_frame];
    if (!record.searching)
      fail($sformatf("peak report for half-frame %0d, which lacks configuration", half_frame));
    if (record.skipped)
      fail($sformatf("peak report for half-frame %0d, which should be skipped", half_frame));
    if (window_start != record.window_start)
      fail($sformatf("half-frame %0d: window start %0d, expected %0d", half_frame, window_start, record.window_start));
    if (record.window_start + WINDOW_SPAN > HALF_FRAME &&
        record.tail_written < record.window_start + WINDOW_SPAN - HALF_FRAME)
      fail($sformatf("half-frame %0d: round reported before its window was complete", half_frame));
    else if (report.arrived < record.window_complete_at() + PASSES * PASS_SAMPLES)
      fail($sformatf("half-frame %0d: round of %0d ended %0d cycles after the window was complete", half_frame,
                     round, report.arrived - record.window_complete_at()));

    // hypothesis walk
    total = record.hypotheses();
    if (doppler_index < -record.doppler_span() || doppler_index > record.doppler_span() ||
        rate_index < -record.rate_span() || rate_index > record.rate_span()) begin
      fail($sformatf("half-frame %0d round %0d: hypothesis (%0d, %0d) outside the grid", half_frame, round,
                     doppler_index, rate_index));
      return;
    end
    number = record.hypothesis_number(doppler_index, rate_index);
    new_period = !have_round || half_frame != last_round_half_frame;
    if (contiguous) begin
      int expected_number;
      expected_number = new_period ? 0 : (last_hypothesis + 4) % total;
      if (number != expected_number)
        fail($sformatf("half-frame %0d round %0d: partition 0 has hypothesis %0d, expected %0d", half_frame, round,
                       number, expected_number));
    end
    if (new_period && contiguous) begin
      first_round_of[half_frame] = round;
      first_arrival_of[half_frame] = report.arrived;
    end
    if (new_period) begin
      period_order.push_back(half_frame);
      check_previous_period(half_frame);
      candidate_address.delete();
      candidate_entry.delete();
      candidate_gap = 0;
      candidate_half_frame = half_frame;
      add_candidates(half_frame);
    end
    reports_of[half_frame] = reports_of.exists(half_frame) ? reports_of[half_frame] + 1 : 1;
    previous_report_arrival = last_report_arrival;
    last_report_arrival = report.arrived;
    for (int w = 0; w < 16; w++)
      last_peak_words[w] = report.words[2 + w];
    have_round = 1;
    last_round = round;
    last_round_half_frame = half_frame;
    last_hypothesis = number;

    check_peak_words(report, record, round, number);
    if (case_active && case_period_of.exists(case_run << 16 | half_frame) && first_round_of.exists(half_frame) &&
        round - first_round_of[half_frame] < case_rounds)
      check_case_peaks(report, case_period_of[case_run << 16 | half_frame] * case_rounds + round -
                       first_round_of[half_frame]);

    for (int w = 0; w < 16; w++) begin
      int partition_doppler;
      int partition_rate;
      record.hypothesis(number + w % 4, partition_doppler, partition_rate);
      table_model.update(report.words[2 + w], partition_doppler, partition_rate, record.shift, half_frame,
                         record.peak_threshold());
    end
    add_candidates(half_frame);
  endfunction

  // expected words of one partition; a window and hypothesis seen before come from the cache
  function automatic void expected_peaks(input half_frame_record record, input int number, input bit tag,
                                         output logic [31:0] words[4]);
    longint key;
    int doppler_index;
    int rate_index;
    key = ((longint'(record.count) * 1024 + record.revision) * 65536) + number % record.hypotheses();
    if (!peak_cache.exists(key)) begin
      logic [7:0] window[];
      logic [31:0] fresh[4];
      record.hypothesis(number, doppler_index, rate_index);
      record.window(window);
      search_model::partition_peaks(window, record.seed_doppler(doppler_index), record.seed_rate(rate_index), 1'b0,
                                    fresh);
      peak_cache[key] = {fresh[3], fresh[2], fresh[1], fresh[0]};
      if (count_peak_cases)
        count_peak_case(window, record.seed_doppler(doppler_index), record.seed_rate(rate_index), fresh);
    end
    for (int rank = 0; rank < 4; rank++) begin
      words[rank] = peak_cache[key][32 * rank +: 32];
      if (words[rank] != 0)
        words[rank][31] = tag;
    end
  endfunction

  function automatic bit local_maximum(int sums[3][512], int pss, int offset);
    if (sums[pss][offset] == 0)
      return 0;
    if (offset >= 1 && sums[pss][offset] <= sums[pss][offset - 1])
      return 0;
    return offset == 511 || sums[pss][offset] >= sums[pss][offset + 1];
  endfunction

  // peak cases of one partition's expected words, for each PSS: all four ranks on the PSS with a smaller local
  // maximum after them, and a shoulder (an offset that fails only the left neighbour rule) with a sum above rank 3
  function automatic void count_peak_case(input logic [7:0] window[], input int doppler, input int rate,
                                          input logic [31:0] words[4]);
    int sums[3][512];
    int pss;
    int last;
    search_model::window_sums(window, doppler, rate, sums);

    pss = int'(words[0][28:27]);
    last = 0;
    for (int rank = 0; rank < 4; rank++) begin
      if (words[rank] == 0 || int'(words[rank][28:27]) != pss)
        last = 512;
      else if (int'(words[rank][26:18]) > last)
        last = int'(words[rank][26:18]);
    end
    for (int offset = last + 1; offset < 512; offset++)
      if (local_maximum(sums, pss, offset)) begin
        one_pss_cases[pss]++;
        break;
      end

    for (int id = 0; id < 3; id++)
      for (int offset = 1; offset < 512; offset++)
        if (sums[id][offset] > int'(words[3][17:0]) && sums[id][offset] <= sums[id][offset - 1] &&
            (offset == 511 || sums[id][offset] >= sums[id][offset + 1])) begin
          shoulder_cases[id]++;
          break;
        end
  endfunction

  function automatic void check_peak_words(report_packet report, half_frame_record record, int round, int number);
    logic [31:0] expected[16];
    for (int partition = 0; partition < 4; partition++) begin
      logic [31:0] words[4];
      expected_peaks(record, number + partition, round[0], words);
      for (int rank = 0; rank < 4; rank++)
        expected[4 * rank + partition] = words[rank];
    end
    peaks_checked++;
    for (int w = 0; w < 16; w++)
      if (report.words[2 + w] !== expected[w]) begin
        fail($sformatf("half-frame %0d round %0d word %0d (partition %0d rank %0d): %08h, expected %08h", record.count,
                       round, w, w % 4, w / 4, report.words[2 + w], expected[w]));
        describe_peak("seen", report.words[2 + w]);
        describe_peak("expected", expected[w]);
      end
  endfunction

  // the model leaves the round count and the round tags at zero
  function automatic void check_case_peaks(report_packet report, int listed);
    case_peaks_checked++;
    case_compared[listed / case_rounds]++;
    for (int w = 0; w < 18; w++) begin
      logic [31:0] expected;
      logic [31:0] mask;
      expected = case_peaks[18 * listed + w];
      mask = w == 0 ? 32'hffff_0000 : w == 1 ? 32'hffff_ffff : 32'h7fff_ffff;
      if ((report.words[w] & mask) != (expected & mask))
        fail($sformatf("peak report word %0d of listed round %0d: %08h, tests/cases expects %08h", w + 1, listed,
                       report.words[w], expected));
    end
  endfunction

  function automatic void describe_peak(string label, logic [31:0] word);
    $display("  %s: sum %0d offset %0d pss %0d rank %0d tag %0d", label, word[17:0], word[26:18], word[28:27],
             word[30:29], word[31]);
  endfunction

  function automatic void add_candidates(int half_frame);
    for (int age = 0; age < 2; age++) begin
      int address;
      bit known;
      address = table_model.best(half_frame + age);
      known = 0;
      if (address < 0) begin
        candidate_gap = 1;
        continue;
      end
      foreach (candidate_address[n])
        if (candidate_address[n] == address && candidate_entry[n][17:0] == table_model.entry[address][17:0])
          known = 1;
      if (!known) begin
        candidate_address.push_back(address);
        candidate_entry.push_back(table_model.entry[address]);
      end
    end
  endfunction

  // a period that had time for its confirmation pass must have sent a correction
  function automatic void check_previous_period(int half_frame);
    half_frame_record record;
    int previous;
    bit all_confirm;
    if (!expect_confirmations || period_order.size() < 2)
      return;
    previous = period_order[period_order.size() - 2];
    if (!model.records.exists(previous) || !table_known || candidate_half_frame != previous ||
        !first_arrival_of.exists(half_frame))
      return;
    // only a candidate that was the best one all through the period is sure to have been scanned
    record = model.records[previous];
    if (candidate_address.size() != 1 || candidate_gap || reports_of[previous] < 3)
      return;
    all_confirm = 1;
    foreach (candidate_address[n]) begin
      longint written_at[2];
      int offset;
      offset = 2 * candidate_address[n] + int'(candidate_entry[n][3]);
      for (int current = 0; current < 2; current++)
        if (!sss_confirms(record, offset, sign_extend(candidate_entry[n][10:4], 7),
                          sign_extend(candidate_entry[n][17:11], 7), current[0], written_at[current]) ||
            written_at[current] < 0 || written_at[current] > first_arrival_of[half_frame] - 8000)
          all_confirm = 0;
    end
    if (all_confirm && !ssb_half_frame(previous, 0)) begin
      ssb_held++;
      note($sformatf("no confirmation in half-frame %0d, which is not a multiple of the SSB period", previous));
    end else if (all_confirm && ssb_half_frame(previous, 1) && !corrected_in.exists(previous))
      fail($sformatf("no correction in half-frame %0d although every candidate confirms", previous));
  endfunction

  // sequencing helpers

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  bit finished = 0;

  task automatic finish_fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("ERROR: %s", reason);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // rst_n falls and rises between clock edges. With bypass, test_mode is high from before the fall until two
  // edges after the rise, so the logic leaves reset as rst_n rises and the synchronizer has settled when the
  // bypass ends; hold may then be zero.
  task automatic apply_reset(int hold = 4, bit bypass = 0);
    @(posedge clk);
    test_mode = bypass;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.reset();
    table_model.clear();
    loop.reset();
    peak_cache.delete();
    u_rpt.restart();
    table_known = 1;
    have_round = 0;
    last_sequence = 0;
    first_correction_at = -1;
    candidate_address.delete();
    candidate_entry.delete();
    candidate_half_frame = -1;
    corrected_in.delete();
    mismatch_at.delete();
    reports_of.delete();
    first_round_of.delete();
    first_arrival_of.delete();
    period_order.delete();
    last_drop_count = 0;
    status_started.delete();
    status_lost_flag.delete();
    lost_reads.delete();
    corr_watch = 0;
    correction_pending = 0;
    corrections_seen = 0;
    repeat (hold) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    edges_after_release = 0;
    ready_edge = bypass ? 2 : 4;
    reset_released_at = cycle;
    if (bypass) begin
      repeat (2) @(posedge clk);
      #(period_ns * 0.3);
      test_mode = 1'b0;
    end
  endtask

  task automatic send_packet(logic [31:0] words[]);
    u_fe.push_packet(words);
  endtask

  task automatic send_group(int kind);
    logic [31:0] words[];
    cfg.packet(kind, words);
    u_fe.push_packet(words);
  endtask

  task automatic send_config(bit urgent = 0);
    for (int kind = TYPE_EPHEM; kind <= TYPE_AGC; kind++) begin
      logic [31:0] words[];
      cfg.packet(kind, words);
      if (urgent)
        u_fe.push_urgent(words);
      else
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

  function automatic int next_mark_sequence();
    if (fe_forced_sequence >= 0)
      return fe_forced_sequence;
    return fe_sequence;
  endfunction

  // the front end takes the newest correction at its next half-frame and names it in the mark
  task automatic send_mark();
    logic [31:0] words[];
    int serial;
    if (correction_pending) begin
      fe_shift = sign_extend(correction_for_fe[19:0], 20) >>> 6;
      fe_frequency = sign_extend(correction_for_fe[43:20], 24);
      fe_sequence = int'(correction_for_fe[47:44]);
      correction_pending = 0;
    end
    serial = next_mark_sequence();
    single_packet(TYPE_FRAME, serial, words);
    u_fe.push_packet(words);
  endtask

  task automatic wait_room(int level = 600);
    longint start;
    start = cycle;
    while (u_fe.pending() > level) begin
      @(posedge clk);
      if (cycle - start > 100_000)
        finish_fail("the block took no front-end word for 100,000 cycles");
    end
  endtask

  // front-end half-frames, each generated when the previous one is nearly sent
  task automatic pump(int count, int samples = HALF_FRAME, bit mark = 1);
    for (int n = 0; n < count; n++) begin
      logic [31:0] words[];
      wait_room();
      if (mark)
        send_mark();
      signal.half_frame(fe_half_frame, fe_shift, fe_frequency, samples, words);
      u_fe.push_samples(words);
      fe_half_frame++;
    end
  endtask

  task automatic drain(int quiet = 3000);
    longint start;
    start = cycle;
    while (u_fe.pending() > 0) begin
      @(posedge clk);
      if (cycle - start > 300_000)
        finish_fail("the front-end words were not all taken in 300,000 cycles");
    end
    step(quiet);
  endtask

  task automatic wait_peak_report(int count = 1);
    int target;
    longint start;
    target = peak_reports + count;
    start = cycle;
    while (peak_reports < target) begin
      @(posedge clk);
      if (cycle - start > 200_000)
        finish_fail("no peak report for 200,000 cycles");
    end
  endtask

  // end of run

  // the first status report after a dropped readback carries the lost flag, unless that report was dropped too
  function automatic void check_lost_flags();
    foreach (lost_reads[r]) begin
      int next;
      next = -1;
      foreach (status_started[n])
        if (next < 0 && status_started[n] > lost_reads[r])
          next = n;
      if (next < 0)
        fail("no status report after a dropped readback");
      else if (status_lost_flag[next] == 0)
        fail($sformatf("the first status report after the readback dropped at cycle %0d has the lost flag clear",
                       lost_reads[r]));
      else if (status_lost_flag[next] < 0)
        note($sformatf("the status report after the readback dropped at cycle %0d was dropped too", lost_reads[r]));
    end
  endfunction

  task automatic final_checks();
    int searched_last;
    step(200);
    check_lost_flags();
    // every searched half-frame before the last one with reports had at least one round
    searched_last = -1;
    foreach (reports_of[h])
      if (h > searched_last)
        searched_last = h;
    foreach (model.records[h]) begin
      half_frame_record record;
      record = model.records[h];
      if (record.searching && !record.skipped && h < searched_last && !reports_of.exists(h) && !drops_allowed)
        fail($sformatf("half-frame %0d was searched by no round", h));
    end
    if (model.statuses.size() > 1)
      fail($sformatf("%0d status reports never arrived", model.statuses.size() - 1));
    if (model.readbacks.size() > 0)
      fail($sformatf("%0d readbacks never arrived", model.readbacks.size()));
    $display("summary: %0d cycles, %0d words taken, %0d status, %0d peak (%0d checked), %0d readback reports",
             cycle, fe_taken, status_reports, peak_reports, peaks_checked, readback_reports);
    $display("summary: %0d corrections (%0d checked), %0d table readbacks checked, %0d cycles with fe_ready low",
             corrections_total, corrections_checked, table_reads_checked, fe_low_cycles);
  endtask

  task automatic finish_run();
    final_checks();
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0)
      finish_fail($sformatf("%0d errors", error_count));
    else if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // tests

  `include "sync_top_tests.svh"

  initial begin
    search_model::build_tables();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    signal = new(64'(seed));
    cfg.sss_reference = signal.sss_reference;
    fork
      begin
        wait (cycle >= watchdog_cycles);
        finish_fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles));
      end
    join_none
    run_test(test_name);
    finish_run();
  end

endmodule
