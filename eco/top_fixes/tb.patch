diff -ruN a/tb/tree_scorer_tb.sv b/tb/tree_scorer_tb.sv
--- a/tb/tree_scorer_tb.sv	2026-12-27 03:12:59.547680837 +0000
+++ b/tb/tree_scorer_tb.sv	2026-12-27 03:19:28.446284651 +0000
@@ -1693,6 +1693,10 @@
     wait_idle();
     model_gap_pct = 0;
 
+    // STATUS read around the first and the last beat of a model
+    status_race(RELEASE_LOAD);
+    status_race(RELEASE_MODEL);
+
     // job, model, job with the score stream stalled, and at the job boundary
     for (int round = 0; round < 2; round++) begin
       trees = between(8, 16);
@@ -2155,6 +2159,128 @@
       wait_idle();
     end
     score_stall_pct = 0;
+
+    // flushes around the start of the pass that holds the job's last document, where the pass
+    // starts once the job has filled it or once the pass before it has drained
+    make_model(1, 0, 0);
+    load_model(1);
+    wait_idle();
+    for (int offset = 1; offset <= 11; offset++) pass_start_flush(offset);
+    for (int offset = 8; offset <= 16; offset++) drain_flush(offset);
+    reference_flush(-5);
+  endtask
+
+  // a reset after a job or a model that the block did not take, so that the sweep goes on
+  task automatic reset_after_hang();
+    score_budget = -1;
+    assert_reset();
+    repeat (8) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    wait_cycles(8);
+    make_model(1, 0, 0);
+    load_model(1);
+    wait_idle();
+  endtask
+
+  // after a flush, a one-document job and then a model of one single-leaf tree, each to be taken
+  // within bound cycles
+  task automatic after_flush(string where, int bound);
+    longint started;
+    int guard;
+    started = job_start_cycle;
+    push_job(1);
+    guard = 0;
+    while (job_start_cycle == started && guard < bound) begin
+      @(posedge core_clk);
+      guard++;
+    end
+    if (job_start_cycle == started) begin
+      fail($sformatf("no job taken in %0d cycles after a flush %s", bound, where));
+      reset_after_hang();
+      return;
+    end
+    started = load_start_cycle;
+    make_model(1, 0, 0);
+    push_model(1);
+    guard = 0;
+    while (load_start_cycle == started && guard < bound) begin
+      @(posedge core_clk);
+      guard++;
+    end
+    if (load_start_cycle == started) begin
+      fail($sformatf("no model taken in %0d cycles after a flush %s", bound, where));
+      reset_after_hang();
+      return;
+    end
+    wait_idle();
+  endtask
+
+  longint drain_cycles = 0;
+
+  // A job of one full pass sent without gaps, and a flush with reg_req in t + offset, t the
+  // cycle of the job's last beat. Beats come every second cycle, so t is known from the
+  // document before.
+  task automatic pass_start_flush(int offset);
+    logic [31:0] value;
+    longint last_beat;
+    int pass;
+    pass = pass_id;
+    push_open_job(pass_capacity);
+    while (job_docs < pass_capacity - 1) @(posedge core_clk);
+    last_beat = pass_loaded[pass] + 32;
+    timed_request(1'b1, ADDR_CONTROL, 32'h1, last_beat + offset, 0, 0, value);
+    tx_job_open = 1'b0;
+    if (pass_loaded[pass] != last_beat)
+      fail($sformatf("bench: the job's last beat came in cycle %0d, not %0d", pass_loaded[pass], last_beat));
+    while (expected_q.size() != 0 && cycle < last_beat + 2000) @(posedge core_clk);
+    if (pass_first_score.exists(pass)) drain_cycles = last_transfer - pass_first_score[pass];
+    after_flush($sformatf("with reg_req in t + %0d, t the last beat of a full pass", offset), 2000);
+  endtask
+
+  // A job of two full passes, the first of which keeps its last scores in the block until they
+  // are let through from cycle r on, and a flush with reg_req in r + offset. The second pass
+  // then starts behind the first one's drain.
+  task automatic drain_flush(int offset);
+    logic [31:0] value;
+    longint release_cycle;
+    int held;
+
+    // more than the collector's queue and the slice hold, so that the pass keeps scores in
+    // cluster 3 and the collector does not finish it
+    held = 24;
+    score_budget = pass_capacity - held;
+    push_open_job(2 * pass_capacity);
+    wait_feat_sent();
+    release_cycle = cycle + 40;
+    timed_request(1'b1, ADDR_CONTROL, 32'h1, release_cycle + offset, held, -offset, value);
+    tx_job_open = 1'b0;
+    score_budget = -1;
+    after_flush($sformatf("with reg_req in r + %0d, r the release of %0d held scores", offset, held), 2000);
+  endtask
+
+  // A job of two full passes on the reference workload's model, whose first pass is longer than
+  // the loading of the second, and a flush with reg_req offset cycles from the first pass's last
+  // score. The drain of a full pass on a flowing stream takes drain_cycles.
+  task automatic reference_flush(int offset);
+    logic [31:0] value;
+    longint last_score;
+    longint seen;
+    int pass;
+    make_model(64, 6, 0);
+    load_model(64);
+    wait_idle();
+    pass = pass_id;
+    seen = scores_seen;
+    push_open_job(2 * pass_capacity);
+    while (!pass_first_score.exists(pass)) @(posedge core_clk);
+    last_score = pass_first_score[pass] + drain_cycles;
+    timed_request(1'b1, ADDR_CONTROL, 32'h1, last_score + offset, 0, 0, value);
+    tx_job_open = 1'b0;
+    while (scores_seen < seen + pass_capacity) @(posedge core_clk);
+    if (last_transfer != last_score)
+      fail($sformatf("bench: the first pass's last score left in cycle %0d, not %0d", last_transfer, last_score));
+    after_flush($sformatf("with reg_req in s %s %0d, s the first pass's last score", offset < 0 ? "-" : "+",
+                          offset < 0 ? -offset : offset), 20000);
   endtask
 
   int short_batches[6] = '{8, 1, 5, 12, 16, 19};
