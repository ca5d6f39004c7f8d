WORK ?= build
COMPARE_TOP ?= $(WORK)/pds_top/results/asap7/pds_top/base
COMPARE_THREADS ?= 2
# The hold uncertainty of clk is 10 ps, so a view further than that from the flat timing could hide a
# hold miss that only the flat run would find.
COMPARE_THRESHOLD ?= 10
COMPARE_ROWS ?= 20
compare_out = $(WORK)/checks/view_compare
compare_runs = views-slow flat-slow views-fast flat-fast
compare_tables = $(foreach c,slow fast,$(compare_out)/views-$(c)/endpoints.tsv $(compare_out)/flat-$(c)/endpoints.tsv)

# SESSION
# One sta session in $(compare_out)/$(1) of kind $(2) (views or flat) at corner $(3), with extra settings
# $(4). The folder is emptied first, so that a failed session leaves no table of an earlier one.
compare_sta = rm -rf $(compare_out)/$(1) && mkdir -p $(compare_out)/$(1) && \
	SESSION=$(2) CORNER=$(3) WORK=$(WORK) OUT=$(compare_out)/$(1) \
	TOP_NETLIST=$(COMPARE_TOP)/6_final.v TOP_SPEF=$(COMPARE_TOP)/6_final.spef $(4) \
	sta -no_init -no_splash -threads $(COMPARE_THREADS) -exit scripts/view_compare.tcl > $(compare_out)/$(1)/session.log 2>&1 \
	&& status=0 || status=$$?; \
	grep -h '^VIEW COMPARE ' $(compare_out)/$(1)/session.log || echo "VIEW COMPARE $(2) $(3): FAIL (no summary in $(compare_out)/$(1)/session.log)"; \
	test $$status -eq 0 -a -s $(compare_out)/$(1)/endpoints.tsv

.PHONY: view-compare view-compare-selftest $(addprefix view-compare-,$(compare_runs))

# Every session runs when one fails, and the comparison reports what is missing.
view-compare:
	@failed=0; \
	$(foreach r,$(compare_runs),( $(call compare_sta,$(r),$(word 1,$(subst -, ,$(r))),$(word 2,$(subst -, ,$(r)))) ) || failed=1;) \
	python3 scripts/view_compare.py --threshold $(COMPARE_THRESHOLD) --rows $(COMPARE_ROWS) \
		--table $(compare_out)/differences.txt $(compare_tables) || failed=1; \
	exit $$failed

