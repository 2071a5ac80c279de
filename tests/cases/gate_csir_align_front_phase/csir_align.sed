s/(phase <= A_PHASE_WAIT))/(phase <= A_PHASE))/
