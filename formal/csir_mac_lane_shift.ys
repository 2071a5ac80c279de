# The MAC lane against the release 1.1 lane with its product shift at zero.
# Registers and wires of equal name are paired. equiv_induct shows that once
# the paired signals have agreed for two cycles they agree on every later
# cycle, for every input. Three steps reach back through the release lane's
# two shift registers, which load the zero and have no partner.
read_verilog -sv formal/csir_mac_lane_release.v
read_verilog -sv rtl/csir_mac_lane.v
proc

# every engine drove the shift at zero
delete -input csir_mac_lane_release/pshift
cd csir_mac_lane_release
connect -set pshift 2'b00
cd
opt_clean

equiv_make csir_mac_lane_release csir_mac_lane equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
