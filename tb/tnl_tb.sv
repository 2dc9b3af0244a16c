// Self-checking top-level testbench of moraine_tnl, one run per +test= name
`timescale 1ns/1ps

module tnl_tb;

  import tnl_tb_pkg::*;

  // stimulus ops
  localparam logic [7:0] OP_SETUP   = 8'h00;
  localparam logic [7:0] OP_WORD    = 8'h01;
  localparam logic [7:0] OP_GAP     = 8'h02;
  localparam logic [7:0] OP_WAIT    = 8'h03;
  localparam logic [7:0] OP_DRAIN   = 8'h04;
  localparam logic [7:0] OP_RESET   = 8'h05;
  localparam logic [7:0] OP_SEGMENT = 8'h06;
  localparam logic [7:0] OP_READY   = 8'h07;
  localparam logic [7:0] OP_ENABLES = 8'h08;
  localparam logic [7:0] OP_TEST    = 8'h09;
  localparam logic [7:0] OP_STORE   = 8'h0A;
  localparam logic [7:0] OP_SILENT  = 8'h0B;
  localparam logic [7:0] OP_QUIET   = 8'h0C;
  localparam logic [7:0] OP_RECOVER = 8'h0D;
  localparam logic [7:0] OP_RESEND  = 8'h0E;
  localparam logic [7:0] OP_END     = 8'hFF;

  // expected-entry tags
  localparam logic [7:0] TAG_BEAT    = 8'h00;
  localparam logic [7:0] TAG_LOSSY   = 8'h01;
  localparam logic [7:0] TAG_SEGMENT = 8'h10;
  localparam logic [7:0] TAG_MARK    = 8'h20;
  localparam logic [7:0] TAG_END     = 8'hFF;

  // reset kinds
  localparam int RESET_CORE   = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BEATS  = 4;
  localparam int RESET_FABRIC_FIRST = 8;
  localparam int RESET_ALIGNED = 16;
  localparam int RESET_RECOVER = 32;

  // vtx_ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW    = 3;
  localparam int READY_SPLIT  = 4;

  // enable counter actions
  localparam int COUNT_START      = 0;
  localparam int COUNT_NONE       = 1;
  localparam int COUNT_NO_LIGHT   = 2;
  localparam int COUNT_ACTIVE     = 3;
  localparam int COUNT_ONLY       = 4;
  localparam int GATE_BIT         = 16;

  // reset limits
  localparam int CORE_RESET_SEEN_EDGES = 4;
  localparam int RECOVERY_MAX_FABRIC   = 16;

  // Recovery of pkt_ready in fabric edges after the release, for a reset of
  // the core pin, the fabric pin or both, then the same in test mode. The
  // windows of one pin are the extremes over every phase of the nominal
  // clocks. Both pins together are held to the general limit alone.
  localparam int RECOVERY_LEAST [6] = '{9, 10, 0, 8, 8, 0};
  localparam int RECOVERY_MOST  [6] = '{12, 11, 16, 11, 9, 16};

  localparam int STIM_DEPTH   = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int STALL_LIMIT  = 40000;
  localparam int TAIL_CYCLES  = 600;

  // dut ports
  logic         fabric_clk;
  logic         fabric_rst_n = 1'b1;
  logic [63:0]  pkt_data;
  logic         pkt_valid;
  logic         pkt_ready;
  logic         core_clk;
  logic         core_rst_n = 1'b1;
  logic [127:0] vtx_data;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [7:0]   scan_out;
  logic         test_mode = 1'b0;

  moraine_tnl dut (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .pkt_data     (pkt_data),
    .pkt_valid    (pkt_valid),
    .pkt_ready    (pkt_ready),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .vtx_data     (vtx_data),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  logic [79:0]  stim     [STIM_DEPTH];
  logic [135:0] expected [EXPECT_DEPTH];

  string test_name;
  real   core_period;
  real   fabric_period;
  real   core_phase;
  real   fabric_phase;
  int    watchdog_cycles = 0;

  longint core_cycle = 0;
  longint run_start_cycle = 0;
  bit     checking = 0;
  longint last_progress = 0;

  // vtx_ready pattern state
  int          ready_mode = 0;
  int          ready_low_length = 0;
  int          ready_high_length = 0;
  int          ready_probability = 0;
  int          ready_count = 0;
  logic [63:0] split_reset_data = 0;
  bit          split_pending = 0;
  int          split_beats = 0;

  // checker state
  int     exp_index = 0;
  int     beat_count = 0;
  int     vertex_count = 0;
  int     lossy_skipped = 0;
  int     flagged_count = 0;
  bit     after_core_reset = 0;
  longint measure_start = 0;

  // longest time between vertex starts in a marked window
  bit     gap_open = 0;
  longint gap_last = 0;
  longint gap_longest = 0;

  // a window in which no beat may leave and every word must be taken in time
  bit     silent = 0;
  int     word_limit = 0;

  // failure report
  bit failed = 0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("tnl_tb: core cycle %0d, time %0t", core_cycle, $realtime);
      $display("BENCH FAIL %s: %s", test_name, reason);
    end
    $finish;
  endtask

  // clocks with a random phase, started once the plusargs are read
  bit clocks_set = 0;

  initial begin
    fabric_clk = 1'b0;
    wait (clocks_set);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      if (!fabric_clk) begin
        fabric_rise_ns = $realtime;
      end
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    core_clk = 1'b0;
    wait (clocks_set);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      if (!core_clk) begin
        core_rise_ns = $realtime;
      end
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Reset edges are moved a few tens of ps off the edges of both clocks, so
  // that no outcome depends on the simulator's event order.
  function automatic real edge_distance(real now, real phase, real half_period);
    real position;
    position = now - phase - half_period * $floor((now - phase) / half_period);
    if (position > half_period / 2.0) begin
      return half_period - position;
    end
    return position;
  endfunction

  task automatic step_off_edges();
    for (int i = 0; i < 20; i++) begin
      if (edge_distance($realtime, core_phase, core_period / 2.0) > 0.03 &&
          edge_distance($realtime, fabric_phase, fabric_period / 2.0) > 0.03) begin
        break;
      end
      #0.04;
    end
  endtask

  // enable and gate pulse counters
  longint unsigned enable_baseline [SRAM_SLOTS] = '{default: 0};
  longint unsigned gate_baseline   [GATE_SLOTS] = '{default: 0};
  bit              gates_counted = 0;

  function automatic longint unsigned enables_since(int index);
    return sram_enables[index] - enable_baseline[index];
  endfunction

  function automatic longint unsigned pulses_since(int index);
    return gate_pulses[index] - gate_baseline[index];
  endfunction

  task automatic check_models_bound();
    for (int i = 0; i < SRAM_OTHER; i++) begin
      if (sram_instances[i] != 1) begin
        fail($sformatf("%0d SRAM models bound as %s, expected 1", sram_instances[i], sram_name(i)));
      end
    end
    if (sram_instances[SRAM_OTHER] != 0) begin
      fail($sformatf("%0d SRAM models outside the known instances", sram_instances[SRAM_OTHER]));
    end
  endtask

  // A netlist simulation takes the gate cell from Liberty, so no model
  // registers and the gate checks are left out rather than failed.
  task automatic check_gates_bound();
    gates_counted = gate_model_used();
    if (!gates_counted) begin
      $display("tnl_tb: no bench model of sg13g2_slgcp_1 in use, clock-gate pulses not counted");
      return;
    end
    for (int i = 0; i < GATE_OTHER; i++) begin
      if (gate_instances[i] != 1) begin
        fail($sformatf("%0d clock-gate models bound as %s, expected 1", gate_instances[i], gate_name(i)));
      end
    end
    if (gate_instances[GATE_OTHER] != 0) begin
      fail($sformatf("%0d clock-gate models outside the known instances", gate_instances[GATE_OTHER]));
    end
  endtask

  task automatic check_gate_edges();
    for (int i = 0; i < GATE_SLOTS; i++) begin
      if (gate_off_edge[i] != 0) begin
        fail($sformatf("%s gated clock rose %0d times away from a rising edge of its root clock",
                       gate_name(i), gate_off_edge[i]));
      end
    end
  endtask

  task automatic enable_action(int action, logic [63:0] required);
    case (action)
      COUNT_START: begin
        for (int i = 0; i < SRAM_SLOTS; i++) begin
          enable_baseline[i] = sram_enables[i];
        end
        for (int i = 0; i < GATE_SLOTS; i++) begin
          gate_baseline[i] = gate_pulses[i];
        end
      end
      COUNT_NONE: begin
        for (int i = 0; i < SRAM_SLOTS; i++) begin
          if (enables_since(i) != 0) begin
            fail($sformatf("%s enabled %0d times while idle", sram_name(i), enables_since(i)));
          end
        end
        $display("tnl_tb: no SRAM enabled in the idle window");
        if (gates_counted) begin
          for (int i = 0; i < GATE_SLOTS; i++) begin
            if (pulses_since(i) != 0) begin
              fail($sformatf("%s pulsed %0d times while idle", gate_name(i), pulses_since(i)));
            end
          end
          $display("tnl_tb: no clock gate pulsed in the idle window");
        end
      end
      COUNT_NO_LIGHT: begin
        if (enables_since(SRAM_LGT0) != 0 || enables_since(SRAM_LGT1) != 0) begin
          fail($sformatf("light banks enabled %0d and %0d times with lighting off",
                         enables_since(SRAM_LGT0), enables_since(SRAM_LGT1)));
        end
        $display("tnl_tb: no light-bank enable with lighting off");
      end
      COUNT_ACTIVE: begin
        for (int i = 0; i < SRAM_OTHER; i++) begin
          if (required[i] && enables_since(i) == 0) begin
            fail($sformatf("%s never enabled under load", sram_name(i)));
          end
        end
        $display("tnl_tb: SRAM enables present under load");
        if (gates_counted && required[GATE_BIT +: GATE_OTHER] != 0) begin
          for (int i = 0; i < GATE_OTHER; i++) begin
            if (required[GATE_BIT + i] && pulses_since(i) == 0) begin
              fail($sformatf("%s never pulsed under load", gate_name(i)));
            end
          end
          $display("tnl_tb: clock-gate pulses present under load");
        end
      end
      COUNT_ONLY: begin
        for (int i = 0; i < SRAM_SLOTS; i++) begin
          if (!required[i] && enables_since(i) != 0) begin
            fail($sformatf("%s enabled %0d times, where only other SRAMs may be", sram_name(i), enables_since(i)));
          end
        end
        $display("tnl_tb: only the expected SRAMs enabled");
      end
      default: fail($sformatf("unknown enable action %0d", action));
    endcase
  endtask

  task automatic print_enables();
    for (int i = 0; i < SRAM_OTHER; i++) begin
      $display("tnl_tb: %-10s %0d enables", sram_name(i), sram_enables[i]);
    end
    if (gates_counted) begin
      for (int i = 0; i < GATE_OTHER; i++) begin
        $display("tnl_tb: %-14s %0d pulses", gate_name(i), gate_pulses[i]);
      end
    end
  endtask

  // reset control
  int     jumps_due = 0;
  bit     fabric_reset_event = 0;
  int     core_reset_edges = 0;
  int     fabric_reset_edges = 0;
  int     fabric_recovery = 0;
  int     recovery_worst = 0;
  bit     recovery_pending = 0;
  int     recovery_kind = RESET_CORE | RESET_FABRIC;
  bit     recovery_bypass = 0;
  bit     nominal_clocks = 0;
  longint resets_applied = 0;
  bit     recover_due = 0;
  logic   recover_ready = 0;
  logic   recover_valid = 0;

  // recovery seen per kind (core, fabric, both), and again in test mode
  int recovery_count [6] = '{default: 0};
  int recovery_least [6] = '{default: 1000};
  int recovery_most  [6] = '{default: 0};

  task automatic checker_jump();
    // the east port restarts with the next segment's first vertex
    while (expected[exp_index][135:128] != TAG_SEGMENT) begin
      if (expected[exp_index][135:128] == TAG_END) begin
        fail("core reset with no segment left in the expected beats");
      end
      exp_index++;
    end
    exp_index++;
    after_core_reset = 1'b1;
  endtask

  task automatic assert_core_reset();
    if (split_pending) begin
      split_pending = 1'b0;
      ready_mode = READY_HIGH;
      split_beats++;
    end
    core_rst_n = 1'b0;
    jumps_due++;
    checker_jump();
  endtask

  // the command processor sits on the fabric side and drops its request
  task automatic assert_fabric_reset();
    fabric_rst_n = 1'b0;
    fabric_reset_event = 1'b1;
    pkt_valid = 1'b0;
  endtask

  task automatic apply_reset(int kind, int offset_ps, int core_cycles, int fabric_cycles, int skew_ps,
                             int release_ps);
    #(offset_ps / 1000.0);
    step_off_edges();
    resets_applied++;
    if ((kind & RESET_RECOVER) != 0) begin
      recover_due = 1'b1;
      recover_ready = pkt_ready;
      recover_valid = pkt_valid;
    end
    if ((kind & RESET_FABRIC_FIRST) != 0) begin
      assert_fabric_reset();
      #(skew_ps / 1000.0);
      step_off_edges();
      assert_core_reset();
    end else begin
      if ((kind & RESET_CORE) != 0) begin
        assert_core_reset();
        if (skew_ps != 0) begin
          #(skew_ps / 1000.0);
          step_off_edges();
        end
      end
      if ((kind & RESET_FABRIC) != 0) begin
        assert_fabric_reset();
      end
    end
    // each pin stays low for the given number of edges of both clocks
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
      end
      begin
        repeat (fabric_cycles) @(posedge fabric_clk);
      end
    join
    if ((kind & RESET_ALIGNED) != 0) begin
      // release a given time after a rising edge of the other side's clock
      if ((kind & RESET_FABRIC) != 0) begin
        @(posedge core_clk);
      end else begin
        @(posedge fabric_clk);
      end
      #(release_ps / 1000.0);
      step_off_edges();
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    end else begin
      if ((kind & RESET_FABRIC_FIRST) != 0) begin
        #(fabric_period * 0.6);
        step_off_edges();
        fabric_rst_n = 1'b1;
      end
      #(core_period * 0.3);
      step_off_edges();
      core_rst_n = 1'b1;
      if ((kind & RESET_FABRIC) != 0) begin
        #(fabric_period * 0.6);
        step_off_edges();
        fabric_rst_n = 1'b1;
      end
    end
    recovery_pending = 1'b1;
    recovery_kind = kind & (RESET_CORE | RESET_FABRIC);
    recovery_bypass = test_mode;
    fabric_recovery = 0;
  endtask

  function automatic int recovery_class(int kind, bit bypass);
    return (kind - 1) + (bypass ? 3 : 0);
  endfunction

  function automatic string recovery_label(int index);
    string label;
    case (index % 3)
      0: label = "core resets";
      1: label = "fabric resets";
      default: label = "resets of both pins";
    endcase
    return index >= 3 ? {label, " in test mode"} : label;
  endfunction

  task automatic check_recovery(int cycles);
    int index;
    int least;
    int most;
    index = recovery_class(recovery_kind, recovery_bypass);
    recovery_count[index]++;
    if (cycles < recovery_least[index]) begin
      recovery_least[index] = cycles;
    end
    if (cycles > recovery_most[index]) begin
      recovery_most[index] = cycles;
    end
    least = nominal_clocks ? RECOVERY_LEAST[index] : 0;
    most = nominal_clocks ? RECOVERY_MOST[index] : RECOVERY_MAX_FABRIC;
    if (cycles < least || cycles > most) begin
      fail($sformatf("pkt_ready high %0d fabric cycles after a release, expected %0d to %0d for %s",
                     cycles, least, most, recovery_label(index)));
    end
  endtask

  // each pin clears its valid output at once, with no clock edge
  always @(negedge core_rst_n) begin
    #0.01;
    if (checking && vtx_valid) begin
      fail("vtx_valid high 10 ps after core_rst_n fell");
    end
  end

  always @(negedge fabric_rst_n) begin
    #0.01;
    if (checking && pkt_ready) begin
      fail("pkt_ready high 10 ps after fabric_rst_n fell");
    end
  end

  // no word may be taken while a reset is active
  always @(posedge fabric_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
    if (!fabric_rst_n) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
    end else begin
      fabric_reset_edges <= 0;
    end

    if (checking && !fabric_rst_n && pkt_ready) begin
      fail("pkt_ready high during a fabric reset");
    end
    if (checking && !core_rst_n && core_reset_edges >= CORE_RESET_SEEN_EDGES && pkt_ready) begin
      fail($sformatf("pkt_ready high %0d fabric edges into a core reset", core_reset_edges));
    end
    if (recovery_pending && core_rst_n && fabric_rst_n) begin
      if (pkt_ready) begin
        recovery_pending <= 1'b0;
        check_recovery(fabric_recovery);
        if (fabric_recovery > recovery_worst) begin
          recovery_worst <= fabric_recovery;
        end
      end else begin
        fabric_recovery <= fabric_recovery + 1;
        if (fabric_recovery > RECOVERY_MAX_FABRIC) begin
          fail($sformatf("pkt_ready still low %0d fabric cycles after reset", fabric_recovery));
        end
      end
    end
  end

  // packet driver
  int     ip = 0;
  int     packet_length = 0;
  int     packet_taken = 0;
  bit     packet_open = 0;
  longint words_taken = 0;
  bit     trigger_armed = 0;
  bit     trigger_attached = 0;
  int     trigger_kind = 0;
  int     trigger_position = 0;
  logic [63:0] trigger_data = 0;

  // Every handshake is judged by this flop-like sample at the fabric edge, and
  // the driver changes its outputs a quarter cycle later. A coroutine that
  // reads pkt_ready right after the edge can see the value the dut has just
  // written, and would count a word that the dut never took.
  bit word_taken = 0;

  always @(posedge fabric_clk) begin
    word_taken <= pkt_valid && pkt_ready && fabric_rst_n;
  end

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(fabric_period * 0.25);
  endtask

  function automatic logic [7:0] stim_op(int index);
    return stim[index][79:72];
  endfunction

  function automatic bit stim_header(int index);
    return stim[index][79:72] == OP_WORD && stim[index][64];
  endfunction

  task automatic fire_reset(int kind, logic [63:0] data);
    fork
      apply_reset(kind, int'(data[23:8]), int'(data[31:24]), int'(data[39:32]), int'(data[55:40]),
                  100 * int'(data[63:56]));
    join_none
  endtask

  task automatic check_trigger();
    if (trigger_armed && trigger_attached && packet_taken == trigger_position) begin
      trigger_armed = 1'b0;
      fire_reset(trigger_kind, trigger_data);
    end
  endtask

  task automatic skip_packet();
    ip++;
    while (stim_op(ip) == OP_WORD && !stim_header(ip)) begin
      ip++;
    end
    packet_open = 1'b0;
  endtask

  task automatic skip_segment();
    while (stim_op(ip) != OP_SEGMENT) begin
      if (stim_op(ip) == OP_END) begin
        fail("reset with no segment left in the stimulus");
      end
      ip++;
    end
    ip++;
    packet_open = 1'b0;
  endtask

  // The driver acts as the command processor would. A fabric reset drops the
  // packet being sent. After a core reset the packet that was started is
  // finished, and the driver goes on with the next segment, which reloads
  // the engine.
  bit finish_then_reload = 0;

  function automatic bit packet_started();
    return packet_open && packet_taken > 0;
  endfunction

  task automatic next_segment();
    jumps_due--;
    finish_then_reload = 1'b0;
    pkt_valid = 1'b0;
    skip_segment();
    while (!core_rst_n || !fabric_rst_n) begin
      fabric_step();
    end
  endtask

  // The host gives up what it was sending and starts its recovery.
  task automatic skip_to_recovery();
    $display("tnl_tb: fabric reset at stimulus entry %0d, %0d words of the packet taken, pkt_valid %0d and pkt_ready %0d",
             ip, packet_taken, recover_valid, recover_ready);
    while (stim_op(ip) != OP_RECOVER) begin
      if (stim_op(ip) == OP_END) begin
        fail("fabric reset with no recovery left in the stimulus");
      end
      ip++;
    end
    ip++;
    recover_due = 1'b0;
  endtask

  task automatic handle_resets();
    if (fabric_reset_event) begin
      fabric_reset_event = 1'b0;
      pkt_valid = 1'b0;
      if (recover_due) begin
        skip_to_recovery();
      end else if (packet_started()) begin
        skip_packet();
      end
      packet_open = 1'b0;
      finish_then_reload = 1'b0;
      while (!fabric_rst_n || !core_rst_n) begin
        fabric_step();
      end
    end
    if (jumps_due > 0 && !finish_then_reload) begin
      if (packet_started()) begin
        finish_then_reload = 1'b1;
      end else begin
        packet_open = 1'b0;
        next_segment();
      end
    end
  endtask

  function automatic bit reset_pending();
    return fabric_reset_event || (jumps_due > 0 && !finish_then_reload);
  endfunction

  task automatic send_word(logic [63:0] word, bit header);
    int waited;
    if (header) begin
      packet_length = int'(word[55:48]);
      packet_taken = 0;
      packet_open = 1'b1;
      trigger_attached = trigger_armed;
      check_trigger();
    end
    pkt_data = word;
    pkt_valid = 1'b1;
    waited = 0;
    forever begin
      fabric_step();
      waited++;
      if (word_limit > 0 && waited > word_limit) begin
        fail($sformatf("stimulus entry %0d waited %0d fabric cycles for pkt_ready", ip, waited));
      end
      if (word_taken) begin
        words_taken++;
        packet_taken++;
        last_progress = core_cycle;
        if (packet_taken == packet_length + 1) begin
          packet_open = 1'b0;
        end
        ip++;
        check_trigger();
        if (finish_then_reload && !packet_open) begin
          next_segment();
        end
        break;
      end
      if (fabric_reset_event || (jumps_due > 0 && !packet_started())) begin
        break;
      end
      if (jumps_due > 0) begin
        finish_then_reload = 1'b1;
      end
    end
  endtask

  task automatic idle_fabric(longint cycles);
    pkt_valid = 1'b0;
    for (longint i = 0; i < cycles; i++) begin
      fabric_step();
      if (reset_pending()) begin
        break;
      end
    end
  endtask

  task automatic idle_core(longint cycles);
    pkt_valid = 1'b0;
    for (longint i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      last_progress = core_cycle;
      if (reset_pending()) begin
        break;
      end
    end
    fabric_step();
  endtask

  task automatic drain(int target);
    pkt_valid = 1'b0;
    while (!reached(target)) begin
      fabric_step();
      if (reset_pending()) begin
        break;
      end
    end
  endtask

  // the host's wait for an idle output: vtx_valid low with vtx_ready high
  int quiet_count = 0;

  task automatic wait_quiet(longint cycles);
    longint quiet;
    quiet = 0;
    pkt_valid = 1'b0;
    while (quiet < cycles) begin
      @(posedge core_clk);
      last_progress = core_cycle;
      quiet = (vtx_valid || !vtx_ready) ? 0 : quiet + 1;
      if (reset_pending()) begin
        break;
      end
    end
    // output numbers also count the lossy vertices passed over
    quiet_count = vertex_count + lossy_skipped;
    $display("tnl_tb: output quiet at core cycle %0d, output number %0d reached", core_cycle, quiet_count);
    fabric_step();
  endtask

  // The host sends again the vertices of a block that had not left when the
  // output fell quiet. The block's first vertex has output number `first`,
  // counted from 0 in the run.
  task automatic resend(int first, int count);
    int out;
    out = quiet_count - first;
    if (out < 0 || out > count) begin
      fail($sformatf("%0d vertices out, expected %0d to %0d before the block is sent again",
                     quiet_count, first, first + count));
    end
    $display("tnl_tb: %0d of %0d vertices of the block out, %0d sent again", out, count, count - out);
    ip++;
    for (int i = 0; i < out; i++) begin
      if (!stim_header(ip)) begin
        fail($sformatf("stimulus entry %0d: block to send again is short", ip));
      end
      skip_packet();
    end
  endtask

  // Packets lost behind a held configuration packet. A marker before the
  // held packet's header says what the ports must show when the next fabric
  // reset falls: the words taken from that header on, the last vertex ahead
  // of the packet still due, and for a full FIFO a word waiting at the closed
  // port. The decoder's own state at that moment is left to a probe outside
  // the bench.
  localparam logic [7:0] OP_HELD = 8'h0F;

  bit          held_open = 0;
  int          held_number = 0;
  logic [63:0] held_header = 0;
  int          held_words = 0;
  int          held_taken = 0;
  longint      held_last = 0;
  bit          held_full = 0;

  task automatic open_held(logic [7:0] argument, logic [63:0] data);
    if (held_open) begin
      fail($sformatf("held packet %0d: no fabric reset before the next one", held_number));
    end
    if (!stim_header(ip + 1)) begin
      fail($sformatf("stimulus entry %0d: no packet after a held-packet marker", ip));
    end
    held_open = 1'b1;
    held_number++;
    held_header = stim[ip + 1][63:0];
    held_words = int'(data[15:0]);
    held_last = longint'(data[47:16]);
    held_full = argument[0];
    held_taken = 0;
  endtask

  always @(posedge fabric_clk) begin
    if (held_open && pkt_valid && pkt_ready && fabric_rst_n) begin
      held_taken <= held_taken + 1;
    end
  end

  task automatic check_held();
    longint out;
    out = vertex_count + lossy_skipped;
    $display("tnl_tb: held packet %0d (type %0d) at core cycle %0d: %0d words taken from its header on, %0d required; vertices out %0d, the last ahead of it is %0d; pkt_valid %0d and pkt_ready %0d",
             held_number, held_header[59:56], core_cycle, held_taken, held_words, out, held_last, recover_valid,
             recover_ready);
    if (held_taken < held_words) begin
      fail($sformatf("held packet %0d: %0d words taken before the fabric reset, %0d required",
                     held_number, held_taken, held_words));
    end
    if (out > held_last) begin
      fail($sformatf("held packet %0d: vertex %0d, the last ahead of it, left before the fabric reset",
                     held_number, held_last));
    end
    if (held_full && !(recover_valid && !recover_ready)) begin
      fail($sformatf("held packet %0d: port open at the fabric reset (pkt_valid %0d, pkt_ready %0d)",
                     held_number, recover_valid, recover_ready));
    end
  endtask

  // the flag stays up until the release, so that a probe can read it at the fall
  always @(negedge fabric_rst_n) begin
    if (held_open) begin
      check_held();
    end
  end

  always @(posedge fabric_rst_n) begin
    held_open <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (held_open && stim_op(ip) == OP_END) begin
      fail($sformatf("held packet %0d: no fabric reset before the end", held_number));
    end
  end

  task automatic check_store(int address, logic [63:0] word);
    if (store_words[address] !== word) begin
      fail($sformatf("microcode store word %0d holds %016x, the image has %016x",
                     address, store_words[address], word));
    end
    if (address == STORE_WORDS - 1) begin
      $display("tnl_tb: microcode store holds the image at core cycle %0d", core_cycle);
    end
  endtask

  task automatic run_driver();
    logic [63:0] data;
    logic [7:0]  argument;
    ip = 1;
    forever begin
      handle_resets();
      data = stim[ip][63:0];
      argument = stim[ip][71:64];
      case (stim_op(ip))
        OP_WORD: begin
          if (!finish_then_reload && !packet_open && !stim_header(ip)) begin
            fail($sformatf("stimulus entry %0d is a payload word outside a packet", ip));
          end
          send_word(data, stim[ip][64]);
        end
        OP_GAP: begin
          idle_fabric(longint'(data));
          ip++;
        end
        OP_WAIT: begin
          idle_core(longint'(data));
          ip++;
        end
        OP_DRAIN: begin
          drain(int'(data));
          ip++;
        end
        OP_RESET: begin
          if ((int'(argument) & RESET_BEATS) != 0) begin
            split_reset_data = data;
            ready_mode = READY_SPLIT;
          end else begin
            trigger_armed = 1'b1;
            trigger_attached = 1'b0;
            trigger_kind = int'(argument);
            trigger_position = int'(data[7:0]);
            trigger_data = data;
          end
          ip++;
        end
        OP_SEGMENT: begin
          fail($sformatf("stimulus entry %0d: segment reached without a core reset", ip));
        end
        OP_RECOVER: begin
          fail($sformatf("stimulus entry %0d: recovery reached without a fabric reset", ip));
        end
        OP_STORE: begin
          check_store(int'(argument), data);
          ip++;
        end
        OP_SILENT: begin
          silent = argument[0];
          word_limit = argument[0] ? int'(data[31:0]) : 0;
          ip++;
        end
        OP_QUIET: begin
          wait_quiet(longint'(data));
          ip++;
        end
        OP_RESEND: begin
          resend(int'(data[31:0]), int'(data[47:32]));
        end
        OP_HELD: begin
          open_held(argument, data);
          ip++;
        end
        OP_READY: begin
          ready_mode = int'(argument);
          ready_low_length = int'(data[15:0]);
          ready_high_length = int'(data[31:16]);
          ready_probability = int'(data[39:32]);
          ip++;
        end
        OP_ENABLES: begin
          enable_action(int'(argument), data);
          ip++;
        end
        OP_TEST: begin
          if (!core_rst_n || !fabric_rst_n) begin
            fail("test_mode changed during a reset");
          end
          test_mode = argument[0];
          $display("tnl_tb: test_mode %0d at core cycle %0d", test_mode, core_cycle);
          ip++;
        end
        OP_END: begin
          pkt_valid = 1'b0;
          break;
        end
        default: fail($sformatf("stimulus entry %0d has unknown op %02x", ip, stim_op(ip)));
      endcase
    end
  endtask

  // vtx_ready patterns
  always @(posedge core_clk) begin
    case (ready_mode)
      READY_HIGH: begin
        vtx_ready <= 1'b1;
      end
      READY_RANDOM: begin
        vtx_ready <= ($urandom_range(0, 255) < ready_probability);
      end
      READY_BURSTS: begin
        if (ready_count <= 0) begin
          vtx_ready <= ~vtx_ready;
          ready_count <= vtx_ready ? ready_low_length : ready_high_length;
        end else begin
          ready_count <= ready_count - 1;
        end
      end
      READY_LOW: begin
        vtx_ready <= 1'b0;
      end
      READY_SPLIT: begin
        // the colour beat after the next vertex start waits for the core reset
        if (core_rst_n && vtx_valid && vtx_ready && vtx_data[127]) begin
          vtx_ready <= 1'b0;
          ready_mode <= READY_LOW;
          split_pending = 1'b1;
          fire_reset(RESET_CORE, split_reset_data);
        end else begin
          vtx_ready <= 1'b1;
        end
      end
      default: begin
        vtx_ready <= 1'b1;
      end
    endcase
  end

  // output checker
  function automatic logic [7:0] exp_tag(int index);
    return expected[index][135:128];
  endfunction

  // true when every entry before the target is a lossy beat or a mark
  function automatic bit reached(int target);
    for (int i = exp_index; i < target; i++) begin
      if (exp_tag(i) != TAG_LOSSY && exp_tag(i) != TAG_MARK) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_rate(int vertices, int least, int most);
    longint cycles;
    cycles = core_cycle - measure_start;
    $display("tnl_tb: %0d vertices in %0d core cycles, %0d to %0d by the cycle model",
             vertices, cycles, least, most);
    if (cycles < longint'(least) || cycles > longint'(most)) begin
      fail($sformatf("%0d vertices took %0d core cycles, the cycle model gives %0d to %0d",
                     vertices, cycles, least, most));
    end
  endtask

  task automatic note_gap();
    if (core_cycle - gap_last > gap_longest) begin
      gap_longest = core_cycle - gap_last;
    end
    gap_last = core_cycle;
  endtask

  task automatic close_gap_window(int vertices, int limit);
    note_gap();
    gap_open = 1'b0;
    $display("tnl_tb: longest time between vertex starts over %0d vertices: %0d core cycles, limit %0d",
             vertices, gap_longest, limit);
    if (gap_longest >= longint'(limit)) begin
      fail($sformatf("%0d core cycles between two vertices, not below %0d", gap_longest, limit));
    end
  endtask

  task automatic apply_marks();
    logic [127:0] data;
    while (exp_tag(exp_index) == TAG_MARK) begin
      data = expected[exp_index][127:0];
      case (int'(data[7:0]))
        1: $display("FIGURE window_start_ns %0d", longint'($realtime));
        2: $display("FIGURE window_end_ns %0d", longint'($realtime));
        3, 5, 7: measure_start = core_cycle;
        4: $display("FIGURE cycles_per_vertex %0.2f",
                    real'(core_cycle - measure_start) / real'(data[47:16]));
        6: $display("FIGURE cycles_per_vertex_shininess128 %0.2f",
                    real'(core_cycle - measure_start) / real'(data[47:16]));
        8: check_rate(int'(data[47:16]), int'(data[95:64]), int'(data[127:96]));
        9: begin
          gap_open = 1'b1;
          gap_last = core_cycle;
          gap_longest = 0;
        end
        10: close_gap_window(int'(data[47:16]), int'(data[127:96]));
        default: fail($sformatf("unknown mark %0d at expected entry %0d", data[7:0], exp_index));
      endcase
      exp_index++;
    end
  endtask

  // a lossy vertex that did not come out is passed over
  task automatic skip_lost_vertices(logic [127:0] beat);
    while (exp_tag(exp_index) == TAG_LOSSY && expected[exp_index][127] &&
           expected[exp_index][127:0] != beat) begin
      exp_index++;
      while (exp_tag(exp_index) == TAG_LOSSY && !expected[exp_index][127]) begin
        exp_index++;
      end
      lossy_skipped++;
      apply_marks();
    end
  endtask

  task automatic check_beat(logic [127:0] beat);
    logic [7:0] tag;
    if (after_core_reset && !beat[127]) begin
      fail($sformatf("first beat after a core reset has no vertex marker: %032x", beat));
    end
    after_core_reset = 1'b0;
    if (silent) begin
      fail($sformatf("beat %0d left in a silent window: %032x", beat_count, beat));
    end
    if (beat[127] && (beat[119] || beat[117:96] != 0)) begin
      fail($sformatf("beat %0d has header bits 119 or 117:96 set: %032x", beat_count, beat));
    end
    apply_marks();
    if (beat[127]) begin
      skip_lost_vertices(beat);
    end
    if (gap_open && beat[127]) begin
      note_gap();
    end
    tag = exp_tag(exp_index);
    if (tag == TAG_END || tag == TAG_SEGMENT) begin
      fail($sformatf("beat %0d not expected: %032x", beat_count, beat));
    end
    if (tag != TAG_BEAT && tag != TAG_LOSSY) begin
      fail($sformatf("expected entry %0d has unknown tag %02x", exp_index, tag));
    end
    if (expected[exp_index][127:0] != beat && !failed) begin
      $display("tnl_tb: first mismatch at beat %0d (vertex %0d), expected entry %0d, core cycle %0d",
               beat_count, vertex_count, exp_index, core_cycle);
      $display("tnl_tb:   expected %032x", expected[exp_index][127:0]);
      $display("tnl_tb:   got      %032x", beat);
      if (beat[127] && expected[exp_index][118] != beat[118]) begin
        fail($sformatf("beat %0d mismatch, w flag %0d where %0d is expected", beat_count, beat[118],
                       expected[exp_index][118]));
      end
      fail($sformatf("beat %0d mismatch", beat_count));
    end
    if (beat[127]) begin
      vertex_count++;
      flagged_count += int'(beat[118]);
    end
    beat_count++;
    exp_index++;
    last_progress = core_cycle;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (checking && vtx_valid) begin
        fail("vtx_valid high during a core reset");
      end
    end else if (checking && vtx_valid && vtx_ready) begin
      check_beat(vtx_data);
    end
  end

  // watchdogs
  always @(posedge core_clk) begin
    if (checking && core_cycle - run_start_cycle > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog after %0d core cycles, at expected entry %0d, stimulus entry %0d",
                     watchdog_cycles, exp_index, ip));
    end
    if (checking && core_cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d core cycles, at expected entry %0d, stimulus entry %0d",
                     STALL_LIMIT, exp_index, ip));
    end
  end

  // run sequence
  string case_folder;
  string stim_file;
  string expect_file;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.142;
    end
    fabric_period = 10.0;
    nominal_clocks = core_period > 7.07 && core_period < 7.22;
    core_phase = real'($urandom_range(0, 999)) / 1000.0 * core_period;
    fabric_phase = real'($urandom_range(0, 999)) / 1000.0 * fabric_period;
    clocks_set = 1'b1;

    // The release 1.3.1 copy runs from the project's root with the cases
    // that its own model wrote.
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "build/eco/src/tests/cases";
    end
    stim_file = $sformatf("%s/%s.stim", case_folder, test_name);
    expect_file = $sformatf("%s/%s.exp", case_folder, test_name);
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = {OP_END, 72'h0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = {TAG_END, 128'h0};
    end
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    if (stim_op(0) != OP_SETUP || stim[0][31:0] == 0) begin
      fail($sformatf("no stimulus in %s", stim_file));
    end
    watchdog_cycles = int'(stim[0][31:0]);
    store_seed = longint'(stim[0][63:32]);
    $display("tnl_tb: test %s, core period %0.3f ns, fabric period %0.3f ns, phases %0.3f and %0.3f ns",
             test_name, core_period, fabric_period, core_phase, fabric_phase);

    // power-up reset, pins released in a random order
    pkt_valid = 1'b0;
    pkt_data = '0;
    vtx_ready = 1'b0;
    ready_mode = READY_HIGH;
    #1;
    check_models_bound();
    check_gates_bound();

    // In simulation a reset that is low from time zero reaches a flop only at
    // its next clock edge, and a unit behind a closed gate may miss that edge.
    // The pins therefore start high until both synchronizers are released, and
    // their fall then clears every flop at once, as the level does in silicon.
    // Nothing is judged before the fall.
    fork
      repeat (2) @(posedge core_clk);
      repeat (2) @(posedge fabric_clk);
    join
    step_off_edges();
    checking = 1'b1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    repeat (8) @(posedge fabric_clk);
    #(real'($urandom_range(0, 9000)) / 1000.0);
    step_off_edges();
    if ($urandom_range(0, 1) == 0) begin
      core_rst_n = 1'b1;
      #(fabric_period * 0.37);
      step_off_edges();
      fabric_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
      #(core_period * 0.37);
      step_off_edges();
      core_rst_n = 1'b1;
    end
    run_start_cycle = core_cycle;
    last_progress = core_cycle;
    recovery_pending = 1'b1;
    fabric_step();

    run_driver();

    while (!reached_end()) begin
      @(posedge core_clk);
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);
    if (lossy_skipped > 0) begin
      $display("tnl_tb: %0d vertices lost to fabric resets, as allowed", lossy_skipped);
    end
    print_enables();
    check_gate_edges();
    for (int i = 0; i < 6; i++) begin
      if (recovery_count[i] > 0) begin
        $display("tnl_tb: recovery after %s (%0d): %0d to %0d fabric cycles",
                 recovery_label(i), recovery_count[i], recovery_least[i], recovery_most[i]);
      end
    end
    if (!nominal_clocks) begin
      $display("tnl_tb: recovery windows of single resets not checked at this core period");
    end
    $display("tnl_tb: %0d words sent, %0d beats and %0d vertices checked, %0d resets, worst recovery %0d fabric cycles",
             words_taken, beat_count, vertex_count, resets_applied, recovery_worst);
    $display("tnl_tb: %0d vertices with the w flag", flagged_count);
    if (split_beats > 0) begin
      $display("tnl_tb: %0d core resets between the beats of a vertex", split_beats);
    end
    $display("FIGURE cycles %0d", core_cycle - run_start_cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  function automatic bit reached_end();
    int index;
    index = exp_index;
    while (exp_tag(index) != TAG_END) begin
      if (exp_tag(index) != TAG_LOSSY && exp_tag(index) != TAG_MARK) begin
        return 1'b0;
      end
      index++;
    end
    return 1'b1;
  endfunction

endmodule
