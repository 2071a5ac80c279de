# One slice flop whose scan enable is tied low: the chains trace whole, and
# only the shift itself can show the fault.
/\\est_data\[100\]\$_DFFE_PP_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
