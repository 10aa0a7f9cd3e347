/START: begin/,/end else if (first_hop)/s/drain_q <= DRAIN_DELAY;/drain_q <= DRAIN_DELAY + 4'd1;/
