# SETUP
export DESIGN_NAME = pds_seq
export DESIGN_NICKNAME = pds_seq
export PLATFORM = asap7
export ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export VERILOG_FILES = rtl/pds_seq.v $(sort $(wildcard rtl/seq_*.v)) \
	rtl/pds_ram_256x64_1rw.v rtl/pds_ram_256x32_1rw.v rtl/pds_clock_gate.v rtl/pds_sync.v
export SDC_FILE = constraints/pds_seq_flow.sdc
# ABC would read the period from the SDC file itself, which only sources the functional one.
export ABC_CLOCK_PERIOD_IN_PS = 1111

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Slow corner, flat, with the adders left to ABC. LVT first gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
include flow/pds_seq/size.mk
export POST_FLOORPLAN_TCL = flow/pds_seq/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/pds_seq/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/common/pdn_partition.tcl
export POST_PDN_TCL = flow/common/check_supply.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = flow/common/repair_setup.tcl
export SCAN_PLAN = clk {0 1 2 3}
export TNS_END_PERCENT = 100

# CLOCK TREE
# Both corners, so that after the tree setup is repaired at the slow one and hold at the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters at most 30 um across: without it a flop that placement left 38 um from its gated write-
# queue entry shared that entry's leaf buffer, and 8 clock pins of the slice reached 108.4 ps at TT
# against 60 ps (signoff-5). The top's tree has the same limit.
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = flow/common/cts_detach.tcl
export POST_CTS_TCL = flow/common/cts_attach.tcl
# The program and descriptor store addresses are the tightest paths here (30 ps at placement), and
# their read data has 300 ps to spare, so the stores hang on the register tree 30 ps (slow corner)
# after the registers' mean. Their few hundred inputs then need more hold buffers for the 50 ps hold.
export MACRO_CLOCK_ADVANCE = -30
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
