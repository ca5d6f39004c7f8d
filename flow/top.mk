# Clock tree, routing, final stages, supply feed points and picture of pds_top, after flow/flow.mk has
# placed it. Run from the project root: make cts-pds_top, grt-, route-, final-, sources-, picture-pds_top.
# The top is timed with the partitions' routed views in build/views and the insertion delays written beside
# them; TOP_VIEWS=estimate uses placed views that carry the estimates in flow/pds_top/config.mk instead.

top_results = $(call results,pds_top)
top_logs = $(WORK)/pds_top/logs/asap7/pds_top/base
top_reports = $(WORK)/pds_top/reports/asap7/pds_top/base
top_scratch = $(WORK)/toproute
top_estimate = $(shell sed -n 's/^export INSERTION_$(1) ?= //p' flow/pds_top/config.mk)

ifeq ($(TOP_VIEWS),routed)
top_views = $(WORK)/views
top_insertion = $(foreach p,$(PARTITIONS),INSERTION_$(p)='$(shell awk '{printf "%s %s ", $$1, $$2}' $(WORK)/$(p)/insertion.txt)')
else
top_views = $(top_scratch)/views
top_insertion = $(foreach p,$(PARTITIONS),INSERTION_$(p)='$(call top_estimate,$(p))')
endif
top_orfs = $(call orfs,pds_top) PARTITION_VIEWS=$(top_views) $(top_insertion)
top_view_files = $(foreach p,$(PARTITIONS),$(foreach c,ss ff,$(top_views)/$(p)_$(c).lib))
ifeq ($(TOP_VIEWS),routed)
top_view_inputs = $(call stamps,$(top_view_files) $(foreach p,$(PARTITIONS),$(WORK)/$(p)/insertion.txt))
else
top_view_inputs = $(top_view_files)
endif

.PHONY: FORCE views-estimate cts-pds_top grt-pds_top route-pds_top final-pds_top gds-pds_top clock-pds_top \
	sources-pds_top picture-pds_top picture-floorplan stages-pds_top congestion-regions-pds_top

# ESTIMATED VIEWS
# The placed abstracts with the clock's network latency set to each partition's insertion delay, one
# session for each corner, from a scratch work area that links the placed databases.
views-estimate: $(foreach p,$(PARTITIONS),$(foreach c,$(CORNERS),$(top_scratch)/views/$(p)_$(c).lib))

# The figures are kept in a file that changes only with them, so that an edit elsewhere in the
# configuration doesn't rebuild the views and every stage after them.
define estimate_rules
$(top_scratch)/views/insertion_$(1).txt: FORCE
	mkdir -p $(top_scratch)/views
	echo '$(call top_estimate,$(1))' | cmp -s - $$@ || echo '$(call top_estimate,$(1))' > $$@

$(top_scratch)/views/$(1)_%.lib: $(call results,$(1))/3_place.odb $(call stamps,flow/pds_top/views_estimate.tcl) \
		$(top_scratch)/views/insertion_$(1).txt
	mkdir -p $(top_scratch)/estimate/$(1)/abstract $(top_scratch)/estimate/$(1)/results/asap7/$(1)/base \
		$(top_scratch)/views
	ln -sf $(abspath $(call results,$(1)))/3_place.odb $(top_scratch)/estimate/$(1)/results/asap7/$(1)/base/3_place.odb
	$(call logged,$(top_scratch)/estimate/$(1)_$$*.log,LEVEL=$(1) VIEW=$$* WORK=$(top_scratch)/estimate \
		INSERTION_$(1)='$$(call top_estimate,$(1))' openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
		flow/pds_top/views_estimate.tcl)
	cp $(top_scratch)/estimate/$(1)/abstract/$(1)_$$*.lib $$@
endef
$(foreach p,$(PARTITIONS),$(eval $(call estimate_rules,$(p))))

# STAGES
cts-pds_top: $(top_results)/4_cts.odb
grt-pds_top: $(top_results)/5_1_grt.odb
route-pds_top: $(top_results)/5_route.odb
final-pds_top: $(top_results)/6_final.odb
gds-pds_top: $(top_results)/6_final.gds

$(top_results)/4_cts.odb: $(top_results)/3_place.odb $(top_view_inputs) \
		$(call stamps,flow/pds_top/cts.tcl flow/pds_top/post_cts.tcl flow/pds_top/scan_ends.tcl flow/common/cts_hold.tcl \
		flow/common/route_summary.tcl flow/common/clock_leaves.tcl flow/common/clock_nets.tcl flow/common/port_registers.tcl)
	$(top_orfs) do-cts
	cat $(top_reports)/4_partition_clock.txt $(top_reports)/4_tree_timing.txt $(top_reports)/4_cts_timing.txt

