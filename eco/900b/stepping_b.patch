Stepping B of the 900 MHz grade: configuration registers

diff --git a/model/lugger_iq_model.py b/model/lugger_iq_model.py
index 1e3bc78..9cab332 100644
--- a/model/lugger_iq_model.py
+++ b/model/lugger_iq_model.py
@@ -11,7 +11,7 @@ ROWS = 64
 REGISTERS = 256
 LOAD_PORTS = 2
 DELAY_STAGES = 4
-IDENT = 0x1A7
+IDENT = 0x1A8
 WATERMARK_MIN = 4
 
 ADDRESS_PORT_ENABLE = 0
@@ -576,7 +576,8 @@ class LuggerIqModel:
             value = IDENT
         else:
             missing = 1
-            errors |= 1 << ERROR_ADDRESS
+            if write:
+                errors |= 1 << ERROR_ADDRESS
 
         # let errors of this cycle win over the clear
         self.error = (self.error & ~clear) | errors
diff --git a/model/test_model.py b/model/test_model.py
index 24a4e43..3936212 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -476,7 +476,7 @@ def test_configuration_format():
     harness = started()
     response = cfg_read(harness, 3)
     print(f"  response {response:#06x}")
-    assert response == 0x31A7
+    assert response == 0x31A8
 
     print("configuration: watermark writes out of range are clamped and flagged")
     assert cfg_write(harness, 1, 2) == 0x1004
@@ -484,13 +484,18 @@ def test_configuration_format():
     assert cfg_write(harness, 1, 7) == 0x1007
     assert cfg_read(harness, 2) == 0x2040
 
-    print("configuration: address 5 has no register")
-    assert cfg_read(harness, 5) == 0xD000
+    print("configuration: reads of addresses 4 to 7 leave ERROR as it was")
+    for address in range(4, 8):
+        assert cfg_read(harness, address) == 0x8000 | address << 12
+        assert cfg_read(harness, 2) == 0x2040
+
+    print("configuration: a write to address 5 sets ERROR bit 7")
+    assert cfg_write(harness, 5, 0xABC) == 0xD000
     assert cfg_read(harness, 2) == 0x20C0
 
     print("configuration: write 1 to clear bit 6, IDENT ignores writes, PORT_ENABLE keeps 4 bits")
     assert cfg_write(harness, 2, 0x040) == 0x2080
-    assert cfg_write(harness, 3, 0x123) == 0x31A7
+    assert cfg_write(harness, 3, 0x123) == 0x31A8
     assert cfg_write(harness, 0, 0xFF5) == 0x0005
 
     print("configuration: the response waits for cfg_out_ready, one request in flight")
diff --git a/rtl/lq_config.sv b/rtl/lq_config.sv
index 2104316..1d1a083 100644
--- a/rtl/lq_config.sv
+++ b/rtl/lq_config.sv
@@ -25,7 +25,7 @@ module lq_config #(
     localparam logic [2:0]  ADDRESS_WATERMARK   = 3'd1;
     localparam logic [2:0]  ADDRESS_ERROR       = 3'd2;
     localparam logic [2:0]  ADDRESS_IDENT       = 3'd3;
-    localparam logic [11:0] IDENT               = 12'h1A7;
+    localparam logic [11:0] IDENT               = 12'h1A8;
     localparam logic [11:0] WATERMARK_MIN       = 12'd4;
     localparam logic [11:0] WATERMARK_MAX       = 12'(ENTRIES);
 
@@ -90,7 +90,7 @@ module lq_config #(
         error_set      = '0;
         error_set[5:0] = bus_error;
         error_set[6]   = request_taken && request_write && request_address == ADDRESS_WATERMARK && (watermark_low || watermark_high);
-        error_set[7]   = request_taken && address_unknown;
+        error_set[7]   = request_taken && request_write && address_unknown;
         error_set[8]   = load_conflict;
     end
 
diff --git a/tb/lugger_iq_tb.sv b/tb/lugger_iq_tb.sv
index b52b4eb..d6eeb0d 100644
--- a/tb/lugger_iq_tb.sv
+++ b/tb/lugger_iq_tb.sv
@@ -8,7 +8,7 @@ module lugger_iq_tb;
     localparam int          ENTRIES     = 12;
     localparam int          REGS        = 256;
     localparam longint      NEVER       = -1000;
-    localparam logic [11:0] IDENT_VALUE = 12'h1A7;
+    localparam logic [11:0] IDENT_VALUE = 12'h1A8;
 
     // producer kinds in the operand table
     localparam int ALU  = 0;
@@ -1001,7 +1001,7 @@ module lugger_iq_tb;
                 default: ;
             endcase
         end
-        if (cfg_taken && address >= 4) begin
+        if (cfg_taken && write && address >= 4) begin
             error_new[7] = 1'b1;
         end
         error_next = (m_error & ~error_clear) | error_new;
@@ -1862,16 +1862,21 @@ module lugger_iq_tb;
         post(1'b0, 0, 0, 16'h000F);
         post(1'b0, 1, 0, 16'h1004);
         post(1'b0, 2, 0, 16'h2000);
-        post(1'b0, 3, 0, 16'h31A7);
+        post(1'b0, 3, 0, 16'h31A8);
+        post(1'b1, 3, 'h000, 16'h31A8);
+
+        // Addresses with no register: a read leaves ERROR as it was, a write sets bit 7
         for (int address = 4; address < 8; address++) begin
             post(1'b0, address, 0, 16'h8000 | (address << 12));
+            post(1'b0, 2, 0, 16'h2000);
+            post(1'b1, address, 'hFFF, 16'h8000 | (address << 12));
+            post(1'b0, 2, 0, 16'h2080);
+            post(1'b0, address, 0, 16'h8000 | (address << 12));
+            post(1'b0, 2, 0, 16'h2080);
+            post(1'b1, 2, 'h080, 16'h2000);
         end
-        post(1'b0, 2, 0, 16'h2080);
-        post(1'b1, 2, 'h080, 16'h2000);
-        post(1'b1, 3, 'h000, 16'h31A7);
-        post(1'b1, 6, 'hFFF, 16'hE000);
-        post(1'b1, 2, 'h080, 16'h2000);
         settle();
+        $display("bench: addresses 4 to 7 read and written by cycle %0d", cyc);
 
         // Port enables change while entries wait
         k_load = 80;
@@ -1917,7 +1922,7 @@ module lugger_iq_tb;
 
         // Ring back-pressure with the next request waiting
         out_ready_force = 0;
-        post(1'b0, 3, 0, 16'h31A7);
+        post(1'b0, 3, 0, 16'h31A8);
         post(1'b0, 1, 0, 16'h1005);
         run(12);
         out_ready_force = -1;
@@ -2004,10 +2009,11 @@ module lugger_iq_tb;
 
         // Addresses with no register
         post(1'b0, 5, 0, 16'hD000);
+        post(1'b0, 2, 0, 16'h2000);
         post(1'b1, 7, 'hABC, 16'hF000);
         post(1'b0, 2, 0, 16'h2080);
         post(1'b1, 2, 'h080, 16'h2000);
-        post(1'b1, 3, 0, 16'h31A7);
+        post(1'b1, 3, 0, 16'h31A8);
         settle();
 
         // An error in the cycle of its own clear wins over the clear
