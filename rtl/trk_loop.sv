module trk_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_ready,
  input  logic [15:0] half_frame,
  input  logic [1:0]  ssb_period,
  input  logic [3:0]  gain_phase,
  input  logic [3:0]  gain_rate,
  input  logic [11:0] doppler_spacing,
  input  logic [15:0] rate_spacing,
  input  logic [23:0] predicted_doppler,
  input  logic [15:0] predicted_rate,
  input  logic        scan_done,
  input  logic        cand_valid,
  input  logic [7:0]  cand_address,
  input  logic [47:0] cand_entry,
  output logic        confirm_write,
  output logic [7:0]  confirm_address,
  output logic [16:0] confirm_key,
  output logic        sss_request,
  output logic [8:0]  sss_offset,
  output logic [23:0] sss_doppler,
  output logic [15:0] sss_rate,
  input  logic        sss_done,
  input  logic        sss_confirmed,
  output logic        corr_valid,
  output logic [47:0] corr_data,
  input  logic        frame_mark,
  input  logic [3:0]  frame_sequence,
  output logic [19:0] timing_in_force,
  output logic [23:0] frequency_in_force,
  output logic        correction_mismatch,
  output logic        locked,
  output logic [15:0] correction_count,
  output logic [47:0] last_correction
);

  typedef enum logic [3:0] {
    IDLE,
    PRODUCT,
    SEED,
    WAIT,
    PREDICT,
    ERROR,
    SCALE,
    UPDATE,
    SEND
  } state_t;

  state_t state;

  // SSB half-frame
  logic ssb_half_frame;

  always_comb begin
    case (ssb_period)
      2'd0:    ssb_half_frame = 1'b1;
      2'd1:    ssb_half_frame = half_frame[0] == 1'b0;
      default: ssb_half_frame = half_frame[1:0] == 2'b00;
    endcase
  end

  logic take_candidate;

  assign take_candidate = scan_done && cand_valid && config_ready && ssb_half_frame && (state == IDLE || (state == WAIT && !sss_done));

  // candidate seed
  logic signed [6:0] doppler_index;
  logic signed [6:0] rate_index;
  logic [11:0] spacing_doppler;
  logic [15:0] spacing_rate;
  logic [23:0] base_doppler;
  logic [15:0] base_rate;
  logic signed [19:0] doppler_product;
  logic [15:0] rate_product;
  logic signed [19:0] measured_timing;
  logic signed [23:0] measured_frequency;

  always_ff @(posedge clk) begin
    if (take_candidate) begin
      doppler_index <= signed'(cand_entry[10:4]);
      rate_index <= signed'(cand_entry[17:11]);
      spacing_doppler <= doppler_spacing;
      spacing_rate <= rate_spacing;
      base_doppler <= predicted_doppler;
      base_rate <= predicted_rate;
      confirm_address <= cand_address;
      confirm_key <= cand_entry[17:1];
      sss_offset <= {cand_address, cand_entry[3]};
    end
    if (state == PRODUCT) begin
      doppler_product <= 20'(doppler_index) * signed'({8'd0, spacing_doppler});
      rate_product <= 16'(16'(rate_index) * spacing_rate);
    end
    if (state == SEED) begin
      sss_doppler <= base_doppler + 24'({doppler_product, 4'd0});
      sss_rate <= base_rate + rate_product;
      measured_frequency <= 24'({doppler_product, 4'd0});
      measured_timing <= 20'(signed'(sss_offset - 9'd256)) <<< 6;
    end
  end

  // loop filter, the prediction is formed in place
  logic loaded;
  logic signed [19:0] timing;
  logic signed [19:0] timing_rate;
  logic signed [23:0] frequency;
  logic signed [23:0] frequency_rate;
  logic signed [19:0] timing_error;
  logic signed [23:0] frequency_error;
  logic signed [19:0] timing_step;
  logic signed [23:0] frequency_step;

  always_ff @(posedge clk) begin
    if (state == ERROR) begin
      timing_error <= measured_timing - timing;
      frequency_error <= measured_frequency - frequency;
    end
    if (state == SCALE) begin
      timing_step <= timing_error >>> gain_phase;
      timing_error <= timing_error >>> gain_rate;
      frequency_step <= frequency_error >>> gain_phase;
      frequency_error <= frequency_error >>> gain_rate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (state == UPDATE) begin
      loaded <= 1'b1;
    end
  end

  // no reset, because the first update after reset loads the loop and only a loaded loop predicts
  always_ff @(posedge clk) begin
    if (state == PREDICT) begin
      timing <= timing + timing_rate;
      frequency <= frequency + frequency_rate;
    end else if (state == UPDATE) begin
      if (!loaded) begin
        timing <= measured_timing;
        timing_rate <= '0;
        frequency <= measured_frequency;
        frequency_rate <= '0;
      end else begin
        timing <= timing + timing_step;
        timing_rate <= timing_rate + timing_error;
        frequency <= frequency + frequency_step;
        frequency_rate <= frequency_rate + frequency_error;
      end
    end
  end

  // request, confirmation and loop sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sss_request <= 1'b0;
      confirm_write <= 1'b0;
    end else begin
      sss_request <= 1'b0;
      confirm_write <= 1'b0;
      case (state)
        PRODUCT: begin
          state <= SEED;
        end
        SEED: begin
          state <= WAIT;
          sss_request <= 1'b1;
        end
        WAIT: begin
          if (sss_done) begin
            state <= sss_confirmed ? (loaded ? PREDICT : UPDATE) : IDLE;
            confirm_write <= sss_confirmed;
          end else if (take_candidate) begin
            state <= PRODUCT;
          end
        end
        PREDICT: begin
          state <= ERROR;
        end
        ERROR: begin
          state <= SCALE;
        end
        SCALE: begin
          state <= UPDATE;
        end
        UPDATE: begin
          state <= SEND;
        end
        SEND: begin
          state <= IDLE;
        end
        default: begin
          if (take_candidate) begin
            state <= PRODUCT;
          end
        end
      endcase
    end
  end

  // correction out
  logic [3:0] sequence_number;
  logic [3:0] next_sequence;

  assign next_sequence = sequence_number == 4'd15 ? 4'd1 : sequence_number + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
      corr_valid <= 1'b0;
      corr_data <= '0;
      locked <= 1'b0;
      correction_count <= '0;
    end else begin
      corr_valid <= 1'b0;
      if (state == SEND) begin
        sequence_number <= next_sequence;
        corr_valid <= 1'b1;
        corr_data <= {next_sequence, frequency, timing};
        locked <= 1'b1;
        if (correction_count != '1) begin
          correction_count <= correction_count + 16'd1;
        end
      end
    end
  end

  assign last_correction = corr_data;

  // corrections in force, the last two sent are kept
  logic [43:0] previous_correction;
  logic [3:0] previous_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_sequence <= '0;
    end else if (state == SEND) begin
      previous_sequence <= corr_data[47:44];
    end
  end

  // no reset, because it is used only once previous_sequence, which resets to 0, matches a nonzero mark
  always_ff @(posedge clk) begin
    if (state == SEND) begin
      previous_correction <= corr_data[43:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_in_force <= '0;
      frequency_in_force <= '0;
      correction_mismatch <= 1'b0;
    end else begin
      correction_mismatch <= 1'b0;
      if (frame_mark) begin
        if (frame_sequence != 4'd0 && frame_sequence == corr_data[47:44]) begin
          timing_in_force <= corr_data[19:0];
          frequency_in_force <= corr_data[43:20];
        end else if (frame_sequence != 4'd0 && frame_sequence == previous_sequence) begin
          timing_in_force <= previous_correction[19:0];
          frequency_in_force <= previous_correction[43:20];
        end else begin
          timing_in_force <= '0;
          frequency_in_force <= '0;
          correction_mismatch <= frame_sequence != 4'd0;
        end
      end
    end
  end

endmodule
