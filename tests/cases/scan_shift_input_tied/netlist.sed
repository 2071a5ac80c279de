# One slice flop whose scan input is tied low: its chain ends at the flop
# before it, and the rest of the chain is left on no chain.
/\\est_data\[100\]\$_DFFE_PP_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
