s/events_q <= '0;/events_q <= events_q;/
