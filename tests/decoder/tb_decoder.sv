// Unit bench of tnl_decoder with FIFO, bank, buffer and sequencer models
`timescale 1ns / 1ps

module tb_decoder;

  localparam int FIFO_SIZE = 65536;
  localparam int MAX_JOBS  = 4096;

  // clocks, with a latch-based gate as in the kit's clock-gating cell
  logic clk = 1'b0;
  logic rst_n;
  logic clk_en;
  logic gate_open;
  logic dut_clk;
  int   stall_rate;

  always #5 clk = ~clk;

  always_latch begin
    if (!clk) begin
      gate_open = clk_en;
    end
  end

  assign dut_clk = clk & gate_open;

  always @(posedge clk) begin
    clk_en <= ($urandom_range(0, 99) >= stall_rate);
  end

  // DUT
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_take;
  logic        rd_flush;
  logic        job_valid;
  logic [1:0]  job_kind;
  logic        job_buffer;
  logic [5:0]  job_count;
  logic        job_ready;
  logic        seq_idle;
  logic        active;
  logic        lighting_en;
  logic [7:0]  light_en;
  logic [7:0]  light_dir;
  logic        two_sided;
  logic [3:0]  mv_level;
  logic        p_level;
  logic [31:0] entry_table;
  logic        cfg_own;
  logic        mtx_en;
  logic        mtx_we;
  logic [7:0]  mtx_addr;
  logic [31:0] mtx_wdata;
  logic [31:0] mtx_rdata;
  logic        lgt_en;
  logic        lgt_we;
  logic [7:0]  lgt_addr;
  logic [31:0] lgt_wdata;
  logic [1:0]  scr_en;
  logic        scr_we;
  logic [7:0]  scr_addr;
  logic [31:0] scr_wdata;
  logic [31:0] scr0_rdata;
  logic [31:0] scr1_rdata;
  logic        ivb_we;
  logic        ivb_sel;
  logic [7:0]  ivb_addr;
  logic [63:0] ivb_wdata;
  logic [63:0] ivb_wmask;
  logic        uc_we;
  logic [5:0]  uc_addr;
  logic [63:0] uc_wdata;

  tnl_decoder u_dut (
    .clk         (dut_clk),
    .rst_n       (rst_n),
    .clk_en      (clk_en),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_take     (rd_take),
    .rd_flush    (rd_flush),
    .job_valid   (job_valid),
    .job_kind    (job_kind),
    .job_buffer  (job_buffer),
    .job_count   (job_count),
    .job_ready   (job_ready),
    .seq_idle    (seq_idle),
    .active      (active),
    .lighting_en (lighting_en),
    .light_en    (light_en),
    .light_dir   (light_dir),
    .two_sided   (two_sided),
    .mv_level    (mv_level),
    .p_level     (p_level),
    .entry_table (entry_table),
    .cfg_own     (cfg_own),
    .mtx_en      (mtx_en),
    .mtx_we      (mtx_we),
    .mtx_addr    (mtx_addr),
    .mtx_wdata   (mtx_wdata),
    .mtx_rdata   (mtx_rdata),
    .lgt_en      (lgt_en),
    .lgt_we      (lgt_we),
    .lgt_addr    (lgt_addr),
    .lgt_wdata   (lgt_wdata),
    .scr_en      (scr_en),
    .scr_we      (scr_we),
    .scr_addr    (scr_addr),
    .scr_wdata   (scr_wdata),
    .scr0_rdata  (scr0_rdata),
    .scr1_rdata  (scr1_rdata),
    .ivb_we      (ivb_we),
    .ivb_sel     (ivb_sel),
    .ivb_addr    (ivb_addr),
    .ivb_wdata   (ivb_wdata),
    .ivb_wmask   (ivb_wmask),
    .uc_we       (uc_we),
    .uc_addr     (uc_addr),
    .uc_wdata    (uc_wdata)
  );

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // FIFO read side
  logic [63:0] fifo_mem [FIFO_SIZE];
  int          fifo_head = 0;
  int          fifo_tail = 0;
  logic        fifo_gap;
  logic        fifo_drop;
  int          gap_rate;

  assign rd_valid = (fifo_head != fifo_tail) & ~fifo_gap & ~fifo_drop;
  assign rd_data  = fifo_mem[fifo_head % FIFO_SIZE];

  always @(posedge clk) begin
    fifo_gap <= ($urandom_range(0, 99) < gap_rate);
    if (fifo_drop) begin
      fifo_head <= fifo_tail;
    end else if (rd_take) begin
      fifo_head <= fifo_head + 1;
    end
  end

  task automatic put(input logic [63:0] word);
    fifo_mem[fifo_tail % FIFO_SIZE] = word;
    fifo_tail++;
  endtask

  function automatic logic [63:0] header(input logic [7:0] kind, input logic [7:0] length,
                                         input logic [47:0] fields);
    return {kind, length, fields};
  endfunction

  // banks with the registered read data of the SRAM wrapper
  logic [31:0] mtx_mem [256];
  logic [31:0] lgt_mem [256];
  logic [31:0] scr_mem [2][256];
  logic [31:0] mtx_dout;
  logic [31:0] scr_dout [2];
  logic        mtx_read;
  logic [1:0]  scr_read;

  always @(posedge clk) begin
    mtx_read <= mtx_en & ~mtx_we;
    scr_read <= scr_en & {2{~scr_we}};

    if (mtx_en) begin
      if (mtx_we) begin
        mtx_mem[mtx_addr] <= mtx_wdata;
        mtx_dout          <= 32'hbad0_0bad;
      end else begin
        mtx_dout <= mtx_mem[mtx_addr];
      end
    end
    if (mtx_read) begin
      mtx_rdata <= mtx_dout;
    end

    if (lgt_en) begin
      if (lgt_we) begin
        lgt_mem[lgt_addr] <= lgt_wdata;
      end else begin
        fail("light bank read by the decoder");
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      if (scr_en[bank]) begin
        if (scr_we) begin
          scr_mem[bank][scr_addr] <= scr_wdata;
          scr_dout[bank]          <= 32'hbad0_0bad;
        end else begin
          scr_dout[bank] <= scr_mem[bank][scr_addr];
        end
      end
    end
    if (scr_read[0]) begin
      scr0_rdata <= scr_dout[0];
    end
    if (scr_read[1]) begin
      scr1_rdata <= scr_dout[1];
    end
  end

  // input vertex buffers and microcode store
  logic [63:0] ivb_mem [2][256];
  logic [63:0] uc_mem [64];

  always @(posedge clk) begin
    if (ivb_we) begin
      ivb_mem[ivb_sel][ivb_addr] <= (ivb_mem[ivb_sel][ivb_addr] & ~ivb_wmask) |
                                    (ivb_wdata & ivb_wmask);
    end
    if (uc_we) begin
      uc_mem[uc_addr] <= uc_wdata;
    end
  end

  // reference state, updated as packets are queued
  logic [31:0] ref_mtx [256];
  logic [31:0] ref_lgt [256];
  logic [31:0] ref_scr [2][256];
  logic [63:0] ref_uc [64];
  logic        ref_lighting;
  logic [7:0]  ref_light_en;
  logic [7:0]  ref_light_dir;
  logic        ref_two_sided;
  int          ref_mv;
  int          ref_p;
  logic [31:0] ref_entry;
  logic [9:0]  ref_pending;
  logic        ref_derived;
  logic        ref_prepare;
  int          ref_count;
  logic        ref_fill;
  logic [31:0] ref_batch [32][12];

  // expected jobs
  int          exp_kind [MAX_JOBS];
  logic        exp_buffer [MAX_JOBS];
  int          exp_count [MAX_JOBS];
  logic [31:0] exp_vertex [MAX_JOBS][32][12];
  int          jobs_expected = 0;
  int          jobs_seen = 0;
  int          jobs_by_kind [3] = '{0, 0, 0};

  task automatic expect_job(input int kind);
    if (jobs_expected >= MAX_JOBS) begin
      $fatal(1, "bench job table full");
    end
    exp_kind[jobs_expected]   = kind;
    exp_buffer[jobs_expected] = ref_fill;
    exp_count[jobs_expected]  = ref_count;
    if (kind == 0) begin
      for (int v = 0; v < 32; v++) begin
        for (int c = 0; c < 12; c++) begin
          exp_vertex[jobs_expected][v][c] = ref_batch[v][c];
        end
      end
    end
    jobs_expected++;
  endtask

  task automatic ref_handover();
    if (ref_count > 0) begin
      expect_job(0);
      ref_fill  = ~ref_fill;
      ref_count = 0;
    end
  endtask

  task automatic ref_programs();
    if (ref_derived) begin
      expect_job(1);
      ref_derived = 1'b0;
    end
    if (ref_lighting && ref_prepare) begin
      expect_job(2);
      ref_prepare = 1'b0;
    end
  endtask

  // sequencer, accepting a job when free and running it for a random time
  logic seq_busy;
  logic seq_busy_late;
  logic seq_hold;
  logic seq_idle_late;
  int   seq_time_min;
  int   seq_time_max;
  int   seq_timer;
  int   seq_job;
  int   seq_kind;
  logic seq_buffer;
  int   seq_count;

  assign job_ready = ~seq_busy & ~seq_hold;

  // A late seq_idle stays high for one cycle after an acceptance.
  assign seq_idle  = seq_idle_late ? ~seq_busy_late : ~seq_busy;

  task automatic check_batch(input int job, input logic buffer, input int count);
    for (int v = 0; v < count; v++) begin
      for (int c = 0; c < 12; c++) begin
        logic [63:0] word;
        logic [31:0] value;
        if (c == 7) begin
          continue;
        end
        word  = ivb_mem[buffer][16 * (v / 2) + c];
        value = (v % 2 == 1) ? word[63:32] : word[31:0];
        if (value !== exp_vertex[job][v][c]) begin
          fail($sformatf("job %0d vertex %0d component %0d is %h, expected %h",
                         job, v, c, value, exp_vertex[job][v][c]));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    seq_busy_late <= seq_busy;
    if (!rst_n) begin
      seq_busy <= 1'b0;
    end else if (job_valid && job_ready) begin
      if (jobs_seen >= jobs_expected) begin
        fail($sformatf("unexpected job kind %0d", job_kind));
      end else if (job_kind != 2'(exp_kind[jobs_seen])) begin
        fail($sformatf("job %0d kind %0d, expected %0d", jobs_seen, job_kind,
                       exp_kind[jobs_seen]));
      end else if (job_kind == 2'd0 &&
                   (job_buffer != exp_buffer[jobs_seen] ||
                    job_count != 6'(exp_count[jobs_seen]))) begin
        fail($sformatf("job %0d buffer %0d count %0d, expected %0d %0d", jobs_seen,
                       job_buffer, job_count, exp_buffer[jobs_seen], exp_count[jobs_seen]));
      end
      seq_job    <= jobs_seen;
      seq_kind   <= int'(job_kind);
      seq_buffer <= job_buffer;
      seq_count  <= int'(job_count);
      seq_timer  <= $urandom_range(seq_time_min, seq_time_max);
      seq_busy   <= 1'b1;
      jobs_by_kind[job_kind] <= jobs_by_kind[job_kind] + 1;
      jobs_seen  <= jobs_seen + 1;
    end else if (seq_busy) begin
      if (seq_timer == 0) begin
        seq_busy <= 1'b0;
        if (seq_kind == 0) begin
          check_batch(seq_job, seq_buffer, seq_count);
        end
      end else begin
        seq_timer <= seq_timer - 1;
      end
    end
  end

  // rules checked every cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_take && (!rd_valid || rd_flush)) begin
        fail("rd_take without a word");
      end
      if ((mtx_en || lgt_en || scr_en != 2'b00) && !cfg_own) begin
        fail("bank enable without cfg_own");
      end
      if (cfg_own && (seq_busy || job_valid)) begin
        fail("cfg_own while the sequencer may run");
      end
      if (lgt_en && !lighting_en) begin
        fail("light bank enabled while lighting is off");
      end
      if (uc_we && !cfg_own) begin
        fail("microcode write outside a configuration phase");
      end
      if (ivb_we && seq_busy && (seq_kind != 0 || seq_buffer == ivb_sel)) begin
        fail("input buffer written while the sequencer uses it or runs a program");
      end
      if (ivb_we && (ivb_addr[3:0] == 4'd7 || ivb_addr[3:0] >= 4'd12)) begin
        fail($sformatf("input buffer word %0d is not a component", ivb_addr));
      end
      if (ivb_we && ivb_wmask != {{32{1'b1}}, 32'd0} && ivb_wmask != {32'd0, {32{1'b1}}}) begin
        fail("input buffer mask is not one half");
      end
      if ((job_valid || mtx_en || lgt_en || scr_en != 2'b00 || ivb_we || uc_we) && !active) begin
        fail("strobe or job while not active");
      end
    end
  end

  // packets, queued with their effect on the reference
  function automatic int light_slot(input int value);
    int slots [21] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 15, 16, 17, 13, 18, 19, 20};
    return slots[value];
  endfunction

  function automatic int matrix_word(input bit projection, input int level);
    if (projection) begin
      return 17 * level;
    end else if (level <= 10) begin
      return 51 + 17 * level;
    end
    return 17 * (level - 11);
  endfunction

  task automatic stage_write(input int word, input logic [31:0] value);
    ref_scr[word % 2][160 + word / 2] = value;
  endtask

  task automatic matrix_write(input bit projection, input int level, input int offset,
                              input logic [31:0] value);
    if (!projection && level >= 11) begin
      ref_scr[0][matrix_word(projection, level) + offset] = value;
      ref_scr[1][matrix_word(projection, level) + offset] = value;
    end else begin
      ref_mtx[matrix_word(projection, level) + offset] = value;
    end
  endtask

  function automatic logic [31:0] matrix_read(input bit projection, input int level,
                                              input int offset);
    if (!projection && level >= 11) begin
      return ref_scr[0][matrix_word(projection, level) + offset];
    end
    return ref_mtx[matrix_word(projection, level) + offset];
  endfunction

  task automatic send_vertex();
    logic [31:0] value [12];
    for (int c = 0; c < 12; c++) begin
      value[c] = $urandom;
    end
    put(header(8'h01, 8'd6, 48'd0));
    for (int word = 0; word < 6; word++) begin
      put({value[2 * word + 1], value[2 * word]});
    end
    ref_programs();
    for (int c = 0; c < 12; c++) begin
      ref_batch[ref_count][c] = value[c];
    end
    ref_count++;
    if (ref_count == 32) begin
      ref_handover();
    end
  endtask

  task automatic send_matrix(input bit projection, input logic [7:0] exponent);
    logic [31:0] value [16];
    for (int k = 0; k < 16; k++) begin
      value[k] = $urandom;
    end
    put(header(8'h02, 8'd8, {32'd0, exponent, 7'd0, projection}));
    for (int word = 0; word < 8; word++) begin
      put({value[2 * word + 1], value[2 * word]});
    end
    ref_handover();
    for (int k = 0; k < 16; k++) begin
      matrix_write(projection, projection ? ref_p : ref_mv, k, value[k]);
    end
    matrix_write(projection, projection ? ref_p : ref_mv, 16, {{24{exponent[7]}}, exponent});
    ref_derived = 1'b1;
  endtask

  task automatic send_stack(input bit projection, input bit pop);
    int level;
    int top;
    put(header(8'h03, 8'd0, {46'd0, pop, projection}));
    ref_handover();
    level = projection ? ref_p : ref_mv;
    top   = projection ? 1 : 15;
    if (!pop && level < top) begin
      for (int k = 0; k < 17; k++) begin
        matrix_write(projection, level + 1, k, matrix_read(projection, level, k));
      end
      level++;
      ref_derived = 1'b1;
    end else if (pop && level > 0) begin
      level--;
      ref_derived = 1'b1;
    end
    if (projection) begin
      ref_p = level;
    end else begin
      ref_mv = level;
    end
  endtask

  task automatic send_record(input int record, input bit directional);
    logic [31:0] value [22];
    int          values;
    int          light_base;
    int          stage_base;
    values     = (record < 8) ? 21 : (record == 8) ? 17 : 4;
    light_base = (record < 8) ? 28 * record : (record == 8) ? 224 : 241;
    stage_base = (record < 8) ? 21 * record : (record == 8) ? 168 : 185;
    for (int j = 0; j < 22; j++) begin
      value[j] = $urandom;
    end
    if (record < 8) begin
      value[12] = directional ? 32'd0 : 32'h0001_0000;
    end
    if (record < 8) begin
      put(header(8'h04, 8'd11, {45'd0, 3'(record)}));
    end else if (record == 8) begin
      put(header(8'h05, 8'd9, 48'd0));
    end else begin
      put(header(8'h06, 8'd2, 48'd0));
    end
    for (int word = 0; word < (values + 1) / 2; word++) begin
      put({value[2 * word + 1], value[2 * word]});
    end
    ref_handover();
    for (int j = 0; j < values; j++) begin
      int slot;
      slot = (record < 8) ? light_slot(j) : j;
      if (ref_lighting) begin
        ref_lgt[light_base + slot] = value[j];
      end else begin
        stage_write(stage_base + slot, value[j]);
      end
    end
    ref_pending[record] = ~ref_lighting;
    ref_prepare         = 1'b1;
    if (record < 8) begin
      ref_light_dir[record] = directional;
    end
  endtask

  task automatic send_enable(input bit lighting, input logic [7:0] lights, input bit two);
    put(header(8'h07, 8'd0, {31'd0, two, lights, 7'd0, lighting}));
    ref_handover();
    if (lighting != ref_lighting || lights != ref_light_en || two != ref_two_sided) begin
      ref_derived = 1'b1;
      ref_prepare = 1'b1;
    end
    ref_lighting  = lighting;
    ref_light_en  = lights;
    ref_two_sided = two;
    if (lighting) begin
      for (int record = 0; record < 10; record++) begin
        int words;
        int light_base;
        int stage_base;
        if (!ref_pending[record]) begin
          continue;
        end
        words      = (record < 8) ? 21 : (record == 8) ? 17 : 4;
        light_base = (record < 8) ? 28 * record : (record == 8) ? 224 : 241;
        stage_base = (record < 8) ? 21 * record : (record == 8) ? 168 : 185;
        for (int k = 0; k < words; k++) begin
          ref_lgt[light_base + k] = ref_scr[(stage_base + k) % 2][160 + (stage_base + k) / 2];
        end
        ref_pending[record] = 1'b0;
      end
    end
  endtask

  task automatic send_viewport();
    logic [31:0] value [6];
    for (int k = 0; k < 6; k++) begin
      value[k] = $urandom;
    end
    put(header(8'h08, 8'd3, 48'd0));
    for (int word = 0; word < 3; word++) begin
      put({value[2 * word + 1], value[2 * word]});
    end
    ref_handover();
    for (int axis = 0; axis < 3; axis++) begin
      ref_mtx[248 + 2 * axis]     = value[2 * axis + 1];
      ref_mtx[248 + 2 * axis + 1] = value[2 * axis];
    end
    ref_derived = 1'b1;
  endtask

  task automatic send_microcode(input int start, input int length);
    put(header(8'h09, 8'(length), {42'd0, 6'(start)}));
    ref_handover();
    for (int k = 0; k < length; k++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      put(word);
      ref_uc[(start + k) % 64] = word;
      if ((start + k) % 64 == 0) begin
        ref_entry = word[31:0];
      end
    end
  endtask

  task automatic send_flush();
    put(header(8'h0a, 8'd0, 48'd0));
    ref_programs();
    ref_handover();
  endtask

  // payload words are VERTEX and FLUSH headers to catch a lost word count
  task automatic send_unknown(input logic [7:0] kind, input int length);
    put(header(kind, 8'(length), 48'hffff_ffff_ffff));
    for (int k = 0; k < length; k++) begin
      put((k % 2 == 0) ? header(8'h01, 8'd6, 48'd0) : header(8'h0a, 8'd0, 48'd0));
    end
  endtask

  // wait until everything queued is done, then compare
  task automatic settle(input string where);
    int quiet;
    int cycles;
    quiet  = 0;
    cycles = 0;
    while (quiet < 8) begin
      @(negedge clk);
      cycles++;
      if (fifo_head == fifo_tail && !active && !seq_busy && jobs_seen == jobs_expected) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycles > 200000) begin
        fail($sformatf("%s: no progress (head %0d tail %0d jobs %0d of %0d)", where,
                       fifo_head, fifo_tail, jobs_seen, jobs_expected));
        $fatal(1, "bench stopped");
      end
    end
    check_state(where);
  endtask

  task automatic check_state(input string where);
    int errors_at_start;
    errors_at_start = errors;
    for (int word = 0; word < 256; word++) begin
      if (mtx_mem[word] !== ref_mtx[word]) begin
        fail($sformatf("%s: matrix bank word %0d is %h, expected %h", where, word,
                       mtx_mem[word], ref_mtx[word]));
      end
      if (lgt_mem[word] !== ref_lgt[word]) begin
        fail($sformatf("%s: light bank word %0d is %h, expected %h", where, word,
                       lgt_mem[word], ref_lgt[word]));
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (scr_mem[bank][word] !== ref_scr[bank][word]) begin
          fail($sformatf("%s: scratch bank %0d word %0d is %h, expected %h", where, bank,
                         word, scr_mem[bank][word], ref_scr[bank][word]));
        end
      end
    end
    for (int word = 0; word < 64; word++) begin
      if (uc_mem[word] !== ref_uc[word]) begin
        fail($sformatf("%s: microcode word %0d is %h, expected %h", where, word,
                       uc_mem[word], ref_uc[word]));
      end
    end
    if (lighting_en !== ref_lighting || light_en !== ref_light_en ||
        two_sided !== ref_two_sided || light_dir !== ref_light_dir) begin
      fail($sformatf("%s: enables %b %h %b dir %h, expected %b %h %b dir %h", where,
                     lighting_en, light_en, two_sided, light_dir, ref_lighting,
                     ref_light_en, ref_two_sided, ref_light_dir));
    end
    if (mv_level !== 4'(ref_mv) || p_level !== 1'(ref_p)) begin
      fail($sformatf("%s: levels %0d %0d, expected %0d %0d", where, mv_level, p_level,
                     ref_mv, ref_p));
    end
    if (entry_table !== ref_entry) begin
      fail($sformatf("%s: entry table %h, expected %h", where, entry_table, ref_entry));
    end
    if (cfg_own) begin
      fail($sformatf("%s: cfg_own left high", where));
    end
    $display("%-28s %s (jobs %0d)", where, (errors == errors_at_start) ? "ok" : "FAILED", jobs_seen);
  endtask

  task automatic set_pace(input int stalls, input int gaps, input int run_min, input int run_max,
                          input bit late_idle);
    stall_rate    = stalls;
    gap_rate      = gaps;
    seq_time_min  = run_min;
    seq_time_max  = run_max;
    seq_idle_late = late_idle;
  endtask

  // a fabric reset, seen on the read side
  task automatic fabric_flush(input int cycles);
    @(negedge clk);
    rd_flush = 1'b1;
    repeat (cycles) @(negedge clk);
    rd_flush  = 1'b0;
    fifo_drop = 1'b1;
    @(negedge clk);
    fifo_drop = 1'b0;
  endtask

  // wait until the decoder has taken what it can
  task automatic drain();
    int head;
    int still;
    head  = fifo_head;
    still = 0;
    while (still < 40) begin
      @(negedge clk);
      still = (fifo_head == head) ? still + 1 : 0;
      head  = fifo_head;
    end
  endtask

  task automatic random_packet();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 45) begin
      send_vertex();
    end else if (choice < 52) begin
      send_matrix($urandom_range(0, 1) == 1, 8'($urandom_range(0, 255)));
    end else if (choice < 62) begin
      send_stack($urandom_range(0, 3) == 0, $urandom_range(0, 1) == 1);
    end else if (choice < 70) begin
      send_record($urandom_range(0, 9), $urandom_range(0, 1) == 1);
    end else if (choice < 76) begin
      send_enable($urandom_range(0, 1) == 1, 8'($urandom), $urandom_range(0, 1) == 1);
    end else if (choice < 80) begin
      send_viewport();
    end else if (choice < 84) begin
      send_microcode($urandom_range(0, 63), $urandom_range(1, 12));
    end else if (choice < 92) begin
      send_flush();
    end else begin
      send_unknown(8'($urandom_range(11, 255)), $urandom_range(0, 6));
    end
  endtask

  // scenario steps, each run by run_step
  typedef enum int {
    OP_MICROCODE,
    OP_MATRIX,
    OP_VIEWPORT,
    OP_VERTICES,
    OP_FLUSH,
    OP_STACK,
    OP_RECORD,
    OP_ENABLE,
    OP_UNKNOWN,
    OP_WORD,
    OP_PACE,
    OP_SETTLE,
    OP_DRAIN,
    OP_FABRIC_FLUSH,
    OP_EXPECT_OWN,
    OP_EXPECT_JOB,
    OP_DIRTY,
    OP_HOLD,
    OP_HANDOVER,
    OP_RANDOM
  } op_t;

  localparam int MAX_STEPS = 512;

  op_t   step_op [MAX_STEPS];
  int    step_arg [MAX_STEPS][5];
  string step_name [MAX_STEPS];
  int    step_total = 0;

  function automatic void step(input op_t op, input int a = 0, input int b = 0, input int c = 0,
                               input int d = 0, input int e = 0, input string name = "");
    step_op[step_total]     = op;
    step_arg[step_total][0] = a;
    step_arg[step_total][1] = b;
    step_arg[step_total][2] = c;
    step_arg[step_total][3] = d;
    step_arg[step_total][4] = e;
    step_name[step_total]   = name;
    step_total++;
  endfunction

  function automatic void checkpoint(input string name);
    step(OP_SETTLE, 0, 0, 0, 0, 0, name);
  endfunction

  task automatic run_step(input int index);
    int a;
    int b;
    int c;
    int d;
    int e;
    a = step_arg[index][0];
    b = step_arg[index][1];
    c = step_arg[index][2];
    d = step_arg[index][3];
    e = step_arg[index][4];
    case (step_op[index])
      OP_MICROCODE: send_microcode(a, b);
      OP_MATRIX:    send_matrix(a != 0, 8'(b));
      OP_VIEWPORT:  send_viewport();
      OP_VERTICES: begin
        for (int v = 0; v < a; v++) begin
          send_vertex();
        end
      end
      OP_FLUSH:     send_flush();
      OP_STACK:     send_stack(a != 0, b != 0);
      OP_RECORD:    send_record(a, b != 0);
      OP_ENABLE:    send_enable(a != 0, 8'(b), c != 0);
      OP_UNKNOWN:   send_unknown(8'(a), b);
      OP_WORD:      put({32'(a), 32'(b)});
      OP_PACE:      set_pace(a, b, c, d, e != 0);
      OP_SETTLE:    settle(step_name[index]);
      OP_DRAIN:     drain();
      OP_FABRIC_FLUSH: begin
        fabric_flush(a);
        if (cfg_own) begin
          fail("cfg_own still high after a fabric reset");
        end
      end
      OP_EXPECT_OWN: begin
        if (!cfg_own) begin
          fail("configuration write phase not started");
        end
      end
      OP_EXPECT_JOB: begin
        if (!job_valid) begin
          fail("hand-over not pending");
        end
      end
      OP_DIRTY:     ref_derived = 1'b1;
      OP_HOLD:      seq_hold = (a != 0);
      OP_HANDOVER:  ref_handover();
      OP_RANDOM: begin
        for (int packet = 0; packet < a; packet++) begin
          random_packet();
        end
      end
      default: fail("bad step");
    endcase
  endtask

  initial begin
    errors        = 0;
    rst_n         = 1'b0;
    clk_en        = 1'b1;
    rd_flush      = 1'b0;
    fifo_gap      = 1'b0;
    fifo_drop     = 1'b0;
    seq_hold      = 1'b0;
    set_pace(0, 0, 4, 40, 1'b0);

    // banks and store start with a recognizable pattern
    for (int word = 0; word < 256; word++) begin
      mtx_mem[word]    = 32'h6d00_0000 | word;
      lgt_mem[word]    = 32'h6c00_0000 | word;
      scr_mem[0][word] = 32'h7300_0000 | word;
      scr_mem[1][word] = 32'h7301_0000 | word;
      ref_mtx[word]    = mtx_mem[word];
      ref_lgt[word]    = lgt_mem[word];
      ref_scr[0][word] = scr_mem[0][word];
      ref_scr[1][word] = scr_mem[1][word];
      ivb_mem[0][word] = 64'hdead_0000_dead_0000 | 64'(word);
      ivb_mem[1][word] = 64'hdead_1111_dead_1111 | 64'(word);
    end
    for (int word = 0; word < 64; word++) begin
      uc_mem[word] = 64'h7563_0000_0000_0000 | 64'(word);
      ref_uc[word] = uc_mem[word];
    end
    ref_lighting  = 1'b0;
    ref_light_en  = 8'd0;
    ref_light_dir = 8'd0;
    ref_two_sided = 1'b0;
    ref_mv        = 0;
    ref_p         = 0;
    ref_entry     = 32'd0;
    ref_pending   = 10'd0;
    ref_derived   = 1'b0;
    ref_prepare   = 1'b0;
    ref_count     = 0;
    ref_fill      = 1'b0;

    // microcode and entry table, then a load that wraps
    step(OP_MICROCODE, 0, 64);
    step(OP_MICROCODE, 60, 8);
    checkpoint("microcode");

    // derived program first, two full buffers, six left for the FLUSH
    step(OP_MATRIX, 1, 'hfa);
    step(OP_MATRIX, 0, 0);
    step(OP_VIEWPORT);
    step(OP_VERTICES, 70);
    step(OP_FLUSH);
    step(OP_FLUSH);
    checkpoint("vertices and flush");

    // a matrix at each modelview level, 15 pushes and one ignored
    step(OP_PACE, 25, 10, 4, 40, 1);
    for (int level = 0; level < 16; level++) begin
      step(OP_MATRIX, 0, level);
      checkpoint($sformatf("modelview level %0d", level));
      step(OP_STACK, 0, 0);
      checkpoint($sformatf("push from level %0d", level));
    end

    // pops back to level 0 and one ignored
    step(OP_MATRIX, 0, 'h81);
    for (int level = 15; level >= 0; level--) begin
      step(OP_VERTICES, 1);
      step(OP_STACK, 0, 1);
    end
    step(OP_VERTICES, 1);
    step(OP_FLUSH);
    checkpoint("modelview pops");

    // projection stack
    step(OP_MATRIX, 1, 'h03);
    step(OP_STACK, 1, 0);
    checkpoint("projection push");
    step(OP_MATRIX, 1, 'hf0);
    step(OP_STACK, 1, 0);
    step(OP_STACK, 1, 1);
    step(OP_STACK, 1, 1);
    step(OP_VERTICES, 1);
    step(OP_FLUSH);
    checkpoint("projection pops");

    // records staged with lighting off, copied when it comes on
    for (int light = 0; light < 8; light++) begin
      step(OP_RECORD, light, (light % 3 == 0) ? 1 : 0);
    end
    step(OP_RECORD, 8, 0);
    step(OP_RECORD, 9, 0);
    step(OP_VERTICES, 1);
    step(OP_FLUSH);
    checkpoint("staged records");
    step(OP_ENABLE, 1, 'h5a, 1);
    step(OP_VERTICES, 1);
    step(OP_FLUSH);
    checkpoint("copy on enable");

    // records written directly with lighting on
    step(OP_RECORD, 3, 1);
    step(OP_VERTICES, 1);
    step(OP_RECORD, 9, 0);
    step(OP_FLUSH);
    checkpoint("direct records");
    step(OP_ENABLE, 1, 'h5a, 1);
    step(OP_VERTICES, 1);
    step(OP_FLUSH);
    checkpoint("unchanged enable");
    step(OP_ENABLE, 0, 'h5a, 1);
    step(OP_RECORD, 2, 0);
    step(OP_RECORD, 8, 1);
    step(OP_ENABLE, 1, 'h04, 0);
    step(OP_VERTICES, 1);
    step(OP_FLUSH);
    checkpoint("restaged records");

    // unknown types between vertices
    step(OP_VERTICES, 1);
    step(OP_UNKNOWN, 'h00, 3);
    step(OP_VERTICES, 1);
    step(OP_UNKNOWN, 'h0b, 0);
    step(OP_UNKNOWN, 'hff, 7);
    step(OP_VERTICES, 1);
    step(OP_FLUSH);
    checkpoint("unknown types");

    // partial vertex dropped by a fabric reset
    step(OP_PACE, 0, 0, 4, 40, 1);
    step(OP_VERTICES, 1);
    step(OP_WORD, 'h01060000, 0);
    step(OP_WORD, 'h11111111, 'h22222222);
    step(OP_WORD, 'h33333333, 'h44444444);
    step(OP_DRAIN);
    step(OP_FABRIC_FLUSH, 3);
    step(OP_VERTICES, 1);
    step(OP_FLUSH);
    checkpoint("flush in a vertex");

    // fabric reset in a matrix write, level loaded again after
    step(OP_WORD, 'h02080000, 0);
    step(OP_WORD, 'h55555555, 'h66666666);
    step(OP_DRAIN);
    step(OP_EXPECT_OWN);
    step(OP_FABRIC_FLUSH, 2);
    step(OP_DIRTY);
    step(OP_MATRIX, 0, 'h11);
    step(OP_VERTICES, 1);
    step(OP_FLUSH);
    checkpoint("flush in a matrix");

    // A fabric reset while a hand-over waits lets the job go and drops the
    // configuration packet.
    step(OP_HOLD, 1);
    step(OP_VERTICES, 1);
    step(OP_WORD, 'h08030000, 0);
    step(OP_WORD, 0, 0);
    step(OP_HANDOVER);
    step(OP_DRAIN);
    step(OP_EXPECT_JOB);
    step(OP_FABRIC_FLUSH, 2);
    step(OP_HOLD, 0);
    checkpoint("flush in a hand-over");

    // random mix with stalls, gaps, slow and fast sequencer
    for (int round = 0; round < 6; round++) begin
      step(OP_PACE, (round % 3) * 20, (round % 2) * 30, 1 + round, 10 + 30 * (round % 3),
           (round % 2 == 0) ? 1 : 0);
      step(OP_RANDOM, 400);
      step(OP_FLUSH);
      checkpoint($sformatf("random round %0d", round));
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check_state("reset");
    if (active || job_valid || rd_take) begin
      fail("reset: decoder not idle");
    end

    for (int index = 0; index < step_total; index++) begin
      run_step(index);
    end

    $display("jobs: %0d vertex, %0d derived, %0d prepare; %0d FIFO words",
             jobs_by_kind[0], jobs_by_kind[1], jobs_by_kind[2], fifo_tail);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
