# Lane 2's XOR is left out: its DAC register keeps 1.0's sign bit in offset binary too.
s/^foreach lane {0 1 2 3} {$/foreach lane {0 1 3} {/
