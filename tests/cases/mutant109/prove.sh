#!/bin/bash
# Equivalence proof of mutant 109
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$(mktemp -d /tmp/mutant109.XXXXXX)}
mkdir -p "$work"
work=$(cd "$work" && pwd)
export TMPDIR=/tmp
cd "$root"

# Remove the reset of cleared in a copy
echo "mutant: subband_path without the reset of cleared"
line=$(grep -n "^ *cleared <= 1'b0;$" rtl/subband_path.sv | head -1 | cut -d: -f1)
if ! sed -n "$((line - 2))p" rtl/subband_path.sv | grep -q "if (!rst_n) begin"; then
    echo "FAIL: the first assignment of cleared is not in its reset branch"
    exit 1
fi
sed "${line}d" rtl/subband_path.sv > "$work/subband_path.sv"

# Box the macros and library cells
cat > "$work/boxes.v" <<'EOT'
module sky130_sram_1kbyte_1rw1r_32x256_8 (input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0,
    input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1);
endmodule
module sky130_sram_2kbyte_1rw1r_32x512_8 (input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0,
    input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1);
endmodule
module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
endmodule
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule
module sky130_fd_sc_hd__inv_2 (input A, output Y);
endmodule
module sky130_fd_sc_hd__nand2_8 (input A, input B, output Y);
endmodule
EOT

# Prove the path and its mutant equal, given an epoch first after each reset
cat > "$work/path_harness.sv" <<'EOT'
module path_harness (input clk, input rst_n, input in_valid, input in_epoch);
    wire        gold_compute, mutant_compute, gold_cleared, mutant_cleared;
    wire        gold_sample_valid, mutant_sample_valid;
    wire [15:0] gold_counted, mutant_counted, gold_sample_index, mutant_sample_index;
    wire [8:0]  gold_window_index, mutant_window_index;
    reg         started;

    gold u_gold (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_epoch(in_epoch), .compute(gold_compute),
                 .cleared(gold_cleared), .counted(gold_counted), .sample_valid(gold_sample_valid),
                 .sample_index(gold_sample_index), .window_index(gold_window_index));
    mutant u_mutant (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_epoch(in_epoch), .compute(mutant_compute),
                     .cleared(mutant_cleared), .counted(mutant_counted), .sample_valid(mutant_sample_valid),
                     .sample_index(mutant_sample_index), .window_index(mutant_window_index));

    // epoch seen since reset
    always @(posedge clk or negedge rst_n)
        if (!rst_n) started <= 1'b0;
        else if (in_valid && in_epoch) started <= 1'b1;

    always @* begin
        assume (!rst_n || !in_valid || in_epoch || started);
        assert (gold_compute == mutant_compute);

        // The shared state and the bound on the one differing flop make the proof 1-inductive.
        assert (gold_counted == mutant_counted);
        assert (gold_sample_valid == mutant_sample_valid);
        assert (gold_sample_index == mutant_sample_index);
        assert (gold_window_index == mutant_window_index);
        assert (started || !gold_sample_valid);

        // Until the first window after a reset ends, nothing is counted.
        assert (gold_cleared == mutant_cleared || (!gold_cleared && gold_counted == 16'd0
                && (!started ? (gold_window_index == 9'd258 && gold_sample_index == 16'd258)
                    : (gold_sample_index <= {7'd0, gold_window_index}
                       && (gold_window_index < 9'd257 || (gold_window_index == 9'd257 && gold_sample_valid))))));
    end
endmodule
EOT

