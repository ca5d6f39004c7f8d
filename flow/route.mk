# Clock tree, routing, final stages and views of the partitions, after flow/flow.mk has placed them.
# Run from the project root: make cts-pds_slice, grt-, route-, final-, views-, picture-pds_slice.
# The stages call ORFS's do- targets, so that a stage reruns only when its own inputs change and never
# reaches back into synthesis.

PYTHON_EXE ?= python3
route_scripts = flow/common/route_summary.tcl flow/common/route_global.tcl flow/common/route_global_pre.tcl
tree_scripts = flow/common/cts_detach.tcl flow/common/cts_attach.tcl flow/common/scan_reorder.tcl \
	flow/common/cts_hold.tcl flow/common/route_summary.tcl flow/common/macro_gates.tcl flow/common/clock_orphans.tcl \
	flow/common/clock_nets.tcl
tree_scripts_pds_slice = flow/pds_slice/post_cts.tcl flow/common/clock_leaves.tcl flow/pds_slice/north_trunk.tcl \
	flow/pds_slice/crossing.tcl flow/common/port_registers.tcl
orfs_logs = $(WORK)/$(1)/logs/asap7/$(1)/base
orfs_reports = $(WORK)/$(1)/reports/asap7/$(1)/base
# The macros' Liberty views at the slow and the fast corner, for the repair after routing. The SRAMs have
# one view for every corner.
memory_views = $(foreach m,$(1),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
views_slow_pds_slice = $(call memory_views,fakeregfile_64x64 fakeregfile_128x64)
views_fast_pds_slice = $(views_slow_pds_slice)
views_slow_pds_seq = $(call memory_views,fakeram_256x64 fakeram7_256x32)
views_fast_pds_seq = $(views_slow_pds_seq)
congestion_table = awk '/ongestion report/ {table = ""; inside = 1} inside {table = table $$0 "\n"} inside && /^Total/ {inside = 0} END {printf "%s", table}'

.PHONY: views-routed $(foreach p,$(PARTITIONS),cts-$(p) grt-$(p) route-$(p) final-$(p) views-$(p) \
	picture-$(p) stages-$(p))

# STAGES
define route_rules
cts-$(1): $(call results,$(1))/4_cts.odb
grt-$(1): $(call results,$(1))/5_1_grt.odb
route-$(1): $(call results,$(1))/5_route.odb
final-$(1): $(call results,$(1))/6_final.gds

$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb $(call stamps,$(tree_scripts) $(tree_scripts_$(1)))
	$$(call orfs,$(1)) do-cts

# The router stops on overflow; the usage table of the last pass is kept beside the log.
$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb $(call stamps,$(route_scripts))
	$$(call orfs,$(1)) do-5_1_grt
	$$(congestion_table) $(call orfs_logs,$(1))/5_1_grt.log > $(WORK)/$(1)/congestion_grt.txt
	cat $(WORK)/$(1)/congestion_grt.txt

$(call results,$(1))/5_3_fillcell.odb: $(call results,$(1))/5_1_grt.odb
	$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell
	grep -h "Number of violations" $(call orfs_logs,$(1))/5_2_route.log | tail -n 3

# Post-route repair: extraction in a session of its own, then the edits and their routing.
$(WORK)/$(1)/eco/5_3_fillcell.spef: $(call results,$(1))/5_3_fillcell.odb $(call stamps,flow/common/route_extract.tcl)
	mkdir -p $(WORK)/$(1)/eco
	$(call logged,$(WORK)/$(1)/eco/extract.log,LEVEL=$(1) STAGE=5_3_fillcell $$(openroad) flow/common/route_extract.tcl)

$(call results,$(1))/5_4_eco.odb: $(WORK)/$(1)/eco/5_3_fillcell.spef $(call stamps,flow/common/route_eco.tcl flow/common/clock_orphans.tcl)
	$(call logged,$(WORK)/$(1)/eco/eco.log,LEVEL=$(1) VIEWS_SLOW='$(views_slow_$(1))' VIEWS_FAST='$(views_fast_$(1))' \
		DONT_USE='$(DONT_USE_CELLS)' MAX_ROUTING_LAYER=M6 \
		$$(openroad) flow/common/route_eco.tcl)

$(call results,$(1))/5_route.odb: $(call results,$(1))/5_4_eco.odb
	cp $$< $$@
	$$(call orfs,$(1)) do-5_route.sdc

$(call results,$(1))/6_final.odb: $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) do-finish

$(call results,$(1))/6_final.gds: $(call results,$(1))/6_final.odb
	$$(call orfs,$(1)) do-gds

