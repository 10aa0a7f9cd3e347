s/offset_binary_q <= 1'b0;/offset_binary_q <= offset_binary_q;/
