# mutant 95 of the seed-5 draw on 1.1 read as the acknowledge alone: the dropped access is acknowledged as if done
/^          if (coefficient_done && withdrawn) begin/,/^          end else if (coefficient_done) begin/s/^            state_q <= WAIT_REQUEST;/            state_q <= WAIT_REQUEST; acknowledge_q <= 1'b1; response_refused_q <= 1'b0;/