$(addprefix view-compare-,$(compare_runs)): view-compare-%:
	@$(call compare_sta,$*,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# SELF-TEST
# A views session at the slow corner is compared with itself, which must pass with no difference, and
# then with bad inputs, each of which must fail for its own reason: the slice's view with every delay and
# check 5% larger, a table with one endpoint taken out, a table that doesn't exist, and a slack that is
# not a number.
compare_selftest = $(compare_out)/selftest
compare_scale = awk -v factor=$(1) '/(cell_rise|cell_fall|rise_constraint|fall_constraint)\(/ { scaled = 1 } \
	/_transition\(/ { scaled = 0 } \
	scaled && /values\(/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), numbers, ","); \
		text = ""; for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", numbers[i] * factor); \
		$$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1) } \
	{ print }'
compare_expect = python3 scripts/view_compare.py --threshold $(COMPARE_THRESHOLD) $(2) > $(compare_selftest)/$(1).txt && { echo "$(1): passed on a bad input"; exit 1; }; \
	grep -q '$(3)' $(compare_selftest)/$(1).txt || { echo "$(1): failed, but not for $(3)"; exit 1; }; \
	echo "$(1): $$(tail -n 1 $(compare_selftest)/$(1).txt)"

view-compare-selftest:
	rm -rf $(compare_selftest)
	mkdir -p $(compare_selftest)
	$(call compare_scale,1.05) $(WORK)/views/pds_slice_ss.lib > $(compare_selftest)/pds_slice_ss_scaled.lib
	! cmp -s $(WORK)/views/pds_slice_ss.lib $(compare_selftest)/pds_slice_ss_scaled.lib
	@$(call compare_sta,selftest/views-slow,views,slow)
	@$(call compare_sta,selftest/scaled-slow,views,slow,SLICE_VIEW=$(compare_selftest)/pds_slice_ss_scaled.lib)
	awk -F '\t' '$$2 == "top_register" && !done { done = 1; next } { print }' \
		$(compare_selftest)/views-slow/endpoints.tsv > $(compare_selftest)/one_missing.tsv
	awk -F '\t' -v OFS='\t' '$$2 == "partition_input" && !done { $$4 = "n/a"; done = 1 } { print }' \
		$(compare_selftest)/views-slow/endpoints.tsv > $(compare_selftest)/not_a_number.tsv
	python3 scripts/view_compare.py $(compare_selftest)/views-slow/endpoints.tsv $(compare_selftest)/views-slow/endpoints.tsv \
		> $(compare_selftest)/identical.txt
	grep -q 'largest difference +0.00 ps' $(compare_selftest)/identical.txt
	@echo "identical: $$(tail -n 1 $(compare_selftest)/identical.txt)"
	@$(call compare_expect,scaled,$(compare_selftest)/views-slow/endpoints.tsv $(compare_selftest)/scaled-slow/endpoints.tsv,over $(COMPARE_THRESHOLD) ps)
	@$(call compare_expect,missing,$(compare_selftest)/views-slow/endpoints.tsv $(compare_selftest)/one_missing.tsv,1 slow setup endpoints missing)
	@$(call compare_expect,absent,$(compare_selftest)/views-slow/endpoints.tsv $(compare_selftest)/absent.tsv,unreadable input)
	@$(call compare_expect,not_a_number,$(compare_selftest)/views-slow/endpoints.tsv $(compare_selftest)/not_a_number.tsv,is not a number)
	@echo "view-compare-selftest: the identical tables passed and every bad input failed for its own reason"

# PROBE
# Trial views for the cause of the differences: the slow views written with a 320 ps input transition on
# the data inputs, the fast views with the late derate lowered to the early one, and the top read with
# no derate of its own on the partitions' cells. A third session reads the views as written, with an
# early derate of 0.90 on the partitions' cells at the top. Each views session is compared with the flat
# tables of the last view-compare run, which must exist.
probe_out = $(WORK)/checks/view_probe
PROBE_SLEW ?= 320
PROBE_DERATE ?= 0.95

.PHONY: view-probe
view-probe:
	rm -rf $(probe_out)
	mkdir -p $(probe_out)/views
	$(foreach level,pds_slice pds_seq,LEVEL=$(level) VIEW=ss WORK=$(WORK) PROBE_OUT=$(probe_out)/views INPUT_SLEW=$(PROBE_SLEW) \
		openroad -no_init -no_splash -threads 1 -exit scripts/view_probe.tcl > $(probe_out)/$(level)_ss.log 2>&1 &&) true
	$(foreach level,pds_slice pds_seq,LEVEL=$(level) VIEW=ff WORK=$(WORK) PROBE_OUT=$(probe_out)/views LATE_DERATE=$(PROBE_DERATE) \
		openroad -no_init -no_splash -threads 1 -exit scripts/view_probe.tcl > $(probe_out)/$(level)_ff.log 2>&1 &&) true
	awk '/^# PORT GROUPS/ { print "set partition_models [get_lib_cells {*/pds_slice */pds_seq}]"; \
		print "set_timing_derate -early 1.0 -cell_delay $$partition_models"; \
		print "set_timing_derate -late 1.0 -cell_delay $$partition_models"; print "" } { print }' \
		constraints/pds_top_func.sdc > $(probe_out)/pds_top_func.sdc
	grep -q 'partition_models' $(probe_out)/pds_top_func.sdc
	@$(call compare_sta,../view_probe/views-slow,views,slow,SDC=$(probe_out)/pds_top_func.sdc \
		SLICE_VIEW=$(probe_out)/views/pds_slice_ss.lib SEQ_VIEW=$(probe_out)/views/pds_seq_ss.lib)
	@$(call compare_sta,../view_probe/views-fast,views,fast,SDC=$(probe_out)/pds_top_func.sdc \
		SLICE_VIEW=$(probe_out)/views/pds_slice_ff.lib SEQ_VIEW=$(probe_out)/views/pds_seq_ff.lib)
	awk '/^# PORT GROUPS/ { print "set partition_models [get_lib_cells {*/pds_slice */pds_seq}]"; \
		print "set_timing_derate -early 0.90 -cell_delay $$partition_models"; print "" } { print }' \
		constraints/pds_top_func.sdc > $(probe_out)/pds_top_func_early.sdc
	grep -q 'partition_models' $(probe_out)/pds_top_func_early.sdc
	@$(call compare_sta,../view_probe/views-fast-early,views,fast,SDC=$(probe_out)/pds_top_func_early.sdc)
	failed=0; \
	python3 scripts/view_compare.py --threshold $(COMPARE_THRESHOLD) --rows $(COMPARE_ROWS) \
		--table $(probe_out)/differences.txt $(probe_out)/views-slow/endpoints.tsv $(compare_out)/flat-slow/endpoints.tsv \
		$(probe_out)/views-fast/endpoints.tsv $(compare_out)/flat-fast/endpoints.tsv || failed=1; \
	python3 scripts/view_compare.py --threshold $(COMPARE_THRESHOLD) --rows $(COMPARE_ROWS) \
		--table $(probe_out)/differences_early.txt $(compare_out)/views-slow/endpoints.tsv $(compare_out)/flat-slow/endpoints.tsv \
		$(probe_out)/views-fast-early/endpoints.tsv $(compare_out)/flat-fast/endpoints.tsv || failed=1; \
	exit $$failed
