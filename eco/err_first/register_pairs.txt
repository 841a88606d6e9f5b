# Registers of the release 2.1 fix that stand on spare flops, the same instances in both revisions
u_regs/err_kind[0] spare_68_flop
u_regs/err_kind[1] spare_67_flop
