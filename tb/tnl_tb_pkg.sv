// SRAM enable and clock-gate pulse counters shared by the cell models and the bench
package tnl_tb_pkg;

  localparam int SRAM_SLOTS = 12;

  localparam int SRAM_MTX0    = 0;
  localparam int SRAM_MTX1    = 1;
  localparam int SRAM_LGT0    = 2;
  localparam int SRAM_LGT1    = 3;
  localparam int SRAM_SCR0    = 4;
  localparam int SRAM_SCR1    = 5;
  localparam int SRAM_IVB0    = 6;
  localparam int SRAM_IVB1    = 7;
  localparam int SRAM_UCODE   = 8;
  localparam int SRAM_OBUF_LO = 9;
  localparam int SRAM_OBUF_HI = 10;
  localparam int SRAM_OTHER   = 11;

  longint unsigned sram_enables   [SRAM_SLOTS] = '{default: 0};
  int              sram_instances [SRAM_SLOTS] = '{default: 0};

  function automatic string sram_name(int index);
    case (index)
      SRAM_MTX0:    return "u_mtx_bank0";
      SRAM_MTX1:    return "u_mtx_bank1";
      SRAM_LGT0:    return "u_lgt_bank0";
      SRAM_LGT1:    return "u_lgt_bank1";
      SRAM_SCR0:    return "u_scr_bank0";
      SRAM_SCR1:    return "u_scr_bank1";
      SRAM_IVB0:    return "u_ivb0";
      SRAM_IVB1:    return "u_ivb1";
      SRAM_UCODE:   return "u_ucode";
      SRAM_OBUF_LO: return "u_obuf_lo";
      SRAM_OBUF_HI: return "u_obuf_hi";
      default:      return "other";
    endcase
  endfunction

  function automatic bit path_contains(string path, string part);
    int length;
    length = part.len();
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // map a macro instance path to its wrapper instance
  function automatic int sram_register(string path);
    int index;
    index = SRAM_OTHER;
    for (int i = 0; i < SRAM_OTHER; i++) begin
      if (path_contains(path, sram_name(i))) begin
        index = i;
      end
    end
    sram_instances[index]++;
    return index;
  endfunction

  function automatic void sram_count(int index);
    sram_enables[index]++;
  endfunction

  // microcode store: random start words when the run gives a seed, and a copy
  // of every word written, which the bench compares with the loaded image
  localparam int STORE_WORDS = 64;

  longint unsigned store_seed = 0;
  logic [63:0]     store_words [STORE_WORDS];

  // splitmix64, so that every simulator draws the same words
  function automatic logic [63:0] store_random(int address);
    longint unsigned value;
    value = store_seed + 64'h9E3779B97F4A7C15 * longint'(address + 1);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void store_note(int address, logic [63:0] word);
    store_words[address % STORE_WORDS] = word;
  endfunction

  // clock gates: the six root gates on core_clk, then the FIFO entry gates on fabric_clk
  localparam int GATE_SLOTS = 15;

  localparam int GATE_DECODER   = 0;
  localparam int GATE_SEQUENCER = 1;
  localparam int GATE_LANE0     = 2;
  localparam int GATE_LANE1     = 3;
  localparam int GATE_NEWTON    = 4;
  localparam int GATE_FORMATTER = 5;
  localparam int GATE_ENTRY0    = 6;
  localparam int GATE_OTHER     = 14;

  longint unsigned gate_pulses    [GATE_SLOTS] = '{default: 0};
  longint unsigned gate_off_edge  [GATE_SLOTS] = '{default: 0};
  int              gate_instances [GATE_SLOTS] = '{default: 0};

  // The bench writes these just before it raises each clock, so a cell model
  // that sees GCLK rise can tell whether its root clock rose at that time.
  realtime core_rise_ns   = -1.0;
  realtime fabric_rise_ns = -1.0;

  function automatic string gate_name(int index);
    case (index)
      GATE_DECODER:   return "u_cg_decoder";
      GATE_SEQUENCER: return "u_cg_sequencer";
      GATE_LANE0:     return "u_cg_lane0";
      GATE_LANE1:     return "u_cg_lane1";
      GATE_NEWTON:    return "u_cg_newton";
      GATE_FORMATTER: return "u_cg_formatter";
      GATE_OTHER:     return "other";
      default:        return $sformatf("g_entry[%0d]", index - GATE_ENTRY0);
    endcase
  endfunction

  function automatic bit gate_model_used();
    for (int i = 0; i < GATE_SLOTS; i++) begin
      if (gate_instances[i] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int gate_register(string path);
    int index;
    index = GATE_OTHER;
    for (int i = 0; i < GATE_OTHER; i++) begin
      if (path_contains(path, gate_name(i))) begin
        index = i;
      end
    end
    gate_instances[index]++;
    return index;
  endfunction

  function automatic void gate_pulse(int index, realtime now);
    realtime root;
    root = index < GATE_ENTRY0 ? core_rise_ns : fabric_rise_ns;
    gate_pulses[index]++;
    if (now != root) begin
      gate_off_edge[index]++;
    end
  endfunction

endpackage
