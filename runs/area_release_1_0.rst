Area of release 1.0 by unit and cell type
=========================================

Release 1.0 (62a6cc0) synthesizes to 58,974 cells and 929,667 um2 of standard
cells, 1,649,809 um2 with the eleven SRAMs. The plan estimated about 31,000
cells. This record splits the synthesized netlist by unit and by cell type, to
find where an area recovery can start. The table is written by
``tools/unit_cells.py --liberty`` (``make synth`` leaves it in
``synth/unit_area.rst``), here on the netlist of the 1.0 RTL. Each unit has two
lines, cells and then area in um2. Registers go to a unit by their names, other
logic to the unit whose registers it feeds most, so the split of logic between
neighbours is approximate.

::

   ======================= ======== =========== ======== ======== ================== =========== ======== ==========
   Unit                       flops clock gates   AND-OR      XOR buffers, inverters other logic    cells   area um2
   ======================= ======== =========== ======== ======== ================== =========== ======== ==========
   u_fifo                       635          10       72       14                105         102      938     34,001
                             31,108         308      792      203                695         894
   u_decoder                    267          48      412       53                342         913    2,035     30,122
                             13,080       1,481    4,547      769              2,054       8,192
   u_sequencer                   93          15       91        0                180         738    1,117     13,704
                              4,556         463    1,130        0              1,123       6,432
   u_sequencer.u_control        161          32      160       66                 98         387      904     15,529
                              7,887         987    1,750      958                695       3,251
   u_sequencer.u_fetch          293          58      131       33                150         261      926     21,199
                             14,354       1,789    1,472      479                882       2,223
   u_sequencer.u_issue          202          16       59        8                 62         530      877     16,111
                              9,903         494      644      116                370       4,585
   u_lane0                      656         117    1,820      170              1,133       2,363    6,259     88,323
                             32,167       3,609   20,225    2,468              7,720      22,134
   u_lane0.u_multiplier         232          47      650      935                484       3,308    5,656     64,919
                             11,365       1,450    7,503   13,572              2,709      28,321
   u_lane0.u_regfile          1,280         257    1,551       33              1,894       1,180    6,195    111,972
                             62,706       7,927   16,826      479             13,078      10,955
   u_lane1                      655         117    1,789      187              1,135       2,413    6,296     89,178
                             32,135       3,609   19,877    2,714              8,194      22,649
   u_lane1.u_multiplier         232          47      641      951                501       3,317    5,689     65,320
                             11,365       1,450    7,394   13,804              2,820      28,488
   u_lane1.u_regfile          1,280         257    1,454       35              1,839       1,361    6,226    112,313
                             62,706       7,927   15,778      508             12,880      12,514
   u_newton                     694         102      918      294                984       3,089    6,081     85,230
                             34,009       3,146   10,527    4,267              6,389      26,891
   u_newton.u_front              49           0      303       10                172         391      925     10,342
                              2,400           0    3,316      145              1,147       3,333
   u_newton.u_mul                90           0      648      529                495       2,258    4,020     41,678
                              4,409           0    7,404    7,679              2,736      19,450
   u_formatter                  997         214      343       22                274         260    2,110     64,053
                             48,842       6,601    4,601      319              1,491       2,199
   u_formatter.u_port           393          78      128        4                181         152      936     25,678
                             19,253       2,406    1,389       58              1,230       1,343
   top level                    527         107      359        0                259         532    1,784     39,994
                             25,817       3,300    4,254        0              1,978       4,645
   total                      8,736       1,522   11,529    3,344             10,288      23,555   58,974    929,667
                            428,062      46,946  129,429   48,539             68,191     208,500
   ======================= ======== =========== ======== ======== ================== =========== ======== ==========

What the table shows:

* Flops are 46% of the standard-cell area (8,736 flops, 428,062 um2). Before
  scan insertion each is a 49 um2 ``dfrbpq_1``. The clock gates add 46,946 um2
  (1,522 gates, about 5.7 flops each).
* The two register files are 24% of the area (224,285 um2, 12,421 cells). Of
  that, 125,412 um2 are the 2,560 flops themselves. Most of the rest is the
  per-flop choice between the W2 write and the Newton write (the AND-OR gates
  and inverters beside each flop) and the two 40-bit read ports.
* The rest of each lane is about 89,000 um2 of pipeline, operand selection,
  accumulator and shifter, and 65,000 um2 of multiplier. The lane's 656 flops
  include 96 extra copies of operand A, 32 of operand B, 7 of the term sign and
  96 of the read-C select.
* The Newton unit is 137,250 um2 (11,026 cells). Its four request slots hold 444 flops.
* The formatter is 89,731 um2, of which 960 flops (47,040 um2) are the staging
  registers. The east port has 393 flops, 384 of them in its two skid entries
  and the port register.
* The top level is mostly the eleven memory wrappers with their read-capture
  registers (65 flops each).

Trial syntheses of changed RTL, run outside the flow on the same script, put
figures on the candidate changes. They are estimates of direction, not of
results, since synthesis trades area against the remaining slack.

.. list-table:: Trial syntheses against release 1.0
   :header-rows: 1

   * - Change
     - Cells
     - Area (um2)
   * - release 1.0
     - 58,974
     - 929,667
   * - one write data bus for both register file write ports
     - 52,491
     - 876,347
   * - the above, without the operand, sign and select copies
     - 51,917
     - 850,390
   * - one write bus with 24 register words
     - 50,193
     - 820,479
   * - one write bus with 16 register words
     - 47,502
     - 763,438
   * - release 1.0 with at most 40 flops behind a clock gate
     - 58,632
     - 917,970

A trial placement checked the copies. The trial netlist had one write bus,
no copies and at most 8 flops behind a clock gate (51,539 cells, 836,958 um2;
its register file drops a Newton write that meets a W2 write, so it serves
for placement only). Placed on a 2326 x 1551 um outline with the flow's
scripts at 4 threads, core_clk reached a WNS of -0.250 ns at the slow corner
against the bar of -0.357 ns, and every macro, row, chain and pin rule of the
floorplan check passed. The worst paths were not in the multipliers:

.. code-block:: text

   Startpoint: u_sequencer.u_fetch.rom_d2         -> u_ucode store     -0.250
   Startpoint: u_lane0.w1_result[4]               -> u_mtx_bank0       -0.149
   Startpoint: g_lane1.u_lane1.accumulator[40]    -> w2_value[38]      -0.132
