include = "signoff/pds_top.limits.toml"
design = "designs/pds_top.json"

[files]
synth = "build/pds_top/results/asap7/pds_top/base/1_2_yosys.v"
odb = "build/pds_top/results/asap7/pds_top/base/6_final.odb"
gds = "build/pds_top/results/asap7/pds_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pds_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_top_shift.sdc"]

# The partitions' views hold their own 5% derates in every table, so the SDC sets their instances' derates
# to 1.0 and their cells are not derated twice.
[timing]
depth_derates = "the partitions' Liberty views are written from their own timing with 5% early and late derates on cells and nets (10% on their SRAMs) in every table, so the top sets the derate of the pds_slice and pds_seq instances to 1.0 and derates only its own cells and nets"

[[macro]]
name = "pds_slice"
lef = "build/views/pds_slice.lef"
gds = "build/pds_slice/results/asap7/pds_slice/base/6_final.gds"
lib = { slow = "build/views/pds_slice_ss.lib", typical = "build/views/pds_slice_tt.lib", fast = "build/views/pds_slice_ff.lib" }

[[macro]]
name = "pds_seq"
lef = "build/views/pds_seq.lef"
gds = "build/pds_seq/results/asap7/pds_seq/base/6_final.gds"
lib = { slow = "build/views/pds_seq_ss.lib", typical = "build/views/pds_seq_tt.lib", fast = "build/views/pds_seq_ff.lib" }

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["tb/pds_sensor_pkg.sv", "tb/thermal_sensor_model.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Readback header and data against running programs, waiting tasks and sensor samples.
[[extra_bench]]
top = "readback_order_tb"
files = ["tests/readback_order_tb.sv"]
plusargs = ["+seed=1"]

# Every base register written with a value, its complement and a random value, read back through items 3
# and 4, and cleared by a core reset alone.
[[extra_bench]]
top = "base_readback_tb"
files = ["tests/base_readback_tb.sv"]
plusargs = ["+seed=1"]

# Burst commands against every AR address bit: each base register with bit 39 set, with a value and its
# complement, an offset and its complement, carries into bits 39:20, a sum that wraps modulo 2^40, and
# bursts split at 4 KB boundaries, all compared in full with the addresses the commands give.
[[extra_bench]]
top = "axi_address_tb"
files = ["tests/axi_address_tb.sv", "tb/axi_mem.sv", "tb/axi_monitor.sv"]
plusargs = ["+seed=1"]

# CROSSINGS
# The sensor interface crosses between clk and sensor_clk by four-phase handshakes, each request and
# acknowledge through pds_sync (Interface specification, Sensor).
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.cmd_ack", "u_sensor_if.cmd_req", "u_sensor_if.echo", "u_sensor_if.link_up", "u_sensor_if.sample_ack", "u_sensor_if.sample_req"]
reason = "request, acknowledge and link handshakes between clk and sensor_clk, two flops each"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_sensor_sync.stage2"]
reason = "the sensor domain's reset release, synchronized into clk before it gates the sensor interface"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.cmd_write_q", "u_sensor_if.cmd_data"]
reason = "command flag and settings are loaded before cmd_req rises and held until its acknowledge; the sensor side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.cfg", "u_sensor_if.interval", "u_sensor_if.sampling_on", "u_sensor_if.threshold"]
reason = "settings change only on a write command, and are read into readout_data only on the synchronized acknowledge of a read command"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.sample_alarm", "u_sensor_if.sample_temp", "u_sensor_if.sample_volt"]
reason = "a sample is held from sample_req until its acknowledge, and is loaded into sample_data on the synchronized request"

[[crossing]]
scheme = "static"
from = ["u_seq.axi_araddr", "u_seq.axi_arsize", "u_seq.axi_arlen", "u_seq.axi_arid", "u_seq.axi_arburst"]
reason = "the sequencer's constant AXI request bits (16-byte aligned INCR bursts of at most 16 beats, engine IDs 0 to 2) reach the ports with no clock of their own"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after placement"

