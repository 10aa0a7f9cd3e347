s/^      withdrawn_q <= 1'b0;/      withdrawn_q <= 1'b1;/
s/^      withdrawn_q <= withdrawn;/      withdrawn_q <= 1'b1;/
