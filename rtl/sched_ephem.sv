module sched_ephem
  import sync_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic [15:0]        half_frame,
  input  logic [2:0]         agc_shift,
  input  logic               config_ready,
  input  logic               ephemeris_new,
  input  logic [5:0][23:0]   ephemeris,
  input  logic [1:0][23:0]   search,
  input  logic [13:0]        timing_samples,
  input  logic [23:0]        frequency_in_force,
  output logic               record_valid,
  output logic               record_update,
  output half_frame_record_t record
);

  localparam logic signed [25:0] DELAY_MODULUS = 26'(HALF_FRAME_SAMPLES * 1024);
  localparam logic signed [15:0] FRAME_SIGNED = 16'(HALF_FRAME_SAMPLES);
  localparam logic [INDEX_WIDTH-1:0] WINDOW_LEAD = INDEX_WIDTH'(WINDOW / 2);
  localparam logic [3:0] FORCE_WAIT = 4'd3;

  // ephemeris state, advanced by forward differences
  logic [23:0] delay;
  logic [23:0] delay_step;
  logic [23:0] doppler;
  logic [15:0] rate;
  logic signed [25:0] delay_sum;

  assign delay_sum = signed'({2'b0, delay}) + 26'(signed'(delay_step));

  // Unless a new group came, the shadow holds the one in use and the constant terms are read from it. No
  // reset, because a half-frame with the configuration complete has loaded a group since reset.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      if (ephemeris_new) begin
        delay <= ephemeris[0];
        delay_step <= ephemeris[1];
        doppler <= ephemeris[3];
        rate <= ephemeris[5][15:0];
      end else begin
        if (delay_sum < 0) begin
          delay <= 24'(delay_sum + DELAY_MODULUS);
        end else if (delay_sum >= DELAY_MODULUS) begin
          delay <= 24'(delay_sum - DELAY_MODULUS);
        end else begin
          delay <= 24'(delay_sum);
        end
        delay_step <= delay_step + ephemeris[2];
        doppler <= doppler + ephemeris[4];
      end
    end
  end

  // wait for the correction named by the mark to come into force
  logic [3:0] wait_count;
  logic waiting;
  logic predict;

  assign predict = waiting && wait_count == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= '0;
    end else if (frame_start) begin
      waiting <= 1'b1;
      wait_count <= FORCE_WAIT;
    end else if (waiting) begin
      wait_count <= wait_count - 4'd1;
      if (wait_count == 4'd0) begin
        waiting <= 1'b0;
      end
    end
  end

  // P = (delay / 2^10 - Ct / 64) mod 9600 in two steps, window start 256 samples earlier. The force wait is
  // one cycle shorter to pay for the extra step, so the record still completes seven cycles after frame_start.
  logic signed [15:0] start_difference;
  logic [INDEX_WIDTH-1:0] start_wrapped;
  logic [INDEX_WIDTH-1:0] pss_start;
  logic wrap;
  logic shape;

  assign start_wrapped = start_difference < 0 ? INDEX_WIDTH'(start_difference + FRAME_SIGNED)
                       : start_difference >= FRAME_SIGNED ? INDEX_WIDTH'(start_difference - FRAME_SIGNED)
                       : INDEX_WIDTH'(start_difference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap <= 1'b0;
      shape <= 1'b0;
      record_valid <= 1'b0;
      record_update <= 1'b0;
    end else begin
      wrap <= predict;
      shape <= wrap;
      record_update <= shape;
      if (frame_start) begin
        record_valid <= 1'b0;
      end else if (shape) begin
        record_valid <= 1'b1;
      end
    end
  end

  // No reset, because nothing reads the record before record_update, and every field is written by then.
  // The frequency in force is taken in one cycle and subtracted in the next, so the wire from the loop and
  // the adder do not share a cycle.
  logic [23:0] frequency_taken;

  always_ff @(posedge clk) begin
    if (predict) begin
      start_difference <= signed'({2'd0, delay[23:10]}) - 16'(signed'(timing_samples));
      frequency_taken <= frequency_in_force;
      record.predicted_rate <= rate;
      record.agc_shift <= agc_shift;
    end
    if (wrap) begin
      pss_start <= start_wrapped;
      record.predicted_doppler <= doppler - frequency_taken;
    end
    if (shape) begin
      record.window_start <= pss_start >= WINDOW_LEAD ? pss_start - WINDOW_LEAD
                             : pss_start + INDEX_WIDTH'(HALF_FRAME_SAMPLES) - WINDOW_LEAD;
    end
    if (frame_start) begin
      record.half_frame <= half_frame;
      record.config_ready <= config_ready;
      record.doppler_spacing <= search[0][11:0];
      record.doppler_span <= search[0][17:12];
      record.rate_span <= search[0][23:18];
      record.rate_spacing <= search[1][15:0];
    end
  end

endmodule
