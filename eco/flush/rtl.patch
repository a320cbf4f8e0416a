diff --git a/oatmeal_stb.sv b/oatmeal_stb.sv
index 7a4a28b..8ab65f9 100644
--- a/oatmeal_stb.sv
+++ b/oatmeal_stb.sv
@@ -160,6 +160,8 @@ module oatmeal_stb #(
     logic room_own_grant_thread0;
     logic room_other_grant_thread0;
     logic drainable_thread0;
+    logic flush_request_thread0;
+    logic flush_busy_thread0;
 
     logic [IW:0] free_count_thread1;
     logic store_valid_thread1;
@@ -199,6 +201,8 @@ module oatmeal_stb #(
     logic room_own_grant_thread1;
     logic room_other_grant_thread1;
     logic drainable_thread1;
+    logic flush_request_thread1;
+    logic flush_busy_thread1;
 
     oatmeal_stb_commit_port #(.SQ_DEPTH(SQ_DEPTH)) u_commit0 (
         .clock            (clk_core),
@@ -218,7 +222,9 @@ module oatmeal_stb #(
         .store_line       (store_line_thread0),
         .weight           (weight_thread0),
         .timeout_write    (timeout_write_thread0),
-        .timeout_value    (timeout_value_thread0)
+        .timeout_value    (timeout_value_thread0),
+        .flush_request    (flush_request_thread0),
+        .flush_busy       (flush_busy_thread0)
     );
 
     oatmeal_stb_commit_port #(.SQ_DEPTH(SQ_DEPTH)) u_commit1 (
@@ -239,7 +245,9 @@ module oatmeal_stb #(
         .store_line       (store_line_thread1),
         .weight           (weight_thread1),
         .timeout_write    (timeout_write_thread1),
-        .timeout_value    (timeout_value_thread1)
+        .timeout_value    (timeout_value_thread1),
+        .flush_request    (flush_request_thread1),
+        .flush_busy       (flush_busy_thread1)
     );
 
     oatmeal_stb_store_queue #(.SQ_DEPTH(SQ_DEPTH), .THREAD(0)) u_queue0 (
@@ -411,6 +419,7 @@ module oatmeal_stb #(
     logic [5:0]    combine_read_row;
     logic [127:0]  combine_read_data;
     logic          line_done;
+    logic [4:0]    closing_count;
 
     oatmeal_stb_drain_arbiter u_arbiter (
         .clock                    (clk_core),
@@ -472,6 +481,8 @@ module oatmeal_stb #(
         .timeout_write_thread1    (timeout_write_thread1),
         .timeout_value_thread0    (timeout_value_thread0),
         .timeout_value_thread1    (timeout_value_thread1),
+        .flush_request_thread0    (flush_request_thread0),
+        .flush_request_thread1    (flush_request_thread1),
         .grant_thread0            (grant_thread0),
         .grant_thread1            (grant_thread1),
         .head_address_thread0     (head_address_thread0),
@@ -505,7 +516,8 @@ module oatmeal_stb #(
         .read_enable              (combine_read_enable),
         .read_row                 (combine_read_row),
         .read_data                (combine_read_data),
-        .line_done                (line_done)
+        .line_done                (line_done),
+        .closing_count            (closing_count)
     );
 
     // ------------------------------------------------------------------------