# GRID BEFORE ROUTING
# The placed top's static drop by scripts/top_grid_ir.mk; global routing starts only on a grid that passes.
$(WORK)/pds_top/grid_ir.log: $(top_results)/3_place.odb $(call stamps,scripts/top_grid_ir.tcl)
	$(MAKE) --no-print-directory top-grid-ir TOP_GRID_ODB=$< TOP_GRID_CHECKS=$(WORK)/pds_top/grid_ir
	cp $(WORK)/pds_top/grid_ir/ir.log $@

# The router stops on overflow; the usage table of the last pass is kept beside the log.
$(top_results)/5_1_grt.odb: $(top_results)/4_cts.odb $(WORK)/pds_top/grid_ir.log $(call stamps,flow/common/route_global.tcl)
	$(top_orfs) do-5_1_grt
	$(congestion_table) $(top_logs)/5_1_grt.log > $(WORK)/pds_top/congestion_grt.txt
	cat $(WORK)/pds_top/congestion_grt.txt $(top_reports)/5_1_grt_timing.txt

$(top_results)/5_3_fillcell.odb: $(top_results)/5_1_grt.odb
	$(top_orfs) do-5_2_route do-5_3_fillcell
	grep -h "Number of violations" $(top_logs)/5_2_route.log | tail -n 3

# Post-route repair, as for the partitions (flow/route.mk).
$(WORK)/pds_top/eco/5_3_fillcell.spef: $(top_results)/5_3_fillcell.odb $(call stamps,flow/common/route_extract.tcl)
	mkdir -p $(WORK)/pds_top/eco
	$(call logged,$(WORK)/pds_top/eco/extract.log,LEVEL=pds_top STAGE=5_3_fillcell $(openroad) flow/common/route_extract.tcl)

# The top's port registers are set again on the routed tree (flow/pds_top/port_skew_eco.tcl), 50 ps from the
# mean at most, in steps of one BUFx2 (about 17 ps at SS). An aim of 30 ps put a delay buffer into a filler
# gap beside u_wnet.seq_credit_slot[14] whose six router markers no reroute cleared.
$(top_results)/5_4_eco.odb: $(WORK)/pds_top/eco/5_3_fillcell.spef \
		$(call stamps,flow/common/route_eco.tcl flow/common/clock_orphans.tcl flow/pds_top/port_skew_eco.tcl flow/pds_top/eco_access.tcl \
		flow/common/port_registers.tcl) $(top_view_inputs)
	$(call logged,$(WORK)/pds_top/eco/eco.log,LEVEL=pds_top \
		VIEWS_SLOW='views/thermal_sensor_ss.lib $(foreach p,$(PARTITIONS),$(top_views)/$(p)_ss.lib)' \
		VIEWS_FAST='views/thermal_sensor_ff.lib $(foreach p,$(PARTITIONS),$(top_views)/$(p)_ff.lib)' \
		DONT_USE='$(DONT_USE_CELLS)' MAX_ROUTING_LAYER=M7 WORK=$(WORK) ECO_HOLD_TRIGGER=5 \
		ECO_TCL=flow/pds_top/port_skew_eco.tcl PORT_ECO_AIM=50 PORT_ECO_STEP=17 \
		openroad -no_init -no_splash -threads $(THREADS_pds_top) -exit flow/common/route_eco.tcl)

$(top_results)/5_route.odb: $(top_results)/5_4_eco.odb
	cp $< $@
	$(top_orfs) do-5_route.sdc

$(top_results)/6_final.odb: $(top_results)/5_route.odb $(call stamps,flow/pds_top/final_rc.tcl)
	$(top_orfs) do-finish

$(top_results)/6_final.gds: $(top_results)/6_final.odb
	$(top_orfs) do-gds

# CLOCK AND TIMING AT EACH CORNER
# One session for each corner on the final database with its own extraction: setup, hold, the top's
# register arrivals, those on port paths, and the partitions' boundary registers as their views give them.
clock-pds_top: $(foreach c,ss tt ff,$(top_scratch)/final_$(c).txt)

$(top_scratch)/final_%.txt: $(top_results)/6_final.odb $(call stamps,flow/pds_top/final_timing.tcl)
	mkdir -p $(top_scratch)
	$(call logged,$(top_scratch)/final_$*.log,LEVEL=pds_top VIEW=$* PARTITION_VIEWS=$(top_views) \
		$(top_insertion) $(openroad) flow/pds_top/final_timing.tcl)

