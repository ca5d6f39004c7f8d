source flow/common/route_summary.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/pds_slice/north_trunk.tcl

# PORT REGISTERS
# Aimed 15 ps inside the 35 ps that the band's port registers are held to at sign-off, since the routed
# tree reads up to about 15 ps later at the far registers than the tree step's estimate.
source flow/common/port_registers.tcl
::set_port_registers 20.0 {^(scan_en|clk)$}

source flow/common/clock_leaves.tcl
::move_far_sinks 20
::report_port_registers "port registers after the leaf wires:" {^(scan_en|clk)$}
source flow/common/cts_attach.tcl
