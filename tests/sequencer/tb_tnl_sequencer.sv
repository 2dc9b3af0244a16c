// Unit bench of tnl_sequencer with timing models of the other units
`timescale 1ns / 100ps

module tb_tnl_sequencer;
  import sequencer_reference_pkg::*;
  import sequencer_cases_pkg::*;

  parameter int LANES = 2;
  parameter int SEED  = 1;

  localparam logic [63:0] ROM_POISON = 64'h0fa5_a5a5_a5a5_a5a5;

  // free clock and root gates
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
  end

  always #5 clk = ~clk;

  logic cg_en_decoder;
  logic cg_en_sequencer;
  logic cg_en_lanes;
  logic cg_en_newton;
  logic cg_en_formatter;
  logic gate_decoder;
  logic gate_sequencer;
  logic gate_lanes;
  logic gate_newton;
  logic gate_formatter;

  // the gate cells latch their enable while the clock is low
  always @(negedge clk) begin
    gate_decoder   <= cg_en_decoder;
    gate_sequencer <= cg_en_sequencer;
    gate_lanes     <= cg_en_lanes;
    gate_newton    <= cg_en_newton;
    gate_formatter <= cg_en_formatter;
  end

  logic clk_decoder;
  logic clk_sequencer;
  logic clk_lanes;
  logic clk_newton;
  logic clk_formatter;

  assign clk_decoder   = clk & gate_decoder;
  assign clk_sequencer = clk & gate_sequencer;
  assign clk_lanes     = clk & gate_lanes;
  assign clk_newton    = clk & gate_newton;
  assign clk_formatter = clk & gate_formatter;

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // device under test
  logic            job_valid;
  logic [1:0]      job_kind;
  logic            job_buffer;
  logic [5:0]      job_count;
  logic            job_ready;
  logic            seq_idle;
  logic            lighting_en;
  logic [7:0]      light_en;
  logic [7:0]      light_dir;
  logic            two_sided;
  logic [3:0]      mv_level;
  logic            p_level;
  logic [31:0]     entry_table;
  logic            uc_en;
  logic [5:0]      uc_addr;
  logic [63:0]     uc_rdata;
  logic            mtx_ren;
  logic [7:0]      mtx_raddr;
  logic            lgt_ren;
  logic [7:0]      lgt_raddr;
  logic            scr_ren;
  logic [7:0]      scr_raddr;
  logic            ivb_ren;
  logic            ivb_rbuf;
  logic [7:0]      ivb_raddr;
  logic            op_valid;
  logic [2:0]      op_a_kind;
  logic [4:0]      op_a_reg;
  logic            op_a_block_exp;
  logic            op_exp_load;
  logic [1:0]      op_b_kind;
  logic [4:0]      op_b_reg;
  logic            op_ivb_buf;
  logic            op_ivb_half;
  logic            op_negate;
  logic            op_first;
  logic            op_last;
  logic [2:0]      op_wb_mode;
  logic [2:0]      op_dest_type;
  logic [7:0]      op_dest_addr;
  logic [1:0]      op_newton_op;
  logic            op_fsel;
  logic            op_clr_scan;
  logic            op_accumulate;
  logic            sb_release;
  logic [4:0]      sb_release_reg;
  logic [1:0]      nt_rsp_valid;
  logic [1:0][4:0] nt_rsp_dest;
  logic            emit_valid;
  logic [1:0]      emit_count;
  logic            emit_two_sided;
  logic            emit_ready;
  logic            fmt_busy;
  logic            fifo_rd_valid;
  logic            fifo_rd_flush;
  logic            decoder_active;
  logic            lane_active;
  logic            newton_busy;
  logic            formatter_active;

  tnl_sequencer #(
    .LANES (LANES)
  ) dut (
    .clk              (clk_sequencer),
    .free_clk         (clk),
    .rst_n            (rst_n),
    .clk_en           (cg_en_sequencer),
    .job_valid        (job_valid),
    .job_kind         (job_kind),
    .job_buffer       (job_buffer),
    .job_count        (job_count),
    .job_ready        (job_ready),
    .seq_idle         (seq_idle),
    .lighting_en      (lighting_en),
    .light_en         (light_en),
    .light_dir        (light_dir),
    .two_sided        (two_sided),
    .mv_level         (mv_level),
    .p_level          (p_level),
    .entry_table      (entry_table),
    .uc_en            (uc_en),
    .uc_addr          (uc_addr),
    .uc_rdata         (uc_rdata),
    .mtx_ren          (mtx_ren),
    .mtx_raddr        (mtx_raddr),
    .lgt_ren          (lgt_ren),
    .lgt_raddr        (lgt_raddr),
    .scr_ren          (scr_ren),
    .scr_raddr        (scr_raddr),
    .ivb_ren          (ivb_ren),
    .ivb_rbuf         (ivb_rbuf),
    .ivb_raddr        (ivb_raddr),
    .op_valid         (op_valid),
    .op_a_kind        (op_a_kind),
    .op_a_reg         (op_a_reg),
    .op_a_block_exp   (op_a_block_exp),
    .op_exp_load      (op_exp_load),
    .op_b_kind        (op_b_kind),
    .op_b_reg         (op_b_reg),
    .op_ivb_buf       (op_ivb_buf),
    .op_ivb_half      (op_ivb_half),
    .op_negate        (op_negate),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_wb_mode       (op_wb_mode),
    .op_dest_type     (op_dest_type),
    .op_dest_addr     (op_dest_addr),
    .op_newton_op     (op_newton_op),
    .op_fsel          (op_fsel),
    .op_clr_scan      (op_clr_scan),
    .op_accumulate    (op_accumulate),
    .sb_release       (sb_release),
    .sb_release_reg   (sb_release_reg),
    .nt_rsp_valid     (nt_rsp_valid),
    .nt_rsp_dest      (nt_rsp_dest),
    .emit_valid       (emit_valid),
    .emit_count       (emit_count),
    .emit_two_sided   (emit_two_sided),
    .emit_ready       (emit_ready),
    .fmt_busy         (fmt_busy),
    .fifo_rd_valid    (fifo_rd_valid),
    .fifo_rd_flush    (fifo_rd_flush),
    .decoder_active   (decoder_active),
    .lane_active      (lane_active),
    .newton_busy      (newton_busy),
    .formatter_active (formatter_active),
    .cg_en_decoder    (cg_en_decoder),
    .cg_en_sequencer  (cg_en_sequencer),
    .cg_en_lanes      (cg_en_lanes),
    .cg_en_newton     (cg_en_newton),
    .cg_en_formatter  (cg_en_formatter)
  );

  // error log
  int errors;

  function automatic void fail(string message);
    if (errors < 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  // microcode store, read data two cycles after the address and held
  logic [63:0] ucode [STORE_WORDS];
  int          store_reads;
  logic        uc_pending;
  logic [5:0]  uc_read_addr;

  always @(posedge clk) begin
    uc_pending   <= uc_en;
    uc_read_addr <= uc_addr;
    if (uc_pending) begin
      uc_rdata <= ucode[uc_read_addr];
    end
  end

  // a second ROM instance, to read out a fixed ROM for the reference
  logic [7:0]  probe_address;
  logic [63:0] probe_data;

  tnl_sequencer_rom u_rom_probe (
    .address (probe_address),
    .data    (probe_data)
  );

  // decoder: presents queued jobs on its own gated clock
  job_t job_queue[$];
  int   job_gap;
  int   jobs_accepted;

  assign fifo_rd_flush  = 1'b0;
  assign decoder_active = job_valid | (job_gap != 0);

  always @(posedge clk_decoder or negedge rst_n) begin
    if (!rst_n) begin
      job_valid  <= 1'b0;
      job_kind   <= '0;
      job_buffer <= 1'b0;
      job_count  <= '0;
      job_gap    <= 0;
    end else if (job_valid) begin
      if (job_ready) begin
        job_valid <= 1'b0;
        job_gap   <= $urandom_range(3);
        jobs_accepted++;
      end
    end else if (job_gap != 0) begin
      job_gap <= job_gap - 1;
    end else if (job_queue.size() != 0) begin
      job_t job;
      job        = job_queue.pop_front();
      job_valid  <= 1'b1;
      job_kind   <= 2'(job.kind);
      job_buffer <= 1'(job.buffer);
      job_count  <= 6'(job.count);
    end
  end

  // packets wait in the FIFO while jobs are queued
  always @(posedge clk) begin
    fifo_rd_valid <= job_queue.size() != 0;
  end

  // lanes: R2 to W2 timing, scoreboard release at W1
  typedef struct packed {
    logic       valid;
    logic       last;
    logic [2:0] dest_type;
    logic [4:0] dest;
    logic [1:0] newton_op;
  } stage_t;

  stage_t lane_stage [1:5];
  logic   lane_busy;

  always @(posedge clk_lanes or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        lane_stage[stage] <= '0;
      end
    end else begin
      lane_stage[1] <= {op_valid, op_last, op_dest_type, op_dest_addr[4:0], op_newton_op};
      for (int stage = 2; stage <= 5; stage++) begin
        lane_stage[stage] <= lane_stage[stage - 1];
      end
    end
  end

  always_comb begin
    lane_busy = 1'b0;
    for (int stage = 1; stage <= 5; stage++) begin
      lane_busy = lane_busy | lane_stage[stage].valid;
    end
  end

  assign sb_release     = lane_stage[4].valid & lane_stage[4].last & (lane_stage[4].dest_type == 3'd0);
  assign sb_release_reg = lane_stage[4].dest;
  assign lane_active    = op_valid | op_exp_load | op_clr_scan | lane_busy;

  // Newton unit: random latency per request, one response per lane and cycle
  // A fixed latency counts from the request at W1 to the response, as in the
  // Newton unit's own figures, and is used for throughput runs.
  logic newton_request;
  int   newton_due [2][$];
  int   newton_reg [2][$];
  int   newton_open;
  int   newton_max_latency;
  int   newton_log2_latency;
  int   newton_latency;

  assign newton_request = lane_stage[4].valid & lane_stage[4].last & (lane_stage[4].dest_type == 3'd1);
  assign newton_busy    = (newton_open != 0) | (nt_rsp_valid != 2'b00);

  always @(posedge clk_newton or negedge rst_n) begin
    if (!rst_n) begin
      nt_rsp_valid <= '0;
      nt_rsp_dest  <= '0;
      newton_open  <= 0;
    end else begin
      int open;
      open = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int pick;
        if (newton_request) begin
          if (newton_latency != 0) begin
            newton_due[lane].push_back(cycle - 1 + ((lane_stage[4].newton_op == 2'd2) ? newton_log2_latency : newton_latency));
          end else begin
            newton_due[lane].push_back(cycle + 1 + $urandom_range(newton_max_latency - 1));
          end
          newton_reg[lane].push_back(lane_stage[4].dest);
          if (newton_due[lane].size() > 2) begin
            fail($sformatf("lane %0d has %0d Newton operations in flight", lane, newton_due[lane].size()));
          end
        end
        pick = -1;
        for (int index = 0; index < newton_due[lane].size(); index++) begin
          if (newton_due[lane][index] <= cycle && (pick < 0 || newton_due[lane][index] < newton_due[lane][pick])) begin
            pick = index;
          end
        end
        if (pick >= 0) begin
          nt_rsp_valid[lane] <= 1'b1;
          nt_rsp_dest[lane]  <= 5'(newton_reg[lane][pick]);
          newton_due[lane].delete(pick);
          newton_reg[lane].delete(pick);
        end else begin
          nt_rsp_valid[lane] <= 1'b0;
        end
        open += newton_due[lane].size();
      end
      newton_open <= open;
    end
  end

  // formatter: busy for a random time after each hand-over, or a fixed one
  int   format_left;
  logic format_ready;
  int   format_cycles;

  assign fmt_busy         = format_left != 0;
  assign emit_ready       = format_ready & ~fmt_busy & cg_en_formatter;
  assign formatter_active = fmt_busy;

  always @(posedge clk_formatter or negedge rst_n) begin
    if (!rst_n) begin
      format_left  <= 0;
      format_ready <= 1'b0;
    end else begin
      if (emit_valid & emit_ready) begin
        format_left <= (format_cycles != 0) ? format_cycles : 1 + $urandom_range(9);
      end else if (format_left != 0) begin
        format_left <= format_left - 1;
      end
      format_ready <= (format_cycles != 0) || ($urandom_range(9) < 6);
    end
  end

  // checks against the expected program order
  expectation expected;
  int         op_index;
  int         emit_index;
  int         reg_ready [32];
  int         newton_wait [2][32];
  int         last_bank_write;
  int         last_write;
  int         last_response;
  int         last_hand_over;
  int         syncs_done;
  int         staging_total [int];
  int         staging_done [int];
  int         mac_cycles[$];
  int         op_cycles[$];

  typedef struct {
    int when;
    int seq;
  } staging_t;

  staging_t staging_queue[$];

  typedef struct {
    int bank;
    int addr;
    int ivb;
    int ivb_addr;
    int ivb_buf;
  } read_t;

  read_t read_now;
  read_t read_d1;
  read_t read_d2;

  function automatic void check_field(string name, int seen, int want);
    if (seen != want) begin
      fail($sformatf("op %0d: %s is %0d, expected %0d", op_index - 1, name, seen, want));
    end
  endfunction

  function automatic void check_ready(string name, int number);
    if (reg_ready[number] > cycle) begin
      fail($sformatf("op %0d: %s r%0d read before its write (ready at %0d)", op_index - 1, name, number, reg_ready[number]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (newton_wait[lane][number] != 0) begin
        fail($sformatf("op %0d: %s r%0d read with a Newton result pending in lane %0d", op_index - 1, name, number, lane));
      end
    end
  endfunction

  function automatic void check_op();
    op_t want;
    int  kind;
    if (op_valid + op_exp_load + op_clr_scan != 1) begin
      fail("more than one operation kind at R2");
    end
    kind = op_valid ? OP_MAC : op_exp_load ? OP_EXP : OP_CLRS;
    if (op_index >= expected.ops.size()) begin
      fail($sformatf("unexpected operation of kind %0d", kind));
      return;
    end
    want = expected.ops[op_index];
    op_index++;
    op_cycles.push_back(cycle);
    check_field("kind", kind, want.kind);

    // reads issued at R0
    check_field("bank", read_d2.bank, want.bank);
    if (want.bank >= 0) begin
      check_field("bank address", read_d2.addr, want.bank_addr);
      if (cycle - 2 <= last_bank_write) begin
        fail($sformatf("op %0d: bank read at R0 %0d before the bank write at %0d", op_index - 1, cycle - 2, last_bank_write));
      end
    end
    check_field("buffer read", read_d2.ivb, want.ivb);
    if (want.ivb != 0) begin
      check_field("buffer address", read_d2.ivb_addr, want.ivb_addr);
      check_field("buffer select", read_d2.ivb_buf, want.ivb_buf);
      check_field("op_ivb_buf", int'(op_ivb_buf), want.ivb_buf);
    end

    // lane controls
    if (kind == OP_EXP) begin
      check_field("op_a_kind", int'(op_a_kind), want.a_kind);
    end
    if (kind == OP_MAC) begin
      mac_cycles.push_back(cycle);
      check_field("op_a_kind", int'(op_a_kind), want.a_kind);
      check_field("op_a_block_exp", int'(op_a_block_exp), want.a_block_exp);
      check_field("op_b_kind", int'(op_b_kind), want.b_kind);
      check_field("op_ivb_half", int'(op_ivb_half), want.ivb_half);
      check_field("op_negate", int'(op_negate), want.negate);
      check_field("op_first", int'(op_first), want.first);
      check_field("op_last", int'(op_last), want.last);
      check_field("op_wb_mode", int'(op_wb_mode), want.wb_mode);
      check_field("op_dest_type", int'(op_dest_type), want.dest_type);
      check_field("op_dest_addr", int'(op_dest_addr), want.dest_addr);
      check_field("op_newton_op", int'(op_newton_op), want.newton_op);
      check_field("op_fsel", int'(op_fsel), want.fsel);
      check_field("op_accumulate", int'(op_accumulate), want.accumulate);
      if (want.a_reg >= 0) begin
        check_field("op_a_reg", int'(op_a_reg), want.a_reg);
        check_ready("A", want.a_reg);
      end
      if (want.b_reg >= 0) begin
        check_field("op_b_reg", int'(op_b_reg), want.b_reg);
        check_ready("B", want.b_reg);
      end
      if (want.first != 0 && (want.dest_type == 0 || want.dest_type == 1)) begin
        check_ready("destination", want.dest_addr % 32);
      end
    end

    // everything ahead of a SYNC is written before the next operation issues
    if (want.sync_seq > syncs_done) begin
      if (cycle - 2 <= last_write) begin
        fail($sformatf("op %0d: issued at %0d after SYNC, before the write at %0d", op_index - 1, cycle - 2, last_write));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int number = 0; number < 32; number++) begin
          if (newton_wait[lane][number] != 0) begin
            fail($sformatf("op %0d: issued after SYNC with a Newton result pending", op_index - 1));
          end
        end
      end
      if (cycle - 2 <= last_response) begin
        fail($sformatf("op %0d: issued after SYNC in the cycle of a Newton response", op_index - 1));
      end
      syncs_done = want.sync_seq;
    end

    // results now on their way to W2
    last_write = cycle + 5;
    if (kind == OP_MAC && want.last != 0) begin
      case (want.dest_type)
        0: begin
          reg_ready[want.dest_addr % 32] = cycle + 6;
        end
        1: begin
          for (int lane = 0; lane < LANES; lane++) begin
            newton_wait[lane][want.dest_addr % 32]++;
          end
        end
        2: begin
          staging_t write;
          write.when = cycle + 5;
          write.seq  = want.emit_seq;
          staging_queue.push_back(write);
        end
        4, 5, 6: begin
          last_bank_write = cycle + 5;
        end
        default: begin
        end
      endcase
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && expected != null) begin
      // reads at R0
      read_now.bank     = mtx_ren ? 0 : lgt_ren ? 1 : scr_ren ? 2 : -1;
      read_now.addr     = mtx_ren ? int'(mtx_raddr) : lgt_ren ? int'(lgt_raddr) : int'(scr_raddr);
      read_now.ivb      = int'(ivb_ren);
      read_now.ivb_addr = int'(ivb_raddr);
      read_now.ivb_buf  = int'(ivb_rbuf);
      if (int'(mtx_ren) + int'(lgt_ren) + int'(scr_ren) > 1) begin
        fail("two bank reads in one cycle");
      end

      // Newton responses write at the end of this cycle
      for (int lane = 0; lane < LANES; lane++) begin
        if (nt_rsp_valid[lane]) begin
          if (newton_wait[lane][nt_rsp_dest[lane]] == 0) begin
            fail($sformatf("unexpected Newton response to r%0d", nt_rsp_dest[lane]));
          end else begin
            newton_wait[lane][nt_rsp_dest[lane]]--;
          end
          if (reg_ready[nt_rsp_dest[lane]] <= cycle) begin
            reg_ready[nt_rsp_dest[lane]] = cycle + 1;
          end
          last_response = cycle;
        end
      end

      // hand-over to the formatter
      if (emit_valid & emit_ready) begin
        if (emit_index >= expected.emits.size()) begin
          fail("unexpected EMIT");
        end else begin
          if (int'(emit_count) != expected.emits[emit_index].count) begin
            fail($sformatf("EMIT %0d count %0d, expected %0d", emit_index, emit_count, expected.emits[emit_index].count));
          end
          if (int'(emit_two_sided) != expected.emits[emit_index].two_sided) begin
            fail($sformatf("EMIT %0d two-sided %0d", emit_index, emit_two_sided));
          end
          if (staging_done[emit_index] != staging_total[emit_index]) begin
            fail($sformatf("EMIT %0d with %0d of %0d staging writes done", emit_index, staging_done[emit_index], staging_total[emit_index]));
          end
        end
        if (!gate_formatter) begin
          fail("formatter took an EMIT with its clock stopped");
        end
        emit_index++;
        last_hand_over = cycle;
      end

      // staging writes at W2
      while (staging_queue.size() != 0 && staging_queue[0].when == cycle) begin
        staging_t write;
        write = staging_queue.pop_front();
        if (write.seq != emit_index || cycle <= last_hand_over) begin
          fail($sformatf("staging write of EMIT %0d while EMIT %0d is next", write.seq, emit_index));
        end
        if (fmt_busy) begin
          fail("staging write while the formatter is busy");
        end
        if (!gate_formatter) begin
          fail("staging write with the formatter clock stopped");
        end
        staging_done[write.seq]++;
      end

      // operation at R2
      if (op_valid | op_exp_load | op_clr_scan) begin
        check_op();
      end

      // clock enables
      if ((op_valid | op_exp_load | op_clr_scan | lane_busy | (nt_rsp_valid != 2'b00)) && !gate_lanes) begin
        fail("lane work with the lane clock stopped");
      end
      if ((newton_request || newton_open != 0) && !gate_newton) begin
        fail("Newton work with the Newton clock stopped");
      end
      if (job_valid && job_ready && !(gate_decoder && gate_sequencer)) begin
        fail("job taken with a clock stopped");
      end
      if ((uc_en | mtx_ren | lgt_ren | scr_ren | ivb_ren | emit_valid) && !gate_sequencer) begin
        fail("sequencer output active with its clock stopped");
      end
      if (seq_idle && (lane_busy || op_valid || op_exp_load || op_clr_scan || newton_open != 0 || emit_valid || staging_queue.size() != 0)) begin
        fail("seq_idle with work in flight");
      end

      if (uc_en) begin
        store_reads++;
      end

      read_d2 = read_d1;
      read_d1 = read_now;
    end
  end

  // test driver
  int tests_passed;
  int tests_failed;
  bit hung;

  function automatic int expected_progress();
    return ((op_index < expected.ops.size()) ? op_index : expected.ops.size())
         + ((emit_index < expected.emits.size()) ? emit_index : expected.emits.size());
  endfunction

  task automatic run_test(test_case tc);
    int start_errors;
    int waited;
    int settle;
    int quiet;
    int progress;
    start_errors = errors;
    foreach (tc.problems[index]) begin
      fail($sformatf("%s: %s", tc.name, tc.problems[index]));
    end

    // the decoder changes programs and state only while the sequencer is idle
    settle = 0;
    while (!seq_idle || job_valid) begin
      @(posedge clk);
      settle++;
      if (settle >= 10000) begin
        hung = 1;
        tests_failed++;
        $display("FAIL %s: not run, the sequencer stays busy", tc.name);
        return;
      end
    end
    for (int index = 0; index < STORE_WORDS; index++) begin
      ucode[index] = tc.image[index];
    end
    // the ROM holds a VMAC below its own range, which shows a store word taken from it
    for (int index = 0; index < SPACE_WORDS; index++) begin
      rom_words[index] = (index < STORE_WORDS) ? ROM_POISON : tc.image[index];
    end
    entry_table = tc.image[0][31:0];
    lighting_en = 1'(tc.cfg.lighting_en);
    light_en    = 8'(tc.cfg.light_en);
    light_dir   = 8'(tc.cfg.light_dir);
    two_sided   = 1'(tc.cfg.two_sided);
    mv_level    = 4'(tc.cfg.mv_level);
    p_level     = 1'(tc.cfg.p_level);

    // expected stream, and the hand-worked operations in it
    expected = new(LANES);
    foreach (tc.jobs[index]) begin
      expected.run_job(tc.image, tc.cfg, tc.jobs[index].kind, tc.jobs[index].buffer, tc.jobs[index].count);
    end
    if (expected.failed != 0) begin
      fail($sformatf("%s: reference program did not end", tc.name));
    end
    foreach (tc.spots[index]) begin
      check_spot(tc.spots[index]);
    end
    op_index   = 0;
    emit_index = 0;
    syncs_done = 0;
    staging_total.delete();
    staging_done.delete();
    mac_cycles.delete();
    op_cycles.delete();
    for (int seq = 0; seq <= expected.emits.size(); seq++) begin
      staging_total[seq] = 0;
      staging_done[seq]  = 0;
    end
    foreach (expected.ops[index]) begin
      if (expected.ops[index].kind == OP_MAC && expected.ops[index].last != 0 && expected.ops[index].dest_type == 2) begin
        staging_total[expected.ops[index].emit_seq]++;
      end
    end

    // hand the jobs to the decoder and run to the end
    @(negedge clk);
    store_reads = 0;
    foreach (tc.jobs[index]) begin
      job_queue.push_back(tc.jobs[index]);
    end
    // a hang shows as no operation and no EMIT for a thousand cycles
    waited = 0;
    quiet  = 0;
    // operations beyond the expected list are no progress, so a runaway program shows as a hang too
    forever begin
      progress = expected_progress();
      @(posedge clk);
      waited++;
      quiet = (expected_progress() == progress) ? quiet + 1 : 0;
      if (job_queue.size() == 0 && !job_valid && seq_idle && op_index == expected.ops.size() && emit_index == expected.emits.size()) begin
        break;
      end
      if (quiet >= 1000) begin
        fail($sformatf("%s: hang with %0d of %0d operations and %0d of %0d EMITs", tc.name, op_index, expected.ops.size(), emit_index, expected.emits.size()));
        break;
      end
    end

    // with no packets every root gate closes once the formatter is done
    settle = 0;
    while (fmt_busy && settle < 1000) begin
      @(posedge clk);
      settle++;
    end
    repeat (6) @(posedge clk);
    if (cg_en_decoder | cg_en_sequencer | cg_en_lanes | cg_en_newton | cg_en_formatter) begin
      fail($sformatf("%s: clock enables %b still high in idle", tc.name, {cg_en_decoder, cg_en_sequencer, cg_en_lanes, cg_en_newton, cg_en_formatter}));
    end
    if (op_index != expected.ops.size() || emit_index != expected.emits.size()) begin
      fail($sformatf("%s: %0d of %0d operations, %0d of %0d EMITs", tc.name, op_index, expected.ops.size(), emit_index, expected.emits.size()));
    end
    if (tc.burst != 0) begin
      check_bursts(tc.burst);
    end
    if (tc.store_reads >= 0 && store_reads > tc.store_reads) begin
      fail($sformatf("%s: %0d store reads, at most %0d expected", tc.name, store_reads, tc.store_reads));
    end

    if (errors == start_errors) begin
      tests_passed++;
      $display("PASS %s: %0d operations, %0d EMITs, %0d cycles", tc.name, expected.ops.size(), expected.emits.size(), waited);
      if (tc.store_reads >= 0) begin
        $display("     %0d store reads", store_reads);
      end
    end else begin
      tests_failed++;
      $display("FAIL %s", tc.name);
    end
    if (tc.measure != 0) begin
      report_throughput(tc);
    end
  endtask

  function automatic void check_spot(spot_t spot);
    op_t op;
    if (spot.index >= expected.ops.size()) begin
      fail($sformatf("hand-worked op %0d missing", spot.index));
      return;
    end
    op = expected.ops[spot.index];
    if (op.bank != spot.bank || (spot.bank >= 0 && op.bank_addr != spot.addr) || op.a_reg != spot.a_reg || op.b_reg != spot.b_reg || op.negate != spot.negate) begin
      fail($sformatf("hand-worked op %0d: bank %0d addr %0d a r%0d b r%0d neg %0d", spot.index, op.bank, op.bank_addr, op.a_reg, op.b_reg, op.negate));
    end
  endfunction

  // runs of independent single-cycle VMACs reach R2 on consecutive cycles
  function automatic void check_bursts(int burst);
    int gaps;
    gaps = 0;
    for (int index = 1; index < mac_cycles.size(); index++) begin
      if (index % burst != 0 && mac_cycles[index] != mac_cycles[index - 1] + 1) begin
        gaps++;
      end
    end
    if (gaps != 0) begin
      fail($sformatf("%0d bubbles between independent VMACs", gaps));
    end
    if (mac_cycles.size() > burst) begin
      $display("     %0d cycles from the last MAC of one pair to the first of the next", mac_cycles[burst] - mac_cycles[burst - 1]);
    end
  endfunction

  // Steady-state period of the runs of the last job, from the first operation
  // of one run to that of the next, and the schedule of one run by word.
  function automatic void report_throughput(test_case tc);
    int  count;
    int  runs;
    int  first;
    int  last;
    int  start;
    int  stop;
    int  index;
    real period;
    count = tc.jobs[tc.jobs.size() - 1].count;
    runs  = (LANES == 1) ? count : (count + 1) / 2;
    last  = expected.run_first.size() - 1;
    first = last - runs + 3;
    if (first >= last || expected.run_first[last] >= op_cycles.size()) begin
      fail($sformatf("%s: too few runs to measure", tc.name));
      return;
    end
    period = real'(op_cycles[expected.run_first[last]] - op_cycles[expected.run_first[first]]) / real'(last - first);
    $display("     %0.1f cycles per pair over runs %0d to %0d (%0d operations per pair)",
             (LANES == 1) ? 2.0 * period : period, first, last, (LANES == 1) ? 2 * (expected.run_first[first + 1] - expected.run_first[first]) : expected.run_first[first + 1] - expected.run_first[first]);
    start = expected.run_first[first];
    stop  = expected.run_first[first + 1];
    index = start;
    while (index < stop) begin
      int word_end;
      word_end = index;
      while (word_end + 1 < stop && expected.ops[word_end + 1].word_seq == expected.ops[index].word_seq) begin
        word_end++;
      end
      $display("     %4d-%-4d word %3d", op_cycles[index] - op_cycles[start], op_cycles[word_end] - op_cycles[start], expected.ops[index].word_addr);
      index = word_end + 1;
    end
  endfunction

  initial begin
    int    seed;
    string image_file;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hung                = 0;
    newton_max_latency  = 20;
    newton_latency      = 0;
    newton_log2_latency = 0;
    format_cycles       = 0;
    probe_address       = 8'd0;
    errors              = 0;
    tests_passed        = 0;
    tests_failed        = 0;
    cycle               = 0;
    entry_table         = '0;
    lighting_en         = 1'b0;
    light_en            = '0;
    light_dir           = '0;
    two_sided           = 1'b0;
    mv_level            = '0;
    p_level             = 1'b0;
    last_bank_write     = -100;
    last_write          = -100;
    last_response       = -100;
    last_hand_over      = -100;
    for (int number = 0; number < 32; number++) begin
      reg_ready[number]      = 0;
      newton_wait[0][number] = 0;
      newton_wait[1][number] = 0;
    end
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // unit cases, or the assembled store image with the ROM it was built with
    begin
      test_case cases[$];
      if ($value$plusargs("store=%s", image_file)) begin
        logic [63:0] image [SPACE_WORDS];
        int          rom_used;
        for (int index = 0; index < SPACE_WORDS; index++) begin
          image[index] = '0;
        end
        $readmemh(image_file, image, 0, STORE_WORDS - 1);
        rom_used = 0;
        for (int index = STORE_WORDS; index < SPACE_WORDS; index++) begin
          probe_address = 8'(index);
          #1;
          image[index] = probe_data;
          if (probe_data != '0) begin
            rom_used++;
          end
        end
        if (image[0] == '0 || rom_used == 0) begin
          fail($sformatf("no program: entry table %h, %0d ROM words", image[0], rom_used));
        end
        newton_latency      = 18;
        newton_log2_latency = 14;
        format_cycles       = 4;
        void'($value$plusargs("newton=%d", newton_latency));
        void'($value$plusargs("newton_log2=%d", newton_log2_latency));
        void'($value$plusargs("format=%d", format_cycles));
        $display("store image %s, %0d ROM words, Newton %0d (LOG2 %0d), formatter %0d", image_file, rom_used, newton_latency, newton_log2_latency, format_cycles);
        sequencer_cases::programs(cases, image);
      end else begin
        sequencer_cases::all(cases);
      end
      // a sequencer that never goes idle again leaves the other cases unrun
      foreach (cases[index]) begin
        if (hung) begin
          tests_failed++;
          $display("FAIL %s: not run after a hang", cases[index].name);
        end else begin
          run_test(cases[index]);
        end
      end
    end

    $display("sequencer bench, LANES=%0d, seed %0d", LANES, seed);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || tests_passed == 0 || errors != 0) begin
      $fatal(1, "sequencer bench failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
