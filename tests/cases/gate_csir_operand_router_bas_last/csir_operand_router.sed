s/ || (mem_bas_ce != 2'd0) || mem_bas_we || reset_enable;/ || reset_enable;/