# SUPPLY FEED POINTS
sources-pds_top: $(top_scratch)/power_sources.toml

$(top_scratch)/power_sources.toml: $(top_results)/6_final.odb $(call stamps,flow/pds_top/power_sources.tcl)
	mkdir -p $(top_scratch)
	$(call logged,$(top_scratch)/power_sources.log,LEVEL=pds_top OUTPUT=$@ $(openroad) flow/pds_top/power_sources.tcl)

# PICTURE
picture-pds_top: runs/pds_top.png

runs/pds_top.png: $(top_results)/6_final.gds $(call stamps,flow/common/layout_picture.py)
	klayout -zz -r flow/common/layout_picture.py -rd gds=$< -rd png=$@ -rd width=800

# The README's floorplan: outline, partitions with their memories, the sensor and its halo, the M7 bands.
picture-floorplan: runs/floorplan.svg

runs/floorplan.svg: $(foreach l,$(LEVELS),$(call results,$(l))/6_final.odb) $(call stamps,scripts/floorplan_picture.tcl)
	WORK=$(WORK) OUTPUT=$@ openroad -no_init -no_splash -exit scripts/floorplan_picture.tcl

stages-pds_top:
	cat $(foreach s,4_partition_clock 4_tree_timing 4_cts_timing 5_1_grt_timing,$(top_reports)/$(s).txt) \
		$(wildcard $(top_scratch)/final_*.txt)

# CONGESTION BY REGION
congestion-regions-pds_top: $(top_scratch)/congestion_regions.txt

$(top_scratch)/congestion_regions.txt: $(top_results)/5_1_grt.odb $(call stamps,flow/pds_top/congestion_regions.tcl)
	mkdir -p $(top_scratch)
	$(call logged,$(top_scratch)/congestion_regions.log,$(openroad) flow/pds_top/congestion_regions.tcl)

# VIEWS AND HAND-OFF OF THE TOP
# As for the partitions (flow/route.mk): one session a corner, from a copy of the functional SDC without
# set_driving_cell, with the partitions' routed views.
views-pds_top: $(WORK)/views/pds_top.lef $(foreach c,$(CORNERS),$(WORK)/views/pds_top_$(c).lib)

$(WORK)/pds_top/handoff/pds_top_views.sdc: $(call stamps,constraints/pds_top_func.sdc)
	mkdir -p $(WORK)/pds_top/handoff
	grep -q '^set_driving_cell' constraints/pds_top_func.sdc
	grep -v '^set_driving_cell' constraints/pds_top_func.sdc > $@

# The top's abstract leaves the M7 bands to the fabric (flow/pds_top/abstract_lef.tcl). Its self-test
# feeds the check an abstract that blocks every layer, which must fail.
$(WORK)/views/pds_top.lef: $(top_results)/6_final.odb $(call stamps,flow/pds_top/abstract_lef.tcl flow/common/load_level.tcl)
	mkdir -p $(WORK)/views $(WORK)/pds_top/handoff
	$(call logged,$(WORK)/pds_top/handoff/lef.log,LEVEL=pds_top $(openroad) flow/pds_top/abstract_lef.tcl)

.PHONY: abstract-bands-selftest
abstract-bands-selftest: $(top_results)/6_final.odb
	mkdir -p $(top_scratch)
	awk '{print} /^  OBS/ {print "    LAYER M7 ;"; print "      RECT 0 0 499.662 199.8 ;"}' \
		$(WORK)/views/pds_top.lef > $(top_scratch)/blocked.lef
	! LEVEL=pds_top CHECK_LEF=$(top_scratch)/blocked.lef $(openroad) flow/pds_top/abstract_lef.tcl \
		> $(top_scratch)/abstract_bands_selftest.log 2>&1
	grep -q 'ABSTRACT BANDS FAIL' $(top_scratch)/abstract_bands_selftest.log
	LEVEL=pds_top CHECK_LEF=$(WORK)/views/pds_top.lef $(openroad) flow/pds_top/abstract_lef.tcl 2>&1 | grep 'ABSTRACT BANDS'

$(WORK)/views/pds_top_%.lib: $(top_results)/6_final.odb $(WORK)/pds_top/handoff/pds_top_views.sdc $(top_view_inputs) \
		$(call stamps,flow/common/views_write.tcl flow/common/load_level.tcl $(call view_model,pds_top))
	mkdir -p $(WORK)/views
	$(call logged,$(WORK)/pds_top/handoff/$*.log,LEVEL=pds_top VIEW=$* PARTITION_VIEWS=$(top_views) \
		$(openroad) flow/common/views_write.tcl)
