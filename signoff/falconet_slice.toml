include = "signoff/falconet_slice.limits.toml"
design = "designs/falconet_slice.json"

[files]
synth = "build/falconet_slice/1_synth.v"
odb = "build/falconet_slice/6_final.odb"
gds = "build/falconet_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/falconet_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/falconet_slice.sdc"]

# The kit's SRAM Liberty charges every clock edge and pin toggle. These copies carry
# no internal power, so each macro counts once at the specification's figure below.
# The kit gives a typical view only. The slow and fast copies scale it by corner
# ratios of the kit's cells, so their timing is an estimate.
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/macros/fakeram_256x64_ss.lib", typical = "build/macros/fakeram_256x64.lib", fast = "build/macros/fakeram_256x64_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/macros/fakeregfile_64x64_ss.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64_ff.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

# Result bits the format never sets
[[allow]]
what = "constant_output"
names = ["res_data[0]", "res_data[1]", "res_data[2]", "res_data[14]", "res_data[16]", "res_data[17]", "res_data[18]", "res_data[30]", "res_data[32]", "res_data[33]", "res_data[34]", "res_data[46]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[62]"]
reason = "each FP16 channel holds an INT8 value times 2^-7, so its exponent is 8 to 15 (bit 14 clear) and its three lowest fraction bits are zero"

# Power is that of the power virus: the workload run's steady window, which the
# bench marks with its figures workload_start_ns and workload_end_ns. Over the whole
# run, set-up and drain included, the cells' power was 13% (slice) and 19% (top)
# below the window's.
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.6

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"

# Port budgets
# Each pin meets a spine_stage flop of the top, which takes 450 ps of the cycle outside
# in the functional mode and half the shift period in the shift mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
