# Vertex program, lighting on

.reg back 17
.reg front 20
.reg dpr 24
.reg ndlr 27
.reg ndlbr 28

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
    mac 3x2 fmt 12 = back/1/7 * onereg ndlbr clamp01
    mac 1x1 fmt 15 = lgt 249 * one clamp01
lit_front:
    mac 3x2 fmt 8 = front/1/4 * onereg ndlr clamp01
    emit
    end

# another light follows: add the pending diffuse term first
lit_more:
    mac 3x1 front = dpr/1 * ndlr acc
    bntwo lit_light
    mac 3x1 back = dpr/1 * ndlbr acc
    jmp lit_light

# throughput path, one-sided with a directional light first
lit_first_directional:
    call directional_first
    bntwo lit_next_one_sided
    call directional_back_first
    jmp lit_next
lit_next_one_sided:
    endl lit_more
    mac 3x2 fmt 8 = front/1/4 * onereg ndlr clamp01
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
