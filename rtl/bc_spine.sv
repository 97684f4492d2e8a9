module bc_spine
  import sync_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      replay_valid,
  input  logic                      replay_first,
  input  logic                      replay_last,
  input  logic                      replay_sss,
  input  logic [2*SAMPLE_WIDTH-1:0] replay_data,
  input  logic [3:0]                seed_valid,
  input  logic [SEED_WIDTH-1:0]     seed_data,
  output logic                      west_bc_valid,
  output logic                      west_bc_first,
  output logic                      west_bc_last,
  output logic [2*SAMPLE_WIDTH-1:0] west_bc_data,
  output logic [1:0]                west_seed_valid,
  output logic [SEED_WIDTH-1:0]     west_seed_data,
  output logic                      east_bc_valid,
  output logic                      east_bc_first,
  output logic                      east_bc_last,
  output logic [2*SAMPLE_WIDTH-1:0] east_bc_data,
  output logic [1:0]                east_seed_valid,
  output logic [SEED_WIDTH-1:0]     east_seed_data,
  output logic                      track_sss_valid,
  output logic                      track_sss_first,
  output logic [2*SAMPLE_WIDTH-1:0] track_sss_data
);

  logic search_valid;
  logic confirm_valid;

  assign search_valid = replay_valid && !replay_sss;
  assign confirm_valid = replay_valid && replay_sss;

  // west copy for partitions 0 and 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_bc_valid <= 1'b0;
      west_bc_first <= 1'b0;
      west_bc_last <= 1'b0;
      west_seed_valid <= '0;
    end else begin
      west_bc_valid <= search_valid;
      west_bc_first <= search_valid && replay_first;
      west_bc_last <= search_valid && replay_last;
      west_seed_valid <= seed_valid[1:0];
    end
  end

  always_ff @(posedge clk) begin
    west_bc_data <= replay_data;
    west_seed_data <= seed_data;
  end

  // east copy for partitions 2 and 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_bc_valid <= 1'b0;
      east_bc_first <= 1'b0;
      east_bc_last <= 1'b0;
      east_seed_valid <= '0;
    end else begin
      east_bc_valid <= search_valid;
      east_bc_first <= search_valid && replay_first;
      east_bc_last <= search_valid && replay_last;
      east_seed_valid <= seed_valid[3:2];
    end
  end

  always_ff @(posedge clk) begin
    east_bc_data <= replay_data;
    east_seed_data <= seed_data;
  end

  // confirmation samples toward the SSS correlator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_sss_valid <= 1'b0;
      track_sss_first <= 1'b0;
    end else begin
      track_sss_valid <= confirm_valid;
      track_sss_first <= confirm_valid && replay_first;
    end
  end

  always_ff @(posedge clk) begin
    track_sss_data <= replay_data;
  end

  // replay latency
  // The macros and their capture lie outside this module, so these checks reach them by upward names. A search
  // read at one edge must leave both repeaters after the third edge, which each partition takes into its input
  // register at the fourth, and the two copies must match in every cycle. The check never looks back across a
  // reset, which clears the repeaters and which, with test_mode high, no edge need sample, so a flag history
  // with the repeaters' reset stands beside it. Nothing else reads the history, so synthesis removes it.
  logic [3:0] reset_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_history <= '0;
    end else begin
      reset_history <= {reset_history[2:0], 1'b1};
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_latency
    assert property (@(posedge clk) disable iff (!rst_n)
      !(&reset_history)
      || !$past(u_hfb_ctrl.sram_read[bank] && !u_hfb_ctrl.slot_sss, 4)
      || west_bc_valid && west_bc_first == $past(u_hfb_ctrl.slot_first, 4)
         && west_bc_data
            == (2 * SAMPLE_WIDTH)'($past(u_hfb_ctrl.sram_read_data[bank], 3) >> (8 * $past(u_hfb_ctrl.access_byte, 3))));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    {east_bc_valid, east_bc_first, east_bc_last} == {west_bc_valid, west_bc_first, west_bc_last}
    && (!west_bc_valid || east_bc_data == west_bc_data));

endmodule
