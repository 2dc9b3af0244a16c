.rom
# Light loop bodies. Each leaves its diffuse term pending: the product in dpr
# and the factors in ndlr (front) and ndlbr (back), added by the next flush or
# by the final clamp.

.reg ndlbr 0
.reg back 1
.reg front 4
.reg dpr 7
.reg ndlr 10
.reg rsqn 11
# A specular power replaces the log2 n.H that only its own EXP2 reads.
.reg lgh 15
.reg sp 15
.reg lgn 16
.reg lghh 17
.reg lk 18

# directional light: N^T H at 18-20 and N^T L at 14-16 take the normal as it
# comes from the buffer
.reg ndl 18
directional:

# scan the normal for the NWRITE of n.L
    mac 3x1 none = mtx 247/0 * ivb 4/1 nscan
    mac 1x3 log2 lgh = lgti 18/0/1 * ivb 4/0/1
    mac 1x3 ndl = lgti 14/0/1 * ivb 4/0/1 nwrite
    mac 3x1 dpr = lgti 21/1 * one
    mac 1x1 flag0 = ndl * one
    mac 1x1 ndlr = ndl * rsqn max0
    mac 1x2 exp2 sp = lgt 240/0/5 * lgh/0/1 neg=1
    jmp directional_specular

directional_back:
    mac 1x3 log2 lgh = lgti 18/0/1 * ivb 4/0/1 neg=0,1,2
    mac 1x3 ndl = lgti 14/0/1 * ivb 4/0/1 nwrite neg=0,1,2
    mac 1x1 flag1 = ndl * one
    mac 1x1 ndlbr = ndl * rsqn max0
    mac 1x2 exp2 sp = lgt 240/0/5 * lgh/0/1 neg=1
    mac 3x1 back = lgti 24/1 * sp maskf f1 acc
directional_done:
    jmp light_done

# back colour of the first light, after lit_first_directional
directional_back_first:
    mac 3x1 back = lgt 246/1 * one
    jmp directional_back_scan

# Positional light, P / w with w = 1 from light-prepare. With two-sided
# lighting the back colour waits in SCR 89 - 91 while the front colour is
# formed, and log2 k waits in SCR 92 for the back EXP2, which frees four
# registers. Both are SAT results with exponent 0, so the bank keeps them
# exactly. A bank write holds off bank reads for 8 cycles, so each spill sits
# in a Newton wait that only register operands fill.
.reg nu 0
.reg ndlb 0
.reg u 1
.reg ambient 1
.reg ndl 10
.reg d 10
.reg rsqd 15
.reg vp 17
.reg hn 18
.reg kl 19
.reg n 12
positional:
    mac 3x1 vp = lgti 9/1 * one
    mac 3x4 vp = curmv 0/1/4^16 * ivb 0/0/1 neg=0,1,2,3 acc
    mac 3x1 dpr = lgti 21/1 * one
    mac 1x3 rsq rsqd = vp/0/1 * vp/0/1
    bntwo positional_direction
    mac 3x1 scr 89 = back/1 * one
positional_direction:
    mac 3x1 u = vp/1 * rsqd
    mac 1x3 d = vp/0/1 * u/0/1

# log2 of k0 + (k1 + k2 d) d
    mac 1x1 r18 = lgti 18 * one
    mac 1x2 r19 = lgti 19/0/1 * onereg d
    mac 1x2 log2 r17 = r18/0/1 * onereg d

# spot cone and log2 of the spot cosine
    mac 1x4 flag1 = lgti 13/0/1 * onereg u/0/1 max0 neg=0,1,2,3
    mac 1x3 log2 lk = lgti 14/0/1 * u/0/1 neg=0,1,2
    mac 1x3 nu = n/0/1 * u/0/1 keep

# light factor: a log2 for the specular term, linear inside the cone
    mac 1x2 lk = lgti 16/0/1 * r17/0/1 aone neg=0
    mac 1x1 exp2 kl = lk * one
    mac 1x1 scr 92 = lk * one
    mac 1x1 kl = kl * one maskf f1

# half vector u + (0, 0, 1), left unnormalized
    mac 1x2 r3 = r2/0/1 * one aone
    mac 1x3 log2 lgh = u/0/1 * n/0/1
    mac 1x3 log2 lghh = u/0/1 * u/0/1
    mac 1x4 exp2 sp = lgt 240/0/5 * lgh/0/1 neg=1,2

# diffuse pending, ambient and specular added
# n.u is scaled by 1/|n| before the light factor, which reaches 1/k0, so
# that the product stays clear of saturation whatever the normal's length.
    mac 1x1 ndl = nu * rsqn max0
    mac 1x3 hn = u/0/1 * n/0/1 keep
    mac 1x1 ndlr = ndl * kl
    mac 3x1 ambient = lgt 228/1 * kl
    mac 1x1 flag0 = ndlr * one
    mac 3x1 front = lgti 0/1 * ambient/1 acc
    mac 3x1 front = lgti 24/1 * sp maskf acc
    bntwo positional_done

# back colour
    mac 1x1 log2 lgh = hn * one neg=0
    mac 1x1 lk = scr 92 * one
    mac 1x4 exp2 sp = lgt 240/0/5 * lgh/0/1 neg=1,2
    mac 1x1 ndlb = nu * rsqn max0 neg=0
    mac 3x1 back = scr 89/1 * one
    mac 1x1 ndlbr = ndlb * kl

# The ambient product is formed again rather than held through the front
# colour, which saves three registers. Its last element overwrites k, which
# nothing reads after it.
    mac 3x1 r17 = lgt 228/1 * kl
    mac 1x1 flag1 = ndlbr * one
    mac 3x1 back = lgti 0/1 * r17/1 acc
    mac 3x1 back = lgti 24/1 * sp maskf f1 acc
positional_done:
    jmp light_done
