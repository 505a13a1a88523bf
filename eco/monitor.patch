diff --git a/design.json b/design.json
index 6f5c378..065baf4 100644
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/half_sample_interpolator.sv",
     "rtl/output_stage.sv",
     "rtl/error_delay.sv",
+    "rtl/error_power_monitor.sv",
     "rtl/update_engine.sv",
     "rtl/tssb_slice.sv"
   ],
diff --git a/model/test_model.py b/model/test_model.py
index 573ee69..0d5a2b6 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,6 +3,7 @@
 # ----------------------------------------------------------------------
 
 import cmath
+import copy
 import math
 import os
 import random
@@ -592,7 +593,7 @@ class Registers(unittest.TestCase):
     def test_map_and_strobes(self):
         model = tm.Slice()
         self.assertTrue(model.apb_write(tm.STATUS, 0))
-        self.assertEqual(model.apb_read(0x014), (0, True))
+        self.assertEqual(model.apb_read(0x01C), (0, True))
         self.assertEqual(model.apb_read(0xA00), (0, True))
         model.apb_write(tm.STEP, 0xFFFFFFFF, strobes=0x2)
         self.assertEqual(model.apb_read(tm.STEP | 1), (0xF00, False))
@@ -600,5 +601,198 @@ class Registers(unittest.TestCase):
         self.assertEqual(model.apb_read(tm.CONTROL), (0x18, False))
 
 
