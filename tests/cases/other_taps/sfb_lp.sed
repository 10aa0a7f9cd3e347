# bank 4 takes the window data of bank 3, in the low-power RTL
s/\.write_data   (transport\[4\])/.write_data   (transport[3])/
