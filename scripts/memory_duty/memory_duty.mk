# Memory port duty on the sign-off workload (make memory-duty): the top's bench on the RTL in Verilator,
# with scripts/memory_duty/duty_monitor.sv beside it as a second top module. Writes
# $(WORK)/checks/memory_duty/workload.log, one 'memory' line per memory (38), and fails if a line is
# missing, if the bench does not pass, if a port is enabled at an edge where its gate condition is low, or
# if a memory's clock enable in the RTL differs from the condition that the monitor counts.

MEMORY_DUTY := $(WORK)/checks/memory_duty
memory_duty_files = $(filter-out rtl/thermal_sensor.v,$(shell python3 -c "import json; d = json.load(open('designs/pds_top.json')); print(' '.join(d['files'] + d['bench']['files']))"))

.PHONY: memory-duty
memory-duty: $(MEMORY_DUTY)/workload.log

$(MEMORY_DUTY)/sim: designs/pds_top.json $(wildcard rtl/*.v tb/*.sv tb/models/*.v) scripts/scan_flush/asap7_seq.v \
		scripts/memory_duty/duty_monitor.sv
	rm -rf $(MEMORY_DUTY)/obj && mkdir -p $(MEMORY_DUTY)
	verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Mdir $(MEMORY_DUTY)/obj -o sim \
		$(memory_duty_files) tb/models/*.v tb/thermal_sensor_model.sv scripts/scan_flush/asap7_seq.v \
		scripts/memory_duty/duty_monitor.sv > $(MEMORY_DUTY)/build.log 2>&1
	cp $(MEMORY_DUTY)/obj/sim $@

$(MEMORY_DUTY)/workload.log: $(MEMORY_DUTY)/sim
	$< +test=workload > $@.tmp
	grep -q '^BENCH PASS' $@.tmp || { echo "FAIL: the workload bench did not pass"; exit 1; }
	test "$$(grep -c '^memory ' $@.tmp)" = 38 || { echo "FAIL: not 38 memory lines"; exit 1; }
	! grep '^memory .* miss [1-9]' $@.tmp || { echo "FAIL: a port enabled while its gate condition is low"; exit 1; }
	test "$$(grep -c '^memory .* differ 0$$' $@.tmp)" = 38 || { echo "FAIL: an RTL clock enable differs from its gate condition"; exit 1; }
	mv $@.tmp $@
	grep '^memory ' $@
