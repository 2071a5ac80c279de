# the clock stops as soon as a reset ends, before the stages have filled
s/ || (settle != 4'd0)//
