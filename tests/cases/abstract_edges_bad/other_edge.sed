# expect: ^abstract FAIL: 1 pins off their released edge or layer, first reg_ack: west M5
# reg_ack moved from the north edge to the west edge
/^  PIN reg_ack$/,/^  END reg_ack$/s/RECT .*;/RECT  0 30.012 0.084 30.036 ;/
