# Counters 0 and 1 trade names in the netlist, so the names no longer follow the function.
s/\\counter\[0\]\.count_q\[/\\counter[9].count_q[/
s/\\counter\[1\]\.count_q\[/\\counter[0].count_q[/
s/\\counter\[9\]\.count_q\[/\\counter[1].count_q[/
