/offset_binary_q <= 1'b0;/,/offset_binary_q <= offset_binary_synchronized;/s/end else if (core_idle) begin/end else begin/
