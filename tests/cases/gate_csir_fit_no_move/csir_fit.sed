# the antenna gate ignores the loader
s/wire antenna_enable = capture_state || step_time || /wire antenna_enable = capture_state || /
