module ingest_agc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_take,
  input  logic [31:0] sample_data,
  input  logic        frame_start,
  input  logic        frame_restart,
  input  logic [23:0] agc_target,
  output logic [2:0]  shift,
  output logic [2:0]  previous_shift,
  output logic        shift_update
);

  localparam int ENERGY_WIDTH = 29;

  // the square of a magnitude needs each cross product once, about half a multiplier
  function automatic logic [13:0] square(input logic [7:0] value);
    logic [6:0] magnitude;
    magnitude = value[7] ? 7'(-value) : value[6:0];
    square = '0;
    for (int bit_a = 0; bit_a < 7; bit_a++) begin
      square = square + (14'(magnitude[bit_a]) << (2 * bit_a));
      for (int bit_b = bit_a + 1; bit_b < 7; bit_b++) begin
        square = square + (14'(magnitude[bit_a] & magnitude[bit_b]) << (bit_a + bit_b + 1));
      end
    end
  endfunction

  // squares of the four parts of a word, then I^2 + Q^2 of each sample
  logic squares_valid;
  logic [3:0][13:0] squares;
  logic powers_valid;
  logic [1:0][14:0] powers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squares_valid <= 1'b0;
      powers_valid <= 1'b0;
    end else begin
      squares_valid <= sample_take;
      powers_valid <= squares_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_take) begin
      for (int part = 0; part < 4; part++) begin
        squares[part] <= square(sample_data[8 * part +: 8]);
      end
    end
    if (squares_valid) begin
      powers[0] <= 15'(squares[0]) + 15'(squares[1]);
      powers[1] <= 15'(squares[2]) + 15'(squares[3]);
    end
  end

  // half-frame energy, the shift is chosen one cycle after the working set copy
  logic [ENERGY_WIDTH-1:0] energy;
  logic start_pending;
  logic restart_pending;
  logic measured;
  logic [2:0] chosen;

  always_comb begin
    chosen = 3'd5;
    for (int candidate = 4; candidate >= 0; candidate--) begin
      if ({3'd0, energy} <= ({8'd0, agc_target} << (2 * candidate))) begin
        chosen = 3'(candidate);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
      start_pending <= 1'b0;
      restart_pending <= 1'b0;
      measured <= 1'b0;
      shift <= 3'd2;
      previous_shift <= 3'd2;
      shift_update <= 1'b0;
    end else begin
      start_pending <= frame_start;
      restart_pending <= frame_restart;
      shift_update <= start_pending;
      if (start_pending) begin
        measured <= 1'b1;
        previous_shift <= shift;
        if (measured) begin
          shift <= chosen;
        end
      end
      if (start_pending || restart_pending) begin
        energy <= '0;
      end else if (powers_valid) begin
        energy <= energy + ENERGY_WIDTH'(powers[0]) + ENERGY_WIDTH'(powers[1]);
      end
    end
  end

endmodule
