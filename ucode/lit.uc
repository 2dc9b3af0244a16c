# Vertex program, lighting on

.reg ndlbr 0
.reg back 1
.reg front 4
.reg window 4
.reg dpr 7
.reg ndlr 10
.reg rsqn 11
.reg n 12
.reg lgh 15
.reg sp 15
.reg lgn 16
.reg rw 17
.reg ndl 18

.entry lit
lit:
    loop lit_none
    bdir lit_first_directional
    call lit_begin

lit_light:
    bdir lit_directional
    call positional
    jmp lit_next
lit_directional:
    call directional

# clamp, with the pending diffuse term of the last light
lit_next:
    endl lit_more
    bntwo lit_front
    mac 3x2 fmt 12 = back/1/6 * onereg ndlbr clamp01
    mac 1x1 fmt 15 = lgt 249 * one clamp01
lit_front:
    mac 3x2 fmt 8 = front/1/3 * onereg ndlr clamp01
    emit
    end

# another light follows: add the pending diffuse term first
lit_more:
    mac 3x1 front = dpr/1 * ndlr acc
    bntwo lit_light
    mac 3x1 back = dpr/1 * ndlbr acc
    jmp lit_light

# First light directional, the throughput path. The order is a schedule in
# which the position transform fills the LOG2 and EXP2 waits. It is written out
# here because a CALL into the ROM and its RET cost each pair two issue cycles.
# The window coordinates borrow the front colour registers, which are written
# only after the window slots are formatted.
lit_first_directional:
    mac 1x3 log2 lgh = lgti 18/0/1 * ivb 4/0/1

# n and n.L take the scale of the normal through the scan
    mac 3x1 none = mtx 247/0 * ivb 4/1 nscan
    mac 3x3 n = mtx 238/1/3 * ivb 4/0/1 nwrite
    mac 1x4 rcp rw = scr 85/0/1^16 * ivb 0/0/1
    mac 1x3 log2 lgn = n/0/1 * n/0/1
    mac 4x4 r0 = mtx 34/1/4^16 * ivb 0/0/1
    mac 1x1 fmt 11 = lgt 249 * one clamp01
    mac 1x1 exp2 rsqn = lgt 251 * lgn neg=0
    mac 1x2 exp2 sp = lgt 240/0/5 * lgh/0/1 neg=1
    mac 1x3 ndl = lgti 14/0/1 * ivb 4/0/1 nwrite
    mac 3x1 window = r0/1 * rw
    mac 3x1 dpr = lgti 21/1 * one
    mac 3x2 fmt 4 = mtx 248/2/1 * onereg window/1
    mac 3x1 front = lgt 246/1 * one
    mac 1x1 flag0 = ndl * one
    mac 1x1 ndlr = ndl * rsqn max0

# The scan register is cleared in the wait for sp, after the last NWRITE of
# this light. Any later body scans the normal again.
    clrs
    mac 3x1 front = lgti 24/1 * sp maskf acc
    mac 4x1 fmt 0 = r0/1 * one
    bntwo lit_next_one_sided
    call directional_back_first
    jmp lit_next
lit_next_one_sided:
    endl lit_more
    mac 3x2 fmt 8 = front/1/3 * onereg ndlr clamp01
    emit
    end

lit_none:
    call position
    bntwo lit_none_front
    mac 4x1 fmt 12 = lgt 246/1 * one clamp01
lit_none_front:
    mac 4x1 fmt 8 = lgt 246/1 * one clamp01
    emit
    end
