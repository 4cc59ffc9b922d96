# ==============================================================================
# tnr_eco3.tb.patch    ECO 3 checks of STATUS after a release
# ==============================================================================

diff --git a/tb/tnr_status_sync_tb.sv b/tb/tnr_status_sync_tb.sv
--- a/tb/tnr_status_sync_tb.sv
+++ b/tb/tnr_status_sync_tb.sv
@@ -24,6 +24,9 @@
   logic        clk;
   logic        rst;
   logic        rst_hs;
+  logic        presetn;
+  logic [1:0]  apb_release_q;
+  wire         apb_released;
   logic        configured;
   logic        idle;
   logic [7:0]  started;
@@ -40,6 +43,7 @@
     .clk               (clk),
     .rst               (rst),
     .rst_hs            (rst_hs),
+    .apb_released      (apb_released),
     .configured        (configured),
     .idle              (idle),
     .started           (started),
@@ -63,6 +67,7 @@
   int      pclk_edges;
   realtime clk_time  [MAX_EDGES];
   realtime pclk_time [MAX_EDGES];
+  bit      released_at [MAX_EDGES];
   realtime last_clk_rise;
   realtime last_pclk_rise;
 
@@ -81,6 +86,7 @@
   event    reset_asserted;
   int      assert_edge;
   int      answer_edge;
+  int      fresh_from;
 
   int      errors;
   string   first_error;
@@ -144,12 +150,19 @@
   // Core side: a counter on every status input
   // ---------------------------------------------------------------------------
 
+  // The presetn pin seen in clk through two flops with no reset, as the configuration crossing does
+  always @(posedge clk)
+    apb_release_q <= {apb_release_q[0], presetn};
+
+  assign apb_released = apb_release_q[1];
+
   // After clk edge n every input shows count n, so a snapshot that shows n was loaded at edge n + 1.
   always @(posedge clk) begin
     clk_edges++;
     if (clk_edges >= MAX_EDGES)
       stop_fail("bench ran out of clk edge records");
     clk_time[clk_edges] = $realtime;
+    released_at[clk_edges] = apb_released;
     if ($realtime == last_pclk_rise)
       stop_fail("clk and pclk edges coincide");
     last_clk_rise = $realtime;
@@ -210,6 +223,11 @@
     if (frozen_at >= 0 && value + 1 > frozen_at)
       report($sformatf("snapshot loaded at clk edge %0d, inside the core reset or hold-off from edge %0d",
                        value + 1, frozen_at));
+    if (!released_at[value + 1])
+      report($sformatf("snapshot loaded at clk edge %0d, where the synchronizer read presetn low", value + 1));
+    if (fresh_from >= 0 && value + 1 < fresh_from)
+      report($sformatf("snapshot loaded at clk edge %0d shown after presetn rose, before the end of the hold-off at edge %0d",
+                       value + 1, fresh_from));
     if (lag_check && $realtime >= lag_from) begin
       lag = pclk_time[pclk_edges] - clk_time[value + 1];
       lag_count++;
@@ -358,6 +376,98 @@
     cases++;
   endtask
 
