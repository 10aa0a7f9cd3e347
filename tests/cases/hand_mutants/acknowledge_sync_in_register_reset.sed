/u_acknowledge_sync (/,/);/s/(1'b0)/(reset)/
