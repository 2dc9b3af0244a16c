// Decoder and FIFO state at the fabric resets of the lost-packet events of test=reset_fabric

package reset_fabric_probe_pkg;

  // decoder view, kept by the probe in the decoder
  logic [3:0]  decoder_state;
  logic [3:0]  decoder_packet;
  logic [7:0]  decoder_words_left;
  logic        decoder_cfg_own;
  logic [63:0] last_header = '0;
  int          pops_after_header = 0;

  int events_seen = 0;
  int events_failed = 0;

endpackage

module reset_fabric_decoder_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        rd_valid,
  input logic        rd_take,
  input logic [63:0] rd_data,
  input logic [3:0]  state,
  input logic [3:0]  packet_type,
  input logic [7:0]  words_left,
  input logic        cfg_own
);

  import reset_fabric_probe_pkg::*;

  localparam logic [3:0] S_HEADER = 4'd0;

  // The list is given because an always_comb that writes package variables
  // was not rerun in Verilator 5.046.
  always @(state or packet_type or words_left or cfg_own) begin
    decoder_state      = state;
    decoder_packet     = packet_type;
    decoder_words_left = words_left;
    decoder_cfg_own    = cfg_own;
  end

  // every word the decoder pops, headers apart
  always @(posedge clk) begin
    if (rst_n && rd_take && rd_valid) begin
      if (state == S_HEADER) begin
        last_header = rd_data;
        pops_after_header = 0;
      end else begin
        pops_after_header++;
      end
    end
  end

endmodule

module reset_fabric_fifo_probe (
  input logic         fabric_rst_n,
  input logic         in_valid,
  input logic [63:0]  in_data,
  input logic [3:0]   wr_bin,
  input logic [3:0]   rd_bin,
  input logic [511:0] entries
);

  import reset_fabric_probe_pkg::*;

  localparam logic [3:0] S_JOB       = 4'd1;
  localparam logic [3:0] S_WAIT_IDLE = 4'd3;
  localparam logic [7:0] ENABLE      = 8'h07;

  // The reset clears in_valid in the same time step as it falls, so the
  // value from before the fall is kept here.
  logic in_valid_before;

  always_latch begin
    if (fabric_rst_n) begin
      in_valid_before = in_valid;
    end
  end

  int expected_events = 0;

  initial begin
    if (!$value$plusargs("probe_events=%d", expected_events)) begin
      expected_events = 0;
    end
  end

  function automatic string state_name(logic [3:0] code);
    case (code)
      4'd0: return "S_HEADER";
      4'd1: return "S_JOB";
      4'd2: return "S_JOB_WAIT";
      4'd3: return "S_WAIT_IDLE";
      4'd4: return "S_PAYLOAD";
      4'd5: return "S_POST";
      4'd6: return "S_SELECT";
      4'd7: return "S_COPY";
      4'd8: return "S_RELEASE";
      default: return $sformatf("state %0d", code);
    endcase
  endfunction

  task automatic probe_fail(int number, string reason);
    $display("PROBE FAIL reset_fabric event %0d: %s", number, reason);
    events_failed++;
    $error("reset_fabric probe failed");
  endtask

  task automatic check_event();
    logic [63:0] header;
    logic [63:0] words [9];
    logic [3:0]  count;
    logic [2:0]  slot;
    int          number;
    int          stored;
    int          enable_at;
    string       place;

    number = $root.tnl_tb.held_number;
    header = $root.tnl_tb.held_header;
    events_seen++;

    // the decoder holds the packet, header taken and no payload word read
    if (last_header != header || decoder_packet != header[59:56]) begin
      probe_fail(number, $sformatf("last header popped %016x (type %0d), the held packet is %016x",
                                   last_header, decoder_packet, header));
      return;
    end
    if (decoder_cfg_own || (decoder_state != S_JOB && decoder_state != S_WAIT_IDLE) ||
        pops_after_header != 0 || decoder_words_left != header[55:48]) begin
      probe_fail(number, $sformatf("decoder in %s with cfg_own %0d, %0d words popped after the held header, %0d of %0d payload words left",
                                   state_name(decoder_state), decoder_cfg_own, pops_after_header,
                                   decoder_words_left, header[55:48]));
      return;
    end

    // unread words in order, the FIFO entries first and then the input register
    count = wr_bin - rd_bin;
    stored = int'(count);
    for (int i = 0; i < stored; i++) begin
      slot = rd_bin[2:0] + 3'(i);
      words[i] = entries[64 * int'(slot) +: 64];
    end
    if (in_valid_before) begin
      words[stored] = in_data;
    end

    // the ENABLE header comes right after the held payload
    enable_at = int'(header[55:48]);
    if (enable_at >= stored + int'(in_valid_before)) begin
      probe_fail(number, $sformatf("%0d words in the FIFO and %0d in the input register, no ENABLE header after %0d payload words",
                                   stored, in_valid_before, enable_at));
      return;
    end
    if (words[enable_at][63:56] != ENABLE) begin
      probe_fail(number, $sformatf("word %016x after the held payload, not an ENABLE header", words[enable_at]));
      return;
    end
    slot = rd_bin[2:0] + 3'(enable_at);
    place = enable_at < stored ? $sformatf("FIFO entry %0d", slot) : "the input register";

    $display("reset_fabric probe: event %0d at core cycle %0d, decoder in %s holding %016x, %0d payload words unread, ENABLE %016x in %s",
             number, $root.tnl_tb.core_cycle, state_name(decoder_state), header, decoder_words_left, words[enable_at], place);
  endtask

  always @(negedge fabric_rst_n) begin
    if ($root.tnl_tb.held_open) begin
      check_event();
    end
  end

  final begin
    if (events_failed != 0) begin
      $display("PROBE FAIL reset_fabric: %0d of %0d events failed", events_failed, events_seen);
    end else if (events_seen == 0 || events_seen != $root.tnl_tb.held_number ||
                 (expected_events != 0 && events_seen != expected_events)) begin
      $display("PROBE FAIL reset_fabric: %0d events probed, %0d marked in the stimulus, %0d expected",
               events_seen, $root.tnl_tb.held_number, expected_events);
    end else begin
      $display("PROBE PASS reset_fabric: %0d events, each with the packet held and the ENABLE unread", events_seen);
    end
  end

endmodule

bind tnl_decoder reset_fabric_decoder_probe u_reset_fabric_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .rd_valid    (rd_valid),
  .rd_take     (rd_take),
  .rd_data     (rd_data),
  .state       (state),
  .packet_type (packet_type),
  .words_left  (words_left),
  .cfg_own     (cfg_own)
);

bind tnl_fifo reset_fabric_fifo_probe u_reset_fabric_probe (
  .fabric_rst_n (fabric_rst_n),
  .in_valid     (in_valid),
  .in_data      (in_data),
  .wr_bin       (wr_bin),
  .rd_bin       (rd_bin),
  .entries      ({entry[7], entry[6], entry[5], entry[4], entry[3], entry[2], entry[1], entry[0]})
);
