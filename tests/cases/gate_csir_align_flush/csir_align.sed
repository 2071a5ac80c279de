s/ || (flush_count != 4'd0) || !rst_n;/ || !rst_n;/
