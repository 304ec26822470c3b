diff -ruN a/rtl/pnc.sv b/rtl/pnc.sv
--- a/rtl/pnc.sv
+++ b/rtl/pnc.sv
@@ -110,8 +110,7 @@
   logic [15:0] entry_slope;
   logic [1:0]  entry_quality;
 
-  // Lanes 1 to 3 leave their deadline and output marks unused, and the hold nets are kept for
-  // the metal-only revision.
+  // Lanes 1 to 3 leave their deadline and output marks unused.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0]  deadline;
   logic [3:0]  deadline_symbol [4];
@@ -587,6 +586,7 @@
     .slope_quality2  (slope_quality[5:4]),
     .slope_quality3  (slope_quality[7:6]),
     .update_quality  (update_quality),
+    .hold            (hold),
     .hist_request    (hist_request),
     .hist_address    (hist_address),
     .hist_done       (hist_done),
diff -ruN a/rtl/pnc_regs.sv b/rtl/pnc_regs.sv
--- a/rtl/pnc_regs.sv
+++ b/rtl/pnc_regs.sv
@@ -20,6 +20,7 @@
   input  logic [1:0]  slope_quality2,
   input  logic [1:0]  slope_quality3,
   input  logic        update_quality,
+  input  logic [3:0]  hold,
   output logic        hist_request,
   output logic [6:0]  hist_address,
   input  logic        hist_done,
@@ -54,10 +55,8 @@
   logic [3:0]  status;
   logic [63:0] counts;
 
-  // Keep the clear decode of reserved STATUS bit 4 for the metal-only revision's flop.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic status_clear_reserved;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic        late_phase;
 
   // request decode
   assign pending = (request_toggle != response_toggle) & ~axi_reset;
@@ -131,6 +130,17 @@
     end
   end
 
+  // sticky late phase, set wins over clear
+  // The flag is a spare flop on the free-running clock, outside the status gate, because the
+  // gate's enable does not include the hold nets.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      late_phase <= 1'b0;
+    end else begin
+      late_phase <= (late_phase & ~status_clear_reserved) | (hold != 4'd0);
+    end
+  end
+
   // saturating event counters
   for (genvar counter = 0; counter < 4; counter++) begin : gen_counter
     logic        counter_clk;
@@ -162,7 +172,7 @@
         4'd0: read_value = BLOCK_ID;
         4'd1: read_value[6:0] = window_advance;
         4'd2: read_value[9:0] = tag_offset;
-        4'd3: read_value[3:0] = status;
+        4'd3: read_value[4:0] = {late_phase, status};
         4'd4: read_value[15:0] = counts[15:0];
         4'd5: read_value[15:0] = counts[31:16];
         4'd6: read_value[15:0] = counts[47:32];
diff -ruN a/tb/pnc_tb.sv b/tb/pnc_tb.sv
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -54,6 +54,13 @@
   localparam int KIND_END_READ = 7;
   localparam int KIND_END = 255;
 
+  // probes of STATUS bit 4, whose data word is the stimulus cycle of a centre beat
+  localparam int KIND_PROBE_READ = 8;
+  localparam int KIND_PROBE_WRITE = 9;
+  localparam int KIND_PROBE_RESULT = 10;
+  localparam int PROBE_DEPTH = 256;
+  localparam logic [31:0] PROBE_CLEAR = 32'h0000_0010;
+
   // timing classes of an access
   localparam int CLASS_NORMAL = 0;
   localparam int CLASS_ERROR = 1;
@@ -93,6 +100,7 @@
     int          data_lead;
     int          ready_delay;
     string       label;
+    int          reference;
   } access_t;
 
   // ports
@@ -287,6 +295,16 @@
   int           end_reads_done = 0;
   int           vector_notes = 0;
 
+  // probe record, offsets in clk edges from the centre beat to the response
+  int           probe_read_offset [0:PROBE_DEPTH-1];
+  bit           probe_read_set [0:PROBE_DEPTH-1];
+  int           probe_reads = 0;
+  int           probe_write_offset [0:PROBE_DEPTH-1];
+  bit           probe_write_set [0:PROBE_DEPTH-1];
+  int           probe_writes = 0;
+  int           probe_write_last = 0;
+  bit           probe_write_waiting = 1'b0;
+
   // report helpers
   task automatic fail(input string reason);
     if (!finished) begin
@@ -403,6 +421,7 @@
         KIND_CORE_RESET: core_reset_events++;
         KIND_END_READ: end_read_events++;
         KIND_AXI_RESET, KIND_WRITE, KIND_READ, KIND_WRITE_ERROR, KIND_READ_ERROR: ;
