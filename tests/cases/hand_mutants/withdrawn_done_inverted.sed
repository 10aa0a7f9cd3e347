s/^          if (coefficient_done \&\& withdrawn) begin/          if (!coefficient_done \&\& withdrawn) begin/
