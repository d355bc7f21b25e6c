# Revision B's misses after the ECO

set_thread_count $::env(ECO_THREADS)
source eco/timing_b.tcl
census B $slow_scenes $fast_scenes
