diff --git a/design.json b/design.json
index c493f75..3f271d9 100644
--- a/design.json
+++ b/design.json
@@ -27,6 +27,7 @@
     "rtl/sample_packer.sv",
     "rtl/output_buffer.sv",
     "rtl/subband_path.sv",
+    "rtl/threshold_readback.sv",
     "rtl/axi_regs.sv",
     "rtl/sumbawa_dbe.sv"
   ],
@@ -119,4 +120,4 @@
     "kind": "own",
     "documents": []
   }
-}
\ No newline at end of file
+}
diff --git a/model/sumbawa_model.py b/model/sumbawa_model.py
index 104269b..d6a4f9d 100755
--- a/model/sumbawa_model.py
+++ b/model/sumbawa_model.py
@@ -40,6 +40,8 @@ REGISTERS = {
     "SUB_CTRL": 0x060,
     "THRESH_USB": 0x064,
     "THRESH_LSB": 0x068,
+    "THRESH_ACTIVE_USB": 0x074,
+    "THRESH_ACTIVE_LSB": 0x078,
 }
 
 GROUPS = (
@@ -296,9 +298,15 @@ class SumbawaModel:
             "DROP_COUNT_USB": 0,
             "DROP_COUNT_LSB": 0,
             "BANK_ACTIVE": self.bank,
+            "THRESH_ACTIVE_USB": self.active_thresholds("usb"),
+            "THRESH_ACTIVE_LSB": self.active_thresholds("lsb"),
         }
         return OKAY, values[name]
 
+    def active_thresholds(self, sideband):
+        real, imaginary = self.sidebands[sideband].thresholds
+        return real | imaginary << 16
+
     def load_coefficients(self, words, first=0):
         responses = [self._write_coefficient(first + index, word) for index, word in enumerate(words)]
         return max(responses, default=OKAY)
@@ -339,6 +347,12 @@ class SumbawaModel:
         self._rearm([4])
         self.status |= 1 << STATUS_BITS["SUB_RESET"]
 
+    def reset_aclk(self):
+        # Shadows and active settings stay, and no group 4 copy is in flight here.
+        self.armed = [False] * len(GROUPS)
+        self.dirty = [True] * len(GROUPS)
+        self.status = 0
+
     def _rearm(self, groups):
         for group in groups:
             if not self.dirty[group]:
diff --git a/model/test_model.py b/model/test_model.py
index 609f095..0c152cf 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,7 +10,24 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import sumbawa_model as model
 from sumbawa_model import OKAY, SLVERR, DECERR
 
-CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "model")
+
+
+# Look for the vector set above this file and then above the working directory, because
+# the release copy of the model sits below build/, which may be a link out of the tree.
+def find_cases():
+    for start in (os.path.dirname(os.path.abspath(__file__)), os.getcwd()):
+        folder = start
+        while True:
+            cases = os.path.join(folder, "tests", "cases", "model")
+            if os.path.isdir(cases):
+                return cases
+            if os.path.dirname(folder) == folder:
+                break
+            folder = os.path.dirname(folder)
+    return os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "model")
+
+
+CASES = find_cases()
 
 
 def separator_word(wr, wi):
@@ -412,6 +429,69 @@ def test_reset_values_and_rearm():
     assert dut.read_register(0x00C)[1] & 0x300 == 0x300
 
 
