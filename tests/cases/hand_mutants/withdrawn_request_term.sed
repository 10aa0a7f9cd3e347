s/^  assign withdrawn = withdrawn_q || !request_synchronized;/  assign withdrawn = withdrawn_q;/
