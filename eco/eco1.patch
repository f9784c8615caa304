ECO1 of release 1.4 on the sources of release 1.3: LEAK resets to 3, status flag bit 5
reports an error or a lost reply, with the model and testbench of the change.
Applied by make eco1_sources to a copy of the sources, with patch -p1.

--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
     "plusargs": [
       "+test=workload +case=workload",
       "+test=case +case=phases",
-      "+test=case +case=threshold",
+      "+test=case +case=threshold +then=leak",
       "+test=case +case=backtoback",
       "+test=reload +case=reload",
       "+test=case +case=errors",
@@ -71,7 +71,7 @@
       "+test=core_reset +case=phases",
       "+test=host_reset +case=phases",
       "+test=both_reset +case=phases",
-      "+test=packets",
+      "+test=packets +case=lostreply",
       "+test=case +case=workload +stall"
     ]
   },
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from pnm_model import BINS, Block, TYPE_LOAD, TYPE_START, TYPE_STATUS, TYPE_WRITE  # noqa: E402
+from pnm_model import BINS, LEAK_RESET, Block, TYPE_LOAD, TYPE_START, TYPE_STATUS, TYPE_WRITE  # noqa: E402
 from tables import kernel_table, twiddle_table  # noqa: E402
 
 CORE_PER_HOST = 20.0 / 12.5
@@ -330,7 +330,7 @@
     case.write(0, 0x0004_0000)
     case.handshake(1)
     sequence.append("host: both tables, THRESHOLD = 0x800000, start (job 0), THRESHOLD = 0x40000, "
-                    "status (flags 0x1D), mark 1")
+                    "status (flags 0x3D), mark 1")
 
     case.dmd_wait(1)
     case.beats(case.symbol(old))
@@ -473,7 +473,7 @@
         sequence.append(f"host: {text}")
 
     case.status()
-    note("status (all flags clear, job 0)")
+    note("status (flags 0x20 from power-up, job 0)")
     case.start()
     note("start before any table: error 0x01")
     case.packet([0x5500_0000])
@@ -498,13 +498,13 @@
     case.load(0, twiddles)
     case.load(1, kernel)
     case.status()
-    note("both tables, status (flags 0x0C)")
+    note("both tables, status (flags 0x2C)")
     case.packet([(TYPE_LOAD << 24) | (1 << 16)] + kernel[:100])
     case.status()
-    note("kernel load ending after 100 data words: error 0x03, status (flags 0x04)")
+    note("kernel load ending after 100 data words: error 0x03, status (flags 0x24)")
     case.packet([TYPE_LOAD << 24] + twiddles + [0], last_at=257)
     case.status()
-    note("twiddle load of 257 data words: error 0x03, status (flags 0x00)")
+    note("twiddle load of 257 data words: error 0x03, status (flags 0x20)")
     case.start()
     note("start: error 0x01")
 
@@ -513,7 +513,7 @@
     case.write(0, 0x0004_0000)
     case.start()
     case.handshake(1)
-    note("both tables, THRESHOLD = 0x40000, start (job 0), status (flags 0x1D), mark 1")
+    note("both tables, THRESHOLD = 0x40000, start (job 0), status (flags 0x3D), mark 1")
 
     h = channel(threshold_paths())
     case.dmd_wait(1)
@@ -543,7 +543,7 @@
     case.write(0, 0x0010_0000)
     case.start()
     case.handshake(1)
-    sequence.append("host: both tables, THRESHOLD = 0x100000, start (job 0), status (flags 0x1D), mark 1")
+    sequence.append("host: both tables, THRESHOLD = 0x100000, start (job 0), status (flags 0x3D), mark 1")
 
     case.dmd_wait(1)
     stray = case.symbol(h, 37)
@@ -561,6 +561,161 @@
     return case, sequence
 
 
