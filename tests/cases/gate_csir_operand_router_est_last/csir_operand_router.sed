s/ || mem_est_ce || mem_est_we || reset_enable;/ || reset_enable;/
