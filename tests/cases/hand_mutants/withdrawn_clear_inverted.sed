s/^    if (reset || state_q != WAIT_COEFFICIENT) begin/    if (reset || state_q == WAIT_COEFFICIENT) begin/
