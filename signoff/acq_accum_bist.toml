# Partition power and IR drop under memory BIST
# A run of its own beside signoff/acq_accum.toml, with the same limits. The activity is that of the
# first march of the bench's bist run (both backgrounds), in which every bank is read or written on
# each cycle and each port's clock runs only for an access of that port.
include = "signoff/acq_accum.limits.toml"
name = "acq_accum_bist"
design = "designs/acq_accum.json"

[files]
synth = "build/acq_accum/synth/acq_accum.v"
def = "build/acq_accum/final.def"
gds = "build/acq_accum/final.gds"

[[mode]]
name = "bist"
sdc = ["constraints/acq_accum.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "bist"
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
macro_mw.fakeregfile_64x64 = 2.5
