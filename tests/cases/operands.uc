# Operand test for the edges run, loaded by the host in place of the resident store

.entry derived
.entry prepare
none:
    end

# The normal and colour carry operands that the resident programs never form.
# Position goes out as it came, and the seven report slots take the results.
.entry unlit
.entry lit
operands:

    # Newton operands of bit length 8, nx * ny with nx from 8 to 15 LSB and
    # ny of 16 LSB
    mac 1x1 r0 = ivb 4 * one
    mac 1x1 rcp r1 = r0 * ivb 5
    mac 1x1 log2 r2 = r0 * ivb 5
    mac 1x1 rsq r3 = r0 * ivb 5

    # A negative nz of at most 2^13 LSB scans to 29 bits or fewer, so NWRITE
    # shifts it left.
    clrs
    mac 1x1 none = ivb 6 * one nscan
    mac 1x1 fmt 6 = ivb 6 * one nwrite

    # MAX0 sets the flag for a red of exactly 0, and MASKF shows it
    mac 1x1 flag0 = ivb 8 * one max0
    mac 1x1 fmt 8 = ivb 11 * one maskf

    # CLAMP01 with accumulate into a register that holds green
    mac 1x1 r5 = ivb 9 * one
    mac 1x1 r5 = ivb 10 * one clamp01 acc
    mac 1x1 fmt 9 = r5 * one

    # Newton results, the mantissas as they are and the RCP exponent
    mac 1x1 fmt 4 = r1 * one keep
    mac 1x1 fmt 5 = r2 * one
    mac 1x1 fmt 10 = r3 * one keep
    mac 1x1 fmt 11 = r1 * one expw
    mac 4x1 fmt 0 = ivb 0/1 * one
    emit
    end
