# The layout's chain description with the scan groups 0 and 1 named the other way round. Both
# groups hold 2,556 flops, so every shift edge still clocks one whole described group, and only
# the capture rule can tell: capture group 0, loaded through the TAP, clocks flops that the
# description puts in group 1.
s/^\(chain [0-9]* group \)0 /\1X /
s/^\(chain [0-9]* group \)1 /\10 /
s/^\(chain [0-9]* group \)X /\11 /
