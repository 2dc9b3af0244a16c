// Newton unit multiplier, first stage: the two registered half products of a 28 x 32 multiply
module tnl_newton_mul (
  input  logic               clk,
  input  logic signed [27:0] a,
  input  logic signed [16:0] b_high,
  input  logic signed [16:0] b_low,
  output logic signed [44:0] high,
  output logic signed [44:0] low
);

  always_ff @(posedge clk) begin
    high <= a * b_high;
    low <= a * b_low;
  end

endmodule
