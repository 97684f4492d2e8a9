module peak_port
  import sync_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  report_valid,
  input  logic [PEAK_RANKS-1:0][PEAK_WIDTH-1:0] report_words,
  output logic                                  report_done,
  output logic                                  peak_valid,
  output logic [PEAK_WIDTH-1:0]                 peak_data,
  input  logic                                  peak_ready
);

  // the output register carries the rank it shows, so the next word follows
  // from flops alone and peak_ready reaches nothing but the load enable
  logic [1:0] shown_rank;
  logic last_shown;
  logic advance;
  logic next_valid;
  logic [1:0] next_rank;

  assign last_shown = peak_valid && (shown_rank == 2'(PEAK_RANKS - 1));
  assign report_done = report_valid && last_shown;
  assign next_valid = report_valid && !last_shown;
  assign next_rank = peak_valid ? shown_rank + 1'b1 : '0;
  assign advance = peak_ready || !peak_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_data <= '0;
      shown_rank <= '0;
    end else if (advance) begin
      peak_valid <= next_valid;
      if (next_valid) begin
        peak_data <= report_words[next_rank];
        shown_rank <= next_rank;
      end
    end
  end

endmodule
