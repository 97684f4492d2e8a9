module pss_search
  import sync_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          bc_valid,
  input  logic                          bc_first,
  input  logic                          bc_last,
  input  logic [2*SAMPLE_WIDTH-1:0]     bc_data,
  input  logic                          seed_valid,
  input  logic [SEED_WIDTH-1:0]         seed_data,
  output logic                          peak_valid,
  output logic [PEAK_WIDTH-1:0]         peak_data,
  input  logic                          peak_ready,
  input  logic                          scan_en,
  // scan_in and scan_out are stitched by the flow, test_mode has no use here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out
);

  assign scan_out = '0;

  // input registers
  logic bc_valid_a;
  logic bc_first_a;
  logic bc_last_a;
  logic [2*SAMPLE_WIDTH-1:0] bc_data_a;
  logic seed_valid_a;
  logic [SEED_WIDTH-1:0] seed_data_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_a <= 1'b0;
      bc_first_a <= 1'b0;
      bc_last_a <= 1'b0;
      seed_valid_a <= 1'b0;
    end else begin
      bc_valid_a <= bc_valid;
      bc_first_a <= bc_first;
      bc_last_a <= bc_last;
      seed_valid_a <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_data_a <= bc_data;
    seed_data_a <= seed_data;
  end

  // passes and rounds, both reset to 1 so that the first round has tag 0
  logic pass_start;
  logic round_start;
  logic last_pass;
  logic round_tag;

  assign pass_start = bc_valid_a && bc_first_a;
  assign round_start = pass_start && last_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pass <= 1'b1;
      round_tag <= 1'b1;
    end else if (pass_start) begin
      last_pass <= bc_last_a;
      if (last_pass) begin
        round_tag <= !round_tag;
      end
    end
  end

  // seeds, a strobe in the cycle of a round start waits for the next round
  logic [SEED_WIDTH-1:0] next_seed;
  logic seed_fresh;
  logic seed_load;

  assign seed_load = round_start && seed_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_fresh <= 1'b0;
    end else if (seed_valid_a) begin
      seed_fresh <= 1'b1;
    end else if (round_start) begin
      seed_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_valid_a) begin
      next_seed <= seed_data_a;
    end
  end

  // rotated samples
  logic rotated_valid;
  logic rotated_first;
  logic signed [ROTATED_WIDTH-1:0] rotated_i;
  logic signed [ROTATED_WIDTH-1:0] rotated_q;

  rotator u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (bc_valid_a),
    .in_first     (bc_first_a),
    .in_data      (bc_data_a),
    .round_start  (round_start),
    .seed_load    (seed_load),
    .seed_doppler (next_seed[DOPPLER_WIDTH-1:0]),
    .seed_rate    (next_seed[SEED_WIDTH-1:DOPPLER_WIDTH]),
    .out_valid    (rotated_valid),
    .out_first    (rotated_first),
    .out_i        (rotated_i),
    .out_q        (rotated_q)
  );

  // chips per lane
  logic [OFFSETS-1:0] lane_start;
  logic [OFFSETS-1:0] lane_end;
  logic [OFFSETS-1:0] lane_end_first;
  logic [OFFSETS-1:0] lane_end_final;
  logic [OFFSETS-1:0][PSS_COUNT-1:0] lane_ref_i;
  logic [OFFSETS-1:0][PSS_COUNT-1:0] lane_ref_q;

  pss_ref u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .sample_valid   (rotated_valid),
    .sample_first   (rotated_first),
    .lane_start     (lane_start),
    .lane_end       (lane_end),
    .lane_end_first (lane_end_first),
    .lane_end_final (lane_end_final),
    .lane_ref_i     (lane_ref_i),
    .lane_ref_q     (lane_ref_q)
  );

  // correlation
  logic segment_valid;
  logic segment_first;
  logic segment_final;
  logic [LANE_WIDTH-1:0] segment_lane;
  logic [PSS_COUNT-1:0][ACCUMULATOR_WIDTH-1:0] segment_re;
  logic [PSS_COUNT-1:0][ACCUMULATOR_WIDTH-1:0] segment_im;

  corr_lanes u_lanes (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .sample_valid   (rotated_valid),
    .sample_i       (rotated_i),
    .sample_q       (rotated_q),
    .lane_start     (lane_start),
    .lane_end       (lane_end),
    .lane_end_first (lane_end_first),
    .lane_end_final (lane_end_final),
    .lane_ref_i     (lane_ref_i),
    .lane_ref_q     (lane_ref_q),
    .segment_valid  (segment_valid),
    .segment_first  (segment_first),
    .segment_final  (segment_final),
    .segment_lane   (segment_lane),
    .segment_re     (segment_re),
    .segment_im     (segment_im)
  );

  // pass flags follow the pass to the lanes, then to its final sums
  logic lanes_last;
  logic lanes_tag;
  logic sums_last;
  logic sums_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_last <= 1'b0;
      lanes_tag <= 1'b0;
      sums_last <= 1'b0;
      sums_tag <= 1'b0;
    end else begin
      if (rotated_valid && rotated_first) begin
        lanes_last <= last_pass;
        lanes_tag <= round_tag;
      end
      if (segment_valid && segment_final && (segment_lane == '0)) begin
        sums_last <= lanes_last;
        sums_tag <= lanes_tag;
      end
    end
  end

  // energy and non-coherent sums
  logic sum_valid;
  logic [LANE_WIDTH-1:0] sum_lane;
  logic [PSS_COUNT-1:0][SUM_WIDTH-1:0] sum_value;

  energy_comb u_energy (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .segment_valid (segment_valid),
    .segment_first (segment_first),
    .segment_final (segment_final),
    .segment_lane  (segment_lane),
    .segment_re    (segment_re),
    .segment_im    (segment_im),
    .sum_valid     (sum_valid),
    .sum_lane      (sum_lane),
    .sum_value     (sum_value)
  );

  // peaks
  logic report_valid;
  logic report_done;
  logic [PEAK_RANKS-1:0][PEAK_WIDTH-1:0] report_words;

  peak_top4 u_peaks (
    .clk          (clk),
    .rst_n        (rst_n),
    .sum_valid    (sum_valid),
    .sum_lane     (sum_lane),
    .sum_value    (sum_value),
    .pass_last    (sums_last),
    .pass_tag     (sums_tag),
    .port_busy    (peak_valid),
    .report_valid (report_valid),
    .report_words (report_words),
    .report_done  (report_done)
  );

  peak_port u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .report_valid (report_valid),
    .report_words (report_words),
    .report_done  (report_done),
    .peak_valid   (peak_valid),
    .peak_data    (peak_data),
    .peak_ready   (peak_ready)
  );

endmodule
