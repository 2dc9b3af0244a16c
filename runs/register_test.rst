========================================
Register test for smaller register files
========================================

The lanes keep 20 register words (``LANE_REGISTERS = 20`` in ``moraine_tnl``,
``REGISTERS = 20`` in the model). A word at or above that count reads as
zero, mantissa and exponent, and drops every write. The register test of the
edges run was written at 24 words, and the figures of its first record were
taken at that size.

At 20 words the test had lost one of its checks. It added r30 to r23 through
port A and r22 times r29 to r22 through port B, so that a word beyond the
file that reads with a nonzero exponent would scale the result. Both results
now lay beyond the file themselves and were dropped. We confirmed this on a
copy of the RTL whose missing words read with exponent -1 through port B
only. It passed ``test=edges`` with the old cases.

The two checks now write inside the file. r19 takes r26 as the last term
through port A, and r18 takes r18 times r31 through port B. At 20 words both
high words read as zero, so r18 and r19 keep their values and ``edges.exp`` is
byte-identical. Only the two store words in ``registers.hex`` and in the image
that ``edges.stim`` loads differ. The generator now also runs the program on
model lanes with exponent -1 on the missing words, through one port at a
time, and stops unless each changes a word of the file. Every word of the
file is reported, so the change shows in the beats. Port A still reaches
beyond the file only up to 26 words, and from 27 words on the generator
stops.

Sign-off lock, design and bench ran before and after the change
(``signoff --only lock,design,bench``, into ``build/signoff/bench_before``
and ``build/signoff/bench``):

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16
     - 16 of 16
   * - ``test=edges`` core cycles
     - 9,753
     - 9,738
   * - ``test=edges`` beats and vertices checked
     - 120 and 56
     - 120 and 56

Both runs report ``lock`` as not applicable, so no lock was compared. The
model tests (``tests/ucode/run.py``) pass 46 of 46.

Faults were planted in copies of the RTL and run on ``test=edges``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Old cases
     - New cases
   * - missing words read with exponent -1 through port B only
     - pass
     - beat 83, r18 halved
   * - missing words read with exponent -1 through both ports
     - beat 74
     - beat 74, r0 to r2 halved by r21 to r23 in the staging step
   * - lanes of 32 words
     - beat 83
     - beat 83, r18 and r19 take the terms from r31 and r26

The port B fault at beat 83 reads::

  tnl_tb: first mismatch at beat 83 (vertex 42), expected entry 83, core cycle 6165
  tnl_tb:   expected 0000687e0000bac20000d2ec00000000
  tnl_tb:   got      0000687e00005d610000d2ec00000000

The generator stops on the program as it was (``no stray exponent on a word
beyond the file through port A``) and on a port B check that reads r19
instead of r31 (``through port B``). The bench was built with the command of
Moraine-TnL verification, Running the bench, plus ``-Wno-fatal`` and
``--timescale 1ns/1ps``, because without them Verilator 5.046 stops on 22
warnings.

Synthesis, layout and equivalence were not rerun, because only test files
changed. The fault in which every Newton response writes the exponent of r19
was not replanted as first recorded. Our version of that fault fails at beat
65, before the register test begins.
