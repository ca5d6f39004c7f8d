WORK ?= build
COMPARE_TOP ?= $(WORK)/pds_top/results/asap7/pds_top/base
COMPARE_THREADS ?= 2
# Sessions side by side when make runs without -j; under -j they share make's own job slots.
COMPARE_JOBS ?= 4
# A view may read at most 10 ps less slack than the flat run, the hold uncertainty of clk, and at most
# 1 ps more, so that a view never hides a miss that the flat run would find.
COMPARE_PESSIMISM ?= 10
COMPARE_OPTIMISM ?= 1
COMPARE_ROWS ?= 20
# Input transition (ps) and output load (fF) at pds_top's ports in the sessions of its own view.
COMPARE_INPUT_TRANSITION ?= 40
COMPARE_LOAD ?= 5
compare_out = $(WORK)/checks/view_compare
compare_cases = $(foreach m,func shift,$(foreach c,slow typical fast,$(m)-$(c)))
compare_band = --pessimism $(COMPARE_PESSIMISM) --optimism $(COMPARE_OPTIMISM)

# Each views session is compared with the flat session of its mode and corner, and each topview session
# (pds_top's own view in a wrapper) with the topflat session. The flat sessions take longest, so they
# are started first.
compare_sessions = $(foreach s,flat topflat views topview,$(foreach c,$(compare_cases),view-compare-$(c)-$(s)))
compare_tables = $(foreach c,$(compare_cases),$(foreach s,views flat topview topflat,$(compare_out)/$(c)/$(s)/endpoints.tsv))
compare_mode = $(word 1,$(subst -, ,$*))
compare_corner = $(word 2,$(subst -, ,$*))
compare_kind = $(word 3,$(subst -, ,$*))

# SESSION
# One sta session in folder $(1) of kind $(2) in mode $(3) at corner $(4), with extra settings $(5). The
# folder is emptied first, so that a failed session leaves no table of an earlier one.
compare_sta = rm -rf $(1) && mkdir -p $(1) && \
	SESSION=$(2) MODE=$(3) CORNER=$(4) WORK=$(WORK) OUT=$(1) \
	TOP_NETLIST=$(COMPARE_TOP)/6_final.v TOP_SPEF=$(COMPARE_TOP)/6_final.spef \
	COMPARE_INPUT_TRANSITION=$(COMPARE_INPUT_TRANSITION) COMPARE_LOAD=$(COMPARE_LOAD) $(5) \
	sta -no_init -no_splash -threads $(COMPARE_THREADS) -exit scripts/view_compare.tcl > $(1)/session.log 2>&1 \
	&& status=0 || status=$$?; \
	grep -h '^VIEW COMPARE ' $(1)/session.log || echo "VIEW COMPARE $(2) $(3) $(4): FAIL (no summary in $(1)/session.log)"; \
	test $$status -eq 0 -a -s $(1)/endpoints.tsv

.PHONY: view-compare view-compare-selftest $(compare_sessions)

# Every session runs when one fails, and the comparison reports what is missing.
view-compare:
	@failed=0; \
	$(MAKE) --no-print-directory -k $(if $(findstring jobserver,$(MAKEFLAGS)),,-j $(COMPARE_JOBS)) $(compare_sessions) \
		|| failed=1; \
	python3 scripts/view_compare.py $(compare_band) --rows $(COMPARE_ROWS) --table $(compare_out)/differences.txt \
		$(compare_tables) || failed=1; \
	exit $$failed

# view-compare-MODE-CORNER-SESSION
$(compare_sessions): view-compare-%:
	@$(call compare_sta,$(compare_out)/$(compare_mode)-$(compare_corner)/$(compare_kind),$(compare_kind),$(compare_mode),$(compare_corner))

