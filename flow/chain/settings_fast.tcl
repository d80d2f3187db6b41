# brx_chain layout settings of the speed grade at 1,228.8 MHz
# The released settings, with the outline and what follows from the grade's
# clock and pipeline (integration notes, Speed grade at 1,228.8 MHz).
source [file join [file dirname [info script]] settings.tcl]

set config brx_chain_fast

# scan chains of the grade's package
set grade_package [read_file $repo_dir/build/fast/src/rtl/common/brx_pkg.sv]
if {![regexp {localparam\s+int\s+KP\s*=\s*(\d+)\s*;} $grade_package -> scan_chain_count]} {
  error "the grade's brx_pkg has no constant KP"
}

# floorplan
# The released height (241 rows, 65.61 um die). The width came from the
# grade's first scan-inserted placement: on a trial core of 2,600 sites the
# placed cells and taps took 4,995.3 um2 (54.7%), and on the trial netlist of
# the delivered function the cells grew by 5.8% from placement to routing.
# 4,995.3 x 1.058 / 0.58 / 65.07 um gives 140.0 um of core, so the core
# keeps 2,600 sites (140.4 um) and the die is 140.94 x 65.61 um.
set core_rows 241
set core_sites 2600
set growth_allowance 1.058

# clock tree
# The partition's tree stays near 150 ps at SS from its pin, so that the
# block's flat insertion keeps under 595 ps with the grade's wider top. SLVT
# buffers are about 5 ps faster a level, and leaf clusters of up to 64
# registers on BUFx16f take one level off the deepest branch.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_size 64

# shift repair
# Shift hold buffers stay off the functional inputs of the flops that shift
# where they can: at the inputs themselves they cost the grade's functional
# setup (the register block's write data lost 56 ps flat at SS, and the RX
# FIFO's read data 83 ps, in the first full pass).
set shift_hold_scan_inputs_only 1
