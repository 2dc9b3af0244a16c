# Late-write test for the edges run, loaded by the host in place of the resident store

# The derived-matrix program ends on scratch writes with no SYNC, so its job
# ends while the writes are still in the pipeline. A configuration packet
# right behind it must not take the bank ports before they land.
.entry derived
derived_late:
    mac 3x1 scr 120 = mtx 51/1 * one
    end

.entry prepare
prepare_none:
    end

# The vertex program reports the three scratch words in the window
# coordinates, beside the position and the colour of the vertex.
.entry unlit
.entry lit
late:
    mac 4x1 fmt 0 = ivb 0/1 * one
    mac 3x1 fmt 4 = scr 120/1 * one
    mac 4x1 fmt 8 = ivb 8/1 * one clamp01
    emit
    end
