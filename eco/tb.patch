diff --git a/tb/mce_ahb_master.sv b/tb/mce_ahb_master.sv
index 7325602..ff593fe 100644
--- a/tb/mce_ahb_master.sv
+++ b/tb/mce_ahb_master.sv
@@ -19,9 +19,13 @@ module mce_ahb_master (
   int  wait_limit;
   int  errors;
   int  transfers;
-  bit  abandon;        // set while the fabric is reset, so that a waiting transfer gives up
+  bit  abandon;        // set while the fabric is reset, so that a transfer in its data phase gives up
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
@@ -82,7 +110,9 @@ module mce_ahb_master (
 
   // SINGLE TRANSFER
   // Waits are data-phase cycles with hreadyout low and hresp low. An ERROR must come as two
-  // cycles, the first with hreadyout low.
+  // cycles, the first with hreadyout low. A fabric reset seen at any data-phase sample gives the
+  // transfer up, even at one that finds hreadyout high, because a reset after the sample of an
+  // ERROR's first cycle ends the response with the reset values of hreadyout and hresp.
   task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                           input logic [31:0] data, output logic [31:0] read_data,
                           output bit error, output int waits);
@@ -95,36 +125,46 @@ module mce_ahb_master (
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
-    while (hreadyout !== 1'b1) begin
+    while (hreadyout !== 1'b1 || abandon) begin
       if (abandon) begin
         error = 1'b1;
         end_time = $realtime;
diff --git a/tb/mce_tb.sv b/tb/mce_tb.sv
index 8a48871..2842b24 100644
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
 
@@ -1389,6 +1392,99 @@ module mce_tb;
       write_register(ADDR_ALIGN, 32'h0003_0A05);
       read_register(ADDR_ALIGN, value);
       expect_equal("ALIGN written after a fabric reset", value, 32'h0003_0A05);
+
+      check_release_window();
+    endtask
+
+    // The register block leaves reset at the second hclk edge after hresetn rises. A transfer
+    // whose address phase falls on edge 1, 2 or 3 after the rise is placed here, and the edge is
+    // checked against the master's record of it.
+    task automatic access_at_release(input int edge_number, input bit write, input logic [11:0] address,
+                                     input logic [31:0] data, output logic [31:0] read_data, output bit error,
+                                     output int waits);
+      realtime release_edge;
+      hresetn = 1'b0;
+      #(RESET_NS);
+      @(posedge hclk);
+      #(0.2);
+      fork
+        begin
+          repeat (edge_number - 1) @(posedge hclk);
+          #(0.2);
+          access(write, address, data, read_data, error, waits);
+        end
+        begin
+          @(posedge hclk);
+          release_edge = $realtime;
+          #(0.2);
+          hresetn = 1'b1;
+        end
+      join
+      fabric_ctrl = 0;
+      if (ahb.address_time - release_edge < (edge_number - 0.5) * hclk_period ||
+          ahb.address_time - release_edge > (edge_number + 0.5) * hclk_period) begin
+        fail($sformatf("address phase of 0x%03h %0.1f ns after the edge before release, not at edge %0d",
+                       address, ahb.address_time - release_edge, edge_number));
+      end
+    endtask
+
+    task automatic check_release_window();
+      logic [31:0] build;
+      logic [31:0] value;
+      logic [31:0] unused;
+      bit error;
+      int waits;
+      string what;
+
+      read_register(ADDR_BUILD, build);
+
+      // Ignored with OKAY at the first two edges, listed or not
+      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
+        what = $sformatf("at edge %0d after hresetn rises", edge_number);
+        access_at_release(edge_number, 1'b0, ADDR_BUILD, '0, value, error, waits);
+        if (error || waits != 0 || value != 0) begin
+          fail($sformatf("BUILD read %s: error %0b after %0d wait states, data 0x%08h", what, error, waits, value));
+        end
+        access_at_release(edge_number, 1'b0, 12'h03C, '0, value, error, waits);
+        if (error || waits != 0 || value != 0) begin
+          fail($sformatf("read of unlisted 0x03C %s: error %0b after %0d wait states, data 0x%08h", what, error,
+                         waits, value));
+        end
+        access_at_release(edge_number, 1'b1, 12'h050, 32'hFFFF_FFFF, unused, error, waits);
+        if (error || waits != 0) begin
+          fail($sformatf("write to unlisted 0x050 %s: error %0b after %0d wait states", what, error, waits));
+        end
+        check_registers_at_reset({"after an unlisted write ", what});
+        access_at_release(edge_number, 1'b1, ADDR_GAIN, 32'h0012_3456, unused, error, waits);
+        if (error || waits != 0) begin
+          fail($sformatf("GAIN write %s: error %0b after %0d wait states", what, error, waits));
+        end
+        check_registers_at_reset({"after a GAIN write ", what});
+      end
+
+      // Answered from the third edge on
+      what = "at edge 3 after hresetn rises";
+      access_at_release(3, 1'b0, ADDR_BUILD, '0, value, error, waits);
+      if (error || waits != 0 || value != build) begin
+        fail($sformatf("BUILD read %s: error %0b after %0d wait states, data 0x%08h", what, error, waits, value));
+      end
+      access_at_release(3, 1'b0, 12'h03C, '0, value, error, waits);
+      if (!error || waits != 0 || value != 0) begin
+        fail($sformatf("read of unlisted 0x03C %s: error %0b after %0d wait states, data 0x%08h", what, error,
+                       waits, value));
+      end
+      access_at_release(3, 1'b1, 12'h050, 32'hFFFF_FFFF, unused, error, waits);
+      if (!error || waits != 0) begin
+        fail($sformatf("write to unlisted 0x050 %s: error %0b after %0d wait states", what, error, waits));
+      end
+      check_registers_at_reset({"after an unlisted write ", what});
+      access_at_release(3, 1'b1, ADDR_GAIN, 32'h0012_3456, unused, error, waits);
+      if (error || waits != 0) begin
+        fail($sformatf("GAIN write %s: error %0b after %0d wait states", what, error, waits));
+      end
+      read_register(ADDR_GAIN, value);
+      expect_equal({"GAIN written ", what}, value, 32'h0012_3456);
+      wait_link_idle();
     endtask
 
     // TEST: BOTH RESETS
@@ -1691,6 +1787,14 @@ module mce_tb;
       lane0_offset = 0;
       write_align();
 
+      check_held_settings();
+
+      // The frozen RTL fails this at some pop phases. Sign-off's capture run leaves it out, and the
+      // project's lane-count check runs it as a listed miss.
+      if ($test$plusargs("levels_after_stop")) begin
+        check_levels_after_stop();
+      end
+
       // A capture with no unmuted code observes no cell, and the solve clears the weights.
       codes.mute_mode = codes.MUTED;
       capture(1'b1);
@@ -1704,6 +1808,124 @@ module mce_tb;
       expect_refused(CMD_SOLVE, 1'b1, "second solve on one capture");
     endtask
 
+    // LEVELS AFTER A CAPTURE THAT A LANE DISABLE ENDED
+    // The code buffer is cleared first, so that the words that the capture stored are known. The
+    // codes move to other levels once the capture has ended, and LEVELS must hold through the reads.
+    task automatic check_levels_after_stop();
+      logic [31:0] held;
+      logic [31:0] value;
+      logic [31:0] unused;
+      int level_min;
+      int level_max;
+      bit error;
+      int waits;
+
+      set_index(SPACE_CODES, 0, 1'b1);
+      write_register(ADDR_IND_HI, 32'h0);
+      for (int n = 0; n < BUFFER_WORDS; n++) begin
+        access(1'b1, ADDR_IND_LO, 32'h0, unused, error, waits);
+      end
+      codes.mute_mode = codes.UNMUTED;
+      codes.level_low = 29;
+      codes.level_high = 34;
+      command(CMD_CAPTURE);
+      #(200.0);
+      stop_lanes();
+      #(100.0);
+      codes.level_low = 58;
+      codes.level_high = 63;
+      #(100.0);
+
+      read_register(ADDR_LEVELS, held);
+      words_read = {};
+      read_capture(0, BUFFER_WORDS);
+      capture_levels(buffer_codes, level_min, level_max);
+      expect_equal("LEVELS of a capture that a lane disable ended", held, {18'b0, 6'(level_max), 2'b0, 6'(level_min)});
+      read_register(ADDR_LEVELS, value);
+      expect_equal("LEVELS after reading the buffer of a capture that a lane disable ended", value, held);
+
+      codes.level_low = 0;
+      codes.level_high = 63;
+      start_lanes();
+      find_alignment();
+    endtask
+
+    // HELD CAPTURE SETTINGS
+    // ALIGN is rewritten, D, p and both word offsets, while a capture runs. That capture must hold
+    // the settings of its start and the next must take the new ones. The lanes start aligned with
+    // both word offsets at 0.
+    task automatic check_held_settings();
+      logic [31:0] status;
+      int start_delay;
+      int start_position;
+      int new_delay;
+      int new_position;
+      int new_offset [2];
+      longint start_codes;
+      longint first_group;   // lane group popped in the first pop period of the capture
+      longint expected_group;
+      bit found;
+
+      start_delay = align_delay;
+      start_position = align_position;
+      new_delay = (align_delay < 60) ? align_delay + 3 : align_delay - 3;
+      new_position = (align_position + 7) % 16;
+      new_offset = '{1, 2};
+
+      capture_edge = codes.edges;
+      command(CMD_CAPTURE);
+      align_delay = new_delay;
+      align_position = new_position;
+      lane0_offset = new_offset[0];
+      lane1_offset = new_offset[1];
+      write_align();
+      read_status(status);
+      if (!status[ST_CAPTURE]) begin
+        fail($sformatf("capture ended before ALIGN was rewritten (STATUS 0x%08h)", status));
+      end
+      wait_status(32'h30, 32'h20, 4000.0 + 32.0 * 63, "capture with ALIGN rewritten did not finish", status);
+      if (!status[ST_FIT]) begin
+        fail($sformatf("an ALIGN write during a capture left it unfit (STATUS 0x%08h)", status));
+      end
+      words_read = {};
+      read_capture(0, 8);
+      read_capture(BUFFER_WORDS - 8, 8);
+      align_delay = start_delay;
+      align_position = start_position;
+      check_aligned("capture with ALIGN rewritten while it ran");
+
+      // The next capture, with the new settings
+      align_delay = new_delay;
+      align_position = new_position;
+      capture(1'b1);
+      words_read = {};
+      read_capture(0, 8);
+      read_capture(BUFFER_WORDS - 8, 8);
+      locate_capture(found);
+      if (found) begin
+        start_codes = found_code_start - longint'(new_position) + DECODER_CODES + longint'(feedback.loop_delay)
+                      - longint'(alignment_residue);
+        if (start_codes % 16 != 0) begin
+          fail($sformatf("capture after an ALIGN rewrite starts its codes at %0d with p %0d, off the pop cadence",
+                         found_code_start, new_position));
+        end
+        first_group = start_codes / 16;
+        for (int lane = 0; lane < 2; lane++) begin
+          expected_group = first_group + longint'(new_delay) - longint'(new_offset[lane]);
+          if (!lane_window_matches(lane, expected_group)) begin
+            fail($sformatf("capture after an ALIGN rewrite: lane %0d samples are %0d groups from D %0d and word offset %0d",
+                           lane, found_group[lane] - expected_group, new_delay, new_offset[lane]));
+          end
+        end
+      end
+
+      align_delay = start_delay;
+      align_position = start_position;
+      lane0_offset = 0;
+      lane1_offset = 0;
+      write_align();
+    endtask
+
     // TEST: AHB
     task automatic check_registers_at_reset(input string what);
       logic [31:0] value;
@@ -1734,6 +1956,131 @@ module mce_tb;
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
+      bit write_access;
+      real reset_fraction;   // of the hclk period, from the edge that starts the ERROR response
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
+      // Fabric reset in the first ERROR cycle, before and after the master samples that cycle.
+      // Either way the master gives the transfer up instead of judging a response that the reset
+      // cut short.
+      for (int step = 0; step < 4; step++) begin
+        write_access = 1'(step % 2);
+        reset_fraction = (step < 2) ? 0.1 + 0.4 * step : 0.9;
+        write_register(ADDR_IND_HI, 32'hC0DE_F00D);
+        fork
+          access(write_access, 12'h03C, 32'hFFFF_FFFF, value, error, waits);
+          begin
+            wait (hsel === 1'b1);
+            @(posedge hclk);
+            #(reset_fraction * hclk_period);
+            if (hresp !== 1'b1 || hreadyout !== 1'b0) begin
+              fail($sformatf("no first ERROR cycle under way at the fabric reset (hresp %b, hreadyout %b)",
+                             hresp, hreadyout));
+            end
+            fabric_reset(RESET_NS);
+          end
+        join
+        if (!error) begin
+          kind = write_access ? "write" : "read";
+          fail($sformatf("unlisted %s cut by a fabric reset %0.1f ns into its first ERROR cycle answered OKAY",
+                         kind, reset_fraction * hclk_period));
+        end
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
@@ -1766,13 +2113,12 @@ module mce_tb;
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
