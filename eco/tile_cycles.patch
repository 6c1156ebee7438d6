Release 1.2: TILE_CYCLES at 0x00C and ID revision 0x02 in the top's RTL, with the bench and the tile
control's unit bench; make applies it to a copy of the sources (eco/eco.mk).

diff --git a/rtl/top/rau.sv b/rtl/top/rau.sv
index ba63ea3..4f7c1dc 100644
--- a/rtl/top/rau.sv
+++ b/rtl/top/rau.sv
@@ -99,6 +99,7 @@ module rau
   logic                    tile_busy;
   logic                    tile_done;
   logic                    tile_end;
+  logic [31:0]             tile_cycles;
 
   rau_ahb_slave u_ahb (
     .hclk              (hclk),
@@ -118,7 +119,8 @@ module rau
     .start_acknowledge (start_acknowledge),
     .core_busy         (tile_busy),
     .core_done         (tile_done),
-    .core_rst_n        (core_rst_n)
+    .core_rst_n        (core_rst_n),
+    .core_cycles       (tile_cycles)
   );
 
   rau_tile_control u_tile (
@@ -132,7 +134,8 @@ module rau
     .tile_start        (tile_start),
     .tile_busy         (tile_busy),
     .tile_done         (tile_done),
-    .offsets           (offsets)
+    .offsets           (offsets),
+    .tile_cycles       (tile_cycles)
   );
 
   // candidate input and link
diff --git a/rtl/top/rau_ahb_slave.sv b/rtl/top/rau_ahb_slave.sv
index ac717c4..2dd1628 100644
--- a/rtl/top/rau_ahb_slave.sv
+++ b/rtl/top/rau_ahb_slave.sv
@@ -20,11 +20,12 @@ module rau_ahb_slave
   input  logic                      start_acknowledge,
   input  logic                      core_busy,
   input  logic                      core_done,
-  input  logic                      core_rst_n
+  input  logic                      core_rst_n,
+  input  logic [31:0]               core_cycles
 );
 
   localparam int OFFSET_WORDS = USERS + 1;
