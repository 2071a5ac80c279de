# the factor gate ignores the Gram captures
s/wire factor_enable = capture_gram || /wire factor_enable = /
