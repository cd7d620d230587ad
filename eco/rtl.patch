# ============================================================================
# rtl.patch    SWAP_DONE interrupt bit, release 1.1
# ============================================================================

diff -ru eco_a/rtl/sfrm.sv eco_b/rtl/sfrm.sv
--- eco_a/rtl/sfrm.sv	2026-12-26 11:09:05.422424499 +0000
+++ eco_b/rtl/sfrm.sv	2026-12-26 11:09:05.594299377 +0000
@@ -206,6 +206,7 @@
   logic        code_flush;
   logic        swap_request;
   logic        swap_pending;
+  logic        swap_done;
   logic        active_page;
   logic        page_request;
   logic        page_done;
@@ -232,6 +233,7 @@
     .code_flush   (code_flush),
     .swap_request (swap_request),
     .swap_pending (swap_pending),
+    .swap_done    (swap_done),
     .active_page  (active_page),
     .host_request (page_request),
     .host_addr    (host_addr),
@@ -396,6 +398,7 @@
     .irq_pending        (irq_pending),
     .running            (running),
     .swap_pending       (swap_pending),
+    .swap_done          (swap_done),
     .active_page        (active_page),
     .armed_tx           (armed_tx),
     .dwell_seq          (dwell_seq),
diff -ru eco_a/rtl/sfrm_hopplan.sv eco_b/rtl/sfrm_hopplan.sv
--- eco_a/rtl/sfrm_hopplan.sv	2026-12-26 11:09:05.423089115 +0000
+++ eco_b/rtl/sfrm_hopplan.sv	2026-12-26 11:09:05.594049158 +0000
@@ -26,6 +26,7 @@
   // Page control
   input  logic        swap_request,
   output logic        swap_pending,
+  output logic        swap_done,
   output logic        active_page,
 
   // Host access, bit 11 of the address selects the active window
@@ -177,6 +178,7 @@
     end
   end
 
+  assign swap_done   = swap_at_once || swap_at_fetch;
   assign fetch_reset = restart_hold || swap_at_once;
   assign code_flush  = restart_hold || swap_flush;
 
diff -ru eco_a/rtl/sfrm_regs.sv eco_b/rtl/sfrm_regs.sv
--- eco_a/rtl/sfrm_regs.sv	2026-12-26 11:09:05.423686926 +0000
+++ eco_b/rtl/sfrm_regs.sv	2026-12-26 11:09:05.594517486 +0000
@@ -34,6 +34,7 @@
   input  logic        ev_drop,
   input  logic        ev_fill,
   input  logic        ev_sf_start,
+  input  logic        swap_done,
   input  logic [2:0]  underrun_gray_tx,
   input  logic        early_toggle_tx
 );
@@ -56,6 +57,7 @@
   localparam int IRQ_RESTART  = 2;
   localparam int IRQ_UNDERRUN = 3;
   localparam int IRQ_EARLY    = 4;
+  localparam int IRQ_SWAP     = 5;
 
   // --------------------------------------------------------------------------
   // Crossings from clk_tx
@@ -112,9 +114,9 @@
   // --------------------------------------------------------------------------
 
   logic        write_strobe;
-  logic [4:0]  irq_status;
-  logic [4:0]  irq_enable;
-  logic [4:0]  irq_events;
+  logic [5:0]  irq_status;
+  logic [5:0]  irq_enable;
+  logic [5:0]  irq_events;
   logic [15:0] drop_count;
   logic [15:0] fill_count;
   logic [15:0] under_count;
@@ -165,21 +167,22 @@
     irq_events[IRQ_RESTART]  = restart;
     irq_events[IRQ_UNDERRUN] = underrun_new != 3'd0;
     irq_events[IRQ_EARLY]    = ev_early;
+    irq_events[IRQ_SWAP]     = swap_done;
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_status  <= 5'h04;
-      irq_enable  <= 5'h04;
+      irq_status  <= 6'h04;
+      irq_enable  <= 6'h04;
       irq_pending <= 1'b0;
     end else begin
       if (write_strobe && host_addr == IRQ_STATUS) begin
-        irq_status <= (irq_status & ~host_wdata[4:0]) | irq_events;
+        irq_status <= (irq_status & ~host_wdata[5:0]) | irq_events;
       end else begin
         irq_status <= irq_status | irq_events;
       end
       if (write_strobe && host_addr == IRQ_ENABLE) begin
-        irq_enable <= host_wdata[4:0];
+        irq_enable <= host_wdata[5:0];
       end
       irq_pending <= |(irq_status & irq_enable);
     end
@@ -220,8 +223,8 @@
     case (host_addr)
       CTRL:        read_value[1:0]  = {swap_pending, enable};
       STATUS:      read_value[3:0]  = {armed, active_page, swap_pending, running};
-      IRQ_STATUS:  read_value[4:0]  = irq_status;
-      IRQ_ENABLE:  read_value[4:0]  = irq_enable;
+      IRQ_STATUS:  read_value[5:0]  = irq_status;
+      IRQ_ENABLE:  read_value[5:0]  = irq_enable;
       DROP_COUNT:  read_value[15:0] = drop_count;
       FILL_COUNT:  read_value[15:0] = fill_count;
       UNDER_COUNT: read_value[15:0] = under_count;
