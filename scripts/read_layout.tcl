# Layout, Liberty, constraints and parasitics for the project's own checks

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc optional_env {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Without CHECK_CORNER only the physical views are read.
set check_def [required_env CHECK_DEF]
set check_corner [optional_env CHECK_CORNER]
set check_spef [optional_env CHECK_SPEF]
set check_threads [optional_env CHECK_THREADS]
if {![file exists $check_def]} {
  error "$check_def is missing"
}
if {$check_spef ne "" && ![file exists $check_spef]} {
  error "$check_spef is missing"
}
set_thread_count [expr {$check_threads eq "" ? 4 : $check_threads}]

# Physical views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $check_def
if {$check_corner eq ""} {
  return
}

# Liberty of one corner, standard cells first for the units (ps, fF)
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # The kit has two releases of the FF SIMPLE library; the flow reads the first
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${check_corner}_nldm_*.lib*]]
    if {[llength $found] == 2 && [string match *_211120.lib* [lindex $found 0]]} {
      set found [lrange $found 0 0]
    }
    if {[llength $found] != 1} {
      error "expected one $group $vt $check_corner library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}

# The register file has a typical view only, which serves every corner.
read_liberty $lib_dir/fakeregfile_128x64.lib

set check_sdc [required_env CHECK_SDC]
if {![file exists $check_sdc]} {
  error "$check_sdc is missing"
}
read_sdc $check_sdc
set_propagated_clock [all_clocks]

# Parasitics
if {$check_spef ne ""} {
  read_spef $check_spef
  set parasitics "extracted ([file tail $check_spef])"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics: $parasitics"
