diff --git a/rtl/rx_align.v b/rtl/rx_align.v
index 5b27a8f..8dd217c 100644
--- a/rtl/rx_align.v
+++ b/rtl/rx_align.v
@@ -29,10 +29,18 @@ module rx_align (
     // reader. Normal operation stays below 9 (3 before a drop plus 4 of skew).
     localparam [4:0] FILL_LIMIT = 5'd12;
 
+    // An alignment counts as checked once this many frames are delivered with
+    // no realignment request. The request that follows a fourth bad frame in
+    // a row arrives before a fifth frame is counted.
+    localparam [2:0] FRAMES_CHECKED = 3'd5;
+
     // ------------------------------------------------------------------------
     // Receive reset status
     // ------------------------------------------------------------------------
 
+    wire rx_released;
+    reg  released_late;
+    reg  released_later;
     wire rx_running;
 
     sync_bits #(
@@ -41,52 +49,68 @@ module rx_align (
         .clk   (clk),
         .rst_n (rst_n),
         .d     (rx_reset_n),
-        .q     (rx_running)
+        .q     (rx_released)
     );
 
+    // The write pointers cross in three cycles and the reset in two. The
+    // release is held two cycles more so that a search never starts from a
+    // write pointer of before a short receive reset.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            released_late  <= 1'b0;
+            released_later <= 1'b0;
+        end else begin
+            released_late  <= rx_released;
+            released_later <= released_late;
+        end
+    end
+
+    assign rx_running = rx_released & released_late & released_later;
+
     // ------------------------------------------------------------------------
     // Search and read control
     // ------------------------------------------------------------------------
 
     reg  [1:0]  mode;
     reg         phase;
-    reg         discard;
-    reg         settling;
-    reg         settling_late;
 
     wire [3:0]  stopped;
+    wire [3:0]  settled;
     wire [11:0] marker_count;
     wire [3:0]  visible_one;
     wire [3:0]  visible_three;
     wire [3:0]  lane_lost;
+    wire [19:0] read_pointer;
     wire [15:0] newer_than;
+    wire [3:0]  earliest;
 
-    wire        all_stopped;
     wire        counts_equal;
-    wire        misaligned;
-    wire [19:0] lane_fill;
-    reg         spread_ok;
+    wire        within_skew;
+    wire        match;
+    wire        refused;
+    wire        aligning;
     wire        lost;
+    reg         idle_wrong;
     wire        restart;
     wire        drop;
     wire        beat0_take;
     wire        frame_take;
 
-    assign all_stopped  = &stopped;
     assign counts_equal = (marker_count[2:0] == marker_count[5:3])
                         & (marker_count[5:3] == marker_count[8:6])
                         & (marker_count[8:6] == marker_count[11:9]);
 
-    // A lane stopped at a marker that the others passed fills up while they
-    // look for the next one. The search then starts again from the write
-    // pointers, still as the same realignment event.
-    assign lost    = (mode != HOLD) & ~settling & ~settling_late & (|lane_lost);
+    // Only an overflow starts the whole search again from the write pointers,
+    // still as the same realignment event. A lane that the others have left
+    // behind starts again on its own (lane order below).
+    assign lost    = (mode != HOLD) & (|lane_lost);
+    assign restart = rx_running & ((mode == HOLD) | realign_request | lost | idle_wrong);
 
-    // Equal counts on lanes more than 8 words apart belong to frames 8 apart,
-    // since true lane skew is at most 4 beats. Such a match starts the search
-    // again instead of aligning, still as the same realignment event.
-    assign misaligned = (mode == SEARCH) & all_stopped & counts_equal & ~spread_ok;
-    assign restart    = rx_running & ((mode == HOLD) | realign_request | lost | misaligned);
+    // Lanes at one frame's markers lie within the lane skew of each other.
+    // The lane order figures are exact here, since every lane has held its
+    // pointer for a cycle, so no fill figure enters the decision.
+    assign match    = (mode == SEARCH) & (&settled) & counts_equal & within_skew;
+    assign aligning = match & ~refused;
 
     // beat0_filler marks type 0x00 (IDLE) or 0x01 (LINK_INIT) in lane 3
     assign drop       = (mode == ALIGNED) & ~phase & beat0_filler & (&visible_three);
@@ -97,14 +121,9 @@ module rx_align (
         if (!rst_n) begin
             mode          <= HOLD;
             phase         <= 1'b0;
-            discard       <= 1'b0;
-            settling      <= 1'b1;
-            settling_late <= 1'b1;
             frame_valid   <= 1'b0;
             stat_realign  <= 1'b0;
         end else begin
-            settling      <= ~rx_running | restart;
-            settling_late <= settling;
             stat_realign  <= restart & (mode != SEARCH);
             frame_valid   <= 1'b0;
 
@@ -112,60 +131,227 @@ module rx_align (
                 mode <= HOLD;
             end else if (restart) begin
                 mode <= SEARCH;
-            end else if (mode == SEARCH) begin
-                if (all_stopped & counts_equal & spread_ok) begin
-                    mode    <= ALIGNED;
-                    phase   <= 1'b1;
-                    discard <= 1'b1;
-                end
+            end else if (aligning) begin
+                mode  <= ALIGNED;
+                phase <= 1'b0;
             end else if (mode == ALIGNED) begin
                 if (beat0_take) begin
                     phase <= 1'b1;
                 end
                 if (frame_take) begin
                     phase       <= 1'b0;
-                    discard     <= 1'b0;
-                    frame_valid <= ~discard;
+                    frame_valid <= 1'b1;
                 end
             end
         end
     end
 
     // ------------------------------------------------------------------------
-    // Marker age
+    // Aligned IDLE check
+    // ------------------------------------------------------------------------
+
+    // Every IDLE or LINK_INIT read in two beats must show the four lane
+    // markers with one count. A lane aligned on a copy of its marker fails
+    // this even where its words repeat and the frames pass the CRC. A dropped
+    // frame is not checked, since its second beat is never read. The search
+    // starts again only on two failed checks in a row, so that one bit error
+    // in a marker or in a frame type does not cost a realignment.
+    reg         idle_pending;
+    reg         idle_missed;
+    reg         idle_first;
+    reg  [2:0]  idle_count;
+    wire        idle_markers;
+
+    assign idle_markers = idle_first & (&lane_marker[3:1])
+                        & (lane_word[21:19] == idle_count)
+                        & (lane_word[37:35] == idle_count)
+                        & (lane_word[53:51] == idle_count);
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            idle_pending <= 1'b0;
+            idle_missed  <= 1'b0;
+            idle_wrong   <= 1'b0;
+        end else begin
+            idle_wrong <= idle_pending & frame_take & ~idle_markers & idle_missed & ~restart;
+            if (mode != ALIGNED) begin
+                idle_missed <= 1'b0;
+            end else if (idle_pending & frame_take) begin
+                idle_missed <= ~idle_markers;
+            end
+            if (restart | (mode != ALIGNED) | frame_take) begin
+                idle_pending <= 1'b0;
+            end else if (beat0_take) begin
+                idle_pending <= beat0_filler;
+            end
+        end
+    end
+
+    always @(posedge clk) begin
+        if (beat0_take) begin
+            idle_first <= lane_marker[0];
+            idle_count <= lane_word[5:3];
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Lane order
     // ------------------------------------------------------------------------
 
-    // Count b is newer than count a when it is 1 to 4 frames ahead. A spread of
-    // exactly 4 makes both lanes read on, so no search can stall on it.
-    // held_newer[8*l + v] tells whether a lane other than l holds a count newer
-    // than v. It depends on registers only and is indexed by the count read.
-    wire [31:0] held_newer;
+    // Every lane is written on the same rxclk edge, so the lane with the
+    // lower read pointer holds more unread words and stands earlier in the
+    // stream. One subtractor serves each pair in both directions.
+    // fewer_unread[4*l + o]: lane o holds fewer unread words than lane l
+    // passed[4*l + o]:       lane o reads more than 4 words ahead of lane l
+    // They are registered from the pointers, so they trail the pointer step
+    // by a cycle. A lane counts as settled one cycle after it stops, once
+    // the compare holds its final pointer.
+    wire [15:0] fewer_unread;
+    wire [15:0] passed;
+    wire [11:0] lane_offsets;
 
     genvar lane;
     genvar other;
-    genvar value;
     generate
-        for (lane = 0; lane < 4; lane = lane + 1) begin : g_age
-            for (other = 0; other < 4; other = other + 1) begin : g_other
-                wire [2:0] ahead;
+        for (lane = 0; lane < 4; lane = lane + 1) begin : g_order
+            assign fewer_unread[5*lane] = 1'b0;
+            assign passed[5*lane]       = 1'b0;
+
+            for (other = lane + 1; other < 4; other = other + 1) begin : g_other
+                wire [4:0] lead;
+                reg        ahead;
+                reg        behind;
+                reg        far_ahead;
+                reg        far_behind;
+
+                assign lead = read_pointer[5*other +: 5] - read_pointer[5*lane +: 5];
+
+                always @(posedge clk) begin
+                    ahead      <= ~lead[4] & (lead != 5'd0);
+                    behind     <= lead[4] & (lead != 5'd16);
+                    far_ahead  <= ~lead[4] & (lead > 5'd4);
+                    far_behind <= lead[4] & (lead != 5'd16) & (lead < 5'd28);
+                end
 
-                assign ahead = marker_count[3*other +: 3] - marker_count[3*lane +: 3];
-                assign newer_than[4*lane + other] = stopped[other] & (ahead != 3'd0) & (ahead <= 3'd4);
+                assign fewer_unread[4*lane + other] = ahead;
+                assign fewer_unread[4*other + lane] = behind;
+                assign passed[4*lane + other]       = far_ahead;
+                assign passed[4*other + lane]       = far_behind;
+
+                if (lane == 0) begin : g_offset
+                    assign lane_offsets[4*other-4 +: 4] = lead[3:0];
+                end
             end
 
-            for (value = 0; value < 8; value = value + 1) begin : g_value
-                localparam [2:0] VALUE = value;
+            assign earliest[lane] = ~(fewer_unread[lane] | fewer_unread[4 + lane]
+                                    | fewer_unread[8 + lane] | fewer_unread[12 + lane]);
+        end
+    endgenerate
+
+    assign within_skew = ~|passed;
 
-                wire [3:0] newer_held;
+    // ------------------------------------------------------------------------
+    // Refused offsets
+    // ------------------------------------------------------------------------
 
-                for (other = 0; other < 4; other = other + 1) begin : g_other
-                    wire [2:0] ahead;
+    // An alignment that fails the IDLE check, or whose first frames all fail
+    // the CRC, stood on a copy of a marker. The lane offsets of the last two
+    // such alignments are kept until an alignment is checked. Each search
+    // refuses one match with either set of offsets, and the lanes holding the
+    // most unread words read on from it. The offsets are taken while aligned,
+    // when the pointers still stand as they did at the match.
+    reg  [2:0]  frames_checked;
+    reg  [11:0] refused_offsets;
+    reg  [11:0] earlier_offsets;
+    reg         refuse_held;
+    reg         earlier_held;
+    reg         refuse_armed;
+    reg         earlier_armed;
+    reg         same_offsets;
+    reg         same_earlier;
+    reg         refuse_hit;
+    wire        checked;
+    wire        failed;
+
+    assign checked         = (frames_checked == FRAMES_CHECKED);
+    assign failed          = (mode == ALIGNED) & ((realign_request & ~checked) | idle_wrong);
+    assign refused         = match & refuse_hit;
 
-                    assign ahead = marker_count[3*other +: 3] - VALUE;
-                    assign newer_held[other] = (other != lane) & stopped[other] & (ahead != 3'd0) & (ahead <= 3'd4);
-                end
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            frames_checked <= 3'd0;
+            refuse_held    <= 1'b0;
+            earlier_held   <= 1'b0;
+            refuse_armed   <= 1'b0;
+            earlier_armed  <= 1'b0;
+        end else begin
+            if (aligning) begin
+                frames_checked <= 3'd0;
+            end else if (frame_valid & ~checked) begin
+                frames_checked <= frames_checked + 3'd1;
+            end
+
+            if (!rx_running) begin
+                refuse_held   <= 1'b0;
+                earlier_held  <= 1'b0;
+                refuse_armed  <= 1'b0;
+                earlier_armed <= 1'b0;
+            end else if (failed) begin
+                refuse_held   <= 1'b1;
+                earlier_held  <= refuse_held;
+                refuse_armed  <= 1'b1;
+                earlier_armed <= refuse_held;
+            end else if (checked & (mode == ALIGNED)) begin
+                refuse_held   <= 1'b0;
+                earlier_held  <= 1'b0;
+                refuse_armed  <= 1'b0;
+                earlier_armed <= 1'b0;
+            end else if (restart) begin
+                refuse_armed  <= refuse_held;
+                earlier_armed <= earlier_held;
+            end else if (refused) begin
+                refuse_armed  <= refuse_armed & ~same_offsets;
+                earlier_armed <= earlier_armed & ~same_earlier;
+            end
+        end
+    end
+
+    // The hit is registered to keep the compare out of the search loop. A
+    // lane that a refusal frees is not settled again for two cycles, so the
+    // hit never acts on an entry that the refusal has just disarmed.
+    always @(posedge clk) begin
+        same_offsets <= (lane_offsets == refused_offsets);
+        same_earlier <= (lane_offsets == earlier_offsets);
+        refuse_hit   <= (refuse_armed & (lane_offsets == refused_offsets))
+                      | (earlier_armed & (lane_offsets == earlier_offsets));
+        if (failed) begin
+            refused_offsets <= lane_offsets;
+            earlier_offsets <= refused_offsets;
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Marker age
+    // ------------------------------------------------------------------------
+
+    // Count b is newer than count a when it is 1 to 3 frames ahead. Of two
+    // counts exactly 4 apart, the lane with more unread words holds the older.
+    // A count 1 to 3 frames older than a settled lane's is read at most 2
+    // words ahead of it, and one 5 to 7 frames newer, which looks the same
+    // after the wrap, at least 5 words ahead. A settled count is therefore
+    // not compared by a lane that has passed it.
+    generate
+        for (lane = 0; lane < 4; lane = lane + 1) begin : g_age
+            for (other = 0; other < 4; other = other + 1) begin : g_other
+                wire [2:0] ahead;
+                wire       comparable;
+
+                assign ahead      = marker_count[3*other +: 3] - marker_count[3*lane +: 3];
+                assign comparable = stopped[other] & ~(settled[other] & passed[4*other + lane]);
 
-                assign held_newer[8*lane + value] = |newer_held;
+                assign newer_than[4*lane + other] = comparable
+                                                  & (((ahead != 3'd0) & (ahead <= 3'd3))
+                                                  | ((ahead == 3'd4) & fewer_unread[4*lane + other]));
             end
         end
     endgenerate
@@ -184,6 +370,11 @@ module rx_align (
             reg  [4:0]  gray_next;
             reg  [4:0]  gray_after;
             reg         lane_stopped;
+            reg         stopped_late;
+            reg         behind_late;
+            reg         jump_late;
+            reg         jump_later;
+            reg         striding;
             reg  [2:0]  count;
             reg  [4:0]  write_late;
             reg  [4:0]  gray_late;
@@ -202,18 +393,20 @@ module rx_align (
             wire [4:0]  write_two;
             wire [15:0] write_select;
             wire [2:0]  word_count;
-            wire [7:0]  stale_by_count;
             wire        marker;
-            wire        stale;
             wire        vis_one;
             wire        vis_two;
             wire        vis_three;
             wire        older;
+            wire        left_behind;
             wire        stop_now;
             wire        pass_now;
             wire        resume;
+            wire        freed;
+            wire        rejoin;
             wire        jump;
             wire        search_one;
+            wire        search_two;
             wire        advance_one;
             wire        advance_two;
 
@@ -242,25 +435,39 @@ module rx_align (
             assign vis_two   = vis_one & (gray_in != gray_next);
             assign vis_three = vis_two & (gray_in != gray_after);
 
-            assign older = |newer_than[4*lane +: 4];
-
-            // A marker older than one that another lane holds cannot be the
-            // common one. Passing it at once keeps a late lane reading at the
-            // writer's pace instead of losing a compare cycle on every frame.
-            assign stale_by_count = held_newer[8*lane +: 8];
-            assign stale          = stale_by_count[word_count];
+            assign older       = |newer_than[4*lane +: 4];
+            assign left_behind = settled[lane] & (|passed[4*lane +: 4]);
 
             // Lane 0 carries its marker in beat 0, so it stops one word later
             // than the others and every stopped lane points at beat 1.
-            assign stop_now = ~lane_stopped & vis_one & marker & ~stale & (~BEAT0_MARK | vis_two);
-            assign pass_now = ~lane_stopped & vis_one & (~marker | stale);
-            assign resume   = lane_stopped & older;
-
-            // Pointer steps
-            assign jump        = ~rx_running | restart;
-            assign search_one  = pass_now | (stop_now & BEAT0_MARK) | (resume & ~BEAT0_MARK);
+            assign stop_now = ~lane_stopped & vis_one & marker & (~BEAT0_MARK | vis_two);
+            assign pass_now = ~lane_stopped & vis_one & ~marker;
+
+            // A lane that reads on from an older count steps a whole frame a
+            // cycle, over the words between its marker positions. It thus
+            // gains on the writer and drains the words that it took in while
+            // stopped, instead of leaving them as fill in the lanes that wait
+            // for it. The stride ends once a single word is visible. After a
+            // stop on a copy of its marker in the other beat it would
+            // otherwise step over every true marker, and the search would
+            // never end.
+            assign resume   = lane_stopped & older & (BEAT0_MARK | vis_two);
+            assign freed    = refused & earliest[lane];
+
+            // A lane left behind with no newer count to read on to jumps to
+            // its own write pointer. It must be left behind for two cycles,
+            // since the lane that passed it may stop on a newer count that
+            // older does not show until then.
+            assign rejoin   = (mode == SEARCH) & lane_stopped & ~older & left_behind & behind_late;
+
+            // Pointer steps. A striding pass with two words visible also sets
+            // search_one, and the two-word step takes priority.
+            assign jump        = ~rx_running | restart | rejoin;
+            assign search_two  = (pass_now & striding & vis_two) | (resume & ~BEAT0_MARK);
+            assign search_one  = pass_now | (stop_now & BEAT0_MARK) | (resume & BEAT0_MARK)
+                               | (freed & ~BEAT0_MARK) | aligning;
             assign advance_one = (mode == SEARCH) ? search_one : (beat0_take | frame_take);
-            assign advance_two = drop;
+            assign advance_two = (mode == SEARCH) ? search_two : drop;
 
             always @(posedge clk) begin
                 if (!rst_n) begin
@@ -293,16 +500,38 @@ module rx_align (
             always @(posedge clk) begin
                 if (!rst_n) begin
                     lane_stopped <= 1'b0;
+                    stopped_late <= 1'b0;
+                    behind_late  <= 1'b0;
+                    jump_late    <= 1'b1;
+                    jump_later   <= 1'b1;
+                    striding     <= 1'b0;
                     count        <= 3'd0;
-                end else if (jump) begin
-                    lane_stopped <= 1'b0;
-                end else if (mode == SEARCH) begin
-                    if (stop_now) begin
-                        lane_stopped <= 1'b1;
-                        count        <= word_count;
-                    end
-                    if (resume) begin
+                end else begin
+                    jump_late   <= jump;
+                    jump_later  <= jump_late;
+                    behind_late <= left_behind & ~jump;
+
+                    if (jump) begin
                         lane_stopped <= 1'b0;
+                        stopped_late <= 1'b0;
+                        striding     <= 1'b0;
+                    end else if (mode == SEARCH) begin
+                        stopped_late <= lane_stopped;
+                        if (stop_now) begin
+                            lane_stopped <= 1'b1;
+                            count        <= word_count;
+                        end
+                        if (pass_now & ~vis_two) begin
+                            striding     <= 1'b0;
+                        end
+                        if (resume) begin
+                            lane_stopped <= 1'b0;
+                            striding     <= 1'b1;
+                        end
+                        if (freed) begin
+                            lane_stopped <= 1'b0;
+                            striding     <= 1'b0;
+                        end
                     end
                 end
             end
@@ -319,38 +548,16 @@ module rx_align (
             end
 
             assign stopped[lane]              = lane_stopped;
+            assign settled[lane]              = lane_stopped & stopped_late;
+            assign read_pointer[5*lane +: 5]  = pointer;
             assign marker_count[3*lane +: 3]  = count;
             assign visible_one[lane]          = vis_one;
             assign visible_three[lane]        = vis_three;
-            assign lane_lost[lane]            = (fill > FILL_LIMIT);
-            assign lane_fill[5*lane +: 5]     = fill;
+            assign lane_lost[lane]            = (fill > FILL_LIMIT) & ~jump_late & ~jump_later;
             assign lane_select[16*lane +: 16] = select;
         end
     endgenerate
 
-    // ------------------------------------------------------------------------
-    // Lane spread
-    // ------------------------------------------------------------------------
-
-    integer first;
-    integer second;
-    reg     spread_wide;
-
-    always @(*) begin
-        spread_wide = 1'b0;
-        for (first = 0; first < 4; first = first + 1) begin
-            for (second = 0; second < 4; second = second + 1) begin
-                if ({1'b0, lane_fill[5*first +: 5]} > {1'b0, lane_fill[5*second +: 5]} + 6'd8) begin
-                    spread_wide = 1'b1;
-                end
-            end
-        end
-    end
-
-    always @(posedge clk) begin
-        spread_ok <= ~spread_wide;
-    end
-
     // ------------------------------------------------------------------------
     // Frame assembly
     // ------------------------------------------------------------------------
