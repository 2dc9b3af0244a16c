=========
Microcode
=========

The engine runs four resident programs: the vertex program with lighting off
(``unlit``), the vertex program with lighting on (``lit``), the derived-matrix
program (``derived``) and the light-prepare program (``prepare``). They live in
the 256-word program space. The 64-word loadable store holds the entry table and
the four top-level programs, which are mostly made of CALLs and branches. The
exception is the throughput path of ``lit``, whose 17 micro-instructions sit in
the store to save the cost of a CALL and a RET per vertex pair. The routine ROM
(words 64 to 255) holds the other long sequences: the position transform, the
per-vertex lighting work, the light loop bodies, the derived matrices and
light-prepare. A host that wants a program of its own writes it into the store
and calls whichever routines it can reuse.

The configuration programs turn what the host loaded into forms that the vertex
programs read cheaply: the combined matrix, the normal matrix, the light and
material products, the directional lights folded through the normal matrix and
the constant colour term C0. The vertex programs then need no division other
than the reciprocal of w, and every power is ``exp2(s log2 x)`` through the
Newton unit.

.. list-table:: Space used
   :header-rows: 1

   * - Part
     - Words used
     - Size
     - Spare
   * - Store (entry table and programs)
     - 63
     - 64
     - 1
   * - Routine ROM
     - 164
     - 192
     - 28

Sources and tools
=================

The store programs are ``ucode/unlit.uc``, ``ucode/lit.uc``, ``ucode/derived.uc``
and ``ucode/prepare.uc``. The routines are ``ucode/rom/vertex.uc``,
``ucode/rom/light.uc``, ``ucode/rom/derived.uc``, ``ucode/rom/prepare.uc`` and
``ucode/rom/tail.uc``, placed from word 64 in that order. The last holds the
tails of routines that grew, so that every routine that a store program can
call keeps the word of the listing below. ``ucode/asm.py`` assembles the ROM from its
own files, since the ROM is fixed in logic and cannot depend on the store, and
then the store programs against the ROM labels.

.. code-block:: sh

   python3 ucode/asm.py                                 # build/ucode/ucode.hex
   python3 ucode/asm.py --rom rtl/tnl_sequencer_rom.sv  # also the ROM module
   python3 ucode/asm.py --list --list-rom               # listings
   python3 ucode/liveness.py                            # live registers
   python3 tests/ucode/run.py                           # all microcode tests
   tests/ucode/pair_rate.sh                             # pair rate on the RTL
   python3 model/schedule.py --table                    # schedule of one pair
   python3 model/schedule.py --cases                    # every case's pair
   make probe-pair-cases                                # every case, top level

``build/ucode/ucode.hex`` holds the 64 store words as the host loads them, after
a header line. ``rtl/tnl_sequencer_rom.sv`` is generated and must be written
again whenever a ROM source changes. A test compares the committed file with a
fresh one.

``model/isa.py`` runs a program space bit-exactly on one lane,
``model/gl_reference.py`` is the double-precision reference and
``model/schedule.py`` is the cycle model. From Python, ``asm.assemble()`` gives
the 64 store words, ``asm.program_space()`` the 256 words of store and ROM, and
``asm.rom_image()`` the 192 ROM words alone, which follow a store image loaded
by a host. ``Lane.run(space, entry, ctx)`` takes the 256-word space, and
``Context`` has a ``lighting`` field for BNLIT.

Assembly language
=================

One line holds one micro-instruction, a label (``name:``) or a directive.
Comments start with ``#``. Labels are global to all files of a set. A file
whose first line is ``.rom`` goes into the ROM.

.. list-table:: Directives
   :header-rows: 1

   * - Directive
     - Meaning
   * - ``.rom``
     - the file holds routines for the ROM
   * - ``.entry NAME``
     - the next instruction is the entry of ``unlit``, ``lit``, ``derived`` or
       ``prepare`` (store files only)
   * - ``.reg NAME N``
     - ``NAME`` stands for register ``rN`` in this file
   * - ``.set NAME VALUE``
     - ``NAME`` stands for a number in this file

A VMAC is written ``mac RxT DEST = A * B [MODE] [OPTIONS]`` with ``R`` results
of ``T`` terms. An address is ``base/rstride/tstride`` (missing strides are 0),
and a bank A operand may end in ``^16`` or ``^9`` for its exponent word. For
CURMV and CURP that word is counted from the start of the current level, so
``curmv 4/1^16`` reads the level's exponent word, not word 20 of the level. For
example, ``mac 4x4 r0 = mtx 34/1/4^16 * ivb 0/0/1`` is the clip transform.

.. list-table:: Operands
   :header-rows: 1

   * - Place
     - Forms
   * - A
     - ``rN/rs/ts``, ``mtx``, ``lgt``, ``lgti``, ``scr``, ``curmv``, ``curp`` or
       ``ivb`` followed by an address, or ``one`` (a single term of 1.0)
   * - B
     - ``rN/rs/ts``, ``ivb ADDRESS``, ``one``, ``onereg rN/rs/ts``
   * - DEST
     - ``rN``, ``rcp rN``, ``rsq rN``, ``log2 rN``, ``exp2 rN``, ``fmt SLOT``,
       ``flag0``, ``flag1``, ``mtx N``, ``lgt N``, ``lgti N``, ``scr N``, or
       ``none`` for NSCAN
   * - MODE
     - ``sat`` (default), ``max0``, ``clamp01``, ``keep``, ``nscan``,
       ``nwrite``, ``maskf``, ``expw``
   * - OPTIONS
     - ``neg=0,2`` (terms subtracted), ``acc``, ``aone``, ``cross`` (written
       ``3x2``), ``f1`` (flag 1 for MASKF)

CTRL instructions are ``end``, ``emit``, ``sync``, ``clrs``, ``ret``, and
``jmp``, ``call``, ``loop``, ``endl``, ``bdir``, ``bntwo``, ``bnlit`` with a
label or a word number. The assembler stops with a file and line when the store
programs need more than 64 words or the routines more than 192, when a routine
jumps or calls into the store, on an entry in the ROM, on IVB for both A and B,
on a stride or base out of range, on more than 16 MAC cycles, on ``acc`` outside
a register destination or the SAT family, on a flag written in a mode other
than SAT or MAX0, and on a result whose terms provably carry different
exponents. For that last check it follows register exponents through the text:
SAT-family and EXPW results and LOG2 have exponent 0, while KEEP, NWRITE and the
other Newton results carry their own. Every register is unknown again at a file
start, at a routine entry and after a CALL.

