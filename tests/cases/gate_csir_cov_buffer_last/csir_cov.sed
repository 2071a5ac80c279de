# the buffer's gate misses the last antenna of a capture pass
s/\.ENA  (data_valid && data_capture),/.ENA  (data_valid \&\& data_capture \&\& !data_last),/