+def leak_case(reset_leak, written_leak):
+    case = Case("leak", "-",
+                "LEAK reset value 3 on the second symbol after reset, LEAK = 2 from the next first symbol",
+                "With no LEAK write, symbols A and B after reset give the snapshot H_A (job 0), then\n"
+                "H_A + ((H_B - H_A) >> 3) (job 1). A LEAK write of 2 makes symbol C a first symbol, so\n"
+                "symbols C and D give H_C (job 2), then H_C + ((H_D - H_C) >> 2) (job 3). The channels\n"
+                "of A and B, and of C and D, have their echoes at other delays, so every leak shift\n"
+                "gives other reports.", 8)
+    case.model.leak = case.model.symbol_leak = reset_leak
+    symbol_a = channel([(0.30, 200.25, 0.4), (0.15, 777.5, -1.2), (0.08, 1333.125, 2.0)])
+    symbol_b = channel([(0.60, 1020.75, 1.0), (0.25, 480.375, -0.5)])
+    symbol_c = channel([(0.35, 60.625, -0.7), (0.12, 1500.5, 1.5)])
+    symbol_d = channel([(0.50, 900.0, 0.9), (0.20, 1750.25, -2.1)])
+    sequence = []
+
+    case.load_tables()
+    case.write(0, 0x0004_0000)
+    case.start()
+    case.handshake(1)
+    sequence.append("host: both tables, THRESHOLD = 0x40000, start (job 0), status (flags 0x3D), mark 1")
+
+    case.dmd_wait(1)
+    case.beats(case.symbol(symbol_a))
+    case.beats(case.symbol(symbol_b))
+    sequence.append("dmd: symbol A, symbol B (its first starts the copy of job 0 on H_A)")
+
+    case.end_job()
+    case.wait_packets()
+    case.write(1, written_leak)
+    case.start()
+    case.handshake(2)
+    sequence.append(f"host: wait for the end of job 0, LEAK = {written_leak}, start (job 1), status, mark 2")
+
+    case.dmd_wait(2)
+    case.beats(case.symbol(symbol_c))
+    sequence.append("dmd: symbol C (copy of job 1 on H_A + ((H_B - H_A) >> 3); the first symbol after "
+                    "the LEAK write)")
+
+    case.end_job()
+    case.wait_packets()
+    case.start()
+    case.handshake(3)
+    case.dmd_wait(3)
+    case.beats(case.symbol(symbol_d))
+    sequence.append("host: wait for the end of job 1, start (job 2), status, mark 3; "
+                    "dmd: symbol D (copy of job 2 on H_C)")
+
+    case.end_job()
+    case.wait_packets()
+    case.start()
+    case.handshake(4)
+    case.dmd_wait(4)
+    case.beats(case.symbol(symbol_c))
+    sequence.append("host: wait for the end of job 2, start (job 3), status, mark 4; "
+                    "dmd: symbol E (copy of job 3 on H_C + ((H_D - H_C) >> 2))")
+
+    case.end_job()
+    case.wait_packets()
+    sequence.append("host: wait for the end of job 3")
+    return case, sequence
+
+
+def job_figures(case):
+    return [(job["exponent"], job["echoes"], job["reason"]) for job in case.model.jobs]
+
+
+def case_leak():
+    case, sequence = leak_case(LEAK_RESET, 2)
+    figures = job_figures(case)
+    for job in case.model.jobs:
+        assert 0 < len(job["echoes"]) < 16 and job["reason"] == 1, job
+
+    # any other leak shift must change the reports of jobs 1 and 3
+    for other in range(8):
+        if other != LEAK_RESET:
+            assert job_figures(leak_case(other, 2)[0])[1] != figures[1], f"LEAK reset {other}"
+        if other != 2:
+            assert job_figures(leak_case(LEAK_RESET, other)[0])[3] != figures[3], f"LEAK = {other}"
+    case.notes.append("The generator checks that a LEAK reset value other than 3 changes the reports of\n"
+                      "job 1, and that a written LEAK value other than 2 changes those of job 3.")
+    return case, sequence
+
+
+def case_lostreply():
+    case = Case("lostreply", "-",
+                "Status bit 5 set by each error code and read by one status reply, never set by accepted packets",
+                "Status bit 5 after power-up, after a refused packet of each error code and after two in\n"
+                "a row: the next status reply reads it as 1 and the one after as 0. Configuration\n"
+                "writes, table loads, starts, status requests and a job leave it at 0, and an error\n"
+                "before a job's copy is still read as 1 after the job's reports.", 9)
+    h = channel(threshold_paths())
+    sequence = []
+
+    def note(text):
+        sequence.append(f"host: {text}")
+
+    def two_status(flags):
+        case.status()
+        case.status()
+        return f"status twice (flags 0x{flags | 0x20:02X}, then 0x{flags:02X})"
+
+    note(two_status(0x00) + " after power-up")
+    case.start()
+    note("start before any table: error 0x01, " + two_status(0x00))
+    case.packet([0x5500_0000])
+    note("type 0x55: error 0x02, " + two_status(0x00))
+    case.packet([TYPE_STATUS << 24, 0])
+    note("status request of two words: error 0x03, " + two_status(0x00))
+    case.write(2, 0)
+    note("write to address 0x02: error 0x04, " + two_status(0x00))
+    case.packet([0x6600_0000])
+    case.packet([(TYPE_LOAD << 24) | (3 << 16), 0], last_at=1)
+    note("type 0x66, then a load of table 3: errors 0x02 and 0x04 in a row, " + two_status(0x00))
+
+    case.write(0, 0x0010_0000)
+    case.write(1, 3)
+    case.load_tables()
+    case.status()
+    case.status()
+    note("THRESHOLD = 0x100000, LEAK = 3, both tables, status twice (flags 0x0C)")
+    case.start()
+    case.status()
+    case.status()
+    case.wait_packets()
+    case.mark(1)
+    note("start (job 0), status twice (flags 0x1D), mark 1")
+
+    case.dmd_wait(1)
+    case.beats(case.symbol(h))
+    case.beats(case.symbol(h))
+    sequence.append("dmd: symbol 0, symbol 1 (copy of job 0)")
+
+    case.end_job()
+    case.wait_packets()
+    case.status()
+    case.start()
+    case.packet([0x7700_0000])
+    case.wait_packets()
+    case.mark(2)
+    note("wait for the end of job 0, status (flags 0x0E, job 1), start (job 1), type 0x77: error 0x02, mark 2")
+
+    case.dmd_wait(2)
+    case.beats(case.symbol(channel(threshold_paths(), 0.5)))
+    sequence.append("dmd: symbol 2 (copy of job 1)")
+
+    case.end_job()
+    case.wait_packets()
+    note("wait for the end of job 1, " + two_status(0x0E) + ", job 2")
+    case.wait_packets()
+
+    replies = [data for data, _ in case.model.out if data >> 24 == 0xA5]
+    assert [(data >> 21) & 1 for data in replies] == [1, 0] * 6 + [0] * 5 + [1, 0], [hex(data) for data in replies]
+    return case, sequence
+
+
 CASES = {
     "workload": case_workload,
     "phases": case_phases,
@@ -569,6 +724,8 @@
     "reload": case_reload,
     "errors": case_errors,
     "shortfirst": case_shortfirst,
+    "leak": case_leak,
+    "lostreply": case_lostreply,
 }
 
 
--- a/model/pnm_model.py
+++ b/model/pnm_model.py
@@ -12,7 +12,7 @@
 TWIDDLE_45 = 23170
 
 THRESHOLD_RESET = 0x0001_0000
-LEAK_RESET = 2
+LEAK_RESET = 3
 
 TYPE_WRITE = 0x10
 TYPE_LOAD = 0x20
@@ -33,6 +33,7 @@
 FLAG_TWIDDLE = 0x04
 FLAG_KERNEL = 0x08
 FLAG_WAITING = 0x10
+FLAG_LOST = 0x20
 
 
 def sat16(value):
@@ -245,9 +246,14 @@
 
 
 class Block:
-    """Both domains after a reset; call the dmd and host methods in causal order."""
+    """Both domains after a reset; call the dmd and host methods in causal order.
 
-    def __init__(self):
+    lost is status bit 5 at the start. Both resets set it, as at power-up,
+    because the host reset's flush reaches the core side after it has left
+    reset; a core reset that ends after that flush leaves it clear.
+    """
+
+    def __init__(self, lost=True):
         self.out = []
         self.stamps = []
         self.jobs = []
@@ -264,6 +270,7 @@
         self.symbol_first = False
         self.index = 0
         self.job_number = 0
+        self.lost = lost
         self.busy = False
         self.waiting = False
         self.running = False