Programs
========

Vertex program, lighting off
----------------------------

``unlit`` calls ``position`` and clamps the vertex colour into slots 8 to 11.
``position`` takes 1/w from the unsaturated accumulator of row 3 of P x MV, puts
the clip coordinates in r7 to r10 and slots 0 to 3, and writes
``ox + sx (x / w)`` and its y and z counterparts to slots 4 to 6. The colour
comes last so that its staging write does not wait for the previous pair's
hand-over.

Vertex program, lighting on
---------------------------

The eye normal ``n = N x normal`` is not normalized. We take ``log2(n.n)`` once
per vertex and fold it in where it is needed:

* specular ``(n.H / |n|)^s = exp2(s log2(n.H) - (s/2) log2(n.n))``,
* ``1/|n| = exp2(-log2(n.n) / 2)`` for the diffuse term.

LOG2 of a product that is zero or negative returns -32768, so the power is 0
without a test, and a shininess of 0 gives 1. The specular term is masked with
the flag ``n.L > 0``. Light-prepare stores ``N^T L`` and ``N^T H`` for each
directional light, so ``n.L`` and ``n.H`` come from the normal as it stands in
the buffer, without waiting for ``n``.

The eye normal takes its scale from the normal in the buffer, which may be
anything from a few LSBs to the full S15.16 range. Each lit path first scans
the normal with ``mac 3x1 none = mtx 247/0 * ivb 4/1 nscan``. MTX 247 holds
16384.0, whose mantissa is 2^30, so the scan register takes 30 plus the bit
length of the largest component. ``n`` is then written with NWRITE, which
shifts each result right by the scan less 31, and the directional bodies
write ``n.L`` the same way. The normal matrix is read without an exponent,
with its largest element at exactly 25 bits (see Derived matrices), so the
mantissas of ``n`` reach at least 2^24 for a rotation at any uniform scale,
and 2^17 where the modelview scales one axis 100 times less than another. The
length of ``n`` stays below 2^29.4 in mantissa units whatever the normal and
the matrix, so ``n.n``, ``n.L``, ``n.u`` and ``h.n`` never saturate. For
example, a normal ``(600, 0, 800)`` under the identity has a largest
component of 26 bits, the scan holds 56, and NWRITE shifts ``n`` by 25 bits.

NWRITE gives every result the same exponent, so each value formed from ``n``
is the true one, and the ratios ``n.H / |n|`` and ``n.L / |n|`` do not depend
on the scale. The positional body writes ``n.u`` and ``h.n`` in KEEP mode,
which keeps that exponent too. The diffuse factor ``max(0, n.L) / |n|`` is
formed in MAX0 from the product with ``1/|n|``.

``lit`` selects one of three paths with LOOP and BDIR.

* The first enabled light is directional (the throughput case).
  ``lit_first_directional`` does the per-vertex work, the position and that
  light's front colour in one scheduled sequence, so that the position
  transform fills the LOG2 and EXP2 waits. With two-sided lighting,
  ``directional_back_first`` adds the back colour. This sequence is written
  out in the store rather than called in the ROM (see the schedule below).
* The first light is positional. ``lit_begin`` scans the normal and forms
  ``n``, C0 in both colours,
  the front alpha, ``log2(n.n)``, the position and ``1/|n|``, and the loop
  starts with that light.
* No light is enabled. The position is computed and C0 with the alpha is
  clamped into the colour slots.

Each light body leaves its diffuse term pending: the diffuse product of the
light in r7 to r9 and the factor ``max(0, n.L / |n|) k`` in r10 (front) and
r0 (back), where ``k`` is 1 for a directional light and the attenuation and
spot factor for a positional one. If ENDL finds another light, ``lit_more``
adds the pending term with ``acc`` before the next body. After the last light,
the clamp adds it on the way to the staging slots
(``mac 3x2 fmt 8 = r4/1/3 * onereg r10 clamp01``). That saves a dependent
accumulation at the end of the pair, where nothing else is left to issue.

For a positional light the same forms hold with ``log2 k`` added, where
``log2 k = e log2(s.d) - log2(k0 + (k1 + k2 d) d)`` (the spot exponent is 0 for
a spot that is off). The half vector ``u + (0, 0, 1)`` is left unnormalized and
contributes ``-(s/2) log2(h.h)``. The ambient term of a positional light is
attenuated and spotted, so the body adds it, while the ambient terms of
directional lights are part of C0. The back colour uses ``-n`` and is skipped
by BNTWO when two-sided lighting is off.

The positional body is the one that needs the most registers, so it parks
values in the scratch bank (see Registers below). The back colour is not
touched while the front colour is formed, so with two-sided lighting it is
written to SCR 89 to 91 before the light vector is normalized and read back
after the back EXP2 has issued. ``log2 k`` goes to SCR 92 once it is formed
and comes back for the back EXP2. The ambient product ``k`` times the material
ambient is formed twice, once for each colour, instead of being held across
the front colour. Every spill and reload sits in a Newton wait, so in the
cycle model they cost no cycles.

Derived matrices
----------------

``derived_matrices`` copies the modelview into r0 to r15 as bare mantissas,
then forms P x MV column by column twice, once with NSCAN and once with NWRITE
into MTX 34 to 49. Its exponent word is the NWRITE exponent plus the modelview
exponent, which EXPW forms from one element written again into a register and
the modelview's own exponent word. Row 3 is copied to SCR 85 to 88 with an
exponent word at SCR 101, so ``position`` can take 1/w from the accumulator of
a single row.

For the normal matrix we take the cross products of the modelview columns
(``b x c``, ``c x a``, ``a x b`` are the columns of the cofactor matrix), scan
and write them normalized into registers, and take the reciprocal of the
determinant from the unsaturated accumulator of ``a . (b x c)``. The nine
products of the cofactors and 1/det are scanned together and written into the
registers with the largest at exactly 31 bits. KEEP then writes them into
MTX 238 to 246 times 1/64, which leaves the largest at exactly 25 bits. The
eye normal is normalized per vertex, so the matrix needs no exponent of its
own, only a fixed size that the scale of ``n`` can rely on. The tail also
writes the scan constant 16384.0 into MTX 247. Each value is built from sums
and products of 1.0, and 1/64 from the reciprocal of 64, rounded to S15.16.

