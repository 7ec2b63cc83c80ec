# Hand-off views of the final block, one kind per session
#
# VIEW=abstract writes the LEF abstract, the netlist, the SDC and a SPEF a
# corner. VIEW=model writes the Liberty model of VIEW_MODE at VIEW_CORNER.

source [file join [file dirname [info script]] setup.tcl]

set view [env_or VIEW abstract]
set views_dir [env_or VIEWS_DIR $repo_dir/build/views]
file mkdir $views_dir

proc extract {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
}

# Mode constraints without the driving cells
#
# A driving cell at the clock ports is counted into every arc of the model
# (about 25 ps), which would make hold at the top look better than flat
# timing gives. The mode files are copied with those lines left out.
proc model_constraints {sdc_dir} {
  file mkdir $sdc_dir
  foreach sdc [glob $::repo_dir/constraints/*.sdc] {
    set in [open $sdc]
    set out [open $sdc_dir/[file tail $sdc] w]
    foreach line [split [read $in] \n] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $out $line
      }
    }
    close $in
    close $out
  }
}

if {$view eq "abstract"} {
  open_stage final
  write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
  file copy -force $pnr_dir/final.v $views_dir/$top_module.v
  file copy -force $pnr_dir/final.sdc $views_dir/$top_module.sdc

  # The kit has one set of extraction rules, so both corners' files hold
  # the same parasitics under their corner's name
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics
  foreach corner {slow fast} {
    write_spef $views_dir/${top_module}_$corner.spef
  }
} elseif {$view eq "model"} {
  set mode [env_or VIEW_MODE func]
  set corner [env_or VIEW_CORNER slow]
  if {$mode ni {func shift capture} || $corner ni {slow fast}} {
    error "no model for mode $mode at corner $corner"
  }
  set sdc_dir $views_dir/sdc
  model_constraints $sdc_dir

  # One corner in the session, so that no other corner's delays reach the
  # model
  open_stage final [list $corner]
  extract
  set ::clock_tree_built 1
  read_sdc $sdc_dir/wdd_$mode.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${top_module}_${mode}_$corner -cell_name $top_module \
    $views_dir/${top_module}_${mode}_$corner.lib
} else {
  error "VIEW must be abstract or model, not $view"
}
