--- a/rtl/cabac_lane.sv
+++ b/rtl/cabac_lane.sv
@@ -64,6 +64,7 @@
   logic         six_param_affine_enabled;
   logic         mmvd_enabled;
   logic         gpm_enabled;
+  logic         mvd_l1_zero;
   logic         init_valid;
   logic         init_ready;
   logic [8:0]   init_index;
@@ -175,6 +176,7 @@
     .six_param_affine_enabled    (six_param_affine_enabled),
     .mmvd_enabled                (mmvd_enabled),
     .gpm_enabled                 (gpm_enabled),
+    .mvd_l1_zero                 (mvd_l1_zero),
     .init_valid                  (init_valid),
     .init_ready                  (init_ready),
     .init_index                  (init_index),
@@ -202,6 +204,7 @@
     .six_param_affine_enabled    (six_param_affine_enabled),
     .mmvd_enabled                (mmvd_enabled),
     .gpm_enabled                 (gpm_enabled),
+    .mvd_l1_zero                 (mvd_l1_zero),
     .lookup_ready                (lookup_ready),
     .lookup_take                 (lookup_take),
     .lookup_x0                   (lookup_x0),
--- a/rtl/cabac_lane_config.sv
+++ b/rtl/cabac_lane_config.sv
@@ -19,6 +19,7 @@
   output logic         six_param_affine_enabled,
   output logic         mmvd_enabled,
   output logic         gpm_enabled,
+  output logic         mvd_l1_zero,
 
   output logic         init_valid,
   input  logic         init_ready,
@@ -88,6 +89,7 @@
     six_param_affine_enabled <= config_data[97];
     mmvd_enabled <= config_data[96];
     gpm_enabled <= config_data[95];
+    mvd_l1_zero <= config_data[94];
   end
 
   // Walk the entries of the init packet at the queue head
--- a/rtl/cabac_motion_binarizer.sv
+++ b/rtl/cabac_motion_binarizer.sv
@@ -23,6 +23,7 @@
   input  logic         six_param_affine_enabled,
   input  logic         mmvd_enabled,
   input  logic         gpm_enabled,
+  input  logic         mvd_l1_zero,
 
   input  logic         lookup_ready,
   output logic         lookup_take,
@@ -220,6 +221,7 @@
   logic [3:0]  plan_size_sum;
   logic        plan_regular_allowed;
   logic        plan_list_used [2];
+  logic        plan_l1_mvds;
   logic [3:0]  plan_num_ref [2];
   logic [3:0]  plan_ref_idx [2];
   logic [3:0]  plan_ref_count [2];
@@ -283,7 +285,10 @@
   assign head = cu_data[122:64];
   assign head_cu = cu_valid && head_kind == KIND_CU;
   assign head_points = head.affine ? (head.affine_type ? 3'd3 : 3'd2) : 3'd1;
-  assign head_mvds = !plan_p_or_b || !plan_amvp ? 3'd0 : plan_idc == PRED_BI ? {head_points[1:0], 1'b0} : head_points;
+  assign head_mvds = !plan_p_or_b || !plan_amvp ? 3'd0 : plan_idc == PRED_BI && plan_l1_mvds ? {head_points[1:0], 1'b0} : head_points;
+
+  // A PRED_BI CU codes no list-1 MVD while mvd_l1_zero is set
+  assign plan_l1_mvds = !(mvd_l1_zero && plan_idc == PRED_BI);
 
   // Pop the head into the coding registers, the MVD preparation or the lane configuration
   assign config_valid = cu_valid && head_kind[1] && (head_kind == KIND_INIT || !active_valid);
@@ -433,7 +438,7 @@
       plan_mask[base + LIST_REF_SUFFIX_0] = used && plan_ref_count[index] != 4'd0;
       plan_mask[base + LIST_REF_SUFFIX_1] = used && plan_ref_count[index] > 4'd4;
       plan_mask[base + LIST_REF_SUFFIX_2] = used && plan_ref_count[index] > 4'd8;
-      plan_mask[base + LIST_MVD] = used;
+      plan_mask[base + LIST_MVD] = used && (index == 0 || plan_l1_mvds);
       plan_mask[base + LIST_MVP] = used;
     end
   end