With lighting on, the ``derived`` program also calls ``prepare_lights``,
because the folded light vectors depend on the normal matrix and a new
modelview does not start light-prepare by itself.

Light prepare
-------------

``prepare_lights`` loads the material colours once. For each enabled light it
forms the diffuse and specular products, then either divides a positional light
by w and clears the spot exponent of a spot that is off, or normalizes a
directional light's direction into L and stores ``N^T L``. For H it stores
``N^T h`` with ``h = L + (0, 0, 1)`` and then scales the three bank words by
``1/|h|``, so that H is never rounded to S15.16 as a unit vector. After the
loop it writes C0, the alpha and the constants of the specular exponent.

Light-prepare reads no word that it overwrites, apart from the ``N^T h``
words that it has just written, and dividing by w = 1.0 is exact, so a second
run leaves every bank word as it was. This matters
because the program runs again whenever the material, a light or the light
model changes, and with every derived-matrix run while lighting is on.

Conventions between programs
============================

No register survives from one program to the next. Calls nest at most two
deep in the resident set (``lit`` calls ``lit_begin``, which calls
``position``). The return stack holds four, and ``model/isa.py`` stops a
program that calls a fifth level or returns with an empty stack.

Every program leaves the scan register clear, so that a lit program can scan
the normal without a CLRS of its own in the throughput path. The derived
program clears it after the normal matrix. ``lit_first_directional`` clears it
after its last NWRITE, in a cycle in which the specular sum waits for its EXP2
result, and every
light body clears it on its way out (``light_done``). The directional bodies
therefore scan the normal again before they write ``n.L``. ``lit_begin``
clears the register before its scan, so a host's own program may call it in
any state, but a host program that uses NSCAN and then runs the stock lit
program must end with CLRS.

Within ``lit`` the routines pass values in these registers.

.. list-table:: Registers passed between the lit routines
   :header-rows: 1

   * - Registers
     - Contents
     - Written by
   * - r0
     - pending diffuse factor, back
     - every body
   * - r1 - r3
     - back colour
     - ``lit_begin``, ``directional_back_first``, bodies
   * - r4 - r6
     - front colour
     - ``lit_begin``, ``lit_first_directional``, bodies
   * - r7 - r9
     - pending diffuse product
     - every body
   * - r10
     - pending diffuse factor, front
     - every body
   * - r11
     - ``1/|n|``
     - ``lit_begin``, ``lit_first_directional``
   * - r12 - r14
     - ``n = N x normal``
     - ``lit_begin``, ``lit_first_directional``
   * - r16
     - ``log2(n.n)``, next to r15 (``log2 n.H``), r17 and r18 for the EXP2
       terms
     - ``lit_begin``, ``lit_first_directional``

The clamp reads the pending product 3 words above the front colour and 6
above the back colour, in one operand with a term stride. The bodies keep
their own values in r15 and r17 to r19. ``positional`` also uses r0 and r10
until it writes its pending factors, and r1 to r3 while the back colour is in
the scratch bank (or not in use, with one-sided lighting).

``position`` leaves the clip coordinates in r7 to r10, 1/w in r0 and the
window coordinates in r17 to r19, all free again when it returns, because
``lit_begin`` calls it with both colours, ``n`` and the pending ``log2(n.n)``
in place. ``lit_first_directional`` uses r0 to r3 for the clip coordinates and
r17 for 1/w, and forms the window coordinates in r4 to r6, which become the
front colour only after the window slots are formatted.

Registers
=========

Each lane has 20 registers, r0 to r19 (``REGISTERS`` in ``model/isa.py``).
Registers are never cleared, so each keeps its value from one program run to
the next and is unknown after power-up.
The assembler stops on a word that reads or writes any other register, and it
counts every term of a strided operand and of a cross product, so a program
that a host loads into the store is held to the same limit.
``python3 ucode/asm.py --registers N`` assembles for N registers instead. The
register test of the edges run is assembled with ``--registers 32``, because
it covers every register address.

The count comes from the live registers of the resident programs, taken over
every path that the light loop can take with up to eight lights, both light
kinds and one- or two-sided lighting. A value is live from its write to its
last read, and a value that is never read still takes its register when it is
written. ``python3 ucode/liveness.py`` prints the largest count of each
program, and ``--all`` that of each path.

.. list-table:: Most registers live at once
   :header-rows: 1

   * - Program and lights
     - Live
     - Where
   * - ``unlit``, or ``lit`` with no light
     - 7
     - ``position``, clip and window coordinates
   * - ``lit``, one directional light (the throughput case)
     - 13
     - ``lit_first_directional``, diffuse factor
   * - ``lit``, directional lights only
     - 14
     - ``lit_first_directional`` or ``directional_back``
   * - ``lit``, a positional light, one-sided
     - 19
     - ``positional``, front specular EXP2
   * - ``lit``, a positional light, two-sided, with no positional light after it
     - 19
     - ``positional``, ``n.h``
   * - ``lit``, a positional light, two-sided, with another positional light
       after it
     - 20
     - ``positional``, back ambient term
   * - ``derived``, other than below
     - 16
     - ``derived_matrices``, P x MV
   * - ``derived`` with lighting on, and ``prepare``, with two or more
       directional lights
     - 18
     - ``prepare_directional``, before the next directional light

The peak of 20 falls on the back ambient term of a positional light that has
another positional light after it. Every register then holds a value: ``n``
and ``log2(n.n)`` for the next light, ``1/|n|``, both colours, the pending
diffuse product and both diffuse factors, the back specular power on its way
from the Newton unit and the three ambient products.

Held in registers throughout, the positional body would need 24. Three
changes bring it to 20 without a cycle in the cycle model.

* The ambient product is formed again for the back colour (3 registers).
* With two-sided lighting the back colour is written to SCR 89 to 91 while
  the front colour is formed (3 registers).
* ``log2 k`` is written to SCR 92 after its EXP2 has issued and read again
  for the back EXP2 (1 register).

Only a value with exponent 0 (a SAT-family or LOG2 result) can be spilled
this way, because a bank operand carries only the block exponent, and both
spilled values are SAT results. A bank write holds off every bank read for 8
cycles, so each spill is placed where only register operands follow. The
scratch words 93 to 100 and 102 to 159 are still free for spills.

Words left in the banks
=======================

