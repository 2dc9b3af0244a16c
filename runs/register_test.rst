========================================
Register test for smaller register files
========================================

The lanes now keep 20 register words, as the specification's register file
asks, and the block top passes ``REGISTERS`` to both lanes from a localparam
(``LANE_REGISTERS = 20`` in ``moraine_tnl``). The test below was written and
run at 24 words, and the figures in this record are from that run. The count
then went to 20 with no change to the program, and ``edges.exp`` was
generated again, so that r20 to r23 read as zero as well. The lane model follows the same
rule as the RTL. A word at or above ``REGISTERS`` reads as zero, mantissa and
exponent, and drops W2 writes, accumulated writes and Newton results.

The old register test wrote and reported all 32 words. On the 24-word lanes,
r24 to r31 read as zero, so ``edges.exp`` has to change. Only the 40 beats of
the register test's 16 vertices differ, and ``edges.stim`` differs only in the
store image it loads. Every other ``.exp`` is byte-identical.

The new test still writes and reports all 32 addresses. Newton results land
in r14 to r19 while the other words hold values, and a last one goes to r31,
where it must be dropped. Every address passes the multiplier once more with
its exponent. Two added results read r29 and r30 through ports B and A as the
last term, so a stray exponent on a word beyond the file shows too. The
generator traces each staging slot to its address on a 32-word model lane. It
stops unless all 32 addresses are reported, r0 to r23 with their own nonzero
values and r24 to r31 as zero. The image grew from 29 to 32 store words.

The sign-off's lock, design and bench checks ran on the tree before and
after the change (``signoff --only lock,design,bench``, into
``build/signoff/bench_before`` and ``build/signoff/bench``):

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
     - 9,554
     - 9,753
   * - ``test=edges`` beats and vertices checked
     - 120 and 56
     - 120 and 56

Both runs report ``lock`` as not applicable, so no lock was compared. The
test program is three instructions longer, and the edges run takes 199 more
cycles.

The test was seen to fail on bad inputs. The RTL as it was, with 32-word
lanes, fails ``test=edges`` at beat 86::

  tnl_tb: first mismatch at beat 86 (vertex 43), expected entry 86, core cycle 6359
  tnl_tb:   expected 8000000000026505000211400001a1d1
  tnl_tb:   got      80000000000265050002ee00000203d8

Lanes whose missing words read with exponent -1 fail at beat 75, where the
colour of group 0 comes out halved. A model lane of 32 words stops the
generator (``r28 in slot 12 of group 0 as 000047f0, not 00000000``), and so
does a back colour taken from r20 (``never reports r31``). These faults were
planted in copies. The bench for them was built with the command of
Moraine-TnL verification, Running the bench, plus ``-Wno-fatal`` and
``--timescale 1ns/1ps``. Without them Verilator 5.046 stops on 22 warnings.

At 20 words the two added results that catch a stray exponent (r22 and r23)
lie beyond the file themselves, so that check no longer acts. At 20 words
the bench passes 16 of 16 with the generated files.

Besides the bench, only the unit benches and the model tests ran.
Synthesis, layout and equivalence were not rerun with the smaller lanes, so
the area saved is not measured here.
