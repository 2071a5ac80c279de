s/ || hop_rd_en_any || (mem_cov_ce/ || (mem_cov_ce/
