rtl/alvine_exp.sv
rtl/burst_ram.sv
rtl/clock_gate.sv
rtl/clock_gate_keep.sv
rtl/exp_axi_write.sv
rtl/exp_coalesce.sv
rtl/exp_color.sv
rtl/exp_compact.sv
rtl/exp_convert.sv
rtl/exp_input.sv
rtl/exp_packer.sv
rtl/exp_regs.sv
rtl/exp_reset_sync.sv
rtl/exp_ring.sv
rtl/exp_sequencer.sv
rtl/exp_swizzle.sv
rtl/exp_sync.sv
rtl/ring_bank.sv
rtl/macro_models/fakeram7_64x256.v
tb/fakeram_256x128.sv
tb/alvine_exp_tb_pkg.sv
tb/alvine_exp_tb.sv
