.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVELS := pds_slice pds_seq pds_top
SIGNOFF_CORES ?= 4
# The top's sign-off run comes after the partitions' layouts, and its drc is most of it.
SIGNOFF_CORES_pds_top ?= 12
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
WORK := build

include flow/flow.mk
-include flow/route.mk
-include flow/top.mk
include scripts/gate_sims.mk
include scripts/flat_timing.mk
include scripts/view_compare.mk
include scripts/views_rebuilt.mk
include scripts/view_arcs.mk
include scripts/layout_checks.mk
include scripts/top_grid_ir.mk
include scripts/risk_figures.mk
include scripts/memory_duty/memory_duty.mk

.PHONY: help test ci ci-model cases model-check model signoff handoff checks $(foreach l,$(LEVELS),signoff-$(l))

help:
	@echo "make test         the CI checks (README)"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model        run the Murphi models of the write network (needs rumur)"
	@echo "make signoff      every level to GDS, the sign-off command at every level, and our own checks"
	@echo "make handoff      the hand-off views of every level in build/handoff"

# CHECKS ON EVERY LANDING
# make test runs its parts side by side: three sign-off runs of the bench, the slice through global
# placement, and the other two levels through synthesis. About 15 cores in all.
CI_WORK := $(WORK)/ci
ORFS_CI = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(CI_WORK)/$(1) NUM_CORES=2 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
ci_netlist = $(CI_WORK)/$(1)/results/asap7/$(1)/base/1_2_yosys.v

test:
	$(MAKE) --no-print-directory -j 6 ci

ci: ci-model ci-bench-pds_top ci-bench-pds_slice ci-bench-pds_seq ci-early-pds_slice ci-early-pds_seq ci-early-pds_top

ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# The bench on the RTL, coverage and mutants, at every level.
ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 3 --out $(WORK)/signoff/ci-$*

# The slice through global placement, with its own checks, then the early sign-off on that database.
ci-early-pds_slice: ci-pds_slice
	signoff run signoff/pds_slice.toml --early $(call results,pds_slice)/3_3_place_gp.odb -j 2 --out $(WORK)/signoff/early-pds_slice

# The sequencer's synthesized netlist.
ci-early-pds_seq:
	$(call ORFS_CI,pds_seq) $(call ci_netlist,pds_seq)
	signoff run signoff/pds_seq.toml --early $(call ci_netlist,pds_seq) -j 2 --out $(WORK)/signoff/early-pds_seq

# The top's netlist, with the partitions as black boxes of their RTL ports, since CI builds no views of them.
ci-early-pds_top:
	mkdir -p $(CI_WORK)
	yosys -q -p "read_verilog -lib rtl/pds_slice.v rtl/pds_seq.v; write_verilog -blackboxes $(CI_WORK)/partition_stubs.v"
	$(call ORFS_CI,pds_top) 'ADDITIONAL_LEFS=views/thermal_sensor.lef' 'ADDITIONAL_LIBS=views/thermal_sensor_ss.lib' \
		'SYNTH_BLACKBOXES=pds_slice pds_seq' \
		"VERILOG_FILES=rtl/pds_top.v $(sort $(wildcard rtl/top_*.v)) rtl/pds_clock_gate.v rtl/pds_sync.v rtl/pds_reset_sync.v $(CI_WORK)/partition_stubs.v" \
		$(call ci_netlist,pds_top)
	signoff run signoff/pds_top.toml --early $(call ci_netlist,pds_top) -j 2 --out $(WORK)/signoff/early-pds_top

# REFERENCE MODEL
cases:
	python3 model/make_cases.py

model-check:
	python3 model/test_model.py

# PROTOCOL MODEL
# Outside CI: rumur comes from Debian's package of that name. The message model checks for stuck
# states itself; the pipeline model's liveness property covers deadlock.
model: $(WORK)/murphi/wn_messages.log $(WORK)/murphi/wn_pipeline.log

$(WORK)/murphi/wn_messages.c: model/wn_messages.m
	mkdir -p $(WORK)/murphi
	rumur --threads 2 --deadlock-detection stuck --pack-state off $< -o $@

$(WORK)/murphi/wn_pipeline.c: model/wn_pipeline.m
	mkdir -p $(WORK)/murphi
	rumur --threads 2 --deadlock-detection off --pack-state off $< -o $@

$(WORK)/murphi/%: $(WORK)/murphi/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(WORK)/murphi/%.log: $(WORK)/murphi/%
	timeout 300 $< > $@

