rtl/ofe_pkg.sv
rtl/ofe_sync.sv
rtl/ofe_reset_sync.sv
rtl/ofe_clock_gate.sv
rtl/ofe_sram.sv
rtl/ofe_input.sv
rtl/ofe_frame_ctrl.sv
rtl/ofe_history.sv
rtl/ofe_window.sv
rtl/ofe_lane.sv
rtl/ofe_cost.sv
rtl/ofe_argmin.sv
rtl/ofe_smoother.sv
rtl/ofe_prior.sv
rtl/ofe_output.sv
rtl/ofe_apb.sv
rtl/ofe_cdc.sv
rtl/ofe.sv
