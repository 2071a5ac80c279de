s/wire       engine_enable = start || (phase != A_IDLE) || done/wire       engine_enable = start || done/
