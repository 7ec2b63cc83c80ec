# Global placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_3_scan

set_dont_use $dont_use_cells

global_placement \
  -timing_driven \
  -density [env_or PLACE_DENSITY 0.62]

save_stage 2_1_gplace
