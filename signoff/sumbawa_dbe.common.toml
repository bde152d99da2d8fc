# Sign-off settings that the frozen design and release 1.2 share

patience = 4
related_clocks = [["clk_samp", "aclk"]]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The formatter returns credits from the clk_sub register beside the one that takes the
# words, so the credits get the same 6.25 ns as the words.
[[timing.port]]
name = "fmt_*_credit"
input_ns = [0.0, 6.25]

# Functional ports keep their functional budgets in scan shift, against scan_clk, which
# captures every domain there. The specification's limits hold them in func and capture.
[[timing.port]]
name = "in_*"
input_ns = [0.5, 6.0]
modes = ["shift"]

[[timing.port]]
name = "s_axi_*"
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]
modes = ["shift"]

[[timing.port]]
name = "fmt_*"
output_ns = [0.0, 6.25]
modes = ["shift"]

# Scan ports take 40% of the 40 ns scan_clk period on each side, as the formatter does.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
modes = ["shift"]

# SRAM address and mask pins, held to the SDC's design limit
[[timing.macro_pin]]
name = [
    "u_sample_path.u_coef_bank.u_bank0.u_macro/addr0*",
    "u_sample_path.u_coef_bank.u_bank0.u_macro/addr1*",
    "u_sample_path.u_coef_bank.u_bank0.u_macro/wmask0*",
    "u_sample_path.u_coef_bank.u_bank1.u_macro/addr0*",
    "u_sample_path.u_coef_bank.u_bank1.u_macro/addr1*",
    "u_sample_path.u_coef_bank.u_bank1.u_macro/wmask0*",
    "u_subband_path.u_histogram_usb_re.u_sram.u_macro/addr0*",
    "u_subband_path.u_histogram_usb_re.u_sram.u_macro/addr1*",
    "u_subband_path.u_histogram_usb_re.u_sram.u_macro/wmask0*",
    "u_subband_path.u_histogram_usb_im.u_sram.u_macro/addr0*",
    "u_subband_path.u_histogram_usb_im.u_sram.u_macro/addr1*",
    "u_subband_path.u_histogram_usb_im.u_sram.u_macro/wmask0*",
    "u_subband_path.u_histogram_lsb_re.u_sram.u_macro/addr0*",
    "u_subband_path.u_histogram_lsb_re.u_sram.u_macro/addr1*",
    "u_subband_path.u_histogram_lsb_re.u_sram.u_macro/wmask0*",
    "u_subband_path.u_histogram_lsb_im.u_sram.u_macro/addr0*",
    "u_subband_path.u_histogram_lsb_im.u_sram.u_macro/addr1*",
    "u_subband_path.u_histogram_lsb_im.u_sram.u_macro/wmask0*",
    "u_subband_path.u_buffer_usb.u_sram.u_macro/addr0*",
    "u_subband_path.u_buffer_usb.u_sram.u_macro/addr1*",
    "u_subband_path.u_buffer_usb.u_sram.u_macro/wmask0*",
    "u_subband_path.u_buffer_lsb.u_sram.u_macro/addr0*",
    "u_subband_path.u_buffer_lsb.u_sram.u_macro/addr1*",
    "u_subband_path.u_buffer_lsb.u_sram.u_macro/wmask0*"
]
reason = "the SRAM view limits address and mask transitions to 0.04 ns, which no cell meets; held to the SDC's 1.5 ns here, while the flow repairs them to 0.5 ns, the view's own limit on the other macro inputs"

[timing]
max_slew_ns = 1.5

# Structures that the netlist holds on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain passes from one clock domain to the next, on the launching clock's low phase"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register file ignores address bits [1:0] of its byte addresses (interface specification, Registers)"

# Crossings between clk_sub and the clk_samp and aclk domains. A name ends in * to take
# the register by its instance, whichever suffix synthesis gives it.
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray*", "u_sample_fifo.read_gray*"]
reason = "Gray pointers of the crossing FIFO, one two-flop synchronizer per bit"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entries*"]
reason = "FIFO entries, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.sub_request*", "u_subband_path.u_config.acknowledge*"]
reason = "four-phase request and acknowledge of configuration group 4"

[[crossing]]
scheme = "qualified"
from = ["u_axi_regs.hist_shift*", "u_axi_regs.threshold_hold*", "u_axi_regs.threshold_usb_re*", "u_axi_regs.threshold_usb_im*", "u_axi_regs.threshold_lsb_re*", "u_axi_regs.threshold_lsb_im*"]
reason = "group 4 shadow values, held while the request is high and copied under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_subband_path.u_buffer_usb.drop_toggle*", "u_subband_path.u_buffer_lsb.drop_toggle*", "u_subband_path.u_buffer_usb.credit_toggle*", "u_subband_path.u_buffer_lsb.credit_toggle*", "u_sample_fifo.underflow_toggle*"]
reason = "event toggles into the status synchronizers"

[[crossing]]
scheme = "other"
from = ["u_sub_reset.stage2*"]
to = ["u_axi_regs.*"]
reason = "the synchronized clk_sub reset asserts at any time against aclk. In u_axi_regs it clears the SUB_RESET catch and the credit, underflow and overflow status paths together with the toggle that each follows. The catch output is used only through two more aclk flops, except by the threshold readback, which loads 32 into every field while the catch is low and so can hold a torn copy for the one aclk cycle after a clear close to an edge (interface specification, section Active thresholds). A clear of a status path close to an aclk edge can only decide whether one sticky STATUS bit is set at that edge, and that bit has a full aclk cycle to settle before a read or the bit itself samples it. The drop synchronizers, the drop compare and the drop counters have no clk_sub reset. At the release every flop that it clears holds its reset value at its input, except the catch, which is a two-flop synchronizer of the release itself"

[[crossing]]
scheme = "other"
from = ["u_ctrl_reset.stage2*"]
to = ["u_subband_path.u_buffer_*.drop_toggle*"]
reason = "the synchronized aclk reset clears a drop toggle only while the clk_sub reset also clears it, since the two are ORed into the toggle's reset. The aclk reset therefore asserts and releases there only while the subband path is held in reset and drops nothing, so the toggle holds its value at its input through both"

[[crossing]]
scheme = "reset"
from = ["samp_rst_n", "sub_rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop reset synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held through each mode by the test protocol and synchronized inside each root controller"

# Test modes
[[crossing]]
scheme = "other"
from = ["samp_rst_n", "sub_rst_n", "aresetn"]
modes = ["shift", "capture"]
reason = "in test mode the reset pins drive their domains past the synchronizers, and the protocol holds them high around each change of mode"

[[crossing]]
scheme = "other"
from = ["u_axi_regs.*"]
to = ["u_sample_path.*"]
modes = ["capture"]
reason = "the aclk domain captures on scan_clk, and the protocol gives its pulse only after both fast pulses"

[[crossing]]
scheme = "other"
from = ["u_sample_path.*", "u_sample_fifo.overflow_toggle*"]
to = ["u_axi_regs.*"]
modes = ["capture"]
reason = "the clk_samp domain pulses at least 8 clk_sub cycles after the last scan_clk edge, and its results stay put until the aclk capture pulse"

# Scan ports and test pins
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the functional comparison holds the test pins at their functional values"
