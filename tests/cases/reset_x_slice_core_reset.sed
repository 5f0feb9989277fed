/u_core_reset/,/);/s/\.rst_n (core_rst_n)/.rst_n (1'b1)/
