// Lane arithmetic and write-back rules in wide integers, for the unit bench
package lane_reference_pkg;

  typedef logic signed [127:0] wide_t;

  localparam longint MAX64 = 64'sh7fff_ffff_ffff_ffff;
  localparam longint MIN64 = 64'sh8000_0000_0000_0000;
  localparam int     MAX32 = 32'sh7fff_ffff;
  localparam int     MIN32 = 32'sh8000_0000;

  localparam int MODE_SAT     = 0;
  localparam int MODE_MAX0    = 1;
  localparam int MODE_CLAMP01 = 2;
  localparam int MODE_KEEP    = 3;
  localparam int MODE_NSCAN   = 4;
  localparam int MODE_NWRITE  = 5;
  localparam int MODE_MASKF   = 6;
  localparam int MODE_EXPW    = 7;

  localparam int DEST_REG    = 0;
  localparam int DEST_NEWTON = 1;
  localparam int DEST_FMT    = 2;
  localparam int DEST_FLAG   = 3;
  localparam int DEST_MTX    = 4;
  localparam int DEST_LGT    = 5;
  localparam int DEST_SCR    = 6;
  localparam int DEST_NONE   = 7;

  function automatic longint clamp64(wide_t value);
    if (value > wide_t'(MAX64)) begin
      return MAX64;
    end
    if (value < wide_t'(MIN64)) begin
      return MIN64;
    end
    return longint'(value);
  endfunction

  function automatic int sat32(longint value);
    if (value > longint'(MAX32)) begin
      return MAX32;
    end
    if (value < longint'(MIN32)) begin
      return MIN32;
    end
    return int'(value);
  endfunction

  function automatic int clamp8(int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  // one accumulator step, saturated to 64 bits
  function automatic longint accumulate(longint base, longint product, bit negate);
    wide_t term;
    term = negate ? -wide_t'(product) : wide_t'(product);
    return clamp64(wide_t'(base) + term);
  endfunction

  // r = acc * 2^-s, rounded half up, saturated to 64 bits
  function automatic longint scale(longint acc, int s);
    wide_t half;
    if (s >= 63) begin
      return 0;
    end
    if (s >= 1) begin
      half = wide_t'(1) <<< (s - 1);
      return longint'((wide_t'(acc) + half) >>> s);
    end
    if (acc == 0) begin
      return 0;
    end
    if (s <= -64) begin
      return (acc < 0) ? MIN64 : MAX64;
    end
    return clamp64(wide_t'(acc) <<< (-s));
  endfunction

  // bit length of acc, or of -acc - 1 when negative
  function automatic int nbits(longint acc);
    wide_t value;
    int    count;
    value = (acc < 0) ? -wide_t'(acc) - 1 : wide_t'(acc);
    count = 0;
    while (value != 0) begin
      value = value >>> 1;
      count++;
    end
    return count;
  endfunction

endpackage
