diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 592ec87..7a34038 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -24,6 +24,7 @@ module apb_regs (
   output logic [11:0] cfg_num_lines,
   output logic [9:0]  cfg_v1,
   output logic [9:0]  cfg_v2,
+  output logic [3:0][9:0] cfg_code_max,   // B, G, R, W
   input  logic        st_running,
   input  logic        st_batch_open,
   input  logic        st_retired,
@@ -43,11 +44,16 @@ module apb_regs (
   localparam logic [11:0] ADDR_NUM_LINES  = 12'h018;
   localparam logic [11:0] ADDR_SENSE_V    = 12'h01C;
   localparam logic [11:0] ADDR_RETIRED    = 12'h020;
+  localparam logic [11:0] ADDR_CODE_MAX_W = 12'h024;
+  localparam logic [11:0] ADDR_CODE_MAX_R = 12'h028;
+  localparam logic [11:0] ADDR_CODE_MAX_G = 12'h02C;
+  localparam logic [11:0] ADDR_CODE_MAX_B = 12'h030;
 
   localparam logic [31:0] ID_VALUE        = 32'h4F43_4D50;
   localparam logic [11:0] NUM_LINES_RESET = 12'd2160;
   localparam logic [9:0]  V1_RESET        = 10'd400;
   localparam logic [9:0]  V2_RESET        = 10'd700;
+  localparam logic [9:0]  CODE_MAX_RESET  = 10'd1023;
 
   // APB side
   logic        apb_up;
@@ -90,6 +96,7 @@ module apb_regs (
   logic [9:0]  sense_v2;
   logic [3:0]  error_flags;   // AXI, SENSE, EOL, SOF
   logic [15:0] retired;
+  logic [3:0][9:0] code_max;  // B, G, R, W
 
   // decode
   logic [31:0] read_data;
@@ -253,6 +260,22 @@ module apb_regs (
       ADDR_RETIRED: begin
         read_data[15:0] = retired;
       end
+      ADDR_CODE_MAX_W: begin
+        read_data[9:0] = code_max[0];
+        writable       = 1'b1;
+      end
+      ADDR_CODE_MAX_R: begin
+        read_data[9:0] = code_max[1];
+        writable       = 1'b1;
+      end
+      ADDR_CODE_MAX_G: begin
+        read_data[9:0] = code_max[2];
+        writable       = 1'b1;
+      end
+      ADDR_CODE_MAX_B: begin
+        read_data[9:0] = code_max[3];
+        writable       = 1'b1;
+      end
       default: begin
         mapped = 1'b0;
       end
@@ -284,6 +307,7 @@ module apb_regs (
       num_lines   <= NUM_LINES_RESET;
       sense_v1    <= V1_RESET;
       sense_v2    <= V2_RESET;
+      code_max    <= {4{CODE_MAX_RESET}};
     end
     else if (write) begin
       case (hold_addr)
@@ -304,6 +328,18 @@ module apb_regs (
           sense_v1 <= hold_wdata[9:0];
           sense_v2 <= hold_wdata[25:16];
         end
+        ADDR_CODE_MAX_W: begin
+          code_max[0] <= hold_wdata[9:0];
+        end
+        ADDR_CODE_MAX_R: begin
+          code_max[1] <= hold_wdata[9:0];
+        end
+        ADDR_CODE_MAX_G: begin
+          code_max[2] <= hold_wdata[9:0];
+        end
+        ADDR_CODE_MAX_B: begin
+          code_max[3] <= hold_wdata[9:0];
+        end
         default: begin
         end
       endcase
@@ -333,5 +369,6 @@ module apb_regs (
   assign cfg_num_lines  = num_lines;
   assign cfg_v1         = sense_v1;
   assign cfg_v2         = sense_v2;
+  assign cfg_code_max   = code_max;
 
 endmodule
diff --git a/rtl/ocmp.sv b/rtl/ocmp.sv
index d54e357..01eb994 100644
--- a/rtl/ocmp.sv
+++ b/rtl/ocmp.sv
@@ -112,6 +112,7 @@ module ocmp
   logic [11:0] cfg_num_lines;
   logic [9:0]  cfg_v1;
   logic [9:0]  cfg_v2;
+  logic [3:0][9:0] cfg_code_max;
   logic        st_running;
   logic        st_batch_open;
   logic        st_retired;
@@ -164,6 +165,11 @@ module ocmp
   logic [3:0][9:0] lane_code;
   logic [3:0]      lane_sof;
   logic [3:0]      lane_eol;
+  logic [3:0][9:0] code_ceiling;   // ceilings of the line at the code register
+  logic [3:0][9:0] code_capped;
+  logic            in_line;
+  logic            in_line_next;
+  logic            line_stopped;
 
   // SLOT STATUS AND FILLS
   logic [3:0]        p_empty;
@@ -364,6 +370,7 @@ module ocmp
     .cfg_num_lines  (cfg_num_lines),
     .cfg_v1         (cfg_v1),
     .cfg_v2         (cfg_v2),
+    .cfg_code_max   (cfg_code_max),
     .st_running     (st_running),
     .st_batch_open  (st_batch_open),
     .st_retired     (st_retired),
@@ -480,6 +487,35 @@ module ocmp
     );
   end
 
+  // CODE CEILINGS
+  // The active ceilings load only between lines, so that a write never
+  // changes them inside a line. A line cut by a disable or a BIST drain has no
+  // eol, so it also ends once the port has closed and the lanes are empty.
+  // The flag and the ceilings are on the always-on clock to take a write made
+  // while the display is off. They may watch the lanes on the pixel clock
+  // because the pixel gate passes every edge at which lane_valid is high.
+  assign line_stopped = (drain || !cfg_enable) && pix_idle && !pix_ready;
+  assign in_line_next = lane_valid[0] ? !lane_eol[0] : in_line && !line_stopped;
+
+  always_ff @(posedge gclk_aon[0] or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      in_line      <= 1'b0;
+      code_ceiling <= {4{10'd1023}};
+    end
+    else begin
+      in_line <= in_line_next;
+      if (!in_line_next) begin
+        code_ceiling <= cfg_code_max;
+      end
+    end
+  end
+
+  always_comb begin
+    for (int c = 0; c < NUM_COLORS; c++) begin
+      code_capped[c] = (lane_code[c] < code_ceiling[c]) ? lane_code[c] : code_ceiling[c];
+    end
+  end
+
   // CODE REGISTER
   always_ff @(posedge gclk_pix[0] or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -492,7 +528,7 @@ module ocmp
       code_valid <= lane_valid[0];
       code_sof   <= lane_sof[0];
       code_eol   <= lane_eol[0];
-      code_data  <= {lane_code[3], lane_code[2], lane_code[1], lane_code[0]};
+      code_data  <= {code_capped[3], code_capped[2], code_capped[1], code_capped[0]};
     end
   end
 
