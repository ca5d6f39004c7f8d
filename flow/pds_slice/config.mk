# SETUP
export DESIGN_NAME = pds_slice
export DESIGN_NICKNAME = pds_slice
export PLATFORM = asap7
export ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export VERILOG_FILES = rtl/pds_slice.v $(sort $(wildcard rtl/slice_*.v)) \
	rtl/pds_ram_64x64_1r1w.v rtl/pds_ram_128x64_1r1w.v rtl/pds_clock_gate.v rtl/pds_sync.v
export SDC_FILE = constraints/pds_slice_flow.sdc
# ABC would read the period from the SDC file itself, which only sources the functional one.
export ABC_CLOCK_PERIOD_IN_PS = 1111

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Slow corner, flat, with the adders left to ABC. LVT first gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
include flow/pds_slice/size.mk
export POST_FLOORPLAN_TCL = flow/pds_slice/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/pds_slice/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/common/pdn_partition.tcl
export POST_PDN_TCL = flow/pds_slice/post_pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = flow/common/repair_setup.tcl
export SCAN_PLAN = clk {0 1 2 3 4}
export TNS_END_PERCENT = 100

# CLOCK TREE
# Both corners, so that after the tree setup is repaired at the slow one and hold at the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters at most 30 um across, as at the top. On the slice this alone left the same tree as before,
# with registers up to 69 um from their leaf buffer, so the tree hook below moves them.
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = flow/common/cts_detach.tcl
# Registers far from their leaf buffer move to a nearer one first (flow/common/clock_leaves.tcl).
export POST_CTS_TCL = flow/pds_slice/post_cts.tcl
# Every SRAM input needs 50 ps of hold. The SRAMs hang on the register tree this much (ps, slow corner)
# ahead of the registers' mean, which covers most of it; the paths into them keep over 250 ps of setup.
export MACRO_CLOCK_ADVANCE = 60
# Each memory's clock gate, sized from the RTL's ICGx1 at the floorplan (flow/common/macro_gates.tcl). After
# the tree it drives one buffer of the tree's kind beside the macro's clock pins.
export MACRO_GATE_CELL = ICGx3_ASAP7_75t_R
# The flow unsets SDC_FILE before the tree; the hook reads the SDC again from this copy of the name.
export REPAIR_SDC_FILE := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# Slew and capacitance kept this far (percent) inside the limits from placement on, since routed wire
# reads longer than the estimates: the first slice broke the slew limit on 18 pins after routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 10
# Flat timing at the top reads hold inside a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 12
export SKIP_REPORT_METRICS = 1

# ROUTING
# The repair at global route counts the port budgets from the mean on its own estimate.
export PRE_GLOBAL_ROUTE_TCL = flow/common/route_global_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/route_global.tcl
