# reset no longer opens the gate
s/wire       engine_busy = !rst_n || start || (state != STATE_IDLE);/wire       engine_busy = start || (state != STATE_IDLE);/
