# the same mutant on field 2, which slot 3's sum follows before the write-back
s/cov_wdata\[127:96\]/cov_wdata[95:64]/
