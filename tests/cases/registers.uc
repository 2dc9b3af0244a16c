# Register test for the edges run, loaded by the host in place of the resident store

# The configuration programs do nothing, so the banks keep what the resident
# programs left in them.
.entry derived
.entry prepare
none:
    end

# The vertex entry sits on an even word. The normal and colour give seven
# values, and x, y, z and w select which group of registers a vertex reports.
.entry unlit
.entry lit
registers:

    # values, squares, sums, differences and products
    mac 3x1 r0 = ivb 4/1 * one
    mac 4x1 r3 = ivb 8/1 * one
    mac 3x1 r7 = ivb 4/1 * r0/1
    mac 4x1 r10 = ivb 8/1 * r3/1
    mac 4x2 r14 = r0/1/1 * one
    mac 4x2 r18 = r0/1/2 * one neg=1
    mac 4x1 r22 = r0/1 * r3/1

    # Newton results into r30 and r31 while r0 to r25 hold their values
    mac 2x1 rcp r30 = r5/1 * one
    mac 2x1 r30 = r30/1 * one

    # and into r26 to r29 while r30 and r31 hold theirs. LOG2 goes first, so
    # that the last response has an exponent other than 0 and a register that
    # takes it by mistake shows.
    mac 1x1 log2 r27 = r3 * one
    mac 1x2 rsq r26 = r7/0/1 * one
    mac 1x1 exp2 r28 = r1 * one
    mac 1x1 rcp r29 = r14 * one

    # Every register passes the multiplier once more, where its exponent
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

    # Group g goes to the staging slots: r(24+7g) to r(30+7g), modulo 32, to
    # the seven slots of a one-sided vertex, and r(20+7g) to r(23+7g) to the
    # back colour.
    mac 4x1 fmt 0 = ivb 0/1 * one
    mac 3x4 fmt 4 = r24/1/7 * ivb 0/0/1
    mac 4x4 fmt 8 = r27/1/7 * ivb 0/0/1
    mac 4x4 fmt 12 = r20/1/7 * ivb 0/0/1
    emit
    end
