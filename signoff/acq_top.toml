# Top-level sign-off
include = "signoff/acq_top.limits.toml"
design = "design.json"

# The routed partition's views; -D partition=build/acq_accum takes the placed abstract
[vars]
partition = "build/acq_accum/views"

[files]
synth = "build/acq_top/synth/acq_top.v"
def = "build/acq_top/final.def"
gds = "build/acq_top/final.gds"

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
lef = "$partition/acq_accum.lef"
gds = "build/acq_accum/final.gds"
lib = { slow = "$partition/acq_accum_slow.lib", typical = "$partition/acq_accum_typical.lib", fast = "$partition/acq_accum_fast.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_segment.capture_ack", "u_ring_segment.capture_request", "u_ring_segment.clk_in_reset", "u_ring_segment.update_request"]
reason = "the spine segment's update and capture toggles, their acknowledge and the stretched clk reset cross through two-flop synchronizers, as in the partitions"

[[crossing]]
scheme = "qualified"
from = ["u_ring_segment.snapshot*"]
reason = "the status snapshot is frozen before the acknowledge toggles, and the shift register loads it only once that toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ring_segment.shadow*"]
to = ["u_spine_control.incoming*"]
reason = "the shadow changes only on a ring update and then stays still for at least 16 ring_clk cycles, while the spine samples it into its pending registers about 15 clk cycles after its synchronized update toggle"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.g_pipeline.pipeline[1]"]
to = ["u_ring_segment.u_ring_reset_sync.meta"]
reason = "the synchronized ring reset reaches the spine segment's clk side only through that segment's own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ring_reset_sync.g_pipeline.pipeline[1]"]
to = ["u_accum_ne.ring_rst_n", "u_accum_nw.ring_rst_n", "u_accum_se.ring_rst_n", "u_accum_sw.ring_rst_n"]
reason = "inside each partition ring_rst_n reaches the clk side only through the partition segment's own two-flop reset synchronizer, which the partition's sign-off lists"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["scan"]
reason = "in scan both resets are asynchronous at the pins as in func, and pass the same two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_accum_ne.scan_in*", "u_accum_nw.scan_in*", "u_accum_se.scan_in*", "u_accum_sw.scan_in*"]
modes = ["func", "bist"]
reason = "scan_en is held at 0 outside scan, so the partitions' chains ignore scan_in, and the constraints leave the scan ports' setup untimed in these modes"