# Feed points at the assumed bumps (the plan, section Power and clock), written by
# flow/pds_top/power_sources.tcl from the top's M9 straps.
[power]
# 14 x 6 bumps at 35.0 um from 22.331 12.400, a 16.0 um pad, and a pair over the sensor
sources.VDD = [
  ["M9", 29.025, 6.400],
  ["M9", 29.025, 12.400],
  ["M9", 29.025, 18.400],
  ["M9", 22.761, 6.400],
  ["M9", 22.761, 12.400],
  ["M9", 22.761, 18.400],
  ["M9", 16.497, 6.400],
  ["M9", 16.497, 12.400],
  ["M9", 16.497, 18.400],
  ["M9", 29.025, 76.400],
  ["M9", 29.025, 82.400],
  ["M9", 29.025, 88.400],
  ["M9", 22.761, 76.400],
  ["M9", 22.761, 82.400],
  ["M9", 22.761, 88.400],
  ["M9", 16.497, 76.400],
  ["M9", 16.497, 82.400],
  ["M9", 16.497, 88.400],
  ["M9", 29.025, 146.400],
  ["M9", 29.025, 152.400],
  ["M9", 29.025, 158.400],
  ["M9", 22.761, 146.400],
  ["M9", 22.761, 152.400],
  ["M9", 22.761, 158.400],
  ["M9", 16.497, 146.400],
  ["M9", 16.497, 152.400],
  ["M9", 16.497, 158.400],
  ["M9", 60.345, 41.400],
  ["M9", 60.345, 47.400],
  ["M9", 60.345, 53.400],
  ["M9", 54.081, 41.400],
  ["M9", 54.081, 47.400],
  ["M9", 54.081, 53.400],
  ["M9", 60.345, 111.400],
  ["M9", 60.345, 117.400],
  ["M9", 60.345, 123.400],
  ["M9", 54.081, 111.400],
  ["M9", 54.081, 117.400],
  ["M9", 54.081, 123.400],
  ["M9", 60.345, 181.400],
  ["M9", 60.345, 187.400],
  ["M9", 60.345, 193.400],
  ["M9", 54.081, 181.400],
  ["M9", 54.081, 187.400],
  ["M9", 54.081, 193.400],
  ["M9", 97.929, 6.400],
  ["M9", 97.929, 12.400],
  ["M9", 97.929, 18.400],
  ["M9", 91.665, 6.400],
  ["M9", 91.665, 12.400],
  ["M9", 91.665, 18.400],
  ["M9", 85.401, 6.400],
  ["M9", 85.401, 12.400],
  ["M9", 85.401, 18.400],
  ["M9", 97.929, 76.400],
  ["M9", 97.929, 82.400],
  ["M9", 97.929, 88.400],
  ["M9", 91.665, 76.400],
  ["M9", 91.665, 82.400],
  ["M9", 91.665, 88.400],
  ["M9", 85.401, 76.400],
  ["M9", 85.401, 82.400],
  ["M9", 85.401, 88.400],
  ["M9", 97.929, 146.400],
  ["M9", 97.929, 152.400],
  ["M9", 97.929, 158.400],
  ["M9", 91.665, 146.400],
  ["M9", 91.665, 152.400],
  ["M9", 91.665, 158.400],
  ["M9", 85.401, 146.400],
  ["M9", 85.401, 152.400],
  ["M9", 85.401, 158.400],
  ["M9", 135.513, 41.400],
  ["M9", 135.513, 47.400],
  ["M9", 135.513, 53.400],
  ["M9", 129.249, 41.400],
  ["M9", 129.249, 47.400],
  ["M9", 129.249, 53.400],
  ["M9", 122.985, 41.400],
  ["M9", 122.985, 47.400],
  ["M9", 122.985, 53.400],
  ["M9", 135.513, 111.400],
  ["M9", 135.513, 117.400],
  ["M9", 135.513, 123.400],
  ["M9", 129.249, 111.400],
  ["M9", 129.249, 117.400],
  ["M9", 129.249, 123.400],
  ["M9", 122.985, 111.400],
  ["M9", 122.985, 117.400],
  ["M9", 122.985, 123.400],
  ["M9", 135.513, 181.400],
  ["M9", 135.513, 187.400],
  ["M9", 135.513, 193.400],
  ["M9", 129.249, 181.400],
  ["M9", 129.249, 187.400],
  ["M9", 129.249, 193.400],
  ["M9", 122.985, 181.400],
  ["M9", 122.985, 187.400],
  ["M9", 122.985, 193.400],
  ["M9", 166.833, 6.400],
  ["M9", 166.833, 12.400],
  ["M9", 166.833, 18.400],
  ["M9", 160.569, 6.400],
  ["M9", 160.569, 12.400],
  ["M9", 160.569, 18.400],
  ["M9", 154.305, 6.400],
  ["M9", 154.305, 12.400],
  ["M9", 154.305, 18.400],
  ["M9", 166.833, 76.400],
  ["M9", 166.833, 82.400],
  ["M9", 166.833, 88.400],
  ["M9", 160.569, 76.400],
  ["M9", 160.569, 82.400],
  ["M9", 160.569, 88.400],
  ["M9", 154.305, 76.400],
  ["M9", 154.305, 82.400],
  ["M9", 154.305, 88.400],
  ["M9", 166.833, 146.400],
  ["M9", 166.833, 152.400],
  ["M9", 166.833, 158.400],
  ["M9", 160.569, 146.400],
  ["M9", 160.569, 152.400],
  ["M9", 160.569, 158.400],
  ["M9", 154.305, 146.400],
  ["M9", 154.305, 152.400],
  ["M9", 154.305, 158.400],
  ["M9", 204.417, 41.400],
  ["M9", 204.417, 47.400],
  ["M9", 204.417, 53.400],
  ["M9", 198.153, 41.400],
  ["M9", 198.153, 47.400],
  ["M9", 198.153, 53.400],
  ["M9", 191.889, 41.400],
  ["M9", 191.889, 47.400],
  ["M9", 191.889, 53.400],
  ["M9", 204.417, 111.400],
  ["M9", 204.417, 117.400],
  ["M9", 204.417, 123.400],
  ["M9", 198.153, 111.400],
  ["M9", 198.153, 117.400],
  ["M9", 198.153, 123.400],
  ["M9", 191.889, 111.400],
  ["M9", 191.889, 117.400],
  ["M9", 191.889, 123.400],
  ["M9", 204.417, 181.400],
  ["M9", 204.417, 187.400],
  ["M9", 204.417, 193.400],
  ["M9", 198.153, 181.400],
  ["M9", 198.153, 187.400],
  ["M9", 198.153, 193.400],
  ["M9", 191.889, 181.400],
  ["M9", 191.889, 187.400],
  ["M9", 191.889, 193.400],
  ["M9", 235.737, 6.400],
  ["M9", 235.737, 12.400],
  ["M9", 235.737, 18.400],
  ["M9", 229.473, 6.400],
  ["M9", 229.473, 12.400],
  ["M9", 229.473, 18.400],
  ["M9", 235.737, 76.400],
  ["M9", 235.737, 82.400],
  ["M9", 235.737, 88.400],
  ["M9", 229.473, 76.400],
  ["M9", 229.473, 82.400],
  ["M9", 229.473, 88.400],
  ["M9", 235.737, 146.400],
  ["M9", 235.737, 152.400],
  ["M9", 235.737, 158.400],
  ["M9", 229.473, 146.400],
  ["M9", 229.473, 152.400],
  ["M9", 229.473, 158.400],
  ["M9", 273.321, 41.400],
  ["M9", 273.321, 47.400],
  ["M9", 273.321, 53.400],
  ["M9", 267.057, 41.400],
  ["M9", 267.057, 47.400],
  ["M9", 267.057, 53.400],
  ["M9", 260.793, 41.400],
  ["M9", 260.793, 47.400],
  ["M9", 260.793, 53.400],
  ["M9", 273.321, 111.400],
  ["M9", 273.321, 117.400],
  ["M9", 273.321, 123.400],
  ["M9", 267.057, 111.400],
  ["M9", 267.057, 117.400],
  ["M9", 267.057, 123.400],
  ["M9", 260.793, 111.400],
  ["M9", 260.793, 117.400],
  ["M9", 260.793, 123.400],
  ["M9", 273.321, 181.400],
  ["M9", 273.321, 187.400],
  ["M9", 273.321, 193.400],
  ["M9", 267.057, 181.400],
  ["M9", 267.057, 187.400],
  ["M9", 267.057, 193.400],
  ["M9", 260.793, 181.400],
  ["M9", 260.793, 187.400],
  ["M9", 260.793, 193.400],
  ["M9", 310.905, 6.400],
  ["M9", 310.905, 12.400],
  ["M9", 310.905, 18.400],
  ["M9", 304.641, 6.400],
  ["M9", 304.641, 12.400],
  ["M9", 304.641, 18.400],
  ["M9", 298.377, 6.400],
  ["M9", 298.377, 12.400],
  ["M9", 298.377, 18.400],
  ["M9", 310.905, 76.400],
  ["M9", 310.905, 82.400],
  ["M9", 310.905, 88.400],
  ["M9", 304.641, 76.400],
  ["M9", 304.641, 82.400],
  ["M9", 304.641, 88.400],
  ["M9", 298.377, 76.400],
  ["M9", 298.377, 82.400],
  ["M9", 298.377, 88.400],
  ["M9", 310.905, 146.400],
  ["M9", 310.905, 152.400],
  ["M9", 310.905, 158.400],
  ["M9", 304.641, 146.400],
  ["M9", 304.641, 152.400],
  ["M9", 304.641, 158.400],
  ["M9", 298.377, 146.400],
  ["M9", 298.377, 152.400],
  ["M9", 298.377, 158.400],
  ["M9", 342.225, 41.400],
  ["M9", 342.225, 47.400],
  ["M9", 342.225, 53.400],
  ["M9", 335.961, 41.400],
  ["M9", 335.961, 47.400],
  ["M9", 335.961, 53.400],
  ["M9", 329.697, 41.400],
  ["M9", 329.697, 47.400],
  ["M9", 329.697, 53.400],
  ["M9", 342.225, 111.400],
  ["M9", 342.225, 117.400],
  ["M9", 342.225, 123.400],
  ["M9", 335.961, 111.400],
  ["M9", 335.961, 117.400],
  ["M9", 335.961, 123.400],
  ["M9", 329.697, 111.400],
  ["M9", 329.697, 117.400],
  ["M9", 329.697, 123.400],
  ["M9", 342.225, 181.400],
  ["M9", 342.225, 187.400],
  ["M9", 342.225, 193.400],
  ["M9", 335.961, 181.400],
  ["M9", 335.961, 187.400],
  ["M9", 335.961, 193.400],
  ["M9", 329.697, 181.400],
  ["M9", 329.697, 187.400],
  ["M9", 329.697, 193.400],
  ["M9", 379.809, 6.400],
  ["M9", 379.809, 12.400],
  ["M9", 379.809, 18.400],
  ["M9", 373.545, 6.400],
  ["M9", 373.545, 12.400],
  ["M9", 373.545, 18.400],
  ["M9", 367.281, 6.400],
  ["M9", 367.281, 12.400],
  ["M9", 367.281, 18.400],
  ["M9", 379.809, 76.400],
  ["M9", 379.809, 82.400],
  ["M9", 379.809, 88.400],
  ["M9", 373.545, 76.400],
  ["M9", 373.545, 82.400],
  ["M9", 373.545, 88.400],
  ["M9", 367.281, 76.400],
  ["M9", 367.281, 82.400],
  ["M9", 367.281, 88.400],
  ["M9", 379.809, 146.400],
  ["M9", 379.809, 152.400],
  ["M9", 379.809, 158.400],
  ["M9", 373.545, 146.400],
  ["M9", 373.545, 152.400],
  ["M9", 373.545, 158.400],
  ["M9", 367.281, 146.400],
  ["M9", 367.281, 152.400],
  ["M9", 367.281, 158.400],
  ["M9", 411.129, 41.400],
  ["M9", 411.129, 47.400],
  ["M9", 411.129, 53.400],
  ["M9", 404.865, 41.400],
  ["M9", 404.865, 47.400],
  ["M9", 404.865, 53.400],
  ["M9", 398.601, 41.400],
  ["M9", 398.601, 47.400],
  ["M9", 398.601, 53.400],
  ["M9", 411.129, 111.400],
  ["M9", 411.129, 117.400],
  ["M9", 411.129, 123.400],
  ["M9", 404.865, 111.400],
  ["M9", 404.865, 117.400],
  ["M9", 404.865, 123.400],
  ["M9", 398.601, 111.400],
  ["M9", 398.601, 117.400],
  ["M9", 398.601, 123.400],
  ["M9", 411.129, 181.400],
  ["M9", 411.129, 187.400],
  ["M9", 411.129, 193.400],
  ["M9", 404.865, 181.400],
  ["M9", 404.865, 187.400],
  ["M9", 404.865, 193.400],
  ["M9", 398.601, 181.400],
  ["M9", 398.601, 187.400],
  ["M9", 398.601, 193.400],
  ["M9", 448.713, 6.400],
  ["M9", 448.713, 12.400],
  ["M9", 448.713, 18.400],
  ["M9", 442.449, 6.400],
  ["M9", 442.449, 12.400],
  ["M9", 442.449, 18.400],
  ["M9", 436.185, 6.400],
  ["M9", 436.185, 12.400],
  ["M9", 436.185, 18.400],
  ["M9", 448.713, 76.400],
  ["M9", 448.713, 82.400],
  ["M9", 448.713, 88.400],
  ["M9", 442.449, 76.400],
  ["M9", 442.449, 82.400],
  ["M9", 442.449, 88.400],
  ["M9", 436.185, 76.400],
  ["M9", 436.185, 82.400],
  ["M9", 436.185, 88.400],
  ["M9", 448.713, 146.400],
  ["M9", 448.713, 152.400],
  ["M9", 448.713, 158.400],
  ["M9", 442.449, 146.400],
  ["M9", 442.449, 152.400],
  ["M9", 442.449, 158.400],
  ["M9", 436.185, 146.400],
  ["M9", 436.185, 152.400],
  ["M9", 436.185, 158.400],
  ["M9", 486.297, 41.400],
  ["M9", 486.297, 47.400],
  ["M9", 486.297, 53.400],
  ["M9", 480.033, 41.400],
  ["M9", 480.033, 47.400],
  ["M9", 480.033, 53.400],
  ["M9", 473.769, 41.400],
  ["M9", 473.769, 47.400],
  ["M9", 473.769, 53.400],
  ["M9", 486.297, 111.400],
  ["M9", 486.297, 117.400],
  ["M9", 486.297, 123.400],
  ["M9", 480.033, 111.400],
  ["M9", 480.033, 117.400],
  ["M9", 480.033, 123.400],
  ["M9", 473.769, 111.400],
  ["M9", 473.769, 117.400],
  ["M9", 473.769, 123.400],
  ["M9", 486.297, 181.400],
  ["M9", 486.297, 187.400],
  ["M9", 486.297, 193.400],
  ["M9", 480.033, 181.400],
  ["M9", 480.033, 187.400],
  ["M9", 480.033, 193.400],
  ["M9", 473.769, 181.400],
  ["M9", 473.769, 187.400],
  ["M9", 473.769, 193.400],
  ["M9", 248.265, 88.080],
]
sources.VSS = [
  ["M9", 25.893, 41.400],
  ["M9", 25.893, 47.400],
  ["M9", 25.893, 53.400],
  ["M9", 19.629, 41.400],
  ["M9", 19.629, 47.400],
  ["M9", 19.629, 53.400],
  ["M9", 13.365, 41.400],
  ["M9", 13.365, 47.400],
  ["M9", 13.365, 53.400],
  ["M9", 25.893, 111.400],
  ["M9", 25.893, 117.400],
  ["M9", 25.893, 123.400],
  ["M9", 19.629, 111.400],
  ["M9", 19.629, 117.400],
  ["M9", 19.629, 123.400],
  ["M9", 13.365, 111.400],
  ["M9", 13.365, 117.400],
  ["M9", 13.365, 123.400],
  ["M9", 25.893, 181.400],
  ["M9", 25.893, 187.400],
  ["M9", 25.893, 193.400],
  ["M9", 19.629, 181.400],
  ["M9", 19.629, 187.400],
  ["M9", 19.629, 193.400],
  ["M9", 13.365, 181.400],
  ["M9", 13.365, 187.400],
  ["M9", 13.365, 193.400],
  ["M9", 63.477, 6.400],
  ["M9", 63.477, 12.400],
  ["M9", 63.477, 18.400],
  ["M9", 57.213, 6.400],
  ["M9", 57.213, 12.400],
  ["M9", 57.213, 18.400],
  ["M9", 50.949, 6.400],
  ["M9", 50.949, 12.400],
  ["M9", 50.949, 18.400],
  ["M9", 63.477, 76.400],
  ["M9", 63.477, 82.400],
  ["M9", 63.477, 88.400],
  ["M9", 57.213, 76.400],
  ["M9", 57.213, 82.400],
  ["M9", 57.213, 88.400],
  ["M9", 50.949, 76.400],
  ["M9", 50.949, 82.400],
  ["M9", 50.949, 88.400],
  ["M9", 63.477, 146.400],
  ["M9", 63.477, 152.400],
  ["M9", 63.477, 158.400],
  ["M9", 57.213, 146.400],
  ["M9", 57.213, 152.400],
  ["M9", 57.213, 158.400],
  ["M9", 50.949, 146.400],
  ["M9", 50.949, 152.400],
  ["M9", 50.949, 158.400],
  ["M9", 101.061, 41.400],
  ["M9", 101.061, 47.400],
  ["M9", 101.061, 53.400],
  ["M9", 94.797, 41.400],
  ["M9", 94.797, 47.400],
  ["M9", 94.797, 53.400],
  ["M9", 88.533, 41.400],
  ["M9", 88.533, 47.400],
  ["M9", 88.533, 53.400],
  ["M9", 101.061, 111.400],
  ["M9", 101.061, 117.400],
  ["M9", 101.061, 123.400],
  ["M9", 94.797, 111.400],
  ["M9", 94.797, 117.400],
  ["M9", 94.797, 123.400],
  ["M9", 88.533, 111.400],
  ["M9", 88.533, 117.400],
  ["M9", 88.533, 123.400],
  ["M9", 101.061, 181.400],
  ["M9", 101.061, 187.400],
  ["M9", 101.061, 193.400],
  ["M9", 94.797, 181.400],
  ["M9", 94.797, 187.400],
  ["M9", 94.797, 193.400],
  ["M9", 88.533, 181.400],
  ["M9", 88.533, 187.400],
  ["M9", 88.533, 193.400],
  ["M9", 132.381, 6.400],
  ["M9", 132.381, 12.400],
  ["M9", 132.381, 18.400],
  ["M9", 126.117, 6.400],
  ["M9", 126.117, 12.400],
  ["M9", 126.117, 18.400],
  ["M9", 119.853, 6.400],
  ["M9", 119.853, 12.400],
  ["M9", 119.853, 18.400],
  ["M9", 132.381, 76.400],
  ["M9", 132.381, 82.400],
  ["M9", 132.381, 88.400],
  ["M9", 126.117, 76.400],
  ["M9", 126.117, 82.400],
  ["M9", 126.117, 88.400],
  ["M9", 119.853, 76.400],
  ["M9", 119.853, 82.400],
  ["M9", 119.853, 88.400],
  ["M9", 132.381, 146.400],
  ["M9", 132.381, 152.400],
  ["M9", 132.381, 158.400],
  ["M9", 126.117, 146.400],
  ["M9", 126.117, 152.400],
  ["M9", 126.117, 158.400],
  ["M9", 119.853, 146.400],
  ["M9", 119.853, 152.400],
  ["M9", 119.853, 158.400],
  ["M9", 169.965, 41.400],
  ["M9", 169.965, 47.400],
  ["M9", 169.965, 53.400],
  ["M9", 163.701, 41.400],
  ["M9", 163.701, 47.400],
  ["M9", 163.701, 53.400],
  ["M9", 157.437, 41.400],
  ["M9", 157.437, 47.400],
  ["M9", 157.437, 53.400],
  ["M9", 169.965, 111.400],
  ["M9", 169.965, 117.400],
  ["M9", 169.965, 123.400],
  ["M9", 163.701, 111.400],
  ["M9", 163.701, 117.400],
  ["M9", 163.701, 123.400],
  ["M9", 157.437, 111.400],
  ["M9", 157.437, 117.400],
  ["M9", 157.437, 123.400],
  ["M9", 169.965, 181.400],
  ["M9", 169.965, 187.400],
  ["M9", 169.965, 193.400],
  ["M9", 163.701, 181.400],
  ["M9", 163.701, 187.400],
  ["M9", 163.701, 193.400],
  ["M9", 157.437, 181.400],
  ["M9", 157.437, 187.400],
  ["M9", 157.437, 193.400],
  ["M9", 201.285, 6.400],
  ["M9", 201.285, 12.400],
  ["M9", 201.285, 18.400],
  ["M9", 195.021, 6.400],
  ["M9", 195.021, 12.400],
  ["M9", 195.021, 18.400],
  ["M9", 188.757, 6.400],
  ["M9", 188.757, 12.400],
  ["M9", 188.757, 18.400],
  ["M9", 201.285, 76.400],
  ["M9", 201.285, 82.400],
  ["M9", 201.285, 88.400],
  ["M9", 195.021, 76.400],
  ["M9", 195.021, 82.400],
  ["M9", 195.021, 88.400],
  ["M9", 188.757, 76.400],
  ["M9", 188.757, 82.400],
  ["M9", 188.757, 88.400],
  ["M9", 201.285, 146.400],
  ["M9", 201.285, 152.400],
  ["M9", 201.285, 158.400],
  ["M9", 195.021, 146.400],
  ["M9", 195.021, 152.400],
  ["M9", 195.021, 158.400],
  ["M9", 188.757, 146.400],
  ["M9", 188.757, 152.400],
  ["M9", 188.757, 158.400],
  ["M9", 238.869, 41.400],
  ["M9", 238.869, 47.400],
  ["M9", 238.869, 53.400],
  ["M9", 232.605, 41.400],
  ["M9", 232.605, 47.400],
  ["M9", 232.605, 53.400],
  ["M9", 226.341, 41.400],
  ["M9", 226.341, 47.400],
  ["M9", 226.341, 53.400],
  ["M9", 238.869, 111.400],
  ["M9", 238.869, 117.400],
  ["M9", 238.869, 123.400],
  ["M9", 232.605, 111.400],
  ["M9", 232.605, 117.400],
  ["M9", 232.605, 123.400],
  ["M9", 226.341, 111.400],
  ["M9", 226.341, 117.400],
  ["M9", 226.341, 123.400],
  ["M9", 238.869, 181.400],
  ["M9", 238.869, 187.400],
  ["M9", 238.869, 193.400],
  ["M9", 232.605, 181.400],
  ["M9", 232.605, 187.400],
  ["M9", 232.605, 193.400],
  ["M9", 226.341, 181.400],
  ["M9", 226.341, 187.400],
  ["M9", 226.341, 193.400],
  ["M9", 270.189, 6.400],
  ["M9", 270.189, 12.400],
  ["M9", 270.189, 18.400],
  ["M9", 263.925, 6.400],
  ["M9", 263.925, 12.400],
  ["M9", 263.925, 18.400],
  ["M9", 270.189, 76.400],
  ["M9", 270.189, 82.400],
  ["M9", 270.189, 88.400],
  ["M9", 263.925, 76.400],
  ["M9", 263.925, 82.400],
  ["M9", 263.925, 88.400],
  ["M9", 270.189, 146.400],
  ["M9", 270.189, 152.400],
  ["M9", 270.189, 158.400],
  ["M9", 263.925, 146.400],
  ["M9", 263.925, 152.400],
  ["M9", 263.925, 158.400],
  ["M9", 307.773, 41.400],
  ["M9", 307.773, 47.400],
  ["M9", 307.773, 53.400],
  ["M9", 301.509, 41.400],
  ["M9", 301.509, 47.400],
  ["M9", 301.509, 53.400],
  ["M9", 295.245, 41.400],
  ["M9", 295.245, 47.400],
  ["M9", 295.245, 53.400],
  ["M9", 307.773, 111.400],
  ["M9", 307.773, 117.400],
  ["M9", 307.773, 123.400],
  ["M9", 301.509, 111.400],
  ["M9", 301.509, 117.400],
  ["M9", 301.509, 123.400],
  ["M9", 295.245, 111.400],
  ["M9", 295.245, 117.400],
  ["M9", 295.245, 123.400],
  ["M9", 307.773, 181.400],
  ["M9", 307.773, 187.400],
  ["M9", 307.773, 193.400],
  ["M9", 301.509, 181.400],
  ["M9", 301.509, 187.400],
  ["M9", 301.509, 193.400],
  ["M9", 295.245, 181.400],
  ["M9", 295.245, 187.400],
  ["M9", 295.245, 193.400],
  ["M9", 345.357, 6.400],
  ["M9", 345.357, 12.400],
  ["M9", 345.357, 18.400],
  ["M9", 339.093, 6.400],
  ["M9", 339.093, 12.400],
  ["M9", 339.093, 18.400],
  ["M9", 332.829, 6.400],
  ["M9", 332.829, 12.400],
  ["M9", 332.829, 18.400],
  ["M9", 345.357, 76.400],
  ["M9", 345.357, 82.400],
  ["M9", 345.357, 88.400],
  ["M9", 339.093, 76.400],
  ["M9", 339.093, 82.400],
  ["M9", 339.093, 88.400],
  ["M9", 332.829, 76.400],
  ["M9", 332.829, 82.400],
  ["M9", 332.829, 88.400],
  ["M9", 345.357, 146.400],
  ["M9", 345.357, 152.400],
  ["M9", 345.357, 158.400],
  ["M9", 339.093, 146.400],
  ["M9", 339.093, 152.400],
  ["M9", 339.093, 158.400],
  ["M9", 332.829, 146.400],
  ["M9", 332.829, 152.400],
  ["M9", 332.829, 158.400],
  ["M9", 376.677, 41.400],
  ["M9", 376.677, 47.400],
  ["M9", 376.677, 53.400],
  ["M9", 370.413, 41.400],
  ["M9", 370.413, 47.400],
  ["M9", 370.413, 53.400],
  ["M9", 364.149, 41.400],
  ["M9", 364.149, 47.400],
  ["M9", 364.149, 53.400],
  ["M9", 376.677, 111.400],
  ["M9", 376.677, 117.400],
  ["M9", 376.677, 123.400],
  ["M9", 370.413, 111.400],
  ["M9", 370.413, 117.400],
  ["M9", 370.413, 123.400],
  ["M9", 364.149, 111.400],
  ["M9", 364.149, 117.400],
  ["M9", 364.149, 123.400],
  ["M9", 376.677, 181.400],
  ["M9", 376.677, 187.400],
  ["M9", 376.677, 193.400],
  ["M9", 370.413, 181.400],
  ["M9", 370.413, 187.400],
  ["M9", 370.413, 193.400],
  ["M9", 364.149, 181.400],
  ["M9", 364.149, 187.400],
  ["M9", 364.149, 193.400],
  ["M9", 414.261, 6.400],
  ["M9", 414.261, 12.400],
  ["M9", 414.261, 18.400],
  ["M9", 407.997, 6.400],
  ["M9", 407.997, 12.400],
  ["M9", 407.997, 18.400],
  ["M9", 401.733, 6.400],
  ["M9", 401.733, 12.400],
  ["M9", 401.733, 18.400],
  ["M9", 414.261, 76.400],
  ["M9", 414.261, 82.400],
  ["M9", 414.261, 88.400],
  ["M9", 407.997, 76.400],
  ["M9", 407.997, 82.400],
  ["M9", 407.997, 88.400],
  ["M9", 401.733, 76.400],
  ["M9", 401.733, 82.400],
  ["M9", 401.733, 88.400],
  ["M9", 414.261, 146.400],
  ["M9", 414.261, 152.400],
  ["M9", 414.261, 158.400],
  ["M9", 407.997, 146.400],
  ["M9", 407.997, 152.400],
  ["M9", 407.997, 158.400],
  ["M9", 401.733, 146.400],
  ["M9", 401.733, 152.400],
  ["M9", 401.733, 158.400],
  ["M9", 445.581, 41.400],
  ["M9", 445.581, 47.400],
  ["M9", 445.581, 53.400],
  ["M9", 439.317, 41.400],
  ["M9", 439.317, 47.400],
  ["M9", 439.317, 53.400],
  ["M9", 445.581, 111.400],
  ["M9", 445.581, 117.400],
  ["M9", 445.581, 123.400],
  ["M9", 439.317, 111.400],
  ["M9", 439.317, 117.400],
  ["M9", 439.317, 123.400],
  ["M9", 445.581, 181.400],
  ["M9", 445.581, 187.400],
  ["M9", 445.581, 193.400],
  ["M9", 439.317, 181.400],
  ["M9", 439.317, 187.400],
  ["M9", 439.317, 193.400],
  ["M9", 483.165, 6.400],
  ["M9", 483.165, 12.400],
  ["M9", 483.165, 18.400],
  ["M9", 476.901, 6.400],
  ["M9", 476.901, 12.400],
  ["M9", 476.901, 18.400],
  ["M9", 470.637, 6.400],
  ["M9", 470.637, 12.400],
  ["M9", 470.637, 18.400],
  ["M9", 483.165, 76.400],
  ["M9", 483.165, 82.400],
  ["M9", 483.165, 88.400],
  ["M9", 476.901, 76.400],
  ["M9", 476.901, 82.400],
  ["M9", 476.901, 88.400],
  ["M9", 470.637, 76.400],
  ["M9", 470.637, 82.400],
  ["M9", 470.637, 88.400],
  ["M9", 483.165, 146.400],
  ["M9", 483.165, 152.400],
  ["M9", 483.165, 158.400],
  ["M9", 476.901, 146.400],
  ["M9", 476.901, 152.400],
  ["M9", 476.901, 158.400],
  ["M9", 470.637, 146.400],
  ["M9", 470.637, 152.400],
  ["M9", 470.637, 158.400],
  ["M9", 251.397, 88.080],
]
