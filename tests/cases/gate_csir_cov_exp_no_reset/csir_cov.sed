# reset no longer opens the exponent search's gate
s/\.ENA  (!rst_n || start || exp_start || (exp_step != 4'd0)),/.ENA  (start || exp_start || (exp_step != 4'd0)),/
