include = "signoff/pds_slice.limits.toml"
design = "designs/pds_slice.json"

[files]
synth = "build/pds_slice/results/asap7/pds_slice/base/1_2_yosys.v"
odb = "build/pds_slice/results/asap7/pds_slice/base/6_final.odb"
gds = "build/pds_slice/results/asap7/pds_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pds_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The bench is the top's, so the other levels' memories and the sensor need their models here too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["tb/pds_sensor_pkg.sv", "tb/thermal_sensor_model.sv"]

# Edges of each register-file macro's gated clock, which the outputs cannot show.
[[extra_bench]]
top = "slice_gate_tb"
files = ["tests/slice_gate_tb.sv"]
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after placement"

[[timing.port]]
name = ["ex_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["wn_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ex_*"]
modes = ["shift"]
input_ns = [0.0, 3.030]
output_ns = [0.0, 3.030]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["wn_*"]
modes = ["shift"]
input_ns = [0.0, 6.300]
output_ns = [0.0, 6.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.300]
output_ns = [0.0, 3.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
