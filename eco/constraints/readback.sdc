# Threshold readback crossing from clk_sub to aclk

# The cells exist only once the release 1.2 patch is in, so the bounds apply from then on.
set threshold_toggle [get_cells -quiet u_subband_path.threshold_toggle*]
set toggle_sync [get_cells -quiet u_axi_regs.u_threshold_readback.u_toggle_sync.stage1*]
if {[llength $threshold_toggle] > 0} {
    # Toggle into its synchronizer, bounded by one clk_sub period from clock pin to data pin
    set_max_delay 15.625 -ignore_clock_latency -from $threshold_toggle -to $toggle_sync
    # No hold check between the unrelated clocks on the same toggle path
    set_false_path -hold -from $threshold_toggle -to $toggle_sync
}

set thresholds [get_cells -quiet u_subband_path.u_histogram_*.threshold*]
set readback [get_cells -quiet u_axi_regs.u_threshold_readback.active_*]
if {[llength $readback] > 0} {
    # Thresholds into the copy, taken at the aclk edge after the synchronized toggle shows a
    # flip, so a bound equal to the toggle's leaves them settled in time
    set_max_delay 15.625 -ignore_clock_latency -from $thresholds -to $readback
    # No hold check between the unrelated clocks on the same threshold paths
    set_false_path -hold -from $thresholds -to $readback
}
