s/wire       engine_enable = start || (phase/wire       engine_enable = (phase/