stages-$(1):
	cat $(foreach s,4_tree 4_cts 5_1_grt,$(call orfs_reports,$(1))/$(s)_timing.txt) \
		$(foreach c,$(CORNERS),$(WORK)/$(1)/handoff/timing_$(c).txt)
endef
$(foreach p,$(PARTITIONS),$(eval $(call route_rules,$(p))))

# VIEWS AND HAND-OFF
# One session for each corner, from the routed database with its own extraction, and from a copy of the
# functional SDC without set_driving_cell. Each session also writes that corner's SPEF, figures and
# mean clock arrival. The timing model is measured in a second session, which reads the functional SDC's
# clocks and derates. The top's sign-off configuration reads the views from build/views.
view_model = flow/common/views_model.tcl flow/common/views_liberty.py constraints/$(1)_func.sdc
define view_rules
views-$(1): $(WORK)/views/$(1).lef $(foreach c,$(CORNERS),$(WORK)/views/$(1)_$(c).lib) \
	$(WORK)/$(1)/handoff/$(1).v $(WORK)/$(1)/insertion.txt

$(WORK)/$(1)/handoff/$(1)_views.sdc: $(call stamps,constraints/$(1)_func.sdc)
	mkdir -p $(WORK)/$(1)/handoff
	grep -q '^set_driving_cell' constraints/$(1)_func.sdc
	grep -v '^set_driving_cell' constraints/$(1)_func.sdc > $$@

$(WORK)/views/$(1).lef: $(call results,$(1))/6_final.odb $(call stamps,flow/common/views_write.tcl flow/common/load_level.tcl)
	mkdir -p $(WORK)/views $(WORK)/$(1)/handoff
	$(call logged,$(WORK)/$(1)/handoff/lef.log,LEVEL=$(1) VIEW=lef $$(openroad) flow/common/views_write.tcl)

$(WORK)/views/$(1)_%.lib: $(call results,$(1))/6_final.odb $(WORK)/$(1)/handoff/$(1)_views.sdc \
		$(call stamps,flow/common/views_write.tcl flow/common/load_level.tcl $(call view_model,$(1)))
	mkdir -p $(WORK)/views
	$(call logged,$(WORK)/$(1)/handoff/$$*.log,LEVEL=$(1) VIEW=$$* $$(openroad) flow/common/views_write.tcl)

$(WORK)/$(1)/handoff/$(1).v: $(call results,$(1))/6_final.odb
	mkdir -p $(WORK)/$(1)/handoff
	cp $(call results,$(1))/6_final.v $$@
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(WORK)/$(1)/handoff/

# The top drives the partition's clock pin early by this arrival, so that registers on both sides of
# the boundary see the same edge.
$(WORK)/$(1)/insertion.txt: $(foreach c,$(CORNERS),$(WORK)/views/$(1)_$(c).lib)
	cat $(foreach c,$(CORNERS),$(WORK)/$(1)/handoff/insertion_$(c).txt) > $$@
	cat $$@

picture-$(1): runs/$(1).png

runs/$(1).png: $(call results,$(1))/6_final.gds $(call stamps,flow/common/layout_picture.py)
	klayout -zz -r flow/common/layout_picture.py -rd gds=$$< -rd png=$$@ -rd width=800 \
		$$(if $$(wildcard $(call orfs_reports,$(1))/north_trunk.txt),-rd mark="$$$$(cat $(call orfs_reports,$(1))/north_trunk.txt)")
endef
$(foreach p,$(PARTITIONS),$(eval $(call view_rules,$(p))))

views-routed: $(foreach p,$(PARTITIONS),views-$(p))

# MEMORY CLOCK GATES
# Each memory's gate, its clock arrival, edges and the slack around the macro, one corner a session, on the
# global-route database unless STAGE says otherwise (flow/common/macro_gate_report.tcl).
.PHONY: $(foreach p,$(PARTITIONS),macro-gates-$(p))
$(foreach p,$(PARTITIONS),macro-gates-$(p)): macro-gates-%:
	for corner in ss ff; do \
		LEVEL=$* STAGE=$(or $(STAGE),5_1_grt) CORNER=$$corner $(openroad) flow/common/macro_gate_report.tcl \
			> $(WORK)/checks/macro_gates_$*_$$corner.log 2>&1 || { tail -n 20 $(WORK)/checks/macro_gates_$*_$$corner.log; exit 1; }; \
		tail -n 11 $(WORK)/checks/macro_gates_$*_$$corner.log; \
	done
