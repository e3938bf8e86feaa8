--- a/rtl/aqm_decision_probability.sv
+++ b/rtl/aqm_decision_probability.sv
@@ -38,6 +38,7 @@
   logic [SLOPE_W-1:0]  product_low;
   logic [BASE_W-1:0]   product_base;
   logic [SCALED_W:0]   sum;
+  logic                certain;
 
   // Split the segments
   always_comb begin
@@ -110,7 +111,11 @@
   // Add the base and saturate
   assign sum = (SCALED_W + 1)'(product_high) + (SCALED_W + 1)'(product_low) + (SCALED_W + 1)'(product_base);
 
+  // Treat a base of 1023 as certain, so that a segment can drop or mark
+  // every packet from its start on, delay 0 included
+  assign certain = (sum >= SUM_CERTAIN) || (product_base == '1);
+
   always_ff @(posedge clk)
-    probability <= (sum >= SUM_CERTAIN) ? CERTAIN : sum[PROB_W-1:0];
+    probability <= certain ? CERTAIN : sum[PROB_W-1:0];
 
 endmodule
--- a/model/aqm_model.py
+++ b/model/aqm_model.py
@@ -10,6 +10,7 @@
 DELAY_MAX = 4095
 DELAY_OUT_MAX = 511
 P_MAX = 1024
+BASE_CERTAIN = 1023
 SLOPE_SHIFT = 6
 LFSR_DEFAULT = 0x9E3779B9
 LFSR_STEPS = 20
@@ -107,8 +108,9 @@
     return row
 
 
-# Build a row whose probabilities do not depend on the delay. A base stops at
-# 1023, so 1024 takes a slope and holds only from a delay of 1 up.
+# Build a row whose probabilities do not depend on the delay. A base of 1023
+# gives 1024 at every delay. The slope of 64 is left in so that the row is
+# the one that gave 1024 from a delay of 1 up before release 1.3.
 def flat_row(drop_p, mark_p):
     def constant(p):
         if p >= P_MAX:
@@ -129,6 +131,8 @@
     start = chosen >> 20
     base = (chosen >> 10) & 0x3FF
     slope = chosen & 0x3FF
+    if base == BASE_CERTAIN:
+        return P_MAX
     return min(base + ((slope * (delay_value - start)) >> SLOPE_SHIFT), P_MAX)
 
 
--- a/tb/aqm_tb_pkg.sv
+++ b/tb/aqm_tb_pkg.sv
@@ -9,6 +9,9 @@
   localparam int DELAY_MAX = 4095;
   localparam int DELAY_OUT_MAX = 511;
   localparam int P_MAX = 1024;
+  localparam int BASE_CERTAIN = 1023;
+  localparam int LFSR_STEPS = 20;
+  localparam logic [31:0] LFSR_DEFAULT = 32'h9E3779B9;
 
   // verdicts
   localparam int ACCEPT = 0;
@@ -109,6 +112,8 @@
     end
     if (!found)
       return 0;
+    if (int'(chosen[19:10]) == BASE_CERTAIN)
+      return P_MAX;
     start = int'(chosen[31:20]);
     p = longint'(chosen[19:10]) + ((longint'(chosen[9:0]) * longint'(delay - start)) >>> 6);
     return (p > P_MAX) ? P_MAX : int'(p);
@@ -139,4 +144,83 @@
     end
   endfunction
 
+  // random numbers of one lane
+  function automatic logic [31:0] lfsr_advance(logic [31:0] state);
+    for (int step = 0; step < LFSR_STEPS; step++)
+      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
+    return state;
+  endfunction
+
+  function automatic logic [31:0] seed_state(logic [31:0] value);
+    return (value == '0) ? LFSR_DEFAULT : value;
+  endfunction
+
+  function automatic logic [19:0] first_rnd(logic [31:0] seed);
+    logic [31:0] state;
+    state = lfsr_advance(seed_state(seed));
+    return state[19:0];
+  endfunction
+
+  // Solve for a nonzero seed whose next decision draws value in the rnd
+  // bits under mask. The 20 steps are linear in the seed, so each rnd bit
+  // is the parity of the seed bits in its row.
+  function automatic logic [31:0] seed_for(logic [19:0] mask, logic [19:0] value);
+    logic [31:0] rows [20];
+    logic [19:0] wanted;
+    logic [19:0] pivot_of_row;
+    int pivot_bit [20];
+    logic [31:0] column;
+    logic [31:0] free_bits;
+    logic [31:0] seed;
+
+    // one row of seed bits for each rnd bit
+    for (int bit_index = 0; bit_index < 20; bit_index++)
+      rows[bit_index] = '0;
+    for (int seed_bit = 0; seed_bit < 32; seed_bit++) begin
+      column = lfsr_advance(32'd1 << seed_bit);
+      for (int bit_index = 0; bit_index < 20; bit_index++)
+        rows[bit_index][seed_bit] = column[bit_index];
+    end
+    wanted = value;
+
+    // eliminate, one pivot seed bit for each rnd bit under the mask
+    pivot_of_row = '0;
+    free_bits = '1;
+    for (int bit_index = 0; bit_index < 20; bit_index++) begin
+      pivot_bit[bit_index] = -1;
+      if (!mask[bit_index])
+        continue;
+      for (int other = 0; other < bit_index; other++)
+        if (pivot_of_row[other] && rows[bit_index][pivot_bit[other]]) begin
+          rows[bit_index] = rows[bit_index] ^ rows[other];
+          wanted[bit_index] = wanted[bit_index] ^ wanted[other];
+        end
+      if (rows[bit_index] == '0) begin
+        if (wanted[bit_index])
+          return '0;
+        continue;
+      end
+      for (int seed_bit = 31; seed_bit >= 0; seed_bit--)
+        if (pivot_bit[bit_index] < 0 && rows[bit_index][seed_bit])
+          pivot_bit[bit_index] = seed_bit;
+      for (int other = 0; other < bit_index; other++)
+        if (pivot_of_row[other] && rows[other][pivot_bit[bit_index]]) begin
+          rows[other] = rows[other] ^ rows[bit_index];
+          wanted[other] = wanted[other] ^ wanted[bit_index];
+        end
+      pivot_of_row[bit_index] = 1'b1;
+      free_bits[pivot_bit[bit_index]] = 1'b0;
+    end
+
+    // set every free bit, then each pivot bit to meet its row
+    seed = free_bits;
+    for (int bit_index = 0; bit_index < 20; bit_index++)
+      if (pivot_of_row[bit_index]) begin
+        seed[pivot_bit[bit_index]] = 1'b0;
+        if (^(rows[bit_index] & seed) != wanted[bit_index])
+          seed[pivot_bit[bit_index]] = 1'b1;
+      end
+    return seed;
+  endfunction
+
 endpackage
--- a/tb/lombok_aqm_tb.sv
+++ b/tb/lombok_aqm_tb.sv
@@ -138,7 +138,7 @@
 
   function automatic void fail(input string message);
     errors++;
-    if (errors <= 40)
+    if (errors <= 100)
       $display("ERROR cycle %0d: %s", cycle, message);
   endfunction
 
@@ -2282,6 +2282,146 @@
     keep_backlog = 1'b0;
   endtask
 
+  // A base of 1023 is certain
+
+  function automatic logic [127:0] request_slot(input int pipe, input int voq, input int length);
+    logic [127:0] line;
+    line = '0;
+    line[127:124] = 4'(OP_TRAFFIC);
+    line[123 - pipe] = 1'b1;
+    line[106 - 36 * pipe +: 11] = 11'(voq);
+    line[92 - 36 * pipe +: 14] = 14'(length);
+    return line;
+  endfunction
+
+  // Decide each case in every lane with a seed that draws the rnd bits
+  // under its mask as 1023, and the first six once more with a random seed.
+  // Every request goes to a VOQ of its own that is still empty.
+  task automatic run_certain();
+    localparam int CASES = 16;
+    string names [CASES];
+    logic [255:0] cases [CASES];
+    int delays [CASES];
+    logic [19:0] masks [CASES];
+    logic [31:0] none;
+    logic [31:0] seed;
+    logic [19:0] rnd [4];
+    int voqs [4];
+    int next_local [4];
+    int base;
+    int first_id;
+    int lane;
+    int p_drop;
+    int p_mark;
+    int expected;
+    int checked;
+    int critical;
+
+    // drop and mark on whole rows of base 1023
+    none = segment(0, 0, 0);
+    names[0] = "drop row";
+    cases[0] = flat_row(1024, 0);
+    masks[0] = 20'h003FF;
+    names[1] = "mark row";
+    cases[1] = flat_row(0, 1024);
+    masks[1] = 20'hFFC00;
+
+    // of two segments with one start, the higher one is chosen
+    names[2] = "drop tie to base 1023";
+    cases[2] = {{4{none}}, segment(4095, 0, 0), segment(4095, 0, 0), segment(0, 1023, 0), segment(0, 1022, 0)};
+    masks[2] = 20'h003FF;
+    names[3] = "mark tie to base 1023";
+    cases[3] = {segment(4095, 0, 0), segment(4095, 0, 0), segment(0, 1023, 0), segment(0, 1022, 0), {4{none}}};
+    masks[3] = 20'hFFC00;
+    names[4] = "ties to base 1022";
+    cases[4] = {segment(4095, 0, 0), segment(4095, 0, 0), segment(0, 1022, 0), segment(0, 1023, 0),
+                segment(4095, 0, 0), segment(4095, 0, 0), segment(0, 1022, 0), segment(0, 1023, 0)};
+    masks[4] = 20'hFFFFF;
+
+    // at the start of a later segment
+    names[5] = "drop at a later start";
+    cases[5] = {{4{none}}, segment(3000, 0, 0), segment(200, 0, 0), segment(100, 1023, 0), none};
+    masks[5] = 20'h003FF;
+
+    // bases one bit short of 1023 are not certain
+    for (int index = 6; index < CASES; index++) begin
+      base = 1023 ^ (1 << (index - 6));
+      names[index] = $sformatf("base %0d", base);
+      cases[index] = {{4{segment(0, base, 0)}}, {4{segment(0, base, 0)}}};
+      masks[index] = 20'hFFFFF;
+    end
+    for (int index = 0; index < CASES; index++)
+      delays[index] = (index == 5) ? 100 : 0;
+
+    for (int index = 0; index < 4; index++)
+      next_local[index] = 0;
+    checked = 0;
+    critical = 0;
+    slot_mode = 1'b1;
+    write_register(CONTROL, 32'h30);
+    for (int number = 0; number < CASES; number++) begin
+      note($sformatf("case %0d: %s", number, names[number]));
+
+      // A delay of 0 needs a packet below 4,096 bytes at the highest floor,
+      // and the later start 100 bytes at a floor of 1024.
+      write_register(RATE_FLOOR, (delays[number] == 0) ? 32'd4194303 : 32'd1024);
+      load_row(0, cases[number]);
+      for (int draw = 0; draw < ((number < 6) ? 2 : 1); draw++) begin
+
+        // seed every lane
+        for (lane = 0; lane < 4; lane++) begin
+          seed = (draw == 0) ? seed_for(masks[number], masks[number]) : $urandom;
+          rnd[lane] = first_rnd(seed);
+          if (draw == 0 && (rnd[lane] & masks[number]) != masks[number])
+            fail($sformatf("seed 0x%08h draws 0x%05h, not 1023 under mask 0x%05h", seed, rnd[lane], masks[number]));
+          write_register(SEED + 12'(4 * lane), seed);
+        end
+
+        // one request in each lane, the longest and the shortest
+        first_id = request_count;
+        for (lane = 0; lane < 4; lane++) begin
+          voqs[lane] = (next_local[lane] << 2) | lane;
+          next_local[lane]++;
+          slot_queue.push_back(request_slot(lane & 1, voqs[lane], (delays[number] != 0) ? 100 : ((draw == 0) ? 4095 : 0)));
+        end
+        wait_idle();
+
+        // check each verdict against the row
+        p_drop = probability(cases[number], delays[number], 0);
+        p_mark = probability(cases[number], delays[number], 4);
+        for (int id = first_id; id < request_count; id++) begin
+          lane = bank_of(rq_voq[id]);
+          if (rq_voq[id] != voqs[lane] || !rq_decided[id])
+            continue;
+          if (rnd[lane][9:0] < 10'(p_drop) || p_drop >= P_MAX)
+            expected = DROP;
+          else if (rnd[lane][19:10] < 10'(p_mark) || p_mark >= P_MAX)
+            expected = MARK;
+          else
+            expected = ACCEPT;
+          checked++;
+          if ((p_drop >= P_MAX && rnd[lane][9:0] == 10'h3FF) ||
+              (p_drop < P_MAX && rnd[lane][9:0] >= 10'(p_drop) && p_mark >= P_MAX && rnd[lane][19:10] == 10'h3FF))
+            critical++;
+          if (rq_delay[id] != delays[number])
+            fail($sformatf("certain lane %0d %s: delay %0d, expected %0d", lane, names[number], rq_delay[id],
+                           delays[number]));
+          if (rq_verdict[id] != expected)
+            fail($sformatf("certain lane %0d %s at delay %0d: p_drop %0d, p_mark %0d, rnd[9:0] %0d, rnd[19:10] %0d: verdict %0d, expected %0d",
+                           lane, names[number], delays[number], p_drop, p_mark, rnd[lane][9:0], rnd[lane][19:10],
+                           rq_verdict[id], expected));
+        end
+      end
+    end
+    slot_mode = 1'b0;
+    note($sformatf("%0d decisions checked, %0d of them draw 1023 where p is 1024", checked, critical));
+    if (checked != 88)
+      fail($sformatf("only %0d of 88 decisions were checked", checked));
+
+    // Leave the verdict statistics out, because most draws were chosen.
+    statistic_decisions = 0;
+  endtask
+
   // Main
 
   initial begin
@@ -2395,6 +2535,7 @@
       "reset": run_reset();
       "apb": run_apb();
       "queues": run_queues();
+      "certain": run_certain();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