+        KIND_PROBE_READ, KIND_PROBE_WRITE, KIND_PROBE_RESULT: ;
         default: fail($sformatf("event %0d has unknown kind %02h", i, event_words[i][95:88]));
       endcase
       if (i > 0 && event_words[i][87:64] < event_words[i - 1][87:64])
@@ -553,6 +572,10 @@
       end
     end
 
+    if (access.kind >= KIND_PROBE_READ && access.kind <= KIND_PROBE_RESULT && access_class == CLASS_NORMAL &&
+        response == OKAY)
+      record_probe(access, response_edge, data);
+
     if (access.capture)
       captured_word = data;
     accesses_done++;
@@ -1191,12 +1214,14 @@
           axi_reset_pending = 1'b1;
           axi_reset_pending_length = word[63:32];
         end
-        KIND_WRITE, KIND_READ, KIND_WRITE_ERROR, KIND_READ_ERROR: begin
+        KIND_WRITE, KIND_READ, KIND_WRITE_ERROR, KIND_READ_ERROR, KIND_PROBE_READ, KIND_PROBE_WRITE,
+        KIND_PROBE_RESULT: begin
           access.event_index = event_next;
           access.kind = kind;
-          access.write = (kind == KIND_WRITE || kind == KIND_WRITE_ERROR);
+          access.write = (kind == KIND_WRITE || kind == KIND_WRITE_ERROR || kind == KIND_PROBE_WRITE);
           access.address = word[43:32];
-          access.data = word[31:0];
+          access.data = (kind == KIND_PROBE_WRITE) ? PROBE_CLEAR : word[31:0];
+          access.reference = int'(word[31:0]);
           access.strobe = 4'hF;
           access.check_data = (kind == KIND_READ);
           access.capture = 1'b0;
@@ -1256,6 +1281,83 @@
     ptrs_valid <= line[102];
   endtask
 
+  // record a probe of STATUS bit 4 by its response edge
+  task automatic record_probe(input access_t access, input int response_edge, input logic [31:0] data);
+    int offset;
+    offset = response_edge - stream_start_edge - access.reference;
+    if (probe_reads == PROBE_DEPTH || probe_writes == PROBE_DEPTH) begin
+      fail($sformatf("%s: more than %0d probes of STATUS bit 4", where_now(), PROBE_DEPTH));
+      return;
+    end
+    case (access.kind)
+      KIND_PROBE_READ: begin
+        probe_read_offset[probe_reads] = offset;
+        probe_read_set[probe_reads] = data[4];
+        probe_reads++;
+      end
+      KIND_PROBE_WRITE: begin
+        probe_write_last = offset;
+        probe_write_waiting = 1'b1;
+      end
+      default: begin
+        if (!probe_write_waiting)
+          fail($sformatf("%s: probe result with no probe write before it", where_now()));
+        probe_write_offset[probe_writes] = probe_write_last;
+        probe_write_set[probe_writes] = data[4];
+        probe_writes++;
+        probe_write_waiting = 1'b0;
+      end
+    endcase
+  endtask
+
+  // A read and a write take effect in the clk cycle that their response follows by the same number
+  // of edges. The flag is visible from the cycle after the set, so the first read offset that sees
+  // it lies one cycle after the set, and a write one offset earlier takes effect in the set's cycle.
+  task automatic judge_probes();
+    int first_set;
+    int last_clear;
+    int met;
+    if (probe_reads == 0 && probe_writes == 0)
+      return;
+
+    // find the set from the reads
+    first_set = 1 << 30;
+    last_clear = -(1 << 30);
+    for (int i = 0; i < probe_reads; i++) begin
+      if (probe_read_set[i] && probe_read_offset[i] < first_set)
+        first_set = probe_read_offset[i];
+      if (!probe_read_set[i] && probe_read_offset[i] > last_clear)
+        last_clear = probe_read_offset[i];
+    end
+    if (last_clear >= first_set) begin
+      fail($sformatf("read probes see STATUS bit 4 set at offset %0d and clear at offset %0d", first_set,
+                     last_clear));
+      return;
+    end
+    if (last_clear != first_set - 1) begin
+      fail($sformatf("read probes of STATUS bit 4 leave the offsets from %0d to %0d open", last_clear, first_set));
+      return;
+    end
+
+    // judge each write against it
+    met = 0;
+    for (int i = 0; i < probe_writes; i++) begin
+      if (probe_write_set[i] != (probe_write_offset[i] < first_set)) begin
+        fail($sformatf("a write of one at offset %0d left STATUS bit 4 at %0d, where reads see the set from offset %0d",
+                       probe_write_offset[i], probe_write_set[i], first_set));
+        return;
+      end
+      if (probe_write_offset[i] == first_set - 1)
+        met++;
+    end
+    if (met == 0) begin
+      fail($sformatf("no write probe took effect in the cycle of the set (offset %0d)", first_set - 1));
+      return;
+    end
+    note($sformatf("STATUS bit 4: %0d read probes see the set from offset %0d, %0d write probes agree, %0d of them in the cycle of the set, which the set won",
+                   probe_reads, first_set, probe_writes, met));
+  endtask
+
   // check the stream and events once the end checks are done
   task automatic check_stream_end();
     if (segment_index != segment_count - 1)
