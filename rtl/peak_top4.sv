module peak_top4
  import sync_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                sum_valid,
  input  logic [LANE_WIDTH-1:0]               sum_lane,
  input  logic [PSS_COUNT-1:0][SUM_WIDTH-1:0] sum_value,
  input  logic                                pass_last,
  input  logic                                pass_tag,
  input  logic                                port_busy,
  output logic                                report_valid,
  output logic [PEAK_RANKS-1:0][PEAK_WIDTH-1:0] report_words,
  input  logic                                report_done
);

  // offset of the incoming sums, stops at WINDOW
  logic [OFFSET_WIDTH:0] offset;
  logic in_window;
  logic round_end;

  assign in_window = !offset[OFFSET_WIDTH];
  assign round_end = sum_valid && pass_last && (sum_lane == LANE_WIDTH'(OFFSETS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (sum_valid) begin
      if (round_end) begin
        offset <= '0;
      end else if (in_window) begin
        offset <= offset + 1'b1;
      end
    end
  end

  // local maxima, decided when the right neighbour arrives
  logic previous_valid;
  logic [OFFSET_WIDTH-1:0] previous_offset;
  logic [PSS_COUNT-1:0] candidate_valid;
  logic [PSS_COUNT-1:0][SUM_WIDTH-1:0] candidate_sum;
  logic [PSS_COUNT-1:0][OFFSET_WIDTH-1:0] candidate_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_offset <= '0;
    end else if (sum_valid) begin
      previous_valid <= in_window && !round_end;
      previous_offset <= offset[OFFSET_WIDTH-1:0];
    end
  end

  for (genvar pss = 0; pss < PSS_COUNT; pss++) begin : gen_detect
    logic [SUM_WIDTH-1:0] value;
    logic [SUM_WIDTH-1:0] previous_sum;
    logic previous_left;
    logic right_ok;
    logic emit_previous;
    logic current_left;
    logic emit_current;
    logic found;
    logic [SUM_WIDTH-1:0] found_sum;
    logic [OFFSET_WIDTH-1:0] found_offset;

    assign value = sum_value[pss];
    assign right_ok = !in_window || (previous_sum >= value);
    assign emit_previous = previous_valid && previous_left && right_ok;
    assign current_left = (value != '0) && (!previous_valid || (value > previous_sum));
    assign emit_current = round_end && in_window && current_left;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_sum <= '0;
        previous_left <= 1'b0;
        found <= 1'b0;
      end else begin
        found <= sum_valid && (emit_previous || emit_current);
        if (sum_valid) begin
          previous_sum <= value;
          previous_left <= current_left;
        end
      end
    end

    always_ff @(posedge clk) begin
      found_sum <= emit_previous ? previous_sum : value;
      found_offset <= emit_previous ? previous_offset : offset[OFFSET_WIDTH-1:0];
    end

    assign candidate_valid[pss] = found;
    assign candidate_sum[pss] = found_sum;
    assign candidate_offset[pss] = found_offset;
  end

  // round end and tag
  logic round_end_n;
  logic ended_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_end_n <= 1'b0;
      ended_tag <= 1'b0;
    end else begin
      round_end_n <= round_end;
      if (round_end) begin
        ended_tag <= pass_tag;
      end
    end
  end

  // merge sequencer, starts once the last candidate is in its list
  logic merging;
  logic merge_keep;
  logic [3:0] merge_step;
  logic [PSS_WIDTH-1:0] merge_pss;
  logic merge_done;

  assign merge_pss = merge_step[3:2];
  assign merge_done = (merge_step == 4'(PSS_COUNT * PEAK_RANKS - 1));

  // the lists are always emptied, but a round that ends while any word of the
  // previous report is unsent never reaches the best list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merging <= 1'b0;
      merge_keep <= 1'b0;
      merge_step <= '0;
    end else if (round_end_n) begin
      merging <= 1'b1;
      merge_keep <= !report_valid && !port_busy;
      merge_step <= '0;
    end else if (merging) begin
      merging <= !merge_done;
      merge_step <= merge_step + 1'b1;
    end
  end

  // per PSS top four by sum, earlier offset first on a tie
  logic [PSS_COUNT-1:0][PEAK_RANKS-1:0][SUM_WIDTH-1:0] list_sum;
  logic [PSS_COUNT-1:0][PEAK_RANKS-1:0][OFFSET_WIDTH-1:0] list_offset;

  for (genvar pss = 0; pss < PSS_COUNT; pss++) begin : gen_list
    logic [PEAK_RANKS-1:0] beats;
    logic shift_out;

    assign shift_out = merging && (merge_pss == PSS_WIDTH'(pss));

    for (genvar rank = 0; rank < PEAK_RANKS; rank++) begin : gen_rank
      logic [SUM_WIDTH-1:0] entry_sum;
      logic [OFFSET_WIDTH-1:0] entry_offset;
      logic [SUM_WIDTH-1:0] below_sum;
      logic [OFFSET_WIDTH-1:0] below_offset;
      logic [SUM_WIDTH-1:0] insert_sum;
      logic [OFFSET_WIDTH-1:0] insert_offset;

      assign beats[rank] = candidate_sum[pss] > entry_sum;

      if (rank == 0) begin : gen_head
        assign insert_sum = candidate_sum[pss];
        assign insert_offset = candidate_offset[pss];
      end else begin : gen_body
        assign insert_sum = beats[rank - 1] ? list_sum[pss][rank - 1] : candidate_sum[pss];
        assign insert_offset = beats[rank - 1] ? list_offset[pss][rank - 1] : candidate_offset[pss];
      end

      if (rank == PEAK_RANKS - 1) begin : gen_tail
        assign below_sum = '0;
        assign below_offset = '0;
      end else begin : gen_inner
        assign below_sum = list_sum[pss][rank + 1];
        assign below_offset = list_offset[pss][rank + 1];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_sum <= '0;
          entry_offset <= '0;
        end else if (shift_out) begin
          entry_sum <= below_sum;
          entry_offset <= below_offset;
        end else if (candidate_valid[pss] && beats[rank]) begin
          entry_sum <= insert_sum;
          entry_offset <= insert_offset;
        end
      end

      assign list_sum[pss][rank] = entry_sum;
      assign list_offset[pss][rank] = entry_offset;
    end
  end

  // list heads in turn
  logic merge_valid;
  logic merge_last;
  logic [SUM_WIDTH-1:0] merge_sum;
  logic [OFFSET_WIDTH-1:0] merge_offset;
  logic [PSS_WIDTH-1:0] merge_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_last <= 1'b0;
    end else begin
      merge_valid <= merging && merge_keep && (list_sum[merge_pss][0] != '0);
      merge_last <= merging && merge_keep && merge_done;
    end
  end

  always_ff @(posedge clk) begin
    merge_sum <= list_sum[merge_pss][0];
    merge_offset <= list_offset[merge_pss][0];
    merge_source <= merge_pss;
  end

  // round top four by sum, then offset, then PSS
  localparam int KEY_WIDTH = SUM_WIDTH + OFFSET_WIDTH + PSS_WIDTH;

  logic [PEAK_RANKS-1:0][SUM_WIDTH-1:0] best_sum;
  logic [PEAK_RANKS-1:0][OFFSET_WIDTH-1:0] best_offset;
  logic [PEAK_RANKS-1:0][PSS_WIDTH-1:0] best_pss;
  logic [KEY_WIDTH-1:0] merge_key;
  logic [PEAK_RANKS-1:0] merge_beats;

  assign merge_key = {merge_sum, ~merge_offset, ~merge_source};

  for (genvar rank = 0; rank < PEAK_RANKS; rank++) begin : gen_best
    logic [SUM_WIDTH-1:0] entry_sum;
    logic [OFFSET_WIDTH-1:0] entry_offset;
    logic [PSS_WIDTH-1:0] entry_pss;
    logic [SUM_WIDTH-1:0] insert_sum;
    logic [OFFSET_WIDTH-1:0] insert_offset;
    logic [PSS_WIDTH-1:0] insert_pss;

    assign merge_beats[rank] = merge_key > {entry_sum, ~entry_offset, ~entry_pss};

    if (rank == 0) begin : gen_head
      assign insert_sum = merge_sum;
      assign insert_offset = merge_offset;
      assign insert_pss = merge_source;
    end else begin : gen_body
      assign insert_sum = merge_beats[rank - 1] ? best_sum[rank - 1] : merge_sum;
      assign insert_offset = merge_beats[rank - 1] ? best_offset[rank - 1] : merge_offset;
      assign insert_pss = merge_beats[rank - 1] ? best_pss[rank - 1] : merge_source;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_sum <= '0;
        entry_offset <= '0;
        entry_pss <= '0;
      end else if (report_done) begin
        entry_sum <= '0;
        entry_offset <= '0;
        entry_pss <= '0;
      end else if (merge_valid && merge_beats[rank]) begin
        entry_sum <= insert_sum;
        entry_offset <= insert_offset;
        entry_pss <= insert_pss;
      end
    end

    assign best_sum[rank] = entry_sum;
    assign best_offset[rank] = entry_offset;
    assign best_pss[rank] = entry_pss;

    assign report_words[rank] = (best_sum[rank] == '0) ? '0 : {report_tag, 2'(rank), best_pss[rank], best_offset[rank], best_sum[rank]};
  end

  // report held until the port has taken its last word
  logic report_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_tag <= 1'b0;
    end else if (report_done) begin
      report_valid <= 1'b0;
    end else if (merge_last) begin
      report_valid <= 1'b1;
      report_tag <= ended_tag;
    end
  end

endmodule
