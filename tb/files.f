${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models/fakeram_256x128.sv
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
rtl/common/rru_clock_gate.sv
rtl/common/rru_ram_bucket.sv
rtl/common/rru_reset_sync.sv
rtl/common/rru_rf_count.sv
rtl/common/rru_rf_desc.sv
rtl/common/rru_ring_node.sv
rtl/common/rru_sync_bit.sv
rtl/common/rru_sync_bus.sv
rtl/bank/rru_bank_apply.sv
rtl/bank/rru_bank_count.sv
rtl/bank/rru_bank_desc.sv
rtl/bank/rru_bank_match.sv
rtl/bank/rru_bank_queue.sv
rtl/bank/rru_bank_release.sv
rtl/bank/rru_bank_slots.sv
rtl/bank/rru_bank_stash.sv
rtl/bank/rru_bank.sv
rtl/top/rru_credit_counter.sv
rtl/top/rru_hash.sv
rtl/top/rru_top_column.sv
rtl/top/rru_top.sv
tb/rru_ref_model.sv
tb/rru_bench_if.sv
tb/rru_bench.sv
tb/rru_tb.sv
