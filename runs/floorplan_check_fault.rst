==========================
Floorplan check on a fault
==========================

To see ``scripts/check_floorplan.py`` fail, the placed DEF of units-2 was
copied and ``u_obuf_hi`` moved up from y = 932.22 um to 1100 um, into the
keep-out:

::

  - u_obuf_hi.g_256x64.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1209960 1100000 ) N ;

The check exits with 1 and fails four items that pass on the placed DEF,
besides the utilization that fails on both:

::

  FAIL  keep-out cells: 1 instances in the keep-out, such as u_obuf_hi.g_256x64.u_sram
  FAIL  macro u_obuf_hi: N at (1210.0, 1100.0), under keep-out no, pins face south (planned south), inside the core yes
  FAIL  macro spacing: 2 pairs closer than 80 um, such as u_obuf_hi and u_scr_bank1 -14.6 um apart
  FAIL  capture registers: 739 read-data registers, 71 beyond 100 um of their pin, such as u_obuf_hi.rdata[32]$_DFFE_PP_ 221 um from u_obuf_hi/A_DOUT[32]
  5 failed

A DEF that does not exist gives ``FAIL  the check could not run`` and exit
code 2.
