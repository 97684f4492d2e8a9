module ingest_requant
  import sync_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sample_valid,
  input  logic [31:0]            sample_data,
  input  logic [INDEX_WIDTH-1:0] sample_index,
  input  logic                   sample_tail,
  output logic                   sample_ready,
  input  logic [2:0]             shift,
  input  logic [2:0]             previous_shift,
  output logic                   fill_valid,
  output logic [15:0]            fill_own,
  output logic [15:0]            fill_previous,
  output logic [INDEX_WIDTH-1:0] fill_index,
  output logic                   fill_tail,
  input  logic                   fill_ready
);

  function automatic logic [3:0] requantize(input logic [7:0] value, input logic [2:0] amount);
    logic signed [8:0] rounded;
    logic signed [8:0] scaled;
    rounded = signed'({value[7], value});
    if (amount != 3'd0) begin
      rounded = rounded + (9'sd1 <<< (amount - 3'd1));
    end
    scaled = rounded >>> amount;
    if (scaled > 9'sd7) begin
      requantize = 4'd7;
    end else if (scaled < -9'sd7) begin
      requantize = 4'b1001;
    end else begin
      requantize = scaled[3:0];
    end
  endfunction

  function automatic logic [15:0] requantize_word(input logic [31:0] word, input logic [2:0] amount);
    for (int part = 0; part < 4; part++) begin
      requantize_word[4 * part +: 4] = requantize(word[8 * part +: 8], amount);
    end
  endfunction

  logic take;

  assign sample_ready = !fill_valid || fill_ready;
  assign take = sample_valid && sample_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (sample_ready) begin
      fill_valid <= sample_valid;
    end
  end

  // the tail copy keeps the gain of the half-frame that it completes
  always_ff @(posedge clk) begin
    if (take) begin
      fill_own <= requantize_word(sample_data, shift);
      fill_previous <= requantize_word(sample_data, previous_shift);
      fill_index <= sample_index;
      fill_tail <= sample_tail;
    end
  end

endmodule
