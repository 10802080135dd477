diff --git a/model/pts_model.py b/model/pts_model.py
index 7b865a2..bb19d67 100644
--- a/model/pts_model.py
+++ b/model/pts_model.py
@@ -24,7 +24,8 @@ OPERAND_MIN, OPERAND_MAX = -32, 31
 ACCUMULATOR_BITS = 20
 X12_MIN, X12_MAX = -2048, 2047
 OCCURRENCE_COUNT_MAX = 255
-REVISION = 0x0000_0101
+REVISION = 0x0000_0102
+ERROR_COUNT_MAX = 0xFFFF
 
 # The bank model counts clk cycles (one stream line each) and brackets what the RTL can do, because the
 # model has no pipeline: a close takes up to CLOSE_LATENCY cycles for the tails, a bank may be handed back
@@ -47,6 +48,10 @@ def wrap(value, bits):
     return np.where(value >= modulus >> 1, value - modulus, value)
 
 
+def count_up(value):
+    return min(value + 1, ERROR_COUNT_MAX)
+
+
 def saturate(value, low, high):
     return np.clip(np.asarray(value, dtype=np.int64), low, high)
 
@@ -280,7 +285,7 @@ class Averager:
             return
         packet = self.open
         if packet.last_start is not None or marker_too_close(start, packet.latest_start):
-            self.counters.marker_errors += 1
+            self.counters.marker_errors = count_up(self.counters.marker_errors)
             return
         packet.occurrences.append(Occurrence(start, word.gb, word.neg))
         if word.last:
@@ -294,7 +299,7 @@ class Averager:
             packet.last_start = start
         self.counters.packets = (self.counters.packets + 1) & 0xFFFF
         if bank is None:
-            self.counters.drops = (self.counters.drops + 1) & 0xFFFF
+            self.counters.drops = count_up(self.counters.drops)
         else:
             self.banks[bank].averaging = True
         self.packets.append(packet)
@@ -308,7 +313,7 @@ class Averager:
             if word_index == span_complete_word(packet.last_start):
                 self.close(packet, cycle, "last")
         elif word_index == timeout_word(packet.latest_start):
-            self.counters.timeouts = (self.counters.timeouts + 1) & 0xFFFF
+            self.counters.timeouts = count_up(self.counters.timeouts)
             self.close(packet, cycle, "timeout")
 
     def close(self, packet, cycle, reason):
diff --git a/model/test_model.py b/model/test_model.py
index 09171e4..ea644b6 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -279,6 +279,57 @@ def test_marker_after_last_is_ignored():
     assert outcome.counters.packets == 1
 
 
+def counters_from(words, **start):
+    averager = model.Averager()
+    for name, value in start.items():
+        setattr(averager.counters, name, value)
+    return averager.run(words).counters
+
+
+def dropping_words():
+    # packets 2 and 3 are dropped, packets 0 and 1 give results
+    samples = [(1, 0)] * 8000
+    starts = {0: marker(last=1), 200: marker(gb=1), 264: marker(gb=1), 328: marker(last=1),
+              600: marker(gb=1), 664: marker(), 728: marker(last=1), 1000: marker(), 1064: marker(gb=1, last=1)}
+    return words_from_samples(samples, starts)
+
+
+def marker_error_words():
+    samples = [(1, 1)] * 1000
+    words = words_from_samples(samples, {0: marker(), 63: marker(gb=1, odd=1, last=1), 64: marker(gb=1, last=1),
+                                         100: marker(), 135: marker(gb=1)})
+    words.insert(20, model.Word(0, 0, 1, 1, 0, 0, 0))
+    return words
+
+
+def timeout_words():
+    samples = [(1, 0)] * 2400
+    return words_from_samples(samples, {0: marker(), 327: marker(gb=1)})
+
+
+@pytest.mark.parametrize("start, expected", [(0xFFFC, 0xFFFE), (0xFFFD, 0xFFFF), (0xFFFE, 0xFFFF),
+                                             (0xFFFF, 0xFFFF)])
+def test_drop_count_holds_at_limit(start, expected):
+    assert counters_from(dropping_words(), drops=start).drops == expected
+
+
+@pytest.mark.parametrize("start, expected", [(0xFFFB, 0xFFFE), (0xFFFC, 0xFFFF), (0xFFFE, 0xFFFF),
+                                             (0xFFFF, 0xFFFF)])
+def test_marker_errors_hold_at_limit(start, expected):
+    assert counters_from(marker_error_words(), marker_errors=start).marker_errors == expected
+
+
+@pytest.mark.parametrize("start, expected", [(0xFFFD, 0xFFFE), (0xFFFE, 0xFFFF), (0xFFFF, 0xFFFF)])
+def test_timeout_count_holds_at_limit(start, expected):
+    assert counters_from(timeout_words(), timeouts=start).timeouts == expected
+
+
+def test_sequence_counters_still_wrap():
+    counters = counters_from(dropping_words(), packets=0xFFFE, results=0xFFFF)
+    assert counters.packets == 2
+    assert counters.results == 1
+
+
 def test_marker_right_after_close_opens_a_packet():
     samples = [(1, 1)] * 600
     # span sample 143 of the occurrence at sample 0 is in word 71
