diff -ruN a/rtl/cal_cfg_target.v b/rtl/cal_cfg_target.v
--- a/rtl/cal_cfg_target.v
+++ b/rtl/cal_cfg_target.v
@@ -6,6 +6,7 @@
 module cal_cfg_target (
     input  wire        clk,
     input  wire        reset,
+    input  wire        port_reset,
 
     // from the clk_cfg half
     input  wire        request,
@@ -37,9 +38,12 @@
     );
 
     // access sequencing
+    // The request level and held words are stale until the clk_cfg half's reset
+    // has cleared them, which can be after our own reset has ended. No access
+    // starts while rst_cfg_n, synchronized here, is low.
     reg active;
 
-    wire start = request_sync && !acknowledge && !active;
+    wire start = request_sync && !acknowledge && !active && !port_reset;
 
     always @(posedge clk) begin
         if (reset) begin
diff -ruN a/rtl/cal_control.v b/rtl/cal_control.v
--- a/rtl/cal_control.v
+++ b/rtl/cal_control.v
@@ -76,6 +76,15 @@
         .out (reset_cfg)
     );
 
+    // rst_cfg_n as seen by clk_cal
+    wire port_reset;
+
+    cal_sync u_port_reset_sync (
+        .clk (clk_cal),
+        .in  (!rst_cfg_n),
+        .out (port_reset)
+    );
+
     // bridge, clk_cfg half
     wire        request;
     wire        request_write;
