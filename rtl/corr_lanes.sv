module corr_lanes
  import sync_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                test_enable,
  input  logic                                                sample_valid,
  input  logic signed [ROTATED_WIDTH-1:0]                     sample_i,
  input  logic signed [ROTATED_WIDTH-1:0]                     sample_q,
  input  logic [OFFSETS-1:0]                                  lane_start,
  input  logic [OFFSETS-1:0]                                  lane_end,
  input  logic [OFFSETS-1:0]                                  lane_end_first,
  input  logic [OFFSETS-1:0]                                  lane_end_final,
  input  logic [OFFSETS-1:0][PSS_COUNT-1:0]                   lane_ref_i,
  input  logic [OFFSETS-1:0][PSS_COUNT-1:0]                   lane_ref_q,
  output logic                                                segment_valid,
  output logic                                                segment_first,
  output logic                                                segment_final,
  output logic [LANE_WIDTH-1:0]                               segment_lane,
  output logic [PSS_COUNT-1:0][ACCUMULATOR_WIDTH-1:0]         segment_re,
  output logic [PSS_COUNT-1:0][ACCUMULATOR_WIDTH-1:0]         segment_im
);

  localparam int TERM_WIDTH = ROTATED_WIDTH + 1;

  // sums and differences shared by all lanes
  logic valid_g;
  logic signed [TERM_WIDTH-1:0] sum_iq;
  logic signed [TERM_WIDTH-1:0] difference_iq;
  logic signed [TERM_WIDTH-1:0] sum_iq_negated;
  logic signed [TERM_WIDTH-1:0] difference_iq_negated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_g <= 1'b0;
    end else begin
      valid_g <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_iq <= TERM_WIDTH'(sample_i) + TERM_WIDTH'(sample_q);
    difference_iq <= TERM_WIDTH'(sample_i) - TERM_WIDTH'(sample_q);
    sum_iq_negated <= -(TERM_WIDTH'(sample_i) + TERM_WIDTH'(sample_q));
    difference_iq_negated <= TERM_WIDTH'(sample_q) - TERM_WIDTH'(sample_i);
  end

  // accumulators, y * conj(ref) with ref = (+-1) + j(+-1)
  logic [PSS_COUNT-1:0][OFFSETS-1:0][ACCUMULATOR_WIDTH-1:0] accumulator_re;
  logic [PSS_COUNT-1:0][OFFSETS-1:0][ACCUMULATOR_WIDTH-1:0] accumulator_im;

  for (genvar pss = 0; pss < PSS_COUNT; pss++) begin : gen_pss
    logic lanes_clk;

    clock_gate u_lanes_gate (
      .clk         (clk),
      .enable      (valid_g),
      .test_enable (test_enable),
      .gated_clk   (lanes_clk)
    );

    for (genvar lane = 0; lane < OFFSETS; lane++) begin : gen_lane
      logic signed [TERM_WIDTH-1:0] term_re;
      logic signed [TERM_WIDTH-1:0] term_im;
      logic [ACCUMULATOR_WIDTH-1:0] base_re;
      logic [ACCUMULATOR_WIDTH-1:0] base_im;
      logic [ACCUMULATOR_WIDTH-1:0] value_re;
      logic [ACCUMULATOR_WIDTH-1:0] value_im;

      always_comb begin
        case ({lane_ref_i[lane][pss], lane_ref_q[lane][pss]})
          2'b00: begin
            term_re = sum_iq;
            term_im = difference_iq_negated;
          end
          2'b01: begin
            term_re = difference_iq;
            term_im = sum_iq;
          end
          2'b10: begin
            term_re = difference_iq_negated;
            term_im = sum_iq_negated;
          end
          default: begin
            term_re = sum_iq_negated;
            term_im = difference_iq;
          end
        endcase
      end

      assign base_re = lane_start[lane] ? '0 : value_re;
      assign base_im = lane_start[lane] ? '0 : value_im;

      always_ff @(posedge lanes_clk) begin
        value_re <= base_re + ACCUMULATOR_WIDTH'(term_re);
        value_im <= base_im + ACCUMULATOR_WIDTH'(term_im);
      end

      assign accumulator_re[pss][lane] = value_re;
      assign accumulator_im[pss][lane] = value_im;
    end
  end

  // segment ends, at most one lane per cycle
  logic [OFFSETS-1:0] ended;
  logic ended_first;
  logic ended_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= '0;
      ended_first <= 1'b0;
      ended_final <= 1'b0;
    end else begin
      ended <= valid_g ? lane_end : '0;
      ended_first <= valid_g && |(lane_end & lane_end_first);
      ended_final <= valid_g && |(lane_end & lane_end_final);
    end
  end

  // segment value of the lane that ended
  logic [LANE_WIDTH-1:0] ended_lane;
  logic [PSS_COUNT-1:0][ACCUMULATOR_WIDTH-1:0] ended_re;
  logic [PSS_COUNT-1:0][ACCUMULATOR_WIDTH-1:0] ended_im;

  always_comb begin
    ended_lane = '0;
    ended_re = '0;
    ended_im = '0;
    for (int lane = 0; lane < OFFSETS; lane++) begin
      ended_lane |= ended[lane] ? LANE_WIDTH'(lane) : '0;
      for (int pss = 0; pss < PSS_COUNT; pss++) begin
        ended_re[pss] |= ended[lane] ? accumulator_re[pss][lane] : '0;
        ended_im[pss] |= ended[lane] ? accumulator_im[pss][lane] : '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_first <= 1'b0;
      segment_final <= 1'b0;
    end else begin
      segment_valid <= |ended;
      segment_first <= ended_first;
      segment_final <= ended_final;
    end
  end

  always_ff @(posedge clk) begin
    segment_lane <= ended_lane;
    segment_re <= ended_re;
    segment_im <= ended_im;
  end

endmodule
