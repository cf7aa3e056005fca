--- a/rtl/cabac_lane_config.sv
+++ b/rtl/cabac_lane_config.sv
@@ -19,6 +19,7 @@ module cabac_lane_config (
   output logic         six_param_affine_enabled,
   output logic         mmvd_enabled,
   output logic         gpm_enabled,
+  output logic         smvd_enabled,
 
   output logic         init_valid,
   input  logic         init_ready,
@@ -88,6 +89,7 @@ module cabac_lane_config (
     six_param_affine_enabled <= config_data[97];
     mmvd_enabled <= config_data[96];
     gpm_enabled <= config_data[95];
+    smvd_enabled <= config_data[93];
   end
 
   // Walk the entries of the init packet at the queue head
--- a/rtl/cabac_lane.sv
+++ b/rtl/cabac_lane.sv
@@ -64,6 +64,7 @@ module cabac_lane #(
   logic         six_param_affine_enabled;
   logic         mmvd_enabled;
   logic         gpm_enabled;
+  logic         smvd_enabled;
   logic         init_valid;
   logic         init_ready;
   logic [8:0]   init_index;
@@ -175,6 +176,7 @@ module cabac_lane #(
     .six_param_affine_enabled    (six_param_affine_enabled),
     .mmvd_enabled                (mmvd_enabled),
     .gpm_enabled                 (gpm_enabled),
+    .smvd_enabled                (smvd_enabled),
     .init_valid                  (init_valid),
     .init_ready                  (init_ready),
     .init_index                  (init_index),
@@ -202,6 +204,7 @@ module cabac_lane #(
     .six_param_affine_enabled    (six_param_affine_enabled),
     .mmvd_enabled                (mmvd_enabled),
     .gpm_enabled                 (gpm_enabled),
+    .smvd_enabled                (smvd_enabled),
     .lookup_ready                (lookup_ready),
     .lookup_take                 (lookup_take),
     .lookup_x0                   (lookup_x0),
--- a/rtl/cabac_motion_binarizer.sv
+++ b/rtl/cabac_motion_binarizer.sv
@@ -23,6 +23,7 @@ module cabac_motion_binarizer (
   input  logic         six_param_affine_enabled,
   input  logic         mmvd_enabled,
   input  logic         gpm_enabled,
+  input  logic         smvd_enabled,
 
   input  logic         lookup_ready,
   output logic         lookup_take,
@@ -158,6 +159,7 @@ module cabac_motion_binarizer (
   localparam logic [8:0] CONTEXT_MVP = 9'd28;
   localparam logic [8:0] CONTEXT_GREATER0 = 9'd29;
   localparam logic [8:0] CONTEXT_GREATER1 = 9'd30;
+  localparam logic [8:0] CONTEXT_SYM_MVD = 9'd31;
 
   // Queue head, where a CU waits for its neighbour flags
   logic [1:0]  head_kind;
@@ -200,6 +202,7 @@ module cabac_motion_binarizer (
   logic [2:0]  active_gpm0_count;
   logic [1:0]  active_gpm1_count;
   logic [3:0]  active_ref_count [2];
+  logic        active_sym_mvd;
 
   // Plan of the CU at the queue head
   logic [SLOTS-1:0] plan_mask;
@@ -230,6 +233,8 @@ module cabac_motion_binarizer (
   logic [1:0]  plan_gpm1_count;
   logic [2:0]  plan_idc_increment;
   logic [1:0]  plan_points;
+  logic        plan_sym_mvd_coded;
+  logic        plan_sym_mvd;
 
   // MVD preparation from the packet at the queue head
   logic [2:0]  mvds_owed;
@@ -283,7 +288,8 @@ module cabac_motion_binarizer (
   assign head = cu_data[122:64];
   assign head_cu = cu_valid && head_kind == KIND_CU;
   assign head_points = head.affine ? (head.affine_type ? 3'd3 : 3'd2) : 3'd1;
-  assign head_mvds = !plan_p_or_b || !plan_amvp ? 3'd0 : plan_idc == PRED_BI ? {head_points[1:0], 1'b0} : head_points;
+  assign head_mvds = !plan_p_or_b || !plan_amvp ? 3'd0
+                   : plan_idc == PRED_BI && !plan_sym_mvd ? {head_points[1:0], 1'b0} : head_points;
 
   // Pop the head into the coding registers, the MVD preparation or the lane configuration
   assign config_valid = cu_valid && head_kind[1] && (head_kind == KIND_INIT || !active_valid);
@@ -356,6 +362,11 @@ module cabac_motion_binarizer (
   assign plan_points = head_points[1:0];
   assign plan_idc_increment = plan_size_sum > 4'd5 ? 3'd7 - 3'((plan_size_sum + 4'd1) >> 1) : 3'd5;
 
+  // Qualify sym_mvd_flag (CU packet bit 63) once, for the bin, the mask and the count of differences alike.
+  // The packet's bit is ignored wherever the flag is not coded.
+  assign plan_sym_mvd_coded = smvd_enabled && plan_p_or_b && plan_amvp && plan_idc == PRED_BI && !head.affine;
+  assign plan_sym_mvd = plan_sym_mvd_coded && cu_data[63];
+
   // Count the bypass bins that follow the first context-coded bins
   always_comb begin
     logic [2:0] limit;
@@ -424,16 +435,17 @@ module cabac_motion_binarizer (
     plan_mask[SLOT_IDC_0] = plan_p_or_b && plan_amvp && plan_b;
     plan_mask[SLOT_IDC_1] = plan_mask[SLOT_IDC_0] && plan_size_sum > 4'd5 && plan_idc != PRED_BI;
     plan_mask[SLOT_AFFINE] = plan_p_or_b && plan_amvp && affine_enabled && plan_width16 && plan_height16;
-    plan_mask[SLOT_AFFINE_TYPE] = plan_p_or_b && plan_amvp && head.affine && six_param_affine_enabled;
+    plan_mask[SLOT_AFFINE_TYPE] = (plan_p_or_b && plan_amvp && head.affine && six_param_affine_enabled)
+                                || plan_sym_mvd_coded;
     for (int index = 0; index < 2; index++) begin
       used = plan_p_or_b && plan_list_used[index];
       base = index == 0 ? SLOT_LIST0 : SLOT_LIST1;
-      plan_mask[base + LIST_REF_0] = used && plan_num_ref[index] > 4'd1;
-      plan_mask[base + LIST_REF_1] = used && plan_num_ref[index] > 4'd2 && plan_ref_idx[index] != 4'd0;
-      plan_mask[base + LIST_REF_SUFFIX_0] = used && plan_ref_count[index] != 4'd0;
-      plan_mask[base + LIST_REF_SUFFIX_1] = used && plan_ref_count[index] > 4'd4;
-      plan_mask[base + LIST_REF_SUFFIX_2] = used && plan_ref_count[index] > 4'd8;
-      plan_mask[base + LIST_MVD] = used;
+      plan_mask[base + LIST_REF_0] = used && !plan_sym_mvd && plan_num_ref[index] > 4'd1;
+      plan_mask[base + LIST_REF_1] = used && !plan_sym_mvd && plan_num_ref[index] > 4'd2 && plan_ref_idx[index] != 4'd0;
+      plan_mask[base + LIST_REF_SUFFIX_0] = used && !plan_sym_mvd && plan_ref_count[index] != 4'd0;
+      plan_mask[base + LIST_REF_SUFFIX_1] = used && !plan_sym_mvd && plan_ref_count[index] > 4'd4;
+      plan_mask[base + LIST_REF_SUFFIX_2] = used && !plan_sym_mvd && plan_ref_count[index] > 4'd8;
+      plan_mask[base + LIST_MVD] = used && (index == 0 || !plan_sym_mvd);
       plan_mask[base + LIST_MVP] = used;
     end
   end
@@ -488,6 +500,7 @@ module cabac_motion_binarizer (
     active_gpm1_count <= plan_gpm1_count;
     active_ref_count[0] <= plan_ref_count[0];
     active_ref_count[1] <= plan_ref_count[1];
+    active_sym_mvd <= plan_sym_mvd;
   end
 
   // Prepare one difference a cycle, popping the packet after its last used slot
@@ -700,7 +713,13 @@ module cabac_motion_binarizer (
       end
       6'(SLOT_IDC_1): emit_payload = context_bin(CONTEXT_IDC + 9'd5, active_idc == PRED_L1);
       6'(SLOT_AFFINE): emit_payload = context_bin(CONTEXT_AFFINE + 9'(active_affine_increment), active_affine);
-      6'(SLOT_AFFINE_TYPE): emit_payload = context_bin(CONTEXT_AFFINE_TYPE, active_affine_type);
+      6'(SLOT_AFFINE_TYPE): begin
+        if (active_affine) begin
+          emit_payload = context_bin(CONTEXT_AFFINE_TYPE, active_affine_type);
+        end else begin
+          emit_payload = context_bin(CONTEXT_SYM_MVD, active_sym_mvd);
+        end
+      end
       6'(SLOT_LIST0 + LIST_REF_0), 6'(SLOT_LIST1 + LIST_REF_0): begin
         emit_payload = context_bin(CONTEXT_REF_IDX, ref_idx != 4'd0);
       end
