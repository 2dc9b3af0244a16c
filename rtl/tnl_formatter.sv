// Output formatter. The lanes' staging writes go straight into the output buffer,
// at the entries reserved for the current vertex pair, and only the clip
// coordinates are kept in registers. At the hand-over from the sequencer the beat
// headers are written and the pair becomes visible to the east port. Lane 1 stores
// its beats with the halves swapped, so that both lanes can write the same slot
// into the two single-port macros in one cycle, and the read side swaps them back.
module tnl_formatter #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_en,

  // configuration, stable while a pair is staged
  input  logic             lighting_en,
  input  logic             two_sided,

  // staging writes from the lanes at W2
  input  logic [1:0]       stg_we,
  input  logic [1:0][3:0]  stg_slot,
  input  logic [1:0][31:0] stg_data,

  // emit handshake with the sequencer
  input  logic             emit_valid,
  input  logic [1:0]       emit_count,
  input  logic             emit_two_sided,
  output logic             emit_ready,
  output logic             busy,
  output logic             active,

  // output buffer, index 0 for bits 63:0 and 1 for bits 127:64
  output logic [1:0]       obuf_en,
  output logic [1:0]       obuf_we,
  output logic [1:0][7:0]  obuf_addr,
  output logic [127:0]     obuf_wdata,
  output logic [3:0]       obuf_wmask,
  input  logic [127:0]     obuf_rdata,

  // east port
  output logic [127:0]     vtx_data,
  output logic             vtx_valid,
  input  logic             vtx_ready
);

  logic [31:0]  clip [LANES][4];
  logic [5:0]   clip_now [2];
  logic         back;
  logic [1:0]   entries;
  logic [1:0]   pair_entries;
  logic [8:0]   used;
  logic         staged;
  logic         accept;
  logic         first;
  logic         second;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [7:0]   lane_base [2];
  logic [7:0]   header_base;
  logic [1:0]   slot_write [2];
  logic         upper;
  logic [7:0]   slot_addr [2];
  logic [1:0]   header_write;
  logic [31:0]  header [2];
  logic [1:0]   w_flag;
  logic [1:0]   header_flag;
  logic         write;
  logic         read_ok;
  logic         read_issue;
  logic         port_pending;
  logic [1:0]   remaining;
  logic         swapped;
  logic         follow;
  logic         swap_now;
  logic [127:0] view;
  logic [127:0] beat;
  logic         taken;

  // The hand-over takes the sequencer's copy of two-sided, so that the headers and
  // the pointer always agree even if the configuration were changed too early.
  assign back         = lighting_en & two_sided;
  assign entries      = back ? 2'd3 : 2'd2;
  assign pair_entries = emit_two_sided ? 2'd3 : 2'd2;

  // clip coordinates and clip code
  for (genvar index = 0; index < 2; index++) begin : g_clip
    if (index < LANES) begin : g_lane
      always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (stg_we[index] && stg_slot[index] == 4'(slot)) begin
            clip[index][slot] <= stg_data[index];
          end
        end
      end

      // signed 33-bit compares, so that -w of 0x80000000 is exact
      logic signed [32:0] x;
      logic signed [32:0] y;
      logic signed [32:0] z;
      logic signed [32:0] w;
      logic signed [32:0] x_low;
      logic signed [32:0] x_high;
      logic signed [32:0] y_low;
      logic signed [32:0] y_high;
      logic signed [32:0] z_low;
      logic signed [32:0] z_high;

      assign x = {clip[index][0][31], clip[index][0]};
      assign y = {clip[index][1][31], clip[index][1]};
      assign z = {clip[index][2][31], clip[index][2]};
      assign w = {clip[index][3][31], clip[index][3]};

      assign x_low  = x + w;
      assign x_high = w - x;
      assign y_low  = y + w;
      assign y_high = w - y;
      assign z_low  = z + w;
      assign z_high = w - z;

      assign clip_now[index] = {z_high[32], z_low[32], y_high[32], y_low[32], x_high[32], x_low[32]};

      // clip-space w is zero or negative
      assign w_flag[index] = clip[index][3][31] | (clip[index][3][30:0] == 31'd0);
    end else begin : g_none
      assign clip_now[index] = 6'd0;
      assign w_flag[index]   = 1'b0;
    end
  end

  // Hand-over. busy is registered and looks at the pointers one cycle late, which
  // only overstates the fill, except after a hand-over, so it is forced high then.
  assign used       = write_pointer - read_pointer;
  assign emit_ready = ~busy & clk_en;
  assign accept     = emit_valid & emit_ready;
  assign first      = accept & emit_count != 2'd0;
  assign second     = accept & LANES > 1 & emit_count == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= first | ({1'b0, used} + (LANES > 1 ? {7'd0, entries, 1'b0} : {8'd0, entries}) > 10'd256);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (accept) begin
      staged <= 1'b0;
    end else if (stg_we != 2'b00) begin
      staged <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else if (first) begin
      write_pointer <= write_pointer + (second ? {6'd0, pair_entries, 1'b0} : {7'd0, pair_entries});
    end
  end

  assign header[0] = {1'b1, emit_two_sided, clip_now[0], second, 23'd0};
  assign header[1] = {1'b1, emit_two_sided, clip_now[1], 1'b0, 23'd0};

  // Lane 0's header goes to the upper macro and lane 1's, being swapped, to the
  // lower one, so each macro takes at most one header in the hand-over cycle.
  assign header_write = {first, second};

  // Bit 118 of beat 0, the w flag, is bit 22 of the header word, whose bits
  // 22:0 are otherwise zero. It is ORed into the upper word's write data of
  // the macro that takes the header, in the cycle that writes it, after the
  // data mux below. A header never meets a staging write to the same macro,
  // so no staged word takes the flag.
  assign header_flag = {header_write[1] & w_flag[0], header_write[0] & w_flag[1]};

  assign header_base = write_pointer[7:0] + {6'd0, pair_entries};

  // Slot positions. Slots 4, 8, 9, 12 and 13 lie in bits 127:64 of their beat,
  // which is the upper macro for lane 0 and the lower one for lane 1.
  assign lane_base[0] = write_pointer[7:0];
  assign lane_base[1] = write_pointer[7:0] + {6'd0, entries};

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic       valid;
    logic       high;
    logic [1:0] beat_index;

    always_comb begin
      valid      = 1'b1;
      beat_index = 2'd0;
      high       = stg_slot[index][1:0] == 2'd0;
      if (stg_slot[index][3]) begin
        beat_index = stg_slot[index][2] ? 2'd2 : 2'd1;
        high       = ~stg_slot[index][1];
        valid      = ~stg_slot[index][2] | back;
      end else if (!stg_slot[index][2] || stg_slot[index][1:0] == 2'd3) begin
        valid = 1'b0;
      end
    end

    assign slot_write[index] = (index < LANES && stg_we[index] && valid) ?
                               2'b01 << (high ^ 1'(index)) : 2'b00;
    assign slot_addr[index]  = lane_base[index] + {6'd0, beat_index};
  end

  // The mask of each write drives 32 macro pins, so it is kept shallow. Lanes that
  // write together write the same slot, and a header (upper half) never meets a
  // staging write, so one mask serves both macros.
  always_comb begin
    upper = 1'b1;
    if (stg_we[0]) begin
      upper = stg_slot[0][3] ^ stg_slot[0][0];
    end else if (stg_we[1]) begin
      upper = stg_slot[1][3] ^ stg_slot[1][0];
    end
  end

  // one writer per macro: lane 0, else lane 1, else a header
  for (genvar side = 0; side < 2; side++) begin : g_macro
    logic [31:0] data;

    always_comb begin
      obuf_addr[side] = read_pointer[7:0];
      data            = side ? header[0] : header[1];
      if (slot_write[0][side]) begin
        obuf_addr[side] = slot_addr[0];
        data            = stg_data[0];
      end else if (slot_write[1][side]) begin
        obuf_addr[side] = slot_addr[1];
        data            = stg_data[1];
      end else if (header_write[side]) begin
        obuf_addr[side] = side ? write_pointer[7:0] : header_base;
      end
    end

    assign obuf_we[side]               = header_write[side] | slot_write[0][side] | slot_write[1][side];
    assign obuf_en[side]               = obuf_we[side] | read_issue;
    assign obuf_wdata[64 * side +: 64] = {data | {9'd0, header_flag[side], 22'd0}, data};
    assign obuf_wmask[2 * side +: 2]   = {upper, ~upper};
  end

  assign write = obuf_we != 2'b00;

  // read pointer, reads yield to writes on either macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  assign read_ok = ~write & (write_pointer != read_pointer);

  // vertex tracking on the read data, to undo lane 1's swap and clear follow
  assign swap_now = remaining == 2'd0 ? follow : swapped;
  assign view     = swap_now ? {obuf_rdata[63:0], obuf_rdata[127:64]} : obuf_rdata;

  always_comb begin
    beat = view;
    if (remaining == 2'd0) begin
      beat[119] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 2'd0;
      swapped   <= 1'b0;
      follow    <= 1'b0;
    end else if (taken) begin
      if (remaining == 2'd0) begin
        remaining <= view[126] ? 2'd2 : 2'd1;
        swapped   <= follow;
        follow    <= view[119];
      end else begin
        remaining <= remaining - 2'd1;
      end
    end
  end

  tnl_formatter_port u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_ok    (read_ok),
    .read_issue (read_issue),
    .read_data  (beat),
    .read_taken (taken),
    .pending    (port_pending),
    .vtx_data   (vtx_data),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready)
  );

  assign active = staged | busy | (write_pointer != read_pointer) | port_pending;

endmodule
