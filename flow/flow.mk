# Implementation flow of pds_slice, pds_seq and pds_top on ORFS.
# Run from the project root: make -f flow/flow.mk place-pds_slice

FLOW_HOME ?= /opt/orfs/flow
# Threads of each tool, pinned so that runs repeat exactly: the two partitions run side by side at 6 each
# on a 15-core machine, the top after them at 12; scripts outside the flow take 4.
NUM_CORES ?= 4
THREADS_pds_slice := 6
THREADS_pds_seq := 6
THREADS_pds_top := 12
WORK ?= build
LEVELS := pds_slice pds_seq pds_top
PARTITIONS := pds_slice pds_seq
CORNERS := ss tt ff

# The platform sets DONT_USE_CELLS itself, so ours must come from the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# The flow's make has side-effect targets (2_1_floorplan.sdc) that break under -j, so it runs serially
# whatever the caller's jobs.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(WORK)/$(1) NUM_CORES=$(THREADS_$(1)) \
	'DONT_USE_CELLS=$(DONT_USE_CELLS)'
results = $(WORK)/$(1)/results/asap7/$(1)/base
openroad = WORK=$(WORK) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# A script's output goes to its log and the end of the log to the terminal; the recipe fails with the script.
logged = $(2) > $(1) 2>&1 && tail -n 30 $(1) || { tail -n 60 $(1); exit 1; }

# CONTENT STAMPS
# Stages depend on a stamp of each input, which is rewritten only when the file's content changes. A new
# checkout over a kept build folder then reruns only the stages whose inputs really changed.
stamps = $(foreach f,$(1),$(WORK)/stamps/$(f).sha1)

.PHONY: FORCE
$(WORK)/stamps/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

# Inputs of each stage. The configuration is read by every stage, so a change to it starts again from synthesis.
verilog_files = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/print.mk CONFIG=flow/$(1)/config.mk VAR=VERILOG_FILES)
synth_inputs = $(call verilog_files,$(1)) $(wildcard flow/$(1)/config.mk flow/$(1)/size.mk constraints/$(1)_*.sdc)
place_inputs = $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/crossing.tcl flow/$(1)/post_pdn.tcl flow/$(1)/pdn.tcl flow/$(1)/ideal_pins.tcl) \
	$(addprefix flow/common/,scan_swap.tcl macro_gates.tcl pins.tcl macros.tcl check_supply.tcl scan_stitch.tcl repair_setup.tcl) \
	$(if $(filter $(1),$(PARTITIONS)),flow/common/pdn_partition.tcl)

.PHONY: $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) place-$(l) report-$(l) check-$(l) \
	clean-synth-$(l) clean-floorplan-$(l) clean-place-$(l)) \
	$(foreach p,$(PARTITIONS),abstract-$(p) size-$(p)) ci-pds_slice congestion-pds_slice congestion-pds_seq congestion-pds_top

# The top's reports read the partitions' views from the work area.
report_views = $(if $(filter pds_top,$(1)),PARTITION_VIEWS=$(WORK)/$(if $(filter routed,$(TOP_VIEWS)),views,toproute/views))

# STAGES
define level_rules
synth-$(1): $(call results,$(1))/1_synth.odb
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
place-$(1): $(call results,$(1))/3_place.odb

$(call results,$(1))/1_synth.odb: $(call stamps,$(call synth_inputs,$(1)))
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$(call logged,$(WORK)/$(1)/synth_cells.rpt,LEVEL=$(1) $$(openroad) flow/common/report_synth.tcl)

$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/1_synth.odb $(call stamps,$(call place_inputs,$(1)))
	$$(call orfs,$(1)) do-floorplan

$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb
	$$(call orfs,$(1)) do-place
	$$(MAKE) --no-print-directory -f flow/flow.mk report-$(1)

report-$(1):
	$(call logged,$(WORK)/$(1)/place_timing.rpt,LEVEL=$(1) $$(call report_views,$(1)) $$(openroad) flow/common/report_place.tcl)
	$(call logged,$(WORK)/$(1)/place_timing_shift.rpt,LEVEL=$(1) MODE=shift $$(call report_views,$(1)) $$(openroad) flow/common/report_place.tcl)

check-$(1):
	$(call logged,$(WORK)/$(1)/check_floorplan.log,LEVEL=$(1) $$(openroad) scripts/check_floorplan.tcl)

congestion-$(1):
	$(call logged,$(WORK)/$(1)/congestion.log,LEVEL=$(1) $$(openroad) flow/common/congestion.tcl)

clean-synth-$(1): clean-floorplan-$(1)
	$$(call orfs,$(1)) clean_synth

clean-floorplan-$(1): clean-place-$(1)
	$$(call orfs,$(1)) clean_floorplan

