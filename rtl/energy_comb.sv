module energy_comb
  import sync_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_enable,
  input  logic                                        segment_valid,
  input  logic                                        segment_first,
  input  logic                                        segment_final,
  input  logic [LANE_WIDTH-1:0]                       segment_lane,
  input  logic [PSS_COUNT-1:0][ACCUMULATOR_WIDTH-1:0] segment_re,
  input  logic [PSS_COUNT-1:0][ACCUMULATOR_WIDTH-1:0] segment_im,
  output logic                                        sum_valid,
  output logic [LANE_WIDTH-1:0]                       sum_lane,
  output logic [PSS_COUNT-1:0][SUM_WIDTH-1:0]         sum_value
);

  localparam int MAGNITUDE_WIDTH = ACCUMULATOR_WIDTH - 1;

  // squares
  logic valid_j;
  logic first_j;
  logic final_j;
  logic [LANE_WIDTH-1:0] lane_j;
  logic [PSS_COUNT-1:0][SQUARE_WIDTH-1:0] square_re;
  logic [PSS_COUNT-1:0][SQUARE_WIDTH-1:0] square_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_j <= 1'b0;
    end else begin
      valid_j <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_j <= segment_first;
    final_j <= segment_final;
    lane_j <= segment_lane;
  end

  for (genvar pss = 0; pss < PSS_COUNT; pss++) begin : gen_square
    logic [ACCUMULATOR_WIDTH-1:0] re;
    logic [ACCUMULATOR_WIDTH-1:0] im;
    logic sign_re;
    logic sign_im;
    logic [MAGNITUDE_WIDTH-1:0] folded_re;
    logic [MAGNITUDE_WIDTH-1:0] folded_im;
    logic [SQUARE_WIDTH-1:0] product_re;
    logic [SQUARE_WIDTH-1:0] product_im;

    // |x| stays below 32 * 54, so y = x ^ sign fits 11 bits, and x * x is
    // y * y + sign * (2y + 1), which keeps the negation out of the squarer
    assign re = segment_re[pss];
    assign im = segment_im[pss];
    assign sign_re = re[ACCUMULATOR_WIDTH-1];
    assign sign_im = im[ACCUMULATOR_WIDTH-1];
    assign folded_re = MAGNITUDE_WIDTH'(re ^ {ACCUMULATOR_WIDTH{sign_re}});
    assign folded_im = MAGNITUDE_WIDTH'(im ^ {ACCUMULATOR_WIDTH{sign_im}});
    assign product_re = folded_re * folded_re + SQUARE_WIDTH'({folded_re & {MAGNITUDE_WIDTH{sign_re}}, sign_re});
    assign product_im = folded_im * folded_im + SQUARE_WIDTH'({folded_im & {MAGNITUDE_WIDTH{sign_im}}, sign_im});

    always_ff @(posedge clk) begin
      square_re[pss] <= product_re;
      square_im[pss] <= product_im;
    end
  end

  // energy
  logic valid_k;
  logic first_k;
  logic final_k;
  logic [LANE_WIDTH-1:0] lane_k;
  logic [PSS_COUNT-1:0][ENERGY_WIDTH-1:0] energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_k <= 1'b0;
    end else begin
      valid_k <= valid_j;
    end
  end

  always_ff @(posedge clk) begin
    first_k <= first_j;
    final_k <= final_j;
    lane_k <= lane_j;
  end

  for (genvar pss = 0; pss < PSS_COUNT; pss++) begin : gen_energy
    logic [SQUARE_WIDTH:0] magnitude;

    assign magnitude = {1'b0, square_re[pss]} + {1'b0, square_im[pss]};

    always_ff @(posedge clk) begin
      energy[pss] <= ENERGY_WIDTH'(magnitude >> 6);
    end
  end

  // non-coherent sum, wraps at SUM_WIDTH bits
  logic [PSS_COUNT-1:0][OFFSETS-1:0][SUM_WIDTH-1:0] sums;
  logic [PSS_COUNT-1:0][SUM_WIDTH-1:0] sum_next;
  logic [PSS_COUNT-1:0][SUM_WIDTH-1:0] update;

  for (genvar pss = 0; pss < PSS_COUNT; pss++) begin : gen_sum
    assign sum_next[pss] = sums[pss][lane_k] + SUM_WIDTH'(energy[pss]);

    assign update[pss] = first_k ? SUM_WIDTH'(energy[pss]) : sum_next[pss];
  end

  // sum file, one clock gate per lane
  for (genvar lane = 0; lane < OFFSETS; lane++) begin : gen_file
    logic write_clk;
    logic [PSS_COUNT-1:0][SUM_WIDTH-1:0] entry;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (valid_k && (lane_k == LANE_WIDTH'(lane))),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      entry <= update;
    end

    for (genvar pss = 0; pss < PSS_COUNT; pss++) begin : gen_entry
      assign sums[pss][lane] = entry[pss];
    end
  end

  // final sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_k && final_k;
    end
  end

  always_ff @(posedge clk) begin
    sum_lane <= lane_k;
    sum_value <= update;
  end

endmodule
