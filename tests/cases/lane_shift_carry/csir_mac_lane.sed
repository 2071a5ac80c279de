# the subtracted I term loses its carry-in, so I = k1 - k3 - 1
s/wire        i_carry = 1'b1;/wire        i_carry = 1'b0;/