# SELF-TEST
# A views session in the functional mode at the slow corner, relabelled as flat, is the reference. The
# same table must pass against it with no difference. Each bad input must fail for its own reason: the
# slice's view with every delay and check 5% larger, the same view with every delay and check 2 ps
# smaller (2 ps optimistic where a slice input is checked), a table with one endpoint taken out, a table
# that doesn't exist, a slack that is not a number, a session whose slice view doesn't exist, and a port
# that the flat pds_top times and its view doesn't. A port that only the view times is counted and passes.
compare_selftest = $(compare_out)/selftest
compare_relabel = sed 's/^\# session $(1)$$/\# session $(2)/' $(3) > $(4) && grep -q '^\# session $(2)$$' $(4)
compare_expect = python3 scripts/view_compare.py $(compare_band) $(2) > $(compare_selftest)/$(1).txt \
	&& { echo "$(1): passed on a bad input"; exit 1; }; \
	grep -Eq '$(3)' $(compare_selftest)/$(1).txt || { echo "$(1): failed, but not for $(3)"; exit 1; }; \
	echo "$(1): $$(tail -n 1 $(compare_selftest)/$(1).txt)"

view-compare-selftest:
	rm -rf $(compare_selftest)
	mkdir -p $(compare_selftest)
	python3 scripts/view_compare.py alter-view --scale 1.05 $(WORK)/views/pds_slice_ss.lib $(compare_selftest)/pds_slice_ss_scaled.lib
	python3 scripts/view_compare.py alter-view --shift -2 $(WORK)/views/pds_slice_ss.lib $(compare_selftest)/pds_slice_ss_shifted.lib
	! cmp -s $(WORK)/views/pds_slice_ss.lib $(compare_selftest)/pds_slice_ss_scaled.lib
	! cmp -s $(WORK)/views/pds_slice_ss.lib $(compare_selftest)/pds_slice_ss_shifted.lib
	@$(call compare_sta,$(compare_selftest)/views,views,func,slow)
	@$(call compare_sta,$(compare_selftest)/scaled,views,func,slow,SLICE_VIEW=$(compare_selftest)/pds_slice_ss_scaled.lib)
	@$(call compare_sta,$(compare_selftest)/shifted,views,func,slow,SLICE_VIEW=$(compare_selftest)/pds_slice_ss_shifted.lib)
	@$(call compare_sta,$(compare_selftest)/topview,topview,func,slow)
	@( $(call compare_sta,$(compare_selftest)/no_view,views,func,slow,SLICE_VIEW=$(compare_selftest)/absent.lib) ) \
		&& { echo "no_view: passed on a bad input"; exit 1; }; \
		grep -q 'FAIL (missing .*absent.lib)' $(compare_selftest)/no_view/session.log || { echo "no_view: failed, but not for the missing view"; exit 1; }; \
		echo "no_view: the session failed on the missing view"
	$(call compare_relabel,views,flat,$(compare_selftest)/views/endpoints.tsv,$(compare_selftest)/reference.tsv)
	$(call compare_relabel,topview,topflat,$(compare_selftest)/topview/endpoints.tsv,$(compare_selftest)/top_reference.tsv)
	awk -F '\t' '$$2 == "top_register" && !done { done = 1; next } { print }' \
		$(compare_selftest)/reference.tsv > $(compare_selftest)/one_missing.tsv
	awk -F '\t' -v OFS='\t' '$$2 == "partition_input" && !done { $$4 = "n/a"; done = 1 } { print }' \
		$(compare_selftest)/reference.tsv > $(compare_selftest)/not_a_number.tsv
	awk -F '\t' '$$2 == "top_port" && !done { done = 1; next } { print }' \
		$(compare_selftest)/topview/endpoints.tsv > $(compare_selftest)/port_missing.tsv
	awk -F '\t' '$$2 == "top_port" && !done { done = 1; next } { print }' \
		$(compare_selftest)/top_reference.tsv > $(compare_selftest)/port_extra.tsv
	python3 scripts/view_compare.py $(compare_band) $(compare_selftest)/views/endpoints.tsv $(compare_selftest)/reference.tsv \
		> $(compare_selftest)/identical.txt
	grep -q 'differences from +0.00 ps .* to +0.00 ps' $(compare_selftest)/identical.txt
	@echo "identical: $$(tail -n 1 $(compare_selftest)/identical.txt)"
	python3 scripts/view_compare.py $(compare_band) $(compare_selftest)/topview/endpoints.tsv $(compare_selftest)/port_extra.tsv \
		> $(compare_selftest)/port_extra.txt
	grep -q '^counted: 1 func slow .* top_port endpoints of topview missing from' $(compare_selftest)/port_extra.txt
	@echo "port_extra: $$(grep -h '^counted' $(compare_selftest)/port_extra.txt)"
	@echo "port_extra: $$(tail -n 1 $(compare_selftest)/port_extra.txt)"
	@$(call compare_expect,scaled,$(compare_selftest)/scaled/endpoints.tsv $(compare_selftest)/reference.tsv,endpoints more than [0-9.]+ ps (optimistic|pessimistic))
	@$(call compare_expect,shifted,$(compare_selftest)/shifted/endpoints.tsv $(compare_selftest)/reference.tsv,endpoints more than $(COMPARE_OPTIMISM) ps optimistic)
	@$(call compare_expect,missing,$(compare_selftest)/views/endpoints.tsv $(compare_selftest)/one_missing.tsv,^1 func slow .* top_register endpoints of views missing from)
	@$(call compare_expect,absent,$(compare_selftest)/views/endpoints.tsv $(compare_selftest)/absent.tsv,unreadable input)
	@$(call compare_expect,not_a_number,$(compare_selftest)/views/endpoints.tsv $(compare_selftest)/not_a_number.tsv,is not a number)
	@$(call compare_expect,port_missing,$(compare_selftest)/port_missing.tsv $(compare_selftest)/top_reference.tsv,^1 func slow .* top_port endpoints of topflat missing from)
	@echo "view-compare-selftest: the identical tables passed and every bad input failed for its own reason"

