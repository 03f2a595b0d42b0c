--- a/rtl/top/physalis_top_registers.sv
+++ b/rtl/top/physalis_top_registers.sv
@@ -4,18 +4,19 @@
 // =============================================================================
 
 // Register map of instance select 0. Addresses count 32-bit registers.
-// Counters are 8 bits wide, saturate at 255 and clear on read. A read in the
-// cycle of an increment returns the old value and leaves 1. Writes to mapped
+// Counters are 16 bits wide, saturate at 65535 and clear on read. A read in
+// the cycle of an increment returns the old value and leaves the increment,
+// which is 2 where a receive and a transmit reserved word meet. Writes to mapped
 // registers are ignored and answered without error. Any other address is
 // answered with the error bit set.
 //
 //   Address        Name                 Access  Bits
-//   0x000          IDENTIFICATION       ro      [31:0] 0x5048_4C01
+//   0x000          IDENTIFICATION       ro      [31:0] 0x5048_4C02
 //   0x001          FLUSH_STATUS         ro      [3:0]  transmit flush in progress, lane 3..0
-//   0x010 + 4*N    RX_DROPPED_N         rc      [7:0]  receive words dropped on a full store
-//   0x011 + 4*N    RESERVED_DROPPED_N   rc      [7:0]  reserved-type words dropped, both directions
-//   0x012 + 4*N    TX_DROPPED_N         rc      [7:0]  transmit words dropped out of frame sequence
-//   0x013 + 4*N    FLUSH_COUNT_N        rc      [7:0]  transmit flushes on link down
+//   0x010 + 4*N    RX_DROPPED_N         rc      [15:0] receive words dropped on a full store
+//   0x011 + 4*N    RESERVED_DROPPED_N   rc      [15:0] reserved-type words dropped, both directions
+//   0x012 + 4*N    TX_DROPPED_N         rc      [15:0] transmit words dropped out of frame sequence
+//   0x013 + 4*N    FLUSH_COUNT_N        rc      [15:0] transmit flushes on link down
 
 module physalis_top_registers (
   input  logic        clk,
@@ -43,7 +44,7 @@
   input  logic [3:0]  flushing
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h5048_4C01;
+  localparam logic [31:0] IDENTIFICATION = 32'h5048_4C02;
 
   // ---------------------------------------------------------------------------
   // Entry register
@@ -86,7 +87,10 @@
   logic [31:0] read_data;
   logic [15:0] clear;
 
+  // Low and high bytes of each count, in arrays of their own so that the
+  // low bytes keep the register names of the 8-bit release
   logic [15:0][7:0] counter;
+  logic [15:0][7:0] counter_high;
 
   assign serve           = entry_valid && (entry_select == 4'd0);
   assign counter_address = entry_address[11:4] == 8'h01;
@@ -101,7 +105,7 @@
     end else if (entry_address == 12'h001) begin
       read_data = {28'h0, flushing};
     end else if (counter_address) begin
-      read_data = {24'h0, counter[entry_address[3:0]]};
+      read_data = {16'h0, counter_high[entry_address[3:0]], counter[entry_address[3:0]]};
     end
   end
 
@@ -128,17 +132,30 @@
     end
   end
 
+  logic [15:0]      count_carry;
+  logic [15:0][7:0] count_low;
+  logic [15:0][7:0] count_high;
+
+  for (genvar index = 0; index < 16; index++) begin : g_count
+    assign {count_carry[index], count_high[index], count_low[index]} =
+      {1'b0, counter_high[index], counter[index]} + {15'd0, increment[index]};
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      counter <= '0;
+      counter      <= '0;
+      counter_high <= '0;
     end else begin
       for (int index = 0; index < 16; index++) begin
         if (clear[index]) begin
-          counter[index] <= {6'd0, increment[index]};
-        end else if ({1'b0, counter[index]} + {7'd0, increment[index]} > 9'd255) begin
-          counter[index] <= 8'd255;
+          counter[index]      <= {6'd0, increment[index]};
+          counter_high[index] <= 8'd0;
+        end else if (count_carry[index]) begin
+          counter[index]      <= 8'hFF;
+          counter_high[index] <= 8'hFF;
         end else begin
-          counter[index] <= counter[index] + {6'd0, increment[index]};
+          counter[index]      <= count_low[index];
+          counter_high[index] <= count_high[index];
         end
       end
     end
