diff -ru a/rtl/tex_address_stage.sv b/rtl/tex_address_stage.sv
--- a/rtl/tex_address_stage.sv
+++ b/rtl/tex_address_stage.sv
@@ -22,6 +22,7 @@
   output logic [15:0][15:0]  bank_select,
   output logic [15:0][5:0]   tap_word,
   output logic [15:0]        border,
+  output logic [15:0]        border_next,
   output logic [119:0]       same_texel,
   output logic [119:0]       bank_conflict,
   output logic [1:0]         quad_slot,
@@ -69,6 +70,8 @@
     end
   end
 
+  assign border_next = tap_border;
+
   // S1 registers
   tex_clock_gate u_stage_gate (
     .clock       (clock),
diff -ru a/rtl/tex_arbiter.sv b/rtl/tex_arbiter.sv
--- a/rtl/tex_arbiter.sv
+++ b/rtl/tex_arbiter.sv
@@ -13,6 +13,7 @@
   input  logic [119:0]                 same_texel,
   input  logic [119:0]                 bank_conflict,
   input  logic [15:0]                  border,
+  input  logic [15:0]                  border_next,
   input  logic [15:0]                  offered_banks,
   input  logic [15:0]                  claim_banks,
   input  logic [1:0]                   queued,
@@ -188,11 +189,10 @@
   end
 
   // Pending mask
-  // Border taps are read like any other tap in this revision. The ECO sets
-  // skip to the border mask of the loading quad, so they never enter the
-  // pending set. A quad loads only when remaining is empty, so an OR takes
-  // the place of a select.
-  assign skip = '0;
+  // Border taps of the loading quad never enter the pending set, because
+  // the filter substitutes the border color. A quad loads only when
+  // remaining is empty, so an OR takes the place of a select.
+  assign skip = border_next;
   assign remaining = pending & ~served;
 
   always_ff @(posedge clock) begin
diff -ru a/rtl/tex_sampler.sv b/rtl/tex_sampler.sv
--- a/rtl/tex_sampler.sv
+++ b/rtl/tex_sampler.sv
@@ -66,6 +66,7 @@
   logic [15:0][15:0]           bank_select;
   logic [15:0][5:0]            tap_word;
   logic [15:0]                 border;
+  logic [15:0]                 border_next;
   logic [119:0]                same_texel;
   logic [119:0]                bank_conflict;
   logic [1:0]                  quad_slot;
@@ -172,6 +173,7 @@
     .bank_select    (bank_select),
     .tap_word       (tap_word),
     .border         (border),
+    .border_next    (border_next),
     .same_texel     (same_texel),
     .bank_conflict  (bank_conflict),
     .quad_slot      (quad_slot),
@@ -189,6 +191,7 @@
     .same_texel     (same_texel),
     .bank_conflict  (bank_conflict),
     .border         (border),
+    .border_next    (border_next),
     .offered_banks  (offered_banks),
     .claim_banks    (claim_banks),
     .queued         (queued),