-  localparam logic [31:0] ID_VALUE = {16'h5241, 8'h01, 8'(LANE_PRODUCTS)};
+  localparam logic [31:0] ID_VALUE = {16'h5241, 8'h02, 8'(LANE_PRODUCTS)};
 
   localparam logic [1:0] STATE_DATA = 2'd0;
   localparam logic [1:0] STATE_CONTROL = 2'd1;
@@ -77,6 +78,7 @@ module rau_ahb_slave
   logic       select_id;
   logic       select_control;
   logic       select_status;
+  logic       select_cycles;
   logic       select_offset;
   logic       select_bad;
   logic [4:0] offset_index;
@@ -86,8 +88,9 @@ module rau_ahb_slave
   assign select_id = ahb_addr[11:2] == 10'h000;
   assign select_control = ahb_addr[11:2] == 10'h001;
   assign select_status = ahb_addr[11:2] == 10'h002;
+  assign select_cycles = ahb_addr[11:2] == 10'h003;
   assign select_offset = (ahb_addr[11:8] == 4'h0) & ((ahb_addr[7:6] == 2'b01) | (ahb_addr[7:2] == 6'b100000));
-  assign select_bad = ~word_access | ~(select_id | select_control | select_status | select_offset);
+  assign select_bad = ~word_access | ~(select_id | select_control | select_status | select_cycles | select_offset);
   assign offset_index = {ahb_addr[7], ahb_addr[5:2]};
 
   // address phase, without reset so that a transfer in the first cycle after hresetn rises is kept
@@ -97,6 +100,7 @@ module rau_ahb_slave
   logic       phase_id;
   logic       phase_control;
   logic       phase_status;
+  logic       phase_cycles;
   logic       phase_offset;
   logic [4:0] phase_index;
   logic       phase_in_reset;
@@ -109,6 +113,7 @@ module rau_ahb_slave
       phase_id <= select_id;
       phase_control <= select_control;
       phase_status <= select_status;
+      phase_cycles <= select_cycles;
       phase_offset <= select_offset;
       phase_index <= offset_index;
       phase_in_reset <= ~rst_n;
@@ -133,7 +138,7 @@ module rau_ahb_slave
 
   assign busy = busy_flag | acknowledge_seen;
   assign access = rst_n & phase_valid & (state == STATE_DATA);
-  assign access_error = access & (phase_bad | (phase_write & (phase_id | phase_status | (phase_offset & busy))));
+  assign access_error = access & (phase_bad | (phase_write & (phase_id | phase_status | phase_cycles | (phase_offset & busy))));
   assign access_control = access & ~phase_bad & phase_write & phase_control;
   assign offset_write = access & ~phase_bad & phase_write & phase_offset & ~busy;
   assign control_state = rst_n & (state == STATE_CONTROL);
@@ -209,6 +214,22 @@ module rau_ahb_slave
     end
   end
 
+  // cycles of the last tile that ended normally, taken from the core's held
+  // count at the done event, which follows the count's last change by the
+  // done synchronizer's two hclk stages
+  logic [31:0] cycles_value;
+
+  always_ff @(posedge hclk) begin
+    if (!rst_n) begin
+      cycles_value <= '0;
+    end else if (done_event) begin
+      cycles_value <= core_cycles;
+    end
+  end
+
+  // the count must not have changed at the two hclk edges before it is taken
+  cycles_held: assert property (@(posedge hclk) disable iff (!rst_n) done_event |-> $stable(core_cycles) && (core_cycles == $past(core_cycles, 2)));
+
   // read data
   logic [9:0]  offset_read;
   logic [31:0] status_value;
@@ -232,6 +253,9 @@ module rau_ahb_slave
     if (phase_status) begin
       ahb_rdata = status_value;
     end
+    if (phase_cycles) begin
+      ahb_rdata = cycles_value;
+    end
     if (phase_offset) begin
       ahb_rdata = {22'd0, offset_read};
     end
diff --git a/rtl/top/rau_tile_control.sv b/rtl/top/rau_tile_control.sv
index 0aa0d2d..ba02eba 100644
--- a/rtl/top/rau_tile_control.sv
+++ b/rtl/top/rau_tile_control.sv
@@ -13,7 +13,8 @@ module rau_tile_control
   output logic                      tile_start,
   output logic                      tile_busy,
   output logic                      tile_done,
-  output logic [10*(USERS+1)-1:0]   offsets
+  output logic [10*(USERS+1)-1:0]   offsets,
+  output logic [31:0]               tile_cycles
 );
 
   logic request_seen;
@@ -69,4 +70,32 @@ module rau_tile_control
     end
   end
 
+  // cycles of the running tile: cleared at the start edge, one more at each
+  // later edge while the tile runs, the final beat's edge included, and held
+  // from then until the next start; no reset, so that the count of a tile
+  // that ended normally stays while the done event crosses to hclk, also
+  // through a core reset
+  logic count_enable;
+  logic count_clk;
+  logic count_full;
+
+  assign count_enable = tile_start | tile_busy | ~rst_n;
+
+  rau_cg u_count_cg (
+    .clk         (clk),
+    .enable      (count_enable),
+    .test_enable (scan_en),
+    .gclk        (count_clk)
+  );
+
+  assign count_full = &tile_cycles;
+
+  always_ff @(posedge count_clk) begin
+    if (tile_start) begin
+      tile_cycles <= '0;
+    end else if (tile_busy && !count_full) begin
+      tile_cycles <= tile_cycles + 32'd1;
+    end
+  end
+
 endmodule
diff --git a/tb/rau_tb.sv b/tb/rau_tb.sv
index 1597505..3c2ad54 100644
--- a/tb/rau_tb.sv
+++ b/tb/rau_tb.sv
@@ -7,9 +7,10 @@ module rau_tb;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
+  localparam logic [11:0] ADDR_CYCLES = 12'h00c;
   localparam logic [11:0] ADDR_OFFSET = 12'h040;
   localparam logic [15:0] ID_CODE = 16'h5241;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h02;
 
   // bus encodings
   localparam logic [1:0] TRANS_IDLE = 2'b00;
@@ -30,6 +31,9 @@ module rau_tb;
   localparam int FBUS_QUIET_CYCLES = 4;
   localparam real HCLK_PERIOD = 2.0;
 
+  // TILE_CYCLES of one candidate of a user with no rows, at four lane products
+  localparam int ONE_CANDIDATE_CYCLES = 137;
+
   // driver modes
   localparam int RATE_FULL = 0;
   localparam int RATE_RANDOM = 1;
@@ -190,6 +194,18 @@ module rau_tb;
   bit core_reset_once;
   bit fabric_reset_once;
 
+  // tile cycle count: from the start edge, at which cand_ready first rises in
+  // a tile, to the edge at which the final result beat moves
+  bit cand_ready_before;
+  bit count_started;
+  longint unsigned start_edge_cycle;
+  longint unsigned final_beat_cycle;
+  longint unsigned core_fall_cycle;
+  logic [31:0] tile_count;
+  bit count_pending;
+  logic [31:0] cycles_shown;
+  int count_checks;
+
   // fill driver state
   bit fill_run;
   int fill_next;
@@ -297,6 +313,7 @@ module rau_tb;
   endfunction
 
   task automatic finish_bench();
+    $display("TILE_CYCLES checked against the bench's count on %0d tiles", count_checks);
     $display("run %s: %0d checks, %0d failed", test_name, checks, failures);
     if (failures == 0) begin
       $display("BENCH PASS");
@@ -409,6 +426,7 @@ module rau_tb;
 
   // core monitor: reset window, handshakes and the result scoreboard
   always @(negedge rst_n) begin
+    core_fall_cycle = cycle;
     core_fall_seen = 1'b1;
     core_window = 1'b1;
     core_armed = 1'b1;
@@ -443,6 +461,7 @@ module rau_tb;
       if (core_low_edges == 1) begin
         cand_open = 1'b0;
         res_open = 1'b0;
+        count_started = 1'b0;
         fill_closed = 1'b0;
         fill_closing = 1'b0;
       end
@@ -487,6 +506,13 @@ module rau_tb;
       end
     end
 
+    // start edge of a tile
+    if (core_armed && core_state == 0 && cand_ready === 1'b1 && !cand_ready_before && !count_started) begin
+      count_started = 1'b1;
+      start_edge_cycle = cycle - 1;
+    end
+    cand_ready_before = (cand_ready === 1'b1);
+
     // candidate port
     if (core_armed && cand_valid && cand_ready === 1'b1) begin
       if (!cand_open) begin
@@ -531,6 +557,11 @@ module rau_tb;
           fill_closing = 1'b0;
           last_res_cycle = cycle;
           last_res_time = $realtime;
+          check(count_started, "final result beat of a tile without a start edge");
+          final_beat_cycle = cycle;
+          tile_count = 32'(cycle - start_edge_cycle);
+          count_pending = 1'b1;
+          count_started = 1'b0;
         end
       end
     end
@@ -697,7 +728,10 @@ module rau_tb;
   end
 
   // fabric monitor
+  // hresetn clears TILE_CYCLES, and a done event on its way is lost
   always @(negedge hresetn) begin
+    cycles_shown = '0;
+    count_pending = 1'b0;
     fabric_fall_seen = 1'b1;
     fabric_window = 1'b1;
     fabric_armed = 1'b1;
@@ -757,6 +791,8 @@ module rau_tb;
   ahb_xfer_t ahb_queue [0:63];
   logic ahb_result_resp [0:63];
   logic [31:0] ahb_result_data [0:63];
+  longint unsigned ahb_result_edge [0:63];
+  longint unsigned ahb_edge;
   int ahb_issued;
   int ahb_taken;
   int ahb_done;
@@ -783,6 +819,7 @@ module rau_tb;
   always @(posedge hclk) begin : ahb_engine
     bit hready;
     bit resp;
+    ahb_edge++;
     hready = (ahb_ready === 1'b1);
 
     // data phase
@@ -812,6 +849,7 @@ module rau_tb;
         end
         ahb_result_resp[dp_ticket % 64] = resp;
         ahb_result_data[dp_ticket % 64] = ahb_rdata;
+        ahb_result_edge[dp_ticket % 64] = ahb_edge;
         dp_active = 1'b0;
         ahb_done++;
       end
@@ -964,6 +1002,49 @@ module rau_tb;
     reg_expect(ADDR_STATUS, {30'd0, done, busy}, 32'h3);
   endtask
 
+  // STATUS with TILE_CYCLES read in the cycles just before and just after it:
+  // with DONE = 0 the read before shows the count of the last tile that set
+  // DONE, and with DONE = 1 the read after shows the count of DONE's own tile
+  task automatic status_with_cycles(output bit busy, output bit done, output bit core_reset);
+    int tickets [3];
+    logic [31:0] cycles_first;
+    logic [31:0] cycles_second;
+    logic [31:0] status;
+    ahb_issue(word_xfer(1'b0, ADDR_CYCLES, '0, RESP_OKAY), tickets[0]);
+    ahb_issue(word_xfer(1'b0, ADDR_STATUS, '0, RESP_OKAY), tickets[1]);
+    ahb_issue(word_xfer(1'b0, ADDR_CYCLES, '0, RESP_OKAY), tickets[2]);
+    ahb_wait(tickets[2]);
+    check(ahb_result_edge[tickets[1] % 64] == ahb_result_edge[tickets[0] % 64] + 1 && ahb_result_edge[tickets[2] % 64] == ahb_result_edge[tickets[1] % 64] + 1, "reads of STATUS and TILE_CYCLES not in consecutive cycles");
+    cycles_first = ahb_result_data[tickets[0] % 64];
+    status = ahb_result_data[tickets[1] % 64];
+    cycles_second = ahb_result_data[tickets[2] % 64];
+    busy = status[0];
+    done = status[1];
+    core_reset = status[2];
+    if (!done) begin
+      check(cycles_first === cycles_shown, $sformatf("TILE_CYCLES 0x%08h with DONE = 0, expected 0x%08h", cycles_first, cycles_shown));
+    end else begin
+      if (count_pending) begin
+        cycles_shown = tile_count;
+        count_pending = 1'b0;
+        count_checks++;
+        $display("tile of %0d candidates: %0d cycles from the start edge to the final beat", res_total, tile_count);
+      end
+      check(cycles_second === cycles_shown, $sformatf("TILE_CYCLES 0x%08h in the cycle after DONE = 1, expected 0x%08h", cycles_second, cycles_shown));
+    end
+  endtask
+
+  // TILE_CYCLES right after START and again once half the results have left
+  task automatic cycles_while_running();
+    bit busy;
+    bit done;
+    bit core_reset;
+    status_with_cycles(busy, done, core_reset);
+    check(!done, "STATUS.DONE set right after START");
+    wait (res_got >= res_total || !res_open);
+    status_with_cycles(busy, done, core_reset);
+  endtask
+
   task automatic wait_tile_end(input string what);
     bit busy;
     bit done;
@@ -971,7 +1052,7 @@ module rau_tb;
     int reads;
     reads = 0;
     do begin
-      read_status(busy, done, core_reset);
+      status_with_cycles(busy, done, core_reset);
       reads++;
     end while (busy && reads < 12);
     check(!busy, $sformatf("STATUS.BUSY still set after the last result (%s)", what));
@@ -1037,7 +1118,10 @@ module rau_tb;
     start_tile(RESP_OKAY, resp);
     expect_status(1'b1, 1'b0, what);
     cand_run = 1'b1;
-    wait_results(what);
+    fork
+      wait_results(what);
+      cycles_while_running();
+    join
     check(tile_beats == 3 * res_total, $sformatf("%0d candidate beats moved, %0d sent", tile_beats, 3 * res_total));
     stop_candidates();
     wait_tile_end(what);
@@ -1160,6 +1244,43 @@ module rau_tb;
     end
   endtask
 
+  // rst_n or fb_rst_n alone, with TILE_CYCLES and then STATUS read in the
+  // first two hclk cycles after it ends; neither reset changes TILE_CYCLES
+  task automatic reset_with_cycles_read(input bit feature_bus, input int cycles);
+    int tickets [2];
+    realtime phase;
+    longint unsigned rise_edge;
+    logic [31:0] status;
+    wait (ahb_done == ahb_issued);
+    ahb_hold = 1'b1;
+    ahb_issue(word_xfer(1'b0, ADDR_CYCLES, '0, RESP_OKAY), tickets[0]);
+    ahb_issue(word_xfer(1'b0, ADDR_STATUS, '0, RESP_OKAY), tickets[1]);
+    away_from_edges();
+    phase = $realtime - last_clk_edge;
+    if (feature_bus) begin
+      fb_rst_n = 1'b0;
+      repeat (cycles / 2) @(posedge clk);
+      fbus_reset_traffic = 1'b0;
+      repeat (cycles - cycles / 2) @(posedge clk);
+    end else begin
+      rst_n = 1'b0;
+      repeat (cycles) @(posedge clk);
+    end
+    #(phase);
+    if (feature_bus) begin
+      fb_rst_n = 1'b1;
+    end else begin
+      rst_n = 1'b1;
+    end
+    rise_edge = ahb_edge;
+    ahb_hold = 1'b0;
+    ahb_wait(tickets[1]);
+    status = ahb_result_data[tickets[1] % 64];
+    check(ahb_result_edge[tickets[0] % 64] == rise_edge + 3, "TILE_CYCLES read not in the first hclk cycle after the reset");
+    check(ahb_result_data[tickets[0] % 64] === cycles_shown, $sformatf("TILE_CYCLES 0x%08h in the first cycle after the reset, expected 0x%08h", ahb_result_data[tickets[0] % 64], cycles_shown));
+    check(!status[1], "STATUS.DONE set during an unfinished tile");
+  endtask
+
   // feature bus driver and checker
   always @(negedge fb_rst_n) begin
     fbus_fall_seen = 1'b1;
@@ -1301,6 +1422,15 @@ module rau_tb;
     edge_one_beats = 0;
     core_reset_once = 1'b0;
     fabric_reset_once = 1'b0;
+    cand_ready_before = 1'b0;
+    count_started = 1'b0;
+    start_edge_cycle = 0;
+    final_beat_cycle = 0;
+    core_fall_cycle = 0;
+    tile_count = '0;
+    count_pending = 1'b0;
+    cycles_shown = '0;
+    count_checks = 0;
     fill_run = 1'b0;
     fill_next = 0;
     fill_to = 0;
@@ -1335,6 +1465,7 @@ module rau_tb;
     ahb_issued = 0;
     ahb_taken = 0;
     ahb_done = 0;
+    ahb_edge = 0;
     ahb_hold = 1'b0;
     ap_active = 1'b0;
     ap_xfer = '0;
@@ -1383,6 +1514,7 @@ module rau_tb;
     read_id(1'b1);
     wait_core_reset(1'b0, "after bring-up");
     expect_status(1'b0, 1'b0, "after bring-up");
+    reg_expect(ADDR_CYCLES, 32'h0, 32'hffffffff);
     clk_mid(8);
     fbus_check = 1'b1;
   endtask
@@ -1460,6 +1592,26 @@ module rau_tb;
     res_mode = READY_RANDOM;
     res_rate = 60;
     run_tile("short passes with random stalls");
+
+    // one candidate of a user with no rows, waiting on the port before START, res_ready high
+    stage = "one candidate of a user with no rows";
+    drive_total = 0;
+    for (int i = 0; i < cand_count && drive_total == 0; i++) begin
+      if (offset_mem[user_mem[i] + 1] <= offset_mem[user_mem[i]]) begin
+        drive_index[0] = i;
+        drive_total = 1;
+      end
+    end
+    check(drive_total == 1, "no candidate of a user with no rows in the case");
+    cand_mode = RATE_FULL;
+    res_mode = READY_HIGH;
+    cand_sent = 0;
+    cand_run = 1'b1;
+    clk_mid(20);
+    run_tile(stage);
+    if (lane_products == 4) begin
+      check(cycles_shown == ONE_CANDIDATE_CYCLES, $sformatf("TILE_CYCLES %0d for one candidate of a user with no rows, expected %0d", cycles_shown, ONE_CANDIDATE_CYCLES));
+    end
   endtask
 
   task automatic test_mixed();
@@ -1676,6 +1828,27 @@ module rau_tb;
       small_tile($sformatf("small tile after rst_n in result beat %0d", beat));
     end
 
+    // rst_n in mid-tile: the aborted tile leaves TILE_CYCLES unchanged
+    stage = "rst_n in mid-tile, TILE_CYCLES read in the first cycle after it";
+    select_all();
+    cand_mode = RATE_FULL;
+    res_mode = READY_HIGH;
+    cand_sent = 0;
+    start_tile(RESP_OKAY, resp);
+    cand_run = 1'b1;
+    wait (res_got >= 4);
+    clk_mid(1);
+    reset_with_cycles_read(1'b0, CORE_RESET_CYCLES);
+    after_core_reset(stage, 1'b0);
+    small_tile("small tile after rst_n in mid-tile");
+
+    // rst_n from the cycle before the final beat's edge to after DONE, early and late in each cycle
+    for (int offset = -1; offset <= 8; offset++) begin
+      core_reset_after_final_beat(offset, 0.25);
+      core_reset_after_final_beat(offset, 0.65);
+    end
+    small_tile("small tile after rst_n around final beats");
+
     // rst_n while START crosses to the core
     for (int delay = 0; delay < 4; delay++) begin
       stage = $sformatf("rst_n %0d hclk cycles after START", delay);
@@ -1729,6 +1902,69 @@ module rau_tb;
     $display("feature bus: %0d flits and %0d credits checked", fbus_flits, fbus_credits);
   endtask
 
+  // one candidate, its final beat held until a chosen edge; rst_n falls at a
+  // fraction of the cycle that starts offset edges after that beat's edge
+  // (-1: the cycle before it, so the beat moves at the first edge of the
+  // reset). STATUS and TILE_CYCLES are read from the final beat until the
+  // reset has ended.
+  task automatic core_reset_after_final_beat(input int offset, input real position);
+    bit resp;
+    bit busy;
+    bit done;
+    bit core_reset;
+    bit done_seen;
+    longint fall_offset;
+    stage = $sformatf("rst_n %0d%% into cycle %0d after the final beat", int'(position * 100), offset);
+    drive_total = 1;
+    drive_index[0] = 4;
+    cand_sent = 0;
+    cand_mode = RATE_FULL;
+    res_mode = READY_COUNT;
+    res_allow = 1;
+    start_tile(RESP_OKAY, resp);
+    cand_run = 1'b1;
+    wait (res_got == 1);
+    do begin
+      @(posedge clk);
+    end while (res_valid !== 1'b1);
+    #(clk_half * 0.6);
+    done_seen = 1'b0;
+
+    // the receiver raises res_ready at the next edge and the beat moves at the one after
+    res_allow = 1;
+    fork
+      begin
+        repeat (2 + offset) @(posedge clk);
+        #(period_ns * position);
+        core_reset_now(CORE_RESET_CYCLES);
+      end
+      begin
+        wait (res_got == 2);
+        do begin
+          status_with_cycles(busy, done, core_reset);
+          done_seen |= done;
+        end while (rst_n);
+        do begin
+          status_with_cycles(busy, done, core_reset);
+          done_seen |= done;
+        end while (!rst_n || core_reset);
+      end
+    join
+    fall_offset = longint'(core_fall_cycle) - longint'(final_beat_cycle);
+    check(res_got == 2, "final beat did not move");
+    check(fall_offset == offset, $sformatf("rst_n fell %0d cycles after the final beat", fall_offset));
+    if (offset >= 1) begin
+      check(done_seen, "STATUS.DONE not set for a tile whose final beat moved a cycle or more before rst_n fell");
+    end
+    $display("%s: DONE %0d, TILE_CYCLES %0d", stage, done_seen, cycles_shown);
+
+    // a done event that has not arrived by now never does
+    count_pending = 1'b0;
+    cand_run = 1'b0;
+    res_mode = READY_HIGH;
+    clk_mid(10);
+  endtask
+
   task automatic test_rst_fabric();
     bit resp;
     logic [31:0] value;
@@ -1820,6 +2056,22 @@ module rau_tb;
     stop_candidates();
     wait_tile_end(stage);
     check_offsets("offsets after hresetn during a tile");
+
+    // hresetn in mid-tile clears TILE_CYCLES, and the tile still gives its count
+    stage = "hresetn in mid-tile, TILE_CYCLES read in the first cycle after it";
+    select_all();
+    cand_mode = RATE_FULL;
+    res_mode = READY_LOW;
+    cand_sent = 0;
+    start_tile(RESP_OKAY, resp);
+    cand_run = 1'b1;
+    wait (!cand_open);
+    check(cycles_shown != 0, "no count before hresetn");
+    fabric_reset_with_access(read_xfer(ADDR_CYCLES, 32'h0, 32'hffffffff), read_xfer(ADDR_STATUS, 32'h1, 32'h3), 1'b1, 1'b0);
+    res_mode = READY_HIGH;
+    wait_results(stage);
+    stop_candidates();
+    wait_tile_end(stage);
     $display("feature bus: %0d flits and %0d credits checked", fbus_flits, fbus_credits);
   endtask
 
@@ -1892,13 +2144,18 @@ module rau_tb;
     fbus_check = 1'b1;
     fbus_check_from = 16;
 
-    // from the start state, rst_n and hresetn together at their minimum lengths
+    // from the start state, rst_n and hresetn together at their minimum lengths;
+    // assertions judge only once both domains have been reset, since the
+    // start state may hold any value
+    $assertoff;
     stage = "rst_n and hresetn together from the start state";
     clk_mid(3 + pick(20));
     fabric_reset_with_access(read_xfer(ADDR_ID, {ID_CODE, ID_REVISION, 8'h00}, 32'hffffff00), '0, 1'b0, 1'b1);
+    $asserton;
     read_id(1'b0);
     wait_core_reset(1'b0, stage);
     expect_status(1'b0, 1'b0, stage);
+    reg_expect(ADDR_CYCLES, 32'h0, 32'hffffffff);
     stage = "fill";
     fill_rows(0, 1024, 100);
     write_offsets();
@@ -1922,7 +2179,7 @@ module rau_tb;
     logic [31:0] value;
     int tickets [4];
     ahb_xfer_t x;
-    logic [11:0] unmapped [9];
+    logic [11:0] unmapped [8];
     load_case("small");
     bring_up();
     stage = "fill";
@@ -1933,6 +2190,7 @@ module rau_tb;
     reg_expect(ADDR_ID, {ID_CODE, ID_REVISION, 8'(lane_products)}, 32'hffffffff);
     reg_expect(ADDR_STATUS, 32'h0, 32'h7);
     reg_expect(ADDR_CTRL, 32'h0, 32'h1);
+    reg_expect(ADDR_CYCLES, 32'h0, 32'hffffffff);
 
     // offset words
     stage = "offset words";
@@ -1966,11 +2224,13 @@ module rau_tb;
     stage = "write to ID and STATUS";
     reg_write(ADDR_ID, 32'hffffffff, RESP_ERROR, resp);
     reg_write(ADDR_STATUS, 32'hffffffff, RESP_ERROR, resp);
+    reg_write(ADDR_CYCLES, 32'hffffffff, RESP_ERROR, resp);
+    reg_expect(ADDR_CYCLES, 32'h0, 32'hffffffff);
     reg_expect(ADDR_ID, {ID_CODE, ID_REVISION, 8'(lane_products)}, 32'hffffffff);
     reg_expect(ADDR_STATUS, 32'h0, 32'h7);
 
     stage = "unmapped addresses";
-    unmapped = '{12'h00c, 12'h010, 12'h020, 12'h03c, 12'h084, 12'h088, 12'h0fc, 12'h400, 12'hffc};
+    unmapped = '{12'h010, 12'h020, 12'h03c, 12'h084, 12'h088, 12'h0fc, 12'h400, 12'hffc};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'h1, RESP_ERROR, resp);
       ahb_do(word_xfer(1'b0, unmapped[i], '0, RESP_ERROR), resp, value);
@@ -2056,6 +2316,8 @@ module rau_tb;
     for (int u = 0; u < 17; u += 5) begin
       reg_write(ADDR_OFFSET + 12'(4 * u), {22'd0, ~offset_mem[u]}, RESP_ERROR, resp);
     end
+    reg_write(ADDR_CYCLES, 32'h0, RESP_ERROR, resp);
+    reg_expect(ADDR_CYCLES, cycles_shown, 32'hffffffff);
     reg_write(ADDR_CTRL, 32'h0, RESP_OKAY, resp);
     check_offsets("offsets after writes while busy");
     expect_status(1'b1, 1'b0, stage);
@@ -2069,6 +2331,14 @@ module rau_tb;
     // the next START clears DONE
     small_tile("tile after a finished tile");
 
+    // a write to TILE_CYCLES, with a read of it right behind
+    stage = "write to TILE_CYCLES";
+    check(cycles_shown != 0, "no count before the write to TILE_CYCLES");
+    ahb_issue(word_xfer(1'b1, ADDR_CYCLES, ~cycles_shown, RESP_ERROR), tickets[0]);
+    ahb_issue(read_xfer(ADDR_CYCLES, cycles_shown, 32'hffffffff), tickets[1]);
+    ahb_wait(tickets[1]);
+    expect_status(1'b0, 1'b1, stage);
+
     // START during a core reset
     stage = "START in core reset";
     fork
@@ -2126,6 +2396,17 @@ module rau_tb;
       end
     join
 
+    stage = "fb_rst_n in mid-tile, TILE_CYCLES read in the first cycle after it";
+    fork
+      small_tile("small tile across fb_rst_n and a TILE_CYCLES read");
+      begin
+        wait (tile_beats >= 12);
+        clk_mid(1 + pick(8));
+        fbus_reset_traffic = 1'b1;
+        reset_with_cycles_read(1'b1, FBUS_RESET_CYCLES);
+      end
+    join
+
     stage = "long fb_rst_n, quiet";
     fbus_reset_traffic = 1'b0;
     fbus_reset_now(3 * FBUS_RESET_CYCLES);
diff --git a/tests/unit/rau_tile_control_tb.sv b/tests/unit/rau_tile_control_tb.sv
new file mode 100644
index 0000000..374bd21
--- /dev/null
+++ b/tests/unit/rau_tile_control_tb.sv
@@ -0,0 +1,156 @@
+module rau_tile_control_tb;
+
+  import rau_pkg::*;
+
+  logic                    clk;
+  logic                    rst_n;
+  logic                    scan_en;
+  logic                    start_request;
+  logic [10*(USERS+1)-1:0] offsets_source;
+  logic                    start_acknowledge;
+  logic                    tile_end;
+  logic                    tile_start;
+  logic                    tile_busy;
+  logic                    tile_done;
+  logic [10*(USERS+1)-1:0] offsets;
+  logic [31:0]             tile_cycles;
+
+  int checks;
+  int failures;
+
+  rau_tile_control dut (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .scan_en           (scan_en),
+    .start_request     (start_request),
+    .offsets_source    (offsets_source),
+    .start_acknowledge (start_acknowledge),
+    .tile_end          (tile_end),
+    .tile_start        (tile_start),
+    .tile_busy         (tile_busy),
+    .tile_done         (tile_done),
+    .offsets           (offsets),
+    .tile_cycles       (tile_cycles)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever #5 clk = ~clk;
+  end
+
+  function automatic void check(input bit ok, input string what);
+    checks++;
+    if (!ok) begin
+      failures++;
+      $display("FAIL at %0t: %s", $time, what);
+    end
+  endfunction
+
+  // inputs change and outputs are read at the falling edge
+  task automatic cycles(input int count);
+    repeat (count) @(negedge clk);
+  endtask
+
+  // request a tile and return just after its start edge, at which the offsets are copied
+  task automatic start_tile(input logic [10*(USERS+1)-1:0] table_words);
+    int waited;
+    offsets_source = table_words;
+    start_request = 1'b1;
+    waited = 0;
+    while (!tile_start && waited < 8) begin
+      cycles(1);
+      waited++;
+    end
+    check(tile_start, "no start after the request");
+    cycles(1);
+    check(offsets === table_words, "offset table not copied at the start edge");
+    check(tile_cycles === 32'd0, $sformatf("count %0d at the start edge, expected 0", tile_cycles));
+    check(tile_busy && !tile_done, "tile not busy after the start edge");
+    start_request = 1'b0;
+  endtask
+
+  // the final beat moves at the edge that ends the cycle in which tile_end is high
+  task automatic end_tile();
+    tile_end = 1'b1;
+    cycles(1);
+    tile_end = 1'b0;
+    check(!tile_busy && tile_done, "tile not done after its final beat");
+  endtask
+
+  task automatic expect_held(input logic [31:0] value, input int count, input string what);
+    for (int i = 0; i < count; i++) begin
+      check(tile_cycles === value, $sformatf("%s: count %0d, expected %0d", what, tile_cycles, value));
+      cycles(1);
+    end
+  endtask
+
+  initial begin
+    logic [10*(USERS+1)-1:0] table_words;
+    checks = 0;
+    failures = 0;
+    scan_en = 1'b0;
+    start_request = 1'b0;
+    tile_end = 1'b0;
+    offsets_source = '0;
+    rst_n = 1'b0;
+    cycles(4);
+    rst_n = 1'b1;
+    cycles(2);
+
+    // one count a cycle, from the start edge to the final beat's edge, for several lengths
+    for (int length = 1; length <= 6; length++) begin
+      for (int i = 0; i < USERS + 1; i++) begin
+        table_words[10*i +: 10] = 10'((37 * length + 11 * i) % 1024);
+      end
+      start_tile(table_words);
+      cycles(length - 1);
+      check(tile_cycles === 32'(length - 1), $sformatf("count %0d before the final beat, expected %0d", tile_cycles, length - 1));
+      end_tile();
+      expect_held(32'(length), 12, $sformatf("tile of %0d cycles", length));
+    end
+
+    // the core reset keeps the count of a tile that ended
+    rst_n = 1'b0;
+    expect_held(32'd6, 40, "in core reset");
+    rst_n = 1'b1;
+    cycles(2);
+    check(!tile_done && !tile_busy, "done or busy after the core reset");
+    expect_held(32'd6, 4, "after core reset");
+
+    // near the top the count stops at all ones and holds there
+    start_tile(table_words);
+    cycles(3);
+    force dut.tile_cycles = 32'hffff_fff0;
+    cycles(1);
+    release dut.tile_cycles;
+    check(tile_cycles === 32'hffff_fff0, "count not loaded near the top");
+    for (int i = 1; i <= 15; i++) begin
+      cycles(1);
+      check(tile_cycles === 32'hffff_fff0 + 32'(i), $sformatf("count %08h, expected %08h", tile_cycles, 32'hffff_fff0 + 32'(i)));
+    end
+    expect_held(32'hffff_ffff, 40, "saturated while the tile runs");
+    end_tile();
+    expect_held(32'hffff_ffff, 12, "saturated after the final beat");
+
+    // a tile aborted by the core reset and the next tile, counted from zero again
+    start_tile(table_words);
+    cycles(9);
+    rst_n = 1'b0;
+    cycles(1);
+    check(tile_cycles === 32'd10, $sformatf("count %0d at the first edge of the core reset, expected 10", tile_cycles));
+    expect_held(32'd10, 20, "aborted tile in core reset");
+    rst_n = 1'b1;
+    cycles(2);
+    start_tile(table_words);
+    cycles(2);
+    end_tile();
+    expect_held(32'd3, 8, "tile after an aborted one");
+
+    $display("rau_tile_control: %0d checks, %0d failed", checks, failures);
+    if (failures != 0) begin
+      $fatal(1, "rau_tile_control failed");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/run.sh b/tests/unit/run.sh
index da72b65..9a8cd66 100755
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -1,11 +1,12 @@
 #!/bin/sh
-# runs every unit testbench in Verilator from the repository root, builds in build/unit
+# runs every unit testbench in Verilator from the repository root, builds in BUILD_DIR or build/unit
 cd "$(dirname "$0")/../.." || exit 1
-mkdir -p build/unit
+build=${BUILD_DIR:-build/unit}
+mkdir -p "$build"
 status=0
 while read -r name files; do
   sources=$(for file in $files; do printf 'rtl/lane/%s.sv ' "$file"; done)
-  verilator --binary --timing -j 4 -Wno-fatal -Mdir "build/unit/$name" rtl/common/rau_pkg.sv rtl/lane/rau_lane_pkg.sv rtl/common/rau_cg.sv tb/models/ICGx1_ASAP7_75t_R.sv $sources tests/unit/unit_test_pkg.sv "tests/unit/tb_$name.sv" --top-module "tb_$name" > "build/unit/$name.log" 2>&1 && "build/unit/$name/Vtb_$name" || { echo "tb_$name failed"; status=1; }
+  verilator --binary --timing -j 4 -Wno-fatal -Mdir "$build/$name" rtl/common/rau_pkg.sv rtl/lane/rau_lane_pkg.sv rtl/common/rau_cg.sv tb/models/ICGx1_ASAP7_75t_R.sv $sources tests/unit/unit_test_pkg.sv "tests/unit/tb_$name.sv" --top-module "tb_$name" > "$build/$name.log" 2>&1 && "$build/$name/Vtb_$name" || { echo "tb_$name failed"; status=1; }
 done <<LIST
 score_unit rau_score_round rau_score_unit
 fp32_add rau_fp32_add
diff --git a/tests/unit/run_tile_control.sh b/tests/unit/run_tile_control.sh
new file mode 100755
index 0000000..78d4ee0
--- /dev/null
+++ b/tests/unit/run_tile_control.sh
@@ -0,0 +1,15 @@
+#!/bin/sh
+# builds and runs the tile control testbench in Verilator
+set -e
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=${BUILD_DIR:-$root/build/tile_control}
+mkdir -p "$build"
+verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
+  --top-module rau_tile_control_tb -Mdir "$build" \
+  "$root/rtl/common/rau_pkg.sv" \
+  "$root/rtl/common/rau_cg.sv" \
+  "$root/rtl/common/rau_sync.sv" \
+  "$root/rtl/top/rau_tile_control.sv" \
+  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
+  "$root/tests/unit/rau_tile_control_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
+"$build/Vrau_tile_control_tb"
