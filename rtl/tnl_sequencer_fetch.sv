// Fetch of the sequencer over the 256-word program space. Words 0 to 63 come
// from the microcode store and 64 to 255 from the routine ROM, both two cycles
// after the read, and reads run up to three words ahead of the control stage.
// Program flow depends only on the configuration, the light loop and the
// return stack, so every branch, CALL and RET is resolved here as its word
// arrives and is dropped, and each word passed on carries the light it runs for.
// When a vertex job is already waiting at the last END of a job, the fetch
// goes on into that job's program instead of stopping.
module tnl_sequencer_fetch #(
  parameter int STEP = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // job on the job port
  input  logic        restart,
  input  logic        job_taken,
  input  logic        job_waiting,
  input  logic [7:0]  job_entry,
  input  logic        job_repeat,
  input  logic [5:0]  job_count,
  output logic        job_prefetched,

  // configuration
  input  logic        lighting_en,
  input  logic [7:0]  light_en,
  input  logic [7:0]  light_dir,
  input  logic        two_sided,

  // microcode store
  output logic        uc_en,
  output logic [5:0]  uc_addr,
  input  logic [63:0] uc_rdata,

  // routine ROM, with the store's timing
  output logic        rom_en,
  output logic [7:0]  rom_addr,
  input  logic [63:0] rom_rdata,

  // next word for the control stage
  output logic        head_valid,
  output logic [63:0] head_word,
  output logic [2:0]  head_light,
  input  logic        head_take
);

  localparam int DEPTH = 3;
  localparam int CALL_DEPTH = 4;
  localparam logic [3:0] OPCODE_CTRL = 4'd1;
  localparam logic [3:0] CTRL_END    = 4'd0;
  localparam logic [3:0] CTRL_JMP    = 4'd3;
  localparam logic [3:0] CTRL_LOOP   = 4'd4;
  localparam logic [3:0] CTRL_ENDL   = 4'd5;
  localparam logic [3:0] CTRL_BDIR   = 4'd6;
  localparam logic [3:0] CTRL_BNTWO  = 4'd7;
  localparam logic [3:0] CTRL_CALL   = 4'd9;
  localparam logic [3:0] CTRL_RET    = 4'd10;
  localparam logic [3:0] CTRL_BNLIT  = 4'd11;

  logic        fetch_on;
  logic [7:0]  fetch_pc;
  logic [7:0]  run_entry;
  logic        run_repeat;
  logic [5:0]  run_count;
  logic [5:0]  fetch_vertex;
  logic [2:0]  fetch_light;
  logic        read_d1;
  logic        read_d2;
  logic        rom_d1;
  logic        rom_d2;
  logic [7:0]  word_addr_d1;
  logic [7:0]  word_addr_d2;
  logic [63:0] queue [DEPTH];
  logic [2:0]  queue_light [DEPTH];
  logic [1:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;

  logic [CALL_DEPTH-1:0][7:0] return_stack;

  // light loop
  logic [7:0] lights_above;
  logic [2:0] first_light;
  logic [2:0] next_light;

  assign lights_above = light_en & ~((8'd2 << fetch_light) - 8'd1);

  always_comb begin
    first_light = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (light_en[index]) begin
        first_light = 3'(index);
      end
    end
  end

  always_comb begin
    next_light = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (lights_above[index]) begin
        next_light = 3'(index);
      end
    end
  end

  // arriving word
  logic [63:0] arrive_word;
  logic        arrive;
  logic        arrive_ctrl;
  logic [3:0]  arrive_op;
  logic        arrive_end;
  logic        arrive_call;
  logic        arrive_return;
  logic        flow;
  logic        taken;
  logic        more_pairs;
  logic        last_end;
  logic        prefetch;
  logic        redirect;
  logic        halt;
  logic        keep;
  logic [7:0]  redirect_addr;
  logic [7:0]  redirect_next;

  assign arrive_word   = rom_d2 ? rom_rdata : uc_rdata;
  assign arrive        = read_d2 & ~restart;
  assign arrive_ctrl   = arrive & (arrive_word[63:60] == OPCODE_CTRL);
  assign arrive_op     = arrive_word[59:56];
  assign arrive_end    = arrive_ctrl & (arrive_op == CTRL_END);
  assign arrive_call   = arrive_ctrl & (arrive_op == CTRL_CALL);
  assign arrive_return = arrive_ctrl & (arrive_op == CTRL_RET);
  assign more_pairs    = run_repeat & ((7'(fetch_vertex) + 7'(STEP)) < 7'(run_count));
  assign last_end      = arrive_end & ~more_pairs;
  assign prefetch      = last_end & job_waiting & ~job_prefetched;

  always_comb begin
    flow  = 1'b0;
    taken = 1'b0;
    if (arrive_ctrl) begin
      case (arrive_op)
        CTRL_JMP, CTRL_CALL, CTRL_RET: begin
          flow  = 1'b1;
          taken = 1'b1;
        end
        CTRL_LOOP: begin
          flow  = 1'b1;
          taken = light_en == 8'd0;
        end
        CTRL_ENDL: begin
          flow  = 1'b1;
          taken = lights_above != 8'd0;
        end
        CTRL_BDIR: begin
          flow  = 1'b1;
          taken = light_dir[fetch_light];
        end
        CTRL_BNTWO: begin
          flow  = 1'b1;
          taken = ~two_sided;
        end
        CTRL_BNLIT: begin
          flow  = 1'b1;
          taken = ~lighting_en;
        end
        default: begin
          flow  = 1'b0;
          taken = 1'b0;
        end
      endcase
    end
  end

  // Each candidate is incremented before the select, which keeps the adder off
  // the path from the arriving word to the next fetch address.
  always_comb begin
    if (prefetch) begin
      redirect_addr = job_entry;
      redirect_next = job_entry + 8'd1;
    end else if (!flow) begin
      redirect_addr = run_entry;
      redirect_next = run_entry + 8'd1;
    end else if (arrive_op == CTRL_RET) begin
      redirect_addr = return_stack[0];
      redirect_next = return_stack[0] + 8'd1;
    end else begin
      redirect_addr = arrive_word[7:0];
      redirect_next = arrive_word[7:0] + 8'd1;
    end
  end

  assign redirect = (flow & taken) | (arrive_end & more_pairs) | prefetch;
  assign halt     = last_end & ~prefetch;
  assign keep     = arrive & ~flow;

  // return stack
  // Entry 0 is the top. A CALL pushes the oldest entry out of the bottom, and
  // a RET leaves the bottom entry in place, so the stack never needs a count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_stack <= '0;
    end else if (restart | arrive_end) begin
      return_stack <= '0;
    end else if (arrive_call) begin
      return_stack <= {return_stack[CALL_DEPTH-2:0], word_addr_d2 + 8'd1};
    end else if (arrive_return) begin
      return_stack <= {return_stack[CALL_DEPTH-1], return_stack[CALL_DEPTH-1:1]};
    end
  end

  // read request
  logic       kill_d1;
  logic       keep_d1;
  logic [2:0] occupancy;
  logic       read_want;
  logic       read_go;
  logic [7:0] read_addr;
  logic [7:0] read_next;

  assign kill_d1 = restart | redirect | halt;
  assign keep_d1 = read_d1 & ~kill_d1;

  always_comb begin
    if (restart) begin
      occupancy = 3'd0;
    end else begin
      occupancy = 3'(queue_count) + 3'(keep) + 3'(keep_d1);
    end
  end

  assign read_want = restart | redirect | (fetch_on & ~halt);

  always_comb begin
    if (restart) begin
      read_addr = job_entry;
      read_next = job_entry + 8'd1;
    end else if (redirect) begin
      read_addr = redirect_addr;
      read_next = redirect_next;
    end else begin
      read_addr = fetch_pc;
      read_next = fetch_pc + 8'd1;
    end
  end

  // the store is enabled for words 0 to 63 only
  assign read_go  = read_want & (occupancy < 3'(DEPTH));
  assign uc_en    = read_go & (read_addr[7:6] == 2'd0);
  assign uc_addr  = read_addr[5:0];
  assign rom_en   = read_go & (read_addr[7:6] != 2'd0);
  assign rom_addr = read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_on     <= 1'b0;
      fetch_pc     <= '0;
      fetch_vertex <= '0;
      fetch_light  <= '0;
      read_d1      <= 1'b0;
      read_d2      <= 1'b0;
      rom_d1       <= 1'b0;
      rom_d2       <= 1'b0;
      word_addr_d1 <= '0;
      word_addr_d2 <= '0;
    end else begin
      fetch_on <= read_want;
      fetch_pc <= read_go ? read_next : read_addr;
      read_d1  <= read_go;
      read_d2  <= keep_d1;
      rom_d1   <= rom_en;
      rom_d2   <= rom_d1;
      if (read_go) begin
        word_addr_d1 <= read_addr;
      end
      if (keep_d1) begin
        word_addr_d2 <= word_addr_d1;
      end
      if (restart | prefetch) begin
        fetch_vertex <= '0;
      end else if (arrive_end & more_pairs) begin
        fetch_vertex <= fetch_vertex + 6'(STEP);
      end
      if (restart | arrive_end) begin
        fetch_light <= '0;
      end else if (arrive_ctrl & (arrive_op == CTRL_LOOP) & ~taken) begin
        fetch_light <= first_light;
      end else if (arrive_ctrl & (arrive_op == CTRL_ENDL) & taken) begin
        fetch_light <= next_light;
      end
    end
  end

  // job as the fetch sees it, which runs ahead of the control stage's own copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_entry      <= '0;
      run_repeat     <= 1'b0;
      run_count      <= '0;
      job_prefetched <= 1'b0;
    end else begin
      if (restart | prefetch) begin
        run_entry  <= job_entry;
        run_repeat <= job_repeat;
        run_count  <= job_count;
      end
      if (job_taken) begin
        job_prefetched <= 1'b0;
      end else if (prefetch) begin
        job_prefetched <= 1'b1;
      end
    end
  end

  // word queue
  logic [63:0] queue_word;
  logic [2:0]  queue_word_light;
  logic        bypass;
  logic        push;
  logic        pop;

  always_comb begin
    case (queue_head)
      2'd0: begin
        queue_word       = queue[0];
        queue_word_light = queue_light[0];
      end
      2'd1: begin
        queue_word       = queue[1];
        queue_word_light = queue_light[1];
      end
      default: begin
        queue_word       = queue[2];
        queue_word_light = queue_light[2];
      end
    endcase
  end

  assign head_valid = (queue_count != 2'd0) | keep;
  assign head_word  = (queue_count != 2'd0) ? queue_word : arrive_word;
  assign head_light = (queue_count != 2'd0) ? queue_word_light : fetch_light;
  assign bypass     = head_take & (queue_count == 2'd0);
  assign push       = keep & ~bypass;
  assign pop        = head_take & (queue_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else if (restart) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (push) begin
        queue_tail <= (queue_tail == 2'(DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= (queue_head == 2'(DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
    end
  end

  // the data write does not wait for the control stage, only the pointers do
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue[entry]       <= '0;
        queue_light[entry] <= '0;
      end
    end else if (keep) begin
      queue[queue_tail]       <= arrive_word;
      queue_light[queue_tail] <= fetch_light;
    end
  end

endmodule
