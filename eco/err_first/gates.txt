# Release 2.1: ERR_WAVE keeps the first DESC, LAST or AXI error and its kind, as spare gates on the
# final 2.0 netlist (both revisions have the same names here)
#
# gate LIST: name kind output inputs. kind is a spare kind (inv takes inv0 or inv1). output is "new"
# for a new net, or =PIN for the net now on that pin, once its driver has moved off it. An input is
# INSTANCE/PIN for the net on that pin in the 2.0 netlist, or the name of another gate for its
# output. A flop's output is "chain": its QN net, the scan chain net that it already drives.
# move PIN SOURCE puts an existing pin onto SOURCE's net; a SOURCE that no gate drives is a new net.

# A DESC, LAST or AXI bit stays set through this edge (err & ~(err_write & hold_data), ORed)
gate err_or   and2  new  A=u_regs/err[0]$_SDFF_PP0_/QN B=u_regs/err[1]$_SDFF_PP0_/QN
gate err_any  nand2 new  A=err_or B=u_regs/err[2]$_SDFF_PP0_/QN
gate stay01   ao22  new  A1=u_regs/_0573_/Y A2=u_regs/hold_data[0]$_DFF_P_/QN B1=u_regs/_0574_/Y B2=u_regs/hold_data[1]$_DFF_P_/QN
gate stay2    ao22  new  A1=u_regs/_0575_/Y A2=u_regs/hold_data[2]$_DFF_P_/QN B1=err_any B2=u_regs/_0736_/Y
gate stays    or2   new  A=stay01 B=stay2
gate first    inv   new  A=stays

# Loads of ERR_WAVE: the descriptor and AXI terms take first, the hold term keeps the wave otherwise
gate load     and2  new  A=u_regs/_0809_/C1 B=first
gate keep     and2  new  A=u_regs/_0809_/C1 B=stays
gate hold     or2   =u_regs/_0761_/C1  A=held B=keep
move u_regs/_0759_/B   load
move u_regs/_0761_/B1  load
move u_regs/_0762_/B1  load
move u_regs/_0763_/B1  load
move u_regs/_0764_/B1  load
move u_regs/_0765_/B1  load
move u_regs/_0766_/B1  load
move u_regs/_0760_/Y   held

# KIND: 1 DESC, 2 LAST, 3 AXI, DESC first; the AXI term u_regs/_0759_/Y carries load and no descriptor error
gate code0    xor2  new  A=u_input/_1446_/Y B=u_regs/_0759_/Y
gate last_axi_n nor2 new A=u_input/_1447_/Y B=u_regs/_0553_/Y
gate code1    nor2  new  A=u_input/_1446_/Y B=last_axi_n
gate kind0    flop  chain  D=next0
gate kind1    flop  chain  D=next1
gate value0   inv   new  A=kind0
gate value1   inv   new  A=kind1
gate next0    ao22  new  A1=load A2=code0 B1=hold B2=value0
gate next1    ao22  new  A1=load A2=code1 B1=hold B2=value1

# Read path: ERR_WAVE[15:14], where DONE_COUNT is the only other term
gate wave_n   inv   new  A=u_regs/_0560_/Y
gate read14   nor2  new  A=kind0 B=wave_n
gate read15   nor2  new  A=kind1 B=wave_n
gate out14    xor2  new  A=u_regs/rsp_data[14]$_DFF_P_/D B=read14
gate out15    xor2  new  A=u_regs/rsp_data[15]$_DFF_P_/D B=read15
move u_regs/rsp_data[14]$_DFF_P_/D  out14
move u_regs/rsp_data[15]$_DFF_P_/D  out15