+  // The presetn pin falls offset clk edges after the pclk edge that took the last snapshot, so the
+  // offsets sweep the handshake, and rises after length pclk edges. The clk side reads it through
+  // apb_released, and the pclk side is reset as by tnr_reset_sync, from the third pclk edge after
+  // the fall to the third after the rise. No snapshot loaded before the rise may be shown after it.
+  // The synchronizer reads the rise at the second clk edge and the hold-off runs 15 cycles from the
+  // third, so the first snapshot is loaded at the 18th clk edge after the rise and shown from the
+  // third pclk edge after the 19th, within the bound of the fourth after the 21st.
+  task automatic pin_reset(input int offset, input int length, input string what);
+    int rise_edge;
+    @(shown_changed);
+    repeat (offset) @(clk_tick);
+    #(0.3 * period());
+    presetn = 1'b0;
+    empty_allowed = 1;
+    lag_check = 0;
+    fork
+      begin
+        repeat (2) @(pclk_tick);
+        prst_hs <= 1'b1;
+        @(pclk_tick);
+        prst <= 1'b1;
+      end
+      repeat (length) @(pclk_tick);
+    join
+    #(0.4 * pperiod());
+    presetn = 1'b1;
+    rise_edge = clk_edges;
+    fresh_from = rise_edge + HOLD_OFF + 3;
+    repeat (3) @(pclk_tick);
+    prst_hs <= 1'b0;
+    prst <= 1'b0;
+    @(negedge pclk);
+    if (!shown_empty())
+      report($sformatf("%s: STATUS not cleared by the APB reset", what));
+    last_value = 0;
+    expect_snapshot(rise_edge + HOLD_OFF + 3, what);
+    cases++;
+  endtask
+
+  // A power-up in which the synchronizer of presetn comes up with its stages low and high while the
+  // pin is low: it reads the pin low at the next clk edge, high at the one after and low from then.
+  // The pin falls just before the core loads its first snapshot after a long core reset, so that the
+  // synchronizer reads low at that load and high at the edge after. No request may follow the load,
+  // since the pclk side can still take one before its own reset reaches it. The phase bin of the
+  // core reset moves the pclk edges across the one edge that reads high.
+  task automatic stage_high_at_load(input int bin, input string what);
+    int release_edge;
+    int rise_edge;
+    clk_edge_in_bin(bin);
+    rst_hs <= 1'b1;
+    assert_edge = clk_edges + 1;
+    frozen_at = assert_edge;
+    lag_check = 0;
+    answer_edge = -1;
+    ->reset_asserted;
+    @(clk_tick);
+    rst <= 1'b1;
+    repeat (39) @(clk_tick);
+    rst <= 1'b0;
+    rst_hs <= 1'b0;
+    release_edge = clk_edges;
+    wait (clk_edges >= release_edge + HOLD_OFF);
+    if (answer_edge < 0 || answer_edge > release_edge + HOLD_OFF + 1)
+      stop_fail($sformatf("%s: the acknowledge may fall after the hold-off ends, not the case intended", what));
+    #(0.3 * period());
+    presetn = 1'b0;
+    apb_release_q = 2'b01;
+    empty_allowed = 1;
+    fork
+      begin
+        repeat (2) @(pclk_tick);
+        prst_hs <= 1'b1;
+        @(pclk_tick);
+        prst <= 1'b1;
+      end
+      repeat (APB_RESET) @(pclk_tick);
+    join
+    #(0.4 * pperiod());
+    presetn = 1'b1;
+    rise_edge = clk_edges;
+    fresh_from = rise_edge + HOLD_OFF + 3;
+    repeat (3) @(pclk_tick);
+    prst_hs <= 1'b0;
+    prst <= 1'b0;
+    @(negedge pclk);
+    if (!shown_empty())
+      report($sformatf("%s: STATUS not cleared by the APB reset", what));
+    last_value = 0;
+    expect_snapshot(rise_edge + HOLD_OFF + 3, what);
+    cases++;
+  endtask
+
   task automatic settle();
     repeat (SETTLE) @(pclk_tick);
   endtask
@@ -368,7 +478,11 @@
     rst = 1'b1;
     prst_hs = 1'b1;
     prst = 1'b1;
-    repeat (APB_RESET + 2) @(pclk_tick);
+    presetn = 1'b0;
+    repeat (APB_RESET - 1) @(pclk_tick);
+    #0.4;
+    presetn = 1'b1;
+    repeat (3) @(pclk_tick);
     #0.4;
     prst_hs = 1'b0;
     prst = 1'b0;
@@ -399,6 +513,7 @@
     lag_check = 0;
     lag_from = 0.0;
     frozen_at = -1;
+    fresh_from = -1;
     last_value = 0;
     lag_max = 0.0;
     lag_count = 0;
@@ -409,6 +524,8 @@
     started = '0;
     idle = 1'b0;
     configured = 1'b0;
