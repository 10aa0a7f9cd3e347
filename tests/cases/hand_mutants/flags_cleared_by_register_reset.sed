/sfb_counters u_counters (/,/);/s/(core_reset)/(core_reset || register_reset)/
