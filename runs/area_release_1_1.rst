Area of release 1.1 by unit and cell type
=========================================

The RTL of release 1.1 synthesizes to 46,985 cells and 722,374 um2 of standard
cells (1,442,516 um2 with the eleven SRAMs), 20.3% and 22.3% below release 1.0.
The target was at least 20% off both, at most 47,179 cells and 743,700 um2.
The cell target is met by 194 cells, about 0.4%, so a change of the RTL or of
the synthesis script can undo it. The figures are from ``make synth`` on the
RTL of adef323 (``synth/unit_area.rst``), counted as in the run record on the
area of release 1.0.

.. list-table:: Release 1.0 against release 1.1 after synthesis
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Change
   * - Cells
     - 58,974
     - 46,985
     - -20.3%
   * - Standard-cell area (um2)
     - 929,667
     - 722,374
     - -22.3%
   * - Flops
     - 8,736
     - 6,681
     - -23.5%
   * - Clock gates
     - 1,522
     - 697
     - -54.2%
   * - Area with the SRAMs (um2)
     - 1,649,809
     - 1,442,516
     - -12.6%

.. list-table:: Cells by unit (``synth/unit_cells.rst``)
   :header-rows: 1

   * - Unit
     - 1.0
     - 1.1
   * - ``u_fifo``
     - 938
     - 931
   * - ``u_decoder``
     - 2,035
     - 1,930
   * - ``u_sequencer``
     - 3,837
     - 3,643
   * - ``u_lane0``
     - 18,102
     - 13,166
   * - ``u_lane1``
     - 18,206
     - 13,294
   * - ``u_newton``
     - 11,026
     - 10,448
   * - ``u_formatter``
     - 3,046
     - 1,600
   * - top level
     - 1,796
     - 1,985

The changes came in this order, each synthesized on the whole block. The
first two lines were measured apart on the 1.0 RTL, the others cumulatively.
In the history, the RTL, documents and unit benches of the first two steps
are in commit 9658022, which is titled as the synthesis effort change of the
fourth step. Commits fe07a30 and b5c2670, titled after the first two steps,
change only their documents.

.. list-table:: Steps of the recovery
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
   * - release 1.0
     - 58,974
     - 929,667
   * - lane: one register-file write port with parked Newton results, no
       operand copies (alone)
     - 53,549
     - 868,920
   * - formatter: staged words written straight into the output buffer
       (alone)
     - 58,137
     - 890,400
   * - both, and at most 8 flops behind an inferred clock gate
     - 51,955
     - 813,832
   * - synthesis at the highest effort
     - 49,768
     - 796,160
   * - Newton unit: unsigned multiplier halves, complement in the slot
     - about 49,490
     - about 792,000
   * - 20 register words (the microcode in r0 to r19)
     - 46,985
     - 722,374

The register words gave the most after the write port: each word of both
lanes is about 125 cells and 3,500 um2. At 24 words the block was 48,117
cells and 751,044 um2 in trial, short of both targets. Most of the area that
remains is in the two lanes' multipliers (128,000 um2 together) and
pipelines (131,000 um2), the register files (2 x 60,500 um2), the Newton unit
(131,000 um2) and the top level (41,000 um2, mostly the memory wrappers'
read-capture registers). The Newton step was measured on its own branch
(280 cells and 4,165 um2 less), so its line is an estimate.

.. rubric:: Release 1.1 by unit and cell type

::

   ======================= ======== =========== ======== ======== ================== =========== ======== ==========
   Unit                       flops clock gates   AND-OR      XOR buffers, inverters other logic    cells   area um2
   ======================= ======== =========== ======== ======== ================== =========== ======== ==========
   u_fifo                       635           9       59       11                 93         124      931     33,976
                             31,108         278      658      160                633       1,139
   u_decoder                    267          33      413       50                327         840    1,930     29,548
                             13,080       1,018    4,656      726              2,243       7,826
   u_sequencer                   93           9      115        1                147         678    1,043     13,103
                              4,556         278    1,438       15                922       5,895
   u_sequencer.u_control        161          21      163       60                 86         392      883     15,088
                              7,887         648    1,779      871                613       3,290
   u_sequencer.u_fetch          293          38      127       37                144         256      895     20,613
                             14,354       1,172    1,425      537                862       2,263
   u_sequencer.u_issue          202          10       61        5                 67         476      821     15,614
                              9,898         308      662       73                408       4,266
   u_lane0                      388          38    1,360      152                908       2,269    5,115     64,646
                             19,028       1,172   15,234    2,206              6,062      20,944
   u_lane0.u_multiplier         225          30      668      908                604       3,219    5,654     64,135
                             11,024         925    7,727   13,180              3,736      27,543
   u_lane0.u_regfile            892         113      415       51                282         644    2,397     60,522
                             43,698       3,485    4,707      740              1,880       6,011
   u_lane1                      387          38    1,383      156                984       2,361    5,309     66,235
                             18,979       1,172   15,374    2,264              6,652      21,795
   u_lane1.u_multiplier         225          30      647      920                578       3,216    5,616     63,704
                             11,022         925    7,463   13,354              3,451      27,488
   u_lane1.u_regfile            892         113      426       46                283         609    2,369     60,346
                             43,698       3,485    4,856      668              2,048       5,590
   u_newton                     683          67      820      228                792       2,922    5,512     78,878
                             33,468       2,067    9,541    3,309              5,153      25,340
   u_newton.u_front              50           0      320       10                161         529    1,070     11,826
                              2,449           0    3,523      145                992       4,716
   u_newton.u_mul                88           0      523      515                448       2,293    3,867     40,047
                              4,311           0    6,099    7,475              2,564      19,597
   u_formatter                  280          34       10       17                 58         109      508     16,415
                             13,717       1,049      112      247                330         960
   u_formatter.u_port           393          50      253        4                238         154    1,092     26,695
                             19,253       1,542    2,745       58              1,702       1,395
   top level                    527          64      515       17                460         390    1,973     40,984
                             25,817       1,974    6,804      247              2,752       3,389
   total                      6,681         697    8,278    3,188              6,660      21,481   46,985    722,374
                            327,347      21,499   94,806   46,274             43,003     189,445
   ======================= ======== =========== ======== ======== ================== =========== ======== ==========
