# Light-prepare program

.entry prepare
prepare:
    call prepare_lights
    sync
    end
