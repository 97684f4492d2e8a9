module sync_top
  import sync_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  output logic        fe_ready,
  output logic        corr_valid,
  output logic [47:0] corr_data,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic reset_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // front-end stream
  logic sample_valid;
  logic [31:0] sample_data;
  logic [INDEX_WIDTH-1:0] sample_index;
  logic sample_tail;
  logic sample_ready;
  logic downstream_idle;
  logic frame_start;
  logic frame_restart;
  logic frame_mark;
  logic [3:0] frame_sequence;
  logic [15:0] half_frame;
  logic payload_valid;
  logic [3:0] payload_slot;
  logic [23:0] payload_data;
  logic [5:1] config_commit;
  logic read_request;
  logic [8:0] read_address;
  logic read_busy;
  logic [15:0] packet_errors;
  logic [15:0] slip_count;

  ingest_parser u_ingest_parser (
    .clk             (clk),
    .rst_n           (reset_n),
    .fe_valid        (fe_valid),
    .fe_data         (fe_data),
    .fe_ready        (fe_ready),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_index    (sample_index),
    .sample_tail     (sample_tail),
    .sample_ready    (sample_ready),
    .downstream_idle (downstream_idle),
    .frame_start     (frame_start),
    .frame_restart   (frame_restart),
    .frame_mark      (frame_mark),
    .frame_sequence  (frame_sequence),
    .half_frame      (half_frame),
    .payload_valid   (payload_valid),
    .payload_slot    (payload_slot),
    .payload_data    (payload_data),
    .config_commit   (config_commit),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_busy       (read_busy),
    .packet_errors   (packet_errors),
    .slip_count      (slip_count)
  );

  // gain
  logic [2:0] agc_shift;
  logic [2:0] previous_shift;
  logic shift_update;
  logic [23:0] agc_target;

  ingest_agc u_ingest_agc (
    .clk            (clk),
    .rst_n          (reset_n),
    .sample_take    (sample_valid && sample_ready),
    .sample_data    (sample_data),
    .frame_start    (frame_start),
    .frame_restart  (frame_restart),
    .agc_target     (agc_target),
    .shift          (agc_shift),
    .previous_shift (previous_shift),
    .shift_update   (shift_update)
  );

  logic fill_valid;
  logic [15:0] fill_own;
  logic [15:0] fill_previous;
  logic [INDEX_WIDTH-1:0] fill_index;
  logic fill_tail;
  logic fill_ready;

  ingest_requant u_ingest_requant (
    .clk            (clk),
    .rst_n          (reset_n),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_index   (sample_index),
    .sample_tail    (sample_tail),
    .sample_ready   (sample_ready),
    .shift          (agc_shift),
    .previous_shift (previous_shift),
    .fill_valid     (fill_valid),
    .fill_own       (fill_own),
    .fill_previous  (fill_previous),
    .fill_index     (fill_index),
    .fill_tail      (fill_tail),
    .fill_ready     (fill_ready)
  );

  assign downstream_idle = !fill_valid && fill_ready;

  // configuration
  logic [31:0] register_data;
  logic register_known;
  logic [31:0] status_word1;
  logic [31:0] status_word2;
  logic [15:0] correction_count;
  logic [47:0] last_correction;
  logic [4:0] valid_bits;
  logic config_ready;
  logic ephemeris_new;
  logic [5:0][23:0] ephemeris;
  logic [1:0][23:0] search;
  logic [17:0] peak_threshold;
  logic [17:0] sss_threshold;
  logic [1:0] ssb_period;
  logic [3:0] gain_phase;
  logic [13:0] sss_distance;
  logic [3:0] gain_rate;
  logic [255:0] sss_reference;

  cfg_regs u_cfg_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .payload_valid    (payload_valid),
    .payload_slot     (payload_slot),
    .payload_data     (payload_data),
    .config_commit    (config_commit),
    .frame_start      (frame_start),
    .register_address (read_address),
    .register_data    (register_data),
    .register_known   (register_known),
    .status_word1     (status_word1),
    .status_word2     (status_word2),
    .slip_count       (slip_count),
    .correction_count (correction_count),
    .last_correction  (last_correction),
    .valid_bits       (valid_bits),
    .config_ready     (config_ready),
    .ephemeris_new    (ephemeris_new),
    .ephemeris        (ephemeris),
    .search           (search),
    .peak_threshold   (peak_threshold),
    .sss_threshold    (sss_threshold),
    .ssb_period       (ssb_period),
    .gain_phase       (gain_phase),
    .sss_distance     (sss_distance),
    .gain_rate        (gain_rate),
    .sss_reference    (sss_reference),
    .agc_target       (agc_target)
  );

  // predictions of the half-frame in fill
  logic [19:0] timing_in_force;
  logic [23:0] frequency_in_force;
  logic record_valid;
  logic record_update;
  half_frame_record_t record;

  sched_ephem u_sched_ephem (
    .clk                (clk),
    .rst_n              (reset_n),
    .frame_start        (frame_start),
    .half_frame         (half_frame),
    .agc_shift          (agc_shift),
    .config_ready       (&valid_bits),
    .ephemeris_new      (ephemeris_new),
    .ephemeris          (ephemeris),
    .search             (search),
    .timing_samples     (timing_in_force[19:6]),
    .frequency_in_force (frequency_in_force),
    .record_valid       (record_valid),
    .record_update      (record_update),
    .record             (record)
  );

  // half-frame buffer
  logic period_open;
  logic period_start;
  half_frame_record_t replay_record;
  logic round_busy;
  logic pass_valid;
  logic [INDEX_WIDTH-1:0] pass_index;
  logic pass_half;
  logic pass_sss;
  logic pass_last;
  logic pass_round_first;
  logic pass_accept;
  logic round_end;
  logic [INDEX_WIDTH:0] sss_last;
  logic sss_written;
  logic [BANKS-1:0] sram_select;
  logic [BANKS-1:0] sram_write;
  logic [BANKS-1:0] sram_read;
  logic [BANKS-1:0][7:0] sram_address;
  logic [BANKS-1:0][63:0] sram_write_data;
  logic [BANKS-1:0][63:0] sram_read_data;
  logic replay_valid;
  logic replay_first;
  logic replay_last;
  logic replay_sss;
  logic [3:0][2*SAMPLE_WIDTH-1:0] replay_parts;
  logic [2*SAMPLE_WIDTH-1:0] replay_data;

  hfb_ctrl u_hfb_ctrl (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_own         (fill_own),
    .fill_previous    (fill_previous),
    .fill_index       (fill_index),
    .fill_tail        (fill_tail),
    .fill_ready       (fill_ready),
    .fill_half        (half_frame[0]),
    .frame_start      (frame_start),
    .frame_restart    (frame_restart),
    .record_valid     (record_valid),
    .record_update    (record_update),
    .record           (record),
    .period_open      (period_open),
    .period_start     (period_start),
    .replay_record    (replay_record),
    .round_busy       (round_busy),
    .pass_valid       (pass_valid),
    .pass_index       (pass_index),
    .pass_half        (pass_half),
    .pass_sss         (pass_sss),
    .pass_last        (pass_last),
    .pass_round_first (pass_round_first),
    .pass_accept      (pass_accept),
    .round_end        (round_end),
    .sss_last         (sss_last),
    .sss_written      (sss_written),
    .sram_select      (sram_select),
    .sram_write       (sram_write),
    .sram_read        (sram_read),
    .sram_address     (sram_address),
    .sram_write_data  (sram_write_data),
    .sram_read_data   (sram_read_data),
    .replay_valid     (replay_valid),
    .replay_first     (replay_first),
    .replay_last      (replay_last),
    .replay_sss       (replay_sss),
    .replay_parts     (replay_parts)
  );

  // at most one part holds a sample
  assign replay_data = replay_parts[0] | replay_parts[1] | replay_parts[2] | replay_parts[3];

  // half 0 in banks 0 to 4, half 1 in banks 5 to 9
  sram_256x64 u_hfb_sram0 (
    .clk        (clk),
    .select     (sram_select[0]),
    .write      (sram_write[0]),
    .read       (sram_read[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  sram_256x64 u_hfb_sram1 (
    .clk        (clk),
    .select     (sram_select[1]),
    .write      (sram_write[1]),
    .read       (sram_read[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  sram_256x64 u_hfb_sram2 (
    .clk        (clk),
    .select     (sram_select[2]),
    .write      (sram_write[2]),
    .read       (sram_read[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  sram_256x64 u_hfb_sram3 (
    .clk        (clk),
    .select     (sram_select[3]),
    .write      (sram_write[3]),
    .read       (sram_read[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3])
  );

  sram_256x64 u_hfb_sram4 (
    .clk        (clk),
    .select     (sram_select[4]),
    .write      (sram_write[4]),
    .read       (sram_read[4]),
    .address    (sram_address[4]),
    .write_data (sram_write_data[4]),
    .read_data  (sram_read_data[4])
  );

  sram_256x64 u_hfb_sram5 (
    .clk        (clk),
    .select     (sram_select[5]),
    .write      (sram_write[5]),
    .read       (sram_read[5]),
    .address    (sram_address[5]),
    .write_data (sram_write_data[5]),
    .read_data  (sram_read_data[5])
  );

  sram_256x64 u_hfb_sram6 (
    .clk        (clk),
    .select     (sram_select[6]),
    .write      (sram_write[6]),
    .read       (sram_read[6]),
    .address    (sram_address[6]),
    .write_data (sram_write_data[6]),
    .read_data  (sram_read_data[6])
  );

  sram_256x64 u_hfb_sram7 (
    .clk        (clk),
    .select     (sram_select[7]),
    .write      (sram_write[7]),
    .read       (sram_read[7]),
    .address    (sram_address[7]),
    .write_data (sram_write_data[7]),
    .read_data  (sram_read_data[7])
  );

  sram_256x64 u_hfb_sram8 (
    .clk        (clk),
    .select     (sram_select[8]),
    .write      (sram_write[8]),
    .read       (sram_read[8]),
    .address    (sram_address[8]),
    .write_data (sram_write_data[8]),
    .read_data  (sram_read_data[8])
  );

  sram_256x64 u_hfb_sram9 (
    .clk        (clk),
    .select     (sram_select[9]),
    .write      (sram_write[9]),
    .read       (sram_read[9]),
    .address    (sram_address[9]),
    .write_data (sram_write_data[9]),
    .read_data  (sram_read_data[9])
  );

  // scheduler
  logic [3:0] seed_valid;
  logic [SEED_WIDTH-1:0] seed_data;
  round_info_t [1:0] round_info;
  logic sss_request;
  logic [8:0] sss_offset;
  logic report_peak_valid;
  logic report_peak_first;
  logic report_peak_tag;
  logic [31:0] report_peak_word;
  logic scan_start;

  sched_hyp u_sched_hyp (
    .clk               (clk),
    .rst_n             (reset_n),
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
    .sss_request       (sss_request),
    .sss_offset        (sss_offset),
    .sss_distance      (sss_distance),
    .sss_last          (sss_last),
    .sss_written       (sss_written),
    .report_peak_valid (report_peak_valid),
    .report_peak_tag   (report_peak_tag),
    .scan_start        (scan_start)
  );

  // broadcast spine
  logic west_bc_valid;
  logic west_bc_first;
  logic west_bc_last;
  logic [2*SAMPLE_WIDTH-1:0] west_bc_data;
  logic [1:0] west_seed_valid;
  logic [SEED_WIDTH-1:0] west_seed_data;
  logic east_bc_valid;
  logic east_bc_first;
  logic east_bc_last;
  logic [2*SAMPLE_WIDTH-1:0] east_bc_data;
  logic [1:0] east_seed_valid;
  logic [SEED_WIDTH-1:0] east_seed_data;
  logic track_sss_valid;
  logic track_sss_first;
  logic [2*SAMPLE_WIDTH-1:0] track_sss_data;

  bc_spine u_bc_spine (
    .clk             (clk),
    .rst_n           (reset_n),
    .replay_valid    (replay_valid),
    .replay_first    (replay_first),
    .replay_last     (replay_last),
    .replay_sss      (replay_sss),
    .replay_data     (replay_data),
    .seed_valid      (seed_valid),
    .seed_data       (seed_data),
    .west_bc_valid   (west_bc_valid),
    .west_bc_first   (west_bc_first),
    .west_bc_last    (west_bc_last),
    .west_bc_data    (west_bc_data),
    .west_seed_valid (west_seed_valid),
    .west_seed_data  (west_seed_data),
    .east_bc_valid   (east_bc_valid),
    .east_bc_first   (east_bc_first),
    .east_bc_last    (east_bc_last),
    .east_bc_data    (east_bc_data),
    .east_seed_valid (east_seed_valid),
    .east_seed_data  (east_seed_data),
    .track_sss_valid (track_sss_valid),
    .track_sss_first (track_sss_first),
    .track_sss_data  (track_sss_data)
  );

  // search partitions, west to east
  logic [3:0] peak_valid;
  logic [3:0][PEAK_WIDTH-1:0] peak_data;
  logic [3:0] peak_ready;
  logic [3:0][3:0] search_scan_out;

  // partition k's chains leave on scan_out[4k+3:4k]; the flow stitches the top's own four to bits 19:16
  assign scan_out = {4'b0000, search_scan_out};

  pss_search u_search0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .bc_valid   (west_bc_valid),
    .bc_first   (west_bc_first),
    .bc_last    (west_bc_last),
    .bc_data    (west_bc_data),
    .seed_valid (west_seed_valid[0]),
    .seed_data  (west_seed_data),
    .peak_valid (peak_valid[0]),
    .peak_data  (peak_data[0]),
    .peak_ready (peak_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (search_scan_out[0])
  );

  pss_search u_search1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .bc_valid   (west_bc_valid),
    .bc_first   (west_bc_first),
    .bc_last    (west_bc_last),
    .bc_data    (west_bc_data),
    .seed_valid (west_seed_valid[1]),
    .seed_data  (west_seed_data),
    .peak_valid (peak_valid[1]),
    .peak_data  (peak_data[1]),
    .peak_ready (peak_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (search_scan_out[1])
  );

  pss_search u_search2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .bc_valid   (east_bc_valid),
    .bc_first   (east_bc_first),
    .bc_last    (east_bc_last),
    .bc_data    (east_bc_data),
    .seed_valid (east_seed_valid[0]),
    .seed_data  (east_seed_data),
    .peak_valid (peak_valid[2]),
    .peak_data  (peak_data[2]),
    .peak_ready (peak_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (search_scan_out[2])
  );

  pss_search u_search3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .bc_valid   (east_bc_valid),
    .bc_first   (east_bc_first),
    .bc_last    (east_bc_last),
    .bc_data    (east_bc_data),
    .seed_valid (east_seed_valid[1]),
    .seed_data  (east_seed_data),
    .peak_valid (peak_valid[3]),
    .peak_data  (peak_data[3]),
    .peak_ready (peak_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (search_scan_out[3])
  );

  // tracking
  logic scan_done;
  logic cand_valid;
  logic [7:0] cand_address;
  logic [47:0] cand_entry;
  logic confirm_write;
  logic [7:0] confirm_address;
  logic [16:0] confirm_key;
  logic table_request;
  logic [7:0] table_address;
  logic table_valid;
  logic [47:0] table_data;
  logic [23:0] sss_doppler;
  logic [15:0] sss_rate;
  logic sss_done;
  logic sss_confirmed;
  logic [17:0] sss_sum;
  logic correction_mismatch;
  logic locked;

  trk_cand u_trk_cand (
    .clk               (clk),
    .rst_n             (reset_n),
    .peak_valid        (peak_valid),
    .peak_data         (peak_data),
    .peak_ready        (peak_ready),
    .round_info        (round_info),
    .peak_threshold    (peak_threshold),
    .half_frame        (replay_record.half_frame),
    .frame_start       (frame_start),
    .fill_half_frame   (half_frame[3:0]),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .cand_valid        (cand_valid),
    .cand_address      (cand_address),
    .cand_entry        (cand_entry),
    .confirm_write     (confirm_write),
    .confirm_address   (confirm_address),
    .confirm_key       (confirm_key),
    .readback_request  (table_request),
    .readback_address  (table_address),
    .readback_valid    (table_valid),
    .readback_data     (table_data),
    .report_peak_valid (report_peak_valid),
    .report_peak_first (report_peak_first),
    .report_peak_tag   (report_peak_tag),
    .report_peak_word  (report_peak_word)
  );

  trk_loop u_trk_loop (
    .clk                 (clk),
    .rst_n               (reset_n),
    .config_ready        (config_ready),
    .half_frame          (replay_record.half_frame),
    .ssb_period          (ssb_period),
    .gain_phase          (gain_phase),
    .gain_rate           (gain_rate),
    .doppler_spacing     (replay_record.doppler_spacing),
    .rate_spacing        (replay_record.rate_spacing),
    .predicted_doppler   (replay_record.predicted_doppler),
    .predicted_rate      (replay_record.predicted_rate),
    .scan_done           (scan_done),
    .cand_valid          (cand_valid),
    .cand_address        (cand_address),
    .cand_entry          (cand_entry),
    .confirm_write       (confirm_write),
    .confirm_address     (confirm_address),
    .confirm_key         (confirm_key),
    .sss_request         (sss_request),
    .sss_offset          (sss_offset),
    .sss_doppler         (sss_doppler),
    .sss_rate            (sss_rate),
    .sss_done            (sss_done),
    .sss_confirmed       (sss_confirmed),
    .corr_valid          (corr_valid),
    .corr_data           (corr_data),
    .frame_mark          (frame_mark),
    .frame_sequence      (frame_sequence),
    .timing_in_force     (timing_in_force),
    .frequency_in_force  (frequency_in_force),
    .correction_mismatch (correction_mismatch),
    .locked              (locked),
    .correction_count    (correction_count),
    .last_correction     (last_correction)
  );

  trk_sss u_trk_sss (
    .clk           (clk),
    .rst_n         (reset_n),
    .sss_valid     (track_sss_valid),
    .sss_first     (track_sss_first),
    .sss_data      (track_sss_data),
    .seed_doppler  (sss_doppler),
    .seed_rate     (sss_rate),
    .sss_reference (sss_reference),
    .sss_threshold (sss_threshold),
    .sss_done      (sss_done),
    .sss_confirmed (sss_confirmed),
    .sss_sum       (sss_sum)
  );

  // reports
  rpt_mux u_rpt_mux (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .rpt_ready           (rpt_ready),
    .rpt_valid           (rpt_valid),
    .rpt_data            (rpt_data),
    .status_request      (shift_update),
    .half_frame          (half_frame),
    .agc_shift           (agc_shift),
    .valid_bits          (valid_bits),
    .locked              (locked),
    .correction_mismatch (correction_mismatch),
    .packet_errors       (packet_errors),
    .status_word1        (status_word1),
    .status_word2        (status_word2),
    .read_request        (read_request),
    .read_address        (read_address),
    .read_busy           (read_busy),
    .register_data       (register_data),
    .register_known      (register_known),
    .table_request       (table_request),
    .table_address       (table_address),
    .table_valid         (table_valid),
    .table_data          (table_data),
    .report_peak_valid   (report_peak_valid),
    .report_peak_first   (report_peak_first),
    .report_peak_tag     (report_peak_tag),
    .report_peak_word    (report_peak_word),
    .round_info          (round_info)
  );

endmodule
