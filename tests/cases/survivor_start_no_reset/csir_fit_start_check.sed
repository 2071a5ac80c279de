# no reset at power-up, so the sequencer and the fit start in any phase
/first_reset: assume/d
