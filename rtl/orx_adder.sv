// ----------------------------------------------------------------------
// orx_adder.sv  Kogge-Stone adder built from library cells
// ----------------------------------------------------------------------
// Synthesis keeps each instance as a block of its own (flow/adders.mk).
// The prefix tree is drawn in library cells because ABC remaps any adder
// that it is given: inside the flat core it relaxed every add to a ripple
// carry (run 32), and a kept block written as a + b came out as a 32-bit
// ripple too (run 35 at placement: the FFT's product sum, 3.1 ns of the
// -2.02 ns path).
module orx_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             half;
  logic                         both;
  logic [LEVELS:0][WIDTH-1:0]   gen;
  logic [LEVELS:0][WIDTH-1:0]   prop;

  // Bit generate and propagate, the carry in folded into bit 0
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_xor2_1 u_half (.A(a[i]), .B(b[i]), .X(half[i]));
    if (i == 0) begin : g_first
      sg13g2_and2_1 u_both (.A(a[0]), .B(b[0]), .X(both));
      sg13g2_a21o_1 u_gen (.A1(half[0]), .A2(carry_in), .B1(both), .X(gen[0][0]));
    end else begin : g_rest
      sg13g2_and2_1 u_gen (.A(a[i]), .B(b[i]), .X(gen[0][i]));
    end
    assign prop[0][i] = half[i];
  end

  // Prefix levels at distance 2^level. A group propagate is drawn only where
  // a later level reads it.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (i >= SPAN) begin : g_merge
        sg13g2_a21o_1 u_gen (.A1(prop[level][i]), .A2(gen[level][i-SPAN]), .B1(gen[level][i]),
                             .X(gen[level+1][i]));
        if (i >= 2 * SPAN && level + 1 < LEVELS) begin : g_prop
          sg13g2_and2_1 u_prop (.A(prop[level][i]), .B(prop[level][i-SPAN]), .X(prop[level+1][i]));
        end else begin : g_no_prop
          assign prop[level+1][i] = 1'b0;
        end
      end else begin : g_pass
        assign gen[level+1][i]  = gen[level][i];
        assign prop[level+1][i] = 1'b0;
      end
    end
  end

  // Sum bits
  sg13g2_xor2_1 u_sum0 (.A(half[0]), .B(carry_in), .X(sum[0]));
  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    sg13g2_xor2_1 u_sum (.A(half[i]), .B(gen[LEVELS][i-1]), .X(sum[i]));
  end

endmodule
