# A layout changed after the last sign-off run, whose parasitics are then of the old one.
FINAL_DEF=tests/cases/hold_buffers_padded.def