+# ======================================================================
+# Error power monitor
+# ======================================================================
+
+# 27^2 + 37^2 + 39^2 + 319^2 + 320^2 + 64^2
+#   = 729 + 1369 + 1521 + 101761 + 102400 + 4096
+HAND_ERRORS = [(-27, -37), (39, 319), (-320, -64)] + [(0, 0)] * 29
+HAND_POWER = 211876
+
+# 2 x 320^2 x 8192
+LARGEST_POWER = 1677721600
+
+WINDOW_SYMBOLS = tm.WINDOW_BLOCKS * tm.SYMBOLS
+ZERO_ERRORS = [(0, 0)] * tm.SYMBOLS
+
+
+def output_error_power(outputs, first=0):
+    """Sum of squared decision errors of one window of emitted symbols."""
+    symbols = [y for _, _, y in outputs][first:first + WINDOW_SYMBOLS]
+    assert len(symbols) == WINDOW_SYMBOLS
+    return sum((i - tm.decide(i)) ** 2 + (q - tm.decide(q)) ** 2 for i, q in symbols)
+
+
+class ErrorPowerWindows(unittest.TestCase):
+
+    def test_hand_worked_block(self):
+        self.assertEqual(tm.error_power(HAND_ERRORS), HAND_POWER)
+        monitor = tm.ErrorPowerMonitor()
+        self.assertFalse(monitor.block(HAND_ERRORS))
+        for _ in range(tm.WINDOW_BLOCKS - 2):
+            self.assertFalse(monitor.block(ZERO_ERRORS))
+        self.assertEqual(monitor.value, 0)
+        self.assertTrue(monitor.block(ZERO_ERRORS))
+        self.assertEqual(monitor.value, HAND_POWER)
+        self.assertEqual((monitor.window_sum, monitor.window_blocks), (0, 0))
+
+    def test_largest_sum(self):
+        self.assertEqual(LARGEST_POWER, 2 * 320 ** 2 * 8192)
+        monitor = tm.ErrorPowerMonitor()
+        for _ in range(tm.WINDOW_BLOCKS):
+            monitor.block([(-320, -320)] * tm.SYMBOLS)
+        self.assertEqual(monitor.value, LARGEST_POWER)
+        self.assertLess(monitor.value, 1 << 31)
+
+    def test_register_holds_until_next_window_ends(self):
+        monitor = tm.ErrorPowerMonitor()
+        monitor.block(HAND_ERRORS)
+        for _ in range(tm.WINDOW_BLOCKS - 1):
+            monitor.block(ZERO_ERRORS)
+        for _ in range(tm.WINDOW_BLOCKS - 1):
+            monitor.block([(1, 0)] * tm.SYMBOLS)
+            self.assertEqual(monitor.value, HAND_POWER)
+        monitor.block([(1, 0)] * tm.SYMBOLS)
+        self.assertEqual(monitor.value, WINDOW_SYMBOLS)
+
+    def test_clear_takes_partial_window_only(self):
+        monitor = tm.ErrorPowerMonitor()
+        for _ in range(tm.WINDOW_BLOCKS):
+            monitor.block(HAND_ERRORS)
+        for _ in range(100):
+            monitor.block([(-320, -320)] * tm.SYMBOLS)
+        monitor.clear_window()
+        self.assertEqual(monitor.value, tm.WINDOW_BLOCKS * HAND_POWER)
+        for _ in range(tm.WINDOW_BLOCKS - 1):
+            monitor.block(ZERO_ERRORS)
+        self.assertEqual(monitor.value, tm.WINDOW_BLOCKS * HAND_POWER)
+        monitor.block(HAND_ERRORS)
+        self.assertEqual(monitor.value, HAND_POWER)
+
+    def test_errors_out_of_range(self):
+        monitor = tm.ErrorPowerMonitor()
+        with self.assertRaises(AssertionError):
+            monitor.block([(320, 0)] + ZERO_ERRORS[1:])
+        with self.assertRaises(AssertionError):
+            monitor.block(ZERO_ERRORS[1:])
+
+
+class ErrorPowerSlice(unittest.TestCase):
+
+    # Lower is disabled for blocks 100 to 115, so the upper window ends at
+    # slot 258 and the lower one 16 slots later
+    GAP = range(100, 116)
+
+    @classmethod
+    def setUpClass(cls):
+        model, generator = started_slice()
+        for n in range(tm.WINDOW_BLOCKS + 3):
+            if n == cls.GAP.start:
+                model.apb_write(tm.CONTROL, tm.RUN | tm.ENABLE["upper"])
+            if n == cls.GAP.stop:
+                model.apb_write(tm.CONTROL, BOTH)
+            upper = random_block(generator, 60)
+            lower = None if n in cls.GAP else random_block(generator, 60)
+            model.push_block(upper, lower)
+        cls.first_window = model
+        cls.seed = generator.random()
+
+    def window_slice(self):
+        return copy.deepcopy(self.first_window), random.Random(self.seed)
+
+    def push(self, model, generator, count):
+        for _ in range(count):
+            model.push_block(random_block(generator, 60), random_block(generator, 60))
+
+    def test_window_of_valid_blocks(self):
+        model, generator = self.window_slice()
+        upper = output_error_power(model.outputs["upper"])
+        self.assertEqual([r.slot for r in model.slots if r.loaded["upper"]], [258])
+        self.assertEqual([r.error_power["upper"] for r in model.slots[257:259]], [0, upper])
+        self.assertEqual(model.apb_read(tm.ERROR_POWER_UPPER), (upper, False))
+        self.assertEqual(model.apb_read(tm.ERROR_POWER_LOWER), (0, False))
+        self.assertEqual(model.monitors["lower"].window_blocks, 256 - len(self.GAP))
+
+        # invalid lower blocks add nothing and do not count
+        self.push(model, generator, len(self.GAP))
+        lower = output_error_power(model.outputs["lower"])
+        self.assertEqual([r.slot for r in model.slots if r.loaded["lower"]], [274])
+        self.assertEqual(model.apb_read(tm.ERROR_POWER_LOWER), (lower, False))
+        self.assertEqual(model.apb_read(tm.ERROR_POWER_UPPER), (upper, False))
+
+    def test_writes_refused(self):
+        model, _ = self.window_slice()
+        value = model.apb_read(tm.ERROR_POWER_UPPER)
+        for address in (tm.ERROR_POWER_UPPER, tm.ERROR_POWER_LOWER):
+            self.assertTrue(model.apb_write(address, 0xFFFFFFFF))
+            self.assertTrue(model.apb_write(address, 0, strobes=0x1))
+        self.assertEqual(model.apb_read(tm.ERROR_POWER_UPPER), value)
+        self.assertEqual(model.apb_read(tm.ERROR_POWER_LOWER), (0, False))
+
+    def test_run_rise_clears_partial_window(self):
+        model, generator = self.window_slice()
+        self.push(model, generator, 20)
+        registers = {s: model.monitors[s].value for s in tm.SIDEBANDS}
+        partial = {s: model.monitors[s].window_blocks for s in tm.SIDEBANDS}
+        self.assertEqual(partial, {"upper": 20, "lower": 4})
+
+        # run 1 to 0 and blocks waiting in the buffers change nothing
+        model.apb_write(tm.CONTROL, BOTH & ~tm.RUN)
+        self.push(model, generator, 2)
+        self.assertEqual({s: model.monitors[s].window_blocks for s in tm.SIDEBANDS}, partial)
+
+        model.apb_write(tm.CONTROL, BOTH)
+        self.assertEqual({s: model.monitors[s].value for s in tm.SIDEBANDS}, registers)
+        self.assertEqual({s: model.monitors[s].window_blocks for s in tm.SIDEBANDS},
+                         {"upper": 0, "lower": 0})
+
+        # the two waiting blocks and 254 more make the next window
+        first = {s: len(model.outputs[s]) for s in tm.SIDEBANDS}
+        self.push(model, generator, tm.WINDOW_BLOCKS)
+        self.assertEqual({s: model.monitors[s].value for s in tm.SIDEBANDS}, registers)
+        self.push(model, generator, 1)
+        for s in tm.SIDEBANDS:
+            expected = output_error_power(model.outputs[s], first[s])
+            self.assertEqual(model.apb_read(tm.ERROR_POWER[s]), (expected, False))
+
+    def test_resets(self):
+        model, generator = self.window_slice()
+        self.push(model, generator, 20)
+        state = [(m.value, m.window_sum, m.window_blocks) for m in model.monitors.values()]
+
+        # the monitor sits in the clk_dsp domain
+        model.reset_apb()
+        self.assertEqual([(m.value, m.window_sum, m.window_blocks)
+                          for m in model.monitors.values()], state)
+
+        model.reset_dsp()
+        for s in tm.SIDEBANDS:
+            self.assertEqual(model.apb_read(tm.ERROR_POWER[s]), (0, False))
+            self.assertEqual(model.monitors[s].window_blocks, 0)
+
+        model.apb_write(tm.CONTROL, BOTH)
+        self.push(model, generator, tm.WINDOW_BLOCKS + 2)
+        self.assertEqual(model.apb_read(tm.ERROR_POWER_UPPER), (0, False))
+        self.push(model, generator, 1)
+        after = [entry for entry in model.outputs["upper"] if entry[0] == model.phase]
+        self.assertEqual(model.apb_read(tm.ERROR_POWER_UPPER),
+                         (output_error_power(after), False))
+
+    def test_largest_sum_through_the_datapath(self):
+        # Full-scale constant input at a dispersion gain of 8 saturates every
+        # symbol at -512 on both parts. Frozen sidebands keep counting.
+        words = [tm.pack_dispersion_word((1023, 0), (1023, 0), 3)] * tm.WORDS
+        model = tm.Slice({s: words for s in tm.SIDEBANDS})
+        model.apb_write(tm.CONTROL, BOTH | tm.FREEZE["upper"] | tm.FREEZE["lower"])
+        block = [(-128, -128)] * tm.POINTS
+        for _ in range(tm.WINDOW_BLOCKS + 3):
+            model.push_block(block, block)
+        self.assertEqual(set(model.slots[3].errors["upper"]), {(-320, -320)})
+        self.assertEqual(model.slots[257].error_power, {"upper": 0, "lower": 0})
+        for s in tm.SIDEBANDS:
+            self.assertEqual(model.apb_read(tm.ERROR_POWER[s]), (LARGEST_POWER, False))
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/model/tssb_model.py b/model/tssb_model.py
index 9ed207e..36b46b5 100644
--- a/model/tssb_model.py
+++ b/model/tssb_model.py
@@ -294,11 +294,52 @@ def error_grid(errors):
     return [(rnd(re, 5), rnd(im, 5)) for re, im in total]
 
 
