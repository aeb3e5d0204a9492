rtl/frontend/fe_sync.sv
rtl/frontend/reset_synchronizer.sv
rtl/frontend/fe_side.sv
rtl/frontend/tx_sequencer.sv
rtl/frontend/sample_sram.sv
rtl/frontend/capture_ctrl.sv
