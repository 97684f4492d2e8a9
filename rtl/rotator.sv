module rotator
  import sync_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            in_valid,
  input  logic                            in_first,
  input  logic [2*SAMPLE_WIDTH-1:0]       in_data,
  input  logic                            round_start,
  input  logic                            seed_load,
  input  logic [DOPPLER_WIDTH-1:0]        seed_doppler,
  input  logic [RATE_WIDTH-1:0]           seed_rate,
  output logic                            out_valid,
  output logic                            out_first,
  output logic signed [ROTATED_WIDTH-1:0] out_i,
  output logic signed [ROTATED_WIDTH-1:0] out_q
);

  localparam int STEP_WIDTH = RATE_WIDTH + LANE_WIDTH;
  localparam int FRACTION_WIDTH = FREQUENCY_WIDTH - PHASE_WIDTH;

  function automatic logic [4:0] quarter_wave(input logic [4:0] index);
    case (index)
      5'd0:    quarter_wave = 5'd31;
      5'd1:    quarter_wave = 5'd31;
      5'd2:    quarter_wave = 5'd30;
      5'd3:    quarter_wave = 5'd30;
      5'd4:    quarter_wave = 5'd29;
      5'd5:    quarter_wave = 5'd27;
      5'd6:    quarter_wave = 5'd26;
      5'd7:    quarter_wave = 5'd24;
      5'd8:    quarter_wave = 5'd22;
      5'd9:    quarter_wave = 5'd20;
      5'd10:   quarter_wave = 5'd17;
      5'd11:   quarter_wave = 5'd15;
      5'd12:   quarter_wave = 5'd12;
      5'd13:   quarter_wave = 5'd9;
      5'd14:   quarter_wave = 5'd6;
      5'd15:   quarter_wave = 5'd3;
      default: quarter_wave = 5'd0;
    endcase
  endfunction

  // round(31 cos(2 pi angle / 64)) from the first quadrant
  function automatic logic signed [TRIG_WIDTH-1:0] cosine(input logic [ANGLE_WIDTH-1:0] angle);
    logic [4:0] index;
    logic signed [TRIG_WIDTH-1:0] magnitude;
    index = angle[4] ? 5'(5'd16 - {1'b0, angle[3:0]}) : {1'b0, angle[3:0]};
    magnitude = signed'({1'b0, quarter_wave(index)});
    cosine = (angle[5] ^ angle[4]) ? -magnitude : magnitude;
  endfunction

  // active seed
  logic [DOPPLER_WIDTH-1:0] doppler;
  logic signed [RATE_WIDTH-1:0] rate;
  logic signed [STEP_WIDTH-1:0] rate_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler <= '0;
      rate <= '0;
      rate_step <= '0;
    end else if (seed_load) begin
      doppler <= seed_doppler;
      rate <= signed'(seed_rate);
      rate_step <= STEP_WIDTH'(signed'(seed_rate)) * STEP_WIDTH'(OFFSETS);
    end
  end

  // pass start frequency
  logic [DOPPLER_WIDTH-1:0] start_doppler;
  logic [FREQUENCY_WIDTH-1:0] pass_frequency;

  assign start_doppler = seed_load ? seed_doppler : doppler;

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      if (round_start) begin
        pass_frequency <= {start_doppler, {(FREQUENCY_WIDTH - DOPPLER_WIDTH){1'b0}}};
      end else begin
        pass_frequency <= pass_frequency + FREQUENCY_WIDTH'(rate_step);
      end
    end
  end

  // phase loop
  logic valid_b;
  logic first_b;
  logic [2*SAMPLE_WIDTH-1:0] data_b;
  logic [PHASE_WIDTH-1:0] phase;
  logic [FREQUENCY_WIDTH-1:0] frequency;
  logic [PHASE_WIDTH-1:0] phase_now;
  logic [FREQUENCY_WIDTH-1:0] frequency_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      first_b <= 1'b0;
    end else begin
      valid_b <= in_valid;
      first_b <= in_valid && in_first;
    end
  end

  always_ff @(posedge clk) begin
    data_b <= in_data;
  end

  assign phase_now = first_b ? '0 : phase;
  assign frequency_now = first_b ? pass_frequency : frequency;

  always_ff @(posedge clk) begin
    if (valid_b) begin
      phase <= phase_now + frequency_now[FREQUENCY_WIDTH-1:FRACTION_WIDTH];
      frequency <= frequency_now + FREQUENCY_WIDTH'(rate);
    end
  end

  // angle
  logic valid_c;
  logic first_c;
  logic [2*SAMPLE_WIDTH-1:0] data_c;
  logic [ANGLE_WIDTH-1:0] angle_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      first_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
      first_c <= first_b;
    end
  end

  always_ff @(posedge clk) begin
    data_c <= data_b;
    angle_c <= phase_now[PHASE_WIDTH-1 -: ANGLE_WIDTH];
  end

  // cosine and sine lookup
  logic valid_d;
  logic first_d;
  logic [2*SAMPLE_WIDTH-1:0] data_d;
  logic signed [TRIG_WIDTH-1:0] cosine_d;
  logic signed [TRIG_WIDTH-1:0] sine_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= 1'b0;
      first_d <= 1'b0;
    end else begin
      valid_d <= valid_c;
      first_d <= first_c;
    end
  end

  always_ff @(posedge clk) begin
    data_d <= data_c;
    cosine_d <= cosine(angle_c);
    sine_d <= cosine(angle_c - ANGLE_WIDTH'(16));
  end

  // products
  logic signed [SAMPLE_WIDTH-1:0] sample_i;
  logic signed [SAMPLE_WIDTH-1:0] sample_q;
  logic valid_e;
  logic first_e;
  logic signed [PRODUCT_WIDTH-1:0] product_ic;
  logic signed [PRODUCT_WIDTH-1:0] product_qs;
  logic signed [PRODUCT_WIDTH-1:0] product_qc;
  logic signed [PRODUCT_WIDTH-1:0] product_is;

  assign sample_i = signed'(data_d[SAMPLE_WIDTH-1:0]);
  assign sample_q = signed'(data_d[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e <= 1'b0;
      first_e <= 1'b0;
    end else begin
      valid_e <= valid_d;
      first_e <= first_d;
    end
  end

  always_ff @(posedge clk) begin
    product_ic <= PRODUCT_WIDTH'(sample_i) * PRODUCT_WIDTH'(cosine_d);
    product_qs <= PRODUCT_WIDTH'(sample_q) * PRODUCT_WIDTH'(sine_d);
    product_qc <= PRODUCT_WIDTH'(sample_q) * PRODUCT_WIDTH'(cosine_d);
    product_is <= PRODUCT_WIDTH'(sample_i) * PRODUCT_WIDTH'(sine_d);
  end

  // sum and round
  logic signed [PRODUCT_WIDTH-1:0] rotated_i;
  logic signed [PRODUCT_WIDTH-1:0] rotated_q;

  assign rotated_i = product_ic + product_qs + PRODUCT_WIDTH'(8);
  assign rotated_q = product_qc - product_is + PRODUCT_WIDTH'(8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= valid_e;
      out_first <= first_e;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= ROTATED_WIDTH'(rotated_i >>> 4);
    out_q <= ROTATED_WIDTH'(rotated_q >>> 4);
  end

endmodule
