# Top power and IR drop under memory BIST
# A run of its own beside signoff/acq_top.toml, with its layout, limits and bump feed points. The
# activity is that of the bench's bist_idle run over one march, given as plusargs since release
# 2.0's sign-off bench leaves that run to make bench-rest, and each partition counts with 61.9 mW,
# at or above what signoff/acq_accum_bist.toml gives over its own first march (61.59 mW in release
# 2.1, run 14).
include = "signoff/acq_top.toml"
name = "acq_top_bist"

[power]
mode = "bist"
workload = "+test=bist_idle"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
macro_mw.acq_accum = 61.9