@@ -1267,6 +1369,7 @@
       fail($sformatf("events from %0d on lie after the end of the run", event_next));
     if (end_reads_done != end_read_events)
       fail($sformatf("%0d of %0d end checks completed", end_reads_done, end_read_events));
+    judge_probes();
   endtask
 
   function automatic logic [11:0] history_word_address(input int word);
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -14,10 +14,14 @@
 CASES = os.path.join(ROOT, "tests", "cases")
 HEADER = "// generated by model/make_cases.py"
 FILES = ("stimulus.hex", "expected.hex", "segments.hex", "events.hex", "meta.hex")
-MAX_LINES = 30000
+MAX_LINES = 65536
 # The vectors of a revision are written beside its patched copy, not committed.
 MAX_BYTES = 12000000
 
+# probes of STATUS bit 4, whose data word holds the stimulus cycle of a centre beat
+PROBE_READ, PROBE_WRITE, PROBE_RESULT = 0x08, 0x09, 0x0A
+LATE_PHASE_FLAG = 1 << model.LATE_PHASE
+
 VALID_PATTERN = (49152, 53125)
 SHORT = model.SHORT_PREFIX
 LONG = model.LONG_PREFIX
@@ -391,7 +395,12 @@
 
     def model_events(self):
         ordered = sorted(self.events, key=event_order)
-        return [model.Event(kind, cycle, value, data or 0) for kind, cycle, value, data in ordered]
+        events = []
+        for kind, cycle, value, data in ordered:
+            if kind == PROBE_WRITE:
+                kind, data = model.WRITE, LATE_PHASE_FLAG
+            events.append(model.Event(kind, cycle, value, data or 0))
+        return events
 
     # stream and measurements
 
@@ -502,6 +511,7 @@
         for field in ("valid", "user", "data", "ptrs_valid", "ptrs_phase", "ptrs_quality",
                       "ptrs_subarray"):
             setattr(stimulus, field, getattr(self.stimulus, field)[:length])
+        stimulus.free_framing = self.stimulus.free_framing
         return stimulus
 
     def timeline(self, number=0):
@@ -968,8 +978,86 @@
     return run
 
 
+def run_late_phase(depth):
+    run = Run("late_phase", 2313, depth,
+              "STATUS bit 4: slow estimator, entries lost to short symbols, clear against set")
+    run.pattern = (1, 1)
+    run.stimulus.free_framing = True
+    samples = GaussianSamples(run.rng, 150)
+
+    # Symbols of 601 samples break the framing rule, so that each lane's entry is replaced by the
+    # one two symbols later before its centre. The odd length alternates the parity of the centres.
+    normal = BODY + SHORT
+    lengths = [normal] * 10 + [601] * 69 + [normal] * 8
+    cycle = 40
+    for length in lengths:
+        for position in range(length):
+            run.stimulus.valid[cycle] = 1
+            run.stimulus.user[cycle] = 1 if position == 0 else 0
+            run.stimulus.data[cycle] = model.pack_lanes(samples())
+            cycle += 1
+    run.length = cycle
+    first_short = 10
+    first_normal = first_short + 69
+
+    # measure the normal symbols as late as their windows allow, from symbol 3 on 20 samples
+    # ahead of the deadline
+    run.write(4, TAG_OFFSET, 1000)
+    timeline = run.timeline()
+    noise = PhaseNoise(run.rng, len(lengths))
+    for symbol in range(first_short - 1):
+        latest = timeline.window(symbol, deadline_margin=20)[1]
+        run.measure_symbols(timeline, noise, [symbol], latest - 8, latest)
+
+    # close the windows at each symbol start while the symbols are short
+    run.write(timeline.input_cycle(first_short - 1, 500), TAG_OFFSET, 0)
+    timeline = run.timeline()
+    run.measure_symbols(timeline, noise, range(first_normal, len(lengths)), 300, 900)
+
+    # centres whose entry is missing
+    case = run.settle()
+    detail = case.details[0][0]
+    holds = [symbol for symbol, load in enumerate(detail["loads"]) if load is None]
+    references = [timeline.output_cycle(symbol, detail["centres"][symbol]) for symbol in holds]
+    run.remarks.append("%d centres without their entry, output symbols %d to %d"
+                       % (len(holds), holds[0], holds[-1]))
+
+    # no set while the slow estimator is on time
+    run.stable_read(STATUS, range(references[0] - 1200, references[0] - 200, 8),
+                    accept=lambda value: value & LATE_PHASE_FLAG == 0)
+
+    # Each read window clears the flag early and reads it twice around the next set. Each write
+    # window writes one at its own offset from the set and reads the outcome after it.
+    windows = references[2:-4]
+    reads = 20
+    writes = 40
+    if len(windows) < reads + writes:
+        raise model.ModelError("late_phase: %d windows for %d probes" % (len(windows), reads + writes))
+    for index, reference in enumerate(windows[:reads]):
+        run.write(reference - 300, STATUS, LATE_PHASE_FLAG)
+        for offset in (index - 14, index + 6):
+            run.event(PROBE_READ, reference + offset, STATUS, reference)
+    for index, reference in enumerate(windows[reads:reads + writes]):
+        run.event(PROBE_WRITE, reference + index - 14, STATUS, reference)
+        run.event(PROBE_RESULT, reference + 150, STATUS, reference)
+
+    # the flag holds through normal symbols until it is cleared
+    case = run.settle()
+    last = references[-1]
+    held, _ = run.stable_read(STATUS, range(last + 1200, last + 1600, 8),
+                              accept=lambda value: value & LATE_PHASE_FLAG)
+    run.stable_read(STATUS, range(held + 1000, held + 1400, 8),
+                    accept=lambda value: value & LATE_PHASE_FLAG)
+    clear = held + 1600
+    run.write(clear, STATUS, LATE_PHASE_FLAG)
+    run.settle()
+    run.stable_read(STATUS, range(clear + 64, clear + 400, 8),
+                    accept=lambda value: value & LATE_PHASE_FLAG == 0)
+    return run
+
+
 RUNS = (run_workload, run_full_valid, run_long_prefix, run_measurements, run_config, run_history,
-        run_reset_core, run_reset_axi, run_reset_both, run_reset_transfer, run_quality)
+        run_reset_core, run_reset_axi, run_reset_both, run_reset_transfer, run_quality, run_late_phase)
 
 
 # files
