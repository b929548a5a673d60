diff -ru a/rtl/sla.sv b/rtl/sla.sv
--- a/rtl/sla.sv
+++ b/rtl/sla.sv
@@ -268,6 +268,7 @@
   logic [1:0][3:0] ans_targets;
   logic [1:0][ME-1:0] ans_match;
   logic [5:0] free_count;
+  logic new_valid;
   logic [1:0] dec_valid;
   logic [1:0] dec_msg_valid;
   logic [1:0][1:0] dec_msg_kind;
@@ -317,6 +318,7 @@
       .ans_targets(ans_targets[bank]),
       .ans_match(ans_match[bank]),
       .free_count(free_count),
+      .write_pending(new_valid),
       .entry_release(entry_release),
       .dec_valid(dec_valid[bank]),
       .dec_bus(dec_bus[bank]),
@@ -370,7 +372,6 @@
   logic [3:0] last_slot;
   logic [15:0][15:0] slot_budget;
 
-  logic new_valid;
   logic new_alloc;
   logic [IB-1:0] new_index;
   logic [3:0] new_targets;
diff -ru a/rtl/sla_tag_pipe.sv b/rtl/sla_tag_pipe.sv
--- a/rtl/sla_tag_pipe.sv
+++ b/rtl/sla_tag_pipe.sv
@@ -25,6 +25,7 @@
   input  logic [3:0] ans_targets,
   input  logic [MERGE_ENTRIES-1:0] ans_match,
   input  logic [5:0] free_count,
+  input  logic write_pending,
   input  logic [MERGE_ENTRIES-1:0] entry_release,
   output logic dec_valid,
   output logic dec_bus,
@@ -459,9 +460,11 @@
     next_way.tag = a3_op.line[33:10];
   end
 
-  // Every new entry needs two spare ones, because the other bank may take one between the sample
-  // of free_count and this operation's entry write.
-  assign retry = a3_record_block || (!a3_op.bad && busy_retry) || ((message || (allocate && victim_replace)) && (free_count < 6'd3));
+  // A decision needs one entry. free_count holds the entries free at the start of this clock; the
+  // entry write in this clock (write_pending: the other bank's decision of the last clock) can take
+  // one of them before this decision's own write in the next clock. A write that merges is counted too.
+  assign retry = a3_record_block || (!a3_op.bad && busy_retry) ||
+                 ((message || (allocate && victim_replace)) && (free_count < 6'd1 + 6'(write_pending)));
 
   // NEW ROW
   // Fenced ways are written back exactly as read, so the fence stays until the next reset.
