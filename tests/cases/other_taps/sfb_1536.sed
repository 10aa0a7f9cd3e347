# bank 2 takes the window data of bank 1
s/\.write_data   (transport\[2\])/.write_data   (transport[1])/
