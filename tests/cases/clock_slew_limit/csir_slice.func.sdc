# The slice's functional constraints with a clock-path slew limit of 60 ps,
# which the memories' clock pins exceed at the slow corner
source constraints/csir_slice.func.sdc
set_max_transition 60 -clock_path [all_clocks]
