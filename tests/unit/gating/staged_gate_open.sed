/u_cg_staged (/,/);/ s/\.enable *(carry_marks\[m\] | updater_marks\[m\])/.enable (m == $bits(marks_t) - 1 ? 1'b1 : carry_marks[m] | updater_marks[m])/
