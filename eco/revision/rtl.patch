--- a/rtl/xdc_config.sv
+++ b/rtl/xdc_config.sv
@@ -126,7 +126,7 @@
               parse_d       = EXPECT_REGISTER;
             end
             OP_READ_REGISTER: begin
-              command_error = index > {8'd0, REG_OFIFO_ACCESSES};
+              command_error = index > {8'd0, REG_REVISION};
               register_read = !command_error;
               parse_d       = EXPECT_COMMAND;
             end
@@ -278,6 +278,7 @@
       REG_KEY_ACCESSES:   read_value   = key_accesses_q;
       REG_TAIL_ACCESSES:  read_backend = BACKEND_TAIL;
       REG_OFIFO_ACCESSES: read_backend = BACKEND_OFIFO;
+      REG_REVISION:       read_value   = {16'd0, REVISION_VALUE};
       default:            read_value   = 32'd0;
     endcase
   end
--- a/rtl/xdc_pkg.sv
+++ b/rtl/xdc_pkg.sv
@@ -33,6 +33,11 @@
   localparam logic [7:0] REG_KEY_ACCESSES   = 8'h09;
   localparam logic [7:0] REG_TAIL_ACCESSES  = 8'h0A;
   localparam logic [7:0] REG_OFIFO_ACCESSES = 8'h0B;
+  localparam logic [7:0] REG_REVISION       = 8'h0C;
+
+  // REVISION reads the base-layer revision in bits 15:8 and the metal revision in bits 7:0.
+  // Each metal-only change raises the metal revision.
+  localparam logic [15:0] REVISION_VALUE = 16'h0101;
 
   // Descriptors from the front end to the back end
   typedef enum logic [1:0] {
