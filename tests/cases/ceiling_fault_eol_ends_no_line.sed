# deliberate test bug: a word with eol does not end the line
s/lane_valid\[0\] ? !lane_eol\[0\]/lane_valid[0] ? 1'b1/
