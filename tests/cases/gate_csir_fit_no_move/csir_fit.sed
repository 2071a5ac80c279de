# the antenna gate ignores the loader
s/wire antenna_enable = capture_state || move_window || /wire antenna_enable = capture_state || /
