--- a/rtl/cal_control.v
+++ b/rtl/cal_control.v
@@ -31,6 +31,7 @@
     input  wire        step_event,
     input  wire        saturated_event,
     input  wire        fit_invalid_event,
+    input  wire        delay_clamped_event,
 
     // burst control
     output wire        arm,
@@ -161,6 +162,7 @@
         .step_event        (step_event),
         .saturated_event   (saturated_event),
         .fit_invalid_event (fit_invalid_event),
+        .delay_clamped_event (delay_clamped_event),
         .arm               (arm),
         .clear             (clear),
         .run_pilots        (run_pilots),
--- a/rtl/cal_egress.v
+++ b/rtl/cal_egress.v
@@ -13,6 +13,7 @@
     input  wire        code_valid,
     input  wire [63:0] code_record,
     input  wire        code_last,
+    input  wire        code_clamped,
     output wire        code_ready,
 
     output reg         est_valid,
@@ -22,6 +23,7 @@
     output reg         step_event,
     output reg         saturated_event,
     output reg         fit_invalid_event,
+    output reg         delay_clamped_event,
 
     output wire        busy
 );
@@ -29,6 +31,7 @@
     reg        hold_valid;
     reg [63:0] hold_record;
     reg        hold_last;
+    reg        hold_clamped;
 
     assign code_ready = !hold_valid;
 
@@ -38,6 +41,7 @@
         if (code_valid && !hold_valid) begin
             hold_record <= code_record;
             hold_last <= code_last;
+            hold_clamped <= code_clamped;
         end
     end
 
@@ -60,6 +64,7 @@
             step_event <= 1'b0;
             saturated_event <= 1'b0;
             fit_invalid_event <= 1'b0;
+            delay_clamped_event <= 1'b0;
         end else begin
             est_valid <= record_valid || hold_valid;
             est_data <= record_valid ? record : hold_valid ? hold_record : 64'd0;
@@ -67,6 +72,8 @@
             step_event <= record_valid && record[10];
             saturated_event <= record_valid && record[9];
             fit_invalid_event <= send_code && hold_record[42];
+            // a record with the fit-invalid bit never sets the clamp bit
+            delay_clamped_event <= send_code && hold_clamped && !hold_record[42];
         end
     end
 
--- a/rtl/cal_estimate.v
+++ b/rtl/cal_estimate.v
@@ -39,6 +39,7 @@
     output wire        step_event,
     output wire        saturated_event,
     output wire        fit_invalid_event,
+    output wire        delay_clamped_event,
 
     // fit-word window
     input  wire        win_fit_req,
@@ -159,6 +160,7 @@
     wire        code_valid;
     wire [63:0] code_record;
     wire        code_last;
+    wire        code_clamped;
     wire        code_ready;
     wire        fit_busy;
 
@@ -188,6 +190,7 @@
         .code_valid     (code_valid),
         .code_record    (code_record),
         .code_last      (code_last),
+        .code_clamped   (code_clamped),
         .code_ready     (code_ready),
         .busy           (fit_busy)
     );
@@ -204,6 +207,7 @@
         .code_valid        (code_valid),
         .code_record       (code_record),
         .code_last         (code_last),
+        .code_clamped      (code_clamped),
         .code_ready        (code_ready),
         .est_valid         (est_valid),
         .est_data          (est_data),
@@ -211,6 +215,7 @@
         .step_event        (step_event),
         .saturated_event   (saturated_event),
         .fit_invalid_event (fit_invalid_event),
+        .delay_clamped_event (delay_clamped_event),
         .busy              (egress_busy)
     );
 
--- a/rtl/cal_fit.v
+++ b/rtl/cal_fit.v
@@ -41,6 +41,7 @@
     output wire        code_valid,
     output wire [63:0] code_record,
     output wire        code_last,
+    output wire        code_clamped,
     input  wire        code_ready,
 
     output wire        busy
@@ -118,6 +119,7 @@
     reg        x_written;
     reg        x_sent;
     reg        x_invalid;
+    reg        x_ttd_clamped;
     reg [4:0]  x_element;
     reg        x_last;
     reg [2:0]  x_flags;
