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
 
@@ -311,6 +311,8 @@
   longint depth_at_burst;
   bit watch_holds;
   longint departures_held;
+  bit rotate_banks;
+  bit rotating;
 
   // the last record read
   bit record_valid;
@@ -2282,6 +2284,461 @@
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
+  // Aged sweeps
+
+  function automatic logic [127:0] departure_slot(input int voq, input int length);
+    logic [127:0] line;
+    line = '0;
+    line[127:124] = 4'(OP_TRAFFIC);
+    line[121] = 1'b1;
+    line[44:34] = 11'(voq);
+    line[33:20] = 14'(length);
+    return line;
+  endfunction
+
+  // Bound the sweeps of a bank in a window in which none is skipped. The
+  // enable and the disable each act between the start of their write and
+  // CONFIG_LAG cycles after its end, and the last sweep may still wait when
+  // sweeps stop.
+  function automatic void window_sweeps(input longint enable_start, input longint enable_end, input longint disable_start,
+                                        input longint disable_end, input int interval, output int low, output int high);
+    longint shortest;
+    longint longest;
+    shortest = disable_start - enable_end - CONFIG_LAG;
+    longest = disable_end + CONFIG_LAG - enable_start;
+    low = int'(shortest / interval) - 1;
+    high = int'((longest + interval - 1) / interval);
+  endfunction
+
+  // Find the swept VOQs of a bank, as runs in local index order round the
+  // bank, with the local index where the first run starts and the one
+  // where the last run ends.
+  function automatic void swept_runs(input bit probed [2048], input bit swept [2048], input int bank, output int count,
+                                     output int runs, output int first, output int last);
+    int voq;
+    bit previous;
+    int previous_local;
+    count = 0;
+    runs = 0;
+    first = -1;
+    last = -1;
+    previous = 1'b0;
+    previous_local = -1;
+    for (int local_index = 511; local_index >= 0 && previous_local < 0; local_index--)
+      if (probed[(local_index << 2) | bank]) begin
+        previous = swept[(local_index << 2) | bank];
+        previous_local = local_index;
+      end
+    for (int local_index = 0; local_index < 512; local_index++) begin
+      voq = (local_index << 2) | bank;
+      if (!probed[voq])
+        continue;
+      if (swept[voq]) begin
+        count++;
+        if (!previous) begin
+          runs++;
+          if (first < 0)
+            first = local_index;
+        end
+      end else if (previous) begin
+        last = previous_local;
+      end
+      previous = swept[voq];
+      previous_local = local_index;
+    end
+  endfunction
+
+  // Enqueue once into every VOQ of the list and tell from its delay whether
+  // it was swept. Each VOQ holds depth bytes and the given units in its
+  // accumulator, and a rate of 0 unless it was swept since.
+  task automatic probe_sweeps(input int voqs [$], input longint depth, input longint units, input int length,
+                              inout bit swept [2048]);
+    int first_id;
+    int decisions [2048];
+    int delays [2048];
+    int swept_delay;
+    int waiting_delay;
+    int voq;
+
+    // Send two probes a cycle
+    slot_mode = 1'b1;
+    first_id = request_count;
+    for (int index = 0; index < voqs.size(); index += 2)
+      if (index + 1 < voqs.size())
+        slot_queue.push_back(request_slot(0, voqs[index], length) | request_slot(1, voqs[index + 1], length));
+      else
+        slot_queue.push_back(request_slot(0, voqs[index], length));
+    wait_idle();
+    slot_mode = 1'b0;
+
+    // Sort them by delay
+    swept_delay = delay_of(depth + length, divisor_of(sweep_rate(units, 0, ewma_shift), rate_floor));
+    waiting_delay = delay_of(depth + length, divisor_of(0, rate_floor));
+    if (waiting_delay > DELAY_OUT_MAX)
+      waiting_delay = DELAY_OUT_MAX;
+    for (voq = 0; voq < 2048; voq++)
+      decisions[voq] = 0;
+    for (int id = first_id; id < request_count; id++) begin
+      decisions[rq_voq[id]]++;
+      delays[rq_voq[id]] = rq_delay[id];
+    end
+    foreach (voqs[index]) begin
+      voq = voqs[index];
+      swept[voq] = decisions[voq] == 1 && delays[voq] == swept_delay;
+      if (decisions[voq] != 1)
+        fail($sformatf("aging voq %0d: %0d probe decisions, expected 1", voq, decisions[voq]));
+      else if (delays[voq] != swept_delay && delays[voq] != waiting_delay)
+        fail($sformatf("aging voq %0d: delay %0d, expected %0d if swept or %0d if not", voq, delays[voq], swept_delay,
+                       waiting_delay));
+    end
+  endtask
+
+  // Hold corrections ahead of each bank's sweep until it has waited the
+  // maintenance limit, then sweep the idle engine. A sweep that has waited
+  // 8 cycles goes ahead of its bank's other work, so at an interval of 16
+  // none is skipped under any traffic, and a bank without traffic takes
+  // every sweep at once. Each window is checked by the VOQs that it swept.
+  task automatic run_aging();
+    localparam int BUSY_INTERVAL = 16;
+    localparam int BUSY_WINDOW = 768;
+    localparam int IDLE_INTERVAL = 8;
+    localparam int IDLE_WINDOW = 512;
+    localparam int TURN = 64;
+    localparam int SETUP_LENGTH = 1500;
+    localparam int DRAIN_LENGTH = 4000;
+    localparam int PROBE_LENGTH = 64;
+    int hots [4];
+    int drains [4];
+    bit probed [2048];
+    bit swept [2048];
+    int voqs [$];
+    int ends [4];
+    int voq;
+    int bank;
+    longint enable_start;
+    longint enable_end;
+    longint disable_start;
+    longint disable_end;
+    int sweeps_low;
+    int sweeps_high;
+    int count;
+    int runs;
+    int first;
+    int last;
+    int taken;
+    bit waiting;
+    logic [31:0] data;
+
+    // Pick a fully dropped VOQ and a drain VOQ on macro 0 of each bank
+    for (bank = 0; bank < 4; bank++) begin
+      hots[bank] = voq_in(bank, 0, 120);
+      drains[bank] = voq_in(bank, 0, 121);
+    end
+    for (voq = 0; voq < 2048; voq++) begin
+      probed[voq] = 1'b1;
+      swept[voq] = 1'b0;
+    end
+    for (bank = 0; bank < 4; bank++) begin
+      probed[hots[bank]] = 1'b0;
+      probed[drains[bank]] = 1'b0;
+    end
+
+    // Give every other VOQ an accumulator with sweeps off
+    note("sweeps off, one 1,500-byte departure to each of 2,040 VOQs, the drains filled");
+    write_register(CONTROL, 32'h30);
+    slot_mode = 1'b1;
+    for (bank = 0; bank < 4; bank++)
+      slot_queue.push_back(request_slot(bank & 1, drains[bank], DRAIN_LENGTH));
+    for (int local_index = 0; local_index < 512; local_index++)
+      for (bank = 0; bank < 4; bank++)
+        if (probed[(local_index << 2) | bank])
+          slot_queue.push_back(departure_slot((local_index << 2) | bank, SETUP_LENGTH));
+    write_register(SWEEP_INTERVAL, 32'(BUSY_INTERVAL));
+    write_register(RATE_FLOOR, 32'd1);
+    load_row(10, flat_row(1024, 0));
+    for (bank = 0; bank < 4; bank++)
+      set_profile(hots[bank], 10);
+    wait_idle();
+    slot_mode = 1'b0;
+
+    // Congest one bank at a time, bank 3 first
+    // Both pipes go to the bank's dropped VOQ and every departure to its
+    // drain, so the event lane holds macro 0 in every cycle and the
+    // corrections wait there, ahead of the sweep.
+    note($sformatf("both pipes and the departures on macro 0 of one bank at a time, %0d cycles each", TURN));
+    voq_list = {hots[3]};
+    departure_voqs = {drains[3]};
+    departure_every = 1;
+    departure_fixed_length = 1;
+    start_requests(VOQ_LIST, 1000, 1500);
+    start_departures(PERIODIC);
+    rotate_banks = 1'b1;
+    rotating = 1'b1;
+    fork
+      begin
+        for (int turn = 1; rotate_banks; turn++) begin
+          wait_cycles(TURN);
+          voq_list = {hots[(3 + turn) % 4]};
+          departure_voqs = {drains[(3 + turn) % 4]};
+        end
+        rotating = 1'b0;
+      end
+    join_none
+    wait_cycles(TURN);
+
+    // Sweep under the congestion
+    enable_start = cycle;
+    write_register(CONTROL, 32'h31);
+    enable_end = cycle;
+    note($sformatf("sweeps on every %0d cycles", BUSY_INTERVAL));
+    wait_cycles(BUSY_WINDOW);
+    disable_start = cycle;
+    write_register(CONTROL, 32'h30);
+    disable_end = cycle;
+    rotate_banks = 1'b0;
+    while (rotating)
+      @(posedge clk);
+    stop_traffic();
+    note($sformatf("sweeps off after %0d..%0d cycles", disable_start - enable_end, disable_end - enable_start));
+
+    // Take the probed depths as zero
+    // Each probed VOQ has seen one departure and nothing else, so its depth
+    // is 0 whichever order the bank chose.
+    for (voq = 0; voq < 2048; voq++)
+      if (probed[voq]) begin
+        voq_events[voq] = {};
+        depth_base[voq] = 0;
+        tracked[voq] = 1'b1;
+      end
+
+    // Probe every VOQ
+    note("one 64-byte enqueue into each of the 2,040 VOQs");
+    voqs = {};
+    for (int local_index = 0; local_index < 512; local_index++)
+      for (bank = 0; bank < 4; bank++)
+        if (probed[(local_index << 2) | bank])
+          voqs.push_back((local_index << 2) | bank);
+    probe_sweeps(voqs, 0, units_of(SETUP_LENGTH), PROBE_LENGTH, swept);
+
+    // Check one run of swept VOQs in each bank
+    window_sweeps(enable_start, enable_end, disable_start, disable_end, BUSY_INTERVAL, sweeps_low, sweeps_high);
+    for (bank = 0; bank < 4; bank++) begin
+      swept_runs(probed, swept, bank, count, runs, first, last);
+      ends[bank] = last;
+      note($sformatf("bank %0d: %0d VOQs swept under congestion, local index %0d to %0d, expected %0d..%0d", bank, count,
+                     first, last, sweeps_low, sweeps_high));
+      if (runs > 1)
+        fail($sformatf("aging bank %0d: the swept VOQs form %0d runs, not one", bank, runs));
+      if (count < sweeps_low - 2 || count > sweeps_high)
+        fail($sformatf("aging bank %0d: %0d VOQs swept under congestion, expected %0d..%0d", bank, count, sweeps_low,
+                       sweeps_high));
+    end
+
+    // Sweep the idle engine at the reset interval
+    write_register(SWEEP_INTERVAL, 32'(IDLE_INTERVAL));
+    enable_start = cycle;
+    write_register(CONTROL, 32'h31);
+    enable_end = cycle;
+    note($sformatf("sweeps on every %0d cycles with no traffic", IDLE_INTERVAL));
+    wait_cycles(IDLE_WINDOW);
+    disable_start = cycle;
+    write_register(CONTROL, 32'h30);
+    disable_end = cycle;
+    wait_idle();
+    window_sweeps(enable_start, enable_end, disable_start, disable_end, IDLE_INTERVAL, sweeps_low, sweeps_high);
+
+    // Probe each bank from where its sweeps stopped
+    // The sweeps resume at the next local index, so each bank's new run
+    // must start at the first VOQ probed.
+    note($sformatf("one more enqueue into the next %0d VOQs of each bank", sweeps_high + 8));
+    voqs = {};
+    for (bank = 0; bank < 4; bank++) begin
+      taken = 0;
+      for (int step = 1; step < 512 && taken < sweeps_high + 8 && ends[bank] >= 0; step++) begin
+        voq = (((ends[bank] + step) % 512) << 2) | bank;
+        if (probed[voq] && !swept[voq]) begin
+          voqs.push_back(voq);
+          taken++;
+        end
+      end
+    end
+    probe_sweeps(voqs, PROBE_LENGTH, units_of(SETUP_LENGTH), PROBE_LENGTH, swept);
+    for (bank = 0; bank < 4; bank++) begin
+      if (ends[bank] < 0) begin
+        note($sformatf("bank %0d: no run under congestion to go on from, so the idle window is not checked", bank));
+        continue;
+      end
+      count = 0;
+      first = -1;
+      waiting = 1'b0;
+      foreach (voqs[index]) begin
+        if (bank_of(voqs[index]) != bank)
+          continue;
+        if (!swept[voqs[index]]) begin
+          waiting = 1'b1;
+          continue;
+        end
+        if (waiting)
+          fail($sformatf("aging bank %0d: voq %0d swept past a VOQ left waiting", bank, voqs[index]));
+        if (first < 0)
+          first = voqs[index] >> 2;
+        count++;
+      end
+      note($sformatf("bank %0d: %0d VOQs swept idle from local index %0d, expected %0d..%0d", bank, count, first,
+                     sweeps_low, sweeps_high));
+      if (count < sweeps_low - 2 || count > sweeps_high)
+        fail($sformatf("aging bank %0d: %0d VOQs swept idle, expected %0d..%0d", bank, count, sweeps_low, sweeps_high));
+    end
+
+    // Read back each dropped VOQ, which must be empty
+    for (bank = 0; bank < 4; bank++) begin
+      write_register(RECORD_READ, 32'(hots[bank]));
+      apb_read(RECORD_DEPTH, data);
+      if (data != 0)
+        fail($sformatf("aging voq %0d keeps a depth of %0d after every packet was dropped", hots[bank], data));
+    end
+  endtask
+
   // Main
 
   initial begin
@@ -2375,6 +2832,8 @@
     depth_at_burst = 0;
     watch_holds = 1'b0;
     departures_held = 0;
+    rotate_banks = 1'b0;
+    rotating = 1'b0;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
@@ -2395,6 +2854,8 @@
       "reset": run_reset();
       "apb": run_apb();
       "queues": run_queues();
+      "certain": run_certain();
+      "aging": run_aging();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
