module sched_hyp
  import sync_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   period_open,
  input  logic                   period_start,
  input  half_frame_record_t     replay_record,
  output logic                   pass_valid,
  output logic [INDEX_WIDTH-1:0] pass_index,
  output logic                   pass_half,
  output logic                   pass_sss,
  output logic                   pass_last,
  output logic                   pass_round_first,
  input  logic                   pass_accept,
  input  logic                   round_end,
  output logic                   round_busy,
  output logic [3:0]             seed_valid,
  output logic [SEED_WIDTH-1:0]  seed_data,
  output round_info_t [1:0]      round_info,
  input  logic                   sss_request,
  input  logic [8:0]             sss_offset,
  input  logic [13:0]            sss_distance,
  output logic [INDEX_WIDTH:0]   sss_last,
  input  logic                   sss_written,
  input  logic                   report_peak_valid,
  input  logic                   report_peak_tag,
  output logic                   scan_start
);

  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);
  localparam logic [INDEX_WIDTH:0] SSS_SPAN = (INDEX_WIDTH + 1)'(SSS_SAMPLES - 1);
  localparam logic [INDEX_WIDTH:0] SSS_LIMIT = (INDEX_WIDTH + 1)'(HALF_SAMPLES + HALF_FRAME_SAMPLES - 1);
  localparam logic [INDEX_WIDTH:0] HALF_LIMIT = (INDEX_WIDTH + 1)'(HALF_SAMPLES);

  // grid origin (-ND, -NR) of the period
  logic [17:0] doppler_offset;
  logic [15:0] rate_offset;
  logic [23:0] doppler_first;
  logic [15:0] rate_first;
  logic [2:0] start_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_phase <= '0;
    end else begin
      start_phase <= {start_phase[1:0], period_start};
    end
  end

  // the grid fields are copied here with period_start, so the multipliers start from local flops
  logic [5:0] period_doppler_span;
  logic [11:0] period_doppler_spacing;
  logic [5:0] period_rate_span;
  logic [15:0] period_rate_spacing;

  always_ff @(posedge clk) begin
    if (period_start) begin
      period_doppler_span <= replay_record.doppler_span;
      period_doppler_spacing <= replay_record.doppler_spacing;
      period_rate_span <= replay_record.rate_span;
      period_rate_spacing <= replay_record.rate_spacing;
    end
    if (start_phase[0]) begin
      doppler_offset <= 18'(period_doppler_span * period_doppler_spacing);
      rate_offset <= 16'(period_rate_span * period_rate_spacing);
    end
    if (start_phase[1]) begin
      doppler_first <= replay_record.predicted_doppler - {2'd0, doppler_offset, 4'd0};
      rate_first <= replay_record.predicted_rate - rate_offset;
    end
  end

  // walk over the grid, i fastest
  logic signed [6:0] doppler_index;
  logic signed [6:0] rate_index;
  logic [23:0] doppler_value;
  logic [15:0] rate_value;
  logic [2:0] seed_count;
  logic seeding;
  logic seeds_ready;
  logic seed_request;
  logic [3:0][6:0] next_doppler_index;
  logic [3:0][6:0] next_rate_index;
  logic doppler_wrap;
  logic rate_wrap;

  assign seeding = seed_count != 3'd0;
  assign doppler_wrap = doppler_index == signed'({1'b0, replay_record.doppler_span});
  assign rate_wrap = rate_index == signed'({1'b0, replay_record.rate_span});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_count <= '0;
      seeds_ready <= 1'b0;
      seed_valid <= '0;
    end else begin
      seed_valid <= '0;
      if (start_phase[2]) begin
        seed_count <= 3'd4;
        seeds_ready <= 1'b0;
      end else if (seeding) begin
        seed_count <= seed_count - 3'd1;
        seed_valid <= 4'b1000 >> (seed_count - 3'd1);
        seeds_ready <= seed_count == 3'd1;
      end else if (seed_request) begin
        seed_count <= 3'd4;
      end else if (period_start) begin
        seeds_ready <= 1'b0;
      end else if (pass_accept && pass_round_first) begin
        seeds_ready <= 1'b0;
      end
    end
  end

  // no reset, because each period starts the walk afresh before its first seed
  always_ff @(posedge clk) begin
    if (start_phase[2]) begin
      doppler_index <= -signed'({1'b0, replay_record.doppler_span});
      rate_index <= -signed'({1'b0, replay_record.rate_span});
      doppler_value <= doppler_first;
      rate_value <= rate_first;
    end else if (seeding) begin
      seed_data <= {rate_value, doppler_value};
      next_doppler_index[3'd4 - seed_count] <= doppler_index;
      next_rate_index[3'd4 - seed_count] <= rate_index;
      if (doppler_wrap) begin
        doppler_index <= -signed'({1'b0, replay_record.doppler_span});
        doppler_value <= doppler_first;
        if (rate_wrap) begin
          rate_index <= -signed'({1'b0, replay_record.rate_span});
          rate_value <= rate_first;
        end else begin
          rate_index <= rate_index + 7'sd1;
          rate_value <= rate_value + replay_record.rate_spacing;
        end
      end else begin
        doppler_index <= doppler_index + 7'sd1;
        doppler_value <= doppler_value + {8'd0, replay_record.doppler_spacing, 4'd0};
      end
    end
  end

  // confirmation pass request
  logic sss_pending;
  logic [INDEX_WIDTH:0] sss_start;
  logic [INDEX_WIDTH:0] sss_start_next;
  logic sss_ready;

  // The tracking loop sets the offset two cycles before sss_request, so the adders take it from a copy here
  // and the wire from the loop has a cycle of its own.
  logic [8:0] offset_copy;

  always_ff @(posedge clk) begin
    offset_copy <= sss_offset;
  end

  assign sss_start_next = (INDEX_WIDTH + 1)'(replay_record.window_start) + (INDEX_WIDTH + 1)'(offset_copy) + (INDEX_WIDTH + 1)'(sss_distance);

  assert property (@(posedge clk) disable iff (!rst_n) !(sss_request && offset_copy != sss_offset));
  assign sss_ready = sss_pending && sss_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_pending <= 1'b0;
      sss_start <= '0;
      sss_last <= '0;
    end else begin
      if (sss_request && period_open) begin
        sss_start <= sss_start_next;
        sss_last <= sss_start_next + SSS_SPAN;
        sss_pending <= sss_start_next + SSS_SPAN <= SSS_LIMIT && sss_start_next <= SSS_LIMIT;
      end else if (!period_open || (pass_accept && pass_sss)) begin
        sss_pending <= 1'b0;
      end
    end
  end

  // passes of a round and the confirmation pass between rounds
  logic [4:0] pass_number;
  logic [15:0] round_count;
  logic round_started;
  logic replay_half;

  assign replay_half = replay_record.half_frame[0];
  assign seed_request = pass_accept && !pass_sss && pass_number == 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_index <= '0;
      pass_half <= 1'b0;
      pass_sss <= 1'b0;
      pass_last <= 1'b0;
      pass_round_first <= 1'b0;
      pass_number <= '0;
      round_count <= '0;
      round_started <= 1'b0;
      round_busy <= 1'b0;
    end else begin
      round_started <= pass_accept && pass_round_first;
      if (round_started) begin
        round_count <= round_count + 16'd1;
      end
      if (pass_accept && pass_round_first) begin
        round_busy <= 1'b1;
      end else if (round_end) begin
        round_busy <= 1'b0;
      end
      if (pass_accept) begin
        if (pass_sss || pass_last) begin
          pass_valid <= 1'b0;
        end else begin
          pass_index <= pass_index + INDEX_WIDTH'(OFFSETS);
          pass_last <= pass_number + 5'd1 == LAST_PASS;
          pass_round_first <= 1'b0;
          pass_number <= pass_number + 5'd1;
        end
      end else if (pass_valid) begin
        if (!period_open && (pass_round_first || pass_sss)) begin
          pass_valid <= 1'b0;
        end
      end else if (period_open && sss_ready) begin
        pass_valid <= 1'b1;
        pass_sss <= 1'b1;
        pass_last <= 1'b0;
        pass_round_first <= 1'b0;
        if (sss_start >= HALF_LIMIT) begin
          pass_index <= INDEX_WIDTH'(sss_start - (INDEX_WIDTH + 1)'(HALF_FRAME_SAMPLES));
          pass_half <= !replay_half;
        end else begin
          pass_index <= INDEX_WIDTH'(sss_start);
          pass_half <= replay_half;
        end
      end else if (period_open && replay_record.config_ready && seeds_ready && !period_start && start_phase == '0) begin
        pass_valid <= 1'b1;
        pass_sss <= 1'b0;
        pass_last <= LAST_PASS == 5'd0;
        pass_round_first <= 1'b1;
        pass_index <= replay_record.window_start;
        pass_half <= replay_half;
        pass_number <= '0;
      end
    end
  end

  // hypotheses, window and gain of the last two rounds, no reset because peaks name only rounds that started
  always_ff @(posedge clk) begin
    if (round_started) begin
      round_info[round_count[0]].round_count <= round_count;
      round_info[round_count[0]].half_frame <= replay_record.half_frame;
      round_info[round_count[0]].window_start <= replay_record.window_start;
      round_info[round_count[0]].agc_shift <= replay_record.agc_shift;
      round_info[round_count[0]].doppler_index <= next_doppler_index;
      round_info[round_count[0]].rate_index <= next_rate_index;
    end
  end

  // table scan once the first round of the period has been served
  logic scan_armed;
  logic scan_tag;
  logic [3:0] scan_words;
  logic first_round_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_round_due <= 1'b0;
      scan_armed <= 1'b0;
      scan_tag <= 1'b0;
      scan_words <= '0;
      scan_start <= 1'b0;
    end else begin
      scan_start <= 1'b0;
      if (period_start) begin
        first_round_due <= 1'b1;
        scan_armed <= 1'b0;
      end else if (round_started && first_round_due) begin
        first_round_due <= 1'b0;
        scan_armed <= 1'b1;
        scan_tag <= round_count[0];
        scan_words <= '0;
      end else if (scan_armed && report_peak_valid && report_peak_tag == scan_tag) begin
        scan_words <= scan_words + 4'd1;
        if (scan_words == 4'd15) begin
          scan_armed <= 1'b0;
          scan_start <= 1'b1;
        end
      end
    end
  end

endmodule
