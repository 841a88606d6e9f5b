S1: first synthesis at 16 lanes
===============================

The first synthesis of the full RTL, with every unit and all 12 macros, gave 45,849
cells (16,240 registers) at ``PACK_LANES`` = 16, against the specification's planned
50,000 (the plan estimate column is the architecture plan's unit table). A scratch run at 8 lanes, with the parameter overridden on the command line
and nothing committed, gave 39,760.

================== ========== ========== ==============
unit               16 lanes   8 lanes    plan estimate
================== ========== ========== ==============
exp_input          1,898      1,893      2,500
exp_sequencer      1,994      2,046      1,500
exp_swizzle        2,925      1,890      2,000
exp_packer         9,099      4,573      14,000
exp_compact        5,342      4,774      5,500
exp_ring           4,517      4,513      5,000
exp_color          2,740      2,749      2,000
exp_coalesce       16,731     16,715     12,000
exp_regs           532        533        1,500
top level          71         74         --
total              45,849     39,760     46,000
================== ========== ========== ==============

With the 15% that the clock tree and repair add, 16 lanes come to about 52,700 cells
and 8 lanes to about 45,700, so 16 lanes lie nearest 50,000 and the parameter stays
at 16. The packer is smaller than planned because each lane shares one magnitude
datapath among the four normalized formats. The coalescer is 40% over its estimate:
its 64 strobe rows of 65 flops with their read mux, the 16-way word rotation and the
two open lines with a spare line take most of it.

After the ring's channel read registers (run P2), synthesis of commit 7c687be gives
47,355 cells, 17,316 of them registers, 98.3% LVT and 1.7% SLVT.

Synthesis's own estimate of the layout met 1,000 ps with 3 ps to spare. Its deepest
paths were the packer's first stage (about 30 cells from the swizzle register) and the
coalescer's strobe rows behind ``cp_addr`` (fan-out 344). Placement (run P3) meets
both. The equivalence check proved the netlist equal to the RTL.
