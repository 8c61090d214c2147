/u_cg\.u_icg /,/;/ s/\.ENA([^)]*)/.ENA(1'b1)/
