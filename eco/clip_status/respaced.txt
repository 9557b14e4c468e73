# Nets that the ECO stage routes anew with a wider spacing, so that switching neighbours couple less
# into them (flow/eco_clip_status.tcl, ECO_RESPACE). They are the 65 nets that the coupling glitch
# bound (make coupling_glitch) found over 25% of the supply on the ECO layout without this list, in
# run r19: 39 reset nets, most of them the core reset tree's, and 26 nets that hold flops' clear
# pins high through repair buffers. 43 of them have wires on Metal5, which they lose, since the
# router routes a whole net between its pins on Metal1 to Metal4; the stage lists each Metal5 and
# Via4 shape so lost, and signoff/ocmp_clip_status.toml names these nets under [frozen] except.
# At 1.0 um the respaced wires keep two free tracks or more to each side on Metal2 to Metal4.
leave Metal5
spacing Metal2 1.0
spacing Metal3 1.0
spacing Metal4 1.0
net net140
net net17
net net18984
net net19
net net197
net net198
net net199
net net214
net net258
net net316
net net336
net net337
net net374
net net391
net net392
net net395
net net470
net net486
net net629
net net647
net net699
net net705
net net78
net net79
net net794
net net881
net net893
net reset_tree_core_1_15_net
net reset_tree_core_1_18_net
net reset_tree_core_1_191_net
net reset_tree_core_1_204_net
net reset_tree_core_1_241_net
net reset_tree_core_1_353_net
net reset_tree_core_1_422_net
net reset_tree_core_1_425_net
net reset_tree_core_1_430_net
net reset_tree_core_1_437_net
net reset_tree_core_1_51_net
net reset_tree_core_1_5_net
net reset_tree_core_1_637_net
net reset_tree_core_1_657_net
net reset_tree_core_1_8_net
net reset_tree_core_2_0_net
net reset_tree_core_2_24_net
net reset_tree_core_2_25_net
net reset_tree_core_2_43_net
net reset_tree_core_2_48_net
net reset_tree_core_2_54_net
net reset_tree_core_2_56_net
net reset_tree_core_2_5_net
net reset_tree_core_2_79_net
net reset_tree_core_2_7_net
net reset_tree_core_2_82_net
net reset_tree_core_2_83_net
net reset_tree_core_3_0_net
net reset_tree_core_3_10_net
net reset_tree_core_3_2_net
net reset_tree_core_3_3_net
net reset_tree_core_3_4_net
net reset_tree_core_3_5_net
net reset_tree_core_3_6_net
net reset_tree_core_3_7_net
net reset_tree_core_4_0_net
net reset_tree_core_4_1_net
net reset_tree_core_root_net
