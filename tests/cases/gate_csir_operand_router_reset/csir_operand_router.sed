s/wire reset_enable = reset_last || !rst_n;/wire reset_enable = !rst_n;/
