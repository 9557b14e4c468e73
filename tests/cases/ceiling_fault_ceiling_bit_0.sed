# deliberate test bug: bit 0 of a ceiling that caps a code is lost
s/? lane_code\[c\] : code_ceiling\[c\];/? lane_code[c] : {code_ceiling[c][9:1], 1'b1};/
