# laypnr hooks of the flow

# List the failing paths by register after placement
proc hook_place {} {
  report_failing_paths -format tsv -file $::results/place.failing.tsv
}
