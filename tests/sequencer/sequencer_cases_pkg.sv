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
    static function automatic test_case lights(int enables, int directional, int two, int base = 10);
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new($sformatf("lights %08b dir %08b two-sided %0d at %0d", enables, directional, two, base));
      tc.entries(1, base, 1, 1);
      tc.cfg.lighting_en = 1;
      tc.cfg.light_en    = enables;
      tc.cfg.light_dir   = directional;
      tc.cfg.two_sided   = two;

      tc.image[base] = ctrl(C_LOOP, base + 10);
      tc.image[base + 1] = ctrl(C_BDIR, base + 5);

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
      tc.image[base + 2] = vmac(v);
      v = vmac_default();
      v.asrc      = REG;
      v.abase     = 16;
      v.bsrc      = B_REG;
      v.bbase     = 17;
      v.dtype     = D_LGTI;
      v.dbase     = 27;
      tc.image[base + 3] = vmac(v);
      tc.image[base + 4] = ctrl(C_JMP, base + 7);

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
      tc.image[base + 5] = vmac(v);
      v = vmac_default();
      v.asrc      = REG;
      v.abase     = 20;
      v.dtype     = D_REG;
      v.dbase     = 21;
      v.acc       = 1;
      tc.image[base + 6] = vmac(v);

      tc.image[base + 7] = ctrl(C_ENDL, base + 1);
      tc.image[base + 8] = ctrl(C_BNTWO, base + 10);
      v = vmac_default();
      v.nres      = 3;
      v.asrc      = LGT;
      v.abase     = 245;
      v.a_rstride = 1;
      v.dtype     = D_FMT;
      v.dbase     = 12;
      tc.image[base + 9] = vmac(v);
      v.dbase     = 8;
      tc.image[base + 10] = vmac(v);
      tc.image[base + 11] = ctrl(C_EMIT, 0);
      tc.image[base + 12] = ctrl(C_END, 0);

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
    static function automatic test_case back_to_back(int base = 1);
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new($sformatf("back to back at %0d", base));
      tc.entries(base, base, 1, 1);
      for (int index = 0; index < 12; index++) begin
        v = vmac_default();
        v.asrc      = MTX;
        v.abase     = index;
        v.bsrc      = B_IVB;
        v.bbase     = index % 8;
        v.dtype     = D_REG;
        v.dbase     = index;
        tc.image[base + index] = vmac(v);
      end
      tc.image[base + 12] = ctrl(C_EMIT, 0);
      tc.image[base + 13] = ctrl(C_END, 0);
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
    static function automatic test_case random_program(int number, int start = 1);
      /*verilator no_inline_task*/
      test_case tc;
      int       words;
      tc = new($sformatf("random %0d at %0d", number, start));
      tc.entries(start, start, start, start);
      tc.cfg.lighting_en = $urandom_range(1);
      tc.cfg.two_sided   = $urandom_range(1);
      tc.cfg.mv_level    = $urandom_range(15);
      tc.cfg.p_level     = $urandom_range(1);
      words = 8 + $urandom_range(30);
      for (int index = start; index < start + words - 1; index++) begin
        int choice;
        choice = $urandom_range(19);
        if (choice == 0) begin
          tc.image[index] = ctrl(C_SYNC, 0);
        end else if (choice == 1) begin
          tc.image[index] = ctrl(C_CLRS, 0);
        end else if (choice == 2) begin
          tc.image[index] = ctrl(C_EMIT, 0);
        end else if (choice == 3 && index + 2 < start + words - 1) begin
          tc.image[index] = ctrl(C_JMP, index + 2);
        end else begin
          tc.image[index] = random_vmac();
        end
      end
      tc.image[start + words - 1] = ctrl(C_EMIT, 0);
      tc.image[start + words]     = ctrl(C_END, 0);
      for (int job = 0; job < 3; job++) begin
        tc.add_job($urandom_range(2), $urandom_range(1), 1 + $urandom_range(31));
      end
      return tc;
    endfunction


    // random light loops: LOOP, BDIR, JMP, ENDL and BNTWO around random blocks
    static function automatic test_case random_lights(int number, int base = 1);
      /*verilator no_inline_task*/
      test_case tc;
      int       pc;
      int       loop;
      int       bdir;
      int       jump;
      int       endl;
      int       bntwo;
      tc = new($sformatf("random lights %0d at %0d", number, base));
      tc.entries(base, base, base, base);
      tc.cfg.lighting_en = 1;
      tc.cfg.light_en    = $urandom_range(255);
      tc.cfg.light_dir   = $urandom_range(255);
      tc.cfg.two_sided   = $urandom_range(1);
      tc.cfg.mv_level    = $urandom_range(15);
      tc.cfg.p_level     = $urandom_range(1);
      if ($urandom_range(3) == 0) begin
        tc.cfg.light_en = 0;
      end
      pc = base;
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

    // a single-cycle VMAC that names its own word: A from MTX at that address
    static function automatic logic [63:0] marker(int address);
      /*verilator no_inline_task*/
      vmac_t v;
      v = vmac_default();
      v.asrc  = MTX;
      v.abase = address;
      v.dtype = D_REG;
      v.dbase = address % 32;
      return vmac(v);
    endfunction

    // the same with A from the current light's record, at word 5
    static function automatic logic [63:0] light_marker();
      /*verilator no_inline_task*/
      vmac_t v;
      v = vmac_default();
      v.asrc  = LGTI;
      v.abase = 5;
      v.dtype = D_REG;
      v.dbase = 30;
      return vmac(v);
    endfunction

    // calls nested four deep between the store and the ROM
    static function automatic test_case calls();
      /*verilator no_inline_task*/
      test_case tc;
      int       order[8];
      tc = new("calls");
      tc.entries(1, 1, 1, 1);

      // main in the store
      tc.image[1] = marker(1);
      tc.image[2] = ctrl(C_CALL, 100);
      tc.image[3] = marker(3);
      tc.image[4] = ctrl(C_EMIT, 0);
      tc.image[5] = ctrl(C_END, 0);

      // first level in the ROM, returns into the store
      tc.image[100] = marker(100);
      tc.image[101] = ctrl(C_CALL, 150);
      tc.image[102] = marker(102);
      tc.image[103] = ctrl(C_RET, 0);

      // second level calls back into the store and returns at once
      tc.image[150] = marker(150);
      tc.image[151] = ctrl(C_CALL, 40);
      tc.image[152] = ctrl(C_RET, 0);

      // third level in the store
      tc.image[40] = marker(40);
      tc.image[41] = ctrl(C_CALL, 200);
      tc.image[42] = marker(42);
      tc.image[43] = ctrl(C_RET, 0);

      // fourth level
      tc.image[200] = marker(200);
      tc.image[201] = ctrl(C_RET, 0);

      tc.add_job(0, 0, 5);
      tc.add_job(1, 0, 0);

      order = '{1, 100, 150, 40, 200, 42, 102, 3};
      foreach (order[index]) begin
        tc.spot(index, 0, order[index], -1, -1, 0);
      end
      return tc;
    endfunction

    // Five nested calls: the oldest return address is lost, and the fifth RET
    // goes to the address of the second CALL again, here on the next light.
    static function automatic test_case call_overflow();
      /*verilator no_inline_task*/
      test_case tc;
      int       order[8];
      tc = new("call overflow");
      tc.entries(1, 1, 1, 1);
      tc.cfg.lighting_en = 1;
      tc.cfg.light_en    = 8'b0000_0011;

      tc.image[1] = ctrl(C_LOOP, 4);
      tc.image[2] = ctrl(C_CALL, 70);
      tc.image[3] = ctrl(C_EMIT, 0);
      tc.image[4] = ctrl(C_END, 0);

      tc.image[70] = marker(70);
      tc.image[71] = ctrl(C_CALL, 80);
      tc.image[72] = light_marker();
      tc.image[73] = ctrl(C_ENDL, 75);
      tc.image[74] = ctrl(C_JMP, 3);
      tc.image[75] = ctrl(C_RET, 0);

      for (int level = 0; level < 3; level++) begin
        tc.image[80 + 10 * level] = marker(80 + 10 * level);
        tc.image[81 + 10 * level] = ctrl(C_CALL, 90 + 10 * level);
        tc.image[82 + 10 * level] = marker(82 + 10 * level);
        tc.image[83 + 10 * level] = ctrl(C_RET, 0);
      end
      tc.image[110] = marker(110);
      tc.image[111] = ctrl(C_RET, 0);

      tc.add_job(0, 1, 4);

      order = '{70, 80, 90, 100, 110, 102, 92, 82};
      foreach (order[index]) begin
        tc.spot(index, 0, order[index], -1, -1, 0);
      end
      tc.spot(8, 1, 5, -1, -1, 0);
      tc.spot(9, 1, 28 + 5, -1, -1, 0);
      return tc;
    endfunction

    // BNLIT from the ROM into the store
    static function automatic test_case not_lit(int lighting);
      /*verilator no_inline_task*/
      test_case tc;
      tc = new($sformatf("bnlit lighting %0d", lighting));
      tc.entries(120, 120, 1, 1);
      tc.cfg.lighting_en = lighting;
      tc.cfg.two_sided   = 1;

      tc.image[120] = marker(120);
      tc.image[121] = ctrl(C_BNLIT, 30);
      tc.image[122] = marker(122);
      tc.image[123] = ctrl(C_BNTWO, 30);
      tc.image[124] = marker(124);
      tc.image[125] = ctrl(C_JMP, 30);
      tc.image[30]  = marker(30);
      tc.image[31]  = ctrl(C_EMIT, 0);
      tc.image[32]  = ctrl(C_END, 0);

      tc.add_job(0, 0, 3);
      tc.add_job(0, 1, 2);

      tc.spot(0, 0, 120, -1, -1, 0);
      tc.spot(1, 0, (lighting != 0) ? 122 : 30, -1, -1, 0);
      if (lighting != 0) begin
        tc.spot(2, 0, 124, -1, -1, 0);
      end
      return tc;
    endfunction

    // every program starts in the ROM
    static function automatic test_case high_entries(int lighting);
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new($sformatf("entries above 63, lighting %0d", lighting));
      tc.entries(64, 128, 250, 192);
      tc.cfg.lighting_en = lighting;
      tc.cfg.light_en    = 8'b0100_0000;

      tc.image[64] = marker(64);
      tc.image[65] = marker(65);
      tc.image[66] = ctrl(C_EMIT, 0);
      tc.image[67] = ctrl(C_END, 0);

      tc.image[128] = ctrl(C_LOOP, 131);
      tc.image[129] = light_marker();
      tc.image[130] = ctrl(C_ENDL, 129);
      tc.image[131] = ctrl(C_EMIT, 0);
      tc.image[132] = ctrl(C_END, 0);

      v = vmac_default();
      v.asrc  = REG;
      v.dtype = D_MTX;
      v.dbase = 250;
      tc.image[250] = vmac(v);
      tc.image[251] = ctrl(C_SYNC, 0);
      tc.image[252] = ctrl(C_END, 0);

      tc.image[192] = marker(192);
      tc.image[193] = ctrl(C_SYNC, 0);
      tc.image[194] = ctrl(C_END, 0);

      tc.add_job(0, 0, 3);
      tc.add_job(1, 0, 0);
      tc.add_job(2, 0, 0);
      tc.add_job(0, 1, 4);

      if (lighting != 0) begin
        tc.spot(0, 1, 6 * 28 + 5, -1, -1, 0);
      end else begin
        tc.spot(0, 0, 64, -1, -1, 0);
        tc.spot(1, 0, 65, -1, -1, 0);
      end
      return tc;
    endfunction

    // CURMV and CURP exponent words at the level's offset 16 or 9, whatever abase
    static function automatic test_case level_exponents(int modelview, int projection);
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      int       mv_bank;
      int       mv_start;
      tc = new($sformatf("level exponents mv %0d p %0d", modelview, projection));
      tc.entries(1, 1, 1, 1);
      tc.cfg.mv_level = modelview;
      tc.cfg.p_level  = projection;

      v = vmac_default();
      v.nres      = 3;
      v.asrc      = CURMV;
      v.abase     = 4;
      v.a_rstride = 1;
      v.aexp      = 1;
      v.dtype     = D_REG;
      tc.image[1] = vmac(v);
      v = vmac_default();
      v.nterm     = 3;
      v.asrc      = CURP;
      v.abase     = 8;
      v.a_tstride = 1;
      v.aexp      = 2;
      v.bsrc      = B_IVB;
      v.b_tstride = 1;
      v.dtype     = D_REG;
      v.dbase     = 8;
      tc.image[2] = vmac(v);
      v = vmac_default();
      v.asrc      = CURMV;
      v.abase     = 13;
      v.aexp      = 2;
      v.dtype     = D_FMT;
      tc.image[3] = vmac(v);

      // a plain bank source keeps abase + 16
      v = vmac_default();
      v.asrc      = MTX;
      v.abase     = 20;
      v.aexp      = 1;
      v.dtype     = D_FMT;
      v.dbase     = 1;
      tc.image[4] = vmac(v);
      tc.image[5] = ctrl(C_EMIT, 0);
      tc.image[6] = ctrl(C_END, 0);

      tc.add_job(0, 0, 2);
      tc.add_job(1, 0, 0);

      mv_bank  = (modelview <= 10) ? 0 : 2;
      mv_start = (modelview <= 10) ? 51 + 17 * modelview : 17 * (modelview - 11);
      tc.spot(0, mv_bank, mv_start + 16, -1, -1, 0);
      tc.spot(1, mv_bank, mv_start + 4, -1, -1, 0);
      tc.spot(4, mv_bank, mv_start + 7, -1, -1, 0);
      tc.spot(5, 0, 17 * projection + 9, -1, -1, 0);
      tc.spot(6, 0, 17 * projection + 8, -1, -1, 0);
      tc.spot(10, mv_bank, mv_start + 9, -1, -1, 0);
      tc.spot(11, mv_bank, mv_start + 13, -1, -1, 0);
      tc.spot(12, 0, 36, -1, -1, 0);
      tc.spot(13, 0, 20, -1, -1, 0);
      return tc;
    endfunction

    // A vertex program wholly in the ROM reads nothing from the store. The
    // derived program calls the ROM from word 1 and reads at most words 1, 2
    // (killed by the CALL), 2 again after the RET and 3 (killed by the END).
    static function automatic test_case rom_fetch();
      /*verilator no_inline_task*/
      test_case tc;
      vmac_t    v;
      tc = new("rom fetch");
      tc.entries(64, 64, 1, 1);
      tc.store_reads = 4;

      for (int index = 0; index < 10; index++) begin
        v = vmac_default();
        v.nterm     = index % 3;
        v.asrc      = SCR;
        v.abase     = 10 * index;
        v.a_tstride = 1;
        v.bsrc      = B_IVB;
        v.b_tstride = 1;
        v.dtype     = D_REG;
        v.dbase     = index;
        tc.image[64 + index] = vmac(v);
      end
      tc.image[74] = ctrl(C_EMIT, 0);
      tc.image[75] = ctrl(C_END, 0);

      tc.image[1]   = ctrl(C_CALL, 100);
      tc.image[2]   = ctrl(C_END, 0);
      tc.image[100] = marker(100);
      tc.image[101] = marker(101);
      tc.image[102] = marker(102);
      tc.image[103] = ctrl(C_RET, 0);

      tc.add_job(0, 0, 8);
      tc.add_job(1, 0, 0);
      tc.add_job(0, 1, 3);
      return tc;
    endfunction

    // random words for a routine body
    static function automatic logic [63:0] random_body_word();
      /*verilator no_inline_task*/
      int choice;
      choice = $urandom_range(15);
      if (choice == 0) begin
        return ctrl(C_SYNC, 0);
      end else if (choice == 1) begin
        return ctrl(C_CLRS, 0);
      end else if (choice == 2) begin
        return ctrl(C_EMIT, 0);
      end
      return random_vmac();
    endfunction

    // Random calls up to four deep. Each block sits in its own 16-word slot of
    // the program space, so routines land in the store and the ROM at random.
    static function automatic test_case random_calls(int number);
      /*verilator no_inline_task*/
      test_case tc;
      int       slots[16];
      int       start[5];
      int       depth;
      int       pc;
      tc = new($sformatf("random calls %0d", number));
      tc.cfg.lighting_en = $urandom_range(1);
      tc.cfg.two_sided   = $urandom_range(1);
      tc.cfg.mv_level    = $urandom_range(15);
      tc.cfg.p_level     = $urandom_range(1);
      foreach (slots[index]) begin
        slots[index] = index;
      end
      slots.shuffle();
      for (int block = 0; block < 5; block++) begin
        start[block] = 16 * slots[block] + ((slots[block] == 0) ? 1 : 0) + $urandom_range(2);
      end
      depth = 1 + $urandom_range(3);
      tc.entries(start[0], start[0], start[0], start[0]);

      // main: body, one or two calls, body, EMIT, END
      pc = start[0];
      repeat ($urandom_range(3)) begin
        tc.image[pc] = random_body_word();
        pc++;
      end
      tc.image[pc] = ctrl(C_CALL, start[1]);
      pc++;
      repeat ($urandom_range(3)) begin
        tc.image[pc] = random_body_word();
        pc++;
      end
      if ($urandom_range(3) == 0) begin
        tc.image[pc] = ctrl(C_CALL, start[1]);
        pc++;
      end
      tc.image[pc]     = ctrl(C_EMIT, 0);
      tc.image[pc + 1] = ctrl(C_END, 0);

      // routines: body, a call one level down unless deepest, body, RET
      for (int level = 1; level <= depth; level++) begin
        pc = start[level];
        repeat ($urandom_range(3)) begin
          tc.image[pc] = random_body_word();
          pc++;
        end
        if (level < depth) begin
          tc.image[pc] = ctrl(C_CALL, start[level + 1]);
          pc++;
        end
        repeat ($urandom_range(3)) begin
          tc.image[pc] = random_body_word();
          pc++;
        end
        tc.image[pc] = ctrl(C_RET, 0);
      end

      for (int job = 0; job < 3; job++) begin
        tc.add_job($urandom_range(2), $urandom_range(1), 1 + $urandom_range(31));
      end
      return tc;
    endfunction

    // the assembled programs, with the throughput measured on the vertex job
    static function automatic void programs(ref test_case cases[$], input logic [63:0] image[SPACE_WORDS]);
      /*verilator no_inline_task*/
      test_case tc;

      tc = new("program lit, one directional light");
      tc.image           = image;
      tc.cfg.lighting_en = 1;
      tc.cfg.light_en    = 8'b0000_0001;
      tc.cfg.light_dir   = 8'b0000_0001;
      tc.measure         = 1;
      tc.add_job(1, 0, 0);
      tc.add_job(2, 0, 0);
      tc.add_job(0, 0, 32);
      cases.push_back(tc);

      tc = new("program unlit");
      tc.image    = image;
      tc.measure  = 1;
      tc.add_job(1, 0, 0);
      tc.add_job(0, 1, 32);
      cases.push_back(tc);

      tc = new("program lit, four lights, two-sided");
      tc.image           = image;
      tc.cfg.lighting_en = 1;
      tc.cfg.light_en    = 8'b1000_1011;
      tc.cfg.light_dir   = 8'b0000_1001;
      tc.cfg.two_sided   = 1;
      tc.cfg.mv_level    = 12;
      tc.cfg.p_level     = 1;
      tc.measure         = 1;
      tc.add_job(1, 0, 0);
      tc.add_job(2, 0, 0);
      tc.add_job(0, 1, 16);
      cases.push_back(tc);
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

      // program space above the store
      cases.push_back(calls());
      cases.push_back(call_overflow());
      cases.push_back(not_lit(0));
      cases.push_back(not_lit(1));
      cases.push_back(high_entries(0));
      cases.push_back(high_entries(1));
      cases.push_back(level_exponents(3, 1));
      cases.push_back(level_exponents(13, 0));
      cases.push_back(rom_fetch());
      cases.push_back(lights(8'b1010_0110, 8'b0010_0100, 1, 58));
      cases.push_back(lights(8'b0110_1001, 8'b0100_0001, 0, 240));
      cases.push_back(back_to_back(58));
      cases.push_back(back_to_back(200));
      for (int number = 0; number < 16; number++) begin
        cases.push_back(random_calls(number));
      end
      for (int number = 0; number < 8; number++) begin
        cases.push_back(random_program(16 + number, 30 + $urandom_range(30)));
      end
      for (int number = 0; number < 8; number++) begin
        cases.push_back(random_lights(16 + number, 1 + $urandom_range(227)));
      end
    endfunction
  endclass

endpackage
