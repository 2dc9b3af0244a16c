// Newton unit multiplier, first stage: the two registered half products of a 28 x 32 multiply
module tnl_newton_mul (
  input  logic               clk,
  input  logic signed [27:0] a,
  input  logic [31:0]        b,
  input  logic               split,
  output logic signed [44:0] high,
  output logic signed [44:0] low
);

  // the halves of b are unsigned in a full product and signed in a split one
  logic signed [16:0] b_high;
  logic signed [16:0] b_low;

  assign b_high = signed'({split & b[31], b[31:16]});
  assign b_low = signed'({split & b[15], b[15:0]});

  always_ff @(posedge clk) begin
    high <= a * b_high;
    low <= a * b_low;
  end

endmodule
