s/wire       front_enable = start || turn_finish;/wire       front_enable = turn_finish;/
