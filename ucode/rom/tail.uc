.rom
# Tails of routines, placed after the others so that no routine moves

# exponent word of the normal matrix, from derived_matrices
normal_exponent:
    mac 1x4 exp2 r19 = r19/0/0 * one
    mac 1x1 mtx 247 = r19 * one expw
    ret
