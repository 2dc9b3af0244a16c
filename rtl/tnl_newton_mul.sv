// Newton unit multiplier, first stage: the two registered half products of a 28 x 32 multiply
module tnl_newton_mul (
  input  logic               clk,
  input  logic               load,
  input  logic signed [27:0] a_high,
  input  logic signed [27:0] a_low,
  input  logic        [15:0] b_high,
  input  logic        [15:0] b_low,
  output logic signed [43:0] high,
  output logic signed [43:0] low
);

  always_ff @(posedge clk) begin
    if (load) begin
      high <= a_high * signed'({1'b0, b_high});
      low <= a_low * signed'({1'b0, b_low});
    end
  end

endmodule
