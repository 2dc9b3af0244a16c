# Derived-matrix program. With lighting on, the directional lights are folded
# through the new normal matrix, which takes the whole light-prepare work.

.entry derived
derived:
    call derived_matrices
    bnlit derived_done
    call prepare_lights
derived_done:
    sync
    end
