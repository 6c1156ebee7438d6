diff --git a/design.json b/design.json
index b36f1c2..639b47e 100644
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/lane/rau_lane_pkg.sv",
     "rtl/common/rau_cg.sv",
     "rtl/common/rau_rst_sync.sv",
+    "rtl/common/rau_level_sample.sv",
     "rtl/common/rau_sram_256x128.sv",
     "rtl/common/rau_sram_64x256.sv",
     "rtl/common/rau_sync.sv",
diff --git a/rtl/common/rau_level_sample.sv b/rtl/common/rau_level_sample.sv
new file mode 100644
index 0000000..3144399
--- /dev/null
+++ b/rtl/common/rau_level_sample.sv
@@ -0,0 +1,19 @@
+module rau_level_sample (
+  input  logic clk,
+  input  logic d,
+  output logic q
+);
+
+  // one register that takes an asynchronous level at each clock edge, for a
+  // decision that must be made in the cycle after that edge; a change of d
+  // within the register's setup and hold window shows at that edge or at the
+  // next one
+  logic level;
+
+  always_ff @(posedge clk) begin
+    level <= d;
+  end
+
+  assign q = level;
+
+endmodule
diff --git a/rtl/top/rau.sv b/rtl/top/rau.sv
index 4f7c1dc..0fddfd4 100644
--- a/rtl/top/rau.sv
+++ b/rtl/top/rau.sv
@@ -104,6 +104,7 @@ module rau
   rau_ahb_slave u_ahb (
     .hclk              (hclk),
     .rst_n             (fabric_rst_n),
+    .hresetn           (hresetn),
     .ahb_sel           (ahb_sel),
     .ahb_addr          (ahb_addr),
     .ahb_trans         (ahb_trans),
diff --git a/rtl/top/rau_ahb_slave.sv b/rtl/top/rau_ahb_slave.sv
index 2dd1628..3267063 100644
--- a/rtl/top/rau_ahb_slave.sv
+++ b/rtl/top/rau_ahb_slave.sv
@@ -3,6 +3,7 @@ module rau_ahb_slave
 (
   input  logic                      hclk,
   input  logic                      rst_n,
+  input  logic                      hresetn,
 
   input  logic                      ahb_sel,
   input  logic [11:0]               ahb_addr,
@@ -93,6 +94,18 @@ module rau_ahb_slave
   assign select_bad = ~word_access | ~(select_id | select_control | select_status | select_cycles | select_offset);
   assign offset_index = {ahb_addr[7], ahb_addr[5:2]};
 
+  // hresetn as it stood at the last hclk edge: an address phase taken after
+  // hresetn rises is held while the internal reset ends, one taken while it
+  // is low is not; a single register, since the decision falls in the cycle
+  // after the address edge
+  logic fabric_sample;
+
+  rau_level_sample u_fabric_sample (
+    .clk (hclk),
+    .d   (hresetn),
+    .q   (fabric_sample)
+  );
+
   // address phase, without reset so that a transfer in the first cycle after hresetn rises is kept
   logic       phase_valid;
   logic       phase_write;
@@ -145,7 +158,7 @@ module rau_ahb_slave
   assign start_refused = busy | core_in_reset;
   assign control_error = control_state & start_bit & start_refused;
   assign start_accept = control_state & start_bit & ~start_refused;
-  assign hold_for_reset = ~rst_n & phase_valid & phase_in_reset;
+  assign hold_for_reset = ~rst_n & phase_valid & phase_in_reset & fabric_sample;
 
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
diff --git a/tb/rau_tb.sv b/tb/rau_tb.sv
index 3c2ad54..2344b55 100644
--- a/tb/rau_tb.sv
+++ b/tb/rau_tb.sv
@@ -242,6 +242,7 @@ module rau_tb;
   bit fabric_fall_seen;
   int fabric_state;
   bit fabric_window;
+  bit no_tile_watch;
 
   // feature bus state
   bit fbus_traffic;
@@ -513,6 +514,10 @@ module rau_tb;
     end
     cand_ready_before = (cand_ready === 1'b1);
 
+    if (no_tile_watch && cand_ready === 1'b1) begin
+      check(1'b0, "cand_ready high with no tile started");
+    end
+
     // candidate port
     if (core_armed && cand_valid && cand_ready === 1'b1) begin
       if (!cand_open) begin
@@ -1462,6 +1467,7 @@ module rau_tb;
     fabric_fall_seen = 1'b0;
     fabric_state = 0;
     fabric_window = 1'b0;
+    no_tile_watch = 1'b0;
     ahb_issued = 0;
     ahb_taken = 0;
     ahb_done = 0;
@@ -2004,6 +2010,27 @@ module rau_tb;
     no_tile_check(stage);
     small_tile("small tile after a START cut by hresetn");
 
+    // transfers offered while hresetn is low, and at the first edge of a
+    // second hresetn that falls before the slave has left the first
+    select_all();
+    cand_sent = 0;
+    cand_mode = RATE_FULL;
+    cand_run = 1'b1;
+    no_tile_watch = 1'b1;
+    offered_in_fabric_reset();
+    word = offset_mem[0] ^ 10'h0f0;
+    fabric_reset_again(3, word_xfer(1'b1, ADDR_OFFSET, {22'd0, word}, RESP_OKAY));
+    fabric_reset_again(3, word_xfer(1'b1, ADDR_CTRL, 32'h1, RESP_OKAY));
+    fabric_reset_again(1, word_xfer(1'b1, ADDR_OFFSET, {22'd0, word}, RESP_OKAY));
+    fabric_reset_again(2, word_xfer(1'b1, ADDR_CTRL, 32'h1, RESP_OKAY));
+    stage = "after transfers dropped by hresetn";
+    reg_expect(ADDR_OFFSET, {22'd0, offset_mem[0]}, 32'h3ff);
+    expect_status(1'b0, 1'b0, stage);
+    clk_mid(60);
+    check(cand_sent == 0, "candidate beat moved after transfers dropped by hresetn");
+    no_tile_watch = 1'b0;
+    small_tile("small tile after transfers dropped by hresetn");
+
     // hresetn while START crosses to the core
     for (int delay = 0; delay < 6; delay += 2) begin
       start_during_fabric_reset(delay, 0.4, 1'b0);
@@ -2075,6 +2102,103 @@ module rau_tb;
     $display("feature bus: %0d flits and %0d credits checked", fbus_flits, fbus_credits);
   endtask
 
+  // transfers sampled while hresetn is low end at once with no effect
+  task automatic offered_in_fabric_reset();
+    ahb_xfer_t x;
+    int tickets [7];
+    realtime phase;
+    longint unsigned fall_edge;
+    logic [9:0] word;
+    stage = "reads, offset writes and START offered while hresetn is low";
+    word = offset_mem[0] ^ 10'h3c3;
+    wait (ahb_done == ahb_issued);
+    ahb_hold = 1'b1;
+    for (int i = 0; i < 6; i++) begin
+      if (i % 3 == 0) begin
+        x = word_xfer(1'b0, ADDR_STATUS, '0, RESP_OKAY);
+      end else if (i % 3 == 1) begin
+        x = word_xfer(1'b1, ADDR_OFFSET, {22'd0, word}, RESP_OKAY);
+      end else begin
+        x = word_xfer(1'b1, ADDR_CTRL, 32'h1, RESP_OKAY);
+      end
+      x.min_waits = 4'd0;
+      x.max_waits = 4'd0;
+      ahb_issue(x, tickets[i]);
+    end
+    x = read_xfer(ADDR_OFFSET, {22'd0, offset_mem[0]}, 32'h3ff);
+    x.min_waits = 4'd2;
+    x.max_waits = 4'd2;
+    ahb_issue(x, tickets[6]);
+    @(posedge hclk);
+    #(HCLK_PERIOD * 0.2 + real'(pick(1200)) / 1000.0);
+    away_from_edges();
+    phase = $realtime - last_hclk_edge;
+    fall_edge = ahb_edge;
+    hresetn = 1'b0;
+    @(posedge hclk);
+    check(ahb_readyout === 1'b1, "ahb_readyout low at the first hclk edge after hresetn fell");
+    #(HCLK_PERIOD * 0.05);
+    ahb_hold = 1'b0;
+    repeat (FABRIC_RESET_CYCLES - 1) @(posedge hclk);
+    #(phase);
+    hresetn = 1'b1;
+    ahb_wait(tickets[6]);
+    for (int i = 0; i < 7; i++) begin
+      check(ahb_result_edge[tickets[i] % 64] == fall_edge + 4 + i + ((i == 6) ? 2 : 0), $sformatf("transfer %0d offered in hresetn ended at hclk edge %0d after the fall", i, ahb_result_edge[tickets[i] % 64] - fall_edge));
+    end
+  endtask
+
+  // hresetn falls again before the slave has left the last reset, so a
+  // transfer sampled at edge 1, 2 or 3 after the rise is open at the first
+  // edge of the second reset and ends at the next one with no effect
+  task automatic fabric_reset_again(input int address_edge, input ahb_xfer_t x);
+    int ticket;
+    realtime phase;
+    longint unsigned rise_edge;
+    stage = $sformatf("%s sampled at hclk edge %0d after hresetn rose, hresetn again before edge 3", xfer_text(x), address_edge);
+    wait (ahb_done == ahb_issued);
+    ahb_hold = 1'b1;
+    x.min_waits = 4'(3 - address_edge);
+    x.max_waits = 4'(3 - address_edge);
+    ahb_issue(x, ticket);
+    @(posedge hclk);
+    #(HCLK_PERIOD * 0.2 + real'(pick(1200)) / 1000.0);
+    away_from_edges();
+    phase = $realtime - last_hclk_edge;
+    hresetn = 1'b0;
+    repeat (FABRIC_RESET_CYCLES - 1) @(posedge hclk);
+    #(HCLK_PERIOD * 0.05);
+    if (address_edge == 1) begin
+      ahb_hold = 1'b0;
+    end
+    @(posedge hclk);
+    #(phase);
+    hresetn = 1'b1;
+    rise_edge = ahb_edge;
+    if (address_edge == 2) begin
+      ahb_hold = 1'b0;
+    end
+    @(posedge hclk);
+    #(HCLK_PERIOD * 0.05);
+    ahb_hold = 1'b0;
+    @(posedge hclk);
+    #(HCLK_PERIOD * 0.3);
+    away_from_edges();
+    check(ahb_edge == rise_edge + 2, "hresetn did not fall again between the second and third edges after it rose");
+    phase = $realtime - last_hclk_edge;
+    hresetn = 1'b0;
+    @(posedge hclk);
+    if (address_edge == 3) begin
+      check(ahb_readyout === 1'b1, "ahb_readyout low at the first hclk edge of the second hresetn");
+    end
+    repeat (FABRIC_RESET_CYCLES - 1) @(posedge hclk);
+    #(phase);
+    hresetn = 1'b1;
+    ahb_wait(ticket);
+    check(ahb_result_edge[ticket % 64] == rise_edge + 4, $sformatf("transfer sampled at edge %0d after the rise ended at edge %0d", address_edge, ahb_result_edge[ticket % 64] - rise_edge));
+    read_id(1'b1);
+  endtask
+
   task automatic cut_by_fabric_reset(input ahb_xfer_t x);
     int ticket;
     x.min_waits = 4'd0;
diff --git a/tests/unit/run_top_smoke.sh b/tests/unit/run_top_smoke.sh
index 4b678ff..367e358 100755
--- a/tests/unit/run_top_smoke.sh
+++ b/tests/unit/run_top_smoke.sh
@@ -12,6 +12,7 @@ verilator --binary --timing --timescale 1ps/100fs -j 4 -Wno-fatal -Wno-lint -Wno
   "$root/rtl/common/rau_cg.sv" \
   "$root/rtl/common/rau_sync.sv" \
   "$root/rtl/common/rau_rst_sync.sv" \
+  "$root/rtl/common/rau_level_sample.sv" \
   "$root/rtl/common/rau_sram_256x128.sv" \
   "$root/rtl/common/rau_sram_64x256.sv" \
   $lane_sources \