units="rtl/synchronizer.sv rtl/clock_gate.sv rtl/test_clock_gate.sv rtl/sram_256x32.sv rtl/sram_512x32.sv rtl/subband_config.sv rtl/requantizer.sv"
units="$units rtl/magnitude_histogram.sv rtl/sample_packer.sv rtl/output_buffer.sv"
state="w:compute w:cleared w:counted w:sample_valid w:sample_index w:window_index"
# Check that cleared reaches no output except through compute, then compare compute alone.
echo "step 1: subband_path and its mutant, cut to the cone of compute"
yosys -q -l "$work/path.log" -p "
read_verilog -lib $work/boxes.v
read_slang --top subband_path --ignore-assertions $units rtl/subband_path.sv
proc; flatten
expose -cut w:compute
select -assert-none o:* w:compute %d %ci* w:cleared %i
design -reset
read_verilog -lib $work/boxes.v
read_slang --top subband_path --ignore-assertions $units rtl/subband_path.sv
proc; flatten; delete -output w:*; expose $state; opt_clean
rename subband_path gold
design -save gold_design
design -reset
read_verilog -lib $work/boxes.v
read_slang --top subband_path --ignore-assertions $units $work/subband_path.sv
proc; flatten; delete -output w:*; expose $state; opt_clean
rename subband_path mutant
design -copy-from gold_design -as gold gold
read_verilog -sv -formal $work/path_harness.sv
hierarchy -top path_harness
proc; flatten; async2sync; opt_clean
sat -tempinduct -prove-asserts -set-assumes -seq 1 -set-at 1 rst_n 0 -maxsteps 20 -verify
"
echo "step 1: proven"

# Prove that the crossing FIFO gives an epoch first after each reset
cat > "$work/crossing_harness.sv" <<'EOT'
module crossing_harness (input samp_clk, input sub_clk, input samp_rst_n, input sub_rst_n, input test_mode,
                         input resampled_valid, input resampled_epoch, input [47:0] resampled_data);
    wire subband_valid, subband_epoch, sub_rst_sync_n;
    reg  started;

    crossing u_crossing (.samp_clk(samp_clk), .sub_clk(sub_clk), .samp_rst_n(samp_rst_n), .sub_rst_n(sub_rst_n),
                         .test_mode(test_mode), .resampled_valid(resampled_valid),
                         .resampled_epoch(resampled_epoch), .resampled_data(resampled_data),
                         .subband_valid(subband_valid), .subband_epoch(subband_epoch),
                         .sub_rst_sync_n(sub_rst_sync_n));

    // epoch seen by the subband path since its reset
    always @(posedge sub_clk or negedge sub_rst_sync_n)
        if (!sub_rst_sync_n) started <= 1'b0;
        else if (subband_valid && subband_epoch) started <= 1'b1;

    initial assume (!sub_rst_n);

    always @* begin
        assert (!sub_rst_sync_n || !subband_valid || subband_epoch || started);
    end
endmodule
EOT

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# Free the clocks, the reset pins, test_mode and the sample path output, so that any waveform is covered.
echo "step 2: sumbawa_dbe cut to the reset synchronizers and the crossing FIFO"
yosys -q -l "$work/crossing.log" -p "
read_verilog -lib $work/boxes.v
read_slang --top sumbawa_dbe --ignore-assertions $files
setattr -unset keep; setattr -mod -unset keep_hierarchy
proc; flatten
delete -input -output w:*
expose -input w:samp_clk w:sub_clk w:samp_rst_n w:sub_rst_n w:test_mode
expose -input w:resampled_valid w:resampled_epoch w:resampled_data
expose w:subband_valid w:subband_epoch w:sub_rst_sync_n
delete t:sky130_*
opt_clean
rename sumbawa_dbe crossing
write_rtlil $work/crossing.il
"

cat > "$work/crossing.sby" <<EOT
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_rtlil crossing.il
read_verilog -sv -formal crossing_harness.sv
prep -top crossing_harness

[files]
$work/crossing.il
$work/crossing_harness.sv
EOT
if ! (cd "$work" && sby -f crossing.sby > crossing.sby.log 2>&1); then
    tail -5 "$work/crossing.sby.log"
    echo "FAIL: step 2 not proven, see $work/crossing.sby.log"
    exit 1
fi
grep -q "DONE (PASS" "$work/crossing.sby.log"
echo "step 2: proven"
echo "PASS: mutant 109 changes no output of sumbawa_dbe after sub_rst_n has been asserted"
