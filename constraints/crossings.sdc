# Crossings to and from clk_sub

# Each bound is one period of the faster clock of the pair, from clock pin to data pin.
# A hold check has no meaning between unrelated clocks, so each bound comes with a false
# hold path over exactly the same registers.

# FIFO Gray pointers. Every bit settles within one clk_samp period, so a synchronizer
# never samples bits of two different pointer values.
set_max_delay 13.333 -ignore_clock_latency -from [get_cells u_sample_fifo.write_gray*] -to [get_cells u_sample_fifo.g_pointer_sync*.u_write_gray_sync.stage1*]
set_false_path -hold -from [get_cells u_sample_fifo.write_gray*] -to [get_cells u_sample_fifo.g_pointer_sync*.u_write_gray_sync.stage1*]
set_max_delay 13.333 -ignore_clock_latency -from [get_cells u_sample_fifo.read_gray*] -to [get_cells u_sample_fifo.g_pointer_sync*.u_read_gray_sync.stage1*]
set_false_path -hold -from [get_cells u_sample_fifo.read_gray*] -to [get_cells u_sample_fifo.g_pointer_sync*.u_read_gray_sync.stage1*]

# FIFO entries. The read side takes an entry at least two clk_sub cycles after the pointer
# that announces it, so an entry that settles as fast as the pointer is always complete.
set_max_delay 13.333 -ignore_clock_latency -from [get_cells u_sample_fifo.entries*] -to [get_cells {u_sample_fifo.read_data* u_sample_fifo.read_epoch*}]
set_false_path -hold -from [get_cells u_sample_fifo.entries*] -to [get_cells {u_sample_fifo.read_data* u_sample_fifo.read_epoch*}]

# Group 4 request and acknowledge, one level each way into a synchronizer.
set_max_delay 15.625 -ignore_clock_latency -from [get_cells u_axi_regs.sub_request*] -to [get_cells u_subband_path.u_config.u_request_sync.stage1*]
set_false_path -hold -from [get_cells u_axi_regs.sub_request*] -to [get_cells u_subband_path.u_config.u_request_sync.stage1*]
set_max_delay 15.625 -ignore_clock_latency -from [get_cells u_subband_path.u_config.acknowledge*] -to [get_cells u_axi_regs.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_cells u_subband_path.u_config.acknowledge*] -to [get_cells u_axi_regs.u_acknowledge_sync.stage1*]

# Group 4 values. They are held from before the request rises until the acknowledge has
# returned, and copied only under the synchronized request, two clk_sub cycles after it
# arrives, so a bound equal to the request's leaves them settled in time.
set group4 [get_cells {u_axi_regs.hist_shift* u_axi_regs.threshold_hold* u_axi_regs.threshold_usb_* u_axi_regs.threshold_lsb_*}]
set_max_delay 15.625 -ignore_clock_latency -from $group4 -to [get_clocks clk_sub]
set_false_path -hold -from $group4 -to [get_clocks clk_sub]

# Event toggles from clk_sub into the synchronizers of the status bits.
set events [get_cells {u_subband_path.u_buffer_*.drop_toggle* u_subband_path.u_buffer_*.credit_toggle* u_sample_fifo.underflow_toggle*}]
set event_syncs [get_cells {u_axi_regs.u_drop_*_sync.stage1* u_axi_regs.u_credit_*_sync.stage1* u_axi_regs.u_underflow_sync.stage1*}]
set_max_delay 15.625 -ignore_clock_latency -from $events -to $event_syncs
set_false_path -hold -from $events -to $event_syncs

# Synchronized clk_sub reset. It clears the aclk side of the credit and underflow events,
# as its own side is cleared, and is caught asynchronously for the SUB_RESET bit. The drop
# synchronizers have no reset.
set sub_resets [get_cells u_sub_reset.stage2*]
set_max_delay 15.625 -ignore_clock_latency -from $sub_resets -to [get_pins u_axi_regs.*/RESET_B]
set_false_path -hold -from $sub_resets -to [get_pins u_axi_regs.*/RESET_B]

# Synchronized aclk reset into the drop toggles. It can change their reset only while the
# clk_sub reset holds it too, when the toggles do not change, so a bound of one clk_sub
# period is enough.
set drop_toggles [get_pins u_subband_path.u_buffer_*.drop_toggle*/RESET_B]
set_max_delay 15.625 -ignore_clock_latency -from [get_cells u_ctrl_reset.stage2*] -to $drop_toggles
set_false_path -hold -from [get_cells u_ctrl_reset.stage2*] -to $drop_toggles

# Threshold readback. The toggle that flips at each threshold load goes one level into a
# synchronizer, and the thresholds are taken at the aclk edge after the synchronized toggle
# shows a flip, so a bound equal to the toggle's leaves them settled in time.
set threshold_toggle [get_cells u_subband_path.threshold_toggle*]
set_max_delay 15.625 -ignore_clock_latency -from $threshold_toggle -to [get_cells u_axi_regs.u_threshold_readback.u_toggle_sync.stage1*]
set_false_path -hold -from $threshold_toggle -to [get_cells u_axi_regs.u_threshold_readback.u_toggle_sync.stage1*]
set thresholds [get_cells u_subband_path.u_histogram_*.threshold*]
set readback [get_cells u_axi_regs.u_threshold_readback.active_*]
set_max_delay 15.625 -ignore_clock_latency -from $thresholds -to $readback
set_false_path -hold -from $thresholds -to $readback
