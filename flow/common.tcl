# Session set-up shared by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set repo_dir [file dirname $flow_dir]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc package_constant {name} {
  global repo_dir
  set text [read_file $repo_dir/rtl/common/brx_pkg.sv]
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    error "brx_pkg has no integer constant $name"
  }
  return $value
}

source $flow_dir/$level/settings.tcl

set_thread_count $::env(PNR_THREADS)

# kit views
set vt_tags {R L SL}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}

proc liberty_files {corner} {
  global platform_dir vt_tags macro_masters
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_tags {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib]
  }
  # The SRAM views are typical only, so every corner reads the same file.
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc read_corner_liberty {corner} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  foreach file [partition_liberty $corner] {
    read_liberty $file
  }
}

proc read_constraints {} {
  global dont_use_cells
  read_sdc $::env(SDC_FILE)
  set_dont_use $dont_use_cells
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock nets are routed on M4 and above, which have well under half the
  # resistance that the kit assumes for clock wires.
  set_wire_rc -clock -layer M5
}

proc open_netlist {} {
  global lef_files design
  foreach file $lef_files {
    read_lef $file
  }
  foreach file [partition_lef] {
    read_lef $file
  }
  read_corner_liberty $::env(CORNER)
  read_verilog $::env(NETLIST)
  link_design $design
  read_constraints
  set_wire_values
}

# stage databases
proc open_stage {name} {
  global build_dir
  read_corner_liberty $::env(CORNER)
  read_db $build_dir/$name.odb
  read_constraints
  set_wire_values
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc strap_options {values} {
  set options {}
  dict for {key value} $values {
    lappend options -$key $value
  }
  return $options
}

# standard-cell area with taps, without fill
proc cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# An edge span in microns from shares of the edge: side, begin, end
proc edge_span {edge from to} {
  set die [[block] getDieArea]
  set side [dict get {north top south bottom west left east right} $edge]
  set length [microns [expr {$side in {top bottom} ? [$die dx] : [$die dy]}]]
  return [list $side [expr {$from * $length}] [expr {$to * $length}]]
}
