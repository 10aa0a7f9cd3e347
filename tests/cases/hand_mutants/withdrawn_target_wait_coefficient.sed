/^          if (coefficient_done && withdrawn) begin/,/^          end else if (coefficient_done) begin/s/^            state_q <= WAIT_REQUEST;/            state_q <= WAIT_COEFFICIENT;/
