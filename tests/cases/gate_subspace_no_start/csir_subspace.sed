# a start while the engine is idle does not open the clock
s/wire engine_enable = start || /wire engine_enable = /
