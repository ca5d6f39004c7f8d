WORK ?= build
VIEW_ARCS ?= $(WORK)/checks/view_arcs
view_arcs_levels := pds_slice pds_seq pds_top
view_arcs_corners := ss tt ff

# One sta session a view, at an inner point of its grid (scripts/view_arcs.tcl).
view_arcs_run = mkdir -p $(VIEW_ARCS)/$(1) && VIEW_LIB=$(2) VIEW_MODEL=$(3) VIEW_MARGINS=$(4) OUT=$(VIEW_ARCS)/$(1) \
	sta -no_init -no_splash -exit scripts/view_arcs.tcl > $(VIEW_ARCS)/$(1)/session.log 2>&1 \
	&& status=0 || status=$$?; tail -n 1 $(VIEW_ARCS)/$(1)/session.log; \
	grep -q '^VIEW ARCS PASS' $(VIEW_ARCS)/$(1)/session.log && test $$status -eq 0

.PHONY: view-arcs view-arcs-selftest

view-arcs: views-routed views-pds_top
	@failed=0; \
	$(foreach l,$(view_arcs_levels),$(foreach c,$(view_arcs_corners),\
		( $(call view_arcs_run,$(l)_$(c),$(WORK)/views/$(l)_$(c).lib,$(WORK)/$(l)/handoff/$(l)_$(c)_model.txt,$(WORK)/$(l)/handoff/$(l)_$(c)_margins.txt) ) || failed=1;)) \
	exit $$failed

# SELF-TEST
# The slice's slow view without its sdf_cond lines, which a timer reads with one model for the late and the
# early group, must fail. So must a model table with one figure changed.
view_arcs_selftest = $(VIEW_ARCS)/selftest
slice_margins = $(WORK)/pds_slice/handoff/pds_slice_ss_margins.txt

view-arcs-selftest:
	rm -rf $(view_arcs_selftest)
	mkdir -p $(view_arcs_selftest)
	grep -q 'sdf_cond : "early"' $(WORK)/views/pds_slice_ss.lib
	grep -v 'sdf_cond : ' $(WORK)/views/pds_slice_ss.lib > $(view_arcs_selftest)/late_only.lib
	awk '!done && $$1 == "output" && $$4 == 30 && $$5 == 4 { $$8 = sprintf("%.4f", $$8 - 2); done = 1 } { print }' \
		$(WORK)/pds_slice/handoff/pds_slice_ss_model.txt > $(view_arcs_selftest)/shifted_model.txt
	! cmp -s $(WORK)/pds_slice/handoff/pds_slice_ss_model.txt $(view_arcs_selftest)/shifted_model.txt
	@! ( $(call view_arcs_run,selftest/late_only,$(view_arcs_selftest)/late_only.lib,$(WORK)/pds_slice/handoff/pds_slice_ss_model.txt,$(slice_margins)) )
	grep -q 'early.*model' $(view_arcs_selftest)/late_only/session.log
	@! ( $(call view_arcs_run,selftest/shifted,$(WORK)/views/pds_slice_ss.lib,$(view_arcs_selftest)/shifted_model.txt,$(slice_margins)) )
	grep -q 'figures differ' $(view_arcs_selftest)/shifted/session.log
	@echo "view-arcs-selftest: the view without sdf_cond and the shifted model both failed"

# WRITER SELF-TEST
# flow/common/views_liberty.py on the slice's slow tables, then on four bad copies, each of which must fail
# for its own reason: the end line cut off, a figure that is not a number, a grid point taken out, and an
# early clock-to-output delay above the late one.
liberty_selftest = $(VIEW_ARCS)/liberty_selftest
liberty_model = $(WORK)/pds_slice/handoff/pds_slice_ss_model.txt
liberty_buffers = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz
liberty_drivers = --clock-driver $(call liberty_buffers,LVT):BUFx12_ASAP7_75t_L \
	--data-driver $(call liberty_buffers,RVT):BUFx2_ASAP7_75t_R --margins $(liberty_selftest)/margins.txt
liberty_expect = python3 flow/common/views_liberty.py $(liberty_selftest)/$(1).txt $(liberty_selftest)/$(1).lib $(liberty_drivers) \
	> $(liberty_selftest)/$(1).log 2>&1 && { echo "$(1): passed on a bad input"; exit 1; }; \
	grep -q '$(2)' $(liberty_selftest)/$(1).log || { echo "$(1): failed, but not for $(2)"; cat $(liberty_selftest)/$(1).log; exit 1; }; \
	echo "$(1): $$(cat $(liberty_selftest)/$(1).log)"

.PHONY: views-liberty-selftest
views-liberty-selftest:
	rm -rf $(liberty_selftest)
	mkdir -p $(liberty_selftest)
	python3 flow/common/views_liberty.py $(liberty_model) $(liberty_selftest)/good.lib $(liberty_drivers)
	grep -v '^end' $(liberty_model) > $(liberty_selftest)/cut.txt
	awk '!done && $$1 == "input" { $$6 = "x1"; done = 1 } { print }' $(liberty_model) > $(liberty_selftest)/word.txt
	awk '!done && $$1 == "input" { done = 1; next } { print }' $(liberty_model) > $(liberty_selftest)/gap.txt
	awk '!done && $$1 == "output" { $$8 = sprintf("%.4f", $$6 + 5); done = 1 } { print }' $(liberty_model) > $(liberty_selftest)/order.txt
	@$(call liberty_expect,cut,no end line)
	@$(call liberty_expect,word,is not a number)
	@$(call liberty_expect,gap,no values at 1 points of the grid)
	@$(call liberty_expect,order,is below early delay)
	@echo "views-liberty-selftest: the slice's tables gave a view and every bad copy failed for its own reason"