+def error_power(errors):
+    """Sum of e_I^2 + e_Q^2 over the symbols of one block."""
+    return sum(er * er + ei * ei for er, ei in errors)
+
+
 def error_transform(errors):
     """Error bins E = DFT(g) / 4, bit-reversed order."""
     return fft_forward(error_grid(errors), "error")
 
 
+# ======================================================================
+# Error power monitor
+# ======================================================================
+
+WINDOW_BLOCKS = 256
+ERROR_LOW = -320
+ERROR_HIGH = 319
+
+
+class ErrorPowerMonitor:
+    """Windowed error power of one sideband, as seen at its register."""
+
+    def __init__(self):
+        self.value = 0
+        self.clear_window()
+
+    def clear_window(self):
+        self.window_sum = 0
+        self.window_blocks = 0
+
+    def block(self, errors):
+        """Adds one valid block, and returns True where it ends a window."""
+        assert len(errors) == SYMBOLS
+        assert all(ERROR_LOW <= e <= ERROR_HIGH for pair in errors for e in pair)
+        self.window_sum += error_power(errors)
+        self.window_blocks += 1
+        if self.window_blocks < WINDOW_BLOCKS:
+            return False
+
+        # 31 bits hold the largest window exactly
+        assert self.window_sum < 1 << 31
+        self.value = self.window_sum
+        self.clear_window()
+        return True
+
+
 # ======================================================================
 # Coefficient update
 # ======================================================================