@@ -532,6 +534,8 @@
         if (x_count == 5'd17) begin
             x_center <= center_next;
             x_ttd_code <= x_delay[13] ? 6'd0 : |x_delay[12:6] ? 6'd63 : x_delay[5:0];
+            // the delay lay outside the code range and was clamped to 0 or 63
+            x_ttd_clamped <= x_delay[13] || |x_delay[12:6];
         end
         if (x_count == 5'd18) begin
             x_phase_code <= phase_rounded[6:1];
@@ -570,6 +574,7 @@
                           x_flags[0], x_flags[1], x_flags[2], x_slope,
                           {2{x_center[20]}}, x_center};
     assign code_last = x_last;
+    assign code_clamped = x_ttd_clamped;
 
     assign busy = active;
 
--- a/rtl/cal_regs.v
+++ b/rtl/cal_regs.v
@@ -33,6 +33,7 @@
     input  wire        step_event,
     input  wire        saturated_event,
     input  wire        fit_invalid_event,
+    input  wire        delay_clamped_event,
 
     // burst control
     output reg         arm,
@@ -269,6 +270,20 @@
         end
     end
 
+    // delay_clamped (status bit 15): a code record left with a clamped delay
+    // code; sticky like bits 8 to 14, cleared by the cal reset and by a write
+    // of 1, and the event wins over its clear
+    reg delay_clamped;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            delay_clamped <= 1'b0;
+        end else begin
+            delay_clamped <= delay_clamped_event
+                || (delay_clamped && !(register_write && select_status && access_wdata[15]));
+        end
+    end
+
     // completed bursts
     reg [15:0] bursts;
 
@@ -308,10 +323,10 @@
 
     // read data
     wire [7:0] contexts_field = CONTEXTS;
-    wire [31:0] status_value = {17'd0, sticky, 5'd0, stream_streaming, stream_armed, idle};
+    wire [31:0] status_value = {16'd0, delay_clamped, sticky, 5'd0, stream_streaming, stream_armed, idle};
 
     wire [31:0] register_rdata =
-          ({32{select_id}} & {16'h4A43, 8'h01, contexts_field})
+          ({32{select_id}} & {16'h4A43, 8'h02, contexts_field})
         | ({32{select_status}} & status_value)
         | ({32{select_bursts}} & {16'd0, bursts})
         | ({32{select_pilots}} & {28'd0, pilots})
--- a/rtl/jiangxi_cal.v
+++ b/rtl/jiangxi_cal.v
@@ -69,6 +69,7 @@
     wire step_event;
     wire saturated_event;
     wire fit_invalid_event;
+    wire delay_clamped_event;
 
     // sum records
     wire        sum_valid;
@@ -123,6 +124,7 @@
         .step_event        (step_event),
         .saturated_event   (saturated_event),
         .fit_invalid_event (fit_invalid_event),
+        .delay_clamped_event (delay_clamped_event),
         .arm               (arm),
         .clear             (clear),
         .run_pilots        (run_pilots),
@@ -222,6 +224,7 @@
         .step_event        (step_event),
         .saturated_event   (saturated_event),
         .fit_invalid_event (fit_invalid_event),
+        .delay_clamped_event (delay_clamped_event),
         .win_fit_req       (win_fit_req),
         .win_fit_addr      (win_fit_addr),
         .win_fit_done      (win_fit_done),
--- a/model/cal_model.py
+++ b/model/cal_model.py
@@ -15,6 +15,7 @@
 STATUS_STEP = 1 << 12
 STATUS_SATURATED = 1 << 13
 STATUS_FIT_INVALID = 1 << 14
+STATUS_DELAY_CLAMPED = 1 << 15
 
 ROTATOR_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
 
@@ -442,6 +443,10 @@
     )
 
 
+def is_delay_clamped(fit):
+    return fit.valid and not 0 <= fit.ttd_unclamped <= 63
+
+
 # Records
 
 def estimate_record(chain, element, subband, phase, magnitude, step, saturated, uncorrectable):
@@ -592,6 +597,8 @@
             fit = fit_element(state, chain, element, settings)
             if not fit.valid:
                 self.burst_status |= STATUS_FIT_INVALID
+            if is_delay_clamped(fit):
+                self.burst_status |= STATUS_DELAY_CLAMPED
             state.fit_invalid = not fit.valid
             state.ttd_code = fit.ttd_code
             state.phase_code = fit.phase_code
--- a/model/test_cal_model.py
+++ b/model/test_cal_model.py
@@ -216,5 +216,76 @@
         self.assertEqual(engine.fit[1][32 * 2 + 9], 1 << 63)
 
 
+class DelayClampTest(unittest.TestCase):
+    # With DELAY_SCALE 0x1000 the code is floor((128 - b) / 256), so b = 128 and -16255
+    # are the last slopes inside the range and b = 129 and -16256 the first outside it.
+    settings = model.Settings(pilots=1, sb_first=0, sb_width=192, elem_base=0, delay_scale=0x1000)
+    in_range_slope = -256 * 20
+
+    def line_state(self, slope):
+        state = None
+        for subband in range(8):
+            x = model.subband_position(subband)
+            state = model.add_estimate(state, subband, slope * x + 500, 100, False, False, False)
+        return state
+
+    def fit_chain(self, states):
+        engine = model.Engine()
+        for element in range(model.ELEMENTS):
+            engine.write_fit(1, element, states.get(element) or self.line_state(self.in_range_slope))
+        result = model.BurstResult([], [], 0, [])
+        engine.fit_chain(self.settings, 1, result)
+        return engine.burst_status, {fit.element: fit for fit in result.fits}, result.codes
+
+    def assert_code(self, fits, codes, element, unclamped, code):
+        self.assertTrue(fits[element].valid)
+        self.assertEqual(fits[element].ttd_unclamped, unclamped)
+        self.assertEqual(fits[element].ttd_code, code)
+        record = codes[element]
+        self.assertEqual(record >> 49 & 0x3F, code)
+        self.assertEqual(record >> 42 & 1, 0)
+
+    def test_in_range_chain(self):
+        status, fits, codes = self.fit_chain({})
+        self.assertEqual(status, 0)
+        self.assert_code(fits, codes, 0, 20, 20)
+
+    def test_clamp_below_zero(self):
+        status, fits, codes = self.fit_chain({7: self.line_state(129)})
+        self.assertEqual(status, model.STATUS_DELAY_CLAMPED)
+        self.assert_code(fits, codes, 7, -1, 0)
+
+    def test_clamp_above_63(self):
+        status, fits, codes = self.fit_chain({30: self.line_state(-16256)})
+        self.assertEqual(status, model.STATUS_DELAY_CLAMPED)
+        self.assert_code(fits, codes, 30, 64, 63)
+
+    def test_exactly_zero_and_63(self):
+        status, fits, codes = self.fit_chain({4: self.line_state(128), 5: self.line_state(-16255)})
+        self.assertEqual(status, 0)
+        self.assert_code(fits, codes, 4, 0, 0)
+        self.assert_code(fits, codes, 5, 63, 63)
+
+    def test_invalid_fit(self):
+        one_subband = None
+        for subband in range(8):
+            weight = 50 if subband == 2 else 0
+            one_subband = model.add_estimate(one_subband, subband, -30000, weight, False, False, False)
+        status, fits, codes = self.fit_chain({11: one_subband})
+        self.assertEqual(status, model.STATUS_FIT_INVALID)
+        self.assertFalse(fits[11].valid)
+        self.assertEqual(codes[11] >> 42 & 1, 1)
+
+    def test_invalid_result_never_clamps(self):
+        # An invalid fit carries zero codes from the model, so the rule is also checked on a
+        # result whose unclamped code lies out of range.
+        for unclamped in (-1, 64, -2048):
+            fit = model.FitResult(2, 9, False, 0, 0, unclamped, 0, 0)
+            self.assertFalse(model.is_delay_clamped(fit))
+            self.assertTrue(model.is_delay_clamped(model.FitResult(2, 9, True, 0, 0, unclamped, 0, 0)))
+        for unclamped in (0, 63):
+            self.assertFalse(model.is_delay_clamped(model.FitResult(2, 9, True, 0, 0, unclamped, 0, 0)))
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,7 +24,7 @@
    build/tb/obj/jiangxi_cal_tb +test=faults
 
 The kit's sequential-cell model supplies the clock-gating cell. The build takes about a minute
-and each run a few seconds, about 30 s for all nine. Icarus 13 also builds the bench from the
+and each run a few seconds, about 30 s for all eleven. Icarus 13 also builds the bench from the
 same files (``iverilog -g2012``), but it needs several minutes a run.
 
 .. list-table::
@@ -98,6 +98,18 @@
    * - ``contexts``
      - An ``ABORT`` swept over 128 cycles of the first subband and its drain, and a reset at
        every second beat of it, each followed by a burst whose first subband is compared.
+   * - ``clamp``
+     - ``ID`` at version 2 and the three bursts of the ``clamp`` case. Burst 0 has true codes
+       of exactly 0 and 63 and leaves ``delay_clamped`` (``STATUS`` bit 15) clear. Burst 1
+       clamps at both ends and sets it. The bit then survives a ``rst_cfg_n`` reset alone, an
+       ``ARM``, an ``ABORT``, a write of zero and a write that clears bits 8 to 14, and a write
+       of 1 to bit 15 clears it. Burst 2 has invalid fits and no clamp and leaves the bit clear.
+   * - ``clamp_status``
+     - Burst 1 of the ``clamp`` case with one register access a burst, placed to the cycle
+       against a clamped record: ``STATUS`` reads that find the record's cycle, a write of 1 to
+       bit 15 in the cycle before, the cycle of and the cycle after the last clamped record,
+       an ``ABORT`` in effect from the cycle before the first one, and ``rst_cal_n`` clearing
+       the bit (see Timed accesses).
 
 Checks
 ------
@@ -148,6 +160,80 @@
 fit runs after the burst's last beat. The model has no result for these settings, so those
 bursts are checked by their record counts, latency and code time only.
 
+Clamped codes
+-------------
+
+The bench finds the clamped records of a case by itself. A code record without the fit-invalid
+bit is clamped when ``floor((-b x DELAY_SCALE + 2^19) / 2^20)``, with b from the record, lies
+below 0 or above 63. Before a burst of the ``clamp`` case it checks every expected code against
+this value, checks bit 15 of the counts file against the number of clamped records, and fails
+when the burst lacks what its test needs (true codes of 0 and 63, clamps at both ends, or an
+invalid fit). A wrong model or case therefore cannot turn the bit's test into an empty one.
+
+Timed accesses
+--------------
+
+The interface gives the time of a register access only as some tens of ``clk_cal`` cycles, so
+``clamp_status`` works out from the ports in which cycle its accesses execute.
+
+The stream is held just before the beat that ends subband 7 of the targeted record's chain, for
+at least 1,024 cycles. The targeted record is the burst's first clamped record for the reads and
+the ``ABORT``, and its last one for the writes, so no other record can set the bit on the far
+side of the access. After the hold the engine has nothing else in flight, and the record leaves
+a fixed number of cycles after the held beat. A first burst without accesses measures this
+delay, which is 268 cycles for code record 3 (chain 0) and 1,004 for code record 122 (chain 3).
+
+In every later burst the bench takes a ``clk_cfg`` falling edge that lies 15% to 35% of a
+``clk_cal`` period after a rising edge, as the reset sweeps do, and computes from the two
+periods the ``clk_cal`` cycle in which it falls. It then releases the held beat so that the
+record leaves exactly the chosen offset of cycles after the rise of ``cfg_req`` at that edge.
+The request cycle and the release are checked against this plan, and every code record of the
+held chains must leave as many cycles after its held beat as in the first burst. With the phase
+fixed, an access at a given offset executes in the same cycle relative to the record in every
+burst.
+
+A ``STATUS`` read that executes in the record's own cycle returns bit 15 as it was before the
+record, and one that executes a cycle later returns it set. The reads start at offset 14 and
+step until the result turns, which gives L, the offset of the record's own cycle. A write at the
+same offset executes in the same cycle as the read, because every access takes effect in the
+cycle that sets the bridge's acknowledge (the specification, section Clocking and resets).
+
+.. list-table::
+   :header-rows: 1
+
+   * - Access
+     - Offset
+     - Executes in
+     - Expected
+   * - write 1 to bit 15
+     - L + 1
+     - the cycle before the last clamped record
+     - bit 15 set after the burst
+   * - write 1 to bit 15
+     - L
+     - the record's cycle
+     - bit 15 set, because the event wins
+   * - write 1 to bit 15
+     - L - 1
+     - the cycle after it
+     - bit 15 clear
+   * - ``ABORT``
+     - L + 2
+     - two cycles before the first clamped record, so it is in effect from the cycle before
+     - the record does not leave and bit 15 stays clear
+   * - ``ABORT``
+     - L + 1
+     - the cycle before it, in effect from the record's cycle
+     - either outcome. If the record is dropped, an ``ABORT`` at L must let it out and set the bit
+
+On the RTL of release 1.3 at 813.8 ps, reads at offset 14 return the bit clear and at 13 set,
+so L is 14. The writes at 15, 14 and 13 leave the bit set, set and clear. The ``ABORT`` at
+16 drops the record and leaves the bit clear, and the one at 15 lets the record out and sets
+the bit, so offset 16 is exactly the latest ``ABORT`` that stops it. L moves with the
+``clk_cal`` period (13 at 0.9 ns, 15 at 0.7 ns), and the run finds it again each time. A
+period that divides 5 ns (1.0 or 1.25 ns) never gives the request phase, so ``clamp_status``
+ends at its watchdog there, as ``reset_cal`` does.
+
 Mutants the ports cannot show
 -----------------------------
 
--- a/tb/fourstate_tb.v
+++ b/tb/fourstate_tb.v
@@ -12,7 +12,7 @@
     localparam [31:0] ADDR_ID = 32'h0000;
     localparam [31:0] ADDR_PILOTS = 32'h0010;
     localparam [31:0] ID_MASK = 32'hFFFF_FF00;
-    localparam [31:0] ID_UPPER = 32'h4A43_0100;
+    localparam [31:0] ID_UPPER = 32'h4A43_0200;
 
     reg clk_cal = 1'b0;
     reg clk_cfg = 1'b0;
--- a/tb/jiangxi_cal_tb.sv
+++ b/tb/jiangxi_cal_tb.sv
@@ -9,7 +9,7 @@
 
   // The cases are written for the planned size, so ID must report it
   localparam int CONTEXTS = 32;
-  localparam logic [31:0] ID_VALUE = 32'h4A43_0100 | CONTEXTS;
+  localparam logic [31:0] ID_VALUE = 32'h4A43_0200 | CONTEXTS;
   localparam real CFG_PERIOD = 5.0;
   localparam int CAL_RESET_CYCLES = 8;
   localparam int CFG_RESET_CYCLES = 4;
@@ -46,7 +46,8 @@
   localparam logic [31:0] STATUS_STREAMING = 32'h0004;
   localparam logic [31:0] STATUS_STREAM_FAULT = 32'h0100;
   localparam logic [31:0] STATUS_ARM_REFUSED = 32'h0200;
-  localparam logic [31:0] STATUS_STICKY = 32'h7F00;
+  localparam logic [31:0] STATUS_DELAY_CLAMPED = 32'h8000;
+  localparam logic [31:0] STATUS_STICKY = 32'hFF00;
 
   localparam int ACCESS_DONE = 0;
   localparam int ACCESS_ABANDONED = 1;
@@ -236,6 +237,7 @@
   int est_limit = 0;
   int code_limit = 0;
   int last_code_cycle = 0;
+  int code_cycle [0:127];
   int cal_low_edges = 0;
   int fault_cycle = -1;
   int final_beat_cycle [0:3][0:7];
@@ -302,6 +304,7 @@
             else if (est_data !== code_expect[code_seen])
               fail($sformatf("code record %0d is %h, model %h", code_seen, est_data, code_expect[code_seen]));
           end
+          if (code_seen < 128) code_cycle[code_seen] = cycle;
           code_seen = code_seen + 1;
           last_code_cycle = cycle;
         end else begin
@@ -369,6 +372,7 @@
   int access_clk_cfg_cycles = 0;
   real last_ack_time = 0.0;
   logic last_access_acked = 1'b0;
+  int request_cycle = 0;
 
   // The master runs as one process that callers post to, because every task that waits on time
   // is inlined by Verilator. Inlined at every access, it made a coroutine too large to compile.
@@ -406,6 +410,7 @@
     cfg_req = 1'b1;
     start_cycle = cycle;
     start_cfg_cycle = cfg_cycle;
+    request_cycle = cycle;
 
     waited = 0;
     while (1) begin
@@ -714,28 +719,33 @@
     records_allowed = 1'b0;
   endtask
 
-  task automatic finish_burst(input string label);
-    logic [31:0] status;
+  // Sticky bits in exempt are left to the caller.
+  task automatic complete_burst(input string label, input logic [31:0] exempt, output logic [31:0] status);
     int code_cycles;
     wait_idle(status);
     records_allowed = 1'b0;
     if (est_seen != case_estimates || code_seen != case_codes)
       fail($sformatf("%s: %0d estimates and %0d code records, expected %0d and %0d",
                      label, est_seen, code_seen, case_estimates, case_codes));
-    if ((status & STATUS_STICKY) != case_sticky || status[2:0] != 3'b001)
-      fail($sformatf("%s: STATUS %h, expected idle with sticky bits %h", label, status, case_sticky));
+    if ((status & STATUS_STICKY & ~exempt) != (case_sticky & ~exempt) || status[2:0] != 3'b001)
+      fail($sformatf("%s: STATUS %h, expected idle with sticky bits %h", label, status, case_sticky & ~exempt));
     code_cycles = last_code_cycle - burst_last_beat_cycle;
     if (burst_last_beat_cycle < 0 || code_cycles > CODE_WINDOW)
       fail($sformatf("%s: last code record %0d cycles after the last beat", label, code_cycles));
     if (code_cycles > worst_code_cycles) worst_code_cycles = code_cycles;
     bursts_done = bursts_done + 1;
     read_expect(ADDR_BURSTS, bursts_done & 16'hFFFF, "BURSTS");
-    clear_sticky();
-    read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing");
     note($sformatf("%s: %0d estimates and %0d code records match, last code record %0d cycles after the last beat",
                    label, est_seen, code_seen, code_cycles));
   endtask
 
+  task automatic finish_burst(input string label);
+    logic [31:0] status;
+    complete_burst(label, '0, status);
+    clear_sticky();
+    read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing");
+  endtask
+
   task automatic run_case_burst(input string label);
     program_case_settings();
     arm_case();
@@ -1714,6 +1724,362 @@
     finish_burst("full burst after the clears");
   endtask
 
+  // clamp: the delay-clamp status bit on whole bursts
+  int clamped_low = 0;
+  int clamped_high = 0;
+  int true_zero = 0;
+  int true_top = 0;
+  int invalid_fits = 0;
+  int first_clamped = -1;
+  int last_clamped = -1;
+
+  // True-time-delay code before its clamp to 0 .. 63
+  function automatic int raw_delay_code(input logic [63:0] record, input logic [15:0] delay_scale);
+    longint product;
+    product = -longint'($signed(record[38:23])) * longint'(delay_scale) + 64'sd524288;
+    return int'(product >>> 20);
+  endfunction
+
+  // The bench finds the clamped records of a case from b and DELAY_SCALE, so that bit 15 is
+  // predicted from the records and the counts file alone cannot hide a wrong model.
+  task automatic scan_case_codes(input string label);
+    int raw;
+    int code;
+    clamped_low = 0;
+    clamped_high = 0;
+    true_zero = 0;
+    true_top = 0;
+    invalid_fits = 0;
+    first_clamped = -1;
+    last_clamped = -1;
+    for (int k = 0; k < case_codes; k++) begin
+      raw = raw_delay_code(code_expect[k], settings[6][15:0]);
+      code = code_expect[k][54:49];
+      if (code_expect[k][42]) begin
+        invalid_fits = invalid_fits + 1;
+        if (code_expect[k][54:43] != 12'd0 || code_expect[k][38:0] != 39'd0)
+          fail($sformatf("%s: invalid fit in code record %0d with codes or line not zero", label, k));
+      end else begin
+        if (code != ((raw < 0) ? 0 : (raw > 63) ? 63 : raw))
+          fail($sformatf("%s: code record %0d has delay code %0d where its slope gives %0d", label, k, code, raw));
+        if (raw < 0) clamped_low = clamped_low + 1;
+        if (raw > 63) clamped_high = clamped_high + 1;
+        if (raw == 0) true_zero = true_zero + 1;
+        if (raw == 63) true_top = true_top + 1;
+        if (raw < 0 || raw > 63) begin
+          if (first_clamped < 0) first_clamped = k;
+          last_clamped = k;
+        end
+      end
+    end
+    if (case_sticky[15] != (clamped_low + clamped_high > 0))
+      fail($sformatf("%s: counts file gives sticky bits %h, but %0d codes clamp", label, case_sticky,
+                     clamped_low + clamped_high));
+    note($sformatf("%s: %0d codes clamped at 0, %0d at 63, %0d true codes of 0, %0d of 63, %0d fits invalid",
+                   label, clamped_low, clamped_high, true_zero, true_top, invalid_fits));
+  endtask
+
+  task automatic test_clamp();
+    logic [31:0] status;
+    read_expect(ADDR_ID, ID_VALUE, "ID");
+
+    // burst 0: codes of exactly 0 and 63 that did not clamp
+    load_case("clamp", 0);
+    scan_case_codes("clamp burst 0");
+    if (true_zero == 0 || true_top == 0 || clamped_low + clamped_high != 0)
+      fail("clamp burst 0 must have true codes of 0 and 63 and no clamp");
+    load_reference();
+    run_case_burst("clamp burst 0");
+    check_memories(16);
+
+    // burst 1: clamps at both ends, then a clk_cfg reset and the clears
+    load_case("clamp", 1);
+    scan_case_codes("clamp burst 1");
+    if (clamped_low == 0 || clamped_high == 0) fail("clamp burst 1 must clamp at 0 and at 63");
+    load_reference();
+    program_case_settings();
+    arm_case();
+    drive_case_beats(0, case_beats - 1);
+    complete_burst("clamp burst 1", '0, status);
+    check_memories(16);
+    read_expect(ADDR_STATUS, STATUS_IDLE | case_sticky, "STATUS after clamp burst 1");
+
+    pulse_cfg_reset(CFG_RESET_CYCLES);
+    read_expect(ADDR_STATUS, STATUS_IDLE | case_sticky, "STATUS after rst_cfg_n alone");
+    write_register(ADDR_COMMAND, COMMAND_ARM);
+    read_expect(ADDR_STATUS, STATUS_ARMED | case_sticky, "STATUS after ARM");
+    write_register(ADDR_COMMAND, COMMAND_ABORT);
+    read_expect(ADDR_STATUS, STATUS_IDLE | case_sticky, "STATUS after ABORT");
+    write_register(ADDR_STATUS, 32'd0);
+    read_expect(ADDR_STATUS, STATUS_IDLE | case_sticky, "STATUS after writing zero");
+    write_register(ADDR_STATUS, STATUS_STICKY & ~STATUS_DELAY_CLAMPED);
+    read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_DELAY_CLAMPED, "STATUS after clearing bits 8 to 14");
+    write_register(ADDR_STATUS, STATUS_DELAY_CLAMPED);
+    read_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing bit 15");
+
+    // burst 2: an invalid fit and no clamp
+    load_case("clamp", 2);
+    scan_case_codes("clamp burst 2");
+    if (invalid_fits == 0 || clamped_low + clamped_high != 0) fail("clamp burst 2 must have an invalid fit and no clamp");
+    load_reference();
+    run_case_burst("clamp burst 2");
+    check_memories(16);
+  endtask
+
+  // clamp_status: accesses placed to the cycle against a clamped record
+  //
+  // The stream is held before the beat that ends subband 7 of the record's chain. After
+  // QUIET_CYCLES nothing else is in flight, so the record follows the released beat by a fixed
+  // delay, and the release is timed against a phase-aligned request.
+  localparam int QUIET_CYCLES = 1024;
+  localparam int ACCESS_NONE = 0;
+  localparam int ACCESS_READ = 1;
+  localparam int ACCESS_CLEAR = 2;
+  localparam int ACCESS_ABORT = 3;
+  localparam int MAX_OFFSET = 60;
+
+  int hold_count = 1;
+  int hold_chain [0:1];
+  int hold_target [0:1];
+  int hold_delay [0:1];
+  int reference_offset [0:127];
+  int release_cycle [0:1];
+  logic [31:0] timed_rdata = '0;
+
+  function automatic int held_beat(input int chain);
+    return ((case_pilots - 1) * 4 + chain) * 2048 + (case_sb_first + 8 * case_sb_width - 2) / 2;
+  endfunction
+
+  // Releases the held beat and makes one access so that the record leaves offset cycles after
+  // the request. The first clk_cfg edge with the right phase late enough is found from the two
+  // clock periods, then both sides are checked against the prediction.
+  task automatic timed_release(input int hold, input int kind, input int offset, input int first, input int last);
+    int gap;
+    int start;
+    int edges;
+    int earliest;
+    int predicted;
+    int edge_count;
+    int planned_beat;
+    real position;
+    real phase;
+    gap = beats[first][95:84];
+    align_to_cal_phase();
+    start = cycle;
+    earliest = start + hold_delay[hold] - offset + gap + 4;
+    edge_count = 0;
+    predicted = -1;
+    for (int n = 1; n <= 2000 && predicted < 0; n++) begin
+      position = ($realtime + n * CFG_PERIOD - cal_rise_time) / cal_rise_period;
+      edges = int'($floor(position));
+      phase = position - edges;
+      if (phase >= 0.15 && phase <= 0.35 && start + edges >= earliest) begin
+        predicted = start + edges;
+        edge_count = n;
+      end
+    end
+    if (predicted < 0) begin
+      fail("no clk_cfg edge with the request phase");
+      return;
+    end
+    planned_beat = predicted + offset - hold_delay[hold];
+
+    fork
+      begin
+        while (cycle < planned_beat - gap - 2) @(negedge clk_cal);
+        drive_case_beats(first, last);
+      end
+      begin
+        repeat (edge_count - 1) @(negedge clk_cfg);
+        case (kind)
+          ACCESS_READ: post_access(1'b0, ADDR_STATUS, '0, CHECK_OK, '0, "timed STATUS read");
+          ACCESS_CLEAR: post_access(1'b1, ADDR_STATUS, STATUS_DELAY_CLAMPED, CHECK_OK, '0, "timed STATUS clear");
+          default: begin
+            post_access(1'b1, ADDR_COMMAND, COMMAND_ABORT, CHECK_OK, '0, "timed ABORT");
+            records_allowed = 1'b0;
+          end
+        endcase
+        timed_rdata = agent_rdata;
+      end
+    join
+    if (request_cycle != predicted)
+      fail($sformatf("request raised in cycle %0d, predicted %0d", request_cycle, predicted));
+    if (final_beat_cycle[hold_chain[hold]][7] != planned_beat)
+      fail($sformatf("held beat released in cycle %0d, planned %0d", final_beat_cycle[hold_chain[hold]][7], planned_beat));
+  endtask
+
+  // One burst of the loaded case with its holds. The outcome is bit 15 as read, bit 15 after the
+  // burst for a clear, whose sticky bits are left to the caller, or whether the first clamped
+  // record left for an ABORT.
+  task automatic held_burst(input int kind, input int target, input int offset, output logic outcome);
+    logic [31:0] status;
+    int first;
+    int last;
+    int chain;
+    string label;
+    case (kind)
+      ACCESS_READ: label = $sformatf("STATUS read at offset %0d", offset);
+      ACCESS_CLEAR: label = $sformatf("STATUS clear at offset %0d", offset);
+      ACCESS_ABORT: label = $sformatf("ABORT at offset %0d", offset);
+      default: label = "reference burst";
+    endcase
+    program_case_settings();
+    arm_case();
+    first = 0;
+    for (int hold = 0; hold < hold_count; hold++) begin
+      drive_case_beats(first, held_beat(hold_chain[hold]) - 1);
+      wait_cycles(QUIET_CYCLES);
+      first = held_beat(hold_chain[hold]);
+      last = (hold + 1 < hold_count) ? held_beat(hold_chain[hold + 1]) - 1 : case_beats - 1;
+      if (kind != ACCESS_NONE && hold_target[target] == hold) timed_release(hold, kind, offset, first, last);
+      else drive_case_beats(first, last);
+      release_cycle[hold] = final_beat_cycle[hold_chain[hold]][7];
+      first = last + 1;
+      if (kind == ACCESS_ABORT && hold_target[target] == hold) break;
+    end
+
+    // records of the held chains must leave as in the reference burst
+    for (int k = 0; k < code_seen && k < case_codes; k++) begin
+      chain = code_expect[k][61:60];
+      for (int hold = 0; hold < hold_count; hold++) begin
+        if (hold_chain[hold] == chain && kind != ACCESS_NONE
+            && code_cycle[k] - release_cycle[hold] != reference_offset[k])
+          fail($sformatf("%s: code record %0d left %0d cycles after its held beat, %0d in the reference burst",
+                         label, k, code_cycle[k] - release_cycle[hold], reference_offset[k]));
+      end
+    end
+
+    case (kind)
+      ACCESS_ABORT: begin
+        wait_idle(status);
+        if (status[8] || status[2:0] != 3'b001) fail($sformatf("%s: STATUS %h after the ABORT", label, status));
+        outcome = code_seen > first_clamped;
+        if (status[15] != outcome)
+          fail($sformatf("%s: STATUS %h with %0d code records out, the first clamped one is %0d", label, status,
+                         code_seen, first_clamped));
+        read_expect(ADDR_BURSTS, bursts_done & 16'hFFFF, "BURSTS after the timed ABORT");
+        clear_sticky();
+        if (outcome) note($sformatf("%s: %0d code records out, the first clamped record left", label, code_seen));
+        else note($sformatf("%s: %0d code records out, the first clamped record was dropped", label, code_seen));
+      end
+      ACCESS_CLEAR: begin
+        complete_burst(label, STATUS_DELAY_CLAMPED, status);
+        outcome = status[15];
+        note($sformatf("%s: bit 15 %b after the burst", label, outcome));
+      end
+      default: begin
+        complete_burst(label, '0, status);
+        outcome = timed_rdata[15];
+        clear_sticky();
+        if (kind == ACCESS_READ) note($sformatf("%s: bit 15 read as %b", label, outcome));
+      end
+    endcase
+  endtask
+
+  task automatic test_clamp_status();
+    logic outcome;
+    logic read_set [0:MAX_OFFSET + 1];
+    logic read_done [0:MAX_OFFSET + 1];
+    int offset;
+    int own_cycle;
+    int abort_cycle;
+    int tries;
+
+    read_expect(ADDR_ID, ID_VALUE, "ID");
+    load_case("clamp", 1);
+    scan_case_codes("clamp burst 1");
+    if (first_clamped < 0) begin
+      fail("clamp burst 1 has no clamped code");
+      return;
+    end
+    load_reference();
+
+    // holds before the chains of the first and last clamped records
+    hold_chain[0] = code_expect[first_clamped][61:60];
+    hold_chain[1] = code_expect[last_clamped][61:60];
+    hold_count = (hold_chain[1] == hold_chain[0]) ? 1 : 2;
+    hold_target[0] = 0;
+    hold_target[1] = hold_count - 1;
+    for (int hold = 0; hold < hold_count; hold++) begin
+      offset = held_beat(hold_chain[hold]);
+      if (beats[offset][83:80] != hold_chain[hold] || beats[offset][79:76] != case_pilots - 1
+          || beats[offset][75:64] != case_sb_first + 8 * case_sb_width - 2)
+        fail($sformatf("beat %0d does not end subband 7 of chain %0d", offset, hold_chain[hold]));
+    end
+
+    // reference burst
+    held_burst(ACCESS_NONE, 0, 0, outcome);
+    for (int k = 0; k < case_codes; k++) begin
+      for (int hold = 0; hold < hold_count; hold++)
+        if (hold_chain[hold] == code_expect[k][61:60]) reference_offset[k] = code_cycle[k] - release_cycle[hold];
+    end
+    hold_delay[0] = reference_offset[first_clamped];
+    hold_delay[1] = reference_offset[last_clamped];
+    note($sformatf("first clamped record %0d (chain %0d) leaves %0d cycles after its held beat, last one %0d (chain %0d) %0d cycles after",
+                   first_clamped, hold_chain[0], hold_delay[0], last_clamped, hold_chain[hold_count - 1], hold_delay[1]));
+
+    // STATUS reads around the first clamped record. The last offset that still reads bit 15 clear
+    // is the one whose access executes in the record's own cycle.
+    for (int k = 0; k <= MAX_OFFSET + 1; k++) read_done[k] = 1'b0;
+    own_cycle = -1;
+    offset = 14;
+    for (tries = 0; tries < 16 && own_cycle < 0; tries++) begin
+      held_burst(ACCESS_READ, 0, offset, outcome);
+      read_set[offset] = outcome;
+      read_done[offset] = 1'b1;
+      if (outcome && read_done[offset + 1] && !read_set[offset + 1]) own_cycle = offset + 1;
+      else if (!outcome && offset > 0 && read_done[offset - 1] && read_set[offset - 1]) own_cycle = offset;
+      else if (outcome) offset = offset + 1;
+      else offset = offset - 1;
+      if (offset < 1 || offset > MAX_OFFSET) break;
+    end
+    if (own_cycle < 0) begin
+      fail("STATUS reads found no offset at which bit 15 turns");
+      return;
+    end
+    note($sformatf("a STATUS read at offset %0d returns bit 15 clear and one at offset %0d returns it set, so an access at offset %0d executes in the cycle in which the record leaves",
+                   own_cycle, own_cycle - 1, own_cycle));
+
+    // W1C of bit 15 a cycle before, a cycle after and in the cycle of the last clamped record
+    held_burst(ACCESS_CLEAR, 1, own_cycle + 1, outcome);
+    if (!outcome) fail("bit 15 cleared by a write executed before the last clamped record");
+    clear_sticky();
+    held_burst(ACCESS_CLEAR, 1, own_cycle - 1, outcome);
+    if (outcome) fail("bit 15 not cleared by a write executed after the last clamped record");
+    clear_sticky();
+    held_burst(ACCESS_CLEAR, 1, own_cycle, outcome);
+    if (!outcome) fail("bit 15 cleared by a write executed in the cycle of the last clamped record");
+    if (outcome) note($sformatf("after a W1C of bit 15 at offset %0d the bit is set, at offset %0d set (the event wins), at offset %0d clear",
+                                own_cycle + 1, own_cycle, own_cycle - 1));
+
+    // only rst_cal_n clears the bit without a write
+    read_expect(ADDR_STATUS, STATUS_IDLE | case_sticky, "STATUS before rst_cal_n");
+    pulse_cal_reset(CAL_RESET_CYCLES);
+    wait_cycles(4);
+    expect_reset_registers("after rst_cal_n");
+
+    // ABORT in effect from the cycle before the first clamped record. Its write executes two
+    // cycles before the record's cycle, so the record must not leave and bit 15 must stay clear.
+    held_burst(ACCESS_ABORT, 0, own_cycle + 2, outcome);
+    if (outcome) begin
+      fail("first clamped record left after an ABORT in effect from the cycle before it");
+      return;
+    end
+
+    // One cycle later the ABORT is in effect from the record's own cycle. Either outcome is legal,
+    // but a dropped record there must leave when the ABORT executes in its cycle.
+    held_burst(ACCESS_ABORT, 0, own_cycle + 1, outcome);
+    if (outcome) begin
+      abort_cycle = own_cycle + 2;
+    end else begin
+      held_burst(ACCESS_ABORT, 0, own_cycle, outcome);
+      if (!outcome) fail("first clamped record dropped by an ABORT executed in its own cycle");
+      abort_cycle = own_cycle + 1;
+    end
+    note($sformatf("an ABORT at offset %0d, in effect from the cycle before the record, drops it and leaves bit 15 clear. The latest ABORT that stops the record is at offset %0d, and one a cycle later lets it out and sets bit 15",
+                   own_cycle + 2, abort_cycle));
+  endtask
+
   // Main sequence
 
   // Icarus does not compare strings in a case statement.
@@ -1727,6 +2093,8 @@
     if (name == "reset_cfg") return 6;
     if (name == "reset_both") return 7;
     if (name == "contexts") return 8;
+    if (name == "clamp") return 9;
+    if (name == "clamp_status") return 10;
     return -1;
   endfunction
 
@@ -1749,6 +2117,8 @@
       6: begin seed = 17; cfg_phase_tenths = 36; watchdog_cycles = 500000; end
       7: begin seed = 18; cfg_phase_tenths = 47; watchdog_cycles = 500000; end
       8: begin seed = 19; cfg_phase_tenths = 13; watchdog_cycles = 600000; end
+      9: begin seed = 20; cfg_phase_tenths = 33; watchdog_cycles = 600000; end
+      10: begin seed = 21; cfg_phase_tenths = 44; watchdog_cycles = 600000; end
       default: begin
         $display("BENCH FAIL unknown test '%s'", test_name);
         $finish;
@@ -1788,6 +2158,8 @@
       6: test_reset_cfg();
       7: test_reset_both();
       8: test_contexts();
+      9: test_clamp();
+      10: test_clamp_status();
       default: ;
     endcase
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -4,7 +4,7 @@
 These are the stimulus and expected results that the testbench runs against the block. They are
 written by ``tests/gen_cases.py``, which builds the stimulus with fixed seeds and runs it through the
 reference model (``model/cal_model.py``). Nothing here is edited by hand. To rewrite them, run
-``python3 tests/gen_cases.py`` (all cases, about 3 s) or name the cases to rewrite. The output is
+``python3 tests/gen_cases.py`` (all cases, a few seconds) or name the cases to rewrite. The output is
 identical under Python 3.11 and 3.13.
 
 Every file starts with a ``//`` line that marks it as generated, which ``$readmemh`` skips. All
@@ -54,7 +54,7 @@
 ``ref_k.hex`` line apply to that word alone: when either is not zero, the testbench writes
 ``FLIP_DATA`` and ``FLIP_CHECK`` before the ``REF[k]`` write and clears both after it.
 
-The sticky bits in ``counts_k.hex`` are in their ``STATUS`` positions (mask 0x7F00). They are the
+The sticky bits in ``counts_k.hex`` are in their ``STATUS`` positions (mask 0xFF00). They are the
 bits that this burst sets, so the testbench clears ``STATUS`` before each arm.
 
 Estimate and code records are compared as two separate streams, because their relative order is
@@ -105,7 +105,7 @@
      - 64, 288, 2
      - 65,536
      - 1024, 128
-     - 0x7C00
+     - 0xFC00
      - 31, 40
      - 8
    * - ``short``
@@ -116,6 +116,30 @@
      - 0x1000
      - 0, 0
      - 0
+   * - ``clamp`` burst 0
+     - 1
+     - 0, 192, 0
+     - 8,192
+     - 1024, 128
+     - 0x0000
+     - 0, 0
+     - 0
+   * - ``clamp`` burst 1
+     - 1
+     - 0, 192, 0
+     - 8,192
+     - 1024, 128
+     - 0x8000
+     - 8, 8
+     - 0
+   * - ``clamp`` burst 2
+     - 1
+     - 0, 192, 0
+     - 8,192
+     - 1024, 128
+     - 0x4000
+     - 0, 0
+     - 8
 
 ``workload`` is the sustained run. Every symbol is sent as 2,048 beats back to back after 512 idle
 cycles, which is the 80% load of four chains at 491.52 Msps. The reference table is a random
@@ -145,11 +169,40 @@
   and five uncorrectable ones (two data bits, data and check, two check bits, data and ``c6``, and
   a triple error with syndrome 39) on elements 16 to 25: 20 uncorrectable estimates,
 * elements 26 to 29 at low gain, so their weights stay below 65,535 and differ between subbands,
-* slopes spread over three bands, so that ttd codes clamp at 0 and at 63 as well as fall inside.
+* slopes spread over three bands, so that ttd codes clamp at 0 and at 63 as well as fall inside,
+  which sets ``delay_clamped`` (bit 15).
 
 ``short`` is the small good burst without gaps that the fault and reset tests run after their
 disturbance.
 
+``clamp`` checks the ``delay_clamped`` bit at the edges of the code range. It runs three short
+bursts without gaps, with ``DELAY_SCALE`` 0x2000 (one code is 1/256 turn a subband) and
+``STEP_LIMIT`` 0x7000, so that the only sticky bits are the ones under test. Each element's slope
+is planted for a chosen unclamped code, and the noise is 2% so the fit lands within 0.15 code of
+it. The same elements carry the planted codes in every chain:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Burst
+     - Planted elements and unclamped codes
+     - Expected sticky bits
+   * - 0
+     - 3 and 19 at 0, 10 and 26 at 63, none out of range
+     - 0x0000
+   * - 1
+     - 3 at -1 and 19 at -14 (code 0), 10 at 64 and 26 at 80 (code 63)
+     - 0x8000
+   * - 2
+     - 5 with a zero reference and 9 with a reference in subband 3 only, both fits invalid
+     - 0x4000
+
+Every other element gets a random code from 2 to 61. Burst 0 shows that a true 0 or 63 leaves the
+bit clear, and burst 2 that an invalid fit never sets it. Because the testbench clears ``STATUS``
+before each arm, burst 2 also shows that the bit set by burst 1 was cleared. The generator checks
+each burst for its purpose (clamped codes, codes of exactly 0 and 63, invalid fits and the sticky
+bits) and stops with an error if the stimulus misses it.
+
 The model covers complete bursts only. A refused arm or a stream fault raises an exception in the
 model, and the testbench checks those cases against the Jiangxi-CAL interface (FFT stream, and
 Commands and configuration) directly.
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -321,11 +321,106 @@
     return [realistic_burst(4001, settings)]
 
 
+# (code, elements) planted in every chain of each clamp burst. A code outside 0 to 63 is the
+# unclamped value that the element's slope is built for.
+CLAMP_PLANTED_CODES = (
+    ((0, (3, 19)), (63, (10, 26))),
+    ((-1, (3,)), (-14, (19,)), (64, (10,)), (80, (26,))),
+    (),
+)
+CLAMP_ZERO_ELEMENT = 5
+CLAMP_ONE_SUBBAND_ELEMENT = 9
+CLAMP_ONE_SUBBAND = 3
+
+
+def clamp_responses(rng, settings, planted):
+    codes = {element: code for code, elements in planted for element in elements}
+    responses = []
+    for _ in range(model.CHAINS):
+        chain = []
+        for element in range(model.ELEMENTS):
+            code = codes.get(element, rng.uniform(2, 61))
+            amplitude = rng.uniform(3000, 6000)
+            chain.append(Response(amplitude, rng.random(), slope_for_code(code, settings), 0.0, 0.02 * amplitude))
+        responses.append(chain)
+    return responses
+
+
+def clamp_sampler(settings, responses, references, rng):
+    def sample(chain, symbol, subcarrier):
+        reference = unpack_reference(references[subcarrier][0])
+        if reference == 0:
+            return random_sample(rng, 3000)
+        response = responses[chain][model.element_of(subcarrier)]
+        return sample_for_product(response_product(response, subcarrier, settings, rng), reference)
+
+    return sample
+
+
+def clamp_burst(seed, settings, planted, invalid_elements=False):
+    rng = random.Random(seed)
+    references = random_references(rng, 1 << 14)
+    if invalid_elements:
+        for subcarrier, entry in enumerate(references):
+            element = model.element_of(subcarrier)
+            if element == CLAMP_ZERO_ELEMENT:
+                entry[0] = 0
+            if element == CLAMP_ONE_SUBBAND_ELEMENT and model.subband_of(subcarrier, settings) != CLAMP_ONE_SUBBAND:
+                entry[0] = 0
+    responses = clamp_responses(rng, settings, planted)
+    sampler = clamp_sampler(settings, responses, references, rng)
+    return Burst(settings, references, make_beats(settings, sampler, symbol_gaps(0)))
+
+
+def clamp_case():
+    # DELAY_SCALE 0x2000 makes a code 1/256 turn a subband, so code 80 still unwraps cleanly.
+    # STEP_LIMIT 0x7000 keeps the step bit out of the sticky bits that this case checks.
+    settings = model.Settings(
+        pilots=1,
+        sb_first=0,
+        sb_width=192,
+        elem_base=0,
+        step_limit=0x7000,
+        weight_shift=8,
+        delay_scale=0x2000,
+    )
+    return [
+        clamp_burst(5001, settings, CLAMP_PLANTED_CODES[0]),
+        clamp_burst(5002, settings, CLAMP_PLANTED_CODES[1]),
+        clamp_burst(5003, settings, CLAMP_PLANTED_CODES[2], invalid_elements=True),
+    ]
+
+
+def check_clamp(number, result):
+    valid = [fit for fit in result.fits if fit.valid]
+    low = sum(1 for fit in valid if fit.ttd_unclamped < 0)
+    high = sum(1 for fit in valid if fit.ttd_unclamped > 63)
+    zero = sum(1 for fit in valid if fit.ttd_unclamped == 0)
+    top = sum(1 for fit in valid if fit.ttd_unclamped == 63)
+    invalid = len(result.fits) - len(valid)
+    clamped = bool(result.status & model.STATUS_DELAY_CLAMPED)
+    expected = (
+        low == high == 0 and zero > 0 and top > 0 and not clamped,
+        low > 0 and high > 0 and clamped,
+        invalid > 0 and low == high == 0 and result.status & model.STATUS_FIT_INVALID and not clamped,
+    )
+    if not expected[number]:
+        raise model.ModelError(
+            f"clamp burst {number} misses its purpose: {low} below 0, {high} above 63, {zero} at 0,"
+            f" {top} at 63, {invalid} invalid, sticky 0x{result.status:04x}"
+        )
+
+
 CASE_BUILDERS = {
     "workload": workload_case,
     "bursts": bursts_case,
     "stress": stress_case,
     "short": short_case,
+    "clamp": clamp_case,
+}
+
+CASE_CHECKS = {
+    "clamp": check_clamp,
 }
 
 
@@ -402,6 +497,7 @@
     (model.STATUS_STEP, "step"),
     (model.STATUS_SATURATED, "saturated"),
     (model.STATUS_FIT_INVALID, "fit-invalid"),
+    (model.STATUS_DELAY_CLAMPED, "delay-clamped"),
 )
 
 
@@ -438,6 +534,8 @@
                 engine.write_reference(subcarrier, wdata, flip_data, flip_check)
             beats = [beat[1:] for beat in burst.beats]
             result = engine.run_burst(burst.settings, beats)
+            if name in CASE_CHECKS:
+                CASE_CHECKS[name](number, result)
             write_burst(folder, number, burst, engine, result)
             print(summary(name, number, burst, result))
 
