# Repair on the extracted routes with the router's own command, which routes and extracts again
# after each round and takes back a round that loses slack, hold or limits.
proc routed_repair {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
