.rom
# Light-prepare: light and material products, directional lights folded
# through the normal matrix, C0 and the specular exponent constants

prepare_lights:

# material ambient r0-r3, diffuse r4-r7, specular r8-r11
    mac 4x1 r0 = lgt 228/1 * one
    mac 4x1 r4 = lgt 232/1 * one
    mac 4x1 r8 = lgt 236/1 * one

# emission + material ambient x scene ambient, and the diffuse alpha
    mac 3x1 r12 = lgt 224/1 * one
    mac 3x1 r12 = lgt 241/1 * r0/1 acc
    mac 1x1 r15 = r7 * one
    mac 1x1 r19 = one * one
    loop prepare_done

prepare_light:
    mac 3x1 lgti 21 = lgti 3/1 * r4/1
    mac 3x1 lgti 24 = lgti 6/1 * r8/1
    bdir prepare_directional

# positional: P / w with w = 1 after, no spot exponent without a spot
    mac 1x1 rcp r16 = lgti 12 * one
    mac 3x1 lgti 9 = lgti 9/1 * r16
    mac 1x1 lgti 12 = one * one
    mac 1x2 flag1 = lgti 12/0/1 * one aone
    mac 1x1 lgti 17 = lgti 17 * one maskf f1
    endl prepare_light
    jmp prepare_done

# Directional: ambient into C0, then N^T L into 14-16 and N^T H into 18-20,
# so the vertex program can take n.L and n.H from the normal in the buffer.
# The direction in 9-11 stays, so a second run gives the same words.
prepare_directional:
    mac 3x1 r12 = lgti 0/1 * r0/1 acc
    mac 3x1 r16 = lgti 9/1 * one
    mac 1x3 rsq r11 = r16/0/1 * r16/0/1
    mac 3x1 r16 = r16/1 * r11
    mac 3x3 lgti 14 = mtx 238/3/1 * r16/0/1
    mac 1x2 r18 = r18/0/1 * one
    mac 1x3 rsq r11 = r16/0/1 * r16/0/1

# N^T H from the half vector as it stands, scaled by 1/|h| in the bank: a
# unit H rounded to S15.16 first is off in length by up to 1.3e-5, which
# shininess 128 makes 1.7e-3 of colour.
    mac 3x3 lgti 18 = mtx 238/3/1 * r16/0/1
    mac 3x1 lgti 18 = lgti 18/1 * r11
    endl prepare_light

# C0 and alpha, and the coefficients of the specular exponent
prepare_done:
    mac 4x1 lgt 246 = r12/1 * one
    mac 1x2 rcp r11 = r19/0/0 * one
    mac 1x1 lgt 245 = lgt 240 * r11
    mac 1x1 lgt 250 = lgt 240 * r11
    mac 1x1 lgt 251 = r11 * one
    mac 1x1 lgt 255 = one * one
    ret
