// Packet FIFO from fabric_clk to core_clk. Words from the west port pass an input
// register and are written into eight flop entries, which the core side reads through
// a mux, and the gray pointers cross through two-flop synchronizers. A reset on either
// side takes both sides through STOP, CLEAR and WAIT so that the pointers are cleared
// together, and a packet tracker drops the rest of a packet cut by a core reset.
module tnl_fifo (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // west port
  input  logic [63:0] pkt_data,
  input  logic        pkt_valid,
  output logic        pkt_ready,

  // core read side
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_take,
  output logic        rd_flush
);

  localparam logic [1:0] RUN = 2'b00;

  logic [1:0]  fabric_state;
  logic [1:0]  fabric_state_next;
  logic [1:0]  core_seen;
  logic        fabric_clear;
  logic [1:0]  core_state;
  logic        core_clear;

  logic        in_valid;
  logic [63:0] in_data;
  logic        fabric_running;
  logic        room;
  logic        take;
  logic        write;
  logic        held_next;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_seen;
  logic [3:0]  rd_seen_bin;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [7:0]  remaining;
  logic [7:0]  remaining_next;
  logic        dropping;
  logic [63:0] entry [8];

  logic        core_running;
  logic        pop;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_seen;
  logic [7:0]  rd_select [4];

  // reset handshake
  tnl_fifo_handshake u_fabric_handshake (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .other_rst_n (core_rst_n),
    .other_state (core_state),
    .state       (fabric_state),
    .state_next  (fabric_state_next),
    .other_view  (core_seen),
    .clear       (fabric_clear)
  );

  tnl_fifo_handshake u_core_handshake (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .other_rst_n (fabric_rst_n),
    .other_state (fabric_state),
    .state       (core_state),
    .state_next  (),
    .other_view  (),
    .clear       (core_clear)
  );

  // read pointer on the fabric side
  tnl_sync #(
    .WIDTH (4)
  ) u_rd_ptr_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign rd_seen_bin[3] = rd_gray_seen[3];
  assign rd_seen_bin[2] = rd_seen_bin[3] ^ rd_gray_seen[2];
  assign rd_seen_bin[1] = rd_seen_bin[2] ^ rd_gray_seen[1];
  assign rd_seen_bin[0] = rd_seen_bin[1] ^ rd_gray_seen[0];

  // input register and entry write
  assign fabric_running = fabric_state == RUN;
  assign count          = wr_bin - rd_seen_bin;
  assign room           = ~count[3];
  assign take           = in_valid & (~fabric_running | dropping | room);
  assign write          = in_valid & fabric_running & ~dropping & room;
  assign wr_bin_next    = wr_bin + 4'd1;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= (pkt_valid & pkt_ready) | (in_valid & ~take);
    end
  end

  // loads whenever pkt_ready is high, when the register is empty or emptied
  always_ff @(posedge fabric_clk) begin
    if (pkt_ready) begin
      in_data <= pkt_data;
    end
  end

  // The word in flight at this edge is unknown (pkt_valid is not decoded before the
  // input register), so pkt_ready assumes one arrives whenever pkt_ready is high.
  assign held_next  = (in_valid & ~take) | pkt_ready;
  assign count_next = wr_bin + {3'd0, write} - rd_seen_bin;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      pkt_ready <= 1'b0;
    end else begin
      pkt_ready <= (fabric_state_next == RUN) & (core_seen == RUN) & (~held_next | ~count_next[3]);
    end
  end

  // One gate per entry, because synthesis infers none on the fabric side,
  // where every clear passes the reset bypass behind test_mode.
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write & (wr_bin[2:0] == index);

    tnl_clock_gate u_entry_gate (
      .clk     (fabric_clk),
      .en      (entry_write),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    // A register of its own in each block: an array written under eight
    // clocks reads as a memory, which the netlist comparison cannot model.
    logic [63:0] word;

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign entry[index] = word;
  end

  // write pointer, cleared only in CLEAR
  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[3:1]};
    end
  end

  // packet tracker
  always_comb begin
    remaining_next = remaining;
    if (take) begin
      if (remaining == 8'd0) begin
        remaining_next = in_data[55:48];
      end else begin
        remaining_next = remaining - 8'd1;
      end
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      remaining <= 8'd0;
      dropping  <= 1'b0;
    end else begin
      remaining <= remaining_next;
      if (fabric_clear) begin
        dropping <= remaining_next != 8'd0;
      end else if (remaining_next == 8'd0) begin
        dropping <= 1'b0;
      end
    end
  end

  // write pointer on the core side
  tnl_sync #(
    .WIDTH (4)
  ) u_wr_ptr_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  // core read
  assign core_running = core_state == RUN;
  assign rd_valid     = core_running & (rd_gray != wr_gray_seen);

  // The head word is selected by a one-hot copy of the read pointer, one copy
  // for each 16 bits, so that the select reaches its mux in one gate.
  always_comb begin
    rd_data = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 8; index++) begin
        rd_data[16 * slice +: 16] |= entry[index][16 * slice +: 16] & {16{rd_select[slice][index]}};
      end
    end
  end

  assign rd_flush     = ~core_running;
  assign pop          = rd_take & rd_valid;
  assign rd_bin_next  = rd_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      rd_bin    <= 4'd0;
      rd_gray   <= 4'd0;
      rd_select <= '{default: 8'd1};
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[3:1]};
      for (int slice = 0; slice < 4; slice++) begin
        rd_select[slice] <= {rd_select[slice][6:0], rd_select[slice][7]};
      end
    end
  end

endmodule