The configuration programs leave the words below. For the words that
light-prepare writes, this table is the reference for the light bank map. The
vertex programs read nothing else that the host did not load.

.. list-table:: Matrix and scratch bank words written by derived
   :header-rows: 1

   * - Bank and words
     - Contents
   * - MTX 34 - 50
     - P x MV, block-normalized, column-major, exponent word at 50
   * - MTX 238 - 246
     - inverse transpose of the modelview's upper 3 x 3, scaled so that the
       largest mantissa has exactly 25 bits, read without an exponent,
       column-major (element at row ``r``, column ``c`` is word
       ``238 + 3c + r``)
   * - MTX 247
     - 16384.0, the constant with which the lit programs scan the normal
   * - SCR 85 - 88, 101
     - row 3 of P x MV and its exponent word

.. list-table:: Light record of light ``i`` after light-prepare (word ``28i + j``)
   :header-rows: 1

   * - ``j``
     - Directional light
     - Positional light
   * - 0 - 8
     - ambient, diffuse, specular as loaded
     - as loaded
   * - 9 - 11
     - direction as loaded (not normalized)
     - ``P / w``
   * - 12
     - 0 as loaded
     - 1.0
   * - 13
     - not used
     - cosine of the spot cutoff as loaded
   * - 14 - 16
     - ``N^T L``, S15.16
     - spot direction as loaded
   * - 17
     - not used
     - spot exponent, 0 when the cutoff cosine is -1 or less
   * - 18 - 20
     - ``N^T H``, S15.16
     - attenuation as loaded
   * - 21 - 23
     - diffuse product, light times material
     - same
   * - 24 - 26
     - specular product, light times material
     - same
   * - 27
     - not written
     - not written

``N^T L`` is ``L`` through the transposed normal matrix, so that
``(N^T L) . normal = (N x normal) . L``. It is formed from the matrix without
an exponent, as ``n`` is, and stored in S15.16.

.. list-table:: Light bank words after light-prepare, common part
   :header-rows: 1

   * - Words
     - Contents
   * - 224 - 244
     - material and scene ambient as loaded
   * - 245, 250
     - shininess / 2
   * - 246 - 248
     - C0: emission, material ambient times scene ambient, and the ambient
       terms of the directional lights
   * - 249
     - material diffuse alpha
   * - 251
     - 0.5
   * - 252 - 254
     - not written
   * - 255
     - 1.0

Listing
=======

Produced by ``python3 ucode/asm.py --list --list-rom``, as address, encoding,
label and disassembly. Branch and call targets are word numbers in the
encoding and labels in the text.

