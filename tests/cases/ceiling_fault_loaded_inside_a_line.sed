# deliberate test bug: the active ceilings load in every cycle, also inside a line
s/if (!in_line_next) begin/if (1'b1) begin/
