# the engine gate ignores start
s/wire engine_enable = start || /wire engine_enable = /