.. code-block:: text

     0  000000003c370501  entry table: unlit 1, lit 5, derived 55, prepare 60
     1  1900000000000040  unlit                  call position
     2  0ce1009000410800                         mac 4x1 fmt 8 = ivb 8/1 * one clamp01
     3  1100000000000000                         emit
     4  1000000000000000                         end
     5  1400000000000031  lit                    loop lit_none
     6  1600000000000017                         bdir lit_first_directional
     7  1900000000000046                         call lit_begin
     8  160000000000000b  lit_light              bdir lit_directional
     9  190000000000005f                         call positional
    10  130000000000000c                         jmp lit_next
    11  190000000000004e  lit_directional        call directional
    12  1500000000000013  lit_next               endl lit_more
    13  1700000000000010                         bntwo lit_front
    14  0900389800418800                         mac 3x2 fmt 12 = r1/1/6 * onereg r0 clamp01
    15  005f20100041e800                         mac 1x1 fmt 15 = lgt 249 * one clamp01
    16  09008c9a80410800  lit_front              mac 3x2 fmt 8 = r4/1/3 * onereg r10 clamp01
    17  1100000000000000                         emit
    18  1000000000000000                         end
    19  0800e08280008002  lit_more               mac 3x1 r4 = r7/1 * r10 acc
    20  1700000000000008                         bntwo lit_light
    21  0800e08000002002                         mac 3x1 r1 = r7/1 * r0 acc
    22  1300000000000008                         jmp lit_light
    23  026244090821e200  lit_first_directional  mac 1x3 log2 r15 = lgti 18/0/1 * ivb 4/0/1
    24  083ee00901001000                         mac 3x1 none = mtx 247 * ivb 4/1 nscan
    25  0a3dcc8908019400                         mac 3x3 r12 = mtx 238/1/3 * ivb 4/0/1 nwrite
    26  038aa42808222000                         mac 1x4 rcp r17 = scr 85/0/1^16 * ivb 0/0/1
    27  0201840308220200                         mac 1x3 log2 r16 = r12/0/1 * r12/0/1
    28  0f2450a808000000                         mac 4x4 r0 = mtx 34/1/4^16 * ivb 0/0/1
    29  005f201000416800                         mac 1x1 fmt 11 = lgt 249 * one clamp01
    30  005f600400216310                         mac 1x1 exp2 r11 = lgt 251 * r16 neg=0
    31  015e1403c821e320                         mac 1x2 exp2 r15 = lgt 240/0/5 * r15/0/1 neg=1
    32  0261c40908025400                         mac 1x3 r18 = lgti 14/0/1 * ivb 4/0/1 nwrite
    33  0800008440008000                         mac 3x1 r4 = r0/1 * r17
    34  0862a0900000e000                         mac 3x1 r7 = lgti 21/1 * one
    35  093f051901408000                         mac 3x2 fmt 4 = mtx 248/2/1 * onereg r4/1
    36  085ec09000008000                         mac 3x1 r4 = lgt 246/1 * one
    37  0002401000600000                         mac 1x1 flag0 = r18 * one
    38  00024002c0014400                         mac 1x1 r10 = r18 * r11 max0
    39  1800000000000000                         clrs
    40  08630083c0009802                         mac 3x1 r4 = lgti 24/1 * r15 maskf acc
    41  0c00009000400000                         mac 4x1 fmt 0 = r0/1 * one
    42  170000000000002d                         bntwo lit_next_one_sided
    43  190000000000005d                         call directional_back_first
    44  130000000000000c                         jmp lit_next
    45  1500000000000013  lit_next_one_sided     endl lit_more
    46  09008c9a80410800                         mac 3x2 fmt 8 = r4/1/3 * onereg r10 clamp01
    47  1100000000000000                         emit
    48  1000000000000000                         end
    49  1900000000000040  lit_none               call position
    50  1700000000000034                         bntwo lit_none_front
    51  0c5ec09000418800                         mac 4x1 fmt 12 = lgt 246/1 * one clamp01
    52  0c5ec09000410800  lit_none_front         mac 4x1 fmt 8 = lgt 246/1 * one clamp01
    53  1100000000000000                         emit
    54  1000000000000000                         end
    55  1900000000000088  derived                call derived_matrices
    56  1b0000000000003a                         bnlit derived_done
    57  19000000000000a9                         call prepare_lights
    58  1200000000000000  derived_done           sync
    59  1000000000000000                         end
    60  19000000000000a9  prepare                call prepare_lights
    61  1200000000000000                         sync
    62  1000000000000000                         end
    64  038aa42808200000  position               mac 1x4 rcp r0 = scr 85/0/1^16 * ivb 0/0/1
    65  0f2450a80800e000                         mac 4x4 r7 = mtx 34/1/4^16 * ivb 0/0/1
    66  0800e08000022000                         mac 3x1 r17 = r7/1 * r0
    67  0c00e09000400000                         mac 4x1 fmt 0 = r7/1 * one
    68  093f051c41408000                         mac 3x2 fmt 4 = mtx 248/2/1 * onereg r17/1
    69  1a00000000000000                         ret
    70  1800000000000000  lit_begin              clrs
    71  083ee00901001000                         mac 3x1 none = mtx 247 * ivb 4/1 nscan
    72  0a3dcc8908019400                         mac 3x3 r12 = mtx 238/1/3 * ivb 4/0/1 nwrite
    73  0201840308220200                         mac 1x3 log2 r16 = r12/0/1 * r12/0/1
    74  085ec09000008000                         mac 3x1 r4 = lgt 246/1 * one
    75  085ec09000002000                         mac 3x1 r1 = lgt 246/1 * one
    76  005f201000416800                         mac 1x1 fmt 11 = lgt 249 * one clamp01
    77  13000000000000da                         jmp lit_begin_position
    78  083ee00901001000  directional            mac 3x1 none = mtx 247 * ivb 4/1 nscan
    79  026244090821e200                         mac 1x3 log2 r15 = lgti 18/0/1 * ivb 4/0/1
    80  0261c40908025400                         mac 1x3 r18 = lgti 14/0/1 * ivb 4/0/1 nwrite
    81  0862a0900000e000                         mac 3x1 r7 = lgti 21/1 * one
    82  0002401000600000                         mac 1x1 flag0 = r18 * one
    83  00024002c0014400                         mac 1x1 r10 = r18 * r11 max0
    84  015e1403c821e320                         mac 1x2 exp2 r15 = lgt 240/0/5 * r15/0/1 neg=1
    85  13000000000000dd                         jmp directional_specular
    86  026244090821e270  directional_back       mac 1x3 log2 r15 = lgti 18/0/1 * ivb 4/0/1 neg=0,1,2
    87  0261c40908025470                         mac 1x3 r18 = lgti 14/0/1 * ivb 4/0/1 nwrite neg=0,1,2
    88  0002401000600004                         mac 1x1 flag1 = r18 * one
    89  00024002c0000400                         mac 1x1 r0 = r18 * r11 max0
    90  015e1403c821e320                         mac 1x2 exp2 r15 = lgt 240/0/5 * r15/0/1 neg=1
    91  08630083c0003806                         mac 3x1 r1 = lgti 24/1 * r15 maskf acc f1
    92  13000000000000e2  directional_done       jmp light_done
    93  085ec09000002000  directional_back_first mac 3x1 r1 = lgt 246/1 * one
    94  13000000000000e0                         jmp directional_back_scan
    95  0861209000022000  positional             mac 3x1 r17 = lgti 9/1 * one
    96  0ba010a8080220f2                         mac 3x4 r17 = curmv 0/1/4^16 * ivb 0/0/1 neg=0,1,2,3 acc
    97  0862a0900000e000                         mac 3x1 r7 = lgti 21/1 * one
    98  020224044821e100                         mac 1x3 rsq r15 = r17/0/1 * r17/0/1
    99  1700000000000065                         bntwo positional_direction
   100  0800209000eb2000                         mac 3x1 scr 89 = r1/1 * one
   101  08022083c0002000  positional_direction   mac 3x1 r1 = r17/1 * r15
   102  0202240048014000                         mac 1x3 r10 = r17/0/1 * r1/0/1
   103  0062401000024000                         mac 1x1 r18 = lgti 18 * one
   104  0162641a80026000                         mac 1x2 r19 = lgti 19/0/1 * onereg r10
   105  0102441a80222200                         mac 1x2 log2 r17 = r18/0/1 * onereg r10
   106  0361a418486004f4                         mac 1x4 flag1 = lgti 13/0/1 * onereg r1/0/1 max0 neg=0,1,2,3
   107  0261c40048224270                         mac 1x3 log2 r18 = lgti 14/0/1 * r1/0/1 neg=0,1,2
   108  0201840048000c00                         mac 1x3 r0 = r12/0/1 * r1/0/1 keep
   109  0162040448024011                         mac 1x2 r18 = lgti 16/0/1 * r17/0/1 neg=0 aone
   110  0002401000226300                         mac 1x1 exp2 r19 = r18 * one
   111  0002401000eb8000                         mac 1x1 scr 92 = r18 * one
   112  0002601000027804                         mac 1x1 r19 = r19 * one maskf f1
   113  0100441000006001                         mac 1x2 r3 = r2/0/1 * one aone
   114  020024030821e200                         mac 1x3 log2 r15 = r1/0/1 * r12/0/1
   115  0200240048222200                         mac 1x3 log2 r17 = r1/0/1 * r1/0/1
   116  035e1403c821e360                         mac 1x4 exp2 r15 = lgt 240/0/5 * r15/0/1 neg=1,2
   117  00000002c0014400                         mac 1x1 r10 = r0 * r11 max0
   118  0200240308024c00                         mac 1x3 r18 = r1/0/1 * r12/0/1 keep
   119  00014004c0014000                         mac 1x1 r10 = r10 * r19
   120  085c8084c0002000                         mac 3x1 r1 = lgt 228/1 * r19
   121  0001401000600000                         mac 1x1 flag0 = r10 * one
   122  0860008041008002                         mac 3x1 r4 = lgti 0/1 * r1/1 acc
   123  08630083c0009802                         mac 3x1 r4 = lgti 24/1 * r15 maskf acc
   124  1700000000000087                         bntwo positional_done
   125  000240100021e210                         mac 1x1 log2 r15 = r18 * one neg=0
   126  008b801000024000                         mac 1x1 r18 = scr 92 * one
   127  035e1403c821e360                         mac 1x4 exp2 r15 = lgt 240/0/5 * r15/0/1 neg=1,2
   128  00000002c0000410                         mac 1x1 r0 = r0 * r11 max0 neg=0
   129  088b209000002000                         mac 3x1 r1 = scr 89/1 * one
   130  00000004c0000000                         mac 1x1 r0 = r0 * r19
   131  085c8084c0022000                         mac 3x1 r17 = lgt 228/1 * r19
   132  0000001000600004                         mac 1x1 flag1 = r0 * one
   133  0860008441002002                         mac 3x1 r1 = lgti 0/1 * r17/1 acc
   134  08630083c0003806                         mac 3x1 r1 = lgti 24/1 * r15 maskf acc f1
   135  13000000000000e2  positional_done        jmp light_done
   136  0ca0009000000000  derived_matrices       mac 4x1 r0 = curmv 0/1 * one
   137  0ca0809000008000                         mac 4x1 r4 = curmv 4/1 * one
   138  0ca1009000010000                         mac 4x1 r8 = curmv 8/1 * one
   139  0ca1809000018000                         mac 4x1 r12 = curmv 12/1 * one
   140  1800000000000000                         clrs
   141  0fc010a008001000                         mac 4x4 none = curp 0/1/4^16 * r0/0/1 nscan
   142  0fc010a108001000                         mac 4x4 none = curp 0/1/4^16 * r4/0/1 nscan
   143  0fc010a208001000                         mac 4x4 none = curp 0/1/4^16 * r8/0/1 nscan
   144  0fc010a308001000                         mac 4x4 none = curp 0/1/4^16 * r12/0/1 nscan
   145  0fc010a008845400                         mac 4x4 mtx 34 = curp 0/1/4^16 * r0/0/1 nwrite
   146  0fc010a10884d400                         mac 4x4 mtx 38 = curp 0/1/4^16 * r4/0/1 nwrite
   147  0fc010a208855400                         mac 4x4 mtx 42 = curp 0/1/4^16 * r8/0/1 nwrite
   148  0fc010a30885d400                         mac 4x4 mtx 46 = curp 0/1/4^16 * r12/0/1 nwrite
   149  03c010a008021400                         mac 1x4 r16 = curp 0/1/4^16 * r0/0/1 nwrite
   150  00a0002400865c00                         mac 1x1 mtx 50 = curmv 0^16 * r16 expw
   151  0c24a21000eaa000                         mac 4x1 scr 85 = mtx 37/4 * one
   152  00a0002400ecbc00                         mac 1x1 scr 101 = curmv 0^16 * r16 expw
   153  1800000000000000                         clrs
   154  0900840208001008                         mac 3x2 none = r4/0/1 * r8/0/1 nscan cross
   155  0901040008001008                         mac 3x2 none = r8/0/1 * r0/0/1 nscan cross
   156  0900040108001008                         mac 3x2 none = r0/0/1 * r4/0/1 nscan cross
   157  0900840208019408                         mac 3x2 r12 = r4/0/1 * r8/0/1 nwrite cross
   158  090104000801f408                         mac 3x2 r15 = r8/0/1 * r0/0/1 nwrite cross
   159  0900040108011408                         mac 3x2 r8 = r0/0/1 * r4/0/1 nwrite cross
   160  02a0042308224000                         mac 1x3 rcp r18 = curmv 0/0/1^16 * r12/0/1
   161  1800000000000000                         clrs
   162  0801808480001000                         mac 3x1 none = r12/1 * r18 nscan
   163  0801e08480001000                         mac 3x1 none = r15/1 * r18 nscan
   164  0801008480001000                         mac 3x1 none = r8/1 * r18 nscan
   165  0801808480019400                         mac 3x1 r12 = r12/1 * r18 nwrite
   166  0801e0848001f400                         mac 3x1 r15 = r15/1 * r18 nwrite
   167  0801008480011400                         mac 3x1 r8 = r8/1 * r18 nwrite
   168  13000000000000cc                         jmp normal_matrix
   169  0c5c809000000000  prepare_lights         mac 4x1 r0 = lgt 228/1 * one
   170  0c5d009000008000                         mac 4x1 r4 = lgt 232/1 * one
   171  0c5d809000010000                         mac 4x1 r8 = lgt 236/1 * one
   172  085c009000018000                         mac 3x1 r12 = lgt 224/1 * one
   173  085e208001018002                         mac 3x1 r12 = lgt 241/1 * r0/1 acc
   174  0000e0100001e000                         mac 1x1 r15 = r7 * one
   175  0000001000026001                         mac 1x1 r19 = one * one
   176  14000000000000c5                         loop prepare_done
   177  0860608101c2a000  prepare_light          mac 3x1 lgti 21 = lgti 3/1 * r4/1
   178  0860c08201c30000                         mac 3x1 lgti 24 = lgti 6/1 * r8/1
   179  16000000000000bb                         bdir prepare_directional
   180  0061801000220000                         mac 1x1 rcp r16 = lgti 12 * one
   181  0861208400c12000                         mac 3x1 lgti 9 = lgti 9/1 * r16
   182  0000001000c18001                         mac 1x1 lgti 12 = one * one
   183  0161841000600005                         mac 1x2 flag1 = lgti 12/0/1 * one aone
   184  0062201000c23804                         mac 1x1 lgti 17 = lgti 17 * one maskf f1
   185  15000000000000b1                         endl prepare_light
   186  13000000000000c5                         jmp prepare_done
   187  0860008001018002  prepare_directional    mac 3x1 r12 = lgti 0/1 * r0/1 acc
   188  0861209000020000                         mac 3x1 r16 = lgti 9/1 * one
   189  0202040408216100                         mac 1x3 rsq r11 = r16/0/1 * r16/0/1
   190  08020082c0020000                         mac 3x1 r16 = r16/1 * r11
   191  0a3dc58408c1c000                         mac 3x3 lgti 14 = mtx 238/3/1 * r16/0/1
   192  0102441000024000                         mac 1x2 r18 = r18/0/1 * one
   193  0202040408216100                         mac 1x3 rsq r11 = r16/0/1 * r16/0/1
   194  0a3dc58408c24000                         mac 3x3 lgti 18 = mtx 238/3/1 * r16/0/1
   195  08624082c0c24000                         mac 3x1 lgti 18 = lgti 18/1 * r11
   196  15000000000000b1                         endl prepare_light
   197  0c01809000bec000  prepare_done           mac 4x1 lgt 246 = r12/1 * one
   198  0102601000216000                         mac 1x2 rcp r11 = r19 * one
   199  005e0002c0bea000                         mac 1x1 lgt 245 = lgt 240 * r11
   200  005e0002c0bf4000                         mac 1x1 lgt 250 = lgt 240 * r11
   201  0001601000bf6000                         mac 1x1 lgt 251 = r11 * one
   202  0000001000bfe001                         mac 1x1 lgt 255 = one * one
   203  1a00000000000000                         ret
   204  1800000000000000  normal_matrix          clrs
   205  0000001000026001                         mac 1x1 r19 = one * one
   206  0302601000026000                         mac 1x4 r19 = r19 * one
   207  00026004c0000000                         mac 1x1 r0 = r19 * r19
   208  00000004c0002000                         mac 1x1 r1 = r0 * r19
   209  0000201000204000                         mac 1x1 rcp r2 = r1 * one
   210  0000200040006000                         mac 1x1 r3 = r1 * r1
   211  0300601000006000                         mac 1x4 r3 = r3 * one
   212  0000401000004000                         mac 1x1 r2 = r2 * one
   213  08018080809dcc00                         mac 3x1 mtx 238 = r12/1 * r2 keep
   214  0801e080809e2c00                         mac 3x1 mtx 241 = r15/1 * r2 keep
   215  08010080809e8c00                         mac 3x1 mtx 244 = r8/1 * r2 keep
   216  00006010009ee000                         mac 1x1 mtx 247 = r3 * one
   217  1a00000000000000                         ret
   218  1900000000000040  lit_begin_position     call position
   219  005f600400216310                         mac 1x1 exp2 r11 = lgt 251 * r16 neg=0
   220  1a00000000000000                         ret
   221  08630083c0009802  directional_specular   mac 3x1 r4 = lgti 24/1 * r15 maskf acc
   222  17000000000000e2                         bntwo light_done
   223  1300000000000056                         jmp directional_back
   224  083ee00901001000  directional_back_scan  mac 3x1 none = mtx 247 * ivb 4/1 nscan
   225  1300000000000056                         jmp directional_back
   226  1800000000000000  light_done             clrs
   227  1a00000000000000                         ret
   store: 63 of 64 words, 1 spare; ROM: 164 of 192 words, 28 spare

