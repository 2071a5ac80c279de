# the same mutant on lane 1's write into field 1, which its first pass makes
s/record_row_48/record_row_24/
