/^  \/\/ response$/,/^  end$/s/^    if (state_q == EXECUTE) begin$/    if (reset) begin\n      response_data_q <= '0;\n    end else if (state_q == EXECUTE) begin/