@@ -448,6 +489,9 @@ STEP = 0x004
 STATUS = 0x008
 BLOCK_COUNT = 0x00C
 DROP_COUNT = 0x010
+ERROR_POWER_UPPER = 0x014
+ERROR_POWER_LOWER = 0x018
+ERROR_POWER = {"upper": ERROR_POWER_UPPER, "lower": ERROR_POWER_LOWER}
 
 CONTROL_RESET = 0x18
 RUN = 1 << 0
@@ -510,6 +554,8 @@ class SlotResult:
         self.symbols = {}
         self.errors = {}
         self.updated = {sideband: False for sideband in SIDEBANDS}
+        self.loaded = {sideband: False for sideband in SIDEBANDS}
+        self.error_power = {}
         self.coefficients = {}
 
 
@@ -563,6 +609,7 @@ class Slice:
         self.slot_number = 0
         self.slot_freeze = {}
         self.slot_step = {}
+        self.monitors = {sideband: ErrorPowerMonitor() for sideband in SIDEBANDS}
 
     def reset_dsp(self):
         self.phase += 1
@@ -620,7 +667,8 @@ class Slice:
         if address == STEP:
             self.step = merge_strobes(self.step, data, strobes) & 0xF0F
             return False
-        if address in (STATUS, BLOCK_COUNT, DROP_COUNT):
+        if address in (STATUS, BLOCK_COUNT, DROP_COUNT, ERROR_POWER_UPPER,
+                       ERROR_POWER_LOWER):
             return True
 
         for sideband in SIDEBANDS:
@@ -660,6 +708,8 @@ class Slice:
             STATUS: self.status,
             BLOCK_COUNT: lambda: self.block_count & 0xFFFFFFFF,
             DROP_COUNT: lambda: self.drop_count & 0xFFFFFFFF,