@@ -119,6 +128,7 @@
     cal_cfg_target u_target (
         .clk             (clk_cal),
         .reset           (reset),
+        .port_reset      (port_reset),
         .request         (request),
         .request_write   (request_write),
         .request_address (request_address),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,7 +24,7 @@
    build/tb/obj/jiangxi_cal_tb +test=faults
 
 The kit's sequential-cell model supplies the clock-gating cell. The build takes a few minutes
-and each run a few seconds, about 32 s for all twelve. Icarus 13 also builds the bench from the
+and each run a few seconds, about 29 s for all twelve. Icarus 13 also builds the bench from the
 same files (``iverilog -g2012``), but it needs several minutes a run.
 
 .. list-table::
@@ -94,7 +94,11 @@
        at a write of ``STEP_LIMIT``, which must never take effect.
    * - ``reset_both``
      - A write held by ``rst_cal_n`` while a 4-cycle ``rst_cfg_n`` falls in each ``clk_cal``
-       cycle from 30 before to 8 after its end. Then both resets at their minimum lengths after
+       cycle from 30 before to 8 after its end. Both resets at their minimum lengths in every
+       ``clk_cal`` cycle of an ``ARM``, a ``PILOTS`` write and a ``FLIP_DATA`` write in flight,
+       falling together, with ``rst_cal_n`` 1 to 8 ``clk_cal`` cycles later and with
+       ``rst_cal_n`` one ``clk_cfg`` cycle earlier, each followed by reads of the reset values
+       (see Both resets during an access). Then both resets at their minimum lengths after
        random register and stream traffic, in four orders (together, ``clk_cal`` inside
        ``clk_cfg``, ``clk_cal`` first, ``clk_cfg`` first), each followed by the reset values
        and a good burst.
@@ -347,6 +351,69 @@
 The ``SUM`` and ``REF`` accesses at F return their words on release 1.3. With no fault cycle from
 the ``STATUS`` sweep they fall under the weaker rule, which they pass.
 
+Both resets during an access
+----------------------------
+
+The interface asks that after both resets the engine is idle with reset settings and the first
+request is served once. An access in flight may take effect before ``rst_cal_n`` takes hold, and
+is then cleared by it, or not at all. Either way the registers must read their reset values
+afterwards, whatever the overlap of the two resets and wherever they fall in the access.
+``reset_both`` checks this with a sweep before its random rounds.
+
+The engine is idle with reset settings and no beat is sent. At each point the master raises
+``cfg_req`` with the access at a ``clk_cfg`` edge in the request phase of the reset sweeps (see
+Checks). The first of the two resets falls at the falling ``clk_cal`` edge a given offset of
+cycles after ``cfg_req`` rises, offset 0 being the first such edge. ``rst_cal_n`` is held for 8
+``clk_cal`` cycles and ``rst_cfg_n`` for exactly four ``clk_cfg`` periods (20 ns), so that four
+rising edges of ``clk_cfg`` see it low. The master is reset with ``rst_cfg_n``, so it drops
+``cfg_req`` as that reset falls and leaves its bus at the write of ``STEP_LIMIT`` that
+``reset_cfg`` uses. The resets overlap in ten ways:
+
+* both fall together,
+* ``rst_cal_n`` falls 1 to 8 ``clk_cal`` cycles after ``rst_cfg_n``,
+* ``rst_cal_n`` falls one ``clk_cfg`` cycle (5 ns) before ``rst_cfg_n``.
+
+Each overlap is swept for three accesses: an ``ARM``, a write of 5 to ``PILOTS`` and a write of
+0xDEAD_BEEF to ``FLIP_DATA``. The offsets run from 0 to two past the time of an aligned
+``PILOTS`` write measured at the start of the sweep, which is 0 to 35 at 813.8 ps, or 1,080
+points in all.
+
+In the first ``clk_cfg`` cycle after both resets have ended, the master reads ``STATUS``, then
+``PILOTS``, ``FLIP_DATA`` and ``STEP_LIMIT``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Check
+     - Expected at every point
+   * - ``STATUS``
+     - 0x0000_0001
+   * - ``PILOTS``
+     - 1
+   * - ``FLIP_DATA``
+     - 0
+   * - ``STEP_LIMIT``
+     - 0x2000
+   * - the access, if the master saw its acknowledge before ``rst_cfg_n`` fell
+     - no ``cfg_error``
+   * - the ``STATUS`` read
+     - acknowledged exactly once (the handshake checks of every run)
+
+Offset 0 puts the first reset ahead of the first ``clk_cfg`` edge that samples the request, and
+at the last offset the acknowledge reaches the master before either reset. Each sweep must show the
+acknowledge at its last offset, never at offset 0, and change between the two exactly once, which
+shows that it spans the access. A point that reads wrong is followed by both resets once more, so
+that the next point starts idle with reset settings again. Every failure names the access, the
+overlap and the offset, and the run prints each sweep as ranges, for example
+``PILOTS write in flight, resets together: acknowledged before the resets at 34 to 35, wrong at none``.
+
+The sweep adds about 3 s to the run. It covers one
+request phase, an idle engine and three writes. Overlaps in which ``rst_cal_n`` leads by less or
+more than one ``clk_cfg`` cycle, lags by more than 8 cycles, or in which either reset is longer
+than its minimum are left to the random rounds. At a ``clk_cal`` period that divides 5 ns the
+request phase never moves, so the sweep relies on the run's own ``clk_cfg`` phase lying in the
+window. It does at 1.0 ns, where the run passes.
+
 Mutants the ports cannot show
 -----------------------------
 
diff -ruN a/tb/jiangxi_cal_tb.sv b/tb/jiangxi_cal_tb.sv
--- a/tb/jiangxi_cal_tb.sv
+++ b/tb/jiangxi_cal_tb.sv
@@ -1628,6 +1628,185 @@
     write_register(ADDR_ELEM_BASE, 32'd0);
   endtask
 
+  // Both minimum resets against an access in flight. The first reset falls a swept number of
+  // clk_cal cycles after cfg_req rises, and rst_cal_n follows rst_cfg_n by 0 to 8 clk_cal cycles
+  // or leads it by one clk_cfg cycle. The access may take effect before rst_cal_n clears it or
+  // not at all, so the registers must read their reset values at every point.
+  localparam int CAL_LEADS = -1;
+  localparam int LAST_LAG = 8;
+  localparam int PAIR_ACCESSES = 3;
+  localparam int PAIR_OFFSETS = 64;
+  localparam int PAIR_ACK_LIMIT = 100;
+  localparam logic [31:0] PILOTS_MARK = 32'd5;
+  localparam logic [31:0] FLIP_DATA_MARK = 32'hDEAD_BEEF;
+
+  function automatic string overlap_name(input int lag);
+    if (lag == CAL_LEADS) return "rst_cal_n one clk_cfg cycle before rst_cfg_n";
+    if (lag == 0) return "resets together";
+    return $sformatf("rst_cal_n %0d clk_cal cycles after rst_cfg_n", lag);
+  endfunction
+
+  function automatic string pair_access_name(input int access);
+    case (access)
+      0: return "ARM";
+      1: return "PILOTS write";
+      default: return "FLIP_DATA write";
+    endcase
+  endfunction
+
+  function automatic string offset_ranges(input logic [PAIR_OFFSETS - 1:0] marked, input int last);
+    string text;
+    int start;
+    text = "";
+    start = -1;
+    for (int offset = 0; offset <= last + 1; offset++) begin
+      if (offset <= last && marked[offset]) begin
+        if (start < 0) start = offset;
+      end else if (start >= 0) begin
+        if (text != "") text = {text, ", "};
+        if (offset - 1 == start) text = {text, $sformatf("%0d", start)};
+        else text = {text, $sformatf("%0d to %0d", start, offset - 1)};
+        start = -1;
+      end
+    end
+    if (text == "") text = "none";
+    return text;
+  endfunction
+
+  // The master is in reset as well, so it drops its request and leaves its bus at a write that
+  // must never take effect.
+  task automatic hold_cfg_reset();
+    rst_cfg_n = 1'b0;
+    cfg_req = 1'b0;
+    cfg_write = 1'b1;
+    cfg_addr = ADDR_STEP_LIMIT;
+    cfg_wdata = STEP_LIMIT_MARK;
+    #(CFG_RESET_CYCLES * CFG_PERIOD);
+    rst_cfg_n = 1'b1;
+  endtask
+
+  task automatic hold_cal_reset(input int delay);
+    repeat (delay) @(negedge clk_cal);
+    rst_cal_n = 1'b0;
+    repeat (CAL_RESET_CYCLES) @(negedge clk_cal);
+    rst_cal_n = 1'b1;
+  endtask
+
+  task automatic read_after_resets(input logic [31:0] address, input logic [31:0] expected, input string name,
+                                   input string label, inout logic wrong);
+    logic [31:0] rdata;
+    logic error;
+    int outcome;
+    cfg_access(1'b0, address, '0, rdata, error, outcome);
+    if (outcome == ACCESS_DONE && !error && rdata == expected) return;
+    fail($sformatf("%s: %s read %h with cfg_error %b, expected %h", label, name, rdata, error, expected));
+    wrong = 1'b1;
+  endtask
+
+  task automatic resets_during_access(input int access, input int lag, input int offset,
+                                      output logic acknowledged, output logic wrong);
+    logic [31:0] address;
+    logic [31:0] wdata;
+    logic [31:0] rdata;
+    logic error;
+    int outcome;
+    string label;
+
+    case (access)
+      0: begin
+        address = ADDR_COMMAND;
+        wdata = COMMAND_ARM;
+      end
+      1: begin
+        address = ADDR_PILOTS;
+        wdata = PILOTS_MARK;
+      end
+      default: begin
+        address = ADDR_FLIP_DATA;
+        wdata = FLIP_DATA_MARK;
+      end
+    endcase
+    label = $sformatf("%s in flight, %s, offset %0d", pair_access_name(access), overlap_name(lag), offset);
+
+    align_to_cal_phase();
+    fork
+      cfg_access(1'b1, address, wdata, rdata, error, outcome);
+      begin
+        @(posedge cfg_req);
+        repeat (offset + 1) @(negedge clk_cal);
+        if (lag == CAL_LEADS) begin
+          fork
+            hold_cal_reset(0);
+            begin
+              #(CFG_PERIOD);
+              hold_cfg_reset();
+            end
+          join
+        end else begin
+          fork
+            hold_cfg_reset();
+            hold_cal_reset(lag);
+          join
+        end
+      end
+    join
+    acknowledged = outcome == ACCESS_DONE;
+    wrong = 1'b0;
+    if (acknowledged && (error || rdata != 32'd0)) begin
+      fail($sformatf("%s: acknowledged before the resets with data %h and cfg_error %b", label, rdata, error));
+      wrong = 1'b1;
+    end
+
+    // first request in the first clk_cfg cycle after both resets
+    read_after_resets(ADDR_STATUS, STATUS_IDLE, "STATUS", label, wrong);
+    read_after_resets(ADDR_PILOTS, 32'd1, "PILOTS", label, wrong);
+    read_after_resets(ADDR_FLIP_DATA, 32'd0, "FLIP_DATA", label, wrong);
+    read_after_resets(ADDR_STEP_LIMIT, 32'h2000, "STEP_LIMIT", label, wrong);
+
+    // A wrong point would change the next one's start, so both resets put the block back.
+    if (wrong) begin
+      both_resets(1);
+      wait_cycles(8);
+    end
+  endtask
+
+  // Offset 0 puts the first reset ahead of the request's first clk_cfg edge, and the last offset
+  // comes after the acknowledge, so the master must see it only over the upper part of a sweep.
+  task automatic reset_pair_sweep(input int access, input int lag, input int last);
+    logic [PAIR_OFFSETS - 1:0] acknowledged;
+    logic [PAIR_OFFSETS - 1:0] wrong;
+    int changes;
+    string label;
+    for (int offset = 0; offset <= last; offset++)
+      resets_during_access(access, lag, offset, acknowledged[offset], wrong[offset]);
+
+    label = $sformatf("%s in flight, %s", pair_access_name(access), overlap_name(lag));
+    changes = 0;
+    for (int offset = 1; offset <= last; offset++)
+      if (acknowledged[offset] != acknowledged[offset - 1]) changes = changes + 1;
+    if (acknowledged[0] || !acknowledged[last] || changes != 1)
+      fail($sformatf("%s: the sweep does not span the access, acknowledged at offsets %s of 0 to %0d",
+                     label, offset_ranges(acknowledged, last), last));
+    note($sformatf("%s: acknowledged before the resets at %s, wrong at %s", label,
+                   offset_ranges(acknowledged, last), offset_ranges(wrong, last)));
+  endtask
+
+  task automatic reset_pair_sweeps();
+    int last;
+    align_to_cal_phase();
+    write_register(ADDR_PILOTS, 32'd1);
+    last = access_clk_cal_cycles + 2;
+    if (last < 20 || last >= PAIR_OFFSETS)
+      fail($sformatf("an access takes %0d clk_cal cycles, outside the sweep's range", access_clk_cal_cycles));
+    if (last >= PAIR_OFFSETS) last = PAIR_OFFSETS - 1;
+    note($sformatf("an access takes %0d clk_cal cycles, offsets 0 to %0d", access_clk_cal_cycles, last));
+
+    ack_wait_limit = PAIR_ACK_LIMIT;
+    for (int lag = CAL_LEADS; lag <= LAST_LAG; lag++)
+      for (int access = 0; access < PAIR_ACCESSES; access++) reset_pair_sweep(access, lag, last);
+    ack_wait_limit = 2000;
+  endtask
+
   task automatic test_reset_both();
     logic [31:0] rdata;
     logic error;
@@ -1636,6 +1815,7 @@
     load_reference();
 
     for (int advance = -8; advance <= 30; advance++) both_resets_around_write(advance);
+    reset_pair_sweeps();
 
     for (int round = 0; round < 5; round++) begin
       compare_records = 1'b0;
@@ -2466,7 +2646,7 @@
       4: begin seed = 15; cfg_phase_tenths = 8; watchdog_cycles = 600000; end
       5: begin seed = 16; cfg_phase_tenths = 22; watchdog_cycles = 500000; end
       6: begin seed = 17; cfg_phase_tenths = 36; watchdog_cycles = 500000; end
-      7: begin seed = 18; cfg_phase_tenths = 47; watchdog_cycles = 500000; end
+      7: begin seed = 18; cfg_phase_tenths = 47; watchdog_cycles = 900000; end
       8: begin seed = 19; cfg_phase_tenths = 13; watchdog_cycles = 600000; end
       9: begin seed = 20; cfg_phase_tenths = 33; watchdog_cycles = 600000; end
       10: begin seed = 21; cfg_phase_tenths = 44; watchdog_cycles = 600000; end
