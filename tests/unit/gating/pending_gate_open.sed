/u_cg_pending (/,/);/ s/\.test_enable (test_enable)/.test_enable (m == 0 ? 1'b1 : test_enable)/
