# the gate closes as soon as the engine is back in idle
s/\.ENA  (engine_busy || (settle_count != 3'd0)),/.ENA  (engine_busy),/
