// Unit bench of the output formatter and the east port
`timescale 1ps / 1ps

module tnl_formatter_tb;

  parameter int LANES = 2;

  localparam int HALF_PS     = 3571;
  localparam longint WATCHDOG_PS = 64'd2_000_000_000;

  logic             core_clk;
  logic             rst_n;
  logic             clk_en;
  logic             gate_open;
  logic             clk;
  logic             want_clock;
  logic             lighting_en;
  logic             two_sided;
  logic [1:0]       stg_we;
  logic [1:0][3:0]  stg_slot;
  logic [1:0][31:0] stg_data;
  logic             emit_valid;
  logic [1:0]       emit_count;
  logic             emit_two_sided;
  logic             emit_ready;
  logic             busy;
  logic             active;
  logic [1:0]       obuf_en;
  logic [1:0]       obuf_we;
  logic [1:0][7:0]  obuf_addr;
  logic [127:0]     obuf_wdata;
  logic [3:0]       obuf_wmask;
  logic [127:0]     obuf_rdata;
  logic [127:0]     vtx_data;
  logic             vtx_valid;
  logic             vtx_ready;

  int unsigned seed;
  int          errors;

  tnl_formatter #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_en         (clk_en),
    .lighting_en    (lighting_en),
    .two_sided      (two_sided),
    .stg_we         (stg_we),
    .stg_slot       (stg_slot),
    .stg_data       (stg_data),
    .emit_valid     (emit_valid),
    .emit_count     (emit_count),
    .emit_two_sided (emit_two_sided),
    .emit_ready     (emit_ready),
    .busy           (busy),
    .active         (active),
    .obuf_en        (obuf_en),
    .obuf_we        (obuf_we),
    .obuf_addr      (obuf_addr),
    .obuf_wdata     (obuf_wdata),
    .obuf_wmask     (obuf_wmask),
    .obuf_rdata     (obuf_rdata),
    .vtx_data       (vtx_data),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready)
  );

  // output buffer on the free clock, as at the top level
  tnl_sram #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64)
  ) u_obuf_lo (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .en      (obuf_en[0]),
    .we      (obuf_we[0]),
    .addr    (obuf_addr[0]),
    .wdata   (obuf_wdata[63:0]),
    .wmask   ({{32{obuf_wmask[1]}}, {32{obuf_wmask[0]}}}),
    .rdata   (obuf_rdata[63:0])
  );

  tnl_sram #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64)
  ) u_obuf_hi (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .en      (obuf_en[1]),
    .we      (obuf_we[1]),
    .addr    (obuf_addr[1]),
    .wdata   (obuf_wdata[127:64]),
    .wmask   ({{32{obuf_wmask[3]}}, {32{obuf_wmask[2]}}}),
    .rdata   (obuf_rdata[127:64])
  );

  // clock gate of the unit: enabled by active, by the sequencer, or at random
  logic idle_tick;

  assign clk_en = active | want_clock | idle_tick;

  always @(core_clk or clk_en) begin
    if (!core_clk) begin
      gate_open = clk_en;
    end
  end

  assign clk = core_clk & gate_open;

  initial begin
    core_clk = 1'b0;
    forever #(HALF_PS) core_clk = ~core_clk;
  end

  // reference
  logic [31:0]  stage [2][16];
  logic [127:0] expected [$];
  logic         staged;

  function automatic logic [5:0] clip_code(logic [31:0] x, logic [31:0] y, logic [31:0] z, logic [31:0] w);
    longint sx;
    longint sy;
    longint sz;
    longint sw;
    sx = longint'(signed'(x));
    sy = longint'(signed'(y));
    sz = longint'(signed'(z));
    sw = longint'(signed'(w));
    return {sz > sw, sz < -sw, sy > sw, sy < -sw, sx > sw, sx < -sw};
  endfunction

  task automatic expect_vertex(int lane, logic two_sided);
    expected.push_back({1'b1, two_sided, clip_code(stage[lane][0], stage[lane][1], stage[lane][2], stage[lane][3]),
                        1'b0, signed'(stage[lane][3]) <= 0, 22'd0, stage[lane][4], stage[lane][5], stage[lane][6]});
    expected.push_back({stage[lane][8], stage[lane][9], stage[lane][10], stage[lane][11]});
    if (two_sided) begin
      expected.push_back({stage[lane][12], stage[lane][13], stage[lane][14], stage[lane][15]});
    end
  endtask

  // edge values for the clip code
  function automatic logic [31:0] pick_w();
    case ($urandom_range(7))
      0: return 32'h8000_0000;
      1: return 32'h7FFF_FFFF;
      2: return 32'd0;
      3: return 32'hFFFF_FFFF;
      4: return 32'h0001_0000;
      5: return 32'(-int'($urandom_range(1 << 20)));
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [31:0] pick_coordinate(logic [31:0] w);
    case ($urandom_range(9))
      0: return w;
      1: return -w;
      2: return w + 32'd1;
      3: return w - 32'd1;
      4: return -w + 32'd1;
      5: return -w - 32'd1;
      6: return 32'h8000_0000;
      7: return 32'h7FFF_FFFF;
      default: return $urandom();
    endcase
  endfunction

  // Sequencer side. The lanes run in lockstep, so both write the same slot in the
  // same cycle. Every beat slot is written for each pair, the clip slots only in
  // part, and stray writes go to slot 7, to the back colour when one-sided, and to
  // slots that are written again later with their final value.
  logic back;
  int   force_sides;

  task automatic write_slots(int slots [$], logic [1:0] lanes [$], logic [31:0] values [$][2]);
    while (slots.size() != 0) begin
      logic [1:0]  which;
      logic [31:0] value [2];
      int          slot;
      slot  = slots.pop_front();
      which = lanes.pop_front();
      value = values.pop_front();
      want_clock = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (which[lane]) begin
          stg_we[lane]   = 1'b1;
          stg_slot[lane] = 4'(slot);
          stg_data[lane] = value[lane];
          stage[lane][slot] = value[lane];
        end
      end
      @(posedge core_clk);
      #1;
      staged = 1'b1;
      stg_we = 2'b00;
      if ($urandom_range(3) == 0) begin
        want_clock = 1'b0;
        repeat ($urandom_range(3)) @(posedge core_clk);
        #1;
      end
    end
    want_clock = 1'b0;
  endtask

  task automatic fill_pair(logic everything);
    int          slots [$];
    logic [1:0]  lanes [$];
    logic [31:0] values [$][2];
    logic [31:0] w [2];
    logic [1:0]  all_lanes;
    int          count;

    all_lanes = LANES > 1 ? 2'b11 : 2'b01;
    for (int lane = 0; lane < 2; lane++) begin
      w[lane] = pick_w();
    end

    // every beat slot, clip slots in part, then the strays; the last write wins
    for (int slot = 0; slot < 16; slot++) begin
      if (slot == 7 || (slot >= 12 && !back)) begin
        continue;
      end
      if (slot >= 4 || everything || $urandom_range(2) != 0) begin
        slots.push_back(slot);
      end
    end
    count = slots.size();
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(7) == 0) begin
        slots.push_back(slots[$urandom_range(count - 1)]);
      end
      if ($urandom_range(9) == 0) begin
        slots.push_back(back || $urandom_range(1) == 0 ? 7 : 12 + $urandom_range(3));
      end
    end
    slots.shuffle();

    foreach (slots[index]) begin
      logic [31:0] value [2];
      for (int lane = 0; lane < 2; lane++) begin
        if (slots[index] == 3) begin
          value[lane] = w[lane];
        end else if (slots[index] < 3) begin
          value[lane] = pick_coordinate(w[lane]);
        end else begin
          value[lane] = $urandom();
        end
      end
      values.push_back(value);
      lanes.push_back(all_lanes);
    end

    // now and then a slot written again by one lane alone
    if (LANES > 1 && $urandom_range(3) == 0) begin
      int slot;
      slot = slots[$urandom_range(slots.size() - 1)];
      slots.push_back(slot);
      lanes.push_back(2'($urandom_range(1, 2)));
      values.push_back('{$urandom(), $urandom()});
    end
    write_slots(slots, lanes, values);
  endtask

  int emits;

  // the configuration changes only between pairs
  task automatic configure();
    case (force_sides)
      1: begin lighting_en = 1'b1; two_sided = 1'b0; end
      2: begin lighting_en = 1'b1; two_sided = 1'b1; end
      default: begin
        lighting_en = $urandom_range(3) != 0;
        two_sided   = $urandom_range(1);
      end
    endcase
    back = lighting_en & two_sided;
  endtask

  // gives up, with full set, when busy stays high for patience cycles
  logic full;

  task automatic emit(logic everything, int patience = 1 << 30);
    int count;
    int waited;
    // one edge for busy to see the new configuration, as the sequencer's jobs allow
    configure();
    want_clock = 1'b1;
    @(posedge core_clk);
    #1;
    want_clock = 1'b0;
    waited = 0;
    full   = 1'b0;
    while (busy) begin
      if (waited == patience) begin
        full = 1'b1;
        return;
      end
      @(posedge core_clk);
      #1;
      waited++;
    end
    count = (LANES > 1 && $urandom_range(1) == 1) ? 2 : 1;
    fill_pair(everything);
    repeat ($urandom_range(2)) @(posedge core_clk);
    #1;
    want_clock     = 1'b1;
    emit_valid     = 1'b1;
    emit_count     = 2'(count);
    emit_two_sided = back;
    do begin
      @(posedge core_clk);
    end while (!emit_ready);
    #1;
    for (int lane = 0; lane < count; lane++) begin
      expect_vertex(lane, back);
    end
    staged = 1'b0;
    emits++;
    emit_valid = 1'b0;
    want_clock = 1'b0;
  endtask

  // rasterizer: vtx_ready patterns
  int ready_mode;
  int ready_percent;

  always @(posedge core_clk) begin
    #1;
    case (ready_mode)
      0: vtx_ready = 1'b1;
      1: vtx_ready = 1'b0;
      2: vtx_ready = $urandom_range(99) < ready_percent;
      default: vtx_ready = ($urandom_range(15) == 0) ? ~vtx_ready : vtx_ready;
    endcase
    idle_tick = $urandom_range(7) == 0;
  end

  // checks at every edge of the free clock
  int          beats;
  int          most_waiting;
  int          write_cycles_while_draining;
  logic [127:0] held_data;
  logic         held_valid;

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (vtx_valid && vtx_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR: beat %h with none expected", vtx_data);
          errors++;
        end else begin
          if (vtx_data !== expected[0]) begin
            $display("ERROR: beat %0d is %h, expected %h", beats, vtx_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        beats++;
      end
      if (emit_ready && !clk_en) begin
        $display("ERROR: emit_ready while the clock is stopped");
        errors++;
      end
      if (expected.size() > most_waiting) begin
        most_waiting = expected.size();
      end
      if (obuf_we != 2'b00 && vtx_valid) begin
        write_cycles_while_draining++;
      end
      if (obuf_en != 2'b00 && !gate_open) begin
        $display("ERROR: buffer access in a cycle without a formatter edge");
        errors++;
      end
      if (stg_we == 2'b11 && stg_slot[0] != stg_slot[1]) begin
        $display("ERROR: lanes write slots %0d and %0d in one cycle", stg_slot[0], stg_slot[1]);
        errors++;
      end
      if ((dut.slot_write[0] & dut.slot_write[1]) != 2'b00) begin
        $display("ERROR: both lanes write one buffer macro");
        errors++;
      end
      if (dut.accept && (dut.slot_write[0] | dut.slot_write[1]) != 2'b00) begin
        $display("ERROR: staging write in the hand-over cycle");
        errors++;
      end
    end
    ticked = gate_open;
  end

  // between edges: the port holds while the clock is stopped, and active covers all
  logic ticked;

  always @(negedge core_clk) begin
    if (rst_n) begin
      if (!ticked && (vtx_valid !== held_valid || (vtx_valid && vtx_data !== held_data))) begin
        $display("ERROR: port changed while the clock was stopped");
        errors++;
      end
      if ((expected.size() != 0 || staged) && !active) begin
        $display("ERROR: active low with %0d beats to send", expected.size());
        errors++;
      end
    end
    held_valid = vtx_valid;
    held_data  = vtx_data;
  end

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || busy) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats never left", expected.size());
      errors++;
    end
  endtask

  initial begin
    int  start_beats;
    int  cycles;
    real rate;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors         = 0;
    emits          = 0;
    beats          = 0;
    most_waiting   = 0;
    write_cycles_while_draining = 0;
    staged         = 1'b0;
    rst_n          = 1'b0;
    want_clock     = 1'b1;
    idle_tick      = 1'b0;
    force_sides    = 0;
    lighting_en    = 1'b0;
    two_sided      = 1'b0;
    stg_we         = 2'b00;
    stg_slot       = '0;
    stg_data       = '0;
    emit_valid     = 1'b0;
    emit_count     = 2'd0;
    emit_two_sided = 1'b0;
    ready_mode     = 0;
    ready_percent  = 50;
    vtx_ready      = 1'b0;
    repeat (4) @(posedge core_clk);
    #1;
    rst_n = 1'b1;
    want_clock = 1'b0;

    // every slot written once before the first emits
    configure();
    fill_pair(1'b1);

    // random traffic under every vtx_ready pattern
    for (int phase = 0; phase < 40; phase++) begin
      ready_mode    = phase % 4;
      ready_percent = int'($urandom_range(100));
      repeat (10 + int'($urandom_range(20))) begin
        emit(1'b0);
      end
      if (ready_mode == 1) begin
        ready_mode = 2;
      end
    end
    ready_mode = 0;
    wait_drained();

    // Stall the port until the buffer cannot take the next pair, then let part
    // of it drain, sixteen times. With four beats in the port, a full buffer holds at
    // least 257 - 2n beats of its 256, n being 2 or 3 for the pair refused.
    for (int round = 0; round < 16; round++) begin
      ready_mode = 1;
      do begin
        emit(1'b0, 40);
      end while (!full);
      if (expected.size() < 261 - LANES * (back ? 3 : 2)) begin
        $display("ERROR: busy with %0d beats waiting, not a full buffer", expected.size());
        errors++;
      end
      ready_mode = 0;
      repeat ($urandom_range(1, 12)) @(posedge core_clk);
      #1;
    end
    ready_mode = 3;
    wait_drained();

    // about 200 beats buffered, then drained with no writes
    ready_mode = 1;
    while (expected.size() < 200) begin
      emit(1'b0);
    end
    while (busy) begin
      @(posedge core_clk);
    end
    repeat (10) @(posedge core_clk);
    #1;
    ready_mode  = 0;
    start_beats = beats;
    cycles      = 0;
    while (beats == start_beats) begin
      @(posedge core_clk);
    end
    while (expected.size() != 0) begin
      @(posedge core_clk);
      cycles++;
    end
    rate = real'(beats - start_beats - 1) / real'(cycles);
    $display("drain rate %0.4f beats per cycle over %0d cycles", rate, cycles);
    if (rate < 0.999) begin
      $display("ERROR: drain rate %0.4f below one beat per cycle", rate);
      errors++;
    end
    wait_drained();

    // long random run with collisions between staging writes and the port
    ready_mode    = 2;
    ready_percent = 90;
    repeat (300) begin
      emit(1'b0);
    end
    ready_mode = 0;
    wait_drained();

    $display("emits %0d, beats %0d, most waiting %0d, writes while the port was busy %0d",
             emits, beats, most_waiting, write_cycles_while_draining);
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
