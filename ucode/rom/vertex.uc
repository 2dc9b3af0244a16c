.rom
# Vertex routines: position and the per-vertex lighting values

.reg back 1
.reg front 4
.reg rsqn 11
.reg n 12
.reg lgn 16

# clip coordinates to slots 0-3, window coordinates to slots 4-6
.reg rw 0
.reg clip 7
.reg window 17
position:
    mac 1x4 rcp rw = scr 85/0/1^16 * ivb 0/0/1
    mac 4x4 clip = mtx 34/1/4^16 * ivb 0/0/1
    mac 3x1 window = clip/1 * rw
    mac 4x1 fmt 0 = clip/1 * one
    mac 3x2 fmt 4 = mtx 248/2/1 * onereg window/1
    ret

# N x normal, C0 into both colours, front alpha, log2 n.n and 1/|n|, with the
# position in the Newton wait
lit_begin:

# n takes the scale of the normal through the scan
    clrs
    mac 3x1 none = mtx 247/0 * ivb 4/1 nscan
    mac 3x3 n = mtx 238/1/3 * ivb 4/0/1 nwrite
    mac 1x3 log2 lgn = n/0/1 * n/0/1
    mac 3x1 front = lgt 246/1 * one
    mac 3x1 back = lgt 246/1 * one
    mac 1x1 fmt 11 = lgt 249 * one clamp01
    jmp lit_begin_position
