diff --git a/rtl/enq_engine.sv b/rtl/enq_engine.sv
index fee06bf..fe513b5 100644
--- a/rtl/enq_engine.sv
+++ b/rtl/enq_engine.sv
@@ -10,6 +10,9 @@ module enq_engine (
   input  logic [33:0]     enq_desc,
   output logic            enq_stall,
 
+  // QUEUE STATE
+  input  logic [63:0]     queue_nonempty,
+
   // FREE SLOTS
   input  logic [7:0]      available,
   input  logic [7:0]      recycled,
@@ -19,6 +22,7 @@ module enq_engine (
 
   // BANK WRITE
   input  logic [7:0]      read_bank,
+  output logic [7:0]      bank_write,
   output logic [33:0]     write_desc,
 
   // QUEUE STATE
@@ -44,16 +48,73 @@ module enq_engine (
   logic [3:0]  count;
   logic [3:0]  count_next;
   logic        push;
+  logic [7:0]  unread;                  // banks with a free slot that no refresh reads
   logic [7:0]  candidates;
   logic [7:0]  preferred;
   logic [7:0]  beyond_last;
   logic [7:0]  ordered;
   logic [2:0]  chosen_bank;
   logic [2:0]  last_bank;
+  logic [7:0]  buffer_held;             // entries of the input buffer that hold a descriptor
+  logic [2:0]  buffer_offset;
+  logic        lane_valid;
+  logic [5:0]  lane_queue;
+  logic [33:0] lane_desc;
+  logic        queue_waiting;
+  logic        lane_push;
+  logic        buffer_push;
+  logic        lane_take;
+  logic        buffer_take;
+
+  // LANE CHOICE
+  // A descriptor whose queue is empty, with no earlier descriptor of that queue waiting here, goes
+  // into the lane. It loads its queue's head flops directly, so its bank copy is never read and
+  // it needs a slot but no bank write. The lane goes first and takes a bank that a head refresh
+  // reads when no other has a free slot, so an idle link's descriptor never waits behind
+  // enqueues that wait for a bank. Order within a queue holds, because a later descriptor of the
+  // queue goes into the input buffer, which waits while the lane holds anything.
+  always_comb begin
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      buffer_offset = 3'(entry) - read_pointer;
+      buffer_held[entry] = {1'b0, buffer_offset} < count;
+    end
+  end
+
+  always_comb begin
+    queue_waiting = 1'b0;
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      if (buffer_held[entry] && buffer_queue[entry] == enq_queue) begin
+        queue_waiting = 1'b1;
+      end
+    end
+    if (lane_valid && lane_queue == enq_queue) begin
+      queue_waiting = 1'b1;
+    end
+  end
 
-  // INPUT BUFFER
   assign push = enq_valid & !enq_discard;
-  assign count_next = count + 4'(push) - 4'(enqueue_valid);
+  assign lane_push = push && !queue_nonempty[enq_queue] && !queue_waiting;
+  assign buffer_push = push & !lane_push;
+
+  // LANE
+  // Every accepted descriptor holds a prefetched slot (in_stage), so a lane entry always finds one
+  // and leaves in the cycle after its push. One entry is enough.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      lane_valid <= 1'b0;
+      lane_queue <= 6'd0;
+      lane_desc <= 34'd0;
+    end else begin
+      lane_valid <= lane_push;
+      if (lane_push) begin
+        lane_queue <= enq_queue;
+        lane_desc <= enq_desc;
+      end
+    end
+  end
+
+  // INPUT BUFFER
+  assign count_next = count + 4'(buffer_push) - 4'(buffer_take);
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -66,12 +127,12 @@ module enq_engine (
         buffer_desc[entry] <= 34'd0;
       end
     end else begin
-      if (push) begin
+      if (buffer_push) begin
         buffer_queue[write_pointer] <= enq_queue;
         buffer_desc[write_pointer] <= enq_desc;
         write_pointer <= write_pointer + 3'd1;
       end
-      if (enqueue_valid) begin
+      if (buffer_take) begin
         read_pointer <= read_pointer + 3'd1;
       end
       count <= count_next;
@@ -82,8 +143,10 @@ module enq_engine (
   // BANK CHOICE
   // Banks holding released slots come first, so that slots recycle without a trip through the
   // RAM list. Among them the choice rotates after the last bank used, which spreads heads over
-  // the banks; a fixed order piles heads, refresh reads and releases onto one bank.
-  assign candidates = available & ~read_bank;
+  // the banks; a fixed order piles heads, refresh reads and releases onto one bank. A lane
+  // enqueue takes a bank that a refresh reads only when no other bank has a free slot.
+  assign unread = available & ~read_bank;
+  assign candidates = lane_valid && unread == 8'd0 ? available : unread;
   assign preferred = (candidates & recycled) != 8'd0 ? candidates & recycled : candidates;
   assign beyond_last = preferred & ~8'((9'd2 << last_bank) - 9'd1);
   assign ordered = beyond_last != 8'd0 ? beyond_last : preferred;
@@ -97,11 +160,20 @@ module enq_engine (
     end
   end
 
-  assign enqueue_valid = count != 4'd0 && candidates != 8'd0 && !free_busy;
+  // ENQUEUE
+  // A lane enqueue writes no next pointer, so it need not wait for the spills of a full release buffer
+  assign lane_take = lane_valid;
+  assign buffer_take = !lane_valid && count != 4'd0 && candidates != 8'd0 && !free_busy;
+  assign enqueue_valid = lane_take | buffer_take;
   assign allocate = enqueue_valid ? 8'd1 << chosen_bank : 8'd0;
-  assign enqueue_queue = buffer_queue[read_pointer];
+  assign bank_write = buffer_take ? allocate : 8'd0;
+  assign enqueue_queue = lane_valid ? lane_queue : buffer_queue[read_pointer];
   assign enqueue_slot = {chosen_bank, free_index[chosen_bank]};
-  assign write_desc = buffer_desc[read_pointer];
+  assign write_desc = lane_valid ? lane_desc : buffer_desc[read_pointer];
+
+  // a lane enqueue finds a prefetched slot and its queue empty
+  assert property (@(posedge clk) disable iff (core_reset) !(lane_take & (candidates == 8'd0)));
+  assert property (@(posedge clk) disable iff (core_reset) !(lane_take & enqueue_link));
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff --git a/rtl/free_list.sv b/rtl/free_list.sv
index 0ebfce6..cbc8a08 100644
--- a/rtl/free_list.sv
+++ b/rtl/free_list.sv
@@ -5,6 +5,7 @@ module free_list (
   output logic            ready,
 
   // ALLOCATION
+  output logic [7:0]      prefetched,
   output logic [7:0]      available,
   output logic [7:0]      recycled,
   output logic [7:0][7:0] free_index,
@@ -125,6 +126,7 @@ module free_list (
       end
     end
 
+    assign prefetched[bank] = prefetch_push;
     assign available[bank] = prefetch_count != 3'd0;
     assign recycled[bank] = defer_nonempty;
     assign free_index[bank] = prefetch[prefetch_read];
diff --git a/rtl/in_stage.sv b/rtl/in_stage.sv
index 0b1afcb..ed3b2e2 100644
--- a/rtl/in_stage.sv
+++ b/rtl/in_stage.sv
@@ -3,6 +3,8 @@ module in_stage (
   input  logic         clk,
   input  logic         core_reset,
   input  logic         accept_enable,        // init done and no enqueue stall
+  input  logic [7:0]   slot_prefetched,      // a free slot enters the prefetch of each bank
+  input  logic         slot_unused,          // an accepted descriptor is discarded without a slot
   input  logic         in_valid,
   input  logic [161:0] in_data,
   output logic         in_ready,
@@ -10,9 +12,40 @@ module in_stage (
   output logic [161:0] port_data
 );
 
-  logic ready_registered;
-  logic valid_sample;
-  logic ready_sample;
+  logic       ready_registered;
+  logic       valid_sample;
+  logic       ready_sample;
+  logic [7:0] prefetched;                   // slots that entered a prefetch in the cycle before
+  logic [3:0] prefetched_count;
+  logic [5:0] unclaimed;                    // prefetched free slots not held for an accepted descriptor
+  logic [5:0] unclaimed_next;
+  logic       slot_room;
+
+  // SLOT CLAIMS
+  // Every accepted descriptor holds a prefetched free slot from its accepting edge until it takes
+  // it or is discarded. A prefetched slot leaves only by an enqueue, so the enqueue of an accepted
+  // descriptor never waits for a slot to be freed or popped from a RAM list. Ready rises only
+  // while a slot is left for a descriptor taken at the next edge as well as for the one that the
+  // current ready may take. The prefetches hold 32 slots, so the count stays below 64.
+  always_comb begin
+    prefetched_count = 4'd0;
+    for (int bank = 0; bank < 8; bank++) begin
+      prefetched_count = prefetched_count + 4'(prefetched[bank]);
+    end
+  end
+
+  assign unclaimed_next = unclaimed - 6'(port_valid) + 6'(prefetched_count) + 6'(slot_unused);
+  assign slot_room = unclaimed_next > 6'(ready_registered);
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      prefetched <= 8'd0;
+      unclaimed <= 6'd0;
+    end else begin
+      prefetched <= slot_prefetched;
+      unclaimed <= unclaimed_next;
+    end
+  end
 
   // PORT REGISTERS
   always_ff @(posedge clk) begin
@@ -21,7 +54,7 @@ module in_stage (
       valid_sample <= 1'b0;
       ready_sample <= 1'b0;
     end else begin
-      ready_registered <= accept_enable;
+      ready_registered <= accept_enable & slot_room;
       valid_sample <= in_valid;
       ready_sample <= ready_registered;
     end
diff --git a/rtl/queue_manager.sv b/rtl/queue_manager.sv
index 7a902cb..25d7d07 100644
--- a/rtl/queue_manager.sv
+++ b/rtl/queue_manager.sv
@@ -14,6 +14,7 @@ module queue_manager #(
   input  logic [33:0]                      enq_desc,
   output logic                             enq_stall,
   output logic                             qm_ready,
+  output logic [7:0]                       slot_prefetched,
 
   // CONFIGURATION
   input  logic [7:0]                       link_down,
@@ -42,6 +43,7 @@ module queue_manager #(
   logic [7:0]       recycled;
   logic [7:0][7:0]  free_index;
   logic [7:0]       allocate;
+  logic [7:0]       bank_write;
   logic             free_busy;
 
   // Enqueue
@@ -106,12 +108,14 @@ module queue_manager #(
     .enq_queue     (enq_queue),
     .enq_desc      (enq_desc),
     .enq_stall     (enq_stall),
+    .queue_nonempty (64'(nonempty)),
     .available     (available),
     .recycled      (recycled),
     .free_index    (free_index),
     .free_busy     (free_busy),
     .allocate      (allocate),
     .read_bank     (read_bank),
+    .bank_write    (bank_write),
     .write_desc    (write_desc),
     .enqueue_valid (enqueue_valid),
     .enqueue_queue (enqueue_queue),
@@ -128,6 +132,7 @@ module queue_manager #(
     .clk               (clk),
     .core_reset        (core_reset),
     .ready             (qm_ready),
+    .prefetched        (slot_prefetched),
     .available         (available),
     .recycled          (recycled),
     .free_index        (free_index),
@@ -270,12 +275,13 @@ module queue_manager #(
   );
 
   // MEMORIES
-  // A bank is read for a head refresh or written by the enqueue, never both in one cycle
+  // A bank is read for a head refresh or written by the enqueue, never both in one cycle. A lane
+  // enqueue takes a slot of a bank without writing it, also in a cycle that reads the bank.
   for (genvar bank = 0; bank < 8; bank++) begin : g_memory
     desc_bank u_desc_bank (
       .clk          (clk),
-      .chip_enable  (allocate[bank] | read_bank[bank]),
-      .write_enable (allocate[bank]),
+      .chip_enable  (bank_write[bank] | read_bank[bank]),
+      .write_enable (bank_write[bank]),
       .address      (read_bank[bank] ? read_index : free_index[bank]),
       .write_data   (write_desc),
       .read_data    (bank_read_data[bank])
diff --git a/rtl/thirlmere_lag.sv b/rtl/thirlmere_lag.sv
index b2cb430..ab679d9 100644
--- a/rtl/thirlmere_lag.sv
+++ b/rtl/thirlmere_lag.sv
@@ -52,6 +52,7 @@ module thirlmere_lag #(
   logic [33:0]                      enq_desc;
   logic                             enq_stall;
   logic                             qm_ready;
+  logic [7:0]                       slot_prefetched;
   logic                             event_move;
   logic                             event_forced;
   logic                             event_unreach;
@@ -133,6 +134,8 @@ module thirlmere_lag #(
     .clk           (clk),
     .core_reset    (core_reset),
     .accept_enable (init_done & ~enq_stall),
+    .slot_prefetched (slot_prefetched),
+    .slot_unused   (enq_valid & enq_discard),
     .in_valid      (in_valid),
     .in_data       (in_data),
     .in_ready      (in_ready),
@@ -270,6 +273,7 @@ module thirlmere_lag #(
     .enq_desc    (enq_desc),
     .enq_stall   (enq_stall),
     .qm_ready    (qm_ready),
+    .slot_prefetched (slot_prefetched),
     .link_down   (link_down),
     .quantum     (quantum),
     .crd_return  (crd_return),