Accuracy
========

``tests/ucode/test_programs.py`` runs every program on ``model/isa.py`` with
the bit-exact ``model/newton.py`` and compares each vertex with
``model/gl_reference.py`` fed the same quantized packet values. The limits are
2^-16 of ``max(|w|, 1)`` for clip coordinates, 1/64 pixel for window
coordinates and 2^-9 for colours. The scenes cover directional, positional and
spot lights with attenuation, up to eight lights, two-sided lighting, no light,
modelview levels 5, 10, 11 and 15 and projection level 1, uniform modelview scales from
0.001 to 100 with S15.16 and normalized matrices, modelviews that scale one
axis 30 or 100 times less than the others, normals from 0.05 to 56,000 long,
shininess and spot exponents of 0, 2.5, 10.3 and 128, and a new modelview
with lighting on followed by the derived program alone. Normals near the half
vector at shininess 128 (``tests/ucode/test_short_normals.py``) come within
1.0e-3 of the reference over that whole range. These limits hold for
every input in the ranges above, apart from the Known limits below, and the
window limit holds where the clip w is at least 1. Below that, the S15.16
clip coordinates alone can move ``x/w`` by more than 1/64 pixel.

.. list-table:: Largest error over the random scenes
   :header-rows: 1

   * - Quantity
     - Largest error
   * - Clip coordinates, relative to ``max(|w|, 1)``
     - 6.1e-6
   * - Window coordinates
     - 0.0053 pixel
   * - Front colour
     - 1.4e-4
   * - Back colour
     - 6.9e-5

