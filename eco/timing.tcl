source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $::env(ECO_THREADS)

eco_read_libraries $::env(TIMING_LIB_DIR)
read_db $::env(TIMING_DB)
eco_define_scenes
source $::env(TIMING_RC)
eco_extract $::env(TIMING_RULES) $::env(TIMING_SPEF)
eco_write_figures $::env(TIMING_FIGURES) $::env(TIMING_LABEL)
