diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -4,7 +4,9 @@
 // until the answer is back. Writes to RX_EN, CODE_SEQ, PERIODS and BANK are
 // forwarded in a control snapshot, and status snapshots from the correlator
 // set the STATUS bits and the BANK levels. Both answers from the correlator
-// are used from hclk copies, one cycle after they arrive.
+// are used from hclk copies, one cycle after they arrive. Version 0x02: a
+// BANK read returns ACTIVE and BUSY with the status copy of the same cycle
+// applied, as it returns PENDING.
 module ahb_regs
   import corr_pkg::*;
 (
@@ -47,7 +49,7 @@
   input  logic [10:0] status_data
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h01, 8'(LAGS)};
+  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h02, 8'(LAGS)};
 
   localparam logic [2:0] REG_ID = 3'd0;
   localparam logic [2:0] REG_RX_EN = 3'd1;
@@ -243,6 +245,8 @@
   logic ready_rise;
   logic ctrl_change;
   logic bank_pending_next;
+  logic bank_active_next;
+  logic frame_busy_next;
 
 
   assign ready_rise = ready & ~ready_q;
@@ -252,6 +256,10 @@
   assign ctrl_data = {resync_due, bank_pending, swap_unsent, periods, code_seq, rx_en};
   assign bank_pending_next = ready & (swap_request | (bank_pending & ~(status_arrived & status_data[7])));
 
+  // The levels that the registers below take at the end of this cycle
+  assign bank_active_next = ready & (status_arrived ? status_data[8] : bank_active);
+  assign frame_busy_next = ready & (status_arrived ? status_data[9] : frame_busy);
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       ready_q <= 1'b0;
@@ -283,7 +291,8 @@
     end
   end
 
-  // Register reads, with the data phase write forwarded
+  // Register reads, with the data phase write forwarded and the BANK levels
+  // with this cycle's request, commit and status copy applied
   logic [31:0] read_value;
 
   always_comb begin
@@ -302,7 +311,7 @@
         read_value[9:0] = write_periods ? hwdata[9:0] : periods;
       end
       REG_BANK: begin
-        read_value[3:0] = {frame_busy, ready_seen, bank_pending_next, bank_active};
+        read_value[3:0] = {frame_busy_next, ready_seen, bank_pending_next, bank_active_next};
       end
       REG_STATUS: begin
         read_value[6:0] = status_next;