# Supply bumps of 16 um at a 35 um pitch, VDD and VSS alternating, 15 columns by 4 rows centred on
# the die. Each pad feeds the M9 straps of its own net that lie under it, at three points along
# each strap (written by the ECO stage as build/acq_top/power_sources.toml). Each partition counts
# 73 mW, a vectorless estimate at TT with 10% input activity, since its own run has no power yet.
[power]
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.acq_accum = 73.0
sources.VDD = [
  ["M9", 17.080, 10.080],
  ["M9", 17.080, 16.080],
  ["M9", 17.080, 22.080],
  ["M9", 6.280, 10.080],
  ["M9", 6.280, 16.080],
  ["M9", 6.280, 22.080],
  ["M9", 81.880, 10.080],
  ["M9", 81.880, 16.080],
  ["M9", 81.880, 22.080],
  ["M9", 157.480, 10.080],
  ["M9", 157.480, 16.080],
  ["M9", 157.480, 22.080],
  ["M9", 146.680, 10.080],
  ["M9", 146.680, 16.080],
  ["M9", 146.680, 22.080],
  ["M9", 222.280, 10.080],
  ["M9", 222.280, 16.080],
  ["M9", 222.280, 22.080],
  ["M9", 297.880, 10.080],
  ["M9", 297.880, 16.080],
  ["M9", 297.880, 22.080],
  ["M9", 287.080, 10.080],
  ["M9", 287.080, 16.080],
  ["M9", 287.080, 22.080],
  ["M9", 362.680, 10.080],
  ["M9", 362.680, 16.080],
  ["M9", 362.680, 22.080],
  ["M9", 438.280, 10.080],
  ["M9", 438.280, 16.080],
  ["M9", 438.280, 22.080],
  ["M9", 427.480, 10.080],
  ["M9", 427.480, 16.080],
  ["M9", 427.480, 22.080],
  ["M9", 503.080, 10.080],
  ["M9", 503.080, 16.080],
  ["M9", 503.080, 22.080],
  ["M9", 49.480, 45.080],
  ["M9", 49.480, 51.080],
  ["M9", 49.480, 57.080],
  ["M9", 114.280, 45.080],
  ["M9", 114.280, 51.080],
  ["M9", 114.280, 57.080],
  ["M9", 189.880, 45.080],
  ["M9", 189.880, 51.080],
  ["M9", 189.880, 57.080],
  ["M9", 254.680, 45.080],
  ["M9", 254.680, 51.080],
  ["M9", 254.680, 57.080],
  ["M9", 330.280, 45.080],
  ["M9", 330.280, 51.080],
  ["M9", 330.280, 57.080],
  ["M9", 395.080, 45.080],
  ["M9", 395.080, 51.080],
  ["M9", 395.080, 57.080],
  ["M9", 470.680, 45.080],
  ["M9", 470.680, 51.080],
  ["M9", 470.680, 57.080],
  ["M9", 17.080, 80.080],
  ["M9", 17.080, 86.080],
  ["M9", 17.080, 92.080],
  ["M9", 6.280, 80.080],
  ["M9", 6.280, 86.080],
  ["M9", 6.280, 92.080],
  ["M9", 81.880, 80.080],
  ["M9", 81.880, 86.080],
  ["M9", 81.880, 92.080],
  ["M9", 157.480, 80.080],
  ["M9", 157.480, 86.080],
  ["M9", 157.480, 92.080],
  ["M9", 146.680, 80.080],
  ["M9", 146.680, 86.080],
  ["M9", 146.680, 92.080],
  ["M9", 222.280, 80.080],
  ["M9", 222.280, 86.080],
  ["M9", 222.280, 92.080],
  ["M9", 297.880, 80.080],
  ["M9", 297.880, 86.080],
  ["M9", 297.880, 92.080],
  ["M9", 287.080, 80.080],
  ["M9", 287.080, 86.080],
  ["M9", 287.080, 92.080],
  ["M9", 362.680, 80.080],
  ["M9", 362.680, 86.080],
  ["M9", 362.680, 92.080],
  ["M9", 438.280, 80.080],
  ["M9", 438.280, 86.080],
  ["M9", 438.280, 92.080],
  ["M9", 427.480, 80.080],
  ["M9", 427.480, 86.080],
  ["M9", 427.480, 92.080],
  ["M9", 503.080, 80.080],
  ["M9", 503.080, 86.080],
  ["M9", 503.080, 92.080],
  ["M9", 49.480, 115.080],
  ["M9", 49.480, 121.080],
  ["M9", 49.480, 127.080],
  ["M9", 114.280, 115.080],
  ["M9", 114.280, 121.080],
  ["M9", 114.280, 127.080],
  ["M9", 189.880, 115.080],
  ["M9", 189.880, 121.080],
  ["M9", 189.880, 127.080],
  ["M9", 254.680, 115.080],
  ["M9", 254.680, 121.080],
  ["M9", 254.680, 127.080],
  ["M9", 330.280, 115.080],
  ["M9", 330.280, 121.080],
  ["M9", 330.280, 127.080],
  ["M9", 395.080, 115.080],
  ["M9", 395.080, 121.080],
  ["M9", 395.080, 127.080],
  ["M9", 470.680, 115.080],
  ["M9", 470.680, 121.080],
  ["M9", 470.680, 127.080],
]
sources.VSS = [
  ["M9", 46.280, 10.080],
  ["M9", 46.280, 16.080],
  ["M9", 46.280, 22.080],
  ["M9", 121.880, 10.080],
  ["M9", 121.880, 16.080],
  ["M9", 121.880, 22.080],
  ["M9", 111.080, 10.080],
  ["M9", 111.080, 16.080],
  ["M9", 111.080, 22.080],
  ["M9", 186.680, 10.080],
  ["M9", 186.680, 16.080],
  ["M9", 186.680, 22.080],
  ["M9", 262.280, 10.080],
  ["M9", 262.280, 16.080],
  ["M9", 262.280, 22.080],
  ["M9", 251.480, 10.080],
  ["M9", 251.480, 16.080],
  ["M9", 251.480, 22.080],
  ["M9", 327.080, 10.080],
  ["M9", 327.080, 16.080],
  ["M9", 327.080, 22.080],
  ["M9", 402.680, 10.080],
  ["M9", 402.680, 16.080],
  ["M9", 402.680, 22.080],
  ["M9", 391.880, 10.080],
  ["M9", 391.880, 16.080],
  ["M9", 391.880, 22.080],
  ["M9", 467.480, 10.080],
  ["M9", 467.480, 16.080],
  ["M9", 467.480, 22.080],
  ["M9", 13.880, 45.080],
  ["M9", 13.880, 51.080],
  ["M9", 13.880, 57.080],
  ["M9", 78.680, 45.080],
  ["M9", 78.680, 51.080],
  ["M9", 78.680, 57.080],
  ["M9", 154.280, 45.080],
  ["M9", 154.280, 51.080],
  ["M9", 154.280, 57.080],
  ["M9", 219.080, 45.080],
  ["M9", 219.080, 51.080],
  ["M9", 219.080, 57.080],
  ["M9", 294.680, 45.080],
  ["M9", 294.680, 51.080],
  ["M9", 294.680, 57.080],
  ["M9", 359.480, 45.080],
  ["M9", 359.480, 51.080],
  ["M9", 359.480, 57.080],
  ["M9", 435.080, 45.080],
  ["M9", 435.080, 51.080],
  ["M9", 435.080, 57.080],
  ["M9", 499.880, 45.080],
  ["M9", 499.880, 51.080],
  ["M9", 499.880, 57.080],
  ["M9", 46.280, 80.080],
  ["M9", 46.280, 86.080],
  ["M9", 46.280, 92.080],
  ["M9", 121.880, 80.080],
  ["M9", 121.880, 86.080],
  ["M9", 121.880, 92.080],
  ["M9", 111.080, 80.080],
  ["M9", 111.080, 86.080],
  ["M9", 111.080, 92.080],
  ["M9", 186.680, 80.080],
  ["M9", 186.680, 86.080],
  ["M9", 186.680, 92.080],
  ["M9", 262.280, 80.080],
  ["M9", 262.280, 86.080],
  ["M9", 262.280, 92.080],
  ["M9", 251.480, 80.080],
  ["M9", 251.480, 86.080],
  ["M9", 251.480, 92.080],
  ["M9", 327.080, 80.080],
  ["M9", 327.080, 86.080],
  ["M9", 327.080, 92.080],
  ["M9", 402.680, 80.080],
  ["M9", 402.680, 86.080],
  ["M9", 402.680, 92.080],
  ["M9", 391.880, 80.080],
  ["M9", 391.880, 86.080],
  ["M9", 391.880, 92.080],
  ["M9", 467.480, 80.080],
  ["M9", 467.480, 86.080],
  ["M9", 467.480, 92.080],
  ["M9", 13.880, 115.080],
  ["M9", 13.880, 121.080],
  ["M9", 13.880, 127.080],
  ["M9", 78.680, 115.080],
  ["M9", 78.680, 121.080],
  ["M9", 78.680, 127.080],
  ["M9", 154.280, 115.080],
  ["M9", 154.280, 121.080],
  ["M9", 154.280, 127.080],
  ["M9", 219.080, 115.080],
  ["M9", 219.080, 121.080],
  ["M9", 219.080, 127.080],
  ["M9", 294.680, 115.080],
  ["M9", 294.680, 121.080],
  ["M9", 294.680, 127.080],
  ["M9", 359.480, 115.080],
  ["M9", 359.480, 121.080],
  ["M9", 359.480, 127.080],
  ["M9", 435.080, 115.080],
  ["M9", 435.080, 121.080],
  ["M9", 435.080, 127.080],
  ["M9", 499.880, 115.080],
  ["M9", 499.880, 121.080],
  ["M9", 499.880, 127.080],
]