+            ERROR_POWER_UPPER: lambda: self.monitors["upper"].value,
+            ERROR_POWER_LOWER: lambda: self.monitors["lower"].value,
         }
         if address in registers:
             return registers[address](), False
@@ -699,6 +749,8 @@ class Slice:
             self.slot_number = 0
             self.slot_freeze = {}
             self.slot_step = {}
+            for monitor in self.monitors.values():
+                monitor.clear_window()
 
         # A freeze set between slots also marks the last slot, which cuts
         # the update whose first bins were read in it
@@ -927,6 +979,9 @@ class Slice:
                     result.errors[s] = leaving.errors[s]
                     for symbol in leaving.symbols[s]:
                         self.outputs[s].append((self.phase, leaving.number, symbol))
+                    result.loaded[s] = self.monitors[s].block(leaving.errors[s])
+
+        result.error_power = {s: self.monitors[s].value for s in SIDEBANDS}
 
         # coefficient update from block t-7
         source = self.pipeline.get(t - 7)
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index 02b7eee..938c86c 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -35,6 +35,8 @@ module control_regs (
   input  logic        freeze_in_effect_lower,
   input  logic [3:0]  buffer_level,
   input  logic        block_dropped,
+  input  logic [30:0] error_power_upper,
+  input  logic [30:0] error_power_lower,
 
   // Table port, one strobe per memory pair: [0] upper, [1] lower. A
   // coefficient write goes to copy A and copy B, a read to copy B.
@@ -113,7 +115,7 @@ module control_regs (
   logic [31:0] drop_count;
   logic [31:0] staging;
 
-  assign register_space    = address[9:3] == 7'd0 && address[2:0] <= 3'd4;
+  assign register_space    = address[9:3] == 7'd0 && address[2:0] <= 3'd6;
   assign coefficient_space = address[9:8] == 2'b01;
   assign dispersion_space  = address[9:7] == 3'b100;
   assign sideband          = coefficient_space ? address[7] : address[6];
@@ -142,7 +144,9 @@ module control_regs (
       3'd1:    register_value = {20'd0, step_lower, 4'd0, step_upper};
       3'd2:    register_value = status;
       3'd3:    register_value = block_count;
-      default: register_value = drop_count;
+      3'd4:    register_value = drop_count;
+      3'd5:    register_value = {1'b0, error_power_upper};
+      default: register_value = {1'b0, error_power_lower};
     endcase
   end
 
diff --git a/rtl/error_power_monitor.sv b/rtl/error_power_monitor.sv
new file mode 100644
index 0000000..7bf5a71
--- /dev/null
+++ b/rtl/error_power_monitor.sv
@@ -0,0 +1,216 @@
+// ============================================================================
+// error_power_monitor.sv    Decision error power of one sideband
+// ============================================================================
+
+module error_power_monitor (
+  input  logic              clk,
+  input  logic              reset,
+  input  logic              run_set,
+
+  // Output stage of the sideband, on its slot clock
+  input  logic              slot_enable,
+  input  logic              block_valid,
+  input  logic              error_strobe,
+  input  logic signed [9:0] error_re,
+  input  logic signed [9:0] error_im,
+
+  output logic [30:0]       error_power
+);
+
+  localparam int WINDOW = 8192;    // 256 blocks of 32 symbols
+
+  // ==========================================================================
+  // Block tags
+  // ==========================================================================
+
+  // The output stage moves a symbol to its error strobe in two edges of the
+  // slot clock, which can pause between them. The block tag takes the same
+  // two steps here, at the edges where slot_enable lets the slot clock
+  // through, so that it meets the strobe of its own symbol.
+  //
+  // A run rise marks the first tick after it. Symbols of earlier ticks still
+  // close the old window, and the mark restarts the sum behind them.
+
+  logic tag_held;
+  logic tag_strobe;
+  logic restart_pending;
+  logic restart_held;
+  logic restart_strobe;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      tag_held        <= 1'b0;
+      tag_strobe      <= 1'b0;
+      restart_pending <= 1'b0;
+      restart_held    <= 1'b0;
+      restart_strobe  <= 1'b0;
+    end else begin
+      restart_pending <= run_set || (restart_pending && !slot_enable);
+      if (slot_enable) begin
+        tag_held       <= block_valid;
+        tag_strobe     <= tag_held;
+        restart_held   <= restart_pending;
+        restart_strobe <= restart_held;
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Input registers
+  // ==========================================================================
+
+  // A strobe held high by a closed slot clock counts once, at the tick that
+  // moves it on, as at the error line.
+
+  logic              sample_valid;
+  logic              sample_restart;
+  logic signed [9:0] sample_re;
+  logic signed [9:0] sample_im;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      sample_valid   <= 1'b0;
+      sample_restart <= 1'b0;
+    end else begin
+      sample_valid   <= slot_enable && error_strobe && tag_strobe;
+      sample_restart <= slot_enable && restart_strobe;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (slot_enable && error_strobe) begin
+      sample_re <= error_re;
+      sample_im <= error_im;
+    end
+  end
+
+  // ==========================================================================
+  // Squares
+  // ==========================================================================
+
+  // A 10-bit square does not fit one edge at 1.5 GHz, so each square is
+  // taken in pieces, as the combiner's products are. With e = 32 h + l
+  // (h signed, l unsigned), e^2 = 1024 h^2 + 64 h l + l^2. The outer terms
+  // sit side by side in one word, because l^2 is below 1024 and |h| is at
+  // most 10 for |e| up to 320. The cross term is added at the next edge.
+
+  logic signed [4:0]  high_re;
+  logic signed [4:0]  high_im;
+  logic [4:0]         low_re;
+  logic [4:0]         low_im;
+  logic               square_valid;
+  logic               square_restart;
+  logic [16:0]        outer_re;
+  logic [16:0]        outer_im;
+  logic signed [9:0]  cross_re;
+  logic signed [9:0]  cross_im;
+
+  assign high_re = sample_re[9:5];
+  assign high_im = sample_im[9:5];
+  assign low_re  = sample_re[4:0];
+  assign low_im  = sample_im[4:0];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      square_valid   <= 1'b0;
+      square_restart <= 1'b0;
+    end else begin
+      square_valid   <= sample_valid;
+      square_restart <= sample_restart;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    outer_re <= {7'(high_re * high_re), 10'(low_re * low_re)};
+    outer_im <= {7'(high_im * high_im), 10'(low_im * low_im)};
+    cross_re <= 10'(high_re * $signed({1'b0, low_re}));
+    cross_im <= 10'(high_im * $signed({1'b0, low_im}));
+  end
+
+  // ==========================================================================
+  // Symbol energy
+  // ==========================================================================
+
+  logic               energy_valid;
+  logic               energy_restart;
+  logic [17:0]        energy;
+  logic signed [10:0] cross_sum;
+
+  assign cross_sum = 11'(cross_re) + 11'(cross_im);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      energy_valid   <= 1'b0;
+      energy_restart <= 1'b0;
+    end else begin
+      energy_valid   <= square_valid;
+      energy_restart <= square_restart;
+    end
+  end
+
+  // The sum is below 2^18, so the sign of the cross term wraps away
+  always_ff @(posedge clk) begin
+    energy <= 18'(outer_re) + 18'(outer_im) + {cross_sum[10], cross_sum, 6'd0};
+  end
+
+  // ==========================================================================
+  // Window sum
+  // ==========================================================================
+
+  // The sum is kept as 16 low bits with their carry and 15 high bits that
+  // take the carry one edge later, so that no edge has a 31-bit carry chain.
+  // The register loads both halves at the edge after the last term, where
+  // the next window can already start in the low half.
+
+  logic [15:0] sum_low;
+  logic [2:0]  low_carry;
+  logic [14:0] sum_high;
+  logic [12:0] symbol_count;
+  logic        closing;
+
+  logic        window_start;
+  logic [15:0] low_base;
+  logic [12:0] count_base;
+  logic [18:0] low_next;
+  logic [14:0] high_next;
+
+  assign window_start = closing || energy_restart;
+  assign low_base     = window_start ? 16'd0 : sum_low;
+  assign count_base   = window_start ? 13'd0 : symbol_count;
+  assign low_next     = 19'(low_base) + 19'(energy);
+  assign high_next    = sum_high + 15'(low_carry);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      sum_low      <= 16'd0;
+      low_carry    <= 3'd0;
+      sum_high     <= 15'd0;
+      symbol_count <= 13'd0;
+      closing      <= 1'b0;
+    end else begin
+      if (energy_valid) begin
+        sum_low      <= low_next[15:0];
+        low_carry    <= low_next[18:16];
+        symbol_count <= count_base + 13'd1;
+      end else begin
+        sum_low      <= low_base;
+        low_carry    <= 3'd0;
+        symbol_count <= count_base;
+      end
+      sum_high <= window_start ? 15'd0 : high_next;
+      closing  <= energy_valid && count_base == 13'(WINDOW - 1);
+    end
+  end
+
+  // ==========================================================================
+  // Result
+  // ==========================================================================
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      error_power <= 31'd0;
+    else if (closing)
+      error_power <= {high_next, sum_low};
+  end
+
+endmodule
diff --git a/rtl/tssb_slice.sv b/rtl/tssb_slice.sv
index 6ca0146..5974450 100644
--- a/rtl/tssb_slice.sv
+++ b/rtl/tssb_slice.sv
@@ -190,6 +190,7 @@ module tssb_slice
   logic [63:0] coefficient_a_read_data [2];
   logic [63:0] coefficient_b_read_data [2];
   logic [63:0] spectra_read_data       [2][2];
+  logic [30:0] error_power             [2];
 
   control_regs u_regs (
     .clk                        (clk_dsp),
@@ -216,6 +217,8 @@ module tssb_slice
     .freeze_in_effect_lower     (freeze_lower && !update_busy[1]),
     .buffer_level               (buffer_level),
     .block_dropped              (block_dropped),
+    .error_power_upper          (error_power[0]),
+    .error_power_lower          (error_power[1]),
     .coefficient_table_write    (coefficient_table_write),
     .coefficient_table_read     (coefficient_table_read),
     .dispersion_table_write     (dispersion_table_write),
@@ -633,6 +636,33 @@ module tssb_slice
     .error_im    (error_im[1])
   );
 
+  // The monitors run on clk_dsp itself and follow the slot clock through
+  // slot_enable, so that they catch a run rise while no slot runs.
+
+  error_power_monitor u_error_power_monitor_upper (
+    .clk         (clk_dsp),
+    .reset       (dsp_reset),
+    .run_set     (run_set),
+    .slot_enable (slot_enable),
+    .block_valid (output_valid[0]),
+    .error_strobe(error_strobe[0]),
+    .error_re    (error_re[0]),
+    .error_im    (error_im[0]),
+    .error_power (error_power[0])
+  );
+
+  error_power_monitor u_error_power_monitor_lower (
+    .clk         (clk_dsp),
+    .reset       (dsp_reset),
+    .run_set     (run_set),
+    .slot_enable (slot_enable),
+    .block_valid (output_valid[1]),
+    .error_strobe(error_strobe[1]),
+    .error_re    (error_re[1]),
+    .error_im    (error_im[1]),
+    .error_power (error_power[1])
+  );
+
   // Each error line shifts only at its sideband's error strobes. The gate
   // passes a clk_dsp edge where the slot clock has one and the strobe is up.
 
