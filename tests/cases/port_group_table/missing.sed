/^figure flat ff shift edge scan u_slice3 hold_ps /d