+# Active threshold readback
+
+def test_active_thresholds_follow_use():
+    dut = armed_model(SUB_CTRL=2, THRESH_USB=0x00500040, THRESH_LSB=0x00300020)
+    usb = model.REGISTERS["THRESH_ACTIVE_USB"]
+    lsb = model.REGISTERS["THRESH_ACTIVE_LSB"]
+    assert dut.read_register(usb) == (OKAY, 0x00200020)
+    assert dut.read_register(lsb) == (OKAY, 0x00200020)
+
+    # Group 4 copy at the first epoch
+    dut.push_subband(True, (100, -100), (50, 7))
+    assert dut.read_register(usb) == (OKAY, 0x00500040)
+    assert dut.read_register(lsb) == (OKAY, 0x00300020)
+
+    # First window clears only
+    push_constant(dut, 264, (100, -100), (50, 7), epoch_first=False)
+    assert dut.index == 264
+    assert dut.read_register(usb) == (OKAY, 0x00500040)
+
+    # Update at s = 264 of the next second, no earlier
+    push_constant(dut, 735, (100, -100), (50, 7), epoch_first=False)
+    push_constant(dut, 264, (100, -100), (50, 7))
+    assert dut.index == 263
+    assert dut.read_register(usb) == (OKAY, 0x00500040)
+    dut.push_subband(False, (100, -100), (50, 7))
+    assert dut.read_register(usb) == (OKAY, 104 << 16 | 104)
+    assert dut.read_register(lsb) == (OKAY, 8 << 16 | 52)
+
+
+def test_active_thresholds_hold_and_resets():
+    dut = armed_model(SUB_CTRL=0x100, THRESH_USB=0x00070006)
+    usb = model.REGISTERS["THRESH_ACTIVE_USB"]
+    push_constant(dut, 1100, (100, 100), (100, 100))
+    push_constant(dut, 1100, (100, 100), (100, 100))
+    assert dut.read_register(usb)[1] == 0x00070006
+
+    # clk_samp and aclk resets leave them, a clk_sub reset restores 32
+    dut.reset_samp()
+    assert dut.read_register(usb)[1] == 0x00070006
+    dut.reset_aclk()
+    assert dut.read_register(usb)[1] == 0x00070006
+    assert dut.read_register(0x008)[1] == 0x1F00
+    dut.reset_sub()
+    assert dut.read_register(usb)[1] == 0x00200020
+
+    # group 4 is dirty after aresetn, so the clk_sub reset left it unarmed
+    push_constant(dut, 1100, (100, 100), (100, 100))
+    assert dut.read_register(usb)[1] == 0x00200020
+
+
+def test_active_thresholds_read_only():
+    dut = armed_model(THRESH_USB=0x00110022)
+    dut.push_subband(True, (0, 0), (0, 0))
+    for name in ("THRESH_ACTIVE_USB", "THRESH_ACTIVE_LSB"):
+        before = dut.read_register(model.REGISTERS[name])
+        assert dut.write(name, 0x12345678) == SLVERR
+        assert dut.read_register(model.REGISTERS[name]) == before
+    assert dut.read_register(0x074) == (OKAY, 0x00110022)
+    assert dut.read_register(0x07B) == (OKAY, 0x00200020)
+    assert dut.read_register(0x070) == (DECERR, 0)
+    assert dut.read_register(0x07C) == (DECERR, 0)
+
+
 # Vector set
 
 def read_lines(name):
diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 4cf180e..51f03c3 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -68,7 +68,14 @@ module axi_regs #(
     input  logic        drop_usb_toggle,
     input  logic        drop_lsb_toggle,
     input  logic        credit_usb_toggle,
-    input  logic        credit_lsb_toggle
+    input  logic        credit_lsb_toggle,
+
+    // active thresholds, from clk_sub
+    input  logic        threshold_toggle,
+    input  logic [15:0] active_usb_re,
+    input  logic [15:0] active_usb_im,
+    input  logic [15:0] active_lsb_re,
+    input  logic [15:0] active_lsb_im
 );
 
     localparam logic [31:0] ID_VALUE = 32'h5342_0100;
@@ -99,6 +106,8 @@ module axi_regs #(
     localparam logic [9:0] WORD_SUB_CTRL        = 10'h018;
     localparam logic [9:0] WORD_THRESH_USB      = 10'h019;
     localparam logic [9:0] WORD_THRESH_LSB      = 10'h01A;