# SIGN-OFF
# Every level to GDS and its views, the partitions first, then the sign-off command at every level and
# the project's own checks. Each sign-off run has a folder of its own, which the run empties first. The
# partitions' sign-off runs go beside the top's layout. The checks read every level's final netlist and
# reports, so they start in a make of their own once the top is laid out, beside the top's sign-off run.
# A failing check stops none of the others (-k). drc-nested-pins reads the markers of the top's sign-off
# run, so it comes last.
CHECKS := scan-flush reset-x flat-timing flat-timing-typical layout-checks views-rebuilt view-arcs view-compare risk-figures \
	ideal-probe scan-enable
signoff: signoff-pds_slice signoff-pds_seq layout-pds_top
	$(MAKE) --no-print-directory -k signoff-pds_top $(CHECKS)
	$(MAKE) --no-print-directory drc-nested-pins

.PHONY: layout-pds_top
layout-pds_top: views-routed views-pds_top $(call results,pds_top)/6_final.gds

signoff-pds_slice: views-pds_slice $(call results,pds_slice)/6_final.gds
signoff-pds_seq: views-pds_seq $(call results,pds_seq)/6_final.gds
signoff-pds_slice signoff-pds_seq:
	signoff run signoff/$(@:signoff-%=%).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(WORK)/signoff/$(@:signoff-%=%)

signoff-pds_top: views-routed $(call results,pds_top)/6_final.gds
	signoff run signoff/pds_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES_pds_top) --out $(WORK)/signoff/pds_top

checks: $(CHECKS) drc-nested-pins

# RELEASE BARS
# The sign-off command's release bars at every level, each in a folder of its own, on the databases that
# make signoff left. make -j 3 release-bars runs the three side by side on 15 cores.
# They start only once the top's sign-off report is newer than its GDS (release-order). The top's levels
# check takes a partition's release report under build/signoff when one is there, so a partition's bar
# written beside the make would decide the top's run.
RELEASE_CORES_pds_top ?= 7
.PHONY: release-bars release-order $(foreach l,$(LEVELS),release-bars-$(l))
release-bars: $(foreach l,$(LEVELS),release-bars-$(l))

top_report := $(WORK)/signoff/pds_top/report.json
top_gds := $(call results,pds_top)/6_final.gds
release-order:
	@test -f $(top_gds) -a -f $(top_report) -a $(top_report) -nt $(top_gds) || \
		{ echo "release bars: $(top_report) is missing or older than $(top_gds); run them after make signoff has ended"; exit 1; }

$(foreach l,$(LEVELS),release-bars-$(l)): release-bars-%: release-order
	signoff run signoff/$*.toml --release -j $(or $(RELEASE_CORES_$*),$(SIGNOFF_CORES)) --out $(WORK)/signoff/release-$* \
		> $(WORK)/signoff/release-$*.log 2>&1 && status=0 || status=$$?; tail -n 3 $(WORK)/signoff/release-$*.log; exit $$status

# HAND-OFF
# GDS, LEF abstract, Liberty at each corner, netlist, SPEF and SDC of every level, the sensor's views and
# the partitions' port budgets.
HANDOFF := $(WORK)/handoff

handoff: views-routed views-pds_top $(foreach l,$(LEVELS),$(call results,$(l))/6_final.gds)
	rm -rf $(HANDOFF)
	$(foreach l,$(LEVELS),mkdir -p $(HANDOFF)/$(l) && \
		cp $(call results,$(l))/6_final.gds $(HANDOFF)/$(l)/$(l).gds && \
		cp $(call results,$(l))/6_final.v $(HANDOFF)/$(l)/$(l).v && \
		cp $(WORK)/views/$(l).lef $(foreach c,$(CORNERS),$(WORK)/views/$(l)_$(c).lib) $(HANDOFF)/$(l)/ && \
		cp $(foreach c,$(CORNERS),$(WORK)/$(l)/handoff/$(l)_$(c).spef) $(HANDOFF)/$(l)/ && \
		cp constraints/$(l)_func.sdc constraints/$(l)_shift.sdc $(HANDOFF)/$(l)/ &&) true
	mkdir -p $(HANDOFF)/thermal_sensor
	cp views/thermal_sensor.lef views/thermal_sensor_ss.lib views/thermal_sensor_tt.lib views/thermal_sensor_ff.lib \
		$(HANDOFF)/thermal_sensor/
	python3 scripts/port_budgets.py $(foreach p,$(PARTITIONS),signoff/$(p).toml) > $(HANDOFF)/port_budgets.txt
	cat $(foreach c,$(CORNERS),$(WORK)/pds_top/handoff/insertion_$(c).txt) > $(WORK)/pds_top/handoff/insertion.txt
	python3 flow/common/ideal_latency.py --views $(WORK)/views --mean pds_top=$(WORK)/pds_top/handoff/insertion.txt \
		--output $(HANDOFF)/pds_top/ideal_clock_latency.txt
	ls -R $(HANDOFF)

