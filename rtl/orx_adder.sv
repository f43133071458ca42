// ----------------------------------------------------------------------
// orx_adder.sv  Carry-propagate adder kept as its own block
// ----------------------------------------------------------------------
// Synthesis keeps each instance as a block of its own (flow/config.mk), so
// that the mapper sizes it for its own carry path. Inside the flat core the
// mapper relaxed every add to a ripple carry, since the core's longest path
// set its target (run 32 after the tree: the lane accumulators and the MRC's
// sums, -0.355 to -0.444 ns).
module orx_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + b + WIDTH'(carry_in);

endmodule
