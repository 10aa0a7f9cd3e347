# bank 4 takes the window data of bank 3, which the workload sees
s/\.write_data   (transport\[4\])/.write_data   (transport[3])/
