# SETUP
export DESIGN_NAME = pds_top
export DESIGN_NICKNAME = pds_top
export PLATFORM = asap7

# The partitions and the sensor come in as abstracts and Liberty views, not as RTL.
export VERILOG_FILES = rtl/pds_top.v $(sort $(wildcard rtl/top_*.v)) \
	rtl/pds_clock_gate.v rtl/pds_sync.v rtl/pds_reset_sync.v
export SDC_FILE = constraints/pds_top_flow.sdc
# ABC would read the period from the SDC file itself, which only sources the functional one.
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The partitions' routed abstracts and views come from the work area's views folder. With TOP_VIEWS=estimate
# (exported by flow/flow.mk) the placed abstracts stand in, with views that carry the estimated insertion
# delays below.
ifeq ($(TOP_VIEWS),estimate)
PARTITION_VIEWS ?= $(abspath $(WORK_HOME)/../toproute/views)
PARTITION_LEFS = $(abspath $(WORK_HOME)/../pds_slice/abstract/pds_slice.lef $(WORK_HOME)/../pds_seq/abstract/pds_seq.lef)
else
PARTITION_VIEWS ?= $(abspath $(WORK_HOME)/../views)
PARTITION_LEFS = $(PARTITION_VIEWS)/pds_slice.lef $(PARTITION_VIEWS)/pds_seq.lef
endif
export ADDITIONAL_LEFS = views/thermal_sensor.lef $(PARTITION_LEFS)
export ADDITIONAL_LIBS = views/thermal_sensor_ss.lib $(PARTITION_VIEWS)/pds_slice_ss.lib \
	$(PARTITION_VIEWS)/pds_seq_ss.lib
export GDS_ALLOW_EMPTY = fake.*|thermal_sensor

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
include flow/pds_top/size.mk
# The partition clock pins' slew for the stages that time the ideal clock (flow/pds_top/ideal_pins.tcl).
export PRE_FLOORPLAN_TCL = flow/pds_top/ideal_pins.tcl
export POST_FLOORPLAN_TCL = flow/pds_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pds_top/pdn.tcl
export POST_PDN_TCL = flow/common/check_supply.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's own cells fill about 1% of its core, so routability inflation has nothing to gain; the
# channels and the strip above the slices are judged by global routing instead.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = flow/pds_top/ideal_pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/pds_top/ideal_pins.tcl
export POST_RESIZE_TCL = flow/common/repair_setup.tcl
export SCAN_PLAN = clk {24 25} sensor_clk {26}
export TNS_END_PERCENT = 100

# CLOCK TREE
# Both corners, so that after the tree setup is repaired at the slow one and hold at the fast one. The
# partitions' views come from PARTITION_VIEWS, which carry each partition's clock insertion delay in
# their arcs.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) views/thermal_sensor_ss.lib $(PARTITION_VIEWS)/pds_slice_ss.lib \
	$(PARTITION_VIEWS)/pds_seq_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) views/thermal_sensor_ff.lib $(PARTITION_VIEWS)/pds_slice_ff.lib \
	$(PARTITION_VIEWS)/pds_seq_ff.lib
# Mean clock arrival at each partition's registers (ps at ss, tt and ff). The slice's are its own tree's
# after the tree step; the sequencer has no tree yet and is taken as the slice, and tt lies midway. Routed
# views replace both with the figures written beside them.
export INSERTION_pds_slice ?= ss 283.8 tt 221.0 ff 158.3
export INSERTION_pds_seq ?= ss 283.8 tt 221.0 ff 158.3
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaves no wider than this (um): with the default the reset stages beside slices 0 and 3 shared leaves
# with registers 90 um away and their clock pins slewed 150 ps at TT against 60.
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = flow/pds_top/cts.tcl
export POST_CTS_TCL = flow/pds_top/post_cts.tcl
# The flow unsets SDC_FILE before the tree; the hook reads the SDC again from this copy of the name.
export REPAIR_SDC_FILE := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# Slew and capacitance are repaired with a margin, since the extracted wires of the long write-network
# nets read slower than the global-route estimate: at a margin of 15 a BUFx2 on a 270 um net to slices 0
# and 1 came out at 427.8 ps against 320 (1.57 times the repaired bound).
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# ROUTING
# Signals on M2 to M7; M8 and M9 carry the supply alone.
export POST_GLOBAL_ROUTE_TCL = flow/common/route_global.tcl

# FINAL
# The platform gives M8 and M9 no resistance, which stops the final drop analysis.
export PRE_FINAL_REPORT_TCL = flow/pds_top/final_rc.tcl
# The partitions' layout joins the GDS once they are routed; until then their cells stay empty.
PARTITION_GDS = $(wildcard $(abspath $(WORK_HOME)/../pds_slice/results/asap7/pds_slice/base/6_final.gds) \
	$(abspath $(WORK_HOME)/../pds_seq/results/asap7/pds_seq/base/6_final.gds))
export ADDITIONAL_GDS = $(PARTITION_GDS)
ifneq ($(words $(PARTITION_GDS)),2)
export GDS_ALLOW_EMPTY = fake.*|thermal_sensor|pds_slice|pds_seq
endif
