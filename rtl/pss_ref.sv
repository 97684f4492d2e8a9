module pss_ref
  import sync_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic                              sample_valid,
  input  logic                              sample_first,
  output logic [OFFSETS-1:0]                lane_start,
  output logic [OFFSETS-1:0]                lane_end,
  output logic [OFFSETS-1:0]                lane_end_first,
  output logic [OFFSETS-1:0]                lane_end_final,
  output logic [OFFSETS-1:0][PSS_COUNT-1:0] lane_ref_i,
  output logic [OFFSETS-1:0][PSS_COUNT-1:0] lane_ref_q
);

  // chip counter, parked at CHIPS between passes
  logic [7:0] chip_count;
  logic [7:0] chip;
  logic chip_valid;

  assign chip = sample_first ? '0 : chip_count;
  assign chip_valid = (chip < 8'(CHIPS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= 8'(CHIPS);
    end else if (sample_valid && chip_valid) begin
      chip_count <= chip + 8'd1;
    end
  end

  // table
  logic [PSS_COUNT-1:0] chip_ref_i;
  logic [PSS_COUNT-1:0] chip_ref_q;

  pss_ref_table u_table (
    .chip  (chip[6:0]),
    .ref_i (chip_ref_i),
    .ref_q (chip_ref_q)
  );

  // lane k holds chip c - k
  logic shift_clk;

  // the gate is open in reset, so that the lane flags also clear when rst_n is low from power-up and never falls
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (sample_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= '0;
      lane_end <= '0;
      lane_end_first <= '0;
      lane_end_final <= '0;
    end else begin
      lane_start <= {lane_start[OFFSETS-2:0], chip_valid && (chip[4:0] == 5'd0)};
      lane_end <= {lane_end[OFFSETS-2:0], chip_valid && (chip[4:0] == 5'(SEGMENT - 1))};
      lane_end_first <= {lane_end_first[OFFSETS-2:0], chip == 8'(SEGMENT - 1)};
      lane_end_final <= {lane_end_final[OFFSETS-2:0], chip == 8'(CHIPS - 1)};
    end
  end

  always_ff @(posedge shift_clk) begin
    lane_ref_i <= {lane_ref_i[OFFSETS-2:0], chip_ref_i};
    lane_ref_q <= {lane_ref_q[OFFSETS-2:0], chip_ref_q};
  end

endmodule