# SHIFT CLOCKING
# Each level's placed database under its shift SDC, or another given as SHIFT_SDC_LEVEL: the clock gates
# whose clock arc the timer disables, the registers behind them, and check_setup's unconstrained endpoints.
.PHONY: shift-clocking
shift-clocking: $(foreach l,$(LEVELS),$(call results,$(l))/3_place.odb)
	$(foreach l,$(LEVELS),LEVEL=$(l) STAGE=3_place PARTITION_VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME) \
		SDC=$(or $(SHIFT_SDC_$(l)),constraints/$(l)_shift.sdc) \
		openroad -no_init -no_splash -threads 4 -exit scripts/shift_clocking.tcl > $(WORK)/$(l)/shift_clocking.log 2>&1 && \
		grep -h 'SHIFT CLOCKING\|unconstrained' $(WORK)/$(l)/shift_clocking.log &&) true

# SCAN ENABLE
# scan_en from its port to every scan flop, clock gate and, at the top, partition pin of each level, on the
# final database and its extracted parasitics under the shift SDC, at SS and at FF, each in a session of
# its own. The checks run one after another and the target fails if any does.
.PHONY: scan-enable
scan-enable: views-routed views-pds_top
	status=0; for level in $(LEVELS); do for corner in ss ff; do \
		LEVEL=$$level CORNER=$$corner PARTITION_VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME) \
			openroad -no_init -no_splash -threads 4 -exit scripts/scan_enable_timing.tcl \
			> $(WORK)/$$level/scan_enable_$$corner.log 2>&1 || status=1; \
		grep -h 'SCAN ENABLE' $(WORK)/$$level/scan_enable_$$corner.log || status=1; \
	done; done; exit $$status

# IDEAL-CLOCK PROBE OF THE TOP
# One session for each corner on the top's floorplan and placed databases: each partition's mean register
# against the top's ideal registers as the timer sees it, and the cells by threshold voltage. The flow SDC
# read with one corner's figures must place every partition within 5 ps at that corner. The stage's own
# SDC carries the slow corner's figures for both corners of the flow, and must do so at SS; at TT and FF
# its figures are reported.
ideal_probe = FLOW_HOME=$(FLOW_HOME) CORNER=$(1) LABEL=$(2) SDC=$(3) DB=$(4) $(5) \
	IDEAL_LATENCY=$(abspath $(WORK)/pds_top/ideal_latency.txt) \
	MEANS='$(foreach p,$(PARTITIONS),$(p)=$(WORK)/$(p)/insertion.txt)' VIEWS=$(WORK)/views \
	openroad -no_init -no_splash -threads 4 -exit scripts/ideal_clock_probe.tcl
.PHONY: ideal-probe
ideal-probe: $(WORK)/pds_top/ideal_latency.txt $(call results,pds_top)/3_place.odb
	for stage in 2_floorplan 3_place; do for corner in ss tt ff; do \
		$(call ideal_probe,$$corner,own-$$stage,constraints/pds_top_flow.sdc,$(call results,pds_top)/$$stage.odb,IDEAL_LATENCY_CORNER=$$corner) \
			> $(WORK)/pds_top/ideal_probe_own_$${stage}_$$corner.log 2>&1 || exit 1; \
		$(call ideal_probe,$$corner,$$stage,$(call results,pds_top)/$$stage.sdc,$(call results,pds_top)/$$stage.odb) \
			> $(WORK)/pds_top/ideal_probe_$${stage}_$$corner.log 2>&1 || exit 1; \
		grep -h 'IDEAL PROBE [a-z0-9_-]* [a-z]* [A-Z]*:\|IDEAL PROBE:' $(WORK)/pds_top/ideal_probe_own_$${stage}_$$corner.log \
			$(WORK)/pds_top/ideal_probe_$${stage}_$$corner.log; \
	done; done
	! grep -h 'IDEAL PROBE .* FAIL' $(foreach s,2_floorplan 3_place,$(foreach c,ss tt ff,$(WORK)/pds_top/ideal_probe_own_$(s)_$(c).log) \
		$(WORK)/pds_top/ideal_probe_$(s)_ss.log)
