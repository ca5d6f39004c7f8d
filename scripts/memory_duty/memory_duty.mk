# Memory port duty on the sign-off workload (make memory-duty): the top's bench on the RTL in Verilator,
# with scripts/memory_duty/duty_monitor.sv beside it as a second top module. Writes
# $(WORK)/checks/memory_duty/workload.log, one 'memory' line per memory (38), and fails if a line is
# missing, if the bench does not pass, if a port is enabled at an edge where its gate condition is low, or
# if a memory's clock enable in the RTL differs from the condition that the monitor counts.

MEMORY_DUTY := $(WORK)/checks/memory_duty
memory_duty_files = $(filter-out rtl/thermal_sensor.v,$(shell python3 -c "import json; d = json.load(open('designs/pds_top.json')); print(' '.join(d['files'] + d['bench']['files']))"))

.PHONY: memory-duty
memory-duty: $(MEMORY_DUTY)/workload.log

memory_duty_build = verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP $(2) -Mdir $(1)/obj -o sim \
	$(memory_duty_files) tb/models/*.v tb/thermal_sensor_model.sv scripts/scan_flush/asap7_seq.v \
	scripts/memory_duty/duty_monitor.sv > $(1)/build.log 2>&1

duty_checks = grep -q '^BENCH PASS' $(1) || { echo "FAIL: the workload bench did not pass"; exit 1; }; \
	test "$$(grep -c '^memory ' $(1))" = 38 || { echo "FAIL: not 38 memory lines"; exit 1; }; \
	! grep '^memory .* miss [1-9]' $(1) || { echo "FAIL: a port enabled while its gate condition is low"; exit 1; }; \
	test "$$(grep -c '^memory .* differ 0$$' $(1))" = 38 || { echo "FAIL: an RTL clock enable differs from its gate condition"; exit 1; }

$(MEMORY_DUTY)/sim: designs/pds_top.json $(wildcard rtl/*.v tb/*.sv tb/models/*.v) scripts/scan_flush/asap7_seq.v \
		scripts/memory_duty/duty_monitor.sv
	rm -rf $(MEMORY_DUTY)/obj && mkdir -p $(MEMORY_DUTY)
	$(call memory_duty_build,$(MEMORY_DUTY))
	cp $(MEMORY_DUTY)/obj/sim $@

$(MEMORY_DUTY)/workload.log: $(MEMORY_DUTY)/sim
	$< +test=workload > $@.tmp
	$(call duty_checks,$@.tmp)
	mv $@.tmp $@
	grep '^memory ' $@

# The checks must reject a monitor whose bank write condition leaves out the writeback slot.
.PHONY: memory-duty-selftest
memory-duty-selftest:
	rm -rf $(MEMORY_DUTY)/selftest && mkdir -p $(MEMORY_DUTY)/selftest
	$(call memory_duty_build,$(MEMORY_DUTY)/selftest,+define+DUTY_SELFTEST)
	$(MEMORY_DUTY)/selftest/obj/sim +test=workload > $(MEMORY_DUTY)/selftest/workload.log
	if ( $(call duty_checks,$(MEMORY_DUTY)/selftest/workload.log) ) > $(MEMORY_DUTY)/selftest/verdict.txt 2>&1; then \
		echo "FAIL: the checks passed a monitor that leaves out the writeback slot"; exit 1; fi
	grep -q 'FAIL: a port enabled while its gate condition is low' $(MEMORY_DUTY)/selftest/verdict.txt
	echo "memory-duty-selftest: the checks failed as meant"; tail -n 1 $(MEMORY_DUTY)/selftest/verdict.txt
