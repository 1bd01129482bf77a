# Accumulation partition sign-off
include = "signoff/acq_accum.limits.toml"
design = "designs/acq_accum.json"

[files]
synth = "build/acq_accum/synth/acq_accum.v"
def = "build/acq_accum/place.def"

[[mode]]
name = "func"
sdc = ["constraints/acq_accum.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acq_accum.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/acq_accum.sdc"]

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
modes = ["func", "bist"]
reason = "the ring reset also enters a clk-domain synchronizer in the ring segment"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_segment.*"]
reason = "ring segment request, acknowledge and reset toggles cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_segment.shadow*", "u_ring_segment.snapshot*"]
reason = "shadow configuration is copied on config_accept long after an update, and the snapshot is loaded behind the synchronized acknowledge"

[power]
macro_mw.fakeregfile_64x64 = 2.5
