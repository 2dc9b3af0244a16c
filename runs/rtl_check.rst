=========================
Netlist against the RTL
=========================

The sign-off's ``rtl`` check could not read the RTL of the third layout. The
FIFO kept its eight words in one array written under eight gated clocks, and
the RTL reader turned that array into a memory cell that no Liberty file
models::

  read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Each word is now a register of its own inside the entry's generate block
(``u_fifo.g_entry[N].word``), and the read mux selects from a wire array. The
crossing entry and the FIFO's ``set_max_delay`` name the new registers;
synthesis stopped on the old name (``SDC-002`` in the log) until they did.

Run ``fifo-words``: the flow to GDS on the new RTL (``build/fifo_words``, two
and a half minutes), then ``signoff --only rtl,crossings`` on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl
     - 7 of 8 items pass; the eighth was the stale pending row, since removed.
       539 of 26,895 compare points (lane 1's multiplier partials) rest on
       20,000 random cycles, not on a proof.
   * - crossings
     - 7 of 7 pass

The FIFO unit bench (eight seeds and the handshake model) and the twelve
bench runs pass on the new RTL; throughput stays at 39.00 cycles a vertex.
