// Lombok-AQM testbench arithmetic

package aqm_tb_pkg;

  // limits
  localparam longint DEPTH_MAX = 64'd4194303;
  localparam longint ACC_MAX = 64'd16383;
  localparam longint RATE_MAX = 64'd4194303;
  localparam int DELAY_MAX = 4095;
  localparam int DELAY_OUT_MAX = 511;
  localparam int P_MAX = 1024;
  localparam int BASE_CERTAIN = 1023;
  localparam int LFSR_STEPS = 20;
  localparam logic [31:0] LFSR_DEFAULT = 32'h9E3779B9;

  // verdicts
  localparam int ACCEPT = 0;
  localparam int MARK = 1;
  localparam int DROP = 2;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] RATE_FLOOR = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] SEED = 12'h020;
  localparam logic [11:0] PROFILE_STAGE = 12'h040;
  localparam logic [11:0] PROFILE_COMMIT = 12'h060;
  localparam logic [11:0] PROFILE_READ = 12'h064;
  localparam logic [11:0] PROFILE_DATA = 12'h068;
  localparam logic [11:0] RECORD_READ = 12'h080;
  localparam logic [11:0] RECORD_PROFILE = 12'h084;
  localparam logic [11:0] RECORD_DEPTH = 12'h088;
  localparam logic [11:0] RECORD_ACC = 12'h08C;
  localparam logic [11:0] RECORD_RATE = 12'h090;
  localparam logic [11:0] RECORD_PROFILE_INDEX = 12'h094;
  localparam logic [11:0] COUNT_ACCEPT = 12'h0A0;
  localparam logic [11:0] COUNT_MARK = 12'h0A4;
  localparam logic [11:0] COUNT_DROP = 12'h0A8;
  localparam logic [11:0] UNMAPPED = 12'h0FC;
  localparam logic [31:0] ID_VALUE = 32'h4C4B0001;

  function automatic int bank_of(int voq);
    return voq & 3;
  endfunction

  function automatic int macro_of(int voq);
    int local_index;
    local_index = voq >> 2;
    return (local_index & 3) ^ ((local_index >> 2) & 3);
  endfunction

  function automatic int voq_in(int bank, int macro, int word);
    return (((word << 2) | (macro ^ (word & 3))) << 2) | bank;
  endfunction

  function automatic longint units_of(longint length);
    return (length + 32) >> 6;
  endfunction

  function automatic int delay_of(longint depth, longint divisor);
    longint quotient;
    if (depth < 0)
      depth = 0;
    quotient = (depth << 10) / divisor;
    return (quotient > DELAY_MAX) ? DELAY_MAX : int'(quotient);
  endfunction

  function automatic longint divisor_of(longint rate, longint rate_floor);
    longint divisor;
    divisor = (rate > rate_floor) ? rate : rate_floor;
    return (divisor < 1) ? 1 : divisor;
  endfunction

  function automatic longint sweep_rate(longint acc, longint rate, int ewma_shift);
    longint next;
    next = rate + (((acc << 8) - rate) >>> ewma_shift);
    if (next < 0)
      next = 0;
    if (next > RATE_MAX)
      next = RATE_MAX;
    return next;
  endfunction

  // one segment: {start[11:0], base[9:0], slope[9:0]}
  function automatic logic [31:0] segment(int start, int base, int slope);
    return {start[11:0], base[9:0], slope[9:0]};
  endfunction

  function automatic logic [255:0] flat_row(int drop_p, int mark_p);
    logic [31:0] drop_segment;
    logic [31:0] mark_segment;
    drop_segment = (drop_p >= P_MAX) ? segment(0, 1023, 64) : segment(0, drop_p, 0);
    mark_segment = (mark_p >= P_MAX) ? segment(0, 1023, 64) : segment(0, mark_p, 0);
    return {{4{mark_segment}}, {4{drop_segment}}};
  endfunction

  function automatic int probability(logic [255:0] row, int delay, int first);
    logic [31:0] chosen;
    logic [31:0] candidate;
    bit found;
    int start;
    longint p;
    found = 1'b0;
    chosen = '0;
    for (int index = first; index < first + 4; index++) begin
      candidate = row[32 * index +: 32];
      if (int'(candidate[31:20]) <= delay && (!found || candidate[31:20] >= chosen[31:20])) begin
        chosen = candidate;
        found = 1'b1;
      end
    end
    if (!found)
      return 0;
    if (int'(chosen[19:10]) == BASE_CERTAIN)
      return P_MAX;
    start = int'(chosen[31:20]);
    p = longint'(chosen[19:10]) + ((longint'(chosen[9:0]) * longint'(delay - start)) >>> 6);
    return (p > P_MAX) ? P_MAX : int'(p);
  endfunction

  // Find the lowest and highest probability over delays low..high. Within a
  // segment p never falls, so only the ends and the points around each start
  // need to be tried.
  function automatic void probability_range(logic [255:0] row, int low, int high, int first,
                                            output int p_low, output int p_high);
    int p;
    int start;
    p_low = probability(row, low, first);
    p_high = p_low;
    p = probability(row, high, first);
    if (p < p_low) p_low = p;
    if (p > p_high) p_high = p;
    for (int index = first; index < first + 4; index++) begin
      start = int'(row[32 * index + 20 +: 12]);
      if (start > low && start <= high) begin
        p = probability(row, start, first);
        if (p < p_low) p_low = p;
        if (p > p_high) p_high = p;
        p = probability(row, start - 1, first);
        if (p < p_low) p_low = p;
        if (p > p_high) p_high = p;
      end
    end
  endfunction

  // random numbers of one lane
  function automatic logic [31:0] lfsr_advance(logic [31:0] state);
    for (int step = 0; step < LFSR_STEPS; step++)
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state;
  endfunction

  function automatic logic [31:0] seed_state(logic [31:0] value);
    return (value == '0) ? LFSR_DEFAULT : value;
  endfunction

  function automatic logic [19:0] first_rnd(logic [31:0] seed);
    logic [31:0] state;
    state = lfsr_advance(seed_state(seed));
    return state[19:0];
  endfunction

  // Solve for a nonzero seed whose next decision draws value in the rnd
  // bits under mask. The 20 steps are linear in the seed, so each rnd bit
  // is the parity of the seed bits in its row.
  function automatic logic [31:0] seed_for(logic [19:0] mask, logic [19:0] value);
    logic [31:0] rows [20];
    logic [19:0] wanted;
    logic [19:0] pivot_of_row;
    int pivot_bit [20];
    logic [31:0] column;
    logic [31:0] free_bits;
    logic [31:0] seed;

    // one row of seed bits for each rnd bit
    for (int bit_index = 0; bit_index < 20; bit_index++)
      rows[bit_index] = '0;
    for (int seed_bit = 0; seed_bit < 32; seed_bit++) begin
      column = lfsr_advance(32'd1 << seed_bit);
      for (int bit_index = 0; bit_index < 20; bit_index++)
        rows[bit_index][seed_bit] = column[bit_index];
    end
    wanted = value;

    // eliminate, one pivot seed bit for each rnd bit under the mask
    pivot_of_row = '0;
    free_bits = '1;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      pivot_bit[bit_index] = -1;
      if (!mask[bit_index])
        continue;
      for (int other = 0; other < bit_index; other++)
        if (pivot_of_row[other] && rows[bit_index][pivot_bit[other]]) begin
          rows[bit_index] = rows[bit_index] ^ rows[other];
          wanted[bit_index] = wanted[bit_index] ^ wanted[other];
        end
      if (rows[bit_index] == '0) begin
        if (wanted[bit_index])
          return '0;
        continue;
      end
      for (int seed_bit = 31; seed_bit >= 0; seed_bit--)
        if (pivot_bit[bit_index] < 0 && rows[bit_index][seed_bit])
          pivot_bit[bit_index] = seed_bit;
      for (int other = 0; other < bit_index; other++)
        if (pivot_of_row[other] && rows[other][pivot_bit[bit_index]]) begin
          rows[other] = rows[other] ^ rows[bit_index];
          wanted[other] = wanted[other] ^ wanted[bit_index];
        end
      pivot_of_row[bit_index] = 1'b1;
      free_bits[pivot_bit[bit_index]] = 1'b0;
    end

    // set every free bit, then each pivot bit to meet its row
    seed = free_bits;
    for (int bit_index = 0; bit_index < 20; bit_index++)
      if (pivot_of_row[bit_index]) begin
        seed[pivot_bit[bit_index]] = 1'b0;
        if (^(rows[bit_index] & seed) != wanted[bit_index])
          seed[pivot_bit[bit_index]] = 1'b1;
      end
    return seed;
  endfunction

endpackage
