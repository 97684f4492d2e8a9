module trk_sss
  import sync_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sss_valid,
  input  logic         sss_first,
  input  logic [7:0]   sss_data,
  input  logic [23:0]  seed_doppler,
  input  logic [15:0]  seed_rate,
  input  logic [255:0] sss_reference,
  input  logic [17:0]  sss_threshold,
  output logic         sss_done,
  output logic         sss_confirmed,
  output logic [17:0]  sss_sum
);

  localparam int TERM_WIDTH = ROTATED_WIDTH + 1;

  // derotation, the confirmation pass is pass 0 of its own round
  logic rotated_valid;
  logic rotated_first;
  logic signed [ROTATED_WIDTH-1:0] rotated_i;
  logic signed [ROTATED_WIDTH-1:0] rotated_q;

  rotator u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (sss_valid),
    .in_first     (sss_first),
    .in_data      (sss_data),
    .round_start  (1'b1),
    .seed_load    (sss_valid && sss_first),
    .seed_doppler (seed_doppler),
    .seed_rate    (seed_rate),
    .out_valid    (rotated_valid),
    .out_first    (rotated_first),
    .out_i        (rotated_i),
    .out_q        (rotated_q)
  );

  // chip count and reference signs
  logic [6:0] chip_count;
  logic [6:0] chip;

  assign chip = rotated_first ? 7'd0 : chip_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
    end else if (rotated_valid) begin
      chip_count <= chip + 7'd1;
    end
  end

  logic valid_a;
  logic [6:0] chip_a;
  logic sign_i_a;
  logic sign_q_a;
  logic signed [ROTATED_WIDTH-1:0] sample_i_a;
  logic signed [ROTATED_WIDTH-1:0] sample_q_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= rotated_valid;
    end
  end

  always_ff @(posedge clk) begin
    chip_a <= chip;
    sign_i_a <= sss_reference[{1'b0, chip}];
    sign_q_a <= sss_reference[{1'b1, chip}];
    sample_i_a <= rotated_i;
    sample_q_a <= rotated_q;
  end

  // correlation over segments of 32 chips
  logic signed [TERM_WIDTH-1:0] term_re;
  logic signed [TERM_WIDTH-1:0] term_im;
  logic signed [TERM_WIDTH-1:0] part_i;
  logic signed [TERM_WIDTH-1:0] part_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] base_re;
  logic signed [ACCUMULATOR_WIDTH-1:0] base_im;
  logic signed [ACCUMULATOR_WIDTH-1:0] segment_re;
  logic signed [ACCUMULATOR_WIDTH-1:0] segment_im;

  assign part_i = TERM_WIDTH'(sample_i_a);
  assign part_q = TERM_WIDTH'(sample_q_a);
  assign term_re = (sign_i_a ? -part_i : part_i) + (sign_q_a ? -part_q : part_q);
  assign term_im = (sign_i_a ? -part_q : part_q) - (sign_q_a ? -part_i : part_i);
  assign base_re = chip_a[4:0] == 5'd0 ? '0 : segment_re;
  assign base_im = chip_a[4:0] == 5'd0 ? '0 : segment_im;

  always_ff @(posedge clk) begin
    if (valid_a) begin
      segment_re <= base_re + ACCUMULATOR_WIDTH'(term_re);
      segment_im <= base_im + ACCUMULATOR_WIDTH'(term_im);
    end
  end

  logic end_b;
  logic first_b;
  logic last_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_b <= 1'b0;
      first_b <= 1'b0;
      last_b <= 1'b0;
    end else begin
      end_b <= valid_a && chip_a[4:0] == 5'd31;
      first_b <= chip_a[6:5] == 2'd0;
      last_b <= chip_a[6:5] == 2'd3;
    end
  end

  // segment energy
  logic end_c;
  logic first_c;
  logic last_c;
  logic [ACCUMULATOR_WIDTH-2:0] magnitude_re;
  logic [ACCUMULATOR_WIDTH-2:0] magnitude_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_c <= 1'b0;
      first_c <= 1'b0;
      last_c <= 1'b0;
    end else begin
      end_c <= end_b;
      first_c <= first_b;
      last_c <= last_b;
    end
  end

  // a segment sum stays within +-1216, so its magnitude fits one bit less
  always_ff @(posedge clk) begin
    if (end_b) begin
      magnitude_re <= (ACCUMULATOR_WIDTH-1)'(segment_re < 0 ? -segment_re : segment_re);
      magnitude_im <= (ACCUMULATOR_WIDTH-1)'(segment_im < 0 ? -segment_im : segment_im);
    end
  end

  logic end_d;
  logic first_d;
  logic last_d;
  logic [SQUARE_WIDTH-1:0] square_re;
  logic [SQUARE_WIDTH-1:0] square_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_d <= 1'b0;
      first_d <= 1'b0;
      last_d <= 1'b0;
    end else begin
      end_d <= end_c;
      first_d <= first_c;
      last_d <= last_c;
    end
  end

  always_ff @(posedge clk) begin
    if (end_c) begin
      square_re <= magnitude_re * magnitude_re;
      square_im <= magnitude_im * magnitude_im;
    end
  end

  logic end_e;
  logic first_e;
  logic last_e;
  logic [SQUARE_WIDTH:0] power;
  logic [ENERGY_WIDTH-1:0] energy;

  assign power = {1'b0, square_re} + {1'b0, square_im};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_e <= 1'b0;
      first_e <= 1'b0;
      last_e <= 1'b0;
    end else begin
      end_e <= end_d;
      first_e <= first_d;
      last_e <= last_d;
    end
  end

  always_ff @(posedge clk) begin
    if (end_d) begin
      energy <= ENERGY_WIDTH'(power >> 6);
    end
  end

  // non-coherent sum and decision
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH-1:0] sum_next;

  assign sum_next = (first_e ? '0 : sum) + SUM_WIDTH'(energy);

  always_ff @(posedge clk) begin
    if (end_e) begin
      sum <= sum_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_done <= 1'b0;
      sss_confirmed <= 1'b0;
      sss_sum <= '0;
    end else begin
      sss_done <= end_e && last_e;
      if (end_e && last_e) begin
        sss_confirmed <= sum_next >= sss_threshold;
        sss_sum <= sum_next;
      end
    end
  end

endmodule
