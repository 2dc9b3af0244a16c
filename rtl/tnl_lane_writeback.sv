// W2 saturation, write-back mode and register accumulate
module tnl_lane_writeback (
  input  logic [63:0] value,
  input  logic [2:0]  mode,
  input  logic        flag,
  input  logic        accumulate,
  input  logic [31:0] old_mantissa,
  output logic [31:0] shaped,
  output logic [31:0] mantissa,
  output logic        condition
);

  localparam logic [2:0] MODE_SAT     = 3'd0;
  localparam logic [2:0] MODE_MAX0    = 3'd1;
  localparam logic [2:0] MODE_CLAMP01 = 3'd2;
  localparam logic [2:0] MODE_MASKF   = 3'd6;

  localparam logic [31:0] MAX32 = 32'h7fff_ffff;
  localparam logic [31:0] MIN32 = 32'h8000_0000;
  localparam logic [31:0] ONE   = 32'h0001_0000;

  // sat32
  logic        fits;
  logic [31:0] saturated;

  assign fits      = (value[63:31] == {33{value[31]}});
  assign saturated = fits ? value[31:0] : (value[63] ? MIN32 : MAX32);

  // mode
  always_comb begin
    case (mode)
      MODE_MAX0: begin
        shaped = saturated[31] ? 32'd0 : saturated;
      end
      MODE_CLAMP01: begin
        if (saturated[31]) begin
          shaped = 32'd0;
        end else if (saturated > ONE) begin
          shaped = ONE;
        end else begin
          shaped = saturated;
        end
      end
      MODE_MASKF: begin
        shaped = flag ? saturated : 32'd0;
      end
      default: begin
        shaped = saturated;
      end
    endcase
  end

  // accumulate into the old register value, SAT family only
  logic        add_enable;
  logic [32:0] sum;

  assign add_enable = accumulate & ((mode == MODE_SAT) | (mode == MODE_MAX0) |
                                    (mode == MODE_CLAMP01) | (mode == MODE_MASKF));
  assign sum        = {old_mantissa[31], old_mantissa} + {shaped[31], shaped};

  always_comb begin
    if (!add_enable) begin
      mantissa = shaped;
    end else if (sum[32] != sum[31]) begin
      mantissa = sum[32] ? MIN32 : MAX32;
    end else begin
      mantissa = sum[31:0];
    end
  end

  // flag condition: MAX0 tests m >= 0, every other mode m > 0
  assign condition = ~saturated[31] & ((mode == MODE_MAX0) | (saturated != 32'd0));

endmodule
