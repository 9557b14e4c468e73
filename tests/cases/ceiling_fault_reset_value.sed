# deliberate test bug: the ceilings reset to 1022
s/CODE_MAX_RESET  = 10'd1023/CODE_MAX_RESET  = 10'd1022/
