# Register test for the edges run, loaded by the host in place of the resident store

# The configuration programs do nothing, so the banks keep what the resident
# programs left in them.
.entry derived
.entry prepare
none:
    end

# The vertex entry sits on an even word. The normal and colour give seven
# values, and x, y, z and w select which group of registers a vertex reports.
# The program writes and reports all 32 addresses, and a word beyond the file
# shows as zero.
.entry unlit
.entry lit
registers:

    # values and squares
    mac 3x1 r0 = ivb 4/1 * one
    mac 4x1 r3 = ivb 8/1 * one
    mac 3x1 r7 = ivb 4/1 * r0/1
    mac 4x1 r10 = ivb 8/1 * r3/1

    # products, sums and differences
    mac 4x1 r20 = r0/1 * r3/1
    mac 4x2 r24 = r0/1/1 * one
    mac 4x2 r28 = r0/1/2 * one neg=1

    # Newton results into r18 and r19 while the words below and above hold
    # their values, read back at once
    mac 2x1 rcp r18 = r5/1 * one
    mac 2x1 r18 = r18/1 * one

    # and into r14 to r17 while r18 and r19 hold theirs. LOG2 goes first, so
    # that the later responses have exponents other than 0 and a register
    # that takes one by mistake shows. The last goes to r31, which a file of
    # fewer than 32 words must drop.
    mac 1x1 log2 r15 = r3 * one
    mac 1x2 rsq r14 = r7/0/1 * one
    mac 1x1 exp2 r16 = r1 * one
    mac 1x1 rcp r17 = r10 * one
    mac 1x1 rcp r31 = r2 * one

    # Every address passes the multiplier once more, where its exponent
    # scales the value. The selection below would show only the exponent of
    # its last term.
    mac 4x1 r0 = r0/1 * one
    mac 4x1 r4 = r4/1 * one
    mac 4x1 r8 = r8/1 * one
    mac 4x1 r12 = r12/1 * one
    mac 4x1 r16 = r16/1 * one
    mac 4x1 r20 = r20/1 * one
    mac 4x1 r24 = r24/1 * one
    mac 4x1 r28 = r28/1 * one

    # A word beyond the file reads with exponent 0 as well. The last term
    # sets the exponent of a result, so a stray one in r26 through port A or
    # in r31 through port B scales r19 or r18. Both checks act for files of
    # up to 26 words.
    mac 1x2 r19 = r19/0/7 * one
    mac 1x2 r18 = r18/0/0 * onereg r31

    # Group g goes to the staging slots: r(7g) to r(7g+6) to the seven slots
    # of a one-sided vertex, and r(28+7g) to r(31+7g), modulo 32, to the back
    # colour.
    mac 4x1 fmt 0 = ivb 0/1 * one
    mac 3x4 fmt 4 = r0/1/7 * ivb 0/0/1
    mac 4x4 fmt 8 = r3/1/7 * ivb 0/0/1
    mac 4x4 fmt 12 = r28/1/7 * ivb 0/0/1
    emit
    end
