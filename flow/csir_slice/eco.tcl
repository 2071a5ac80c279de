# ECO edits on the routed database

# timing repair on extracted wires
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
