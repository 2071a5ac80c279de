# one settling cycle fewer than the product tag pipeline is long
s/localparam \[2:0\] SETTLE = PRODUCT_LAST;/localparam [2:0] SETTLE = PRODUCT_LAST - 1;/