diff -ruN a/model/pnc_model.py b/model/pnc_model.py
--- a/model/pnc_model.py
+++ b/model/pnc_model.py
@@ -41,7 +41,7 @@
                    REG_MISSING, REG_LOW_QUALITY, REG_SLOPE_QUALITY)
 
 # event bits of STATUS and their counters
-LATE, DUPLICATE, MISSING, LOW_QUALITY = 0, 1, 2, 3
+LATE, DUPLICATE, MISSING, LOW_QUALITY, LATE_PHASE = 0, 1, 2, 3, 4
 COUNTER_OF = {LATE: REG_LATE, DUPLICATE: REG_DUPLICATE, MISSING: REG_MISSING,
               LOW_QUALITY: REG_LOW_QUALITY}
 
@@ -204,7 +204,7 @@
         if address == REG_TAG_OFFSET:
             return data & 0x3FF
         if address == REG_STATUS:
-            return value & ~(data & 0xF)
+            return value & ~(data & 0x1F)
         return value
     if kind == "event":
         if address == REG_STATUS:
@@ -232,6 +232,8 @@
             return (address,)
         return ()
     if kind == "event":
+        if op[1] == LATE_PHASE:
+            return (REG_STATUS,)
         return (REG_STATUS, COUNTER_OF[op[1]])
     if kind in ("lane", "update"):
         return (REG_SLOPE_QUALITY,)
@@ -254,6 +256,9 @@
         self.ptrs_quality = [0] * length
         self.ptrs_subarray = [0] * length
 
+        # A run may break the symbol lengths on purpose, to make the lanes miss their entries.
+        self.free_framing = False
+
     def word(self, cycle):
         return (self.data[cycle] | (self.user[cycle] << 80) | (self.valid[cycle] << 82)
                 | (self.ptrs_phase[cycle] << 83) | (self.ptrs_quality[cycle] << 99)
@@ -346,7 +351,7 @@
         self.sample_count = len(self.beat_cycle)
         for symbol in range(len(self.starts) - 1):
             length = self.starts[symbol + 1] - self.starts[symbol]
-            if length != BODY + self.prefixes[symbol]:
+            if length != BODY + self.prefixes[symbol] and not stimulus.free_framing:
                 raise ModelError("segment %d: symbol %d has %d samples, its prefix needs %d"
                                  % (number, symbol, length, BODY + self.prefixes[symbol]))
 
@@ -564,6 +569,9 @@
                 for s in range(LANES):
                     add(("lane", centre, s), centre_times[centre], centre_times[centre],
                         ("lane", s, load[s][2]))
+            else:
+                add(("hold", centre), centre_times[centre], centre_times[centre],
+                    ("event", LATE_PHASE))
         for write in self.writes:
             landing = write_landing(write, timing)
             if landing is None:
