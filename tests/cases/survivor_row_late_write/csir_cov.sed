# write-back one cycle later, so the next row's first sum can come between
s/localparam RMW_SPAN = MEM_LATENCY + 7;/localparam RMW_SPAN = MEM_LATENCY + 8;/
