// SRAM enable counters shared by the macro models and the bench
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

endpackage
