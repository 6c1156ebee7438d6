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
