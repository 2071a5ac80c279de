# One gate of the sequencer in the slice's layout netlist turned from AND into
# OR: the unit-by-unit equivalence must find the sequencer's registers apart.
s/^\( *\)AND2x2_ASAP7_75t_R \(\\u_sequencer\._0489_ \)/\1OR2x2_ASAP7_75t_R \2/