clean-place-$(1):
	$$(call orfs,$(1)) clean_place
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# The top reads the partitions through their routed abstracts in build/views, or with TOP_VIEWS=estimate
# through the placed ones (flow/top.mk). Its floorplan and placement follow the abstracts' pins and
# obstructions; their timing counts from the clock tree on, where the views' content is a dependency.
export TOP_VIEWS ?= routed
# Synthesis needs the views only to exist, as black boxes, but it reads every corner's: each corner is
# written in a session of its own, so waiting for the SS view alone let synthesis start before the FF view
# of pds_seq was written, on a build from an empty folder.
ifeq ($(TOP_VIEWS),routed)
$(call results,pds_top)/1_synth.odb: | $(foreach p,$(PARTITIONS),$(foreach c,$(CORNERS),$(WORK)/views/$(p)_$(c).lib))
$(call results,pds_top)/2_floorplan.odb: $(call stamps,$(foreach p,$(PARTITIONS),$(WORK)/views/$(p).lef))
else
$(call results,pds_top)/1_synth.odb: | $(foreach p,$(PARTITIONS),$(WORK)/toproute/views/$(p)_ss.lib)
$(call results,pds_top)/2_floorplan.odb: $(foreach p,$(PARTITIONS),$(WORK)/$(p)/abstract/$(p).lef $(WORK)/$(p)/abstract/$(p)_ss.lib)
endif

# SIZES AND ABSTRACTS
# size-LEVEL rewrites flow/LEVEL/size.mk from the latest synthesis; the slice first, since the sequencer's
# height follows from it. Abstracts take one session for each corner, because a view written with several
# corners loaded gets the slow clock-to-output at every corner.
define abstract_rules
size-$(1):
	$(call logged,$(WORK)/$(1)/size.log,LEVEL=$(1) $$(openroad) flow/common/size_partition.tcl)

abstract-$(1): $(WORK)/$(1)/abstract/$(1).lef $(foreach c,$(CORNERS),$(WORK)/$(1)/abstract/$(1)_$(c).lib)

$(WORK)/$(1)/abstract/$(1).lef: $(call results,$(1))/3_place.odb $(call stamps,flow/common/abstract.tcl flow/common/load_level.tcl)
	mkdir -p $(WORK)/$(1)/abstract
	$(call logged,$(WORK)/$(1)/abstract/lef.log,LEVEL=$(1) VIEW=lef $$(openroad) flow/common/abstract.tcl)

$(WORK)/$(1)/abstract/$(1)_%.lib: $(call results,$(1))/3_place.odb $(call stamps,flow/common/abstract.tcl flow/common/load_level.tcl)
	mkdir -p $(WORK)/$(1)/abstract
	$(call logged,$(WORK)/$(1)/abstract/$$*.log,LEVEL=$(1) VIEW=$$* $$(openroad) flow/common/abstract.tcl)
endef
$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))

# The top's sign-off configuration reads the partitions' views from build/views.
.PHONY: views
views: $(foreach p,$(PARTITIONS),abstract-$(p))
	mkdir -p $(WORK)/views
	cp $(foreach p,$(PARTITIONS),$(WORK)/$(p)/abstract/$(p).lef $(foreach c,$(CORNERS),$(WORK)/$(p)/abstract/$(p)_$(c).lib)) $(WORK)/views/

# CI
# The slice through global placement. The flow itself stops on an illegal macro (check_macros in the
# macro hook) and on an unconnected supply pin (check_supply.tcl after the grid); after it come the SDC
# warnings and unconstrained endpoints, then the floorplan and scan targets.
ci-pds_slice:
	$(call orfs,pds_slice) $(call results,pds_slice)/3_3_place_gp.odb
	$(call logged,$(WORK)/pds_slice/ci_constraints.log,LEVEL=pds_slice STAGE=3_3_place_gp $(openroad) flow/common/check_constraints.tcl)
	$(call logged,$(WORK)/pds_slice/ci_floorplan.log,LEVEL=pds_slice STAGE=3_3_place_gp $(openroad) scripts/check_floorplan.tcl)

# IDEAL-CLOCK LATENCIES OF THE TOP
# The top's SDC reads the partitions' clock pin latencies when synthesis writes its SDC, and later stages
# copy them from there, so the figures are an input of the top's synthesis.
ideal_latency := $(WORK)/pds_top/ideal_latency.txt
ifeq ($(TOP_VIEWS),routed)
ideal_latency_inputs := $(foreach p,$(PARTITIONS),$(WORK)/views/$(p)_ss.lib $(WORK)/views/$(p)_tt.lib $(WORK)/views/$(p)_ff.lib $(WORK)/$(p)/insertion.txt)
ideal_latency_means := $(foreach p,$(PARTITIONS),--mean $(p)=$(WORK)/$(p)/insertion.txt)
ideal_latency_views := $(WORK)/views
else
ideal_latency_inputs := $(foreach p,$(PARTITIONS),$(foreach c,$(CORNERS),$(WORK)/toproute/views/$(p)_$(c).lib) $(WORK)/toproute/views/insertion_$(p).txt)
ideal_latency_means := $(foreach p,$(PARTITIONS),--mean $(p)=$(WORK)/toproute/views/insertion_$(p).txt)
ideal_latency_views := $(WORK)/toproute/views
endif

$(ideal_latency): $(ideal_latency_inputs) $(call stamps,flow/common/ideal_latency.py)
	mkdir -p $(@D)
	python3 flow/common/ideal_latency.py --views $(ideal_latency_views) $(ideal_latency_means) --output $@

$(call results,pds_top)/1_synth.odb: $(call stamps,$(ideal_latency))
$(call results,pds_top)/1_synth.odb: export IDEAL_LATENCY = $(abspath $(ideal_latency))