+    localparam logic [9:0] WORD_THRESH_ACTIVE_USB = 10'h01D;
+    localparam logic [9:0] WORD_THRESH_ACTIVE_LSB = 10'h01E;
 
     typedef enum logic [2:0] {
         WRITE_COLLECT,
@@ -177,6 +186,8 @@ module axi_regs #(
     logic [9:0]   read_word;
     logic [31:0]  read_value;
     logic [1:0]   read_response;
+    logic [31:0]  thresh_active_usb;
+    logic [31:0]  thresh_active_lsb;
 
     // Retime rst_n for the registers that clk_samp reads, so that an aclk reset takes
     // effect on a clock edge and never tears a copy or a coefficient write.
@@ -340,7 +351,8 @@ module axi_regs #(
         write_coef     = 1'b0;
         write_response = RESP_DECERR;
         case (write_word)
-            WORD_ID, WORD_CONFIG, WORD_DROP_COUNT_USB, WORD_DROP_COUNT_LSB, WORD_BANK_ACTIVE: begin
+            WORD_ID, WORD_CONFIG, WORD_DROP_COUNT_USB, WORD_DROP_COUNT_LSB, WORD_BANK_ACTIVE,
+            WORD_THRESH_ACTIVE_USB, WORD_THRESH_ACTIVE_LSB: begin
                 write_response = RESP_SLVERR;
             end
             WORD_ARM, WORD_STATUS: begin
@@ -663,6 +675,19 @@ module axi_regs #(
         end
     end
 
+    // take the thresholds in use from clk_sub
+    threshold_readback u_threshold_readback (
+        .clk                (clk),
+        .sub_reset_caught_n (sub_reset_caught_n),
+        .toggle             (threshold_toggle),
+        .usb_re             (active_usb_re),
+        .usb_im             (active_usb_im),
+        .lsb_re             (active_lsb_re),
+        .lsb_im             (active_lsb_im),
+        .active_usb         (thresh_active_usb),
+        .active_lsb         (thresh_active_lsb)
+    );
+
     // take the read address
     assign ar_take = s_axi_arvalid && s_axi_arready;
 
@@ -749,6 +774,12 @@ module axi_regs #(
                 read_value[15:0]  = threshold_lsb_re;
                 read_value[31:16] = threshold_lsb_im;
             end
+            WORD_THRESH_ACTIVE_USB: begin
+                read_value = thresh_active_usb;
+            end
+            WORD_THRESH_ACTIVE_LSB: begin
+                read_value = thresh_active_lsb;
+            end
             default: begin
                 read_response = read_word[9:8] == 2'b10 ? RESP_SLVERR : RESP_DECERR;
             end
diff --git a/rtl/subband_path.sv b/rtl/subband_path.sv
index 578b16b..daf9c47 100644
--- a/rtl/subband_path.sv
+++ b/rtl/subband_path.sv
@@ -26,7 +26,12 @@ module subband_path (
     output logic        drop_usb_toggle,
     output logic        drop_lsb_toggle,
     output logic        credit_usb_toggle,
-    output logic        credit_lsb_toggle
+    output logic        credit_lsb_toggle,
+    output logic        threshold_toggle,
+    output logic [15:0] active_usb_re,
+    output logic [15:0] active_usb_im,
+    output logic [15:0] active_lsb_re,
+    output logic [15:0] active_lsb_im
 );
 
     localparam logic [15:0] LAST_INDEX = 16'd63999;
@@ -185,6 +190,21 @@ module subband_path (
     // apply the new thresholds from the sample with index 264
     assign apply = in_valid && !in_epoch && (sample_index == APPLY_INDEX - 16'd1) && compute && !hold;
 
+    // Flip the toggle at every edge that can load a threshold, for the readback in aclk.
+    // A copy comes only at an epoch sample and an update never does, so the two never meet.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            threshold_toggle <= 1'b0;
+        end else if (copy || apply) begin
+            threshold_toggle <= !threshold_toggle;
+        end
+    end
+
+    assign active_usb_re = usb_re_threshold;
+    assign active_usb_im = usb_im_threshold;
+    assign active_lsb_re = lsb_re_threshold;
+    assign active_lsb_im = lsb_im_threshold;
+
     // histograms
     magnitude_histogram u_histogram_usb_re (
         .clk               (clk),
diff --git a/rtl/sumbawa_dbe.sv b/rtl/sumbawa_dbe.sv
index fb38b68..86a6671 100644
--- a/rtl/sumbawa_dbe.sv
+++ b/rtl/sumbawa_dbe.sv
@@ -101,6 +101,11 @@ module sumbawa_dbe #(
     logic        drop_lsb_toggle;
     logic        credit_usb_toggle;
     logic        credit_lsb_toggle;
+    logic        threshold_toggle;
+    logic [15:0] active_usb_re;
+    logic [15:0] active_usb_im;
+    logic [15:0] active_lsb_re;
+    logic [15:0] active_lsb_im;
 
     logic        resampled_valid;
     logic        resampled_epoch;
@@ -232,7 +237,12 @@ module sumbawa_dbe #(
         .drop_usb_toggle   (drop_usb_toggle),
         .drop_lsb_toggle   (drop_lsb_toggle),
         .credit_usb_toggle (credit_usb_toggle),
-        .credit_lsb_toggle (credit_lsb_toggle)
+        .credit_lsb_toggle (credit_lsb_toggle),
+        .threshold_toggle  (threshold_toggle),
+        .active_usb_re     (active_usb_re),
+        .active_usb_im     (active_usb_im),
+        .active_lsb_re     (active_lsb_re),
+        .active_lsb_im     (active_lsb_im)
     );
 
     // sample-rate path
@@ -316,7 +326,12 @@ module sumbawa_dbe #(
         .drop_usb_toggle   (drop_usb_toggle),
         .drop_lsb_toggle   (drop_lsb_toggle),
         .credit_usb_toggle (credit_usb_toggle),
-        .credit_lsb_toggle (credit_lsb_toggle)
+        .credit_lsb_toggle (credit_lsb_toggle),
+        .threshold_toggle  (threshold_toggle),
+        .active_usb_re     (active_usb_re),
+        .active_usb_im     (active_usb_im),
+        .active_lsb_re     (active_lsb_re),
+        .active_lsb_im     (active_lsb_im)
     );
 
     // Tie the scan outputs low until the chains are stitched after placement.
diff --git a/rtl/threshold_readback.sv b/rtl/threshold_readback.sv
new file mode 100644
index 0000000..550ae46
--- /dev/null
+++ b/rtl/threshold_readback.sv
@@ -0,0 +1,55 @@
+// Active threshold readback
+
+// Takes the four thresholds that the requantizers use from clk_sub into aclk, as data
+// qualified by a synchronized toggle. The subband path flips the toggle at every clk_sub
+// edge that can load a threshold (a group 4 copy or the update at sample 264), and the
+// thresholds then stay put for at least 264 subband samples, since copies come only at
+// epoch samples, updates only at sample 264, and epochs at least 1,024 subband samples
+// apart. The copy is taken at the aclk edge after the synchronized toggle shows the flip.
+// While a clk_sub reset is caught, the copy takes the reset value 32 in every field, since
+// a toggle that the reset returns to 0 shows no flip. No register here has a reset, so an
+// aclk reset leaves the copy as it is.
+module threshold_readback (
+    input  logic        clk,
+    input  logic        sub_reset_caught_n,
+    input  logic        toggle,
+    input  logic [15:0] usb_re,
+    input  logic [15:0] usb_im,
+    input  logic [15:0] lsb_re,
+    input  logic [15:0] lsb_im,
+    output logic [31:0] active_usb,
+    output logic [31:0] active_lsb
+);
+
+    localparam logic [15:0] RESET_THRESHOLD = 16'd32;
+
+    logic toggle_synced;
+    logic toggle_seen;
+    logic take;
+
+    synchronizer u_toggle_sync (
+        .clk   (clk),
+        .rst_n (1'b1),
+        .d     (toggle),
+        .q     (toggle_synced)
+    );
+
+    always_ff @(posedge clk) begin
+        toggle_seen <= toggle_synced;
+    end
+
+    assign take = (toggle_synced != toggle_seen) || !sub_reset_caught_n;
+
+    always_ff @(posedge clk) begin
+        if (take) begin
+            if (sub_reset_caught_n) begin
+                active_usb <= {usb_im, usb_re};
+                active_lsb <= {lsb_im, lsb_re};
+            end else begin
+                active_usb <= {RESET_THRESHOLD, RESET_THRESHOLD};
+                active_lsb <= {RESET_THRESHOLD, RESET_THRESHOLD};
+            end
+        end
+    end
+
+endmodule