+    presetn = 1'b0;
+    apb_release_q = 2'b00;
 
     // nominal clocks, acknowledge low at the end of the hold-off
     set_clocks(0.888, 5.0);
@@ -423,6 +540,18 @@
     apb_reset(6, "APB reset");
     settle();
 
+    // the presetn pin at every clk edge of the handshake, at its minimum length and longer
+    for (int offset = 0; offset < 48; offset++)
+      pin_reset(offset, offset % 2 ? APB_RESET + offset % 7 : APB_RESET,
+                $sformatf("presetn %0d clk edges after a take", offset));
+    settle();
+
+    // the synchronizer of presetn powering up with its first stage high
+    for (int bin = 0; bin < PHASE_BINS; bin++) begin
+      stage_high_at_load(bin, $sformatf("first stage high at the load, phase %0d", bin));
+      settle();
+    end
+
     // a slower clk
     set_clocks(2.004, 5.0);
     settle();
@@ -452,6 +581,14 @@
     core_reset(MIN_RESET, 0, 0, 1, "core reset at a take, acknowledge high, pclk 9.636 ns");
     settle();
 
+    // equal clocks
+    set_clocks(5.0, 5.0);
+    settle();
+    for (int offset = 0; offset < 16; offset++)
+      pin_reset(offset, offset % 2 ? APB_RESET + offset % 5 : APB_RESET,
+                $sformatf("presetn %0d clk edges after a take, equal clocks", offset));
+    settle();
+
     $display("%0d cases, %0d snapshots shown, status lag up to %0.3f ns over %0d checks", cases, snapshots, lag_max,
              lag_count);
     if (lag_count == 0 || snapshots < 40)
diff --git a/tb/tnr_tb.sv b/tb/tnr_tb.sv
--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -10,7 +10,7 @@
   // Sizes and addresses
   // ---------------------------------------------------------------------------
 
-  localparam int MAX_FRAMES  = 64;
+  localparam int MAX_FRAMES  = 128;
   localparam int RECORD      = 16;
   localparam int MAX_BLOCKS  = 1024;
   localparam int STEP_BEATS  = 56;
@@ -237,6 +237,8 @@
   int      status_judged;
   int      status_lag_counted;
   realtime status_sampled;
+  realtime last_clk_rise;
+  realtime last_pclk_rise;
 
   int     reset_edges_checked;
   int     full_waits;
@@ -562,8 +564,9 @@
   always @(negedge presetn)
     apb_quiet_until = NEVER_TIME;
 
+  // Where clk is slow, the first snapshot after the release is due later than the lag bound
   always @(posedge presetn)
-    apb_quiet_until = $realtime + status_bound();
+    apb_quiet_until = $realtime + (fresh_bound() > status_bound() ? fresh_bound() : status_bound());
 
   // ---------------------------------------------------------------------------
   // Core side: checks and sources
@@ -861,6 +864,7 @@
     int pixels_before;
     int history_frame;
     cycle++;
+    last_clk_rise = $realtime;
     active = 0;
 
     // reset of the core
@@ -956,6 +960,7 @@
 
   always @(posedge pclk) begin
     pcycle++;
+    last_pclk_rise = $realtime;
     if (!presetn) begin
       apb_reset_edges++;
       if (apb_reset_edges >= 4)
@@ -1191,6 +1196,7 @@
     #(0.3 + 0.1 * random_range(0, 18));
     presetn = 1'b1;
     $display("%t power-up with rst_n released first and pclk started late, pclk phase %0d", $realtime, bin);
+    watch_power_up($realtime, "power-up with rst_n released first and pclk started late");
   endtask
 
   // Called once both resets have ended with no commit since. Every STATUS read shows CONFIGURED
