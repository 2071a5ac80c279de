# one settling cycle fewer than the result tag pipeline is long
s/localparam \[2:0\] SETTLE = RESULT;/localparam [2:0] SETTLE = RESULT - 1;/
