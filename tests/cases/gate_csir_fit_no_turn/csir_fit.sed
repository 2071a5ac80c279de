# the antenna gate ignores the write of cq
s/ || capture_turn || turn_write;/ || capture_turn;/
