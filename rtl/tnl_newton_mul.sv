// Newton unit multiplier, first stage: the two registered half products of a 28 x 32 multiply
// Each half of B arrives as nine radix-4 Booth digits, recoded in the issue
// stage, so this stage only selects and adds the partial products.
module tnl_newton_mul (
  input  logic               clk,
  input  logic               load,
  input  logic signed [27:0] a_high,
  input  logic signed [27:0] a_low,
  input  logic        [26:0] b_high,
  input  logic        [26:0] b_low,
  output logic signed [43:0] high,
  output logic signed [43:0] low
);

  function automatic logic signed [43:0] booth_product(logic signed [27:0] a, logic [26:0] digits);
    logic signed [43:0] sum;
    logic signed [28:0] part;
    logic               negative;
    logic               one;
    logic               two;
    sum = '0;
    for (int digit = 0; digit < 9; digit++) begin
      {negative, two, one} = digits[3 * digit +: 3];
      part = one ? 29'(a) : (two ? 29'(a) <<< 1 : 29'sd0);
      sum += 44'($signed(part ^ {29{negative}})) <<< (2 * digit);
      sum += 44'({43'd0, negative}) <<< (2 * digit);
    end
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    if (load) begin
      high <= booth_product(a_high, b_high);
      low <= booth_product(a_low, b_low);
    end
  end

endmodule
