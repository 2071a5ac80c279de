# preload_on held between commands instead of cleared, so the reset's 1 stays
# until another engine's LOAD takes it on lane 0
s/^\( *preload_on\[index\] <= \)1'b0;$/\1preload_on[index];/
