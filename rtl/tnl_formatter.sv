// Output formatter. The lanes fill per-lane staging registers, and an emit from the
// sequencer hands over one or two vertices, which are packed into two or three
// 128-bit beats each and written in order into the 256-beat output buffer. The east
// port reads the buffer whenever no beat is being written, through a small skid
// buffer, so beats leave in the order they were packed.
module tnl_formatter #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_en,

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

  // output buffer, both halves on one address
  output logic             obuf_en,
  output logic             obuf_we,
  output logic [7:0]       obuf_addr,
  output logic [127:0]     obuf_wdata,
  input  logic [127:0]     obuf_rdata,

  // east port
  output logic [127:0]     vtx_data,
  output logic             vtx_valid,
  input  logic             vtx_ready
);

  localparam logic [3:0] SLOT_XC = 4'd0;
  localparam logic [3:0] SLOT_YC = 4'd1;
  localparam logic [3:0] SLOT_ZC = 4'd2;
  localparam logic [3:0] SLOT_WC = 4'd3;
  localparam logic [3:0] SLOT_XW = 4'd4;
  localparam logic [3:0] SLOT_YW = 4'd5;
  localparam logic [3:0] SLOT_ZW = 4'd6;
  localparam logic [3:0] SLOT_FRONT = 4'd8;
  localparam logic [3:0] SLOT_BACK  = 4'd12;

  logic [31:0]  staging [LANES][16];
  logic [5:0]   clip_now [LANES];
  logic [5:0]   clip_code [LANES];
  logic         staged;
  logic         accept;
  logic         lane;
  logic         last_lane;
  logic [1:0]   beat;
  logic         two_sided;
  logic         last_beat;
  logic [127:0] beat_data;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         full;
  logic         write;
  logic         read_ok;
  logic         read_issue;
  logic         port_pending;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    // staging registers, slot 7 is never read and left out
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (slot != 7 && stg_we[index] && stg_slot[index] == 4'(slot)) begin
          staging[index][slot] <= stg_data[index];
        end
      end
    end

    // clip code from signed 33-bit compares, so that -w of 0x80000000 is exact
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

    assign x = {staging[index][SLOT_XC][31], staging[index][SLOT_XC]};
    assign y = {staging[index][SLOT_YC][31], staging[index][SLOT_YC]};
    assign z = {staging[index][SLOT_ZC][31], staging[index][SLOT_ZC]};
    assign w = {staging[index][SLOT_WC][31], staging[index][SLOT_WC]};

    assign x_low  = x + w;
    assign x_high = w - x;
    assign y_low  = y + w;
    assign y_high = w - y;
    assign z_low  = z + w;
    assign z_high = w - z;

    assign clip_now[index] = {z_high[32], z_low[32], y_high[32], y_low[32], x_high[32], x_low[32]};

    always_ff @(posedge clk) begin
      if (accept) begin
        clip_code[index] <= clip_now[index];
      end
    end
  end

  // emit handshake
  assign emit_ready = ~busy & clk_en;
  assign accept     = emit_valid & emit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (accept) begin
      staged <= 1'b0;
    end else if (stg_we != 2'b00) begin
      staged <= 1'b1;
    end
  end

  // packing, one beat per cycle while the buffer has room
  assign last_beat = two_sided ? beat == 2'd2 : beat == 2'd1;
  assign full      = (write_pointer[8] != read_pointer[8]) && (write_pointer[7:0] == read_pointer[7:0]);
  assign write     = busy & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      lane      <= 1'b0;
      last_lane <= 1'b0;
      beat      <= 2'd0;
      two_sided <= 1'b0;
    end else if (accept) begin
      busy      <= emit_count != 2'd0;
      lane      <= 1'b0;
      last_lane <= LANES > 1 && emit_count == 2'd2;
      beat      <= 2'd0;
      two_sided <= emit_two_sided;
    end else if (write) begin
      if (!last_beat) begin
        beat <= beat + 2'd1;
      end else if (lane != last_lane) begin
        lane <= 1'b1;
        beat <= 2'd0;
      end else begin
        busy <= 1'b0;
      end
    end
  end

  always_comb begin
    logic [31:0] slots [16];
    logic [5:0]  clip;

    slots = staging[0];
    clip  = clip_code[0];
    if (LANES > 1 && lane) begin
      slots = staging[LANES - 1];
      clip  = clip_code[LANES - 1];
    end

    case (beat)
      2'd0: beat_data = {1'b1, two_sided, clip, 24'd0, slots[SLOT_XW], slots[SLOT_YW], slots[SLOT_ZW]};
      2'd1: beat_data = {slots[SLOT_FRONT], slots[SLOT_FRONT + 4'd1], slots[SLOT_FRONT + 4'd2], slots[SLOT_FRONT + 4'd3]};
      default: beat_data = {slots[SLOT_BACK], slots[SLOT_BACK + 4'd1], slots[SLOT_BACK + 4'd2], slots[SLOT_BACK + 4'd3]};
    endcase
  end

  // output buffer pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // single port, write before read
  assign read_ok = ~write & (write_pointer != read_pointer);

  assign obuf_en    = write | read_issue;
  assign obuf_we    = write;
  assign obuf_addr  = write ? write_pointer[7:0] : read_pointer[7:0];
  assign obuf_wdata = beat_data;

  tnl_formatter_port u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_ok    (read_ok),
    .read_issue (read_issue),
    .read_data  (obuf_rdata),
    .pending    (port_pending),
    .vtx_data   (vtx_data),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready)
  );

  assign active = staged | busy | (write_pointer != read_pointer) | port_pending;

endmodule
