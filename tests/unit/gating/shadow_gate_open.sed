/g_shadow/,/endmodule/ s/\.enable *(in_mark | write)/.enable (n == 1 ? 1'b1 : in_mark | write)/
