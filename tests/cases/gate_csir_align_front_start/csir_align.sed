s/wire       front_enable = start;/wire       front_enable = 1'b0;/
