# one settling cycle fewer than the history rows need after reset
s/localparam \[3:0\] SETTLE = RMW_SPAN;/localparam [3:0] SETTLE = RMW_SPAN - 2;/
