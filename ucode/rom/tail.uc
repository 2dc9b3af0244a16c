.rom
# Tails of routines, placed after the others so that no routine moves

# normal matrix at 25 bits and the scan constant 16384.0, from derived_matrices
normal_matrix:
    clrs
    mac 1x1 r19 = one * one
    mac 1x4 r19 = r19/0/0 * one
    mac 1x1 r0 = r19 * r19
    mac 1x1 r1 = r0 * r19
    mac 1x1 rcp r2 = r1 * one
    mac 1x1 r3 = r1 * r1
    mac 1x4 r3 = r3/0/0 * one
    mac 1x1 r2 = r2 * one
    mac 3x1 mtx 238 = r12/1 * r2 keep
    mac 3x1 mtx 241 = r15/1 * r2 keep
    mac 3x1 mtx 244 = r8/1 * r2 keep
    mac 1x1 mtx 247 = r3 * one
    ret

# position and 1/|n|, the end of lit_begin
lit_begin_position:
    call position
    mac 1x1 exp2 r11 = lgt 251 * r16 neg=0
    ret

# end of the front directional body
directional_specular:
    mac 3x1 r4 = lgti 24/1 * r15 maskf acc
    bntwo light_done
    jmp directional_back

# The first light's scan was cleared before the light loop, so the back body
# of that light scans the normal again.
directional_back_scan:
    mac 3x1 none = mtx 247/0 * ivb 4/1 nscan
    jmp directional_back

# Each light body leaves the scan register clear for the next vertex.
light_done:
    clrs
    ret