@@ -413,7 +464,7 @@ def test_occurrences_register_fields():
     result = model.Result(0xA5, 3, 17, [], [], 0x12, 0xFF)
     assert result.occurrences_register == 0x00A5_FF12
     assert model.occurrences_register(255, 255, 0) == 0x00FF_00FF
-    assert model.REVISION == 0x0000_0101
+    assert model.REVISION == 0x0000_0102
 
 
 # case files
diff --git a/rtl/pts_event_counter.sv b/rtl/pts_event_counter.sv
index cd4c2d4..bbc972e 100644
--- a/rtl/pts_event_counter.sv
+++ b/rtl/pts_event_counter.sv
@@ -1,4 +1,6 @@
-module pts_event_counter (
+module pts_event_counter #(
+  parameter bit HOLD = 1'b0
+) (
   input  logic        clk,
   input  logic        scan_en,
   input  logic        reset,
@@ -7,10 +9,14 @@ module pts_event_counter (
 );
 
   logic counter_clock;
+  logic full;
+
+  // an error counter holds at its limit; reset still clears it
+  assign full = HOLD & (&count);
 
   pts_clock_gate u_gate (
     .clk         (clk),
-    .enable      (event_pulse | reset),
+    .enable      ((event_pulse & ~full) | reset),
     .test_enable (scan_en),
     .gated_clk   (counter_clock)
   );
diff --git a/rtl/pts_register_file.sv b/rtl/pts_register_file.sv
index 7ac3763..b1cde89 100644
--- a/rtl/pts_register_file.sv
+++ b/rtl/pts_register_file.sv
@@ -38,7 +38,7 @@ module pts_register_file #(
   localparam logic [7:0] ADDRESS_OCCURRENCES = 8'h09;
   localparam logic [7:0] ADDRESS_REVISION = 8'h0A;
   localparam logic [31:0] ID = 32'h5054_5300 + LANES;
-  localparam logic [31:0] REVISION = 32'h0000_0101;
+  localparam logic [31:0] REVISION = 32'h0000_0102;
   localparam logic [3:0] ROUND_SHIFT_RESET = 4'd4;
   localparam logic [3:0] ROUND_SHIFT_MAX = 4'd10;
 
@@ -78,7 +78,7 @@ module pts_register_file #(
     .count       (packet_count)
   );
 
-  pts_event_counter u_drop_count (
+  pts_event_counter #(.HOLD(1'b1)) u_drop_count (
     .clk         (clk),
     .scan_en     (scan_en),
     .reset       (reset),
@@ -86,7 +86,7 @@ module pts_register_file #(
     .count       (drop_count)
   );
 
-  pts_event_counter u_timeout_count (
+  pts_event_counter #(.HOLD(1'b1)) u_timeout_count (
     .clk         (clk),
     .scan_en     (scan_en),
     .reset       (reset),
@@ -94,7 +94,7 @@ module pts_register_file #(
     .count       (timeout_count)
   );
 
