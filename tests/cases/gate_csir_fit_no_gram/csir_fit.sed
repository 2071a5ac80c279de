# the factor gate ignores the Gram captures
s/wire factor_enable = capture_gram || capture_slot;/wire factor_enable = capture_slot;/
