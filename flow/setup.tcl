# Shared paths, libraries and scan rules of the layout stages

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set pnr_dir [env_or PNR_DIR $repo_dir/build/pnr]
set report_dir $pnr_dir/reports
set netlist [env_or NETLIST $repo_dir/build/synth/wdd.v]
set sdc_file [env_or FLOW_SDC $repo_dir/constraints/wdd_flow.sdc]
set top_module wdd
file mkdir $pnr_dir $report_dir

set_thread_count [env_or PNR_THREADS 8]

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef

# SS corner. The standard cells go first because the first library sets the time unit.
set lib_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/$macro_master.lib

set tap_master TAPCELL_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7

proc read_liberty_files {} {
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

# Reopen the database of an earlier stage for timing work
proc load_stage {db_name} {
  set db_file $::pnr_dir/$db_name.odb
  if {![file exists $db_file]} {
    error "$db_file is missing: run the stage that writes it first"
  }
  read_liberty_files
  read_db $db_file
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {db_name} {
  write_db $::pnr_dir/$db_name.odb
  write_def $::pnr_dir/$db_name.def
}

# Scan rules
#
# The clock controllers' own flops, the reset synchronizers and the first
# stage of every two-flop synchronizer stay plain flops. Instance names
# keep the RTL hierarchy with '.' between levels.
set scan_keep_patterns {
  {^u_(core|chan|reg)_occ\.}
  {reset_sync[^.]*\.}
  {\.sync_stage1(\[|\$|$)}
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_excluded {inst} {
  set name [plain_name $inst]
  foreach pattern $::scan_keep_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_sync_first_stage {inst} {
  set name [plain_name $inst]
  return [regexp [lindex $::scan_keep_patterns 2] $name]
}

# DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R, or "" for a cell without a twin
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  return ""
}
