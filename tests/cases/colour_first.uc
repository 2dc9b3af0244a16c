# Unlit program with the colour written first, for the backpressure run

# Each pair writes its colour slots right after the previous pair's EMIT,
# while that hand-over still waits for the position writes ahead of it. The
# configuration programs do nothing.
.entry unlit
.entry lit
colour_first:
    mac 4x1 fmt 8 = ivb 8/1 * one clamp01
    call position
    emit
.entry derived
.entry prepare
    end
