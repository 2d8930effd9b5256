+incdir+tb
rtl/gesso_pkg.sv
rtl/channel_fir.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/coef_updater.sv
rtl/cordic.sv
rtl/delay_line.sv
rtl/dsp_settings.sv
rtl/fft_butterfly.sv
rtl/gesso_tcc.sv
rtl/kicker_combine.sv
rtl/pipelined_multiplier.sv
rtl/plate_capture.sv
rtl/reset_sync.sv
rtl/ring_node.sv
rtl/ring_regs.sv
rtl/spectrum_estimator.sv
rtl/split_multiplier.sv
rtl/sram_256x32.sv
rtl/sum_weight.sv
rtl/sync_bit.sv
rtl/twiddle_rom.sv
tb/models/sky130_fd_sc_hd__a22o_4.sv
tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tb/gesso_tb_pkg.sv
tb/ring_host.sv
tb/plate_driver.sv
tb/scoreboard.sv
tb/switch_monitor.sv
tb/gesso_tcc_tb.sv
