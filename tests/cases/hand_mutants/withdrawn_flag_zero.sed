s/^  assign withdrawn = withdrawn_q || !request_synchronized;/  assign withdrawn = 1'b0;/
