# the same mutant on lane 2's write into field 6, which its second pass makes
s/record_row_120/record_row_144/