.. list-table:: Review cases
   :header-rows: 1

   * - Case
     - Result
   * - Orthographic 0 - 1280 sent normalized, identity modelview, x = 1280
     - window x = 1280.0 (1275.0 if the host sends S15.16)
   * - Modelview scale 0.01 (determinant 1e-6), S15.16 and normalized
     - colours equal to the unscaled modelview
   * - Positional light 300 units away, normal at 45 degrees
     - diffuse 0.353561, reference 0.353553
   * - w = 1000, x = 900
     - x / w = 0.899994, 0.44 x 2^-16 below 0.9

Schedule of one vertex pair
===========================

The throughput case has one directional light, an infinite viewer, one-sided
lighting and a material with specular colour and shininess 10.3. Both lanes
issue together and see the same stalls, so the pair's schedule is one lane's.

``model/schedule.py`` steps the sequencer cycle by cycle as the RTL builds it:
the fetch with its two-cycle store and ROM reads and three-word queue, flow
words (branches, CALL, RET) dropped in the fetch, the control stage, the issue
interlocks and the scoreboard, the lane pipeline up to W1, and the Newton unit
with its four slots, front end, multiplier and rotating priority. Newton
latencies come out of that model and are not parameters. Alone, RCP, RSQ and
EXP2 answer 13 cycles after the request at W1 and LOG2 10, and the second
lane's answer follows one cycle later. A reader of a Newton result therefore
issues 20 (LOG2 17) cycles after the last term at the earliest, more when other
operations hold the multiplier. The formatter is taken to be busy for 4 cycles
after each hand-over, which is more than the one cycle that it takes while the
output buffer has room. The estimate is the steady-state period over
ten runs, at the worst of the four phases of the Newton unit's priority.

``tests/ucode/pair_rate.sh`` runs the assembled programs on
``tnl_sequencer`` and ``tnl_newton`` in Verilator, with lanes that release
registers and send Newton requests at W1 and a formatter that stays busy 4
cycles per hand-over, and compares the hand-over interval with the model. Both
give 80 cycles for ``lit`` and 43 for ``unlit``. The throughput path calls no
routine, so this script does not notice a ROM module that is out of date.
``tests/ucode/test_asm.py`` compares the committed module with a fresh one
instead.

