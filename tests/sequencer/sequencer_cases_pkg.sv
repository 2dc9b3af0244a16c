// Hand-assembled programs of the sequencer bench
package sequencer_cases_pkg;
  import sequencer_reference_pkg::*;

  class sequencer_cases;

    // vertex transform: strides, exponent pre-read, buffer operands, odd count
    static function automatic test_case transform();
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new("transform");
      tc.entries(1, 1, 1, 1);

      // clip = MVP x position, exponent at 34 + 16
      v = vmac_default();
      v.nres      = 3;
      v.nterm     = 3;
      v.asrc      = MTX;
      v.abase     = 34;
      v.a_tstride = 4;
      v.a_rstride = 1;
      v.aexp      = 1;
      v.bsrc      = B_IVB;
      v.b_tstride = 1;
      v.dtype     = D_REG;
      tc.image[1] = vmac(v);

      // rcp(w) from row 3
      v = vmac_default();
      v.nterm     = 3;
      v.asrc      = MTX;
      v.abase     = 37;
      v.a_tstride = 4;
      v.aexp      = 1;
      v.bsrc      = B_IVB;
      v.b_tstride = 1;
      v.dtype     = D_NEWTON;
      v.dbase     = 4;
      tc.image[2] = vmac(v);

      // clip x rcp(w), reads the Newton result
      v = vmac_default();
      v.nres      = 2;
      v.asrc      = REG;
      v.a_rstride = 1;
      v.bsrc      = B_REG;
      v.bbase     = 4;
      v.dtype     = D_REG;
      v.dbase     = 8;
      v.wbmode    = WB_KEEP;
      tc.image[3] = vmac(v);

      // window = o + s x ndc, viewport pairs at 248
      v = vmac_default();
      v.nres      = 2;
      v.nterm     = 1;
      v.asrc      = MTX;
      v.abase     = 248;
      v.a_tstride = 1;
      v.a_rstride = 2;
      v.bsrc      = B_ONEREG;
      v.bbase     = 8;
      v.b_rstride = 1;
      v.dtype     = D_FMT;
      v.dbase     = 4;
      tc.image[4] = vmac(v);

      // clip to slots 0..3
      v = vmac_default();
      v.nres      = 3;
      v.asrc      = REG;
      v.a_rstride = 1;
      v.bsrc      = B_ONE;
      v.dtype     = D_FMT;
      tc.image[5] = vmac(v);

      // colour to slots 8..11
      v = vmac_default();
      v.nres      = 3;
      v.asrc      = IVB;
      v.abase     = 8;
      v.a_rstride = 1;
      v.bsrc      = B_ONE;
      v.dtype     = D_FMT;
      v.dbase     = 8;
      v.wbmode    = WB_CLAMP01;
      tc.image[6] = vmac(v);

      // constant term, negated terms, accumulate, flag select and Newton code pass through
      v = vmac_default();
      v.nres      = 1;
      v.nterm     = 2;
      v.aone      = 1;
      v.asrc      = REG;
      v.abase     = 20;
      v.a_tstride = 1;
      v.a_rstride = 3;
      v.bsrc      = B_REG;
      v.bbase     = 12;
      v.b_tstride = 2;
      v.b_rstride = 1;
      v.neg       = 4'b0110;
      v.acc       = 1;
      v.fsel      = 1;
      v.nop       = 2;
      v.dtype     = D_REG;
      v.dbase     = 16;
      tc.image[7] = vmac(v);

      tc.image[8] = ctrl(C_EMIT, 0);
      tc.image[9] = ctrl(C_END, 0);

      // one word assembled by hand: 4 x 1, A MTX 34 +1 per result, aexp 1, B ONE, dest REG 24
      v = vmac_default();
      v.nres      = 3;
      v.asrc      = MTX;
      v.abase     = 34;
      v.a_rstride = 1;
      v.aexp      = 1;
      v.dbase     = 24;
      if (vmac(v) != 64'h0C24_40B0_0003_0000) begin
        tc.problems.push_back("VMAC encoding differs from the hand-assembled word");
      end

      tc.add_job(0, 1, 5);
      tc.add_job(0, 0, 1);

      // exponent read of MVP, then the first two MAC cycles of result 0
      tc.spot(0, 0, 50, -1, -1, 0);
      tc.spot(1, 0, 34, -1, -1, 0);
      tc.spot(2, 0, 38, -1, -1, 0);
      return tc;
    endfunction

    // cross products on registers and on a light vector, bank write then read
    static function automatic test_case cross_products();
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new("cross");
      tc.entries(1, 1, 1, 1);

      v = vmac_default();
      v.cross_mode = 1;
      v.asrc       = REG;
      v.abase      = 4;
      v.a_tstride  = 1;
      v.bsrc       = B_REG;
      v.bbase      = 8;
      v.b_tstride  = 2;
      v.neg        = 4'b1111;
      v.dtype      = D_REG;
      v.dbase      = 12;
      tc.image[1] = vmac(v);

      v = vmac_default();
      v.cross_mode = 1;
      v.asrc       = LGT;
      v.abase      = 9;
      v.a_tstride  = 1;
      v.bsrc       = B_REG;
      v.bbase      = 12;
      v.b_tstride  = 1;
      v.dtype      = D_SCR;
      v.dbase      = 100;
      tc.image[2] = vmac(v);

      v = vmac_default();
      v.asrc      = SCR;
      v.abase     = 101;
      v.bsrc      = B_ONE;
      v.dtype     = D_FMT;
      tc.image[3] = vmac(v);

      tc.image[4] = ctrl(C_EMIT, 0);
      tc.image[5] = ctrl(C_END, 0);

      tc.add_job(1, 0, 0);
      tc.add_job(0, 1, 3);

      // a x b with a at r4 + k and b at r8 + 2k
      tc.spot(0, -1, 0, 5, 12, 0);
      tc.spot(1, -1, 0, 6, 10, 1);
      tc.spot(2, -1, 0, 6, 8, 0);
      tc.spot(3, -1, 0, 4, 12, 1);
      tc.spot(4, -1, 0, 4, 10, 0);
      tc.spot(5, -1, 0, 5, 8, 1);
      tc.spot(6, 1, 10, -1, 14, 0);
      return tc;
    endfunction

    // current stack levels, normal matrix exponent, bank destinations and SYNC
    static function automatic test_case levels(int modelview, int projection);
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new($sformatf("levels mv %0d p %0d", modelview, projection));
      tc.entries(40, 40, 1, 20);
      tc.cfg.mv_level = modelview;
      tc.cfg.p_level  = projection;

      // derived: CURP x CURMV columns, NSCAN then NWRITE into MTX 34
      tc.image[1] = ctrl(C_CLRS, 0);
      v = vmac_default();
      v.nres      = 3;
      v.nterm     = 3;
      v.asrc      = CURP;
      v.a_tstride = 4;
      v.a_rstride = 1;
      v.aexp      = 1;
      v.bsrc      = B_REG;
      v.b_tstride = 1;
      v.dtype     = D_REG;
      v.wbmode    = WB_NSCAN;
      tc.image[2] = vmac(v);
      v.wbmode    = WB_NWRITE;
      v.dtype     = D_MTX;
      v.dbase     = 34;
      tc.image[3] = vmac(v);
      v = vmac_default();
      v.nres      = 3;
      v.asrc      = CURMV;
      v.a_rstride = 1;
      v.aexp      = 1;
      v.bsrc      = B_ONE;
      v.dtype     = D_REG;
      v.dbase     = 4;
      v.wbmode    = WB_KEEP;
      tc.image[4] = vmac(v);
      v = vmac_default();
      v.nres      = 2;
      v.nterm     = 2;
      v.asrc      = MTX;
      v.abase     = 238;
      v.a_tstride = 3;
      v.a_rstride = 1;
      v.aexp      = 2;
      v.bsrc      = B_REG;
      v.bbase     = 4;
      v.b_tstride = 1;
      v.dtype     = D_SCR;
      v.dbase     = 90;
      tc.image[5] = vmac(v);
      v = vmac_default();
      v.asrc      = MTX;
      v.abase     = 50;
      v.dtype     = D_MTX;
      v.dbase     = 50;
      v.wbmode    = WB_EXPW;
      tc.image[6] = vmac(v);
      tc.image[7] = ctrl(C_SYNC, 0);
      tc.image[8] = ctrl(C_END, 0);

      // prepare: light-indexed destination outside a loop, flags
      v = vmac_default();
      v.nres      = 2;
      v.asrc      = LGT;
      v.abase     = 224;
      v.a_rstride = 1;
      v.bsrc      = B_REG;
      v.b_rstride = 1;
      v.dtype     = D_LGTI;
      v.dbase     = 21;
      tc.image[20] = vmac(v);
      v = vmac_default();
      v.asrc      = SCR;
      v.abase     = 90;
      v.dtype     = D_FLAG;
      v.fsel      = 1;
      tc.image[21] = vmac(v);
      tc.image[22] = ctrl(C_SYNC, 0);
      tc.image[23] = ctrl(C_END, 0);

      // vertex: reads what derived wrote
      v = vmac_default();
      v.nres      = 3;
      v.nterm     = 3;
      v.asrc      = MTX;
      v.abase     = 34;
      v.a_tstride = 4;
      v.a_rstride = 1;
      v.aexp      = 1;
      v.bsrc      = B_IVB;
      v.b_tstride = 1;
      v.dtype     = D_FMT;
      tc.image[40] = vmac(v);
      tc.image[41] = ctrl(C_EMIT, 0);
      tc.image[42] = ctrl(C_END, 0);

      tc.add_job(1, 0, 0);
      tc.add_job(2, 0, 0);
      tc.add_job(0, 0, 4);

      // CLRS, then the CURP exponent word and the first element; CURMV exponent word
      tc.spot(1, 0, 17 * projection + 16, -1, -1, 0);
      tc.spot(2, 0, 17 * projection, -1, 0, 0);
      if (modelview <= 10) begin
        tc.spot(35, 0, 51 + 17 * modelview + 16, -1, -1, 0);
      end else begin
        tc.spot(35, 2, 17 * (modelview - 11) + 16, -1, -1, 0);
      end
      return tc;
    endfunction

    // light loop, directional branch, two-sided branch and light-indexed operands
    static function automatic test_case lights(int enables, int directional, int two);
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new($sformatf("lights %08b dir %08b two-sided %0d", enables, directional, two));
      tc.entries(1, 10, 1, 1);
      tc.cfg.lighting_en = 1;
      tc.cfg.light_en    = enables;
      tc.cfg.light_dir   = directional;
      tc.cfg.two_sided   = two;

      tc.image[10] = ctrl(C_LOOP, 20);
      tc.image[11] = ctrl(C_BDIR, 15);

      // positional: VP from the light position, attenuation into the light's scratch word
      v = vmac_default();
      v.nres      = 2;
      v.nterm     = 1;
      v.asrc      = LGTI;
      v.abase     = 9;
      v.a_rstride = 1;
      v.aone      = 1;
      v.bsrc      = B_ONEREG;
      v.bbase     = 24;
      v.b_rstride = 1;
      v.neg       = 4'b0010;
      v.dtype     = D_REG;
      v.dbase     = 16;
      tc.image[12] = vmac(v);
      v = vmac_default();
      v.asrc      = REG;
      v.abase     = 16;
      v.bsrc      = B_REG;
      v.bbase     = 17;
      v.dtype     = D_LGTI;
      v.dbase     = 27;
      tc.image[13] = vmac(v);
      tc.image[14] = ctrl(C_JMP, 17);

      // directional: L with its block exponent
      v = vmac_default();
      v.nterm     = 2;
      v.asrc      = LGTI;
      v.abase     = 9;
      v.a_tstride = 1;
      v.aexp      = 1;
      v.bsrc      = B_REG;
      v.bbase     = 24;
      v.b_tstride = 1;
      v.dtype     = D_NEWTON;
      v.dbase     = 20;
      v.nop       = 2;
      tc.image[15] = vmac(v);
      v = vmac_default();
      v.asrc      = REG;
      v.abase     = 20;
      v.dtype     = D_REG;
      v.dbase     = 21;
      v.acc       = 1;
      tc.image[16] = vmac(v);

      tc.image[17] = ctrl(C_ENDL, 11);
      tc.image[18] = ctrl(C_BNTWO, 20);
      v = vmac_default();
      v.nres      = 3;
      v.asrc      = LGT;
      v.abase     = 245;
      v.a_rstride = 1;
      v.dtype     = D_FMT;
      v.dbase     = 12;
      tc.image[19] = vmac(v);
      v.dbase     = 8;
      tc.image[20] = vmac(v);
      tc.image[21] = ctrl(C_EMIT, 0);
      tc.image[22] = ctrl(C_END, 0);

      tc.add_job(0, 0, 4);
      tc.add_job(0, 1, 3);

      // Lights 1, 2, 5 and 7 are on and 2 and 5 are directional. Light 1 takes the
      // positional path (constant A in term 0), then light 2 reads its exponent word.
      if (enables == 8'b1010_0110 && directional == 8'b0010_0100) begin
        tc.spot(0, -1, 0, -1, -1, 0);
        tc.spot(1, 1, 28 + 9, -1, 24, 1);
        tc.spot(3, 1, 28 + 10, -1, 25, 1);
        tc.spot(7, 1, 56 + 25, -1, -1, 0);
      end
      return tc;
    endfunction

    // interlocks: register chains, Newton limits, bank and staging order
    static function automatic test_case interlocks();
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new("interlocks");
      tc.entries(1, 1, 1, 1);

      v = vmac_default();
      v.nterm     = 3;
      v.asrc      = MTX;
      v.a_tstride = 1;
      v.dtype     = D_REG;
      tc.image[1] = vmac(v);
      v = vmac_default();
      v.asrc      = REG;
      v.dtype     = D_REG;
      v.dbase     = 1;
      tc.image[2] = vmac(v);
      v.abase     = 1;
      v.dtype     = D_NEWTON;
      v.dbase     = 2;
      v.nop       = 1;
      tc.image[3] = vmac(v);
      v = vmac_default();
      v.asrc      = REG;
      v.abase     = 2;
      v.bsrc      = B_REG;
      v.bbase     = 2;
      v.dtype     = D_REG;
      v.dbase     = 3;
      tc.image[4] = vmac(v);

      // four Newton results back to back, the last one to a pending register
      v = vmac_default();
      v.asrc      = REG;
      v.abase     = 3;
      v.dtype     = D_NEWTON;
      v.dbase     = 4;
      tc.image[5] = vmac(v);
      v.dbase     = 5;
      tc.image[6] = vmac(v);
      v.dbase     = 6;
      tc.image[7] = vmac(v);
      v.dbase     = 4;
      tc.image[8] = vmac(v);
      v = vmac_default();
      v.nres      = 1;
      v.asrc      = REG;
      v.abase     = 4;
      v.a_rstride = 2;
      v.bsrc      = B_REG;
      v.bbase     = 5;
      v.dtype     = D_REG;
      v.dbase     = 7;
      tc.image[9] = vmac(v);

      // bank write, then a read of the same bank
      v = vmac_default();
      v.asrc      = REG;
      v.abase     = 7;
      v.dtype     = D_MTX;
      v.dbase     = 200;
      tc.image[10] = vmac(v);
      v = vmac_default();
      v.asrc      = MTX;
      v.abase     = 200;
      v.bsrc      = B_REG;
      v.bbase     = 8;
      v.dtype     = D_FMT;
      tc.image[11] = vmac(v);
      v = vmac_default();
      v.asrc      = REG;
      v.dtype     = D_FMT;
      v.dbase     = 1;
      tc.image[12] = vmac(v);
      tc.image[13] = ctrl(C_EMIT, 0);

      // staging for the next hand-over waits for the formatter
      v.dbase      = 2;
      tc.image[14] = vmac(v);

      // a multi-term result that reads its own destination
      v = vmac_default();
      v.nterm     = 2;
      v.asrc      = REG;
      v.a_tstride = 1;
      v.bsrc      = B_REG;
      v.dtype     = D_REG;
      v.dbase     = 1;
      v.acc       = 1;
      tc.image[15] = vmac(v);
      tc.image[16] = ctrl(C_SYNC, 0);
      v = vmac_default();
      v.asrc      = SCR;
      v.abase     = 7;
      v.dtype     = D_REG;
      v.dbase     = 9;
      tc.image[17] = vmac(v);
      tc.image[18] = ctrl(C_CLRS, 0);
      v = vmac_default();
      v.nres      = 3;
      v.asrc      = REG;
      v.a_rstride = 1;
      v.dtype     = D_REG;
      v.dbase     = 10;
      v.wbmode    = WB_NSCAN;
      tc.image[19] = vmac(v);
      v.wbmode    = WB_NWRITE;
      tc.image[20] = vmac(v);
      v.nres      = 0;
      v.dtype     = D_FMT;
      v.dbase     = 3;
      v.wbmode    = WB_MASKF;
      tc.image[21] = vmac(v);
      tc.image[22] = ctrl(C_EMIT, 0);
      tc.image[23] = ctrl(C_END, 0);

      tc.add_job(0, 0, 6);
      tc.add_job(0, 1, 1);
      return tc;
    endfunction

    // independent single-cycle VMACs must issue on consecutive cycles
    static function automatic test_case back_to_back();
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new("back to back");
      tc.entries(1, 1, 1, 1);
      for (int index = 0; index < 12; index++) begin
        v = vmac_default();
        v.asrc      = MTX;
        v.abase     = index;
        v.bsrc      = B_IVB;
        v.bbase     = index % 8;
        v.dtype     = D_REG;
        v.dbase     = index;
        tc.image[1 + index] = vmac(v);
      end
      tc.image[13] = ctrl(C_EMIT, 0);
      tc.image[14] = ctrl(C_END, 0);
      tc.add_job(0, 0, 8);
      tc.burst = 12;
      return tc;
    endfunction

    // a VMAC with random fields, never IVB for both operands
    static function automatic logic [63:0] random_vmac();
      /*verilator no_inline_task*/
      vmac_t v;
      v = vmac_default();
      v.nres       = $urandom_range(3);
      v.nterm      = $urandom_range(3);
      v.asrc       = $urandom_range(7);
      v.abase      = (v.asrc == REG) ? $urandom_range(7) : $urandom_range(255);
      v.a_tstride  = $urandom_range(7);
      v.a_rstride  = $urandom_range(7);
      v.aexp       = $urandom_range(3);
      v.bsrc       = $urandom_range(3);
      v.bbase      = $urandom_range(7);
      v.b_tstride  = $urandom_range(3);
      v.b_rstride  = $urandom_range(3);
      v.dtype      = $urandom_range(7);
      v.dbase      = (v.dtype <= D_FLAG) ? $urandom_range(7) : $urandom_range(255);
      v.wbmode     = $urandom_range(7);
      v.nop        = $urandom_range(3);
      v.neg        = $urandom_range(15);
      v.cross_mode = ($urandom_range(7) == 0) ? 1 : 0;
      v.fsel       = $urandom_range(1);
      v.acc        = $urandom_range(1);
      v.aone       = $urandom_range(1);
      if (v.asrc == IVB && v.bsrc == B_IVB) begin
        v.bsrc = B_REG;
      end
      return vmac(v);
    endfunction

    // random straight-line programs over all operand kinds
    static function automatic test_case random_program(int number);
      /*verilator no_inline_task*/
      test_case tc;
      int       words;
      tc = new($sformatf("random %0d", number));
      tc.entries(1, 1, 1, 1);
      tc.cfg.lighting_en = $urandom_range(1);
      tc.cfg.two_sided   = $urandom_range(1);
      tc.cfg.mv_level    = $urandom_range(15);
      tc.cfg.p_level     = $urandom_range(1);
      words = 8 + $urandom_range(30);
      for (int index = 1; index < words; index++) begin
        int choice;
        choice = $urandom_range(19);
        if (choice == 0) begin
          tc.image[index] = ctrl(C_SYNC, 0);
        end else if (choice == 1) begin
          tc.image[index] = ctrl(C_CLRS, 0);
        end else if (choice == 2) begin
          tc.image[index] = ctrl(C_EMIT, 0);
        end else if (choice == 3 && index + 2 < words) begin
          tc.image[index] = ctrl(C_JMP, index + 2);
        end else begin
          tc.image[index] = random_vmac();
        end
      end
      tc.image[words]     = ctrl(C_EMIT, 0);
      tc.image[words + 1] = ctrl(C_END, 0);
      for (int job = 0; job < 3; job++) begin
        tc.add_job($urandom_range(2), $urandom_range(1), 1 + $urandom_range(31));
      end
      return tc;
    endfunction


    // random light loops: LOOP, BDIR, JMP, ENDL and BNTWO around random blocks
    static function automatic test_case random_lights(int number);
      /*verilator no_inline_task*/
      test_case tc;
      int       pc;
      int       loop;
      int       bdir;
      int       jump;
      int       endl;
      int       bntwo;
      tc = new($sformatf("random lights %0d", number));
      tc.entries(1, 1, 1, 1);
      tc.cfg.lighting_en = 1;
      tc.cfg.light_en    = $urandom_range(255);
      tc.cfg.light_dir   = $urandom_range(255);
      tc.cfg.two_sided   = $urandom_range(1);
      tc.cfg.mv_level    = $urandom_range(15);
      tc.cfg.p_level     = $urandom_range(1);
      if ($urandom_range(3) == 0) begin
        tc.cfg.light_en = 0;
      end
      pc = 1;
      repeat ($urandom_range(3)) begin
        tc.image[pc] = random_vmac();
        pc++;
      end
      loop = pc;
      bdir = pc + 1;
      pc   = pc + 2;
      repeat (1 + $urandom_range(3)) begin
        tc.image[pc] = random_vmac();
        pc++;
      end
      jump = pc;
      pc++;
      tc.image[bdir] = ctrl(C_BDIR, pc);
      repeat ($urandom_range(3)) begin
        tc.image[pc] = random_vmac();
        pc++;
      end
      endl = pc;
      tc.image[jump] = ctrl(C_JMP, endl);
      tc.image[endl] = ctrl(C_ENDL, bdir);
      pc++;
      tc.image[loop] = ctrl(C_LOOP, pc);
      bntwo = pc;
      pc++;
      repeat ($urandom_range(3)) begin
        tc.image[pc] = random_vmac();
        pc++;
      end
      tc.image[bntwo] = ctrl(C_BNTWO, pc);
      repeat (1 + $urandom_range(2)) begin
        tc.image[pc] = random_vmac();
        pc++;
      end
      tc.image[pc]     = ctrl(C_EMIT, 0);
      tc.image[pc + 1] = ctrl(C_END, 0);
      tc.add_job(0, $urandom_range(1), 1 + $urandom_range(31));
      tc.add_job(0, $urandom_range(1), 1 + $urandom_range(31));
      return tc;
    endfunction

    static function automatic void all(ref test_case cases[$]);
      /*verilator no_inline_task*/
      cases.push_back(transform());
      cases.push_back(cross_products());
      cases.push_back(levels(3, 1));
      cases.push_back(levels(13, 0));
      cases.push_back(lights(8'b1010_0110, 8'b0010_0100, 1));
      cases.push_back(lights(8'b1010_0110, 8'b0010_0100, 0));
      cases.push_back(lights(8'b0000_0000, 8'b0000_0000, 1));
      cases.push_back(lights(8'b1000_0001, 8'b1000_0000, 0));
      cases.push_back(interlocks());
      cases.push_back(back_to_back());
      for (int number = 0; number < 16; number++) begin
        cases.push_back(random_program(number));
      end
      for (int number = 0; number < 16; number++) begin
        cases.push_back(random_lights(number));
      end
    endfunction
  endclass

endpackage
