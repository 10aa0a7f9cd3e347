/if (request_q) begin/,/end else if (acknowledge_synchronized) begin/s/if (core_reset) begin/if (1'b0) begin/