The table gives the issue cycles of each micro-instruction of one pair in the
steady state, counted from the pair's first issue, with its word address. The
flow words (LOOP, BDIR, CALL, RET, BNTWO, ENDL) are dropped in the fetch and
take no issue cycle.

.. code-block:: text

   0-2       23  mac 1x3 log2 r15 = lgti 18/0/1 * ivb 4/0/1
   3-5       24  mac 3x1 none = mtx 247 * ivb 4/1 nscan
   6-14      25  mac 3x3 r12 = mtx 238/1/3 * ivb 4/0/1 nwrite
   15-19     26  mac 1x4 rcp r17 = scr 85/0/1^16 * ivb 0/0/1
   20-22     27  mac 1x3 log2 r16 = r12/0/1 * r12/0/1
   23-39     28  mac 4x4 r0 = mtx 34/1/4^16 * ivb 0/0/1
   40        29  mac 1x1 fmt 11 = lgt 249 * one clamp01
   41        30  mac 1x1 exp2 r11 = lgt 251 * r16 neg=0
   42-43     31  mac 1x2 exp2 r15 = lgt 240/0/5 * r15/0/1 neg=1
   44-46     32  mac 1x3 r18 = lgti 14/0/1 * ivb 4/0/1 nwrite
   47-49     33  mac 3x1 r4 = r0/1 * r17
   50-52     34  mac 3x1 r7 = lgti 21/1 * one
   53-58     35  mac 3x2 fmt 4 = mtx 248/2/1 * onereg r4/1
   59-61     36  mac 3x1 r4 = lgt 246/1 * one
   62        37  mac 1x1 flag0 = r18 * one
   63        38  mac 1x1 r10 = r18 * r11 max0
   64        39  clrs
   65-67     40  mac 3x1 r4 = lgti 24/1 * r15 maskf acc
   68-71     41  mac 4x1 fmt 0 = r0/1 * one
   72-77     46  mac 3x2 fmt 8 = r4/1/3 * onereg r10 clamp01
   78        47  emit
   cycles per pair 80.0, per vertex 40.0

The pair takes 80 cycles (40 per vertex), the goal. A shininess of 128 gives
the same figure. Of the 80 cycles, 77 issue MAC cycles and exponent reads,
one the CLRS and one the EMIT, and the END takes the last cycle in the control
stage. The CLRS sits in cycle 64, where the specular sum would otherwise wait
for its EXP2 result, so it costs nothing. The pair is therefore bound by the
work it issues, and its longest chain (the scan, ``n``, ``log2(n.n)``, EXP2,
the diffuse factor and the clamp) is nearly as long. The scan of the normal
costs three cycles. The top-level bench measures the same 80 cycles for every
pair of the throughput run, 40.00 cycles per vertex, because the sequencer
starts the next job's program before the last pair of a buffer ends (see the
Sequencer document).

The flow words decide the pair boundary. While the final clamp issues, the EMIT
and the END wait in the fetch queue and hold two of its three places, so the
words at the start of the next pair are read one at a time, two cycles apart.
When this sequence was a ROM routine, the next pair reached its first MAC
through LOOP, BDIR and a CALL, and the pair ended through a RET, which cost two
issue cycles per pair (80 cycles). Written out in the store, it is reached
through LOOP and BDIR alone. The price is 16 store words.

Two rules shaped the order. The lane takes at most two Newton operations in
flight, and the pair needs five (``log2 n.H``, ``log2 n.n``, 1/w, ``1/|n|`` and
the specular EXP2). ``log2 n.H`` goes first, from the normal in the buffer, so
its slot is free again when ``n`` is ready for ``log2 n.n``. The reciprocal of
w takes the other slot during the LOG2 wait, and the two EXP2 operations share
the slots after it. The clip transform fills the LOG2 wait, and the window
coordinates and the colour set-up fill the EXP2 wait.

.. list-table:: Cycles per pair, model of the RTL (``python3 model/schedule.py --cases``)
   :header-rows: 1

   * - Case
     - Cycles
   * - One directional light (throughput case)
     - 80
   * - The same, two-sided
     - 140
   * - Two directional lights
     - 135
   * - One positional light, or one spot
     - 244
   * - Eight lights, 1, 3, 5 and 7 positional
     - 939
   * - Eight lights, 0 to 3 positional
     - 978
   * - Eight lights, 4 to 7 positional
     - 937
   * - Lighting on, no light enabled
     - 44
   * - Lighting off
     - 43

The RTL takes exactly these cycles in steady state. ``make probe-pair-cases``
runs each case on the top-level bench (128 vertices, 32 pairs measured after
the first buffer) and compares; ``tests/ucode/pair_rate.sh`` checks the first
and the last row on the sequencer alone.

Two changes of the instruction set were measured with the model against an
earlier 80-cycle schedule of the fixed-scale programs, each with the sequence
reordered to suit it, and neither gained enough to propose. Three Newton
operations in flight per lane gave 79 cycles. Accumulation into a staging
slot (``acc`` with an FMT destination, the slot taking ``mode(slot +
result)``), which would drop the front registers, the copy of the diffuse
product and the final clamp, gave 78, and both together 76.7. With the present
schedule a third Newton slot gains nothing (``--newton-slots 3`` gives 81,
since the order was chosen for two). The pair stays bound by its own MAC
cycles and by the chain through two dependent Newton operations.

Known limits
============

* Where the modelview scales one axis ``r`` times less than another, the eye
  normal keeps about ``24 - log2(r)`` bits along that axis, whatever the
  normal's length. The Accuracy section's range ends at ``r = 100``, and
  beyond about ``r = 1000`` a normal near the half vector at shininess 128
  can be off by more than 2^-9.
* The eye position of a positional light is ``MV x position`` without a
  division by its w, which is right for the usual affine modelview.
* The cone test of a spot is ``s.d - cos >= 0`` in S15.16. With the spot off
  (cosine -1) a vertex exactly behind the light can fail it by one LSB of
  rounding and lose that light.
* A P x MV element whose four products all come close to 2^62 saturates the
  64-bit accumulator. Only host matrices normalized to 31 bits in both factors
  can reach it.
* The cycle figures take the formatter to be busy for 4 cycles after each
  hand-over. It is busy for one while the output buffer has room for a pair,
  so the figures hold while the east port drains.
