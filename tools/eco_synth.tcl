# gatesyn script: the ECO's new logic mapped onto the spare cells' masters
# alone, for area, by scripts run from flow/eco.mk

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(ECO_MAPPED)

set_thread_count 1

foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}

# every cell but the spares' combinational masters
set_dont_use *
foreach master $::env(ECO_MASTERS) {
  unset_dont_use $master
}

read_rtl -top eco_logic $::env(ECO_LOGIC)
set_port_buffer -none
synthesize -goal area
write_netlist -flat $out
report_cell_usage -flat > $out.cells
