# deliberate test bug: a write to CODE_MAX_W lands in the B ceiling
s/code_max\[0\] <= hold_wdata/code_max[3] <= hold_wdata/
