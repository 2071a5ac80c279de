# the clock stops as soon as a reset ends, before the tags have settled
s/ || (settle != 4'd0)//
