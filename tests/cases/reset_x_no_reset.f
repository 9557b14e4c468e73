+reset_cycles=0
