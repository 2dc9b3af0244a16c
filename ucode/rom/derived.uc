.rom
# Derived matrices: P x MV, its row 3 and the normal matrix

derived_matrices:

# modelview mantissas, exponent 0
    mac 4x1 r0 = curmv 0/1 * one
    mac 4x1 r4 = curmv 4/1 * one
    mac 4x1 r8 = curmv 8/1 * one
    mac 4x1 r12 = curmv 12/1 * one

# P x MV, scan then write
    clrs
    mac 4x4 none = curp 0/1/4^16 * r0/0/1 nscan
    mac 4x4 none = curp 0/1/4^16 * r4/0/1 nscan
    mac 4x4 none = curp 0/1/4^16 * r8/0/1 nscan
    mac 4x4 none = curp 0/1/4^16 * r12/0/1 nscan
    mac 4x4 mtx 34 = curp 0/1/4^16 * r0/0/1 nwrite
    mac 4x4 mtx 38 = curp 0/1/4^16 * r4/0/1 nwrite
    mac 4x4 mtx 42 = curp 0/1/4^16 * r8/0/1 nwrite
    mac 4x4 mtx 46 = curp 0/1/4^16 * r12/0/1 nwrite

# The registers hold the modelview without its exponent, so one element is
# written again into r16 and EXPW adds the modelview exponent to its own.
    mac 1x4 r16 = curp 0/1/4^16 * r0/0/1 nwrite
    mac 1x1 mtx 50 = curmv 0^16 * r16 expw

# row 3 again with an exponent word 16 words on, for the reciprocal of w
    mac 4x1 scr 85 = mtx 37/4 * one
    mac 1x1 scr 101 = curmv 0^16 * r16 expw

# Cofactors, the columns a x b cyclic. The last goes to r8 - r10, which only
# the second one reads.
    clrs
    mac 3x2 none = r4/0/1 * r8/0/1 cross nscan
    mac 3x2 none = r8/0/1 * r0/0/1 cross nscan
    mac 3x2 none = r0/0/1 * r4/0/1 cross nscan
    mac 3x2 r12 = r4/0/1 * r8/0/1 cross nwrite
    mac 3x2 r15 = r8/0/1 * r0/0/1 cross nwrite
    mac 3x2 r8 = r0/0/1 * r4/0/1 cross nwrite

# 1 / det, with the modelview exponent
    mac 1x3 rcp r18 = curmv 0/0/1^16 * r12/0/1

# The normal matrix is scanned over all nine products and written into the
# registers at 31 bits, then divided by 64 into the bank, so that its largest
# element has exactly 25 bits. The vertex programs read it without an exponent
# and scale the eye normal by the normal's own length (see the lit programs).
    clrs
    mac 3x1 none = r12/1 * r18 nscan
    mac 3x1 none = r15/1 * r18 nscan
    mac 3x1 none = r8/1 * r18 nscan
    mac 3x1 r12 = r12/1 * r18 nwrite
    mac 3x1 r15 = r15/1 * r18 nwrite
    mac 3x1 r8 = r8/1 * r18 nwrite
    jmp normal_matrix
