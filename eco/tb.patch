diff --git a/tb/mce_ahb_master.sv b/tb/mce_ahb_master.sv
index 7325602..e03b948 100644
--- a/tb/mce_ahb_master.sv
+++ b/tb/mce_ahb_master.sv
@@ -22,6 +22,10 @@ module mce_ahb_master (
   bit  abandon;        // set while the fabric is reset, so that a waiting transfer gives up
   realtime address_time;   // edge that took the address phase of the last transfer
   realtime end_time;       // edge that ended it
+  bit          hold_next;      // drive the next address phase through this data phase
+  bit          next_write;
+  logic [11:0] next_address;
+  bit          address_taken;  // this address phase went with the last data phase
 
   initial begin
     hsel = 1'b0;
@@ -38,6 +42,10 @@ module mce_ahb_master (
     abandon = 1'b0;
     address_time = 0;
     end_time = 0;
+    hold_next = 1'b0;
+    next_write = 1'b0;
+    next_address = '0;
+    address_taken = 1'b0;
   end
 
   // TRANSFER SERVER
@@ -75,6 +83,26 @@ module mce_ahb_master (
     waits = reply_waits;
   endtask
 
+  // PIPELINED PAIR
+  // Two word transfers, the address phase of the second held on the bus through every wait
+  // state of the first, as a pipelining AHB-Lite master does.
+  task automatic request_pair(input bit first_write, input logic [11:0] first_address,
+                              input logic [31:0] first_data, input bit second_write,
+                              input logic [11:0] second_address, input logic [31:0] second_data,
+                              output logic [31:0] first_read, output bit first_error,
+                              output int first_waits, output logic [31:0] second_read,
+                              output bit second_error, output int second_waits);
+    wait (!pending);
+    hold_next = 1'b1;
+    next_write = second_write;
+    next_address = second_address;
+    request(first_write, first_address, 3'd2, first_data, first_read, first_error, first_waits);
+    hold_next = 1'b0;
+    address_taken = 1'b1;
+    request(second_write, second_address, 3'd2, second_data, second_read, second_error, second_waits);
+    address_taken = 1'b0;
+  endtask
+
   task automatic fail(input string message);
     errors++;
     $display("ERROR %0.1f ns ahb: %s", $realtime, message);
@@ -95,32 +123,42 @@ module mce_ahb_master (
     error_first_cycle = 1'b0;
     cycles = 0;
 
-    @(posedge hclk);
-    #(drive_delay);
-    hsel = 1'b1;
-    haddr = address;
-    htrans = NONSEQ;
-    hwrite = write;
-    hsize = size;
-    #(sample_delay - drive_delay);
-    while (hreadyout !== 1'b1) begin
-      cycles++;
-      if (cycles > wait_limit) begin
-        $display("BENCH FAIL %0.1f ns ahb: address phase never accepted at 0x%03h", $realtime, address);
-        $finish;
+    if (!address_taken) begin
+      @(posedge hclk);
+      #(drive_delay);
+      hsel = 1'b1;
+      haddr = address;
+      htrans = NONSEQ;
+      hwrite = write;
+      hsize = size;
+      #(sample_delay - drive_delay);
+      while (hreadyout !== 1'b1) begin
+        cycles++;
+        if (cycles > wait_limit) begin
+          $display("BENCH FAIL %0.1f ns ahb: address phase never accepted at 0x%03h", $realtime, address);
+          $finish;
+        end
+        @(posedge hclk);
+        #(sample_delay);
       end
       @(posedge hclk);
-      #(sample_delay);
     end
 
-    @(posedge hclk);
     address_time = $realtime;
     end_time = $realtime;
     #(drive_delay);
-    hsel = 1'b0;
-    htrans = IDLE;
-    haddr = 12'($urandom);
-    hwrite = 1'b0;
+    if (hold_next) begin
+      hsel = 1'b1;
+      haddr = next_address;
+      htrans = NONSEQ;
+      hwrite = next_write;
+      hsize = 3'd2;
+    end else begin
+      hsel = 1'b0;
+      htrans = IDLE;
+      haddr = 12'($urandom);
+      hwrite = 1'b0;
+    end
     hwdata = write ? data : 32'($urandom);
     #(sample_delay - drive_delay);
     cycles = 0;
diff --git a/tb/mce_tb.sv b/tb/mce_tb.sv
index 8a48871..81c71a2 100644
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -20,6 +20,9 @@ module mce_tb;
   localparam logic [11:0] ADDR_UPDATES  = 12'h048;
   localparam logic [11:0] ADDR_CYCLES   = 12'h04C;
 
+  // First and last word of each gap in the map
+  localparam logic [11:0] UNLISTED [7] = '{12'h024, 12'h02C, 12'h03C, 12'h050, 12'h07C, 12'h080, 12'hFFC};
+
   localparam logic [31:0] CTRL_LANES = 32'h3;
   localparam logic [31:0] CTRL_PAUSE = 32'h4;
 
@@ -1734,6 +1737,121 @@ module mce_tb;
       expect_equal($sformatf("register 0x%03h after writing 0x%08h", address, written), value, expected);
     endtask
 
+    // UNLISTED ADDRESSES
+    task automatic set_kept_registers();
+      write_ctrl(CTRL_PAUSE);
+      write_register(ADDR_GAIN, 32'h0065_4321);
+      write_register(ADDR_OFFSET, 32'h1357_9BDF);
+      write_register(ADDR_FORGET, 32'hB);
+      write_register(ADDR_DELTA, 32'h0246_8ACE);
+      write_register(ADDR_ALIGN, 32'h0009_0705);
+      write_register(ADDR_IND_ADDR, 32'h0001_2009);
+      write_register(ADDR_IND_HI, 32'hC0DE_F00D);
+      wait_link_idle();
+    endtask
+
+    task automatic check_kept_registers(input string what, input logic [31:0] status_before);
+      logic [31:0] value;
+      read_register(ADDR_CTRL, value);
+      expect_equal({what, ": CTRL"}, value, CTRL_PAUSE);
+      read_register(ADDR_GAIN, value);
+      expect_equal({what, ": GAIN"}, value, 32'h0065_4321);
+      read_register(ADDR_OFFSET, value);
+      expect_equal({what, ": OFFSET"}, value, 32'h1357_9BDF);
+      read_register(ADDR_FORGET, value);
+      expect_equal({what, ": FORGET"}, value, 32'hB);
+      read_register(ADDR_DELTA, value);
+      expect_equal({what, ": DELTA"}, value, 32'h0246_8ACE);
+      read_register(ADDR_ALIGN, value);
+      expect_equal({what, ": ALIGN"}, value, 32'h0009_0705);
+      read_register(ADDR_IND_ADDR, value);
+      expect_equal({what, ": IND_ADDR"}, value, 32'h0001_2009);
+      read_register(ADDR_IND_HI, value);
+      expect_equal({what, ": IND_HI"}, value, 32'hC0DE_F00D);
+      read_register(ADDR_STATUS, value);
+      expect_equal({what, ": STATUS"}, value, status_before);
+    endtask
+
+    task automatic check_unlisted();
+      logic [31:0] value;
+      logic [31:0] unused;
+      logic [31:0] status;
+      logic [31:0] second_value;
+      bit error;
+      bit second_error;
+      int waits;
+      int second_waits;
+      string kind;
+
+      // Each gap read and written, with the listed registers away from their reset values
+      set_kept_registers();
+      read_status(status);
+      if (!status[ST_PAUSED]) begin
+        fail($sformatf("STATUS 0x%08h shows no pause", status));
+      end
+      foreach (UNLISTED[i]) begin
+        read_register(ADDR_BUILD, unused);   // nonzero data left on hrdata
+        access(1'b0, UNLISTED[i], '0, value, error, waits);
+        if (!error || waits != 0 || value != 0) begin
+          fail($sformatf("read of unlisted 0x%03h: error %0b after %0d wait states, data 0x%08h",
+                         UNLISTED[i], error, waits, value));
+        end
+        access(1'b1, UNLISTED[i], 32'hFFFF_FFFF, unused, error, waits);
+        if (!error || waits != 0) begin
+          fail($sformatf("write to unlisted 0x%03h: error %0b after %0d wait states", UNLISTED[i], error, waits));
+        end
+        read_register(ADDR_LINK, value);
+        expect_equal($sformatf("LINK right after a write to unlisted 0x%03h", UNLISTED[i]), value, 0);
+      end
+      ahb.request(1'b0, 12'h03C, 3'd0, '0, value, error, waits);
+      if (!error) fail("byte read of unlisted 0x03C answered OKAY");
+      ahb.request(1'b1, 12'h03C, 3'd1, 32'hFFFF_FFFF, unused, error, waits);
+      if (!error) fail("halfword write to unlisted 0x03C answered OKAY");
+      check_kept_registers("after unlisted accesses", status);
+
+      // Held behind a core read, which ends first with its data
+      for (int write = 0; write < 2; write++) begin
+        kind = write ? "write" : "read";
+        ahb.request_pair(1'b0, ADDR_STATUS, '0, 1'(write), write ? 12'hFFC : 12'h050, 32'hFFFF_FFFF,
+                         value, error, waits, second_value, second_error, second_waits);
+        if (error || waits == 0 || value !== status) begin
+          fail($sformatf("STATUS read ahead of an unlisted %s: error %0b after %0d wait states, data 0x%08h",
+                         kind, error, waits, value));
+        end
+        if (!second_error || second_waits != 0 || (!write && second_value != 0)) begin
+          fail($sformatf("unlisted %s behind a STATUS read: error %0b after %0d wait states, data 0x%08h",
+                         kind, second_error, second_waits, second_value));
+        end
+        read_register(ADDR_LINK, value);
+        expect_equal("LINK right after an unlisted access behind a STATUS read", value, 0);
+      end
+      check_kept_registers("after unlisted accesses behind a core read", status);
+
+      // Fabric reset in the first ERROR cycle. It comes before the master samples that cycle, so
+      // the master gives the transfer up instead of judging a response that the reset cut short.
+      for (int write = 0; write < 2; write++) begin
+        write_register(ADDR_IND_HI, 32'hC0DE_F00D);
+        fork
+          access(1'(write), 12'h03C, 32'hFFFF_FFFF, value, error, waits);
+          begin
+            wait (hsel === 1'b1);
+            @(posedge hclk);
+            #((0.1 + 0.4 * write) * hclk_period);
+            if (hresp !== 1'b1 || hreadyout !== 1'b0) begin
+              fail($sformatf("no first ERROR cycle under way at the fabric reset (hresp %b, hreadyout %b)",
+                             hresp, hreadyout));
+            end
+            fabric_reset(RESET_NS);
+          end
+        join
+        read_register(ADDR_IND_HI, value);
+        expect_equal("IND_HI read first after a fabric reset in an ERROR response", value, 0);
+        check_registers_at_reset("after a fabric reset in an ERROR response");
+      end
+      access(1'b0, 12'h03C, '0, value, error, waits);
+      if (!error) fail("unlisted read after a fabric reset answered OKAY");
+    endtask
+
     task automatic test_ahb();
       logic [31:0] value;
       logic [31:0] unused;
@@ -1766,13 +1884,12 @@ module mce_tb;
       expect_equal("UPDATES at reset", value, 0);
       read_register(ADDR_CYCLES, value);
       expect_equal("CYCLES at reset", value, 0);
-      for (logic [11:0] address = 12'h024; address <= 12'h02C; address += 4) begin
-        check_register(address, 32'hA5A5_5A5A, 0);
-      end
-      check_register(12'h03C, 32'hFFFF_FFFF, 0);
-      check_register(12'h050, 32'hFFFF_FFFF, 0);
-      check_register(12'h400, 32'h1234_5678, 0);
-      check_register(12'hFFC, 32'hFFFF_FFFF, 0);
+      check_register(ADDR_LINK, 32'hFFFF_FFFF, 0);
+      check_register(ADDR_STATUS, 32'hFFFF_FFFF, 0);
+      check_register(ADDR_LEVELS, 32'hFFFF_FFFF, 0);
+      check_register(ADDR_UPDATES, 32'hFFFF_FFFF, 0);
+      check_register(ADDR_CYCLES, 32'hFFFF_FFFF, 0);
+      check_unlisted();
 
       // Fields
       check_register(ADDR_CTRL, 32'hFFFF_FFF8, 0);
