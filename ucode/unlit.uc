# Vertex program, lighting off

.entry unlit
unlit:
    call position
    mac 4x1 fmt 8 = ivb 8/1 * one clamp01
    emit
    end
