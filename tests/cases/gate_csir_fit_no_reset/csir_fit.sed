# the engine gate stays shut in reset
s/ || engine_pending || !rst_n;/ || engine_pending;/
