s/^      withdrawn_q <= withdrawn;/      withdrawn_q <= 1'b0;/
