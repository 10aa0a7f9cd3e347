/u_offset_binary_sync (/,/);/s/(reset)/(1'b0)/