-  pts_event_counter u_marker_errors (
+  pts_event_counter #(.HOLD(1'b1)) u_marker_errors (
     .clk         (clk),
     .scan_en     (scan_en),
     .reset       (reset),
diff --git a/tb/pts_tb.sv b/tb/pts_tb.sv
index 08d6763..5560c26 100644
--- a/tb/pts_tb.sv
+++ b/tb/pts_tb.sv
@@ -22,8 +22,9 @@ module pts_tb;
   localparam bit [7:0] ADDR_LAST_RESULT = 8'h08;
   localparam bit [7:0] ADDR_OCCURRENCES = 8'h09;
   localparam bit [7:0] ADDR_REVISION = 8'h0a;
-  localparam bit [31:0] REVISION = 32'h0000_0101;
+  localparam bit [31:0] REVISION = 32'h0000_0102;
   localparam int COUNT_MAX = 255;
+  localparam int ERROR_COUNT_MAX = 65535;
 
   // design ports
   logic clk = 1'b0;
@@ -771,15 +772,19 @@ module pts_tb;
       fail($sformatf("read of %h not completed", addr));
   endtask
 
+  function automatic int error_count(int count);
+    return count > ERROR_COUNT_MAX ? ERROR_COUNT_MAX : count;
+  endfunction
+
   function automatic bit [31:0] expected_register(bit [7:0] addr);
     case (addr)
       ADDR_ID: return 32'h5054_5300 + lanes;
       ADDR_CONFIG: return config_now;
       ADDR_STATUS: return 0;
       ADDR_PKT_COUNT: return pkt_count % 65536;
-      ADDR_DROP_COUNT: return drop_count % 65536;
-      ADDR_TIMEOUT_COUNT: return timeout_count % 65536;
-      ADDR_MARKER_ERRORS: return marker_errors % 65536;
+      ADDR_DROP_COUNT: return error_count(drop_count);
+      ADDR_TIMEOUT_COUNT: return error_count(timeout_count);
+      ADDR_MARKER_ERRORS: return error_count(marker_errors);
       ADDR_RESULT_COUNT: return result_count % 65536;
       ADDR_LAST_RESULT: return last_result;
       ADDR_OCCURRENCES: return occurrences;
@@ -1918,6 +1923,97 @@ module pts_tb;
         fail("one-occurrence packet did not frame as intended");
       check_registers();
     end
+
+    marker_errors_limit();
+  endtask
+
+  function automatic word_t stream_word(bit marker, bit last, bit odd = 1'b0);
+    word_t w;
+    w = '0;
+    w.valid = 1'b1;
+    w.data = rng.next();
+    w.marker = marker;
+    w.gb = rng.below(2);
+    w.neg = rng.below(2);
+    w.odd = odd;
+    w.last = last;
+    return w;
+  endfunction
+
+  // an occurrence with mrk_last, then a marker error in each of the next `errors` words
+  task automatic error_packet(int errors);
+    word_queue.push_back(stream_word(1'b1, 1'b1));
+    for (int n = 0; n < errors; n++)
+      word_queue.push_back(stream_word(1'b1, rng.below(2), rng.below(2)));
+    for (int n = errors; n < SPAN; n++)
+      word_queue.push_back(stream_word(1'b0, 1'b0));
+  endtask
+
+  // MARKER_ERRORS to 0xFFFF in one packet: an occurrence every 64 words and a marker error in each word
+  // between, so that errors come in every cycle around the limit; the limit is reached at the 32nd error
+  // of an interval, and `after` intervals follow it
+  task automatic marker_errors_limit(int after = 4);
+    int base;
+    int needed;
+    int first;
+    int intervals;
+    base = rec_count;
+    needed = ERROR_COUNT_MAX - marker_errors;
+    first = (needed - 32) % 63;
+    intervals = (needed - 32) / 63 + 1 + after;
+    for (int k = 0; k <= intervals; k++) begin
+      word_queue.push_back(stream_word(1'b1, k == intervals));
+      for (int n = 1; n < 64; n++)
+        word_queue.push_back(stream_word(k != intervals && (k != 0 || n <= first), rng.below(2), rng.below(2)));
+    end
+    for (int n = 0; n < 40; n++)
+      word_queue.push_back(stream_word(1'b0, 1'b0));
+
+    // read while the errors go on
+    while (marker_errors < ERROR_COUNT_MAX + 8)
+      @(negedge clk);
+    reg_check(ADDR_MARKER_ERRORS, ERROR_COUNT_MAX);
+    if (marker_errors >= ERROR_COUNT_MAX + 63 * after - 32)
+      fail("MARKER_ERRORS read after the marker errors ended");
+    wait_drained();
+    wait_results();
+    if (rec_count != base + 1 || rec_occurrences[base] != intervals + 1 ||
+        marker_errors != ERROR_COUNT_MAX + 63 * after - 32)
+      fail($sformatf("marker error stimulus did not frame as intended: %0d packets, %0d occurrences, %0d errors",
+                     rec_count - base, rec_occurrences[base], marker_errors));
+    check_registers();
+
+    // rst_cfg_n alone keeps the count while errors go on
+    error_packet(40);
+    wait_open_count(base + 2);
+    wait_cycles(8);
+    fork
+      cfg_side_reset();
+      begin
+        #(1.0 * cfg_period_ns);
+        reg_check(ADDR_MARKER_ERRORS, ERROR_COUNT_MAX);
+      end
+    join
+    wait_results();
+    check_registers();
+
+    // rst_n with errors in the cycles before and during it clears the count; a read raised during the
+    // reset is served in the first cycle after it
+    error_packet(20);
+    wait_open_count(base + 3);
+    wait_cycles(8);
+    fork
+      core_reset();
+      begin
+        #(2.0 * cfg_period_ns);
+        reg_check(ADDR_MARKER_ERRORS, 0);
+      end
+    join
+    wait_drained();
+    wait_results();
+    if (marker_errors != 0)
+      fail("marker errors after rst_n in the reset stimulus");
+    check_registers();
   endtask
 
   // saturating spans at round_shift 10, full scale at round_shift 0, square root digit boundaries
diff --git a/tests/extra/pts_extra_tb.sv b/tests/extra/pts_extra_tb.sv
index 66f6a20..061c571 100644
--- a/tests/extra/pts_extra_tb.sv
+++ b/tests/extra/pts_extra_tb.sv
@@ -6,7 +6,7 @@ module pts_extra_tb;
   localparam bit [7:0] ADDR_STATUS = 8'h02;
   localparam bit [7:0] ADDR_REVISION = 8'h0a;
   localparam bit [31:0] CONFIG_RESET = 32'd4;
-  localparam bit [31:0] REVISION = 32'h0000_0101;
+  localparam bit [31:0] REVISION = 32'h0000_0102;
 
   // design ports
   logic clk = 1'b0;
diff --git a/tests/formal/icg_model.sv b/tests/formal/icg_model.sv
new file mode 100644
index 0000000..4d6741f
--- /dev/null
+++ b/tests/formal/icg_model.sv
@@ -0,0 +1,16 @@
+module ICGx1_ASAP7_75t_R (
+  input  logic CLK,
+  input  logic ENA,
+  input  logic SE,
+  output logic GCLK
+);
+
+  logic enable_latched;
+
+  always_latch
+    if (!CLK)
+      enable_latched = ENA | SE;
+
+  assign GCLK = CLK & enable_latched;
+
+endmodule
diff --git a/tests/formal/pts_counter_proof.sv b/tests/formal/pts_counter_proof.sv
new file mode 100644
index 0000000..7a0749f
--- /dev/null
+++ b/tests/formal/pts_counter_proof.sv
@@ -0,0 +1,83 @@
+module pts_counter_proof #(
+  parameter bit HOLD = 1'b1
+) (
+  input logic event_next,
+  input logic reset_next,
+  input logic scan_next
+);
+
+  logic        clk = 1'b0;
+  logic        event_pulse;
+  logic        reset;
+  logic        scan_en;
+  logic [15:0] count;
+
+  // the inputs come from flops on clk, so they change only with its rising edge
+  always @($global_clock) begin
+    clk <= !clk;
+    if (!clk) begin
+      event_pulse <= event_next;
+      reset <= reset_next;
+      scan_en <= scan_next;
+    end
+  end
+
+`ifdef COUNTER_WITHOUT_HOLD
+  pts_event_counter dut (
+`else
+  pts_event_counter #(.HOLD(HOLD)) dut (
+`endif
+    .clk         (clk),
+    .scan_en     (scan_en),
+    .reset       (reset),
+    .event_pulse (event_pulse),
+    .count       (count)
+  );
+
+  // the previous step
+  logic        started = 1'b0;
+  logic        clk_before;
+  logic        event_before;
+  logic        reset_before;
+  logic        scan_before;
+  logic [15:0] count_before;
+
+  always @($global_clock) begin
+    started <= 1'b1;
+    clk_before <= clk;
+    event_before <= event_pulse;
+    reset_before <= reset;
+    scan_before <= scan_en;
+    count_before <= count;
+  end
+
+  logic rise;
+  assign rise = clk && !clk_before;
+
+  // no reset is assumed, so these hold from any count; scan_en is low before the edge
+  always @* begin
+    if (started && !rise)
+      no_edge: assert (count == count_before);
+    if (started && rise && reset_before)
+      reset_clears: assert (count == 16'd0);
+    if (started && rise && !reset_before && !scan_before && !event_before)
+      no_event: assert (count == count_before);
+    if (started && rise && !reset_before && !scan_before && event_before && count_before != 16'hffff)
+      counts_up: assert (count == count_before + 16'd1);
+    if (HOLD && started && rise && !reset_before && !scan_before && count_before == 16'hffff)
+      holds: assert (count == 16'hffff);
+    if (!HOLD && started && rise && !reset_before && !scan_before && event_before && count_before == 16'hffff)
+      wraps: assert (count == 16'd0);
+  end
+
+  // the cases above are reachable
+  always @* begin
+    if (started && rise && !reset_before && !scan_before)
+      event_at_fffe: cover (event_before && count_before == 16'hfffe);
+    if (started && rise && !reset_before && !scan_before)
+      event_at_ffff: cover (event_before && count_before == 16'hffff);
+    if (started && rise)
+      reset_at_ffff: cover (reset_before && event_before && count_before == 16'hffff);
+  end
+
+endmodule
diff --git a/tests/formal/pts_counters.sby b/tests/formal/pts_counters.sby
new file mode 100644
index 0000000..cf12b0b
--- /dev/null
+++ b/tests/formal/pts_counters.sby
@@ -0,0 +1,34 @@
+[tasks]
+counter_hold proof counter
+counter_wrap proof counter
+counter_cover cover counter
+register_file proof register
+register_file_cover cover register
+
+[options]
+proof: mode prove
+cover: mode cover
+cover: depth 8
+multiclock on
+timeout 120
+
+[engines]
+proof: abc pdr
+cover: smtbmc yices
+
+[script]
+counter: read_verilog -sv -formal icg_model.sv pts_clock_gate.sv pts_event_counter.sv pts_counter_proof.sv
+register: read_verilog -sv -formal icg_model.sv pts_clock_gate.sv pts_event_counter.sv pts_register_file.sv pts_register_file_proof.sv
+counter_hold: chparam -set HOLD 1 pts_counter_proof
+counter_cover: chparam -set HOLD 1 pts_counter_proof
+counter_wrap: chparam -set HOLD 0 pts_counter_proof
+counter: prep -top pts_counter_proof
+register: prep -top pts_register_file_proof
+
+[files]
+formal/icg_model.sv
+formal/pts_counter_proof.sv
+formal/pts_register_file_proof.sv
+rtl/pts_clock_gate.sv
+rtl/pts_event_counter.sv
+rtl/pts_register_file.sv
diff --git a/tests/formal/pts_register_file_proof.sv b/tests/formal/pts_register_file_proof.sv
new file mode 100644
index 0000000..8143e21
--- /dev/null
+++ b/tests/formal/pts_register_file_proof.sv
@@ -0,0 +1,126 @@
+module pts_register_file_proof (
+  input logic       access_next,
+  input logic       write_next,
+  input logic [7:0] address_next,
+  input logic [3:0] write_data_next,
+  input logic [4:0] events_next,
+  input logic       reset_next,
+  input logic       scan_next
+);
+
+  // PKT_COUNT, DROP_COUNT, TIMEOUT_COUNT, MARKER_ERRORS, RESULT_COUNT at 0x03 to 0x07
+  localparam logic [4:0] HOLDS = 5'b01110;
+  localparam logic [7:0] FIRST_COUNTER = 8'h03;
+
+  logic        clk = 1'b0;
+  logic        access;
+  logic        write;
+  logic [7:0]  address;
+  logic [3:0]  write_data;
+  logic [4:0]  events;
+  logic        reset;
+  logic        scan_en;
+  logic [31:0] read_data;
+  logic [3:0]  round_shift;
+  logic [7:0]  packet_number;
+
+  // the inputs come from flops on clk, so they change only with its rising edge
+  always @($global_clock) begin
+    clk <= !clk;
+    if (!clk) begin
+      access <= access_next;
+      write <= write_next;
+      address <= address_next;
+      write_data <= write_data_next;
+      events <= events_next;
+      reset <= reset_next;
+      scan_en <= scan_next;
+    end
+  end
+
+  pts_register_file dut (
+    .clk                (clk),
+    .scan_en            (scan_en),
+    .reset              (reset),
+    .access             (access),
+    .write              (write),
+    .address            (address),
+    .write_data         (write_data),
+    .read_data          (read_data),
+    .packet_event       (events[0]),
+    .drop_event         (events[1]),
+    .timeout_event      (events[2]),
+    .marker_error_event (events[3]),
+    .result_event       (events[4]),
+    .bank_state_a       (2'd0),
+    .bank_state_b       (2'd0),
+    .packet_open        (1'b0),
+    .feeder_busy        (1'b0),
+    .last_packet        (8'd0),
+    .last_hypothesis    (4'd0),
+    .last_metric        (19'd0),
+    .last_occurrences   (16'd0),
+    .round_shift        (round_shift),
+    .packet_number      (packet_number)
+  );
+
+  // the previous step
+  logic        started = 1'b0;
+  logic        clk_before;
+  logic [7:0]  address_before;
+  logic [4:0]  events_before;
+  logic        reset_before;
+  logic        scan_before;
+  logic [31:0] read_before;
+
+  always @($global_clock) begin
+    started <= 1'b1;
+    clk_before <= clk;
+    address_before <= address;
+    events_before <= events;
+    reset_before <= reset;
+    scan_before <= scan_en;
+    read_before <= read_data;
+  end
+
+  logic rise;
+  assign rise = clk && !clk_before;
+
+  // each counter through read_data, while the address stays on it
+  for (genvar c = 0; c < 5; c++) begin : counter
+    logic        watched;
+    logic        counting;
+    logic [15:0] count;
+    logic [15:0] count_before;
+
+    assign watched = started && address == FIRST_COUNTER + c && address_before == FIRST_COUNTER + c;
+    assign counting = rise && !reset_before && !scan_before;
+    assign count = read_data[15:0];
+    assign count_before = read_before[15:0];
+
+    always @* begin
+      if (watched)
+        assert (read_data[31:16] == 16'd0);
+      if (watched && !rise)
+        assert (count == count_before);
+      if (watched && rise && reset_before)
+        assert (count == 16'd0);
+      if (watched && counting && !events_before[c])
+        assert (count == count_before);
+      if (watched && counting && events_before[c] && count_before != 16'hffff)
+        assert (count == count_before + 16'd1);
+      if (HOLDS[c] && watched && counting && count_before == 16'hffff)
+        assert (count == 16'hffff);
+      if (!HOLDS[c] && watched && counting && events_before[c] && count_before == 16'hffff)
+        assert (count == 16'd0);
+    end
+
+    always @* begin
+      if (watched && counting)
+        cover (events_before[c] && count_before == 16'hffff);
+      if (watched && rise)
+        cover (reset_before && events_before[c] && count_before == 16'hffff);
+    end
+  end
+
+endmodule
diff --git a/tests/formal/run.sh b/tests/formal/run.sh
new file mode 100755
index 0000000..96dd2f2
--- /dev/null
+++ b/tests/formal/run.sh
@@ -0,0 +1,63 @@
+#!/bin/sh
+# usage: run.sh SOURCE [pass|fail]
+# With "fail" the hold proofs (counter_hold, register_file) must end in a counterexample and the rest pass, as
+# on release 2.0. Exit 1 on another outcome, 2 on an error, a time-out (120 s a task) or no answer.
+set -u
+here=$(cd "$(dirname "$0")" && pwd)
+source=$(cd "${1:?usage: run.sh SOURCE [pass|fail]}" && pwd)
+expect=${2:-pass}
+build=${BUILD_DIR:-$source/build/formal}
+threads=${THREADS:-4}
+tasks="counter_hold counter_wrap counter_cover register_file register_file_cover"
+
+[ -f "$source/rtl/pts_register_file.sv" ] || { echo "counter proofs: NO VERDICT (no rtl/ in $1)"; exit 2; }
+mkdir -p "$build"
+cd "$build"
+rm -rf pts_counters pts_counters_* formal rtl
+ln -s "$here" formal
+ln -s "$source/rtl" rtl
+
+# release 2.0's counter has no HOLD parameter, so it is proved as it stands
+if grep -q 'parameter bit HOLD' rtl/pts_event_counter.sv; then
+  cp "$here/pts_counters.sby" pts_counters.sby
+else
+  echo "$source/rtl/pts_event_counter.sv has no HOLD parameter: proved as it stands"
+  sed 's/read_verilog -sv -formal/read_verilog -sv -formal -DCOUNTER_WITHOUT_HOLD/' "$here/pts_counters.sby" > pts_counters.sby
+fi
+
+start=$(date +%s.%N)
+timeout 900 sby -j "$threads" -f pts_counters.sby $tasks > sby.log 2>&1
+seconds=$(echo "$(date +%s.%N) - $start" | bc)
+
+undecided=0
+wrong=0
+for task in $tasks; do
+  status=$(cut -d' ' -f1 "pts_counters_$task/status" 2>/dev/null)
+  [ -n "$status" ] || status=NONE
+  elapsed=$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: .* (\([0-9]*\))$/\1/p' \
+    "pts_counters_$task/logfile.txt" 2>/dev/null)
+  printf '  %-20s %-8s %s s\n' "$task" "$status" "${elapsed:-?}"
+  grep -h 'failed assertion' "pts_counters_$task/logfile.txt" 2>/dev/null | sed 's/.*summary: */    /' | head -5
+  wanted=PASS
+  if [ "$expect" = fail ] && { [ "$task" = counter_hold ] || [ "$task" = register_file ]; }; then
+    wanted=FAIL
+  fi
+  case "$status" in
+    PASS|FAIL) [ "$status" = "$wanted" ] || wrong=1 ;;
+    *) undecided=1 ;;
+  esac
+done
+
+if [ "$undecided" -ne 0 ]; then
+  printf 'counter proofs on %s/rtl: NO VERDICT (a task ended in an error, a time-out or no answer; %.1f s)\n' \
+    "$source" "$seconds"
+  exit 2
+fi
+if [ "$wrong" -eq 0 ]; then
+  printf 'counter proofs on %s/rtl: outcome %s as expected (%.1f s)\n' "$source" "$(echo $expect | tr a-z A-Z)" \
+    "$seconds"
+  exit 0
+fi
+printf 'counter proofs on %s/rtl: outcome not the expected %s (%.1f s)\n' "$source" "$(echo $expect | tr a-z A-Z)" \
+  "$seconds"
+exit 1
diff --git a/tests/regfile/pts_regfile_tb.sv b/tests/regfile/pts_regfile_tb.sv
new file mode 100644
index 0000000..5ce4270
--- /dev/null
+++ b/tests/regfile/pts_regfile_tb.sv
@@ -0,0 +1,200 @@
+`timescale 1ns/1ps
+
+module pts_regfile_tb;
+
+  localparam int COUNTERS = 5;
+  localparam int CYCLE_LIMIT = 90000;
+  localparam int HELD_CYCLES = 300;
+  localparam bit [7:0] ADDRESS_ID = 8'h00;
+  localparam bit [7:0] ADDRESS_CONFIG = 8'h01;
+  localparam bit [7:0] ADDRESS_PKT_COUNT = 8'h03;
+  localparam bit [7:0] ADDRESS_REVISION = 8'h0a;
+  localparam bit [31:0] ID = 32'h5054_5310;
+  localparam bit [31:0] REVISION = 32'h0000_0102;
+
+  // PKT_COUNT, DROP_COUNT, TIMEOUT_COUNT, MARKER_ERRORS, RESULT_COUNT
+  localparam bit HOLDS [COUNTERS] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
+  localparam string NAMES [COUNTERS] = '{"PKT_COUNT", "DROP_COUNT", "TIMEOUT_COUNT", "MARKER_ERRORS",
+                                         "RESULT_COUNT"};
+
+  logic        clk = 1'b0;
+  logic        reset = 1'b1;
+  logic        access = 1'b0;
+  logic        write = 1'b0;
+  logic [7:0]  address = '0;
+  logic [3:0]  write_data = '0;
+  logic [31:0] read_data;
+  logic        events [COUNTERS];
+  logic [3:0]  round_shift;
+  logic [7:0]  packet_number;
+
+  pts_register_file dut (
+    .clk                (clk),
+    .scan_en            (1'b0),
+    .reset              (reset),
+    .access             (access),
+    .write              (write),
+    .address            (address),
+    .write_data         (write_data),
+    .read_data          (read_data),
+    .packet_event       (events[0]),
+    .drop_event         (events[1]),
+    .timeout_event      (events[2]),
+    .marker_error_event (events[3]),
+    .result_event       (events[4]),
+    .bank_state_a       (2'd0),
+    .bank_state_b       (2'd0),
+    .packet_open        (1'b0),
+    .feeder_busy        (1'b0),
+    .last_packet        (8'd0),
+    .last_hypothesis    (4'd0),
+    .last_metric        (19'd0),
+    .last_occurrences   (16'd0),
+    .round_shift        (round_shift),
+    .packet_number      (packet_number)
+  );
+
+  always #1 clk = ~clk;
+
+  int errors = 0;
+  int cycle = 0;
+  bit [31:0] state = 32'h2545_f491;
+  int expected [COUNTERS];
+  int wrong [COUNTERS];
+  int held [COUNTERS];
+  bit wrapped [COUNTERS];
+  bit [3:0] config_expected = 4'd4;
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= 20)
+      $display("ERROR cycle %0d: %s", cycle, message);
+  endfunction
+
+  // xorshift, so that every simulator sees the same stimulus
+  function automatic bit [31:0] next_random();
+    state ^= state << 13;
+    state ^= state >> 17;
+    state ^= state << 5;
+    return state;
+  endfunction
+
+  task automatic check_read(bit [7:0] at, bit [31:0] value, string name);
+    address = at;
+    #0.05;
+    if (read_data !== value)
+      fail($sformatf("%s reads %h, expected %h", name, read_data, value));
+  endtask
+
+  // after a rising edge: every counter and CONFIG through read_data
+  task automatic check_all();
+    for (int c = 0; c < COUNTERS; c++) begin
+      address = ADDRESS_PKT_COUNT + 8'(c);
+      #0.05;
+      if (read_data !== 32'(expected[c])) begin
+        wrong[c]++;
+        fail($sformatf("%s reads %h, expected %h", NAMES[c], read_data, 32'(expected[c])));
+      end
+    end
+    check_read(ADDRESS_CONFIG, {28'd0, config_expected}, "CONFIG");
+    if (packet_number !== 8'(expected[0]))
+      fail($sformatf("packet_number %h, expected %h", packet_number, 8'(expected[0])));
+  endtask
+
+  // inputs for the next rising edge, and the model's value after it
+  task automatic drive(bit reset_now, bit all_events);
+    bit [31:0] draw;
+    draw = next_random();
+    reset = reset_now;
+    for (int c = 0; c < COUNTERS; c++) begin
+      bit near;
+      near = expected[c] >= 16'hfff0 && held[c] < 32 || wrapped[c] && expected[c] < 16;
+      events[c] = all_events || near || draw[4 * c +: 4] != 4'd0;
+      if (reset_now) begin
+        expected[c] = 0;
+        held[c] = 0;
+        wrapped[c] = 1'b0;
+      end else if (events[c]) begin
+        if (expected[c] == 16'hffff && HOLDS[c]) begin
+          held[c]++;
+        end else if (expected[c] == 16'hffff) begin
+          expected[c] = 0;
+          wrapped[c] = 1'b1;
+        end else begin
+          expected[c]++;
+        end
+      end
+    end
+
+    // register traffic, with writes to every address
+    access = draw[20 +: 3] == 3'd0;
+    write = draw[23];
+    address = draw[24] ? 8'(draw[25 +: 4]) : 8'(next_random());
+    write_data = 4'(next_random());
+    if (reset_now)
+      config_expected = 4'd4;
+    else if (access && write && address == ADDRESS_CONFIG)
+      config_expected = write_data > 4'd10 ? 4'd10 : write_data;
+  endtask
+
+  function automatic bit limits_passed();
+    for (int c = 0; c < COUNTERS; c++)
+      if (HOLDS[c] ? held[c] < HELD_CYCLES : !wrapped[c] || expected[c] < 64)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  initial begin
+    for (int c = 0; c < COUNTERS; c++) begin
+      events[c] = 1'b0;
+      expected[c] = 0;
+      wrong[c] = 0;
+      held[c] = 0;
+      wrapped[c] = 1'b0;
+    end
+
+    // reset
+    repeat (3)
+      @(negedge clk);
+    drive(1'b1, 1'b0);
+    @(negedge clk);
+    check_all();
+    check_read(ADDRESS_ID, ID, "ID");
+    check_read(ADDRESS_REVISION, REVISION, "REVISION");
+
+    // every counter through 0xFFFF, with events in each cycle around it
+    while (!limits_passed() && cycle < CYCLE_LIMIT) begin
+      drive(1'b0, 1'b0);
+      @(negedge clk);
+      cycle++;
+      check_all();
+    end
+    if (!limits_passed())
+      fail("counters did not pass their limits");
+    for (int c = 0; c < COUNTERS; c++)
+      $display("%s: %0d, %0d events at 0xFFFF, %0d wrong reads", NAMES[c], expected[c], held[c], wrong[c]);
+
+    // reset with events in the same cycle, then counting from 0
+    drive(1'b1, 1'b1);
+    @(negedge clk);
+    cycle++;
+    check_all();
+    repeat (8) begin
+      drive(1'b0, 1'b1);
+      @(negedge clk);
+      cycle++;
+      check_all();
+    end
+    check_read(ADDRESS_REVISION, REVISION, "REVISION");
+
+    $display("%0d cycles", cycle);
+    if (errors == 0) begin
+      $display("REGFILE PASS");
+    end else begin
+      $display("REGFILE FAIL (%0d errors)", errors);
+      $error("register file bench failed");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/regfile/run.sh b/tests/regfile/run.sh
new file mode 100755
index 0000000..57369f0
--- /dev/null
+++ b/tests/regfile/run.sh
@@ -0,0 +1,46 @@
+#!/bin/sh
+# usage: run.sh SOURCE [pass|fail]
+# With "fail" the bench must run to its end and report a failure, as on release 2.0. Exit 1 on another
+# outcome, 2 when the bench was not built or gave no verdict.
+set -u
+here=$(cd "$(dirname "$0")" && pwd)
+source=$(cd "${1:?usage: run.sh SOURCE [pass|fail]}" && pwd)
+expect=${2:-pass}
+build=${BUILD_DIR:-$source/build/regfile/verilator}
+threads=${THREADS:-4}
+[ -f "$source/rtl/pts_register_file.sv" ] || { echo "regfile bench: NO VERDICT (no rtl/ in $1)"; exit 2; }
+mkdir -p "$build"
+log="$build/run.log"
+
+rtl="$source/rtl/cells/ICGx1_ASAP7_75t_R.sv $source/rtl/pts_clock_gate.sv $source/rtl/pts_event_counter.sv
+  $source/rtl/pts_register_file.sv"
+if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module pts_regfile_tb \
+    -Mdir "$build" -o pts_regfile_tb $rtl "$here/pts_regfile_tb.sv" > "$build/build.log" 2>&1; then
+  tail -20 "$build/build.log"
+  echo "regfile bench on $source/rtl: NO VERDICT (build failed)"
+  exit 2
+fi
+
+start=$(date +%s.%N)
+timeout 120 "$build/pts_regfile_tb" > "$log" 2>&1
+status=$?
+seconds=$(echo "$(date +%s.%N) - $start" | bc)
+grep -v '^- ' "$log" | grep -v '^%' | tail -8
+
+verdict=$(grep -E '^REGFILE (PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f2)
+if [ "$verdict" = PASS ] && [ "$status" -eq 0 ] && ! grep -q -E '^ERROR|%Error' "$log"; then
+  outcome=pass
+elif [ "$verdict" = FAIL ]; then
+  outcome=fail
+else
+  printf 'regfile bench on %s/rtl: NO VERDICT (exit %s, %.1f s)\n' "$source" "$status" "$seconds"
+  exit 2
+fi
+
+if [ "$outcome" = "$expect" ]; then
+  printf 'regfile bench on %s/rtl: %s as expected (%.1f s)\n' "$source" "$(echo $outcome | tr a-z A-Z)" "$seconds"
+  exit 0
+fi
+printf 'regfile bench on %s/rtl: %s, expected %s (%.1f s)\n' "$source" "$(echo $outcome | tr a-z A-Z)" \
+  "$(echo $expect | tr a-z A-Z)" "$seconds"
+exit 1