@@ -2519,8 +2645,8 @@
   endtask
 
   // Writes swept across the first beat of a job or of a model in an idle block, where only the
-  // register read back tells the order. NEXT_TAG is not swept against a job, because its document
-  // may take either tag.
+  // register read back tells the order. NEXT_TAG is swept against a job by tag_race, which reads
+  // the document's tag at the port.
   task automatic sweep_start(logic [11:0] address, int kind);
     bit dropped;
     longint start;
@@ -2552,6 +2678,189 @@
     if (outcomes[0] == 0 || outcomes[1] == 0) fail("bench: a sweep did not cross the first beat");
   endtask
 
+  function automatic string from_c(longint at, longint start);
+    return at < start ? $sformatf("c - %0d", start - at) : $sformatf("c + %0d", at - start);
+  endfunction
+
+  // a read with reg_req in cycle start, and the chosen event released so that it can land in
+  // cycle start + offset
+  task automatic timed_read(logic [11:0] address, longint start, int kind, int offset, output logic [31:0] value,
+                            output longint acknowledged);
+    bit done;
+    longint release_cycle;
+    release_cycle = start + offset;
+    while (reg_busy) @(negedge core_clk);
+    reg_busy = 1'b1;
+    if (cycle >= start - 1 || cycle >= release_cycle - 1) fail("bench: a timed read was set too late");
+    done = 1'b0;
+    value = '0;
+    acknowledged = 0;
+    while (!done || cycle < release_cycle) begin
+      @(negedge core_clk);
+      if (cycle == release_cycle - 1) release_event(kind);
+      if (cycle == start) begin
+        reg_req = 1'b1;
+        reg_we = 1'b0;
+        reg_addr = address;
+        reg_wdata = rand32();
+      end else if (cycle == start + 1) begin
+        reg_req = 1'b0;
+        reg_we = rand32() & 1;
+        reg_addr = rand32();
+        reg_wdata = rand32();
+      end
+      if (cycle > start && reg_ack && !done) begin
+        done = 1'b1;
+        value = reg_rdata;
+        acknowledged = cycle;
+      end
+      if (cycle > start + 10 && !done) begin
+        fail($sformatf("timed read of 0x%03h got no acknowledge", address));
+        done = 1'b1;
+      end
+    end
+    reg_busy = 1'b0;
+  endtask
+
+  // STATUS reads with reg_req in cycle c, swept across the first or the last beat of a model in
+  // an idle block. IDLE, MODEL_VALID and LOADING change together in the second cycle after the
+  // beat, and a read returns the word of one cycle from reg_req to reg_ack, so every read gives
+  // the word before or after the beat, and exactly one of them where that cycle lies outside.
+  // A first beat is taken some cycles after tvalid rises, so each release allows for the delay
+  // seen in the step before, and a first step at -8 measures it.
+  task automatic status_race(int kind);
+    logic [31:0] value;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    logic [12:0] reached;
+    longint start;
+    longint acknowledged;
+    longint presented;
+    longint landed;
+    int offset;
+    int delay;
+    int lead;
+    string name;
+    string trace;
+    name = kind == RELEASE_LOAD ? "first" : "last";
+    earlier = kind == RELEASE_LOAD ? 32'h3 : 32'h4;
+    later = kind == RELEASE_LOAD ? 32'h4 : 32'h3;
+    held_model_beats = 32;
+    reached = '0;
+    delay = 0;
+    trace = "";
+    for (int step = -1; step <= 12; step++) begin
+      offset = step < 0 ? -8 : step - 6;
+      make_model(1, 0, 0);
+      if (kind == RELEASE_MODEL) push_model_beats(0, 31, 32);
+      wait_model_sent();
+      wait_cycles(20);
+      lead = offset - delay < 0 ? 4 - offset + delay : 4;
+      start = cycle + lead;
+      presented = start + offset - delay;
+      timed_read(ADDR_STATUS, start, kind, offset - delay, value, acknowledged);
+      wait_model_sent();
+      landed = kind == RELEASE_LOAD ? load_start_cycle : model_done_cycle;
+      delay = landed - presented;
+      if (landed - start >= -6 && landed - start <= 6) reached[landed - start + 6] = 1'b1;
+      trace = {trace, $sformatf(" %0d:%0h", landed - start, value)};
+      if (value !== earlier && value !== later)
+        fail($sformatf("STATUS read with reg_req in c and a model's %s beat in %s is 0x%08h, expected 0x%08h or 0x%08h",
+                       name, from_c(landed, start), value, earlier, later));
+      else if (landed + 2 <= start && value !== later)
+        fail($sformatf("STATUS read with reg_req in c and a model's %s beat in %s is 0x%08h, expected 0x%08h", name,
+                       from_c(landed, start), value, later));
+      else if (landed + 2 > acknowledged && value !== earlier)
+        fail($sformatf("STATUS read with reg_req in c, reg_ack in c + %0d and a model's %s beat in %s is 0x%08h, expected 0x%08h",
+                       acknowledged - start, name, from_c(landed, start), value, earlier));
+      wait_idle();
+    end
+    $display("models: STATUS read in c against the %s beat of a model in c + offset, offset:word%s", name, trace);
+    if (reached !== '1) fail($sformatf("bench: the %s beats of the STATUS sweep missed offsets (%b)", name, reached));
+  endtask
+
+  // NEXT_TAG writes with reg_req in cycle c, swept across the first beat of a one-document job in
+  // an idle block. The write may go first, so that the document takes the written tag, or the
+  // document first, and the write is then dropped, or taken after it while IDLE has not yet
+  // fallen. NEXT_TAG must count the document in every case. Its score is held at the port to
+  // read its tag, and the next document must carry the tag that NEXT_TAG reads.
+  task automatic tag_race();
+    logic [31:0] status;
+    logic [31:0] written;
+    logic [31:0] old;
+    logic [31:0] tag;
+    logic [31:0] seen;
+    logic [9:0] reached;
+    longint start;
+    longint acknowledged;
+    longint presented;
+    longint landed;
+    longint started;
+    expected_t entry;
+    int offset;
+    int delay;
+    int lead;
+    bit dropped;
+    bit legal;
+    string trace;
+    make_model(1, 0, 0);
+    load_model(1);
+    written = 32'h0a00_1234;
+    reached = '0;
+    delay = 0;
+    trace = "";
+    for (int step = -1; step <= 9; step++) begin
+      offset = step < 0 ? -8 : step - 4;
+      old = 32'h0500_0000 + 32'(step << 8);
+      set_next_tag(old);
+      if (write_dropped) clear_dropped();
+      wait_cycles(20);
+      make_document();
+      started = job_start_cycle;
+      lead = offset - delay < 0 ? 4 - offset + delay : 4;
+      start = cycle + lead;
+      presented = start + offset - delay;
+      timed_write(ADDR_NEXT_TAG, written, start, RELEASE_FEATURE, offset - delay, status, acknowledged);
+      while (job_start_cycle == started && cycle < presented + 100) @(posedge core_clk);
+      landed = job_start_cycle;
+      delay = landed - presented;
+      if (landed - start >= -4 && landed - start <= 5) reached[landed - start + 4] = 1'b1;
+      dropped = status[WRITE_DROPPED];
+      settle_write(dropped);
+
+      // the document's tag at the port, then NEXT_TAG
+      score_hold = 1'b1;
+      push_doc_beats(1'b1, 1, 15, 15);
+      while (!m_score_tvalid && cycle < presented + 2000) @(posedge core_clk);
+      tag = m_score_tdata[63:32];
+      reg_read(ADDR_NEXT_TAG, seen);
+      if (dropped) legal = tag === old && seen === old + 1 && acknowledged >= landed + 2;
+      else if (tag === written) legal = seen === written + 1 && start <= landed;
+      else legal = tag === old && seen === written && start <= landed + 1 && landed <= acknowledged;
+      if (!legal)
+        fail($sformatf("a NEXT_TAG write of 0x%08h over 0x%08h with reg_req in c, reg_ack in c + %0d and a first beat in %s gave the document tag 0x%08h, then NEXT_TAG 0x%08h with WRITE_DROPPED %b",
+                       written, old, acknowledged - start, from_c(landed, start), tag, seen, dropped));
+      trace = {trace, $sformatf(" %0d%s", landed - start, dropped ? "d" : tag === written ? "w" : "a")};
+      if (expected_q.size() == 1) begin
+        entry = expected_q.pop_back();
+        entry.tag = tag;
+        expected_q.push_back(entry);
+      end
+
+      // scores keep counting from the document's tag whatever NEXT_TAG reads, so after a miss
+      // the next document is expected one above it
+      tag_next = legal ? seen : tag + 1;
+      score_hold = 1'b0;
+      wait_idle();
+
+      // the next document
+      push_job(1);
+      wait_idle();
+    end
+    $display("write_dropped: NEXT_TAG write in c against the first beat of a job in c + offset:%s", trace);
+    if (reached !== '1) fail($sformatf("bench: the NEXT_TAG sweep missed offsets (%b)", reached));
+  endtask
+
   // STATUS reads swept across the FEAT_FORMAT event of a document with tlast on its first beat,
   // so that one of them is served in the cycle that bit 11 rises, where ERROR must rise with it
   task automatic sweep_error_event();
@@ -2714,6 +3023,7 @@
     sweep_start(ADDR_BASE_SCORE, RELEASE_FEATURE);
     sweep_start(ADDR_BASE_SCORE, RELEASE_LOAD);
     sweep_start(ADDR_NEXT_TAG, RELEASE_LOAD);
+    tag_race();
     if (write_dropped) clear_dropped();
 
     // ERROR from each of bits 8 to 11 alone. A double error in tree 3 is seen again only by a
@@ -2818,6 +3128,17 @@
     $display("write_dropped: %0d STATUS reads checked", status_reads);
   endtask
 
+  // The memory wrappers' assertions have no reset term, so after a random start they are held
+  // off until the first reset has reached every flop. Checking resumes ahead of cycle 9 after the
+  // release, the first cycle in which the block takes beats and requests.
+  initial begin : assertions_after_reset
+    $assertoff;
+    @(posedge core_rst_n);
+    repeat (8) @(posedge core_clk);
+    @(negedge core_clk);
+    $asserton;
+  end
+
   // run selection
   initial begin : main
     string test;
