# Accumulation partition sign-off
include = "signoff/acq_accum.limits.toml"
design = "designs/acq_accum.json"

[files]
synth = "build/acq_accum/synth/acq_accum.v"
def = "build/acq_accum/final.def"
gds = "build/acq_accum/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_accum.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acq_accum.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/acq_accum.sdc"]

# Port budgets as the constraints set them, by port group (derived in doc/plan.rst). Named
# entries come ahead of the catch-all.
[[timing.port]]
name = ["bin_*"]
input_pct = [0, 70]

[[timing.port]]
name = ["config_accept", "report_ready"]
input_pct = [0, 70]

[[timing.port]]
name = ["rst_n"]
input_pct = [0, 65]

[[timing.port]]
name = ["bist_enable", "bist_write", "bist_read", "bist_address*", "bist_background*"]
input_pct = [0, 75]

[[timing.port]]
name = ["bist_fail"]
output_pct = [0, 65]

[[timing.port]]
name = ["report_valid", "report_data*"]
output_pct = [0, 60]

[[timing.port]]
name = ["ring_rst_n", "ring_in", "ring_shift", "ring_capture", "ring_update"]
input_pct = [0, 30]

[[timing.port]]
name = ["ring_out"]
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_segment.u_ring_reset_sync.meta"]
reason = "ring_rst_n is synchronous to ring_clk at the pin and reaches the clk domain only through the two-flop synchronizer whose output lets clk accept ring requests"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_segment.capture_request", "u_ring_segment.capture_ack", "u_ring_segment.clk_in_reset"]
reason = "the capture request and acknowledge toggles and the stretched clk reset cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_segment.snapshot*"]
reason = "the snapshot has no reset and loads only as capture_ack toggles, and the shift register loads it at the third or fourth ring_clk edge after that toggle, once the toggle has passed its synchronizer and before any new request, so it is still at the load under either reset alone (assertion snapshot_held)"

[[crossing]]
scheme = "other"
from = ["u_ring_segment.shadow*"]
reason = "the shadow changes only at an update, at least 16 ring_clk cycles apart, or when ring_rst_n clears it, and pending and working take it with config_accept 7 clk edges after the spine segment catches the update toggle, about 8 clk cycles after the update's ring_clk edge, so a ring_rst_n seen at the next ring_clk edge (10 clk cycles at 100 MHz) leaves about 2 clk cycles of margin"

[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 2.5