# PROBE
# Trial views for the cause of the differences: the slow views written with a 320 ps input transition on
# the data inputs, the fast views with the late derate lowered to the early one, and the top read with
# no derate of its own on the partitions' cells. A third session reads the views as written, with an
# early derate of 0.90 on the partitions' cells at the top. Each views session is compared with the flat
# tables of the last view-compare run in the functional mode, which must exist.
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
	@$(call compare_sta,$(probe_out)/views-slow,views,func,slow,SDC=$(probe_out)/pds_top_func.sdc \
		SLICE_VIEW=$(probe_out)/views/pds_slice_ss.lib SEQ_VIEW=$(probe_out)/views/pds_seq_ss.lib)
	@$(call compare_sta,$(probe_out)/views-fast,views,func,fast,SDC=$(probe_out)/pds_top_func.sdc \
		SLICE_VIEW=$(probe_out)/views/pds_slice_ff.lib SEQ_VIEW=$(probe_out)/views/pds_seq_ff.lib)
	awk '/^# PORT GROUPS/ { print "set partition_models [get_lib_cells {*/pds_slice */pds_seq}]"; \
		print "set_timing_derate -early 0.90 -cell_delay $$partition_models"; print "" } { print }' \
		constraints/pds_top_func.sdc > $(probe_out)/pds_top_func_early.sdc
	grep -q 'partition_models' $(probe_out)/pds_top_func_early.sdc
	@$(call compare_sta,$(probe_out)/views-fast-early,views,func,fast,SDC=$(probe_out)/pds_top_func_early.sdc)
	failed=0; \
	python3 scripts/view_compare.py $(compare_band) --rows $(COMPARE_ROWS) \
		--table $(probe_out)/differences.txt $(probe_out)/views-slow/endpoints.tsv $(compare_out)/func-slow/flat/endpoints.tsv \
		$(probe_out)/views-fast/endpoints.tsv $(compare_out)/func-fast/flat/endpoints.tsv || failed=1; \
	python3 scripts/view_compare.py $(compare_band) --rows $(COMPARE_ROWS) \
		--table $(probe_out)/differences_early.txt $(compare_out)/func-slow/views/endpoints.tsv $(compare_out)/func-slow/flat/endpoints.tsv \
		$(probe_out)/views-fast-early/endpoints.tsv $(compare_out)/func-fast/flat/endpoints.tsv || failed=1; \
	exit $$failed
