WORK ?= build
FLAT_TOP ?= $(WORK)/pds_top/results/asap7/pds_top/base
FLAT_THREADS ?= 2
flat_out = $(WORK)/checks/flat
flat_runs = func-slow func-fast shift-slow shift-fast
flat_typical_runs = func-typical shift-typical

# RUN
# One sta session in $(flat_out)/$(1) for mode $(2) and corner $(3), with extra settings $(4). The
# status is sta's, and a run that printed no PASS line fails even when sta exits 0.
flat_sta = mkdir -p $(flat_out)/$(1) && \
	MODE=$(2) CORNER=$(3) WORK=$(WORK) OUT=$(flat_out)/$(1) \
	TOP_NETLIST=$(FLAT_TOP)/6_final.v TOP_SPEF=$(FLAT_TOP)/6_final.spef $(4) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(flat_out)/$(1)/flat.log 2>&1 \
	&& status=0 || status=$$?; \
	grep -h '^FLAT ' $(flat_out)/$(1)/flat.log || echo "FLAT $(2) $(3): FAIL (no summary in $(flat_out)/$(1)/flat.log)"; \
	grep -q '^FLAT .*: PASS$$' $(flat_out)/$(1)/flat.log && test $$status -eq 0

.PHONY: flat-timing flat-timing-typical flat-timing-selftest $(addprefix flat-timing-,$(flat_runs) $(flat_typical_runs))

# Every run goes ahead when one fails, so that all four lines are printed.
flat-timing:
	@failed=0; \
	$(foreach r,$(flat_runs),( $(call flat_sta,$(r),$(word 1,$(subst -, ,$(r))),$(word 2,$(subst -, ,$(r)))) ) || failed=1;) \
	exit $$failed

$(addprefix flat-timing-,$(flat_runs) $(flat_typical_runs)): flat-timing-%:
	@$(call flat_sta,$*,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# TYPICAL CORNER
# Not part of flat-timing, whose two corners bound the typical one for setup and for hold.
flat-timing-typical:
	@failed=0; \
	$(foreach r,$(flat_typical_runs),( $(call flat_sta,$(r),$(word 1,$(subst -, ,$(r))),$(word 2,$(subst -, ,$(r)))) ) || failed=1;) \
	exit $$failed

# SELF-TEST
# Each bad input must fail, and for its own reason: a SPEF path that doesn't exist, a top netlist cut
# short, and a slice SPEF with 40 nets taken out read against a functional period tightened to 700 ps.
# The last runs at the fast corner, where the functional setup slack of the real inputs is positive.
flat_selftest = $(flat_out)/selftest
flat_expect = ( $(call flat_sta,selftest/$(1),func,$(2),$(3)) ) && { echo "$(1): passed on a bad input"; exit 1; }; \
	grep -Eq '^FLAT .*FAIL \(.*$(4)' $(flat_out)/selftest/$(1)/flat.log || { echo "$(1): failed, but not for $(4)"; exit 1; }

flat-timing-selftest:
	mkdir -p $(flat_selftest)
	head -n 20000 $(FLAT_TOP)/6_final.v > $(flat_selftest)/top_cut.v
	sed 's/-period 1111 /-period 700 /' constraints/pds_top_func.sdc > $(flat_selftest)/tight_func.sdc
	grep -q -- '-period 700 ' $(flat_selftest)/tight_func.sdc
	awk '/^\*D_NET/ { net++ } net >= 1 && net <= 40 { next } { print }' \
		$(WORK)/pds_slice/handoff/pds_slice_ff.spef > $(flat_selftest)/pds_slice_cut.spef
	@$(call flat_expect,missing,slow,SLICE_SPEF=$(flat_selftest)/absent.spef,missing)
	@$(call flat_expect,cut,slow,TOP_NETLIST=$(flat_selftest)/top_cut.v,sta error)
	@$(call flat_expect,tight,fast,SDC=$(flat_selftest)/tight_func.sdc SLICE_SPEF=$(flat_selftest)/pds_slice_cut.spef,annotation.*setup)
	@echo "flat-timing-selftest: every bad input failed for its own reason"