@@ -534,26 +546,31 @@ module oatmeal_stb #(
     logic [4:0]    write_pointer_seen;
 
     oatmeal_stb_write_out u_write_out (
-        .clock             (clk_core),
-        .reset             (core_reset),
-        .line_ready        (line_ready),
-        .line_entry        (line_entry),
-        .line_address      (line_address),
-        .line_mask         (line_mask),
-        .read_enable       (combine_read_enable),
-        .read_row          (combine_read_row),
-        .read_data         (combine_read_data),
-        .line_done         (line_done),
-        .write_pointer     (write_pointer),
-        .read_pointer_seen (read_pointer_seen),
-        .beat_write        (beat_write),
-        .beat_row          (beat_row),
-        .beat_data         (beat_data),
-        .header_write      (header_write),
-        .header_slot       (header_slot),
-        .header_address    (header_address),
-        .header_mask       (header_mask),
-        .publish           (publish)
+        .clock                 (clk_core),
+        .reset                 (core_reset),
+        .line_ready            (line_ready),
+        .line_entry            (line_entry),
+        .line_address          (line_address),
+        .line_mask             (line_mask),
+        .read_enable           (combine_read_enable),
+        .read_row              (combine_read_row),
+        .read_data             (combine_read_data),
+        .line_done             (line_done),
+        .write_pointer         (write_pointer),
+        .read_pointer_seen     (read_pointer_seen),
+        .beat_write            (beat_write),
+        .beat_row              (beat_row),
+        .beat_data             (beat_data),
+        .header_write          (header_write),
+        .header_slot           (header_slot),
+        .header_address        (header_address),
+        .header_mask           (header_mask),
+        .publish               (publish),
+        .flush_request_thread0 (flush_request_thread0),
+        .flush_request_thread1 (flush_request_thread1),
+        .closing_count         (closing_count),
+        .flush_busy_thread0    (flush_busy_thread0),
+        .flush_busy_thread1    (flush_busy_thread1)
     );
 
     oatmeal_stb_crossing_fifo u_fifo (
diff --git a/oatmeal_stb_combine_buffer.sv b/oatmeal_stb_combine_buffer.sv
index 4351f87..ab0c15f 100644
--- a/oatmeal_stb_combine_buffer.sv
+++ b/oatmeal_stb_combine_buffer.sv
@@ -13,6 +13,10 @@ module oatmeal_stb_combine_buffer (
     input  logic [7:0]    timeout_value_thread0,
     input  logic [7:0]    timeout_value_thread1,
 
+    // Flush requests, decoded in cycle n + 1
+    input  logic          flush_request_thread0,
+    input  logic          flush_request_thread1,
+
     // Grant and queue heads
     input  logic          grant_thread0,
     input  logic          grant_thread1,
@@ -53,7 +57,8 @@ module oatmeal_stb_combine_buffer (
     input  logic          read_enable,
     input  logic [5:0]    read_row,
     output logic [127:0]  read_data,
-    input  logic          line_done
+    input  logic          line_done,
+    output logic [4:0]    closing_count
 );
 
     localparam int LINES = 16;
@@ -105,14 +110,31 @@ module oatmeal_stb_combine_buffer (
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Flush flag
+    // ------------------------------------------------------------------------
+
+    // Both threads flushing in one cycle make one flush
+    logic flush_q;
+
+    always_ff @(posedge clock) begin
+        if (reset) begin
+            flush_q <= 1'b0;
+        end else begin
+            flush_q <= flush_request_thread0 | flush_request_thread1;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Line status
     // ------------------------------------------------------------------------
 
     assign free_line   = ~open_q & ~closing_q;
 
+    // The flush closes every open line as its timeout does, so the close
+    // condition and the next grant's room test see it in the same cycle
     for (genvar i = 0; i < LINES; i++) begin : g_status
-        assign timeout_now[i] = open_q[i] & expired_q[i];
+        assign timeout_now[i] = open_q[i] & (expired_q[i] | flush_q);
     end
 
     assign stay_open = open_q & ~timeout_now;
@@ -424,6 +446,10 @@ module oatmeal_stb_combine_buffer (
 
     assign order_head_entry = order_q[order_head_q];
 
+    // Lines waiting for write-out. Two cycles after a flush these are the
+    // lines that were closing in the cycle after it, less any read out since.
+    assign closing_count = order_count_q;
+
     assign line_ready   = (order_count_q != 5'd0) & (pending_q[order_head_entry] == 2'd0);
     assign line_entry   = order_head_entry;
     assign line_address = tag_q[order_head_entry];
diff --git a/oatmeal_stb_commit_port.sv b/oatmeal_stb_commit_port.sv
index 7178a84..0ef1d53 100644
--- a/oatmeal_stb_commit_port.sv
+++ b/oatmeal_stb_commit_port.sv
@@ -27,7 +27,10 @@ module oatmeal_stb_commit_port #(
 
     output logic [2:0]    weight,
     output logic          timeout_write,
-    output logic [7:0]    timeout_value
+    output logic [7:0]    timeout_value,
+
+    output logic          flush_request,
+    input  logic          flush_busy
 );
 
     logic          valid_q;
@@ -83,14 +86,16 @@ module oatmeal_stb_commit_port #(
     // ------------------------------------------------------------------------
 
     // Room for the store in the input register, a possible handshake in
-    // this cycle and one more in the next
+    // this cycle and one more in the next. A flush holds ready low from
+    // cycle n + 2 until its lines have left on the L2 link.
     assign entries_needed = (IW+2)'(store_valid) + (IW+2)'(ready_q) + (IW+2)'(1);
 
     always_ff @(posedge clock or posedge reset_async) begin
         if (reset_async) begin
             ready_q <= 1'b0;
         end else begin
-            ready_q <= ~reset & ({1'b0, queue_free_count} >= entries_needed);
+            ready_q <= ~reset & ~flush_request & ~flush_busy
+                     & ({1'b0, queue_free_count} >= entries_needed);
         end
     end
 
@@ -112,4 +117,8 @@ module oatmeal_stb_commit_port #(
     assign timeout_write = config_accepted & mask_q[1];
     assign timeout_value = data_q[15:8];
 
+    // Decoded from the registered fields, so the flush flag that acts in
+    // cycle n + 2 is the first flop after the pins
+    assign flush_request = config_accepted & mask_q[2];
+
 endmodule
diff --git a/oatmeal_stb_write_out.sv b/oatmeal_stb_write_out.sv
index 4d9b0b9..0afdf0e 100644
--- a/oatmeal_stb_write_out.sv
+++ b/oatmeal_stb_write_out.sv
@@ -26,7 +26,14 @@ module oatmeal_stb_write_out (
     output logic [3:0]   header_slot,
     output logic [45:6]  header_address,
     output logic [63:0]  header_mask,
-    output logic         publish
+    output logic         publish,
+
+    // Flush completion
+    input  logic         flush_request_thread0,
+    input  logic         flush_request_thread1,
+    input  logic [4:0]   closing_count,
+    output logic         flush_busy_thread0,
+    output logic         flush_busy_thread1
 );
 
     logic               accept;
@@ -131,4 +138,83 @@ module oatmeal_stb_write_out (
     // A line not yet published when the reset arrives is dropped
     assign publish        = publish_q && !reset;
 
+    // ------------------------------------------------------------------------
+    // Flush completion, per thread
+    // ------------------------------------------------------------------------
+
+    // Up to 16 closing lines and 16 unread slots can be ahead of a flush,
+    // which a 5-bit pointer compare would alias. The closing lines are
+    // counted out of the combining buffer first, and only then is the
+    // pointer that the last of them publishes compared with the read side.
+    // A line is read out in four cycles with no new accept before its last
+    // row, so next_pointer_q at that row is the pointer it publishes.
+    logic [1:0] flush_request;
+    logic [1:0] flush_busy;
+
+    assign flush_request = {flush_request_thread1, flush_request_thread0};
+
+    for (genvar t = 0; t < 2; t++) begin : g_flush
+        logic [2:0] start_q;
+        logic       busy_q;
+        logic       counting_q;
+        logic       comparing_q;
+        logic       passed_q;
+        logic [4:0] count_q;
+        logic [4:0] target_q;
+        logic [4:0] remaining;
+        logic [4:0] distance;
+        logic       last_out;
+        logic       passed;
+
+        // Lines that closed up to the cycle after the flush are counted two
+        // cycles after it
+        assign remaining = start_q[2] ? closing_count : count_q;
+        assign last_out  = (remaining == 5'd0) | ((remaining == 5'd1) & line_done);
+
+        // The read side is at most 16 lines behind the target, and a larger
+        // distance means that it has already passed it. The compare is
+        // registered, which keeps the pointer decode out of the ready path
+        // and returns ready one cycle later.
+        assign distance = target_q - read_pointer_seen;
+        assign passed   = (distance == 5'd0) | (distance > 5'd16);
+
+        always_ff @(posedge clock) begin
+            if (reset) begin
+                start_q     <= '0;
+                busy_q      <= 1'b0;
+                counting_q  <= 1'b0;
+                comparing_q <= 1'b0;
+                passed_q    <= 1'b0;
+            end else if (flush_request[t]) begin
+                start_q     <= 3'b001;
+                busy_q      <= 1'b1;
+                counting_q  <= 1'b0;
+                comparing_q <= 1'b0;
+                passed_q    <= 1'b0;
+            end else begin
+                start_q  <= {start_q[1:0], 1'b0};
+                passed_q <= comparing_q & passed;
+                if (start_q[2] | counting_q) begin
+                    counting_q  <= ~last_out;
+                    comparing_q <= last_out;
+                end else if (comparing_q & passed_q) begin
+                    comparing_q <= 1'b0;
+                    busy_q      <= 1'b0;
+                end
+            end
+        end
+
+        always_ff @(posedge clock) begin
+            if (start_q[2] | counting_q) begin
+                count_q  <= remaining - 5'(line_done);
+                target_q <= next_pointer_q;
+            end
+        end
+
+        assign flush_busy[t] = busy_q;
+    end
+
+    assign flush_busy_thread0 = flush_busy[0];
+    assign flush_busy_thread1 = flush_busy[1];
+
 endmodule
