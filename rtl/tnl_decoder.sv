// Packet decoder. We take one FIFO word per cycle, write vertex components into
// the filling input buffer and hand the buffer to the sequencer when it is full
// or a packet asks for it. A configuration packet waits for an idle sequencer,
// then owns the bank ports (cfg_own) while it writes the banks or the microcode
// store, and the copy engine moves matrix levels and staged light records.
module tnl_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,

  // FIFO read side
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rd_take,
  input  logic        rd_flush,

  // sequencer jobs
  output logic        job_valid,
  output logic [1:0]  job_kind,
  output logic        job_buffer,
  output logic [5:0]  job_count,
  input  logic        job_ready,
  input  logic        seq_idle,
  output logic        active,

  // configuration state
  output logic        lighting_en,
  output logic [7:0]  light_en,
  output logic [7:0]  light_dir,
  output logic        two_sided,
  output logic [3:0]  mv_level,
  output logic        p_level,
  output logic [31:0] entry_table,

  // bank ports while the sequencer is idle
  output logic        cfg_own,
  output logic        mtx_en,
  output logic        mtx_we,
  output logic [7:0]  mtx_addr,
  output logic [31:0] mtx_wdata,
  input  logic [31:0] mtx_rdata,
  output logic        lgt_en,
  output logic        lgt_we,
  output logic [7:0]  lgt_addr,
  output logic [31:0] lgt_wdata,
  output logic [1:0]  scr_en,
  output logic        scr_we,
  output logic [7:0]  scr_addr,
  output logic [31:0] scr_wdata,
  input  logic [31:0] scr0_rdata,
  input  logic [31:0] scr1_rdata,

  // input vertex buffer being filled
  output logic        ivb_we,
  output logic        ivb_sel,
  output logic [7:0]  ivb_addr,
  output logic [63:0] ivb_wdata,
  output logic [63:0] ivb_wmask,

  // microcode store
  output logic        uc_we,
  output logic [5:0]  uc_addr,
  output logic [63:0] uc_wdata
);

  // packet types
  localparam logic [3:0] PKT_OTHER      = 4'd0;
  localparam logic [3:0] PKT_VERTEX     = 4'd1;
  localparam logic [3:0] PKT_MATRIX     = 4'd2;
  localparam logic [3:0] PKT_STACK      = 4'd3;
  localparam logic [3:0] PKT_LIGHT      = 4'd4;
  localparam logic [3:0] PKT_MATERIAL   = 4'd5;
  localparam logic [3:0] PKT_LIGHTMODEL = 4'd6;
  localparam logic [3:0] PKT_ENABLE     = 4'd7;
  localparam logic [3:0] PKT_VIEWPORT   = 4'd8;
  localparam logic [3:0] PKT_MICROCODE  = 4'd9;
  localparam logic [3:0] PKT_FLUSH      = 4'd10;

  // job kinds
  localparam logic [1:0] JOB_VERTICES = 2'd0;
  localparam logic [1:0] JOB_DERIVED  = 2'd1;
  localparam logic [1:0] JOB_PREPARE  = 2'd2;

  // copy targets
  localparam logic [1:0] TARGET_MTX = 2'd0;
  localparam logic [1:0] TARGET_SCR = 2'd1;
  localparam logic [1:0] TARGET_LGT = 2'd2;

  // staged records after lights 0 to 7
  localparam logic [3:0] RECORD_MATERIAL   = 4'd8;
  localparam logic [3:0] RECORD_LIGHTMODEL = 4'd9;

  localparam logic [7:0] STAGE_BASE = 8'd160;
  localparam logic [7:0] VIEWPORT_BASE = 8'd248;

  typedef enum logic [3:0] {
    S_HEADER,
    S_JOB,
    S_JOB_WAIT,
    S_WAIT_IDLE,
    S_PAYLOAD,
    S_POST,
    S_SELECT,
    S_COPY,
    S_RELEASE
  } state_t;

  // light bank and staging layout of a record
  function automatic logic [7:0] record_light_base(input logic [3:0] record);
    case (record)
      RECORD_MATERIAL:   record_light_base = 8'd224;
      RECORD_LIGHTMODEL: record_light_base = 8'd241;
      default:           record_light_base = 8'd28 * {5'd0, record[2:0]};
    endcase
  endfunction

  function automatic logic [7:0] record_stage_base(input logic [3:0] record);
    case (record)
      RECORD_MATERIAL:   record_stage_base = 8'd168;
      RECORD_LIGHTMODEL: record_stage_base = 8'd185;
      default:           record_stage_base = 8'd21 * {5'd0, record[2:0]};
    endcase
  endfunction

  function automatic logic [4:0] record_length(input logic [3:0] record);
    case (record)
      RECORD_MATERIAL:   record_length = 5'd17;
      RECORD_LIGHTMODEL: record_length = 5'd4;
      default:           record_length = 5'd21;
    endcase
  endfunction

  // The cutoff cosine comes after the spot values in a LIGHT packet but sits
  // ahead of them in the light record.
  function automatic logic [4:0] light_offset(input logic [4:0] value);
    case (value)
      5'd13:   light_offset = 5'd14;
      5'd14:   light_offset = 5'd15;
      5'd15:   light_offset = 5'd16;
      5'd16:   light_offset = 5'd17;
      5'd17:   light_offset = 5'd13;
      default: light_offset = value;
    endcase
  endfunction

  // matrix level place, {scratch bank, word}
  function automatic logic [8:0] level_place(input logic projection, input logic [3:0] level);
    if (projection) begin
      level_place = {1'b0, 8'd17 * {7'd0, level[0]}};
    end else if (level <= 4'd10) begin
      level_place = {1'b0, 8'd51 + 8'd17 * {4'd0, level}};
    end else begin
      level_place = {1'b1, 8'd17 * {4'd0, level - 4'd11}};
    end
  endfunction

  state_t      state;
  logic [3:0]  packet_type;
  logic [16:0] packet_fields;
  logic [7:0]  words_left;
  logic [3:0]  word_index;
  logic        half;

  logic        fill_buffer;
  logic [5:0]  vertex_count;
  logic        job_valid_q;
  logic [1:0]  job_kind_q;
  logic        idle_guard;
  logic        flush_seen;
  logic        cfg_own_q;
  logic        derived_dirty;
  logic        prepare_dirty;
  logic [9:0]  pending;
  logic [5:0]  store_index;
  logic        store_valid;

  logic        copy_staging;
  logic        copy_source_scratch;
  logic [1:0]  copy_target;
  logic [3:0]  copy_record;

  // bank, buffer and store port registers
  logic        mtx_en_q;
  logic        mtx_we_q;
  logic [7:0]  mtx_addr_q;
  logic        lgt_en_q;
  logic [7:0]  lgt_addr_q;
  logic [1:0]  scr_en_q;
  logic        scr_we_q;
  logic [7:0]  scr_addr_q;
  logic        ivb_we_q;
  logic        ivb_sel_q;
  logic        ivb_upper_q;
  logic [7:0]  ivb_addr_q;
  logic        uc_we_q;
  logic [5:0]  uc_addr_q;
  logic [63:0] data_q;

  // header decode
  // Until a MICROCODE packet has been written in full, the store may hold
  // random words, so vertices and flushes are taken as packets to ignore and
  // no program starts.
  logic [3:0] header_type;
  logic       header_take;

  always_comb begin
    if (rd_data[63:56] >= 8'h01 && rd_data[63:56] <= 8'h0a) begin
      header_type = rd_data[59:56];
    end else begin
      header_type = PKT_OTHER;
    end

    if (!store_valid && (header_type == PKT_VERTEX || header_type == PKT_FLUSH)) begin
      header_type = PKT_OTHER;
    end
  end

  assign header_take = (state == S_HEADER) & rd_valid & ~rd_flush;

  // job handshake
  logic job_accept;

  assign job_accept = job_valid_q & job_ready;

  // next step of a packet
  logic [3:0] step_type;
  logic       step_no_words;
  logic       step_buffer_empty;
  logic       step_programs;
  logic       step_config;
  logic       step_handover;
  state_t     step_state;
  logic [1:0] step_kind;

  assign step_type         = (state == S_HEADER) ? header_type : packet_type;
  assign step_no_words     = (state == S_HEADER) ? (rd_data[55:48] == 8'd0) : (words_left == 8'd0);
  assign step_buffer_empty = (vertex_count == 6'd0) |
                             (job_accept & (job_kind_q == JOB_VERTICES));
  assign step_programs     = (step_type == PKT_VERTEX) | (step_type == PKT_FLUSH);
  assign step_config       = (step_type >= PKT_MATRIX) & (step_type <= PKT_MICROCODE);
  assign step_handover     = step_config | (step_type == PKT_FLUSH);

  always_comb begin
    step_kind = JOB_VERTICES;
    if (step_programs && derived_dirty) begin
      step_state = S_JOB;
      step_kind  = JOB_DERIVED;
    end else if (step_programs && lighting_en && prepare_dirty) begin
      step_state = S_JOB;
      step_kind  = JOB_PREPARE;
    end else if (step_handover && !step_buffer_empty) begin
      step_state = S_JOB;
    end else if (step_config) begin
      step_state = S_WAIT_IDLE;
    end else if (step_no_words) begin
      step_state = S_HEADER;
    end else begin
      step_state = S_PAYLOAD;
    end
  end

  // payload slots, two values per word except for microcode
  logic [4:0]  value_count;
  logic [4:0]  value_index;
  logic        value_used;
  logic        high_used;
  logic        pop_now;
  logic        payload_go;
  logic        payload_write;
  logic        store_write;
  logic        payload_end;
  logic [31:0] payload_value;
  logic        packet_config;

  always_comb begin
    case (packet_type)
      PKT_VERTEX:     value_count = 5'd12;
      PKT_MATRIX:     value_count = 5'd16;
      PKT_LIGHT:      value_count = 5'd21;
      PKT_MATERIAL:   value_count = 5'd17;
      PKT_LIGHTMODEL: value_count = 5'd4;
      PKT_VIEWPORT:   value_count = 5'd6;
      default:        value_count = 5'd0;
    endcase
  end

  // vertex slot 7 is the unused second value of (nz, unused)
  assign value_index   = {word_index, half};
  assign value_used    = (value_index < value_count) &
                         ~((packet_type == PKT_VERTEX) & (value_index == 5'd7));
  assign high_used     = ({word_index, 1'b1} < value_count) &
                         ~((packet_type == PKT_VERTEX) & (word_index == 4'd3));
  assign pop_now       = half | ~high_used;
  assign payload_go    = (state == S_PAYLOAD) & rd_valid & ~rd_flush;
  assign payload_write = payload_go & value_used;
  assign store_write   = payload_go & (packet_type == PKT_MICROCODE);
  assign payload_end   = payload_go & pop_now & (words_left == 8'd1);
  assign payload_value = half ? rd_data[63:32] : rd_data[31:0];
  assign packet_config = (packet_type >= PKT_MATRIX) & (packet_type <= PKT_MICROCODE);

  assign rd_take = clk_en & (header_take | (payload_go & pop_now));

  // record of a light, material or light-model packet
  logic [3:0] packet_record;
  logic [4:0] record_offset;
  logic [7:0] record_light_word;
  logic [7:0] record_stage_word;

  always_comb begin
    case (packet_type)
      PKT_MATERIAL:   packet_record = RECORD_MATERIAL;
      PKT_LIGHTMODEL: packet_record = RECORD_LIGHTMODEL;
      default:        packet_record = {1'b0, packet_fields[2:0]};
    endcase
  end

  assign record_offset     = (packet_type == PKT_LIGHT) ? light_offset(value_index) : value_index;
  assign record_light_word = record_light_base(packet_record) + {3'd0, record_offset};
  assign record_stage_word = record_stage_base(packet_record) + {3'd0, record_offset};

  // matrix levels
  logic       stack_projection;
  logic [3:0] stack_level;
  logic       stack_top;
  logic [8:0] current_place;
  logic [8:0] next_place;

  assign stack_projection = packet_fields[0];
  assign stack_level      = stack_projection ? {3'd0, p_level} : mv_level;
  assign stack_top        = stack_projection ? p_level : (mv_level == 4'd15);
  assign current_place    = level_place(stack_projection, stack_level);
  assign next_place       = level_place(stack_projection, stack_level + 4'd1);

  // lowest pending record
  logic [3:0] pending_first;

  always_comb begin
    pending_first = 4'd0;
    for (int record = 9; record >= 0; record--) begin
      if (pending[record]) begin
        pending_first = 4'(record);
      end
    end
  end

  // copy engine
  logic       copy_start;
  logic [7:0] copy_source_start;
  logic [7:0] copy_target_start;
  logic [4:0] copy_length;
  logic       copy_enable;
  logic       copy_same_bank;
  logic       copy_read;
  logic [7:0] copy_source_index;
  logic       copy_write;
  logic [7:0] copy_target_index;
  logic       copy_parity;
  logic       copy_finish;
  logic [31:0] copy_data;
  logic       push_start;
  logic       select_start;

  assign push_start   = (state == S_POST) & (packet_type == PKT_STACK) &
                        ~packet_fields[1] & ~stack_top;
  assign select_start = (state == S_SELECT) & (pending != 10'd0);
  assign copy_start   = push_start | select_start;

  always_comb begin
    if (select_start) begin
      copy_source_start = record_stage_base(pending_first);
      copy_target_start = record_light_base(pending_first);
      copy_length       = record_length(pending_first);
    end else begin
      copy_source_start = current_place[7:0];
      copy_target_start = next_place[7:0];
      copy_length       = 5'd17;
    end
  end

  assign copy_enable    = (state == S_COPY) & ~rd_flush;
  assign copy_same_bank = ~copy_staging &
                          (copy_source_scratch == (copy_target == TARGET_SCR));

  tnl_decoder_copy u_copy (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (copy_start),
    .enable       (copy_enable),
    .same_bank    (copy_same_bank),
    .source_start (copy_source_start),
    .target_start (copy_target_start),
    .length       (copy_length),
    .read         (copy_read),
    .source_index (copy_source_index),
    .write        (copy_write),
    .target_index (copy_target_index),
    .held_parity  (copy_parity),
    .finish       (copy_finish)
  );

  always_comb begin
    if (copy_staging) begin
      copy_data = copy_parity ? scr1_rdata : scr0_rdata;
    end else if (copy_source_scratch) begin
      copy_data = scr0_rdata;
    end else begin
      copy_data = mtx_rdata;
    end
  end

  // next bank, buffer and store port values
  logic        mtx_en_next;
  logic        mtx_we_next;
  logic [7:0]  mtx_addr_next;
  logic        lgt_en_next;
  logic [7:0]  lgt_addr_next;
  logic [1:0]  scr_en_next;
  logic        scr_we_next;
  logic [7:0]  scr_addr_next;
  logic        ivb_we_next;
  logic [7:0]  ivb_addr_next;
  logic        uc_we_next;
  logic [5:0]  uc_addr_next;
  logic [63:0] data_next;
  logic        exponent_write;

  assign exponent_write = (state == S_POST) & (packet_type == PKT_MATRIX) & ~rd_flush;

  always_comb begin
    mtx_en_next   = 1'b0;
    mtx_we_next   = 1'b0;
    mtx_addr_next = mtx_addr_q;
    lgt_en_next   = 1'b0;
    lgt_addr_next = lgt_addr_q;
    scr_en_next   = 2'b00;
    scr_we_next   = 1'b0;
    scr_addr_next = scr_addr_q;
    ivb_we_next   = 1'b0;
    ivb_addr_next = ivb_addr_q;
    uc_we_next    = 1'b0;
    uc_addr_next  = uc_addr_q;
    data_next     = data_q;

    // packet values
    if (payload_write) begin
      data_next = {payload_value, payload_value};
      case (packet_type)
        PKT_VERTEX: begin
          ivb_we_next   = 1'b1;
          ivb_addr_next = {vertex_count[4:1], value_index[3:0]};
        end
        PKT_MATRIX: begin
          if (current_place[8]) begin
            scr_en_next   = 2'b11;
            scr_we_next   = 1'b1;
            scr_addr_next = current_place[7:0] + {3'd0, value_index};
          end else begin
            mtx_en_next   = 1'b1;
            mtx_we_next   = 1'b1;
            mtx_addr_next = current_place[7:0] + {3'd0, value_index};
          end
        end
        PKT_LIGHT, PKT_MATERIAL, PKT_LIGHTMODEL: begin
          if (lighting_en) begin
            lgt_en_next   = 1'b1;
            lgt_addr_next = record_light_word;
          end else begin
            scr_en_next   = record_stage_word[0] ? 2'b10 : 2'b01;
            scr_we_next   = 1'b1;
            scr_addr_next = STAGE_BASE + {1'b0, record_stage_word[7:1]};
          end
        end
        PKT_VIEWPORT: begin
          mtx_en_next   = 1'b1;
          mtx_we_next   = 1'b1;
          mtx_addr_next = VIEWPORT_BASE + {5'd0, value_index[2:1], ~value_index[0]};
        end
        default: begin
        end
      endcase
    end

    if (store_write) begin
      uc_we_next   = 1'b1;
      uc_addr_next = store_index;
      data_next    = rd_data;
    end

    // matrix exponent word, sign-extended from the header
    if (exponent_write) begin
      data_next = {32'd0, {24{packet_fields[15]}}, packet_fields[15:8]};
      if (current_place[8]) begin
        scr_en_next   = 2'b11;
        scr_we_next   = 1'b1;
        scr_addr_next = current_place[7:0] + 8'd16;
      end else begin
        mtx_en_next   = 1'b1;
        mtx_we_next   = 1'b1;
        mtx_addr_next = current_place[7:0] + 8'd16;
      end
    end

    // copy reads
    if (copy_read) begin
      if (copy_staging) begin
        scr_en_next   = copy_source_index[0] ? 2'b10 : 2'b01;
        scr_addr_next = STAGE_BASE + {1'b0, copy_source_index[7:1]};
      end else if (copy_source_scratch) begin
        scr_en_next   = 2'b01;
        scr_addr_next = copy_source_index;
      end else begin
        mtx_en_next   = 1'b1;
        mtx_addr_next = copy_source_index;
      end
    end

    // copy writes
    if (copy_write) begin
      data_next = {copy_data, copy_data};
      case (copy_target)
        TARGET_SCR: begin
          scr_en_next   = 2'b11;
          scr_we_next   = 1'b1;
          scr_addr_next = copy_target_index;
        end
        TARGET_LGT: begin
          lgt_en_next   = 1'b1;
          lgt_addr_next = copy_target_index;
        end
        default: begin
          mtx_en_next   = 1'b1;
          mtx_we_next   = 1'b1;
          mtx_addr_next = copy_target_index;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mtx_en_q    <= 1'b0;
      mtx_we_q    <= 1'b0;
      mtx_addr_q  <= 8'd0;
      lgt_en_q    <= 1'b0;
      lgt_addr_q  <= 8'd0;
      scr_en_q    <= 2'b00;
      scr_we_q    <= 1'b0;
      scr_addr_q  <= 8'd0;
      ivb_we_q    <= 1'b0;
      ivb_sel_q   <= 1'b0;
      ivb_upper_q <= 1'b0;
      ivb_addr_q  <= 8'd0;
      uc_we_q     <= 1'b0;
      uc_addr_q   <= 6'd0;
      data_q      <= 64'd0;
    end else begin
      mtx_en_q    <= mtx_en_next;
      mtx_we_q    <= mtx_we_next;
      mtx_addr_q  <= mtx_addr_next;
      lgt_en_q    <= lgt_en_next;
      lgt_addr_q  <= lgt_addr_next;
      scr_en_q    <= scr_en_next;
      scr_we_q    <= scr_we_next;
      scr_addr_q  <= scr_addr_next;
      ivb_we_q    <= ivb_we_next;
      ivb_sel_q   <= fill_buffer;
      ivb_upper_q <= vertex_count[0];
      ivb_addr_q  <= ivb_addr_next;
      uc_we_q     <= uc_we_next;
      uc_addr_q   <= uc_addr_next;
      data_q      <= data_next;
    end
  end

  // packet state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= S_HEADER;
      packet_type         <= PKT_OTHER;
      packet_fields       <= 17'd0;
      words_left          <= 8'd0;
      word_index          <= 4'd0;
      half                <= 1'b0;
      fill_buffer         <= 1'b0;
      vertex_count        <= 6'd0;
      job_valid_q         <= 1'b0;
      job_kind_q          <= JOB_VERTICES;
      idle_guard          <= 1'b0;
      flush_seen          <= 1'b0;
      cfg_own_q           <= 1'b0;
      derived_dirty       <= 1'b0;
      prepare_dirty       <= 1'b0;
      pending             <= 10'd0;
      store_index         <= 6'd0;
      store_valid         <= 1'b0;
      copy_staging        <= 1'b0;
      copy_source_scratch <= 1'b0;
      copy_target         <= TARGET_MTX;
      copy_record         <= 4'd0;
      lighting_en         <= 1'b0;
      light_en            <= 8'd0;
      light_dir           <= 8'd0;
      two_sided           <= 1'b0;
      mv_level            <= 4'd0;
      p_level             <= 1'b0;
      entry_table         <= 32'd0;
    end else begin
      idle_guard <= 1'b0;

      case (state)
        S_HEADER: begin
          if (header_take) begin
            packet_type   <= header_type;
            packet_fields <= rd_data[16:0];
            words_left    <= rd_data[55:48];
            word_index    <= 4'd0;
            half          <= 1'b0;
            state         <= step_state;
            job_kind_q    <= step_kind;
            job_valid_q   <= (step_state == S_JOB);
          end
        end

        // A fabric reset during a hand-over lets the hand-over finish,
        // because the buffer already holds complete vertices.
        S_JOB: begin
          if (rd_flush) begin
            flush_seen <= 1'b1;
          end

          if (job_accept) begin
            job_valid_q <= 1'b0;
            idle_guard  <= 1'b1;
            flush_seen  <= 1'b0;

            case (job_kind_q)
              JOB_DERIVED: begin
                derived_dirty <= 1'b0;
              end
              JOB_PREPARE: begin
                prepare_dirty <= 1'b0;
              end
              default: begin
                fill_buffer  <= ~fill_buffer;
                vertex_count <= 6'd0;
              end
            endcase

            if (rd_flush || flush_seen) begin
              state <= S_HEADER;
            end else if (job_kind_q != JOB_VERTICES) begin
              state <= S_JOB_WAIT;
            end else if (packet_type == PKT_VERTEX) begin
              state <= S_HEADER;
            end else begin
              state       <= step_state;
              job_kind_q  <= step_kind;
              job_valid_q <= (step_state == S_JOB);
            end
          end
        end

        // seq_idle may still read high in the cycle after an acceptance, so
        // the guard cycle skips it.
        S_JOB_WAIT: begin
          if (rd_flush) begin
            state <= S_HEADER;
          end else if (!idle_guard && seq_idle) begin
            state       <= step_state;
            job_kind_q  <= step_kind;
            job_valid_q <= (step_state == S_JOB);
          end
        end

        S_WAIT_IDLE: begin
          if (rd_flush) begin
            state <= S_HEADER;
          end else if (!idle_guard && seq_idle) begin
            cfg_own_q   <= 1'b1;
            store_index <= packet_fields[5:0];
            state       <= (words_left == 8'd0) ? S_POST : S_PAYLOAD;

            if (packet_type == PKT_MICROCODE && words_left != 8'd0) begin
              store_valid <= 1'b0;
            end

            case (packet_type)
              PKT_MATRIX, PKT_VIEWPORT: begin
                derived_dirty <= 1'b1;
              end
              PKT_LIGHT, PKT_MATERIAL, PKT_LIGHTMODEL: begin
                prepare_dirty          <= 1'b1;
                pending[packet_record] <= ~lighting_en;
              end
              default: begin
              end
            endcase
          end
        end

        S_PAYLOAD: begin
          if (rd_flush) begin
            state     <= S_HEADER;
            cfg_own_q <= 1'b0;
          end else if (rd_valid) begin
            if (pop_now) begin
              words_left <= words_left - 8'd1;
              half       <= 1'b0;
              if (word_index != 4'd15) begin
                word_index <= word_index + 4'd1;
              end
            end else begin
              half <= 1'b1;
            end

            if (store_write) begin
              store_index <= store_index + 6'd1;
              if (store_index == 6'd0) begin
                entry_table <= rd_data[31:0];
              end
            end

            if (payload_write && packet_type == PKT_LIGHT && value_index == 5'd12) begin
              light_dir[packet_fields[2:0]] <= (payload_value == 32'd0);
            end

            // a vertex counts once its sixth word is in
            if (payload_end) begin
              if (packet_type == PKT_VERTEX && word_index >= 4'd5) begin
                vertex_count <= vertex_count + 6'd1;
                if (vertex_count == 6'd31) begin
                  state       <= S_JOB;
                  job_kind_q  <= JOB_VERTICES;
                  job_valid_q <= 1'b1;
                end else begin
                  state <= S_HEADER;
                end
              end else if (packet_config) begin
                state <= S_POST;
                if (packet_type == PKT_MICROCODE) begin
                  store_valid <= 1'b1;
                end
              end else begin
                state <= S_HEADER;
              end
            end
          end
        end

        S_POST: begin
          if (rd_flush) begin
            state     <= S_HEADER;
            cfg_own_q <= 1'b0;
          end else begin
            state <= S_RELEASE;

            case (packet_type)
              PKT_STACK: begin
                if (push_start) begin
                  copy_staging        <= 1'b0;
                  copy_source_scratch <= current_place[8];
                  copy_target         <= next_place[8] ? TARGET_SCR : TARGET_MTX;
                  state               <= S_COPY;
                end else if (packet_fields[1] && stack_level != 4'd0) begin
                  derived_dirty <= 1'b1;
                  if (stack_projection) begin
                    p_level <= 1'b0;
                  end else begin
                    mv_level <= mv_level - 4'd1;
                  end
                end
              end
              PKT_ENABLE: begin
                lighting_en <= packet_fields[0];
                light_en    <= packet_fields[15:8];
                two_sided   <= packet_fields[16];
                if (packet_fields[0] != lighting_en ||
                    packet_fields[15:8] != light_en ||
                    packet_fields[16] != two_sided) begin
                  derived_dirty <= 1'b1;
                  prepare_dirty <= 1'b1;
                end
                if (packet_fields[0]) begin
                  state <= S_SELECT;
                end
              end
              default: begin
              end
            endcase
          end
        end

        S_SELECT: begin
          if (rd_flush) begin
            state     <= S_HEADER;
            cfg_own_q <= 1'b0;
          end else if (select_start) begin
            copy_staging <= 1'b1;
            copy_target  <= TARGET_LGT;
            copy_record  <= pending_first;
            state        <= S_COPY;
          end else begin
            state <= S_RELEASE;
          end
        end

        S_COPY: begin
          if (rd_flush) begin
            state     <= S_HEADER;
            cfg_own_q <= 1'b0;
          end else if (copy_finish) begin
            if (copy_staging) begin
              pending[copy_record] <= 1'b0;
              state                <= S_SELECT;
            end else begin
              derived_dirty <= 1'b1;
              state         <= S_RELEASE;
              if (stack_projection) begin
                p_level <= 1'b1;
              end else begin
                mv_level <= mv_level + 4'd1;
              end
            end
          end
        end

        S_RELEASE: begin
          cfg_own_q <= 1'b0;
          state     <= S_HEADER;
        end

        default: begin
          state <= S_HEADER;
        end
      endcase
    end
  end

  // The strobes are qualified with clk_en so that each pop, write and
  // hand-over happens at an edge that this unit also sees.
  assign job_valid  = job_valid_q & clk_en;
  assign job_kind   = job_kind_q;
  assign job_buffer = fill_buffer;
  assign job_count  = vertex_count;
  assign cfg_own    = cfg_own_q;

  assign mtx_en    = mtx_en_q & clk_en;
  assign mtx_we    = mtx_we_q;
  assign mtx_addr  = mtx_addr_q;
  assign mtx_wdata = data_q[31:0];
  assign lgt_en    = lgt_en_q & clk_en;
  assign lgt_we    = lgt_en_q;
  assign lgt_addr  = lgt_addr_q;
  assign lgt_wdata = data_q[31:0];
  assign scr_en    = scr_en_q & {2{clk_en}};
  assign scr_we    = scr_we_q;
  assign scr_addr  = scr_addr_q;
  assign scr_wdata = data_q[31:0];

  assign ivb_we    = ivb_we_q & clk_en;
  assign ivb_sel   = ivb_sel_q;
  assign ivb_addr  = ivb_addr_q;
  assign ivb_wdata = data_q;
  assign ivb_wmask = ivb_upper_q ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign uc_we     = uc_we_q & clk_en;
  assign uc_addr   = uc_addr_q;
  assign uc_wdata  = data_q;

  assign active = (state != S_HEADER) | mtx_en_q | lgt_en_q | (scr_en_q != 2'b00) |
                  ivb_we_q | uc_we_q;

endmodule
