# Unlit program for a rate window of the transform run, loaded by the host

# The colour slots share their numbers with r8 to r11, and r11 has a Newton
# result pending when the colour is written. Only a register destination
# waits for a pending result, so the colour must not. After the EMIT an RCP
# result in r19 is read at once, which must wait for the later of the two
# lanes. The SYNC then holds the next pair until both reads have left the
# pipeline.
.entry unlit
.entry lit
fmt_alias:
    call position
    mac 1x1 rcp r11 = one * one
    mac 4x1 fmt 8 = ivb 8/1 * one clamp01
    emit
    mac 1x1 rcp r19 = one * one
    mac 1x1 r12 = r19 * one
    mac 1x1 r12 = r11 * one
    sync
.entry derived
.entry prepare
    end
