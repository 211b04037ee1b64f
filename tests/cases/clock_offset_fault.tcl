source flow/config.tcl
source flow/clock.tcl
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]

# BANK 0 CLOCKED AT ITS PORT REGISTERS' LEAF
# The SRAM clock pin moves from its tap to the leaf net of one of its port registers,
# so that it no longer runs ahead of them.
set sram [$block findInst {g_bank\[0\].u_port.u_sram.u_macro}]
set register [$block findInst [lindex [sram_port_registers [$sram getName]] 0]]
set leaf [[$register findITerm CLK] getNet]
[$sram findITerm clk] disconnect
[$sram findITerm clk] connect $leaf

file mkdir $build_dir/cases
write_db $build_dir/cases/clock_offset_fault.odb
