// W1 scaling of the accumulator by 2^-shift, rounded half up, saturated to 64 bits
module tnl_lane_shifter (
  input  logic [63:0]       value,
  input  logic signed [9:0] shift,
  output logic [63:0]       result,
  output logic [5:0]        length
);

  localparam logic [63:0] MAX64 = {1'b0, {63{1'b1}}};
  localparam logic [63:0] MIN64 = {1'b1, 63'd0};

  // significant bits, leading zeros searched in halves
  logic [62:0] magnitude;
  logic [5:0]  zeros;

  assign magnitude = value[62:0] ^ {63{value[63]}};

  // The low 1 stops the search, so a value of 0 or -1 gives a length of 0.
  always_comb begin
    logic [63:0] window;
    window = {magnitude, 1'b1};
    zeros = '0;
    for (int step = 5; step >= 0; step--) begin
      if ((window & ~({64{1'b1}} >> (1 << step))) == 64'd0) begin
        zeros[step] = 1'b1;
        window = window << (1 << step);
      end
    end
  end

  assign length = ~zeros;

  // right shift: floor(value / 2^(shift-1)), then add one and halve
  logic signed [64:0] halved;
  logic signed [64:0] rounded;

  assign halved  = $signed({value, 1'b0}) >>> shift[5:0];
  assign rounded = halved + 65'sd1;

  // left shift with saturation
  logic [7:0]  left;
  logic [8:0]  reach;
  logic        overflow;
  logic [63:0] widened;

  assign left     = 8'(-shift);
  assign reach    = {3'd0, length} + {1'b0, left};
  assign overflow = (value != 64'd0) & (reach > 9'd63);
  assign widened  = value << left[5:0];

  always_comb begin
    if (shift >= 10'sd63) begin
      result = 64'd0;
    end else if (shift >= 10'sd1) begin
      result = rounded[64:1];
    end else if (overflow) begin
      result = value[63] ? MIN64 : MAX64;
    end else begin
      result = widened;
    end
  end

endmodule
