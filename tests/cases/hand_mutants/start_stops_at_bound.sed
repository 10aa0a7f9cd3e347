# a stop from the start state drains one cycle longer, so the core is idle in F+16
/START: begin/,/end else if (first_hop)/s/drain_q <= DRAIN_DELAY;/drain_q <= DRAIN_DELAY + 4'd1;/
