--- a/rtl/top/rpt_fifo.sv
+++ b/rtl/top/rpt_fifo.sv
@@ -18,6 +18,7 @@
   localparam int BANK_BITS = 64;
   localparam int BANKS = REPORT_BITS / BANK_BITS;
 
+  logic write_reset_synced_n;
   logic write_open;
   logic [POINTER_BITS-1:0] write_pointer;
   logic [POINTER_BITS-1:0] write_gray;
@@ -52,17 +53,30 @@
              && (write_pointer[FIFO_ADDR_BITS-1:0] == read_pointer_seen[FIFO_ADDR_BITS-1:0]);
   assign write_ready = write_open && !full;
 
+  // The write side's reset is asserted asynchronously, so it reaches write_open through a
+  // synchronizer, and the rest of the write side empties one edge after write_open falls. The
+  // merge then sees write_ready low at the edge that empties the FIFO, from registers alone.
+  cell_sync #(
+    .WIDTH(1)
+  ) u_write_reset_sync (
+    .clk(write_clk),
+    .async_in(write_rst_n),
+    .sync_out(write_reset_synced_n)
+  );
+
+  always_ff @(posedge write_clk) begin
+    write_open <= write_reset_synced_n;
+  end
+
   // The Gray pointer follows the binary one by a cycle, so it is published at
   // the edge that writes the entry into the macros and never ahead of it.
   always_ff @(posedge write_clk) begin
-    if (!write_rst_n) begin
-      write_open <= 1'b0;
+    if (!write_open) begin
       write_pointer <= '0;
       write_gray <= '0;
       read_pointer_seen <= '0;
       ram_write <= 1'b0;
     end else begin
-      write_open <= 1'b1;
       ram_write <= write_push;
       if (write_push) begin
         write_pointer <= write_pointer + 1'b1;
@@ -134,7 +148,7 @@
     );
   end
 
-  assert property (@(posedge write_clk) disable iff (!write_rst_n) !write_push || write_ready);
+  assert property (@(posedge write_clk) disable iff (!write_open) !write_push || write_ready);
   assert property (@(posedge read_clk) disable iff (!read_rst_n) !read_pop || !read_empty);
 
 endmodule
