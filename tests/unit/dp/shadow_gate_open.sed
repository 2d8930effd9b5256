/g_shadow/,/endmodule/ s/\.test_enable (test_enable)/.test_enable (n == 0 ? 1'b1 : test_enable)/
