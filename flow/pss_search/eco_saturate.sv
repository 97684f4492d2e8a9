// Saturation term of the late energy_comb change, patched into the routed partition by eco_patch.tcl. Its
// inputs are nets of the routed netlist that eco_taps.py found: the old sums of the three PSS, in the
// polarity that INVERTED marks, and the energy and first_k registers. The carry out of each sum is written as
// a parallel-prefix tree, because the old sums arrive late and the adder that synthesis infers ripples.
module energy_saturate #(
  parameter logic [53:0] INVERTED = '0
) (
  input  logic [53:0] old_tap,
  input  logic [50:0] energy,
  input  logic        first_k,
  output logic [2:0]  saturate
);

  localparam int WIDTH = 17;
  localparam int LEVELS = 5;

  logic [53:0] old_sum;

  assign old_sum = old_tap ^ INVERTED;

  for (genvar pss = 0; pss < 3; pss++) begin : gen_pss
    logic [LEVELS:0][WIDTH-1:0] generate_bits;
    logic [LEVELS:0][WIDTH-1:0] propagate_bits;

    // generate and propagate of the 17 low bits; the energy has no bit 17
    assign generate_bits[0] = old_sum[18*pss +: WIDTH] & energy[17*pss +: WIDTH];
    assign propagate_bits[0] = old_sum[18*pss +: WIDTH] | energy[17*pss +: WIDTH];

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
        if (bit_index >= (1 << level)) begin : gen_merge
          assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index]
              | (propagate_bits[level][bit_index] & generate_bits[level][bit_index - (1 << level)]);
          assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index]
              & propagate_bits[level][bit_index - (1 << level)];
        end else begin : gen_pass
          assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
          assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
        end
      end
    end

    // a carry into bit 17 while bit 17 is set carries out of the 18-bit sum
    assign saturate[pss] = ~first_k & old_sum[18*pss + WIDTH] & generate_bits[LEVELS][WIDTH-1];
  end

endmodule
