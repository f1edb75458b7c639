--- a/rtl/xip_cache.sv
+++ b/rtl/xip_cache.sv
@@ -135,6 +135,7 @@
     logic [2:0]          fill_beat_q [2];
     logic [1:0]          fill_gap_q;
     logic [1:0]          fill_done_q;
+    logic [1:0]          fill_stale_q;
     logic [127:0]        fill_data_q [2];
     logic [1:0]          fill_busy;
     logic [1:0]          fill_idle;
@@ -156,6 +157,7 @@
     logic [14:0]         owner_tag;
     logic                data_write;
     logic                tag_write;
+    logic                valid_write;
     logic [31:0]         tag_write_data;
     logic [3:0]          tag_write_mask;
     logic                tag0_cs0;
@@ -481,9 +483,11 @@
                 fill_beat_q[d]  <= 3'd0;
                 fill_gap_q[d]   <= 1'b0;
                 fill_done_q[d]  <= 1'b0;
+                fill_stale_q[d] <= 1'b0;
             end else begin
                 fill_gap_q[d]  <= fifo_pop[d] & (fill_beat_q[d][1:0] == 2'd3);
                 fill_done_q[d] <= tag_write_engine[d];
+                fill_stale_q[d] <= cache_inv | (fill_stale_q[d] & fill_busy[d]);
                 case (fill_state_q[d])
                     FILL_IDLE: begin
                         fill_line_q[d] <= s3_addr_q;
@@ -572,6 +576,10 @@
     assign data_write   = port0_write & (owner_state != FILL_TAG);
     assign tag_write    = port0_write & (owner_state == FILL_TAG);
 
+    // A fill that was running when CTRL.CACHE_INV arrived writes its line
+    // but leaves it invalid, because its data may predate the invalidation.
+    assign valid_write = tag_write & ~fill_stale_q[owner];
+
     assign tag_write_engine[0] = tag_write & ~owner;
     assign tag_write_engine[1] = tag_write & owner;
     assign bank_wr_en   = {data_write & owner_way[1], data_write & ~owner_way[1]};
@@ -670,7 +678,7 @@
     always_comb begin
         for (int s = 0; s < SETS; s++) begin
             for (int w = 0; w < 4; w++) begin
-                valid_next[s*4+w] = (valid_q[s*4+w] | (tag_write & set_select_fill[s] & (owner_way == 2'(w))))
+                valid_next[s*4+w] = (valid_q[s*4+w] | (valid_write & set_select_fill[s] & (owner_way == 2'(w))))
                                     & ~(|s4_start_q & set_select_start[s] & (start_way == 2'(w)))
                                     & ~(inval_clear_q & set_select_inval[s] & inval_match_q[w])
                                     & ~cache_inv;
