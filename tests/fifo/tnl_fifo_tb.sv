// Unit bench of the packet FIFO and its reset handshake
`timescale 1ps / 1ps

module tnl_fifo_tb;

  localparam int MIN_RESET_PS    = 30000;
  localparam int CORE_STOP_EDGES = 3;
  localparam int RECOVERY_LIMIT  = 16;
  localparam int WATCHDOG_PS     = 400_000_000;

  logic        fabric_clk;
  logic        core_clk;
  logic        fabric_pin_n;
  logic        core_pin_n;
  logic        fabric_rst_n;
  logic        core_rst_n;
  logic [63:0] pkt_data;
  logic        pkt_valid;
  logic        pkt_ready;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_take;
  logic        rd_flush;

  int unsigned seed;
  int          fabric_half_ps;
  int          core_half_ps;
  int          errors;

  // reset synchronizers as at the top level
  tnl_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_pin_n),
    .test_mode (1'b0),
    .rst_n_out (fabric_rst_n)
  );

  tnl_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tnl_fifo dut (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .pkt_data     (pkt_data),
    .pkt_valid    (pkt_valid),
    .pkt_ready    (pkt_ready),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_take      (rd_take),
    .rd_flush     (rd_flush)
  );

  // clocks with a random phase and a few percent of spread
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fabric_half_ps = 5000 + int'($urandom_range(300)) - 150;
    core_half_ps   = 3571 + int'($urandom_range(200)) - 100;
    $display("seed %0d, fabric period %0d ps, core period %0d ps", seed, 2 * fabric_half_ps, 2 * core_half_ps);
  end

  initial begin
    fabric_clk = 1'b0;
    #($urandom_range(10000) + 1);
    forever #(fabric_half_ps) fabric_clk = ~fabric_clk;
  end

  initial begin
    core_clk = 1'b0;
    #($urandom_range(7000) + 1);
    forever #(core_half_ps) core_clk = ~core_clk;
  end

  // source: packets of a header and LENGTH payload words, every word numbered
  int unsigned send_serial;
  int unsigned packet_number;
  int          packet_length;
  int          packet_position;
  int          valid_percent;
  logic        source_on;

  // accepted words by serial
  logic [63:0] accepted_data [int unsigned];
  int unsigned accepted_count;
  int unsigned last_accepted;
  longint      fabric_edges;
  longint      last_reset_edge;
  longint      core_pin_low_edges;
  longint      fabric_fall_ps;
  int unsigned first_header [int];
  int          reset_index;
  logic        header_pending;

  function automatic logic [63:0] make_word(int unsigned serial, int position, int length, int unsigned packet);
    logic [63:0] word;
    if (position == 0) begin
      word[63:56] = 8'(1 + packet % 10);
      word[55:48] = 8'(length);
      word[47:32] = 16'(packet);
    end else begin
      word[63:48] = 16'hEE00 | 16'(position);
      word[47:32] = 16'(packet);
    end
    word[31:0] = serial;
    return word;
  endfunction

  task automatic next_packet();
    packet_number++;
    packet_position = 0;
    if ($urandom_range(9) == 0) begin
      packet_length = 0;
    end else begin
      packet_length = int'($urandom_range(12));
    end
  endtask

  function automatic logic is_header(logic [63:0] word);
    return word[63:48] < 16'hEE00;
  endfunction

  always @(posedge fabric_clk) begin
    fabric_edges <= fabric_edges + 1;
    if (!core_pin_n) begin
      core_pin_low_edges <= core_pin_low_edges + 1;
    end else begin
      core_pin_low_edges <= 0;
    end

    if (pkt_valid && pkt_ready) begin
      if (!fabric_pin_n && $time > fabric_fall_ps) begin
        $display("ERROR: word accepted while fabric_rst_n is low");
        errors++;
      end
      if (!core_pin_n && core_pin_low_edges >= CORE_STOP_EDGES) begin
        $display("ERROR: word accepted %0d fabric edges into a core reset", core_pin_low_edges);
        errors++;
      end
      accepted_data[pkt_data[31:0]] = pkt_data;
      accepted_count++;
      last_accepted = pkt_data[31:0];
      if (header_pending && is_header(pkt_data) && fabric_edges > last_reset_edge + CORE_STOP_EDGES) begin
        first_header[reset_index] = pkt_data[31:0];
        header_pending = 1'b0;
      end
      send_serial++;
      if (packet_position == packet_length) begin
        next_packet();
      end else begin
        packet_position++;
      end
    end

    // a fabric reset restarts the command processor on a new packet
    if (!fabric_pin_n) begin
      pkt_valid <= 1'b0;
      if (packet_position != 0) begin
        next_packet();
      end
    end else if (!(pkt_valid && !pkt_ready)) begin
      pkt_valid <= source_on && ($urandom_range(99) < valid_percent);
      pkt_data  <= make_word(send_serial, packet_position, packet_length, packet_number);
    end
  end

  // sink
  function automatic logic first_after_reset(int unsigned serial, int from_reset);
    for (int index = from_reset; index <= reset_index; index++) begin
      if (first_header.exists(index) && first_header[index] == serial) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int          take_percent;
  int unsigned delivered_count;
  int unsigned last_delivered;
  logic        delivered_any;
  logic        flush_seen;
  int          flush_reset;
  logic        expect_header_after_reset;
  int          remaining_payload;

  always @(posedge core_clk) begin
    if (rd_flush && !flush_seen) begin
      flush_seen  <= 1'b1;
      flush_reset <= reset_index;
    end

    if (rd_take && rd_valid) begin
      if (rd_flush) begin
        $display("ERROR: rd_valid with rd_flush");
        errors++;
      end
      if (!accepted_data.exists(rd_data[31:0]) || accepted_data[rd_data[31:0]] !== rd_data) begin
        $display("ERROR: word %h was never accepted", rd_data);
        errors++;
      end else if (delivered_any && rd_data[31:0] <= last_delivered) begin
        $display("ERROR: word %0d out of order after %0d", rd_data[31:0], last_delivered);
        errors++;
      end else if (flush_seen || !delivered_any) begin
        if (!is_header(rd_data)) begin
          $display("ERROR: first word %h after a flush is not a header", rd_data);
          errors++;
        end
        if (expect_header_after_reset && !first_after_reset(rd_data[31:0], flush_reset)) begin
          $display("ERROR: first word after reset %0d is %0d, not the first header accepted after it", flush_reset, rd_data[31:0]);
          errors++;
        end
        expect_header_after_reset <= 1'b0;
      end else if (rd_data[31:0] != last_delivered + 1) begin
        $display("ERROR: words %0d to %0d lost without a flush", last_delivered + 1, rd_data[31:0] - 1);
        errors++;
      end

      if (is_header(rd_data)) begin
        if (remaining_payload != 0 && !flush_seen) begin
          $display("ERROR: header %0d inside a packet", rd_data[31:0]);
          errors++;
        end
        remaining_payload = int'(rd_data[55:48]);
      end else if (remaining_payload <= 0 && !flush_seen) begin
        $display("ERROR: payload word %0d outside a packet", rd_data[31:0]);
        errors++;
      end else begin
        remaining_payload--;
      end
      last_delivered  <= rd_data[31:0];
      delivered_any   <= 1'b1;
      delivered_count <= delivered_count + 1;
      flush_seen      <= rd_flush;
    end

    rd_take <= $urandom_range(99) < take_percent;
  end

  // resets and recovery time
  int recovery_max;

  task automatic mark_reset();
    reset_index++;
    last_reset_edge = fabric_edges;
    header_pending  = 1'b1;
    expect_header_after_reset = 1'b1;
  endtask

  task automatic pulse_core(int length_ps);
    core_pin_n = 1'b0;
    mark_reset();
    #(length_ps);
    core_pin_n = 1'b1;
  endtask

  task automatic pulse_fabric(int length_ps);
    fabric_pin_n = 1'b0;
    fabric_fall_ps = $time;
    mark_reset();
    #(length_ps);
    fabric_pin_n = 1'b1;
  endtask

  task automatic pulse_both(int length_ps, int offset_ps);
    fabric_pin_n = 1'b0;
    fabric_fall_ps = $time;
    mark_reset();
    #(offset_ps);
    core_pin_n = 1'b0;
    #(length_ps);
    fabric_pin_n = 1'b1;
    #(offset_ps);
    core_pin_n = 1'b1;
  endtask

  task automatic reset_length(output int length_ps);
    if ($urandom_range(2) == 0) begin
      length_ps = MIN_RESET_PS;
    end else begin
      length_ps = MIN_RESET_PS + int'($urandom_range(200000));
    end
  endtask

  // recovery: fabric edges from the release of the later pin to pkt_ready
  task automatic check_recovery();
    int edges;
    edges = 0;
    while (!pkt_ready) begin
      @(posedge fabric_clk);
      edges++;
      if (edges > 200) begin
        $display("ERROR: no recovery 200 fabric cycles after reset");
        errors++;
        return;
      end
    end
    if (edges > recovery_max) begin
      recovery_max = edges;
    end
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_position(int position);
    int guard;
    guard = 0;
    while (!(pkt_valid && packet_position == position && packet_length >= position) && guard < 2000) begin
      @(negedge fabric_clk);
      guard++;
    end
  endtask

  task automatic drain_and_check();
    source_on    = 1'b0;
    take_percent = 100;
    wait_fabric(200);
    if (delivered_any && !header_pending && last_delivered != last_accepted) begin
      $display("ERROR: last accepted word %0d never delivered (last out %0d)", last_accepted, last_delivered);
      errors++;
    end
  endtask

  task automatic measure_throughput(output real rate);
    int unsigned start_count;
    start_count   = accepted_count;
    valid_percent = 100;
    take_percent  = 100;
    wait_fabric(3000);
    rate = real'(accepted_count - start_count) / 3000.0;
  endtask

  initial begin
    int  length_ps;
    real rate;
    int  lost_before;

    errors         = 0;
    recovery_max   = 0;
    fabric_pin_n   = 1'b0;
    core_pin_n     = 1'b0;
    pkt_valid      = 1'b0;
    pkt_data       = '0;
    rd_take        = 1'b0;
    source_on      = 1'b1;
    valid_percent  = 100;
    take_percent   = 100;
    send_serial    = 1;
    packet_number  = 0;
    accepted_count = 0;
    last_accepted  = 0;
    delivered_any  = 1'b0;
    flush_seen     = 1'b0;
    fabric_edges   = 0;
    fabric_fall_ps = 0;
    reset_index    = 0;
    flush_reset    = 0;
    header_pending = 1'b1;
    last_reset_edge = 0;
    core_pin_low_edges = 0;
    expect_header_after_reset = 1'b0;
    remaining_payload = 0;
    next_packet();

    // power-up: both pins low, released apart
    #(MIN_RESET_PS + int'($urandom_range(50000)));
    if ($urandom_range(1) == 0) begin
      fabric_pin_n = 1'b1;
      #($urandom_range(40000));
      core_pin_n = 1'b1;
    end else begin
      core_pin_n = 1'b1;
      #($urandom_range(40000));
      fabric_pin_n = 1'b1;
    end
    check_recovery();

    // full rate with the core draining
    wait_fabric(100);
    measure_throughput(rate);
    $display("throughput %0.4f words per fabric cycle", rate);
    if (rate < 0.999) begin
      $display("ERROR: throughput %0.4f below one word per fabric cycle", rate);
      errors++;
    end

    // random valid and take, no reset
    for (int phase = 0; phase < 6; phase++) begin
      valid_percent = int'($urandom_range(100));
      take_percent  = int'($urandom_range(100));
      wait_fabric(800);
    end
    drain_and_check();
    source_on = 1'b1;

    // each reset alone at every word position of a packet
    for (int position = 0; position <= 12; position++) begin
      for (int side = 0; side < 2; side++) begin
        valid_percent = 50 + int'($urandom_range(50));
        take_percent  = 30 + int'($urandom_range(70));
        wait_fabric(int'($urandom_range(40)) + 20);
        wait_position(position);
        #($urandom_range(2 * fabric_half_ps));
        reset_length(length_ps);
        if (side == 0) begin
          pulse_core(length_ps);
        end else begin
          pulse_fabric(length_ps);
        end
        check_recovery();
      end
    end
    drain_and_check();
    source_on = 1'b1;

    // both together, at once and staggered
    for (int round = 0; round < 20; round++) begin
      valid_percent = 40 + int'($urandom_range(60));
      take_percent  = 20 + int'($urandom_range(80));
      wait_fabric(int'($urandom_range(60)) + 10);
      reset_length(length_ps);
      pulse_both(length_ps, round % 3 == 0 ? 0 : int'($urandom_range(25000)));
      check_recovery();
    end
    drain_and_check();
    source_on = 1'b1;

    // minimum pulses at random points, also during the recovery of the last one
    for (int round = 0; round < 60; round++) begin
      valid_percent = int'($urandom_range(100));
      take_percent  = int'($urandom_range(100));
      #($urandom_range(150000));
      case ($urandom_range(2))
        0: pulse_core(MIN_RESET_PS);
        1: pulse_fabric(MIN_RESET_PS);
        default: pulse_both(MIN_RESET_PS, int'($urandom_range(20000)));
      endcase
    end
    check_recovery();
    drain_and_check();

    $display("accepted %0d, delivered %0d, recovery at most %0d fabric cycles", accepted_count, delivered_count, recovery_max);
    if (recovery_max > RECOVERY_LIMIT) begin
      $display("ERROR: recovery took %0d fabric cycles", recovery_max);
      errors++;
    end
    if (delivered_count < 1000) begin
      $display("ERROR: only %0d words delivered", delivered_count);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_PS);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
