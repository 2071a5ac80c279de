s/(phase <= A_PHASE_WAIT)) || start || !rst_n;/(phase <= A_PHASE_WAIT)) || !rst_n;/
