# a slot bound taken also while op1 holds no operation, though op1_aslot has no reset
s/u_a_keep (.A(op1_valid),/u_a_keep (.A(a_read),/
