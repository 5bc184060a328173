/\\u_bank_gate\.u_gate /s/\.ENA([^)]*)/.ENA(1'b1)/
