rtl/models/ICGx4_ASAP7_75t_R.sv
rtl/models/INVx2_ASAP7_75t_R.sv
rtl/models/AO22x2_ASAP7_75t_R.sv
rtl/models/fakeram7_256x32.sv
rtl/models/fakeregfile_64x64.sv
rtl/field_pkg.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/sram_256x32.sv
rtl/regfile_64x64.sv
rtl/mont_mul.sv
rtl/slice_addr.sv
rtl/slice_lane.sv
rtl/slice_acc.sv
rtl/slice_ctl.sv
rtl/mle_slice.sv
rtl/core_regs.sv
rtl/ring_node.sv
rtl/wit_port.sv
rtl/wit_dist.sv
rtl/sequencer.sv
rtl/high_table.sv
rtl/reduce_tree.sv
rtl/eval_acc.sv
rtl/result_port.sv
rtl/chiffonier_mle.sv
tb/mle_model_pkg.sv
tb/chiffonier_mle_tb.sv
