# Spares and pins that the clip status ECO leaves alone, each found by a run of its stage: the
# router could not reach the spare's pin ("spare INSTANCE"), or a branch started from the pin lay
# against another net's held wires ("pin INSTANCE/PIN"). The stage prints the line to add.
spare spare_14_8
spare spare_7_8
spare spare_23_8
pin u_apb_regs._0676_/Y
