# the gate closes as soon as the engine has drained
s/\.ENA  (engine_busy || (settle_count != 4'd0)),/.ENA  (engine_busy),/