@@ -292,11 +299,16 @@
 
     def _error(self, code, kind):
         self._reply([(TYPE_ERROR << 24) | (code << 16) | kind])
+        self.lost = True
+
+    def _status(self):
+        self._reply([(TYPE_STATUS_REPLY << 24) | (self.flags() << 16) | (self.job_number << 8)])
+        self.lost = False
 
     def flags(self):
         return ((FLAG_BUSY if self.busy else 0) | (FLAG_VALID if self.valid else 0)
                 | (FLAG_TWIDDLE if self.loaded[0] else 0) | (FLAG_KERNEL if self.loaded[1] else 0)
-                | (FLAG_WAITING if self.waiting else 0))
+                | (FLAG_WAITING if self.waiting else 0) | (FLAG_LOST if self.lost else 0))
 
     # demodulator stream
 
@@ -384,6 +396,19 @@
         self.inbound.append((data & 0xFFFFFFFF, bool(last)))
         self._drain()
 
+    def host_reset(self):
+        """Flush the packet link as a host reset alone does.
+
+        The flush may drop replies and report words that are on their way out,
+        which the model cannot tell, so the caller lets every packet out first.
+        """
+        if self.running:
+            raise OrderError("a host reset during a running job cuts reports that the model keeps")
+        self.inbound.clear()
+        self.state = "header"
+        self.packet = None
+        self.lost = True
+
     def _drain(self):
         while self.inbound:
             data, last = self.inbound[0]
@@ -450,7 +475,7 @@
             if not last:
                 self._error(ERROR_LENGTH, kind)
             elif kind == TYPE_STATUS:
-                self._reply([(TYPE_STATUS_REPLY << 24) | (self.flags() << 16) | (self.job_number << 8)])
+                self._status()
             elif not all(self.loaded):
                 self._error(ERROR_NOT_LOADED, kind)
             else:
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -198,10 +198,66 @@
         block.host(word, i == 255)
     block.host(0x4000_0000, True)
     words = [data for data, _ in block.out]
-    expected = [0xA500_0000, 0xEE01_0030, 0xEE04_0010, 0xA504_0000]
+    expected = [0xA520_0000, 0xEE01_0030, 0xEE04_0010, 0xA524_0000]
     check("status and errors at reset", words == expected, " ".join(f"{w:08X}" for w in words))
 
 
+def lost_flag():
+    def bits(block):
+        return [(data >> 21) & 1 for data, _ in block.out if data >> 24 == m.TYPE_STATUS_REPLY]
+
+    # power-up, each error code, accepted packets
+    block = m.Block()
+    block.host(0x4000_0000, True)
+    block.host(0x4000_0000, True)
+    for words in ([0x3000_0000], [0x5500_0000], [0x4000_0000, 0], [0x1002_0000, 0]):
+        for i, word in enumerate(words):
+            block.host(word, i == len(words) - 1)
+        block.host(0x4000_0000, True)
+        block.host(0x4000_0000, True)
+    block.host(0x1000_0000, False)
+    block.host(0x10, True)
+    block.host(0x1001_0000, False)
+    block.host(2, True)
+    block.host(0x4000_0000, True)
+    codes = [(data >> 16) & 0xFF for data, _ in block.out if data >> 24 == m.TYPE_ERROR]
+    ok = bits(block) == [1, 0] * 5 + [0] and codes == [1, 2, 3, 4]
+    check("status bit 5 after errors", ok, f"bits {bits(block)}, codes {codes}")
+
+    # host reset alone, and a block after a core reset
+    block.host_reset()
+    block.host(0x4000_0000, True)
+    block.host(0x4000_0000, True)
+    after_core = m.Block(lost=False)
+    after_core.host(0x4000_0000, True)
+    ok = bits(block)[-2:] == [1, 0] and bits(after_core) == [0]
+    check("status bit 5 after resets", ok, f"host reset {bits(block)[-2:]}, core reset {bits(after_core)}")
+
+
+def leak_average():
+    # one kept subcarrier per symbol, with r = (32, 0) so that H = 2 x
+    def symbol(block, value):
+        block.dmd((1 << 47) | (32 << 32) | (value & 0xFFFF))
+        block.dmd(0)
+
+    def average(block, values):
+        for value in values:
+            symbol(block, value)
+        return block.snapshot[0][0]
+
+    h_a, h_b = 2 * 1000, 2 * -3000
+    block = m.Block()
+    found = [average(block, [1000]), average(block, [-3000])]
+    block.now = 5000.0
+    block.host(0x1001_0000, False)
+    block.host(2, True)
+    found += [average(block, [1000, -3000])]
+    expected = [h_a, h_a + ((h_b - h_a) >> 3), h_a + ((h_b - h_a) >> 2)]
+    ok = m.LEAK_RESET == 3 and found == expected
+    check("leak reset and LEAK write", ok, f"LEAK_RESET {m.LEAK_RESET}, snapshot bin 0 {found}, "
+          f"expected {expected}")
+
+
 def cases():
     with tempfile.TemporaryDirectory() as folder:
         subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", folder],
@@ -239,6 +295,8 @@
     kernel(coef)
     echoes(coef)
     packets()
+    lost_flag()
+    leak_average()
     if not args.no_cases and not args.bad:
         cases()
 
