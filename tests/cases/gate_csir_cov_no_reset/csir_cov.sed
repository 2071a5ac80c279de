# reset no longer opens the gate
s/wire       engine_busy = !rst_n || start || running || pipeline_busy;/wire       engine_busy = start || running || pipeline_busy;/
