include = "signoff/pds_seq.limits.toml"
design = "designs/pds_seq.json"

[files]
synth = "build/pds_seq/results/asap7/pds_seq/base/1_2_yosys.v"
odb = "build/pds_seq/results/asap7/pds_seq/base/6_final.odb"
gds = "build/pds_seq/results/asap7/pds_seq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pds_seq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_seq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The bench is the top's, so the other levels' memories and the sensor need their models here too.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["tb/pds_sensor_pkg.sv", "tb/thermal_sensor_model.sv"]

# Burst commands against every AR address bit: each base register with bit 39 set, with a value and its
# complement, an offset and its complement, carries into bits 39:20, a sum that wraps modulo 2^40, and
# bursts split at 4 KB boundaries, all compared in full with the addresses the commands give. The bench
# is the top's, so it names the top's other RTL and models as the design's bench does.
[[extra_bench]]
top = "axi_address_tb"
files = ["tb/models/fakeregfile_64x64.v", "tb/models/fakeregfile_128x64.v", "tb/pds_sensor_pkg.sv",
         "tb/thermal_sensor_model.sv", "rtl/pds_ram_64x64_1r1w.v", "rtl/pds_ram_128x64_1r1w.v",
         "rtl/slice_rdport.v", "rtl/slice_wbpipe.v", "rtl/slice_wq.v", "rtl/slice_arb.v", "rtl/pds_slice.v",
         "rtl/top_reset.v", "rtl/top_pkt.v", "rtl/top_status.v", "rtl/top_wnet.v", "rtl/top_sensor_if.v",
         "rtl/pds_top.v", "tb/axi_mem.sv", "tb/axi_monitor.sv", "tests/axi_address_tb.sv"]
plusargs = ["+seed=1"]

# AXI read requests are whole 16-byte beats (address bits 3:0 zero, ARSIZE 4), incrementing bursts of at
# most 16 beats (ARLEN bits 7:4 zero) and carry the burst engine's number in the low ID bits; the beat
# counters know where a burst ends, so RLAST is not read (Interface specification, Ports of pds_top).
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arsize", "axi_arburst", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arid[2]", "axi_arid[3]"]
reason = "16-byte aligned INCR bursts of at most 16 beats from at most four burst engines, as the interface specification fixes them"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "each burst engine counts its own beats, so the end of a burst is known without RLAST"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after placement"

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["launch_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pkt_*", "rb_*", "wn_*"]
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
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 3.030]
output_ns = [0.0, 3.030]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["launch_*"]
modes = ["shift"]
input_ns = [0.0, 3.100]
output_ns = [0.0, 3.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pkt_*", "rb_*", "wn_*"]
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
