/u_cg_active (/,/);/ s/\.enable *(apply_set)/.enable (1'b1)/
