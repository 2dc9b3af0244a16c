# Park test for the edges run, loaded by the host in place of the resident store

# Each pair of words takes two Newton results while single-term register
# results keep the write port busy, so both results stay parked until a
# result reads them through ports A and B and adds into them through port C.
# The words report themselves as in the register test.
.entry unlit
.entry lit
park:

    # Newton results into all words, written from the park in the next free cycle
    mac 3x1 rcp r0 = ivb 4/1 * one
    mac 4x1 rcp r3 = ivb 8/1 * one
    mac 3x1 rsq r7 = ivb 4/1 * one
    mac 4x1 rsq r10 = ivb 8/1 * one
    mac 3x2 rcp r14 = ivb 4/1/4 * one
    mac 3x2 rsq r17 = ivb 4/1/4 * one

    # pairs parked in slots 0 and 1, read back and cancelled by the accumulate
    mac 2x1 log2 r0 = r0/1 * one
    call hold_high
    mac 2x1 r0 = r0/1 * r0/1 acc

    mac 2x1 log2 r2 = r2/1 * one
    call hold_high
    mac 2x1 r2 = r2/1 * r2/1 acc

    mac 2x1 log2 r4 = r4/1 * one
    call hold_high
    mac 2x1 r4 = r4/1 * r4/1 acc

    mac 2x1 log2 r6 = r6/1 * one
    call hold_high
    mac 2x1 r6 = r6/1 * r6/1 acc

    mac 2x1 log2 r8 = r8/1 * one
    call hold_high
    mac 2x1 r8 = r8/1 * r8/1 acc

    mac 2x1 log2 r10 = r10/1 * one
    call hold_high
    mac 2x1 r10 = r10/1 * r10/1 acc

    mac 2x1 log2 r12 = r12/1 * one
    call hold_low
    mac 2x1 r12 = r12/1 * r12/1 acc

    mac 2x1 log2 r14 = r14/1 * one
    call hold_low
    mac 2x1 r14 = r14/1 * r14/1 acc

    mac 2x1 log2 r16 = r16/1 * one
    call hold_low
    mac 2x1 r16 = r16/1 * r16/1 acc

    mac 2x1 log2 r18 = r18/1 * one
    call hold_low
    mac 2x1 r18 = r18/1 * r18/1 acc

    # r10 read through port C from slot 1. r9 stays in slot 0 and is written
    # from the park behind the next Newton request while W2 is busy.
    mac 2x1 log2 r9 = r9/1 * one
    call hold_high
    mac 1x1 r10 = r10 * r9 acc

    # A newer result for r6 replaces the parked one. The request frees the
    # write port once, which writes r5, and the fillers hold r6 from then on.
    mac 2x1 log2 r5 = r5/1 * one
    call hold_high
    mac 2x1 r8 = r5/1 * r5/1 acc
    mac 1x1 log2 r6 = r6 * one
    call fill_high
    mac 4x1 r16 = r16/1 * one
    mac 2x1 r12 = r12/1 * one
    mac 1x1 r6 = r6 * r6 acc

    # group g of the words to the staging slots, as in the register test
    mac 4x1 fmt 0 = ivb 0/1 * one
    mac 3x4 fmt 4 = r0/1/7 * ivb 0/0/1
    mac 4x4 fmt 8 = r3/1/7 * ivb 0/0/1
    emit
.entry derived
.entry prepare
    end

# A pair of LOG2 results issued in cycles c and c+1 answers from c+17 to c+20.
# The scan writes no register for six cycles, and the copies then take the
# write port from c+15 to c+26, up to the accumulate after the return. Pairs
# below r12 use hold_high, which copies r12 to r19, and the others hold_low.
hold_high:
    mac 2x3 none = ivb 8/1/1 * one nscan
fill_high:
    mac 4x1 r12 = r12/1 * one
    mac 4x1 r16 = r16/1 * one
    mac 4x1 r12 = r12/1 * one
    ret

hold_low:
    mac 2x3 none = ivb 8/1/1 * one nscan
    mac 4x1 r0 = r0/1 * one
    mac 4x1 r4 = r4/1 * one
    mac 4x1 r0 = r0/1 * one
    ret
