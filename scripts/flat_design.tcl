# The block read flat, with one corner's parasitics

proc require_input {name {kind value}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  set value $::env($name)
  if {$kind eq "file" && ![file readable $value]} {
    puts "FAIL: $name names $value, which cannot be read"
    exit 1
  }
  return $value
}

set corner [require_input CORNER]
set mode [require_input SIGNOFF_MODE]
set platform_dir [require_input PLATFORM_DIR]
set top_netlist [require_input TOP_NETLIST file]
set chain_netlist [require_input CHAIN_NETLIST file]
set top_spef [require_input TOP_SPEF file]
set chain_spef [require_input CHAIN_SPEF file]
set top_sdc [require_input TOP_SDC_FILE file]
set macro_masters [require_input CHECK_MACROS]
set partition_master brx_chain
set_thread_count [require_input CHECK_THREADS]

# kit and macro timing views of this corner
# The partition's own Liberty is never read here, or it would stand in for
# the partition's netlist as a leaf cell. Every file that a pattern matches is
# read, as the layout reads them (FF has two of SIMPLE RVT).
set lib_dir $platform_dir/lib/NLDM
set liberty {}
foreach vt {RVT LVT SLVT} {
  foreach pattern [list {*}[lmap group {AO INVBUF OA SIMPLE} {string cat asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz}] \
                     asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    set files [glob -nocomplain $lib_dir/$pattern]
    if {[llength $files] == 0} {
      puts "FAIL: no kit Liberty file matches $lib_dir/$pattern"
      exit 1
    }
    lappend liberty {*}[lsort $files]
  }
}
# The SRAMs have a typical view only, which serves every corner.
foreach macro $macro_masters {
  lappend liberty $lib_dir/$macro.lib
}
foreach file $liberty {
  read_liberty $file
}

# netlists, linked with the hierarchy kept for read_spef -path
read_verilog $chain_netlist
read_verilog $top_netlist
link_design -hier brisling_rxic

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  puts "FAIL: [llength $partitions] instances of $partition_master in the top, 4 planned: $partitions"
  exit 1
}

# constraints of the top, read as after the tree, with the block's own mean
# arrival as the reference of its ports
set ::clock_tree_built 1
set ::flat_block 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $top_sdc

# The partitions bound their own lane-to-core crossings, which the top's
# constraints do not hold because the top sees no such path. Flat, each copy's
# lane clock is the top's rx_clk of that chain.
if {$mode eq "func"} {
  set core_period [get_property [get_clocks core_clk] period]
  foreach lane {rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    foreach {from to} [list $lane core_clk core_clk $lane] {
      set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# parasitics of the top and of each partition copy
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $chain_spef
}