--- a/rtl/host_if.sv
+++ b/rtl/host_if.sv
@@ -2,6 +2,7 @@
 
 module host_if (
   input  logic        clk,
+  input  logic        free_clk,
   input  logic        rst_n,
   input  logic        link_flush,
   input  logic        in_empty,
@@ -11,7 +12,7 @@
   output logic        out_push,
   output logic [32:0] out_word,
   output logic [31:0] job_threshold,
-  output logic [2:0]  leak,
+  output logic [2:0]  leak_value,
   output logic        leak_write,
   output logic        job_start,
   input  logic        job_done,
@@ -48,7 +49,7 @@
   localparam logic [7:0] ERROR_ADDRESS    = 8'h04;
 
   localparam logic [31:0] THRESHOLD_RESET = 32'h0001_0000;
-  localparam logic [2:0]  LEAK_RESET      = 3'd2;
+  localparam logic [2:0]  LEAK_RESET      = 3'd3;
 
   typedef enum logic [1:0] {
     PARSE_HEADER = 2'd0,
@@ -66,6 +67,9 @@
   logic         busy;
   logic         start_waiting;
   logic [7:0]   job_number;
+  logic [2:0]   leak;
+  logic         reply_lost;
+  logic         status_written;
 
   logic         reply_valid;
   logic [31:0]  reply_word;
@@ -212,10 +216,12 @@
   end
 
   // Configuration registers
+  // LEAK bit 0 is stored inverted, so that its register keeps the reset
+  // value 0 that it had when LEAK reset to 2.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold  <= THRESHOLD_RESET;
-      leak       <= LEAK_RESET;
+      leak       <= LEAK_RESET ^ 3'b001;
       leak_write <= 1'b0;
     end else begin
       leak_write <= write_value & select;
@@ -223,7 +229,7 @@
         threshold <= word;
       end
       if (write_value & select) begin
-        leak <= word[2:0];
+        leak <= word[2:0] ^ 3'b001;
       end
     end
   end
@@ -280,6 +286,8 @@
     end
   end
 
+  assign leak_value = leak ^ 3'b001;
+
   // Name the packet that an error answers
   always_comb begin
     case (state)
@@ -310,6 +318,21 @@
     end
   end
 
+  // Error or lost reply flag
+  // Reply word bit 30 is set in an error reply (0xEE) and clear in a status
+  // reply (0xA5). The flag runs on the free clock, because its register is
+  // on an ungated leaf; it can change only while an error waits in the slot,
+  // the link flushes or a reply is written, so it never misses a gated edge.
+  assign status_written = out_push & (report_step == 2'd0) & reply_valid & ~reply_word[30];
+
+  always_ff @(posedge free_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reply_lost <= 1'b0;
+    end else begin
+      reply_lost <= link_flush | (reply_valid & reply_word[30]) | (reply_lost & ~status_written);
+    end
+  end
+
   // Outbound packets
   // Replies go first between packets; a report is written word by word and
   // the record is released with its last word.
@@ -327,8 +350,9 @@
           rec_take = 1'b1;
         end
       end else if (reply_valid) begin
-        out_push = 1'b1;
-        out_word = {1'b1, reply_word};
+        out_push     = 1'b1;
+        out_word     = {1'b1, reply_word};
+        out_word[21] = reply_lost & ~reply_word[30];
       end else if (rec_valid) begin
         out_push = 1'b1;
         if (rec_end) begin
--- a/rtl/pnm_echo.sv
+++ b/rtl/pnm_echo.sv
@@ -311,6 +311,7 @@
 
   host_if u_host (
     .clk            (gclk_host),
+    .free_clk       (core_clk),
     .rst_n          (core_link_rst_n),
     .link_flush     (core_clear),
     .in_empty       (in_empty),
@@ -320,7 +321,7 @@
     .out_push       (out_push),
     .out_word       (out_word),
     .job_threshold  (job_threshold),
-    .leak           (leak),
+    .leak_value     (leak),
     .leak_write     (leak_write),
     .job_start      (job_start),
     .job_done       (job_done),
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,9 +22,11 @@
 A run prints its progress, then ``BENCH PASS`` or ``BENCH FAIL`` as its last
 line. Every error is printed with its time before that line. A run stops 50 us
 after its first error or at its 20th, and fails when ``pkt_out`` stays quiet
-for 1 ms while words are still expected. In the sign-off's bench check of
-``runs/mutant_survivors.rst`` the twelve runs took 6.0 s together in
-Verilator, the longest (packets) 0.9 s, besides the build.
+for 1 ms while words are still expected. A run of two parts therefore ends
+in the first part that fails. Built once by Verilator as above and run one
+after another on a shared machine, the twelve runs took 13 to 17 s together
+in five rounds, the longest (threshold and packets) 2 to 4 s each, besides
+the build.
 
 .. list-table::
    :header-rows: 1
@@ -35,6 +37,11 @@
      - the run below (default ``case``)
    * - ``+case=NAME``
      - the folder ``tests/cases/NAME`` that the run plays or takes its tables from
+   * - ``+then=NAME``
+     - in a case run, the case played after ``+case``, from both resets as at
+       power-up
+   * - ``+cases=DIR``
+     - the folder that holds the case folders (``tests/cases`` by default)
    * - ``+stall``
      - hold ``pkt_out_ready`` low in stretches of 1 to 256 ``host_clk`` cycles,
        and every 32nd stretch for 4000 to 5023 cycles, long enough to fill the
@@ -57,9 +64,12 @@
        16 echoes each, every word against the model; prints ``FIGURE echo_cycles``
    * - ``+test=case +case=phases``
      - one echo at each of the eight phases and one moved to the next tap, bit for bit
-   * - ``+test=case +case=threshold``
+   * - ``+test=case +case=threshold +then=leak``
      - threshold end of a job, a threshold write that applies to the next job
-       only, and a ``LEAK`` write that restarts the average
+       only, and a ``LEAK`` write that restarts the average; then the leak
+       case: the ``LEAK`` reset value 3, which first acts on the second symbol
+       after reset, and a ``LEAK`` write of 2, which acts from the next first
+       symbol, over four jobs whose reports change with any other leak shift
    * - ``+test=case +case=backtoback``
      - symbols of 4089 to 4095 subcarriers with no gap, the copy with bins
        still in the capture pipeline
@@ -87,13 +97,17 @@
        once after the job ran on in scan mode; no abort word may follow, and
        the case must then match in full. Last, ``scan_mode`` is raised on the
        idle block, which must keep its state
-   * - ``+test=packets``
+   * - ``+test=packets +case=lostreply``
      - refused packets, table flags (a load cut after its first data word
        clears its flag), a job that ends at once on a threshold above every
        tap, a job of 16 echoes with a status request, a refused packet, a
        threshold write, a start and a kernel load sent while it runs (the load
        must be held, so ``pkt_in_ready`` falls, until the job ends), and a job
-       on a zero snapshot that fills the outbound FIFO (below)
+       on a zero snapshot that fills the outbound FIFO (below); then status
+       bit 5 after each error code, after accepted packets and around jobs in
+       the lostreply case, replies held in the outbound FIFO, host resets soon
+       after a status request, a host reset during a job, and core and both
+       resets (below)
    * - ``+test=case +case=workload +stall``
      - the workload case with ``pkt_out_ready`` held low in stretches; the
        expected words are the same
@@ -159,7 +173,8 @@
 In the core reset run the kernel table is loaded, a twiddle load is cut
 after 100 data words, and the host goes on sending the rest of the load. The
 words taken after the reset must be dropped up to the load's ``last``, and a
-status request must then show every flag clear. A beat without ``first`` is
+status request must then show every flag clear, status bit 5 too, which a
+refused packet set before the reset. A beat without ``first`` is
 held on the stream through the reset. It must be taken in the first cycle
 that ``dmd_ready`` rises, and ignored. In mid report the reset falls after the
 first word of a report was taken, once with ``pkt_out_ready`` held low so that
@@ -171,7 +186,8 @@
 
 In the host reset run the host stops at the reset, as a reset host would, and
 holds a status request through it. After a cut twiddle load the reply must
-show the kernel table loaded and the twiddle table not. Four pulses of 1.6 to
+show the kernel table loaded and the twiddle table not, and every reply
+after a host reset must show status bit 5 set. Four pulses of 1.6 to
 27.2 ns, far shorter than the flush handshake, and ten pairs follow the load
 resets. A pair is a reset of five ``host_clk`` cycles, then one of 3.1 ns,
 7.9 to 187.9 ns after the first ends, so that some second resets come while
@@ -188,6 +204,36 @@
 time: 0.7, 5.3, 10.1, 14.9 and 19.3 ns after ``host_clk`` for the core reset,
 0.4, 3.4, 6.6, 9.7 and 12.1 ns after ``core_clk`` for the host reset.
 
+The case files start from power-up, whose host reset sets status bit 5. A
+run that plays a case again after a core reset first sends a refused packet
+of type 0x66, so that the first status reply of the case reads bit 5 set, as
+the case expects. The threshold and packets runs play their second part from
+both resets, as at power-up, so that case reads bit 5 from the flush.
+
+Status bit 5
+------------
+
+After its zero-snapshot job, the packets run plays the lostreply case from
+both resets, then checks at the ports:
+
+* one to ten error replies, then two status requests, with ``pkt_out_ready``
+  held low until 100 ``host_clk`` cycles after the last request went in.
+  The words must come out in order, the first status reply with bit 5 set
+  and the second without. After nine errors the outbound FIFO and the port
+  register are full, so the first status reply also waits for room. The
+  same follows a host reset;
+* a host reset 0 to 14 ``host_clk`` cycles after a status request was
+  taken. The reply goes out before the reset or is lost with the flush, and
+  the run fails unless both occur. Either way the next status reply must
+  show bit 5 set, and the one after must not;
+* a host reset while a job runs on a threshold above every tap; its job-end
+  word must leave bit 5 set for the next status reply;
+* a core reset after a refused packet, a core reset after a host reset, and
+  both resets with the core reset ending 60 ``host_clk`` cycles after the
+  host reset, once its flush has finished, each followed by a status reply
+  with every flag clear; last, both resets ending together, after which the
+  first status reply shows bit 5 set.
+
 Scan mode
 ---------
 
@@ -197,8 +243,8 @@
 First, ``scan_mode`` is raised for 200 ``core_clk`` cycles after report 4 of
 a job, with ``pkt_out_ready`` low, and lowered two cycles before both resets
 fall. Raised during the resets, it would clear the ports between clock
-edges. After the resets the status must show every flag clear, and the case
-must match in full. Last, with both reset ports high and the block idle,
+edges. After the resets the status must show every flag clear but bit 5,
+which the host reset's flush sets, and the case must match in full. Last, with both reset ports high and the block idle,
 ``scan_mode`` is raised for 12 ``host_clk`` cycles. ``dmd_ready`` and
 ``pkt_in_ready`` must stay high through it and 40 cycles after, and a status
 request must then show the tables, the snapshot and the job number kept.
--- a/tb/pnm_echo_tb.sv
+++ b/tb/pnm_echo_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [7:0] FLAG_TWIDDLE = 8'h04;
   localparam logic [7:0] FLAG_KERNEL = 8'h08;
   localparam logic [7:0] FLAG_WAITING = 8'h10;
+  localparam logic [7:0] FLAG_LOST = 8'h20;
 
   localparam logic [32:0] ABORT_WORD = {1'b1, TYPE_ABORT, 24'h0};
   localparam logic [32:0] FULL_MASK = {33{1'b1}};
@@ -57,6 +58,13 @@
   // Longest wait for a status reply on an idle block, in host_clk cycles
   localparam int REPLY_LIMIT = 200;
 
+  // Time that replies wait in the outbound FIFO in the status bit 5 checks,
+  // in host_clk cycles
+  localparam int HOLD_CYCLES = 100;
+
+  // Most error replies held ahead of two status replies there
+  localparam int ERROR_BURST = 10;
+
   // host_clk cycles from the end of a case until every unit is idle
   localparam int QUIET_SETTLE = 100;
 
@@ -626,7 +634,9 @@
 
   task automatic load_case();
     string folder;
-    folder = {"tests/cases/", case_name};
+    string cases;
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
+    folder = {cases, "/", case_name};
     if (case_name == "") begin
       fail("no +case given");
       finish_run();
@@ -755,6 +765,22 @@
     wait_expected($sformatf("status %h", flags));
   endtask
 
+  // Set status bit 5 with a refused packet
+  task automatic set_lost_flag();
+    expect_word(error_word(8'h02, 8'h66));
+    send_single(8'h66);
+    send_idle(0);
+    wait_expected("error 02 that sets status bit 5");
+  endtask
+
+  // Play the case again after a reset
+  // The case files start from power-up, which leaves status bit 5 set, so a
+  // refused packet sets it before the case's first status request.
+  task automatic restart_case(input int jobs_kept);
+    set_lost_flag();
+    start_case(jobs_kept);
+  endtask
+
   task automatic wait_ready_after_reset(input string which);
     int count;
     count = 0;
@@ -786,6 +812,17 @@
     end
   endtask
 
+  // Play the case, then the one that +then names from a new power-up
+  task automatic run_cases();
+    string next_case;
+    run_case();
+    if ($value$plusargs("then=%s", next_case)) begin
+      $display("%0t: both resets, then case %s", $time, next_case);
+      case_name = next_case;
+      run_case();
+    end
+  endtask
+
   task automatic run_workload();
     run_case();
     if (echo_cycles_jobs == 0) begin
@@ -843,7 +880,7 @@
     host_cycles(8);
 
     $display("%0t: status and refused packets", $time);
-    expect_status(8'h00, 8'd0);
+    expect_status(FLAG_LOST, 8'd0);
     expect_word(error_word(8'h01, TYPE_START));
     send_single(TYPE_START);
     expect_word(error_word(8'h02, 8'h50));
@@ -878,25 +915,25 @@
     send_table(8'd0, 100, 99, 32'h0);
     send_idle(0);
     wait_expected("short twiddle load");
-    expect_status(8'h00, 8'd0);
+    expect_status(FLAG_LOST, 8'd0);
     send_table(8'd0, 256, 255, 32'h0);
     expect_status(FLAG_TWIDDLE, 8'd0);
     expect_word(error_word(8'h01, TYPE_START));
     send_single(TYPE_START);
     send_table(8'd1, 256, 255, 32'h0);
-    expect_status(FLAG_TWIDDLE | FLAG_KERNEL, 8'd0);
+    expect_status(FLAG_LOST | FLAG_TWIDDLE | FLAG_KERNEL, 8'd0);
     expect_word(error_word(8'h03, TYPE_TABLE));
     send_table(8'd1, 257, 256, 32'h0);
     send_idle(0);
     wait_expected("long kernel load");
-    expect_status(FLAG_TWIDDLE, 8'd0);
+    expect_status(FLAG_LOST | FLAG_TWIDDLE, 8'd0);
     send_table(8'd1, 256, 255, 32'h0);
     expect_status(FLAG_TWIDDLE | FLAG_KERNEL, 8'd0);
     expect_word(error_word(8'h03, TYPE_TABLE));
     send_table(8'd1, 1, 0, 32'h0);
     send_idle(0);
     wait_expected("kernel load of one data word");
-    expect_status(FLAG_TWIDDLE, 8'd0);
+    expect_status(FLAG_LOST | FLAG_TWIDDLE, 8'd0);
     send_table(8'd1, 256, 255, 32'h0);
     expect_status(FLAG_TWIDDLE | FLAG_KERNEL, 8'd0);
 
@@ -945,7 +982,7 @@
     if (words_during_job >= 257) fail("the kernel load was not held while busy");
     wait_expected("jobs 1 and 2");
     wait (pkt_in_valid == 1'b0);
-    expect_status(FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd3);
+    expect_status(FLAG_LOST | FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd3);
 
     // Zero the snapshot with whole symbols of excluded subcarriers after a LEAK write
     $display("%0t: snapshot cleared by excluded symbols, threshold zero", $time);
@@ -1094,7 +1131,11 @@
     foreach (phases[index]) begin
       $display("%0t: loading tables, core reset %0d after 100 twiddle words, %0.1f ns after host_clk", $time, index + 1, phases[index]);
       send_table(8'd1, 256, 255, 32'h0);
-      expect_status(FLAG_KERNEL, 8'd0);
+
+      // Status bit 5 is set only after power-up; then a refused packet sets
+      // it, and the core reset must clear it
+      expect_status((index == 0 ? FLAG_LOST : 8'h00) | FLAG_KERNEL, 8'd0);
+      set_lost_flag();
       start_sender(8'd0);
       wait (inbound_position >= 101);
       @(posedge host_clk);
@@ -1115,6 +1156,7 @@
       $display("%0t: loading tables, core reset of %0.1f ns after 100 twiddle words", $time, pulses[index]);
       send_table(8'd1, 256, 255, 32'h0);
       expect_status(FLAG_KERNEL, 8'd0);
+      set_lost_flag();
       start_sender(8'd0);
       wait (inbound_position >= 101);
       @(posedge host_clk);
@@ -1129,7 +1171,7 @@
     $display("%0t: job 0 started, core reset of 12.5 ns mid report 4", $time);
     report_trigger_index = 4;
     report_triggered = 1'b0;
-    start_case(0);
+    restart_case(0);
     wait (report_triggered);
     #(6.1);
     core_rst_n = 1'b0;
@@ -1151,7 +1193,7 @@
     $display("%0t: job 0 started, core reset mid report 3 with pkt_out_ready low", $time);
     report_trigger_index = 3;
     report_triggered = 1'b0;
-    start_case(0);
+    restart_case(0);
     wait (report_triggered);
     #(DRIVE_DELAY);
     pkt_out_ready = 1'b0;
@@ -1181,7 +1223,7 @@
     $display("%0t: job 0 started again, core reset mid report 6", $time);
     report_trigger_index = 6;
     report_triggered = 1'b0;
-    start_case(0);
+    restart_case(0);
     wait (report_triggered);
     #(12.9);
     core_rst_n = 1'b0;
@@ -1201,7 +1243,7 @@
     report_trigger_index = -1;
 
     $display("%0t: case %s again in full", $time, case_name);
-    start_case(0);
+    restart_case(0);
     finish_case();
   endtask
 
@@ -1250,7 +1292,7 @@
 
     $display("%0t: loading tables", $time);
     send_table(8'd1, 256, 255, 32'h0);
-    expect_status(FLAG_KERNEL, 8'd0);
+    expect_status(FLAG_LOST | FLAG_KERNEL, 8'd0);
     foreach (phases[index]) begin
       $display("%0t: host reset %0d after 100 twiddle words, %0.1f ns after core_clk", $time, index + 1, phases[index]);
       start_sender(8'd0);
@@ -1262,7 +1304,7 @@
       wait (!sender_busy);
       host_stop = 1'b0;
       hold_request({TYPE_STATUS_REQUEST, 24'h0});
-      expect_word(status_word(FLAG_KERNEL, 8'd0));
+      expect_word(status_word(FLAG_LOST | FLAG_KERNEL, 8'd0));
       host_cycles(4 + index);
       #(1.3 + 2.3 * index);
       host_rst_n = 1'b1;
@@ -1273,20 +1315,20 @@
     // Host resets shorter than the flush handshake
     foreach (pulses[index]) begin
       $display("%0t: host reset of %0.1f ns", $time, pulses[index]);
-      pulse_host_reset(0, 0.0, pulses[index], FLAG_KERNEL);
+      pulse_host_reset(0, 0.0, pulses[index], FLAG_LOST | FLAG_KERNEL);
     end
 
     // A second host reset while the first one's flush is still closing
     for (int gap = 0; gap < 10; gap++) begin
       $display("%0t: host reset of 5 cycles, then one of 3.1 ns after %0d cycles", $time, gap);
-      pulse_host_reset(5, 20.0 * gap + 7.9, 3.1, FLAG_KERNEL);
+      pulse_host_reset(5, 20.0 * gap + 7.9, 3.1, FLAG_LOST | FLAG_KERNEL);
     end
 
     send_table(8'd0, 256, 255, 32'h0);
     expect_status(FLAG_TWIDDLE | FLAG_KERNEL, 8'd0);
 
     $display("%0t: job 0 started, host resets mid reports", $time);
-    start_case(1);
+    restart_case(1);
     foreach (report_indices[index]) begin
       report_trigger_index = report_indices[index];
       report_triggered = 1'b0;
@@ -1299,7 +1341,7 @@
       wait (!host_running);
       host_stop = 1'b0;
       hold_request({TYPE_STATUS_REQUEST, 24'h0});
-      expect_between_packets(status_word(FLAG_BUSY | FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd0));
+      expect_between_packets(status_word(FLAG_LOST | FLAG_BUSY | FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd0));
       host_cycles(5);
       #(9.6);
       host_rst_n = 1'b1;
@@ -1321,7 +1363,7 @@
     #(13.4);
     host_rst_n = 1'b1;
     wait_ready_after_reset("host");
-    expect_status(FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd1);
+    expect_status(FLAG_LOST | FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd1);
     expect_word(job_end_word(8'd1, 8'd0, 1'b1));
     send_single(TYPE_START);
     send_idle(0);
@@ -1344,7 +1386,7 @@
     foreach (phases[index]) begin
       $display("%0t: loading tables, both resets %0d after 100 twiddle words, %0.1f ns after core_clk", $time, index + 1, phases[index]);
       send_table(8'd1, 256, 255, 32'h0);
-      expect_status(FLAG_KERNEL, 8'd0);
+      expect_status((index == 0 ? FLAG_LOST : 8'h00) | FLAG_KERNEL, 8'd0);
       start_sender(8'd0);
       wait (inbound_position >= 101);
       @(posedge core_clk);
@@ -1358,7 +1400,7 @@
       // Let the reset ports reach the logic directly for a while, as in test mode
       scan_mode = 1'b1;
       hold_request({TYPE_STATUS_REQUEST, 24'h0});
-      expect_word(status_word(8'h00, 8'd0));
+      expect_word(status_word(FLAG_LOST, 8'd0));
       hold_stray_beat();
       host_cycles(6);
       scan_mode = 1'b0;
@@ -1376,7 +1418,7 @@
     $display("%0t: job 0 started, both resets mid report 4", $time);
     report_trigger_index = 4;
     report_triggered = 1'b0;
-    start_case(0);
+    restart_case(0);
     wait (report_triggered);
     @(posedge core_clk);
     #(5.5);
@@ -1392,7 +1434,7 @@
     demod_stop = 1'b0;
     host_stop = 1'b0;
     hold_request({TYPE_STATUS_REQUEST, 24'h0});
-    expect_word(status_word(8'h00, 8'd0));
+    expect_word(status_word(FLAG_LOST, 8'd0));
     core_cycles(12);
     #(3.3);
     core_rst_n = 1'b1;
@@ -1412,7 +1454,7 @@
     $display("%0t: job 0 started, scan_mode raised after report 4, then both resets", $time);
     report_trigger_index = 4;
     report_triggered = 1'b0;
-    start_case(0);
+    restart_case(0);
     wait (report_triggered);
     #(DRIVE_DELAY);
     pkt_out_ready = 1'b0;
@@ -1428,7 +1470,7 @@
     out_position = 0;
     stop_programs();
     hold_request({TYPE_STATUS_REQUEST, 24'h0});
-    expect_word(status_word(8'h00, 8'd0));
+    expect_word(status_word(FLAG_LOST, 8'd0));
     pkt_out_ready = 1'b1;
     core_cycles(12);
     #(3.3);
@@ -1441,7 +1483,7 @@
     report_trigger_index = -1;
 
     $display("%0t: case %s again in full", $time, case_name);
-    start_case(0);
+    restart_case(0);
     finish_case();
 
     // Raise scan_mode with both resets high and the block idle
@@ -1482,7 +1524,188 @@
     send_single(TYPE_START);
     send_idle(0);
     wait_expected("refused start");
-    expect_status(FLAG_SNAPSHOT | FLAG_KERNEL, 8'(job_ends));
+    expect_status(FLAG_LOST | FLAG_SNAPSHOT | FLAG_KERNEL, 8'(job_ends));
+  endtask
+
+  // Two status requests with pkt_out_ready held low
+  // The second request is taken only after the first reply was written, so
+  // both replies wait in the outbound FIFO when pkt_out_ready rises.
+  task automatic held_status_pair(input logic [7:0] flags, input logic [7:0] job);
+    expect_word(status_word(FLAG_LOST | flags, job));
+    expect_word(status_word(flags, job));
+    send_single(TYPE_STATUS_REQUEST);
+    send_single(TYPE_STATUS_REQUEST);
+    send_idle(HOLD_CYCLES);
+    if (pkt_out_valid !== 1'b1) fail("no reply waits on pkt_out while pkt_out_ready is low");
+    #(DRIVE_DELAY);
+    pkt_out_ready = 1'b1;
+    wait_expected("status replies held in the outbound FIFO");
+  endtask
+
+  // Send a refused packet of error code 0x02, 0x03 or 0x04
+  task automatic send_refused(input int code);
+    case (code)
+      2: begin
+        expect_word(error_word(8'h02, 8'h55));
+        send_single(8'h55);
+      end
+      3: begin
+        expect_word(error_word(8'h03, TYPE_STATUS_REQUEST));
+        send_word({TYPE_STATUS_REQUEST, 24'h0}, 1'b0);
+        send_word(32'h0, 1'b1);
+      end
+      default: begin
+        expect_word(error_word(8'h04, TYPE_CONFIG));
+        send_config(8'h05, 32'h0);
+      end
+    endcase
+  endtask
+
+  task automatic hold_outbound();
+    at_host_edge();
+    #(DRIVE_DELAY);
+    pkt_out_ready = 1'b0;
+  endtask
+
+  task automatic host_reset_pulse(input int cycles);
+    at_host_edge();
+    #(7.3);
+    host_rst_n = 1'b0;
+    host_cycles(cycles);
+    #(3.9);
+    host_rst_n = 1'b1;
+    wait_ready_after_reset("host");
+  endtask
+
+  task automatic core_reset_pulse(input int cycles);
+    at_host_edge();
+    #(4.3);
+    core_rst_n = 1'b0;
+    core_cycles(cycles);
+    #(2.2);
+    core_rst_n = 1'b1;
+    wait (pkt_in_ready === 1'b0);
+    wait_ready_after_reset("core");
+  endtask
+
+  // Status bit 5 with replies held in the outbound FIFO, lost replies and resets
+  task automatic run_lost_reply();
+    logic [7:0] idle_flags;
+    logic [7:0] job;
+    int delays [8];
+    int lost;
+    int sent;
+    int copies;
+    int jobs_before;
+    delays = '{0, 1, 2, 3, 4, 6, 9, 14};
+    $display("%0t: both resets, then case %s", $time, case_name);
+
+    // The case starts from power-up, where the job number restarts, while
+    // job_ends also counts the jobs of run_packets before it
+    jobs_before = job_ends;
+    run_case();
+    idle_flags = FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL;
+    job = 8'(job_ends - jobs_before);
+
+    // Error replies, then two status replies, held in the outbound FIFO
+    // The FIFO and the port register hold nine words, so after nine errors
+    // the first status reply also waits in the reply slot for room.
+    for (int count = 1; count <= ERROR_BURST; count++) begin
+      $display("%0t: %0d error replies and two status replies held in the outbound FIFO", $time, count);
+      hold_outbound();
+      for (int index = 0; index < count; index++) send_refused(2 + index % 3);
+      held_status_pair(idle_flags, job);
+    end
+
+    $display("%0t: host reset, then two status replies held in the outbound FIFO", $time);
+    hold_outbound();
+    host_reset_pulse(5);
+    held_status_pair(idle_flags, job);
+
+    // Host reset a few host_clk cycles after a status request
+    // The reply goes out before the reset or is lost with the flush, and
+    // either way the flush sets status bit 5 for the next reply.
+    lost = 0;
+    sent = 0;
+    foreach (delays[index]) begin
+      $display("%0t: host reset %0d host_clk cycles after a status request", $time, delays[index]);
+      expect_between_packets(status_word(idle_flags, job));
+      send_single(TYPE_STATUS_REQUEST);
+      send_idle(delays[index]);
+      #(1.7 + 2.3 * index);
+      host_rst_n = 1'b0;
+      host_cycles(4);
+      #(3.9);
+      host_rst_n = 1'b1;
+      wait_ready_after_reset("host");
+      if (side_value.size() > 0) begin
+        $display("%0t: the reply was lost with the flush", $time);
+        side_value.delete();
+        lost++;
+      end else begin
+        $display("%0t: the reply went out before the host reset", $time);
+        sent++;
+      end
+      expect_status(FLAG_LOST | idle_flags, job);
+      expect_status(idle_flags, job);
+    end
+    if (lost == 0 || sent == 0) fail($sformatf("of the host resets after a status request %0d lost the reply and %0d let it out, but both must occur", lost, sent));
+
+    // Host reset while a job runs
+    // The job-end word is the first word written after the reset, and it
+    // must leave the flag set.
+    $display("%0t: host reset while job %0d runs, threshold above every tap", $time, job);
+    send_config(8'h00, 32'hFFFF_FFFF);
+    send_single(TYPE_START);
+    expect_status(FLAG_BUSY | FLAG_WAITING | idle_flags, job);
+    copies = copy_windows;
+    fork
+      play_symbols(300, 1'b0);
+    join_none
+    wait (copy_windows > copies);
+    host_reset_pulse(5);
+    expect_word(job_end_word(job, 8'd0, 1'b1));
+    wait_expected($sformatf("job %0d", job));
+    demod_stop = 1'b1;
+    wait (!demod_running);
+    demod_stop = 1'b0;
+    job++;
+    expect_status(FLAG_LOST | idle_flags, job);
+    expect_status(idle_flags, job);
+
+    $display("%0t: core reset with status bit 5 set by an error", $time);
+    set_lost_flag();
+    core_reset_pulse(10);
+    expect_status(8'h00, 8'd0);
+
+    $display("%0t: core reset with status bit 5 set by a host reset", $time);
+    host_reset_pulse(5);
+    core_reset_pulse(10);
+    expect_status(8'h00, 8'd0);
+
+    $display("%0t: both resets, the core reset ending after the host flush", $time);
+    at_host_edge();
+    #(5.9);
+    core_rst_n = 1'b0;
+    host_rst_n = 1'b0;
+    host_cycles(6);
+    host_rst_n = 1'b1;
+    host_cycles(60);
+    core_rst_n = 1'b1;
+    wait_ready_after_reset("both");
+    expect_status(8'h00, 8'd0);
+
+    $display("%0t: both resets ending together", $time);
+    at_host_edge();
+    #(5.9);
+    core_rst_n = 1'b0;
+    host_rst_n = 1'b0;
+    host_cycles(6);
+    host_rst_n = 1'b1;
+    core_rst_n = 1'b1;
+    wait_ready_after_reset("both");
+    expect_status(FLAG_LOST, 8'd0);
+    expect_status(8'h00, 8'd0);
   endtask
 
   // Stop soon after the first error, and when the outbound stream stalls
@@ -1564,9 +1787,12 @@
     $display("run %s, case %s, core_clk %0.2f ns, host_clk %0.2f ns", test_name, case_name, core_period, host_period);
 
     case (test_name)
-      "case": run_case();
+      "case": run_cases();
       "workload": run_workload();
-      "packets": run_packets();
+      "packets": begin
+        run_packets();
+        run_lost_reply();
+      end
       "core_reset": run_core_reset();
       "host_reset": run_host_reset();
       "both_reset": run_both_reset();
