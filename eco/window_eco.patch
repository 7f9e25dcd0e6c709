diff -ruN a/rtl/cal_regs.v b/rtl/cal_regs.v
--- a/rtl/cal_regs.v
+++ b/rtl/cal_regs.v
@@ -123,7 +123,10 @@
     reg execute;
     reg waiting;
 
-    wire idle = !stream_busy && !estimate_busy;
+    // The engine is not idle in a cycle in which stream_fault is high: the clear
+    // that the fault causes reaches the engine one cycle later, and would meet
+    // a window grant or an arm that executed in this cycle.
+    wire idle = !stream_busy && !estimate_busy && !stream_fault;
     wire window_open = execute && select_window && idle;
     wire window_done = waiting && (win_ref_done || win_sum_done || win_fit_done);
     wire register_write = execute && access_write;
@@ -326,7 +329,7 @@
     wire [31:0] status_value = {16'd0, delay_clamped, sticky, 5'd0, stream_streaming, stream_armed, idle};
 
     wire [31:0] register_rdata =
-          ({32{select_id}} & {16'h4A43, 8'h02, contexts_field})
+          ({32{select_id}} & {16'h4A43, 8'h03, contexts_field})
         | ({32{select_status}} & status_value)
         | ({32{select_bursts}} & {16'd0, bursts})
         | ({32{select_pilots}} & {28'd0, pilots})
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,8 +23,8 @@
      tb/jiangxi_cal_tb.sv
    build/tb/obj/jiangxi_cal_tb +test=faults
 
-The kit's sequential-cell model supplies the clock-gating cell. The build takes about a minute
-and each run a few seconds, about 30 s for all eleven. Icarus 13 also builds the bench from the
+The kit's sequential-cell model supplies the clock-gating cell. The build takes a few minutes
+and each run a few seconds, about 32 s for all twelve. Icarus 13 also builds the bench from the
 same files (``iverilog -g2012``), but it needs several minutes a run.
 
 .. list-table::
@@ -48,6 +48,9 @@
    * - ``+cases=DIR``
      - ``tests/cases``
      - where the case files are read
+   * - ``+divided_period_ns=X``
+     - 1.0
+     - second ``clk_cal`` period of ``window_fault``
 
 Runs
 ----
@@ -99,7 +102,7 @@
      - An ``ABORT`` swept over 128 cycles of the first subband and its drain, and a reset at
        every second beat of it, each followed by a burst whose first subband is compared.
    * - ``clamp``
-     - ``ID`` at version 2 and the three bursts of the ``clamp`` case. Burst 0 has true codes
+     - ``ID`` at version 3 and the three bursts of the ``clamp`` case. Burst 0 has true codes
        of exactly 0 and 63 and leaves ``delay_clamped`` (``STATUS`` bit 15) clear. Burst 1
        clamps at both ends and sets it. The bit then survives a ``rst_cfg_n`` reset alone, an
        ``ARM``, an ``ABORT``, a write of zero and a write that clears bits 8 to 14, and a write
@@ -110,6 +113,11 @@
        bit 15 in the cycle before, the cycle of and the cycle after the last clamped record,
        an ``ABORT`` in effect from the cycle before the first one, and ``rst_cal_n`` clearing
        the bit (see Timed accesses).
+   * - ``window_fault``
+     - A beat out of order placed in every ``clk_cal`` cycle of one access, for a ``STATUS``
+       read, a ``FIT`` read, a ``SUM`` read, a ``REF`` read, a ``REF`` write and an ``ARM``, at
+       the ``+period_ns`` period and again at 1.0 ns. A good burst follows the sweeps at each
+       period (see Stream faults during an access).
 
 Checks
 ------
@@ -234,6 +242,111 @@
 period that divides 5 ns (1.0 or 1.25 ns) never gives the request phase, so ``clamp_status``
 ends at its watchdog there, as ``reset_cal`` does.
 
+Stream faults during an access
+------------------------------
+
+The stream checker raises ``stream_fault`` for one cycle, the cycle after the faulty beat is
+sampled, and the clear that the fault causes reaches the engine a cycle later. Up to release 1.3
+the engine counted as idle in the fault's cycle. A ``FIT`` read that executed there opened the
+window, the clear then dropped the read, and the port hung until ``rst_cal_n``. An ``ARM`` there
+was acknowledged without error and then lost to the clear. From release 1.4 the engine is busy in
+that cycle, so such an access is refused like any other access to a busy engine. ``window_fault``
+checks this at the ports.
+
+Each sweep point arms the engine, sends the first eight beats of chain 0's symbol 0 and reads
+``STATUS`` as streaming. It then makes the access from a ``clk_cfg`` edge in the request phase of
+the reset sweeps, and drives a beat with index 18 where 16 is due at the offset's falling edge of
+``clk_cal`` after ``cfg_req`` rises (offset 0 is the first one). The offsets run from 0 to two past
+the longest of a ``STATUS``, ``FIT`` and ``REF`` read while idle, measured at each period. That
+is 0 to 42 at 813.8 ps and 0 to 34 at 1.0 ns, so the last beat arrives after the acknowledge.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Access
+     - Without ``cfg_error``
+     - With ``cfg_error``
+   * - ``FIT`` read, ``SUM`` read
+     - the model's word. Only chain 3's rows are read, which no sweep burst reaches
+     - read data zero
+   * - ``REF`` read of a word written before the sweep
+     - the word, and ``REF_CHECK`` then holds its check bits
+     - ``REF_CHECK`` still holds the check bits of a marker word read just before
+   * - ``REF`` write
+     - the word reads back as written
+     - the word reads back as before
+   * - ``ARM``
+     - ``STATUS`` armed, and the 32 estimates of the first subband then match the model before
+       an ``ABORT`` ends the burst
+     - ``STATUS`` idle with ``arm_refused``
+
+At every point the access must be acknowledged once, within 8 ``clk_cfg`` cycles (40 ns) of the
+rise of ``cfg_req``. The slowest seen is 6 cycles at both periods. An access not acknowledged
+within 100 cycles is reported as a hang, and both resets then free the port so that the sweep can
+go on. Afterwards ``STATUS`` must read idle (armed after an accepted ``ARM``) with
+``stream_fault`` set, ``arm_refused`` set after a refused ``ARM`` only, and no other sticky bit.
+No record may leave, except the first subband after an accepted ``ARM``.
+
+The ports do not show in which cycle an access executes, but a ``STATUS`` read can show the
+fault's cycle. A read that executes before the fault returns streaming, one that executes after it returns idle
+with ``stream_fault``, and one that executes in the fault's cycle returns none of idle, armed and
+streaming. The ``STATUS`` sweep must show that value at exactly one offset F, with idle below it
+and streaming above it. The bridge carries every request along the same path (specification,
+Clocking and resets), and every access starts at the same ``clk_cal`` phase, so an access at
+offset F executes in the fault's cycle whatever its kind. Every other sweep must therefore
+succeed with its effect at offsets below F and return ``cfg_error`` without effect from F up. If
+no read finds the fault's cycle, the sweeps are held to a weaker rule: success from offset 0 up
+to some offset and ``cfg_error`` from there to the last. Either way offset 0 must succeed and the
+last offset must be refused, which shows that the sweep spans the access.
+
+The run prints each sweep as ranges of offsets per outcome, for example
+``FIT read sweep, clk_cal 0.8138 ns: word at 0 to 10, cfg_error at 11 to 42``. A good burst of the
+``short`` case runs before the sweeps, which also leaves the model's words in the ``SUM`` and
+``FIT`` rows, and again after the six sweeps at each period. It is compared record for record,
+with ``STATUS``, ``BURSTS`` and eight window reads.
+
+The run sets ``clk_cal`` to the ``+period_ns`` period and later to ``+divided_period_ns``. Each
+switch stretches one low phase, so that the new rising edges fall a quarter period before the
+``clk_cfg`` falling edges on which requests are raised. With a period that divides 5 ns this
+phase never moves, and it lies inside the request window of the timed runs, so the run also
+works where ``clamp_status`` and ``reset_cal`` would wait for their watchdog.
+
+.. list-table::
+   :header-rows: 1
+
+   * - ``clk_cal``
+     - F
+     - Release 1.4, every access
+     - Release 1.3, ``FIT`` read
+     - Release 1.3, ``ARM``
+     - Release 1.3, ``SUM`` and ``REF``
+   * - 813.8 ps
+     - 11
+     - done at 0 to 10, ``cfg_error`` at 11 to 42
+     - hangs at 11
+     - acknowledged at 11, not armed
+     - done at 0 to 11
+   * - 1.0 ns
+     - 9
+     - done at 0 to 8, ``cfg_error`` at 9 to 34
+     - hangs at 9
+     - acknowledged at 9, not armed
+     - done at 0 to 9
+
+On the RTL of release 1.3 the ``STATUS`` read at F returns 0x0000_0001, so the weaker rule
+applies there. The run then fails with these lines at 813.8 ps (the same follow at 1.0 ns with
+offset 9):
+
+::
+
+   BENCH FAIL STATUS read at offset 11, clk_cal 0.8138 ns: read 00000001 with cfg_error 0
+   BENCH FAIL STATUS read sweep, clk_cal 0.8138 ns: no read executed in the cycle of the fault
+   BENCH FAIL FIT read at offset 11, clk_cal 0.8138 ns: no acknowledge within 100 clk_cfg cycles
+   BENCH FAIL ARM at offset 11, clk_cal 0.8138 ns: cfg_error 0, then STATUS 00000101, expected 00000102
+
+The ``SUM`` and ``REF`` accesses at F return their words on release 1.3. With no fault cycle from
+the ``STATUS`` sweep they fall under the weaker rule, which they pass.
+
 Mutants the ports cannot show
 -----------------------------
 
diff -ruN a/tb/fourstate_tb.v b/tb/fourstate_tb.v
--- a/tb/fourstate_tb.v
+++ b/tb/fourstate_tb.v
@@ -12,7 +12,7 @@
     localparam [31:0] ADDR_ID = 32'h0000;
     localparam [31:0] ADDR_PILOTS = 32'h0010;
     localparam [31:0] ID_MASK = 32'hFFFF_FF00;
-    localparam [31:0] ID_UPPER = 32'h4A43_0200;
+    localparam [31:0] ID_UPPER = 32'h4A43_0300;
 
     reg clk_cal = 1'b0;
     reg clk_cfg = 1'b0;
diff -ruN a/tb/jiangxi_cal_tb.sv b/tb/jiangxi_cal_tb.sv
--- a/tb/jiangxi_cal_tb.sv
+++ b/tb/jiangxi_cal_tb.sv
@@ -9,7 +9,7 @@
 
   // The cases are written for the planned size, so ID must report it
   localparam int CONTEXTS = 32;
-  localparam logic [31:0] ID_VALUE = 32'h4A43_0200 | CONTEXTS;
+  localparam logic [31:0] ID_VALUE = 32'h4A43_0300 | CONTEXTS;
   localparam real CFG_PERIOD = 5.0;
   localparam int CAL_RESET_CYCLES = 8;
   localparam int CFG_RESET_CYCLES = 4;
@@ -110,6 +110,7 @@
   string test_name = "";
   string cases_dir = "tests/cases";
   real cal_period = 0.8138;
+  real divided_period = 1.0;
   real cfg_phase = 1.3;
   int seed = 1;
   int watchdog_cycles = 400000;
@@ -373,6 +374,7 @@
   real last_ack_time = 0.0;
   logic last_access_acked = 1'b0;
   int request_cycle = 0;
+  int ack_wait_limit = 2000;
 
   // The master runs as one process that callers post to, because every task that waits on time
   // is inlined by Verilator. Inlined at every access, it made a coroutine too large to compile.
@@ -421,7 +423,7 @@
       end
       if (cfg_ack) break;
       waited = waited + 1;
-      if (waited > 2000) begin
+      if (waited > ack_wait_limit) begin
         fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
         cfg_req = 1'b0;
         agent_outcome = ACCESS_TIMEOUT;
@@ -1236,6 +1238,8 @@
 
   real cal_rise_time = 0.0;
   real cal_rise_period = 0.0;
+  real cal_half_period = 0.4069;
+  real cal_next_rise = 0.0;
 
   always @(posedge clk_cal) begin
     cal_rise_period = $realtime - cal_rise_time;
@@ -2080,6 +2084,352 @@
                    own_cycle + 2, abort_cycle));
   endtask
 
+  // window_fault: an out-of-order beat swept over one register access
+  //
+  // A burst streams a few beats, then one access is made with a beat out of order placed a
+  // given number of clk_cal cycles after cfg_req rises. Every offset from before the access
+  // reaches clk_cal to after its acknowledge is tried for each kind of access.
+  localparam int SWEEP_STATUS = 0;
+  localparam int SWEEP_FIT = 1;
+  localparam int SWEEP_SUM = 2;
+  localparam int SWEEP_REF_READ = 3;
+  localparam int SWEEP_REF_WRITE = 4;
+  localparam int SWEEP_ARM = 5;
+  localparam int SWEEP_OFFSETS = 64;
+
+  localparam int OUTCOME_DONE = 0;
+  localparam int OUTCOME_REFUSED = 1;
+  localparam int OUTCOME_LOST = 2;
+  localparam int OUTCOME_WRONG = 3;
+  localparam int OUTCOME_IDLE = 4;
+  localparam int OUTCOME_FAULT_CYCLE = 5;
+  localparam int OUTCOME_STREAMING = 6;
+
+  localparam int LEAD_BEATS = 8;
+  localparam int ACK_BOUND = 8;
+  localparam int SWEEP_ACK_LIMIT = 100;
+  localparam int REF_READ_FIRST = 2048;
+  localparam int REF_WRITE_FIRST = 3072;
+  localparam int REF_MARKER = 4000;
+
+  int sweep_outcomes [0:SWEEP_OFFSETS - 1];
+  logic [31:0] ref_sweep_words [0:SWEEP_OFFSETS - 1];
+  logic [31:0] ref_marker_word = '0;
+  int fault_offset = -1;
+  int sweep_last = 0;
+  int sweep_worst_ack = 0;
+
+  function automatic string sweep_name(input int kind);
+    case (kind)
+      SWEEP_STATUS: return "STATUS read";
+      SWEEP_FIT: return "FIT read";
+      SWEEP_SUM: return "SUM read";
+      SWEEP_REF_READ: return "REF read";
+      SWEEP_REF_WRITE: return "REF write";
+      default: return "ARM";
+    endcase
+  endfunction
+
+  function automatic string outcome_name(input int kind, input int outcome);
+    case (outcome)
+      OUTCOME_DONE: return (kind == SWEEP_ARM) ? "armed" : (kind == SWEEP_REF_WRITE) ? "stored" : "word";
+      OUTCOME_REFUSED: return "cfg_error";
+      OUTCOME_LOST: return "no acknowledge";
+      OUTCOME_WRONG: return "wrong";
+      OUTCOME_IDLE: return "idle";
+      OUTCOME_FAULT_CYCLE: return "fault cycle";
+      default: return "streaming";
+    endcase
+  endfunction
+
+  // The new period starts with a rising edge a quarter period before a clk_cfg falling edge.
+  // Requests are raised on that edge, so they keep clear of both clk_cal edges when the period
+  // divides 5 ns and the phase never moves.
+  task automatic set_cal_period(input real period);
+    @(negedge clk_cfg);
+    cal_period = period;
+    cal_half_period = period / 2.0;
+    cal_next_rise = $realtime + 3.0 * CFG_PERIOD - 0.25 * period;
+    wait (cal_next_rise == 0.0);
+    repeat (4) @(posedge clk_cal);
+  endtask
+
+  // A hung access leaves the bridge waiting, and only rst_cal_n frees it. Both resets are
+  // applied, so that the port half forgets the request as well.
+  task automatic recover_register_port();
+    both_resets(1);
+    wait_cycles(8);
+    bursts_done = 0;
+    flip_data_now = '0;
+    flip_check_now = '0;
+    program_case_settings();
+  endtask
+
+  task automatic run_first_subband(input string label);
+    expect_records(32, 0);
+    compare_records = 1'b1;
+    latency_checks = 1'b1;
+    records_allowed = 1'b1;
+    drive_case_beats(0, 140);
+    idle_cycles(LATENCY + 2 * 32 + 40);
+    if (est_seen != 32) fail($sformatf("%s: %0d estimates of subband 0 after the arm, expected 32", label, est_seen));
+    abort_now();
+  endtask
+
+  task automatic fault_point(input int kind, input int offset);
+    logic write;
+    logic [31:0] address;
+    logic [31:0] wdata;
+    logic [31:0] expected;
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic [31:0] expected_status;
+    logic [31:0] data;
+    logic error;
+    logic effect;
+    int row;
+    int outcome;
+    string label;
+
+    label = $sformatf("%s at offset %0d, clk_cal %0.4f ns", sweep_name(kind), offset, cal_period);
+    write = 1'b0;
+    wdata = '0;
+    expected = '0;
+    case (kind)
+      SWEEP_STATUS: address = ADDR_STATUS;
+      SWEEP_FIT: begin
+        row = 128 * (offset % 3) + 96 + (7 * offset) % 32;
+        address = FIT_BASE + 8 * row + 4 * (offset % 2);
+        expected = (offset % 2) ? fit_expect[row][63:32] : fit_expect[row][31:0];
+      end
+      SWEEP_SUM: begin
+        row = 768 + (37 * offset) % 256;
+        address = SUM_BASE + 8 * row + 4 * (offset % 2);
+        expected = (offset % 2) ? sum_expect[row][63:32] : sum_expect[row][31:0];
+      end
+      SWEEP_REF_READ: begin
+        address = REF_BASE + 4 * (REF_READ_FIRST + offset);
+        expected = ref_sweep_words[offset];
+        read_expect(REF_BASE + 4 * REF_MARKER, ref_marker_word, {label, ": marker word"});
+      end
+      SWEEP_REF_WRITE: begin
+        write = 1'b1;
+        address = REF_BASE + 4 * (REF_WRITE_FIRST + offset);
+        expected = ~ref_sweep_words[offset];
+        wdata = ref_sweep_words[offset] ^ 32'h00FF_FF00;
+        write_register(address, expected);
+      end
+      default: begin
+        write = 1'b1;
+        address = ADDR_COMMAND;
+        wdata = COMMAND_ARM;
+      end
+    endcase
+
+    // a burst that streams
+    write_register(ADDR_COMMAND, COMMAND_ARM);
+    for (int n = 0; n < LEAD_BEATS; n++) drive_beat(0, 0, 2 * n, beats[n][63:0]);
+    idle_cycle();
+    read_expect(ADDR_STATUS, STATUS_STREAMING, {label, ": STATUS before the access"});
+
+    // the access, with the beat out of order at the offset
+    align_to_cal_phase();
+    fork
+      post_access(write, address, wdata, CHECK_NONE, '0, label);
+      begin
+        @(posedge cfg_req);
+        repeat (offset) @(negedge clk_cal);
+        drive_faulty_beat(0, 0, 2 * LEAD_BEATS + 2, beats[LEAD_BEATS][63:0]);
+        idle_cycle();
+      end
+    join
+    rdata = agent_rdata;
+    error = agent_error;
+
+    if (agent_outcome != ACCESS_DONE) begin
+      fail($sformatf("%s: no acknowledge within %0d clk_cfg cycles", label, ack_wait_limit));
+      sweep_outcomes[offset] = OUTCOME_LOST;
+      recover_register_port();
+      return;
+    end
+    if (access_clk_cfg_cycles > sweep_worst_ack) sweep_worst_ack = access_clk_cfg_cycles;
+    if (access_clk_cfg_cycles > ACK_BOUND)
+      fail($sformatf("%s: acknowledged after %0d clk_cfg cycles, more than %0d", label, access_clk_cfg_cycles, ACK_BOUND));
+    outcome = error ? OUTCOME_REFUSED : OUTCOME_DONE;
+    if (rdata != 32'd0 && (error || write)) begin
+      fail($sformatf("%s: read data %h with cfg_error %b", label, rdata, error));
+      outcome = OUTCOME_WRONG;
+    end
+
+    // STATUS after the fault: its own sticky bit, arm_refused for a refused ARM, nothing else
+    expected_status = STATUS_IDLE | STATUS_STREAM_FAULT;
+    if (kind == SWEEP_ARM) expected_status = error ? expected_status | STATUS_ARM_REFUSED : STATUS_ARMED | STATUS_STREAM_FAULT;
+    read_register(ADDR_STATUS, status);
+    if (status != expected_status) begin
+      fail($sformatf("%s: cfg_error %b, then STATUS %h, expected %h", label, error, status, expected_status));
+      outcome = OUTCOME_WRONG;
+    end
+
+    // the effect, or its absence
+    case (kind)
+      SWEEP_STATUS: begin
+        if (error) outcome = OUTCOME_WRONG;
+        else if (rdata == STATUS_STREAMING) outcome = OUTCOME_STREAMING;
+        else if (rdata == (STATUS_IDLE | STATUS_STREAM_FAULT)) outcome = OUTCOME_IDLE;
+        else if ((rdata & ~STATUS_STREAM_FAULT) == 32'd0) outcome = OUTCOME_FAULT_CYCLE;
+        else outcome = OUTCOME_WRONG;
+        if (outcome == OUTCOME_WRONG) fail($sformatf("%s: read %h with cfg_error %b", label, rdata, error));
+      end
+      SWEEP_FIT, SWEEP_SUM: begin
+        if (!error && rdata != expected) begin
+          fail($sformatf("%s: read %h, model %h", label, rdata, expected));
+          outcome = OUTCOME_WRONG;
+        end
+      end
+      SWEEP_REF_READ: begin
+        read_register(ADDR_REF_CHECK, data);
+        effect = data == {25'd0, check_bits(expected)};
+        if (!error && rdata != expected) begin
+          fail($sformatf("%s: read %h, stored %h", label, rdata, expected));
+          outcome = OUTCOME_WRONG;
+        end
+        if (effect == error || (!effect && data != {25'd0, check_bits(ref_marker_word)})) begin
+          fail($sformatf("%s: cfg_error %b, then REF_CHECK %h", label, error, data));
+          outcome = OUTCOME_WRONG;
+        end
+      end
+      SWEEP_REF_WRITE: begin
+        read_register(address, data);
+        if (data != (error ? expected : wdata)) begin
+          fail($sformatf("%s: cfg_error %b, then the word reads %h (before %h, written %h)", label, error, data, expected, wdata));
+          outcome = OUTCOME_WRONG;
+        end
+        read_expect(ADDR_REF_CHECK, {25'd0, check_bits(data)}, {label, ": REF_CHECK of the word"});
+      end
+      default: begin
+        if (!error && status == expected_status) begin
+          clear_sticky();
+          run_first_subband(label);
+        end
+      end
+    endcase
+
+    clear_sticky();
+    sweep_outcomes[offset] = outcome;
+  endtask
+
+  function automatic string sweep_summary(input int kind);
+    string text;
+    int start;
+    text = "";
+    start = 0;
+    for (int offset = 1; offset <= sweep_last + 1; offset++) begin
+      if (offset > sweep_last || sweep_outcomes[offset] != sweep_outcomes[start]) begin
+        if (text != "") text = {text, ", "};
+        if (offset - 1 == start) text = {text, $sformatf("%s at %0d", outcome_name(kind, sweep_outcomes[start]), start)};
+        else text = {text, $sformatf("%s at %0d to %0d", outcome_name(kind, sweep_outcomes[start]), start, offset - 1)};
+        start = offset;
+      end
+    end
+    return text;
+  endfunction
+
+  // The STATUS read that finds neither idle nor armed nor streaming executed in the cycle in
+  // which stream_fault is high. From that offset on, every access must be refused.
+  task automatic judge_sweep(input int kind);
+    int expected;
+    int first_refused;
+    string label;
+    label = $sformatf("%s sweep, clk_cal %0.4f ns", sweep_name(kind), cal_period);
+    if (kind == SWEEP_STATUS) begin
+      fault_offset = -1;
+      for (int offset = sweep_last; offset >= 0; offset--)
+        if (sweep_outcomes[offset] == OUTCOME_FAULT_CYCLE) fault_offset = offset;
+      if (fault_offset < 0) fail($sformatf("%s: no read executed in the cycle of the fault", label));
+      for (int offset = 0; offset <= sweep_last && fault_offset >= 0; offset++) begin
+        expected = (offset < fault_offset) ? OUTCOME_IDLE : (offset == fault_offset) ? OUTCOME_FAULT_CYCLE : OUTCOME_STREAMING;
+        if (sweep_outcomes[offset] != expected)
+          fail($sformatf("%s: %s at offset %0d, expected %s", label, outcome_name(kind, sweep_outcomes[offset]),
+                         offset, outcome_name(kind, expected)));
+      end
+      if (sweep_outcomes[0] != OUTCOME_IDLE || sweep_outcomes[sweep_last] != OUTCOME_STREAMING)
+        fail($sformatf("%s: the sweep does not span the access", label));
+    end else begin
+      // without the fault cycle, the errors must still form one range up to the last offset
+      first_refused = fault_offset;
+      if (first_refused < 0) begin
+        first_refused = sweep_last + 1;
+        while (first_refused > 0 && sweep_outcomes[first_refused - 1] == OUTCOME_REFUSED) first_refused--;
+      end
+      for (int offset = 0; offset <= sweep_last; offset++) begin
+        expected = (offset < first_refused) ? OUTCOME_DONE : OUTCOME_REFUSED;
+        if (sweep_outcomes[offset] != expected
+            && (sweep_outcomes[offset] == OUTCOME_DONE || sweep_outcomes[offset] == OUTCOME_REFUSED))
+          fail($sformatf("%s: %s at offset %0d, expected %s", label, outcome_name(kind, sweep_outcomes[offset]),
+                         offset, outcome_name(kind, expected)));
+      end
+      if (sweep_outcomes[0] != OUTCOME_DONE || sweep_outcomes[sweep_last] != OUTCOME_REFUSED)
+        fail($sformatf("%s: the sweep does not span the access", label));
+    end
+    note($sformatf("%s: %s, acknowledged within %0d clk_cfg cycles", label, sweep_summary(kind), sweep_worst_ack));
+  endtask
+
+  task automatic window_fault_sweeps();
+    logic [31:0] data;
+    int transfer;
+    transfer = 0;
+    read_register(ADDR_STATUS, data);
+    if (access_clk_cal_cycles > transfer) transfer = access_clk_cal_cycles;
+    read_register(FIT_BASE + 8 * 100, data);
+    if (access_clk_cal_cycles > transfer) transfer = access_clk_cal_cycles;
+    read_register(REF_BASE + 4 * REF_MARKER, data);
+    if (access_clk_cal_cycles > transfer) transfer = access_clk_cal_cycles;
+    sweep_last = transfer + 2;
+    if (sweep_last > SWEEP_OFFSETS - 2) begin
+      fail($sformatf("an access takes %0d clk_cal cycles, too long for the sweep", transfer));
+      sweep_last = SWEEP_OFFSETS - 2;
+    end
+    note($sformatf("clk_cal %0.4f ns: an access takes up to %0d clk_cal cycles, offsets 0 to %0d", cal_period,
+                   transfer, sweep_last));
+
+    ack_wait_limit = SWEEP_ACK_LIMIT;
+    fault_offset = -1;
+    for (int kind = SWEEP_STATUS; kind <= SWEEP_ARM; kind++) begin
+      sweep_worst_ack = 0;
+      for (int offset = 0; offset <= sweep_last; offset++) fault_point(kind, offset);
+      judge_sweep(kind);
+    end
+    ack_wait_limit = 2000;
+
+    read_expect(ADDR_BURSTS, bursts_done & 16'hFFFF, "BURSTS after the sweeps");
+    run_case_burst($sformatf("burst after the sweeps at clk_cal %0.4f ns", cal_period));
+    check_memories(8);
+  endtask
+
+  task automatic test_window_fault();
+    set_cal_period(cal_period);
+    read_expect(ADDR_ID, ID_VALUE, "ID");
+    load_case("short", 0);
+    load_reference();
+
+    // REF words of the read sweep, each with check bits unlike the marker's
+    ref_marker_word = $urandom;
+    write_register(REF_BASE + 4 * REF_MARKER, ref_marker_word);
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      do ref_sweep_words[offset] = $urandom;
+      while (check_bits(ref_sweep_words[offset]) == check_bits(ref_marker_word));
+      write_register(REF_BASE + 4 * (REF_READ_FIRST + offset), ref_sweep_words[offset]);
+    end
+
+    // SUM and FIT rows of chain 3 hold the model's words from here on
+    run_case_burst("burst before the sweeps");
+    window_fault_sweeps();
+
+    set_cal_period(divided_period);
+    note($sformatf("clk_cal now %0.4f ns", cal_period));
+    window_fault_sweeps();
+  endtask
+
   // Main sequence
 
   // Icarus does not compare strings in a case statement.
@@ -2095,17 +2445,18 @@
     if (name == "contexts") return 8;
     if (name == "clamp") return 9;
     if (name == "clamp_status") return 10;
+    if (name == "window_fault") return 11;
     return -1;
   endfunction
 
   initial begin
-    real half_period;
     int cfg_phase_tenths;
     int test_number;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("period_ns=%f", cal_period));
+    void'($value$plusargs("divided_period_ns=%f", divided_period));
     test_number = number_of_test(test_name);
     case (test_number)
       0: begin seed = 11; cfg_phase_tenths = 3; watchdog_cycles = 600000; end
@@ -2119,6 +2470,7 @@
       8: begin seed = 19; cfg_phase_tenths = 13; watchdog_cycles = 600000; end
       9: begin seed = 20; cfg_phase_tenths = 33; watchdog_cycles = 600000; end
       10: begin seed = 21; cfg_phase_tenths = 44; watchdog_cycles = 600000; end
+      11: begin seed = 22; cfg_phase_tenths = 26; watchdog_cycles = 600000; end
       default: begin
         $display("BENCH FAIL unknown test '%s'", test_name);
         $finish;
@@ -2129,9 +2481,18 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
 
-    half_period = cal_period / 2.0;
+    cal_half_period = cal_period / 2.0;
     fork
-      forever #(half_period) clk_cal = ~clk_cal;
+      forever begin
+        #(cal_half_period) clk_cal = 1'b1;
+        #(cal_half_period) clk_cal = 1'b0;
+
+        // period switch, low phase stretched
+        if (cal_next_rise > 0.0) begin
+          #(cal_next_rise - cal_half_period - $realtime);
+          cal_next_rise = 0.0;
+        end
+      end
       begin
         #(cfg_phase);
         forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
@@ -2160,6 +2521,7 @@
       8: test_contexts();
       9: test_clamp();
       10: test_clamp_status();
+      11: test_window_fault();
       default: ;
     endcase
 
