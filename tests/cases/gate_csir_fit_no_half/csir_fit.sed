# the factor gate ignores the halves of the earlier bins' entries
s/ || capture_half || half_valid || / || capture_half || /