@@ -1331,6 +1337,381 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // First snapshot after a release
+  // ---------------------------------------------------------------------------
+
+  // Edges are counted from the later release of the two reset pins. The clk side reads presetn
+  // through two flops and then runs the 15-cycle hold-off, so no fresh request rises before the
+  // 19th clk edge, and none is shown before the third pclk edge after it. A fresh snapshot must be
+  // shown by the fourth pclk edge after the 21st clk edge.
+  localparam int FRESH_EARLY_CLK  = 19;
+  localparam int FRESH_EARLY_PCLK = 3;
+  localparam int FRESH_DUE_CLK    = 21;
+  localparam int FRESH_DUE_PCLK   = 4;
+  localparam int FRESH_AFTER      = 2;
+  localparam logic [31:0] POWER_STATE = 32'h0000_0004;
+
+  int      fresh_watch;
+  realtime fresh_early;
+  realtime fresh_due;
+  bit      fresh_due_clk;
+  int      fresh_due_pclk;
+  int      fresh_first_edge;
+  int      fresh_shown_min;
+  int      fresh_shown_max;
+  int      fresh_reads;
+
+  function automatic real fresh_bound();
+    return (FRESH_DUE_CLK + 1) * period_ns + FRESH_DUE_PCLK * PCLK_PERIOD;
+  endfunction
+
+  task automatic fresh_edges(input int watch);
+    fork
+      begin
+        repeat (FRESH_EARLY_CLK) @(posedge clk);
+        repeat (FRESH_EARLY_PCLK) @(posedge pclk);
+        if (watch == fresh_watch)
+          fresh_early = $realtime;
+      end
+      begin
+        repeat (FRESH_DUE_CLK) @(posedge clk);
+        if (watch == fresh_watch)
+          fresh_due_clk = 1;
+        repeat (FRESH_DUE_PCLK) begin
+          @(posedge pclk);
+          if (watch == fresh_watch)
+            fresh_due_pclk++;
+        end
+        if (watch == fresh_watch)
+          fresh_due = $realtime;
+      end
+    join
+  endtask
+
+  // The field's latest record of value must have lasted past since. left is the time at which it
+  // ended, or -1 where the field never held the value.
+  function automatic bit held_since(int field, int value, realtime since, output realtime left);
+    left = -1.0;
+    for (int n = status_count[field] - 1; n >= 0; n--)
+      if (status_value[field][n] < 0 || status_value[field][n] == value) begin
+        if (n == status_count[field] - 1 || status_early[field][n + 1] > since)
+          return 1;
+        left = status_early[field][n + 1];
+        return 0;
+      end
+    return 0;
+  endfunction
+
+  function automatic void judge_field_since(int field, string name, int shown, realtime release_time, string what);
+    realtime left;
+    if (held_since(field, shown, release_time, left))
+      return;
+    if (left < 0.0)
+      report($sformatf("%s %s %0d, a value the core never held", what, name, shown));
+    else
+      report($sformatf("%s %s %0d, which the core left at %0.3f ns, before the release at %0.3f ns", what, name,
+                       shown, left, release_time));
+  endfunction
+
+  // A STATUS word read after a release shows 0 or a snapshot taken after it. In traffic the core has
+  // been configured, and STARTED and FRAMES show values that it held at or after the release. After
+  // a power-up the snapshot is the reset state, IDLE alone. BUSY is not part of the snapshot.
+  function automatic void judge_fresh(logic [31:0] data, realtime sampled, realtime release_time, bit power_up,
+                                      string where);
+    logic [31:0] shown;
+    int edge_number;
+    string what;
+    shown = data & ~32'h2;
+    edge_number = int'($floor((sampled - release_time) / PCLK_PERIOD)) + 1;
+    what = $sformatf("%s: STATUS 0x%08h read at pclk edge %0d after the release shows", where, data, edge_number);
+    fresh_reads++;
+    if (shown == 32'h0) begin
+      if (sampled > fresh_due - 0.001)
+        report($sformatf("%s 0 from the fourth pclk edge after the 21st clk edge on", what));
+      return;
+    end
+    if (sampled < fresh_early - 0.001)
+      report($sformatf("%s a snapshot before the third pclk edge after the 19th clk edge, before the hold-off can have run out",
+                       what));
+    if (fresh_first_edge < 0) begin
+      fresh_first_edge = edge_number;
+      if (edge_number < fresh_shown_min)
+        fresh_shown_min = edge_number;
+      if (edge_number > fresh_shown_max)
+        fresh_shown_max = edge_number;
+    end
+    if (power_up) begin
+      if (shown != POWER_STATE)
+        report($sformatf("%s a snapshot other than the reset state 0x%08h", what, POWER_STATE));
+      return;
+    end
+    if (!data[0])
+      report($sformatf("%s CONFIGURED clear in traffic", what));
+    judge_field_since(STARTED_FIELD, "STARTED", int'(data[15:8]), release_time, what);
+    judge_field_since(FRAMES_FIELD, "FRAMES", int'(data[31:16]), release_time, what);
+  endfunction
+
+  // STATUS read back to back from the fifth pclk edge after the release, or from the one skew edges
+  // later, with one read taken at the edge from which a fresh snapshot is due and two after it. A
+  // read takes three pclk edges, so none starts that would still be on the bus at that edge. Where
+  // stop_edge is set, presetn falls again after that clk edge: the watch ends before it, and a due
+  // read that does not fit is left out.
+  task automatic watch_release(input realtime release_time, input bit power_up, input longint stop_edge, input int skew,
+                               input string where, output bit due_checked);
+    logic [31:0] data;
+    bit          error;
+    int          after;
+    realtime     sampled;
+    fresh_watch++;
+    fresh_early = NEVER_TIME;
+    fresh_due = NEVER_TIME;
+    fresh_due_clk = 0;
+    fresh_due_pclk = 0;
+    fresh_first_edge = -1;
+    due_checked = 0;
+    fork
+      fresh_edges(fresh_watch);
+    join_none
+    for (int n = 0; n < 4 + skew; n++) begin
+      if (stop_edge >= 0 && (stop_edge - cycle - 1) * period_ns < 1.5 * PCLK_PERIOD + period_ns)
+        return;
+      @(posedge pclk);
+    end
+    @(negedge pclk);
+    after = 0;
+    while (after <= FRESH_AFTER) begin
+      if (stop_edge >= 0 && (stop_edge - cycle - 1) * period_ns < 3.0 * PCLK_PERIOD + period_ns)
+        return;
+      if (!fresh_due_clk || fresh_due_pclk == 0 || fresh_due_pclk >= FRESH_DUE_PCLK - 1) begin
+        apb_transfer(0, STATUS, 32'h0, data, error, 1);
+        sampled = $realtime - 2.0 * PCLK_PERIOD;
+        if (error)
+          report($sformatf("%s: STATUS read after the release got pslverr", where));
+        judge_fresh(data, sampled, release_time, power_up, where);
+        if (sampled > fresh_due - 0.001) begin
+          if (after == 0 && sampled < fresh_due + 0.001)
+            due_checked = 1;
+          after++;
+        end
+      end
+      @(negedge pclk);
+    end
+  endtask
+
+  // Power-up checks keep the bench's random sequence as it was without them
+  task automatic watch_power_up(input realtime release_time, input string where);
+    int unsigned saved;
+    bit          due_checked;
+    saved = rng_state;
+    watch_release(release_time, 1, -1, 0, where, due_checked);
+    if (!due_checked)
+      report($sformatf("%s: no STATUS read at the pclk edge from which a fresh snapshot is due", where));
+    rng_state = saved;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // APB resets across the status handshake
+  // ---------------------------------------------------------------------------
+
+  // presetn alone in traffic. Each trial takes one frame, a copy of the last segment's first frame
+  // in a segment of its own, which keeps the core's configuration. Its words come back to back, so
+  // the first fixes the clk edge of the last, which changes FRAMES. presetn falls d clk edges
+  // before that edge, and the next frame opens as it falls, so its first beat changes STARTED.
+  // An earlier reset, released offset clk edges before that fall, restarts the status handshake
+  // at a known point, so the offsets sweep the fall over every cycle of the handshake.
+  localparam int HANDSHAKE_FIRST      = 12;
+  localparam int HANDSHAKE_LAST       = 64;
+  localparam int HANDSHAKE_LAST_EQUAL = 40;
+  localparam int EQUAL_PHASES         = 8;
+
+  int handshake_trials;
+  int handshake_frames_inside;
+  int handshake_started_inside;
+  int handshake_anchors_due;
+
+  function automatic int append_frame(int original);
+    int f;
+    int g;
+    int blocks;
+    f = frame_count;
+    g = frame_block[f];
+    blocks = frame_block[original + 1] - frame_block[original];
+    if (f + 2 >= MAX_FRAMES || g + blocks + 1 >= MAX_BLOCKS)
+      stop_fail($sformatf("no room for frame %0d of %0d blocks", f, blocks));
+    frame_width[f] = frame_width[original];
+    frame_height[f] = frame_height[original];
+    for (int n = 0; n < 4; n++) begin
+      frame_written[f][n] = frame_written[original][n];
+      frame_stored[f][n] = frame_stored[original][n];
+    end
+    frame_segment[f] = frame_segment[f - 1] + 1;
+    frame_commit[f] = 0;
+    for (int n = 0; n < 64 * blocks; n++) begin
+      pix_mem[64 * g + n] = pix_mem[64 * frame_block[original] + n];
+      out_mem[64 * g + n] = out_mem[64 * frame_block[original] + n];
+    end
+    for (int n = 0; n < 14 * blocks; n++)
+      win_mem[14 * g + n] = win_mem[14 * frame_block[original] + n];
+    for (int n = 0; n < STEP_BEATS * (blocks + 1); n++)
+      hist_mem[frame_history[f] + n] = hist_mem[frame_history[original] + n];
+    for (int n = 0; n < blocks; n++) begin
+      block_mem[g + n] = block_mem[frame_block[original] + n];
+      block_frame[g + n] = f;
+    end
+    frame_count++;
+    frame_block[frame_count] = g + blocks;
+    frame_history[frame_count] = STEP_BEATS * (g + blocks + frame_count);
+    block_frame[g + blocks] = frame_count;
+    pix_end = 64 * (g + blocks);
+    win_end = 14 * (g + blocks);
+    hist_end = frame_history[frame_count];
+    out_end = 64 * (g + blocks);
+    return f;
+  endfunction
+
+  // The next rising edge of clk comes bin eighths of a period and a sixteenth after a pclk edge,
+  // and clk runs at new_period from then on
+  task automatic clk_retime(input real new_period, input int bin);
+    realtime now;
+    realtime rise;
+    real     low;
+    int      period_ps;
+    period_ps = int'(new_period * 1000.0);
+    @(posedge clk);
+    now = $realtime;
+    low = clk_low_ns;
+    rise = last_pclk_rise + PCLK_PERIOD * ($floor((now + low + 1.0 - last_pclk_rise) / PCLK_PERIOD) + 1.0)
+           + PCLK_PERIOD * (bin + 0.5) / EQUAL_PHASES;
+    clk_high_ns = rise - now - low;
+    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
+    @(posedge clk);
+    clk_high_ns = (period_ps / 2) / 1000.0;
+    period_ns = new_period;
+  endtask
+
+  task automatic handshake_trial(input int f, input int next, input int offset, input int length, input int index,
+                                 input string clocks);
+    longint  last_edge;
+    longint  fall_edge;
+    longint  anchor_edge;
+    longint  start_edge;
+    realtime anchor_release;
+    realtime fall;
+    realtime release_time;
+    int      window;
+    int      lead;
+    bit      due_checked;
+    string   where;
+
+    // the clk edge of frame f's last word
+    while (out_next <= 64 * frame_block[f])
+      @(negedge clk);
+    last_edge = cycle + 64 * frame_block[f + 1] - out_next;
+
+    window = int'($floor(length * PCLK_PERIOD / period_ns));
+    fall_edge = last_edge - (1 + index % (window > 14 ? 12 : window - 2));
+    anchor_edge = fall_edge - offset;
+    lead = int'($ceil(length * PCLK_PERIOD / period_ns)) + 2;
+    start_edge = anchor_edge - lead;
+    where = $sformatf("presetn for %0d pclk cycles at %s, %0d clk edges after the release of the one before",
+                      length, clocks, offset);
+    if (start_edge <= cycle)
+      stop_fail($sformatf("%s: frame %0d leaves no room for the earlier reset", where, f));
+
+    // the earlier reset, released at a random point of the cycle after anchor_edge
+    while (cycle < start_edge)
+      @(negedge clk);
+    anchor_release = last_clk_rise + (anchor_edge - cycle + 0.1 + 0.08 * random_range(0, 10)) * period_ns;
+    #(anchor_release - length * PCLK_PERIOD - $realtime);
+    presetn = 1'b0;
+    #(length * PCLK_PERIOD);
+    presetn = 1'b1;
+    watch_release(anchor_release, 0, fall_edge, index % 3, {where, " (the earlier one)"}, due_checked);
+    handshake_anchors_due += due_checked;
+
+    // the reset of the trial, with frame f's last word and the next frame's first beat inside it
+    while (cycle < fall_edge)
+      @(negedge clk);
+    if (cycle != fall_edge)
+      stop_fail($sformatf("%s: clk edge %0d passed before presetn could fall", where, fall_edge));
+    #(period_ns * (0.05 + 0.03 * random_range(0, 10)));
+    presetn = 1'b0;
+    fall = $realtime;
+    frame_open[next] = 1;
+    #(length * PCLK_PERIOD);
+    presetn = 1'b1;
+    release_time = $realtime;
+    watch_release(release_time, 0, -1, index % 3, where, due_checked);
+    if (!due_checked)
+      report($sformatf("%s: no STATUS read at the pclk edge from which a fresh snapshot is due", where));
+
+    // what changed while presetn was low
+    if (frame_end_cycle[f] != last_edge)
+      report($sformatf("%s: frame %0d ended at clk edge %0d, not at edge %0d as its back-to-back words give", where,
+                       f, frame_end_cycle[f], last_edge));
+    for (int n = status_count[FRAMES_FIELD] - 1; n >= 0 && status_early[FRAMES_FIELD][n] > fall; n--)
+      if (status_early[FRAMES_FIELD][n] < release_time) begin
+        handshake_frames_inside++;
+        break;
+      end
+    for (int n = status_count[STARTED_FIELD] - 1; n >= 0 && status_early[STARTED_FIELD][n] > fall; n--)
+      if (status_early[STARTED_FIELD][n] < release_time) begin
+        handshake_started_inside++;
+        break;
+      end
+    handshake_trials++;
+  endtask
+
+  // Offsets first to last at the clocks as they are, then equal clocks. A length of 0 draws one
+  // from 5 to 16 pclk cycles for each trial.
+  task automatic handshake_sweep(input int length);
+    int model_frame;
+    int f;
+    int next;
+    int trials;
+    int fast_trials;
+    int index;
+    string clocks;
+    model_frame = segment_frame(frame_segment[frame_count - 1]);
+    handshake_trials = 0;
+    handshake_frames_inside = 0;
+    handshake_started_inside = 0;
+    handshake_anchors_due = 0;
+    fresh_shown_min = 1 << 30;
+    fresh_shown_max = 0;
+    fast_trials = HANDSHAKE_LAST - HANDSHAKE_FIRST + 1;
+    trials = fast_trials + HANDSHAKE_LAST_EQUAL - HANDSHAKE_FIRST + 1;
+    f = append_frame(model_frame);
+    while (!frame_started[f - 1])
+      @(negedge clk);
+    frame_open[f] = 1;
+    for (index = 0; index < trials; index++) begin
+      if (index == fast_trials) begin
+        $display("%t APB resets in traffic at clk %0.3f ns: %0d trials, first fresh snapshot seen at pclk edges %0d to %0d after the release",
+                 $realtime, period_ns, index, fresh_shown_min, fresh_shown_max);
+        fresh_shown_min = 1 << 30;
+        fresh_shown_max = 0;
+      end
+      if (index >= fast_trials) begin
+        clk_retime(PCLK_PERIOD, index % EQUAL_PHASES);
+        clocks = $sformatf("equal clocks, clk phase %0d", index % EQUAL_PHASES);
+      end else
+        clocks = $sformatf("clk %0.3f ns", period_ns);
+      next = append_frame(model_frame);
+      handshake_trial(f, next, HANDSHAKE_FIRST + (index < fast_trials ? index : index - fast_trials),
+                      length > 0 ? length : random_range(5, 16), index, clocks);
+      f = next;
+    end
+    $display("%t APB resets in traffic at equal clocks: %0d trials, first fresh snapshot seen at pclk edges %0d to %0d after the release",
+             $realtime, trials - fast_trials, fresh_shown_min, fresh_shown_max);
+    $display("%t APB resets in traffic: %0d trials, FRAMES changed inside %0d and STARTED inside %0d, %0d earlier resets read at the due edge, %0d STATUS reads judged after a release",
+             $realtime, handshake_trials, handshake_frames_inside, handshake_started_inside, handshake_anchors_due,
+             fresh_reads);
+    if (handshake_frames_inside != handshake_trials)
+      report($sformatf("FRAMES changed inside only %0d of %0d APB resets", handshake_frames_inside, handshake_trials));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Reset sweep
   // ---------------------------------------------------------------------------
 
@@ -1662,6 +2043,9 @@
         wait_status(32'h1, 32'h1, "CONFIGURED after presetn in a commit", status);
       end
     join
+
+    // presetn alone across the status handshake, at its minimum length in odd runs and longer in even ones
+    handshake_sweep(seed % 2 ? 4 : 0);
   endtask
 
   task automatic run_corners();
diff --git a/tb/tnr_tb_xreset.svh b/tb/tnr_tb_xreset.svh
--- a/tb/tnr_tb_xreset.svh
+++ b/tb/tnr_tb_xreset.svh
@@ -601,6 +601,7 @@
   task automatic sweep_power_trial(input int order, input int stop, input int bin);
     logic [31:0] status;
     realtime     core_rise;
+    realtime     apb_rise;
     real         delay;
     string       where;
     int          reads;
@@ -633,12 +634,14 @@
         repeat (4 + sweep_range(0, 2)) @(posedge pclk);
         #(sweep_pclk_period * sweep_range(6, 90) / 100.0);
         presetn = 1'b1;
+        apb_rise = $realtime;
       end
       POWER_APB_FIRST: begin
         pclk_start(bin);
         repeat (4 + sweep_range(0, 2)) @(posedge pclk);
         #(sweep_pclk_period * sweep_range(6, 90) / 100.0);
         presetn = 1'b1;
+        apb_rise = $realtime;
         repeat (sweep_range(1, 24)) @(posedge clk);
         #(sweep_clk_period * sweep_range(10, 80) / 100.0);
         rst_n = 1'b1;
@@ -650,12 +653,14 @@
         delay = sweep_pclk_period * sweep_range(6, 90) / 100.0;
         sweep_clear_moment(delay);
         presetn = 1'b1;
+        apb_rise = $realtime;
         rst_n = 1'b1;
         core_rise = $realtime;
       end
     endcase
 
-    // no commit taken
+    // the first snapshot from the later release on, then no commit taken
+    watch_power_up(apb_rise > core_rise ? apb_rise : core_rise, where);
     expect_unconfigured(where, $realtime);
     for (int n = 0; n < 4; n++)
       apb_expect(SWEEP_CONFIG_ADDRESS[n], SWEEP_CONFIG_RESET[n], where);
