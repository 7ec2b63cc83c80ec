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

# Liberty by corner: SS for setup, FF for hold. The standard cells go first
# because the first library sets the time unit. The macro has a typical view
# only, which serves both corners under its own derate.
set lib_dir $platform_dir/lib/NLDM
proc corner_liberty {process} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  lappend files $::lib_dir/$::macro_master.lib
  return $files
}
set liberty_files [corner_liberty SS]
set corner_process {slow SS fast FF}

# The platform's own list, and the scan flops, clock gates and the flop
# without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tap_master TAPCELL_ASAP7_75t_R

# Fillers in each threshold flavour, since a row's implant follows its cells
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set signal_layers M2-M7
# Clock nets stay on M5 to M7, where the tree stage prices their wires.
# Let down to M4, one gated trunk of 142 um detoured there and came out 15 ps
# slower than estimated, and hold repair padded 1,500 port paths for it.
set clock_layers M5-M7

# With corners named, each gets its own Liberty set, else SS alone is read
proc read_liberty_files {{corners {}}} {
  if {[llength $corners] == 0} {
    foreach lib $::liberty_files {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_liberty [dict get $::corner_process $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Reopen the database of an earlier stage for timing work
proc open_stage {db_name {corners {}}} {
  set db_file $::pnr_dir/$db_name.odb
  if {![file exists $db_file]} {
    error "$db_file is missing: run the stage that writes it first"
  }
  read_liberty_files $corners
  read_db $db_file
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_stage {db_name {corners {}}} {
  open_stage $db_name $corners
  read_sdc $::sdc_file
}

# Behind the tree, port budgets count from the mean clock arrival at the
# registers, which the SDC reads off the timer. Parasitics must be in before.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

proc save_stage {db_name} {
  write_db $::pnr_dir/$db_name.odb
  write_def $::pnr_dir/$db_name.def
}

proc save_stage_db {db_name} {
  write_db $::pnr_dir/$db_name.odb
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

# Port buffers
#
# Every port that switches must meet exactly one buffer on its side of the
# pin. Returns the ports that do not, leaving out those named in skip and
# inputs that nothing reads.
set port_input_buffer BUFx2_ASAP7_75t_R
set port_output_buffer BUFx4_ASAP7_75t_R

proc is_buffer_master {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc unbuffered_ports {{skip {}}} {
  set missing {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $skip $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend missing $name
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 && [$bterm getIoType] eq "INPUT"} {
      continue
    }
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1
        || ![is_buffer_master [[[lindex $iterms 0] getInst] getMaster]]} {
      lappend missing $name
    }
  }
  return $missing
}

# Timing-driven placement and repair swap some port buffers for inverter
# pairs, so the net between each pin and its buffer is held once it is made.
proc hold_port_nets {{skip {}}} {
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [lsearch -exact $skip [$bterm getName]] < 0
        && [$bterm getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
}
