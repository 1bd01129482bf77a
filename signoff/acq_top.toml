# Top-level sign-off
include = "signoff/acq_top.limits.toml"
design = "design.json"

[files]
synth = "build/acq_top/synth/acq_top.v"
def = "build/acq_top/place.def"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/acq_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "acq_accum"
lef = "build/acq_accum/acq_accum.lef"
lib = { slow = "build/acq_accum/acq_accum_slow.lib", typical = "build/acq_accum/acq_accum_typical.lib", fast = "build/acq_accum/acq_accum_fast.lib" }

# Port budgets beyond the specification's: scan ports, the scan mode, drivers and loads
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "sample_*"
modes = ["scan"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "report_*"
modes = ["scan"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "both resets are asynchronous at the pins and pass two-flop synchronizers"

[power]
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.5
