// Brisling-RXIC testbench file list, from the project root
rtl/common/brx_pkg.sv
-y rtl/common
-y rtl/macros
-y rtl/chain
-y rtl/top
+libext+.sv
tb/brx_tb_clock.sv
tb/brx_tb.sv
