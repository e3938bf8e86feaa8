// Lombok-AQM top-level testbench

`timescale 1ns/1ps

module lombok_aqm_tb;

  import aqm_tb_pkg::*;

  // The bench takes an event as counted once SETTLE cycles have passed since
  // it transferred (or, for a correction, since its drop was delivered). It
  // also uses the interface's rule that everything is counted after 64 quiet
  // cycles with nothing in flight.
  localparam int SETTLE = 2000;
  localparam int QUIET = 64;
  localparam int CONFIG_LAG = 32;
  localparam int INFLIGHT_MAX = 32;
  localparam int MAX_REQUESTS = 1 << 17;
  localparam int MAX_DEPARTURES = 1 << 17;
  localparam int PROGRAM_LINES = 1 << 14;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam longint LONG_AGO = -64'sd1000000000;

  // program operations
  localparam int OP_END = 0;
  localparam int OP_TRAFFIC = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_WRITE = 3;
  localparam int OP_READ = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_LABEL = 6;
  localparam int OP_WRITE_START = 7;
  localparam int OP_JOIN = 8;

  // request and departure sources
  localparam int SPREAD = 0;
  localparam int BANK_SETS = 1;
  localparam int VOQ_LIST = 2;
  localparam int BACKLOG = 0;
  localparam int PERIODIC = 1;

  // clocks
  real clk_period_ns;
  real pclk_period_ns;
  logic clk;
  logic pclk;
  bit clk_enable;
  longint cycle;

  // ports
  logic rst_n;
  logic presetn;
  logic req0_valid;
  logic req0_ready;
  logic [32:0] req0_data;
  logic req1_valid;
  logic req1_ready;
  logic [32:0] req1_data;
  logic dec0_valid;
  logic [18:0] dec0_data;
  logic dec1_valid;
  logic [18:0] dec1_data;
  logic dep_valid;
  logic dep_ready;
  logic [24:0] dep_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lombok_aqm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req0_valid(req0_valid),
    .req0_ready(req0_ready),
    .req0_data(req0_data),
    .req1_valid(req1_valid),
    .req1_ready(req1_ready),
    .req1_data(req1_data),
    .dec0_valid(dec0_valid),
    .dec0_data(dec0_data),
    .dec1_valid(dec1_valid),
    .dec1_data(dec1_data),
    .dep_valid(dep_valid),
    .dep_ready(dep_ready),
    .dep_data(dep_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // generate the core clock, which a test can stop low
  initial begin
    clk = 1'b0;
    clk_enable = 1'b1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.176;
    forever begin
      #(clk_period_ns / 2.0);
      if (clk_enable || clk)
        clk = ~clk;
    end
  end

  // generate the APB clock at an unrelated phase
  initial begin
    pclk = 1'b0;
    if (!$value$plusargs("pclk_period_ns=%f", pclk_period_ns))
      pclk_period_ns = 10.0;
    #3.7;
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // errors
  int errors;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 100)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic real magnitude(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic string ratio(input longint count, input longint cycles);
    return $sformatf("%0d.%06d", count / cycles, ((count % cycles) * 1000000) / cycles);
  endfunction

  // requests
  int request_count;
  bit rq_pipe [MAX_REQUESTS];
  int rq_voq [MAX_REQUESTS];
  int rq_length [MAX_REQUESTS];
  int rq_tag [MAX_REQUESTS];
  longint rq_accepted [MAX_REQUESTS];
  longint rq_quiet [MAX_REQUESTS];
  longint rq_decided_at [MAX_REQUESTS];
  bit rq_decided [MAX_REQUESTS];
  int rq_verdict [MAX_REQUESTS];
  int rq_delay [MAX_REQUESTS];
  int rq_check [MAX_REQUESTS];
  int rq_expect_verdict [MAX_REQUESTS];
  int rq_expect_delay [MAX_REQUESTS];
  int rq_label [MAX_REQUESTS];
  bit rq_alone [MAX_REQUESTS];

  // departures
  int departure_count;
  int dp_voq [MAX_DEPARTURES];
  int dp_length [MAX_DEPARTURES];
  longint dp_accepted [MAX_DEPARTURES];

  // requests in flight by pipe
  int by_tag [2][256];
  int pending [2][2048][$];
  int inflight [2];
  int next_tag [2];
  int alone_candidate;
  bit over_limit_reported [2];

  // what the bench knows of each VOQ's record
  int voq_events [2048][$];
  longint depth_base [2048];
  bit tracked [2048];
  longint acc_known [2048];
  longint rate_known [2048];
  longint known_at [2048];
  longint units_since [2048];
  int profile_index [2048];
  longint index_change_start [2048];
  longint index_change_end [2048];

  // what the bench knows of the registers
  logic [255:0] rows [64];
  longint row_change_start [64];
  longint row_change_end [64];
  logic [31:0] staging [8];
  longint rate_floor;
  longint floor_change_start;
  longint floor_change_end;
  bit sweep_enable;
  int ewma_shift;
  longint sweep_from [$];
  longint sweep_to [$];
  longint count_verdict [3];
  longint count_slack [3];
  longint counter_at_start [3];
  logic [31:0] seeds [4];

  // quiet points
  longint last_transfer;
  longint last_departure;
  longint last_quiet;

  // verdict statistics over decisions with a known probability
  real expected_drops;
  real variance_drops;
  real expected_marks;
  real variance_marks;
  longint observed_drops;
  longint observed_marks;
  longint statistic_decisions;

  // scoreboard checks made
  longint delay_checks;
  longint verdict_checks;

  // latency
  int latency_alone_max;
  int latency_alone_count;
  int latency_max;

  // reset release
  bit release_pending;
  longint release_edge;
  bit transfer_since_release;
  bit release_late_reported;

  // offers, held until they transfer
  bit offer_valid [2];
  int offer_voq [2];
  int offer_length [2];
  int offer_check [2];
  int offer_verdict [2];
  int offer_delay [2];
  bit departure_offer;
  int departure_voq;
  int departure_length;
  int driven_check [2];
  int driven_verdict [2];
  int driven_delay [2];

  // program slots
  logic [127:0] program_lines [PROGRAM_LINES];
  logic [127:0] slot_queue [$];
  logic [127:0] slot_line;
  bit slot_mode;
  bit slot_active;
  bit slot_left [3];
  int gap_left;
  int current_label;

  // random traffic
  bit random_requests [2];
  longint request_budget [2];
  int request_policy;
  int request_percent;
  int bank_voqs [4][$];
  int voq_list [$];
  int length_low;
  int length_high;
  longint rotation [3];
  bit random_departures;
  longint departure_budget;
  int departure_policy;
  int departure_every;
  int departure_fixed_length;
  int departure_voqs [$];
  bit keep_backlog;
  int backlog [2048][$];
  int backlog_voqs [4][$];
  int backlog_position [2048];

  // transfer counts
  longint requests_taken [2];
  longint departures_taken;
  longint decisions_seen;
  longint drops_seen;

  // STATUS window
  bit status_window;
  int status_low [2];
  int status_high [2];

  // APB
  bit apb_busy;
  bit apb_reset_held;
  int apb_timeout;
  longint apb_started;
  bit background_busy;

  // directed runs
  longint depth_at_burst;
  bit watch_holds;
  longint departures_held;
  bit watch_waits;
  int wait_bound;
  int offer_wait [2];
  int offer_wait_max [2];
  bit rotate_banks;
  bit rotating;

  // the last record read
  bit record_valid;
  int record_voq;
  bit record_exact;
  longint record_start;
  longint record_end;
  longint record_depth_low;
  longint record_depth_high;
  longint record_acc_low;
  longint record_acc_high;
  longint record_rate_low;
  longint record_rate_high;
  int record_index;
  longint record_value [4];

  // Scoreboard

  function automatic bit settled(input longint at, input longint from, input longint quiet);
    return (at < quiet) || (at + SETTLE < from);
  endfunction

  function automatic bit sweeps_possible(input longint from, input longint decided_by);
    foreach (sweep_from[index])
      if (sweep_from[index] <= decided_by && sweep_to[index] + CONFIG_LAG >= from)
        return 1'b1;
    return 1'b0;
  endfunction

  // Bound a VOQ's depth, before the own enqueue of request self (or -1),
  // over every order the engine could have counted events in for a request
  // that transferred at from and was decided at decided_by.
  function automatic void depth_bounds(input int voq, input int self, input longint from, input longint decided_by,
                                       input longint quiet, output longint low, output longint high);
    int entry;
    int id;
    bit counted_first;
    bit corrected;
    low = depth_base[voq];
    high = depth_base[voq];
    for (int index = 0; index < voq_events[voq].size(); index++) begin
      entry = voq_events[voq][index];
      id = entry >> 1;
      if (entry & 1) begin
        if (dp_accepted[id] >= decided_by)
          continue;
        low -= dp_length[id];
        if (settled(dp_accepted[id], from, quiet))
          high -= dp_length[id];
      end else begin
        if (id == self || rq_accepted[id] >= decided_by)
          continue;
        if (self >= 0 && rq_pipe[id] == rq_pipe[self] && id > self)
          continue;
        counted_first = (self >= 0 && rq_pipe[id] == rq_pipe[self]) ||
                 (rq_decided[id] && rq_decided_at[id] <= from) ||
                 settled(rq_accepted[id], from, quiet);
        corrected = rq_decided[id] && rq_verdict[id] == DROP && settled(rq_decided_at[id], from, quiet);
        if (counted_first && rq_decided[id] && rq_verdict[id] != DROP)
          low += rq_length[id];
        if (!corrected)
          high += rq_length[id];
      end
    end
  endfunction

  function automatic void rate_bounds(input int voq, input longint decided_by, output longint low, output longint high);
    longint acc_high;
    if (!sweeps_possible(known_at[voq], decided_by)) begin
      low = rate_known[voq];
      high = rate_known[voq];
      return;
    end
    acc_high = acc_known[voq] + units_since[voq];
    if (acc_high > ACC_MAX)
      acc_high = ACC_MAX;
    low = 0;
    high = (rate_known[voq] > (acc_high << 8)) ? rate_known[voq] : (acc_high << 8);
    if (high > RATE_MAX)
      high = RATE_MAX;
  endfunction

  function automatic void check_decision(input int id);
    int voq;
    longint low;
    longint high;
    longint length;
    longint depth_low;
    longint depth_high;
    longint rate_low;
    longint rate_high;
    bit overflow_possible;
    bit overflow_certain;
    bit floor_steady;
    bit profile_steady;
    int delay_low;
    int delay_high;
    int observed;
    int probe_low;
    int probe_high;
    int drop_low;
    int drop_high;
    int mark_low;
    int mark_high;
    int verdict;
    logic [255:0] row;
    real p;
    real q;

    voq = rq_voq[id];
    if (!tracked[voq])
      return;
    depth_bounds(voq, id, rq_accepted[id], cycle, rq_quiet[id], low, high);
    if (low < 0)
      low = 0;
    if (high > DEPTH_MAX)
      high = DEPTH_MAX;
    length = rq_length[id];
    overflow_certain = (low + length > DEPTH_MAX);
    overflow_possible = (high + length > DEPTH_MAX);
    if (overflow_certain) begin
      depth_low = low;
      depth_high = high;
    end else if (overflow_possible) begin
      depth_low = (low + length < DEPTH_MAX - length + 1) ? low + length : DEPTH_MAX - length + 1;
      depth_high = DEPTH_MAX;
    end else begin
      depth_low = low + length;
      depth_high = high + length;
    end

    // delay
    rate_bounds(voq, cycle, rate_low, rate_high);
    floor_steady = !(rq_accepted[id] <= floor_change_end + CONFIG_LAG && cycle >= floor_change_start);
    observed = rq_delay[id];
    delay_low = delay_of(depth_low, divisor_of(rate_high, rate_floor));
    delay_high = delay_of(depth_high, divisor_of(rate_low, rate_floor));
    if (floor_steady) begin
      delay_checks++;
      if (observed < ((delay_low < DELAY_OUT_MAX) ? delay_low : DELAY_OUT_MAX) ||
          observed > ((delay_high < DELAY_OUT_MAX) ? delay_high : DELAY_OUT_MAX))
        fail($sformatf("pipe %0d tag %0d voq %0d: delay %0d outside %0d..%0d (depth %0d..%0d, rate %0d..%0d, floor %0d)",
                       rq_pipe[id], rq_tag[id], voq, observed, delay_low, delay_high, depth_low, depth_high,
                       rate_low, rate_high, rate_floor));
    end else begin
      delay_low = 0;
      delay_high = DELAY_MAX;
    end

    // verdict
    verdict = rq_verdict[id];
    if (overflow_certain && verdict != DROP)
      fail($sformatf("pipe %0d tag %0d voq %0d: verdict %0d for an enqueue that must overflow", rq_pipe[id], rq_tag[id], voq, verdict));
    profile_steady = !(rq_accepted[id] <= index_change_end[voq] && cycle >= index_change_start[voq]);
    if (profile_steady) begin
      profile_steady = !(rq_accepted[id] <= row_change_end[profile_index[voq]] && cycle >= row_change_start[profile_index[voq]]);
    end
    if (!profile_steady)
      return;
    row = rows[profile_index[voq]];
    verdict_checks++;
    if (observed < DELAY_OUT_MAX) begin
      probe_low = observed;
      probe_high = observed;
    end else begin
      probe_low = (delay_low > DELAY_OUT_MAX) ? delay_low : DELAY_OUT_MAX;
      probe_high = (delay_high > DELAY_OUT_MAX) ? delay_high : DELAY_OUT_MAX;
    end
    probability_range(row, probe_low, probe_high, 0, drop_low, drop_high);
    probability_range(row, probe_low, probe_high, 4, mark_low, mark_high);
    case (verdict)
      DROP: if (drop_high == 0 && !overflow_possible)
        fail($sformatf("pipe %0d tag %0d voq %0d: dropped with p_drop 0 (delay %0d)", rq_pipe[id], rq_tag[id], voq, observed));
      MARK: if (drop_low >= P_MAX || mark_high == 0 || overflow_certain)
        fail($sformatf("pipe %0d tag %0d voq %0d: marked with p_drop %0d..%0d, p_mark %0d..%0d", rq_pipe[id], rq_tag[id], voq,
                       drop_low, drop_high, mark_low, mark_high));
      ACCEPT: if (drop_low >= P_MAX || mark_low >= P_MAX || overflow_certain)
        fail($sformatf("pipe %0d tag %0d voq %0d: accepted with p_drop %0d..%0d, p_mark %0d..%0d", rq_pipe[id], rq_tag[id], voq,
                       drop_low, drop_high, mark_low, mark_high));
      default: ;
    endcase

    // statistics
    if (drop_low == drop_high && mark_low == mark_high && !overflow_possible) begin
      p = real'(drop_low) / 1024.0;
      q = (1.0 - p) * real'(mark_low) / 1024.0;
      expected_drops += p;
      variance_drops += p * (1.0 - p);
      expected_marks += q;
      variance_marks += q * (1.0 - q);
      statistic_decisions++;
      if (verdict == DROP)
        observed_drops++;
      if (verdict == MARK)
        observed_marks++;
    end
  endfunction

  function automatic void take_request(input int pipe, input logic [32:0] data);
    int id;
    int tag;
    int voq;
    id = request_count;
    if (id >= MAX_REQUESTS) begin
      fail("bench request table full");
      return;
    end
    request_count++;
    tag = int'(data[32:25]);
    voq = int'(data[10:0]);
    rq_pipe[id] = pipe[0];
    rq_voq[id] = voq;
    rq_length[id] = int'(data[24:11]);
    rq_tag[id] = tag;
    rq_accepted[id] = cycle;
    rq_quiet[id] = last_quiet;
    rq_decided[id] = 1'b0;
    rq_check[id] = driven_check[pipe];
    rq_expect_verdict[id] = driven_verdict[pipe];
    rq_expect_delay[id] = driven_delay[pipe];
    rq_label[id] = current_label;
    rq_alone[id] = (inflight[0] + inflight[1] == 0) && (cycle - last_departure > QUIET) && !apb_busy;
    if (inflight[0] + inflight[1] > 0 && alone_candidate >= 0)
      rq_alone[alone_candidate] = 1'b0;
    if (rq_alone[id])
      alone_candidate = id;
    if (by_tag[pipe][tag] >= 0)
      fail($sformatf("bench reused tag %0d of pipe %0d", tag, pipe));
    by_tag[pipe][tag] = id;
    pending[pipe][voq].push_back(id);
    inflight[pipe]++;
    if (inflight[pipe] > INFLIGHT_MAX) begin
      if (!over_limit_reported[pipe])
        fail($sformatf("pipe %0d has %0d requests in flight", pipe, inflight[pipe]));
      over_limit_reported[pipe] = 1'b1;
    end
    voq_events[voq].push_back(id << 1);
    requests_taken[pipe]++;
  endfunction

  function automatic void take_departure(input logic [24:0] data);
    int id;
    int voq;
    longint low;
    longint high;
    id = departure_count;
    if (id >= MAX_DEPARTURES) begin
      fail("bench departure table full");
      return;
    end
    departure_count++;
    voq = int'(data[10:0]);
    dp_voq[id] = voq;
    dp_length[id] = int'(data[24:11]);
    dp_accepted[id] = cycle;

    // stop predicting a VOQ whose depth may reach zero under a departure
    if (tracked[voq]) begin
      depth_bounds(voq, -1, cycle, cycle + 1, last_quiet, low, high);
      if (low < dp_length[id])
        tracked[voq] = 1'b0;
    end
    voq_events[voq].push_back((id << 1) | 1);
    units_since[voq] += units_of(dp_length[id]);
    departures_taken++;
    last_departure = cycle;
  endfunction

  function automatic void add_backlog(input int voq, input int length);
    int bank;
    bank = bank_of(voq);
    backlog[voq].push_back(length);
    if (backlog_position[voq] < 0) begin
      backlog_position[voq] = backlog_voqs[bank].size();
      backlog_voqs[bank].push_back(voq);
    end
  endfunction

  function automatic int take_backlog(input int bank);
    int index;
    int voq;
    int last;
    int length;
    index = $urandom_range(backlog_voqs[bank].size() - 1);
    voq = backlog_voqs[bank][index];
    length = backlog[voq].pop_front();
    departure_voq = voq;
    if (backlog[voq].size() == 0) begin
      last = backlog_voqs[bank][backlog_voqs[bank].size() - 1];
      backlog_voqs[bank][index] = last;
      backlog_position[last] = index;
      void'(backlog_voqs[bank].pop_back());
      backlog_position[voq] = -1;
    end
    return length;
  endfunction

  function automatic void take_decision(input int pipe, input logic [18:0] data);
    int tag;
    int id;
    int voq;
    int latency;
    int found;
    tag = int'(data[18:11]);
    id = by_tag[pipe][tag];
    if (id < 0) begin
      fail($sformatf("pipe %0d decision with tag %0d, which is not in flight", pipe, tag));
      return;
    end
    by_tag[pipe][tag] = -1;
    inflight[pipe]--;
    voq = rq_voq[id];
    rq_decided[id] = 1'b1;
    rq_decided_at[id] = cycle;
    rq_verdict[id] = int'(data[10:9]);
    rq_delay[id] = int'(data[8:0]);
    decisions_seen++;

    // order within the pipe and VOQ
    if (pending[pipe][voq].size() == 0 || pending[pipe][voq][0] != id)
      fail($sformatf("pipe %0d tag %0d voq %0d decided ahead of an older request of that VOQ", pipe, tag, voq));
    found = -1;
    for (int index = 0; index < pending[pipe][voq].size(); index++)
      if (pending[pipe][voq][index] == id)
        found = index;
    if (found >= 0)
      pending[pipe][voq].delete(found);

    // latency
    latency = int'(cycle - rq_accepted[id]);
    if (latency > latency_max)
      latency_max = latency;
    if (rq_alone[id]) begin
      latency_alone_count++;
      if (latency > latency_alone_max)
        latency_alone_max = latency;
    end
    if (alone_candidate == id)
      alone_candidate = -1;

    if (rq_verdict[id] == 3) begin
      fail($sformatf("pipe %0d tag %0d: verdict 3", pipe, tag));
      return;
    end
    count_verdict[rq_verdict[id]]++;
    if (rq_verdict[id] == DROP)
      drops_seen++;

    // exact results from the directed case
    if ((rq_check[id] & 2) && rq_verdict[id] != rq_expect_verdict[id])
      fail($sformatf("pipe %0d tag %0d voq %0d len %0d: verdict %0d, model %0d", pipe, tag, voq, rq_length[id],
                     rq_verdict[id], rq_expect_verdict[id]));
    if ((rq_check[id] & 1) && rq_delay[id] != rq_expect_delay[id])
      fail($sformatf("pipe %0d tag %0d voq %0d len %0d: delay %0d, model %0d", pipe, tag, voq, rq_length[id],
                     rq_delay[id], rq_expect_delay[id]));

    check_decision(id);

    if (keep_backlog && rq_verdict[id] != DROP)
      add_backlog(voq, rq_length[id]);
  endfunction

  // Fold events that every later check takes as counted into the base.
  function automatic void fold_events();
    longint oldest;
    int entry;
    int id;
    bit keep;
    int kept [$];
    oldest = cycle;
    for (int pipe = 0; pipe < 2; pipe++)
      for (int tag = 0; tag < 256; tag++)
        if (by_tag[pipe][tag] >= 0 && rq_accepted[by_tag[pipe][tag]] < oldest)
          oldest = rq_accepted[by_tag[pipe][tag]];
    if (apb_busy && apb_started < oldest)
      oldest = apb_started;
    for (int voq = 0; voq < 2048; voq++) begin
      if (voq_events[voq].size() == 0)
        continue;
      kept = {};
      for (int index = 0; index < voq_events[voq].size(); index++) begin
        entry = voq_events[voq][index];
        id = entry >> 1;
        keep = 1'b1;
        if (entry & 1) begin
          if (settled(dp_accepted[id], oldest, last_quiet)) begin
            depth_base[voq] -= dp_length[id];
            keep = 1'b0;
          end
        end else if (rq_decided[id] && settled(rq_accepted[id], oldest, last_quiet) &&
                     (rq_verdict[id] != DROP || settled(rq_decided_at[id], oldest, last_quiet))) begin
          if (rq_verdict[id] != DROP)
            depth_base[voq] += rq_length[id];
          keep = 1'b0;
        end
        if (keep)
          kept.push_back(entry);
      end
      voq_events[voq] = kept;
    end
  endfunction

  function automatic void clear_scoreboard();
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int tag = 0; tag < 256; tag++)
        by_tag[pipe][tag] = -1;
      for (int voq = 0; voq < 2048; voq++)
        pending[pipe][voq] = {};
      inflight[pipe] = 0;
    end
    alone_candidate = -1;
    for (int voq = 0; voq < 2048; voq++) begin
      voq_events[voq] = {};
      depth_base[voq] = 0;
      tracked[voq] = 1'b1;
      acc_known[voq] = 0;
      rate_known[voq] = 0;
      known_at[voq] = cycle;
      units_since[voq] = 0;
      profile_index[voq] = 0;
      index_change_start[voq] = LONG_AGO;
      index_change_end[voq] = LONG_AGO;
      backlog[voq] = {};
      backlog_position[voq] = -1;
    end
    for (int bank = 0; bank < 4; bank++)
      backlog_voqs[bank] = {};
    for (int row = 0; row < 64; row++) begin
      rows[row] = '0;
      row_change_start[row] = LONG_AGO;
      row_change_end[row] = LONG_AGO;
    end
    for (int word = 0; word < 8; word++)
      staging[word] = '0;
    for (int lane = 0; lane < 4; lane++)
      seeds[lane] = '0;
    rate_floor = 256;
    floor_change_start = LONG_AGO;
    floor_change_end = LONG_AGO;
    sweep_enable = 1'b1;
    ewma_shift = 3;
    sweep_from = {cycle};
    sweep_to = {NEVER};
    for (int verdict = 0; verdict < 3; verdict++) begin
      count_verdict[verdict] = 0;
      count_slack[verdict] = 0;
    end
    last_quiet = cycle;
    record_valid = 1'b0;
  endfunction

  // Clock-edge process: transfers, decisions and the next offers

  function automatic void next_request(input int pipe);
    int bank;
    int voq;
    if (request_budget[pipe] == 0 || $urandom_range(99) >= request_percent) begin
      offer_valid[pipe] = 1'b0;
      return;
    end
    case (request_policy)
      SPREAD: begin
        bank = int'((rotation[pipe] + 2 * pipe) % 4);
        voq = (int'($urandom_range(511)) << 2) | bank;
      end
      BANK_SETS: begin
        bank = int'((rotation[pipe] + 2 * pipe) % 4);
        voq = bank_voqs[bank][$urandom_range(bank_voqs[bank].size() - 1)];
      end
      default:
        voq = voq_list[$urandom_range(voq_list.size() - 1)];
    endcase
    rotation[pipe]++;
    if (request_budget[pipe] > 0)
      request_budget[pipe]--;
    offer_valid[pipe] = 1'b1;
    offer_voq[pipe] = voq;
    offer_length[pipe] = int'($urandom_range(length_high, length_low));
    offer_check[pipe] = 0;
  endfunction

  function automatic void next_departure();
    int bank;
    int index;
    departure_offer = 1'b0;
    if (departure_budget == 0)
      return;
    if (departure_policy == PERIODIC) begin
      if (cycle % departure_every != 0)
        return;
      index = int'(rotation[2] % longint'(departure_voqs.size()));
      departure_voq = departure_voqs[index];
      departure_length = departure_fixed_length;
      departure_offer = 1'b1;
    end else begin
      for (int step = 0; step < 4; step++) begin
        bank = int'((rotation[2] + 1 + step) % 4);
        if (backlog_voqs[bank].size() > 0) begin
          departure_length = take_backlog(bank);
          departure_offer = 1'b1;
          break;
        end
      end
    end
    if (departure_offer) begin
      rotation[2]++;
      if (departure_budget > 0)
        departure_budget--;
    end
  endfunction

  function automatic void start_slot();
    slot_line = slot_queue.pop_front();
    slot_active = 1'b1;
    slot_left[0] = slot_line[123];
    slot_left[1] = slot_line[122];
    slot_left[2] = slot_line[121];
    for (int pipe = 0; pipe < 2; pipe++) begin
      offer_valid[pipe] = slot_left[pipe];
      offer_voq[pipe] = int'(slot_line[106 - 36 * pipe +: 11]);
      offer_length[pipe] = int'(slot_line[92 - 36 * pipe +: 14]);
      offer_check[pipe] = int'(slot_line[119 - 2 * pipe +: 2]);
      offer_verdict[pipe] = int'(slot_line[90 - 36 * pipe +: 2]);
      offer_delay[pipe] = int'(slot_line[81 - 36 * pipe +: 9]);
    end
    departure_offer = slot_left[2];
    departure_voq = int'(slot_line[44:34]);
    departure_length = int'(slot_line[33:20]);
  endfunction

  always @(posedge clk) begin
    bit take [2];
    bit take_dep;
    bit deliver [2];
    logic [18:0] decision [2];
    logic [32:0] request [2];
    logic [24:0] departure;

    cycle = cycle + 1;
    take[0] = req0_valid && req0_ready;
    take[1] = req1_valid && req1_ready;
    take_dep = dep_valid && dep_ready;
    deliver[0] = dec0_valid;
    deliver[1] = dec1_valid;
    decision[0] = dec0_data;
    decision[1] = dec1_data;
    request[0] = req0_data;
    request[1] = req1_data;
    departure = dep_data;

    // nothing moves while the core is in reset
    if (!rst_n && (take[0] || take[1] || take_dep))
      fail("a transfer completed while rst_n was low");
    if (!rst_n && (deliver[0] || deliver[1]))
      fail("a decision was delivered while rst_n was low");
    if (release_pending && rst_n) begin
      release_pending = 1'b0;
      release_edge = cycle;
      transfer_since_release = 1'b0;
      release_late_reported = 1'b0;
      if (take[0] || take[1] || take_dep)
        fail("a transfer completed in the first cycle after rst_n rose");
    end
    if (take[0] || take[1] || take_dep)
      transfer_since_release = 1'b1;
    if (rst_n && !transfer_since_release && !release_late_reported && cycle - release_edge > 256 &&
        (req0_valid || req1_valid || dep_valid)) begin
      fail("no transfer within 256 cycles after rst_n rose");
      release_late_reported = 1'b1;
    end

    for (int pipe = 0; pipe < 2; pipe++)
      if (deliver[pipe])
        take_decision(pipe, decision[pipe]);
    for (int pipe = 0; pipe < 2; pipe++)
      if (take[pipe]) begin
        take_request(pipe, request[pipe]);
        next_tag[pipe] = (next_tag[pipe] + 1) % 256;
      end
    if (take_dep)
      take_departure(departure);

    // quiet points
    if (take[0] || take[1] || take_dep)
      last_transfer = cycle;
    if (inflight[0] + inflight[1] == 0 && cycle - last_transfer >= QUIET)
      last_quiet = cycle;
    if (status_window)
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (inflight[pipe] < status_low[pipe]) status_low[pipe] = inflight[pipe];
        if (inflight[pipe] > status_high[pipe]) status_high[pipe] = inflight[pipe];
      end
    if (cycle % 1024 == 0)
      fold_events();

    // next offers
    if (slot_mode) begin
      if (slot_active) begin
        if (take[0]) slot_left[0] = 1'b0;
        if (take[1]) slot_left[1] = 1'b0;
        if (take_dep) slot_left[2] = 1'b0;
        offer_valid[0] = slot_left[0];
        offer_valid[1] = slot_left[1];
        departure_offer = slot_left[2];
        if (!slot_left[0] && !slot_left[1] && !slot_left[2]) begin
          slot_active = 1'b0;
          gap_left = int'(slot_line[15:0]);
        end
      end
      if (!slot_active) begin
        if (gap_left > 0)
          gap_left--;
        else if (slot_queue.size() > 0)
          start_slot();
      end
    end else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (take[pipe])
          offer_valid[pipe] = 1'b0;
        if (!random_requests[pipe])
          offer_valid[pipe] = 1'b0;
        else if (!offer_valid[pipe])
          next_request(pipe);
      end
      if (take_dep)
        departure_offer = 1'b0;
      if (!random_departures)
        departure_offer = 1'b0;
      else if (!departure_offer)
        next_departure();
    end

    // drive the next cycle's inputs
    req0_valid <= offer_valid[0];
    req0_data <= {next_tag[0][7:0], offer_length[0][13:0], offer_voq[0][10:0]};
    req1_valid <= offer_valid[1];
    req1_data <= {next_tag[1][7:0], offer_length[1][13:0], offer_voq[1][10:0]};
    dep_valid <= departure_offer;
    dep_data <= {departure_length[13:0], departure_voq[10:0]};
    for (int pipe = 0; pipe < 2; pipe++) begin
      driven_check[pipe] <= offer_check[pipe];
      driven_verdict[pipe] <= offer_verdict[pipe];
      driven_delay[pipe] <= offer_delay[pipe];
    end
  end

  // Count cycles in which a departure is offered and held
  always @(posedge clk)
    if (watch_holds && rst_n && dep_valid && !dep_ready)
      departures_held++;

  // Time each pipe's offer until it is taken
  always @(posedge clk) begin
    bit offered [2];
    bit taken [2];
    offered[0] = req0_valid;
    offered[1] = req1_valid;
    taken[0] = req0_valid && req0_ready;
    taken[1] = req1_valid && req1_ready;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (!watch_waits || !rst_n || !offered[pipe] || taken[pipe]) begin
        offer_wait[pipe] = 0;
        continue;
      end
      offer_wait[pipe]++;
      if (offer_wait[pipe] > offer_wait_max[pipe])
        offer_wait_max[pipe] = offer_wait[pipe];
      if (offer_wait[pipe] == wait_bound)
        fail($sformatf("pipe %0d offer not taken in %0d cycles", pipe, wait_bound));
    end
  end

  // APB master and the register shadow

  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // Check the APB outputs from the second pclk edge of an APB reset on. The
  // interface holds them low only from the first edge after presetn falls, and
  // the values seen at that edge are still the ones from before the reset.
  always @(posedge pclk) begin
    if (!presetn && apb_reset_held && (apb_pready || apb_pslverr))
      fail($sformatf("apb_pready %0d, apb_pslverr %0d while presetn is low (psel %0d, t %0t)", apb_pready, apb_pslverr, apb_psel, $realtime));
    apb_reset_held <= !presetn;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed,
                              output longint started, output longint ended);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_busy = 1'b1;
    apb_started = cycle;
    started = cycle;
    if (alone_candidate >= 0)
      rq_alone[alone_candidate] = 1'b0;
    completed = 1'b0;
    error = 1'b0;
    read_data = '0;
    waited = 0;
    @(posedge pclk);
    if (presetn) begin
      apb_penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn)
          break;
        if (apb_pready) begin
          completed = 1'b1;
          read_data = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waited++;
        if (waited > apb_timeout) begin
          fail($sformatf("APB %s of 0x%03h did not complete in %0d pclk cycles", write ? "write" : "read", address, waited));
          break;
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    ended = cycle;
    apb_busy = 1'b0;
  endtask

  // Note the start of a write whose effect reaches decisions.
  function automatic void write_starts(input logic [11:0] address, input logic [31:0] data, input longint started);
    case (address & 12'hFFC)
      CONTROL: if (data[0])
        begin
          sweep_from.push_back(started);
          sweep_to.push_back(NEVER);
        end
      RATE_FLOOR: begin
        floor_change_start = started;
        floor_change_end = NEVER;
      end
      PROFILE_COMMIT: begin
        row_change_start[data[5:0]] = started;
        row_change_end[data[5:0]] = NEVER;
      end
      RECORD_PROFILE: begin
        index_change_start[data[26:16]] = started;
        index_change_end[data[26:16]] = NEVER;
      end
      default: ;
    endcase
  endfunction

  // Record a record read's window and the bounds of what it may return.
  function automatic void record_read_done(input int voq, input longint started, input longint ended);
    longint low;
    longint high;
    longint acc_possible;
    record_valid = 1'b1;
    record_voq = voq;
    record_start = started;
    record_end = ended;
    record_exact = (inflight[0] + inflight[1] == 0) && (started - last_transfer >= QUIET);
    depth_bounds(voq, -1, started, ended, last_quiet, low, high);
    record_depth_low = (low < 0) ? 0 : low;
    record_depth_high = (high > DEPTH_MAX) ? DEPTH_MAX : high;
    if (!tracked[voq]) begin
      record_depth_low = 0;
      record_depth_high = DEPTH_MAX;
    end
    rate_bounds(voq, ended, record_rate_low, record_rate_high);
    acc_possible = acc_known[voq] + units_since[voq];
    if (acc_possible > ACC_MAX)
      acc_possible = ACC_MAX;
    record_acc_high = acc_possible;
    if (sweeps_possible(known_at[voq], ended))
      record_acc_low = 0;
    else if (record_exact)
      record_acc_low = acc_possible;
    else
      record_acc_low = acc_known[voq];
    if (index_change_end[voq] >= started)
      record_index = -1;
    else
      record_index = profile_index[voq];
  endfunction

  // Note the completion of a write, with its effect on the shadow.
  function automatic void write_ends(input logic [11:0] address, input logic [31:0] data, input longint started,
                                     input longint ended, input bit took_effect);
    logic [11:0] register;
    register = address & 12'hFFC;
    if (!took_effect) begin
      if (register == RATE_FLOOR)
        floor_change_end = ended;
      if (register == PROFILE_COMMIT)
        row_change_end[data[5:0]] = ended;
      if (register == RECORD_PROFILE)
        index_change_end[data[26:16]] = ended;
      if (register == CONTROL && data[0] && !sweep_enable)
        sweep_to[sweep_to.size() - 1] = ended;
      return;
    end
    case (register)
      CONTROL: begin
        if (!data[0] && sweep_enable)
          foreach (sweep_to[index])
            if (sweep_to[index] == NEVER)
              sweep_to[index] = ended;
        sweep_enable = data[0];
        ewma_shift = int'(data[7:4]);
      end
      RATE_FLOOR: begin
        rate_floor = longint'(data[21:0]);
        floor_change_end = ended;
      end
      PROFILE_COMMIT: begin
        for (int word = 0; word < 8; word++)
          rows[data[5:0]][32 * word +: 32] = staging[word];
        row_change_end[data[5:0]] = ended;
      end
      RECORD_PROFILE: begin
        profile_index[data[26:16]] = int'(data[5:0]);
        index_change_end[data[26:16]] = ended;
      end
      RECORD_READ:
        record_read_done(int'(data[10:0]), started, ended);
      COUNT_ACCEPT, COUNT_MARK, COUNT_DROP: begin
        // the clear fell somewhere in the access, so keep a range
        count_verdict[(register - COUNT_ACCEPT) >> 2] -= counter_at_start[(register - COUNT_ACCEPT) >> 2];
        count_slack[(register - COUNT_ACCEPT) >> 2] = count_verdict[(register - COUNT_ACCEPT) >> 2];
      end
      default: begin
        if (register >= SEED && register < SEED + 16)
          seeds[(register - SEED) >> 2] = data;
        if (register >= PROFILE_STAGE && register < PROFILE_STAGE + 32)
          staging[(register - PROFILE_STAGE) >> 2] = data;
      end
    endcase
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int expect_error = 0,
                           output bit error);
    logic [31:0] unused;
    bit completed;
    longint started;
    longint ended;
    for (int verdict = 0; verdict < 3; verdict++)
      counter_at_start[verdict] = count_verdict[verdict];
    write_starts(address, data, cycle);
    apb_transfer(1'b1, address, data, unused, error, completed, started, ended);
    write_ends(address, data, started, ended, completed && !error);
    if (completed && expect_error >= 0 && error != expect_error[0])
      fail($sformatf("APB write of 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, 0, error);
  endtask

  // Check a register read against what the bench knows, and return it.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input int expect_error = 0);
    bit error;
    bit completed;
    longint started;
    longint ended;
    longint count_low [3];
    logic [11:0] register;
    register = address & 12'hFFC;
    for (int verdict = 0; verdict < 3; verdict++)
      count_low[verdict] = count_verdict[verdict] - count_slack[verdict];
    if (register == STATUS) begin
      status_low[0] = inflight[0];
      status_high[0] = inflight[0];
      status_low[1] = inflight[1];
      status_high[1] = inflight[1];
      status_window = 1'b1;
    end
    apb_transfer(1'b0, address, 32'h0, data, error, completed, started, ended);
    status_window = 1'b0;
    if (!completed)
      return;
    if (expect_error >= 0 && error != expect_error[0])
      fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
    if (error)
      return;
    case (register)
      ID: if (data != ID_VALUE)
        fail($sformatf("ID reads 0x%08h", data));
      STATUS: for (int pipe = 0; pipe < 2; pipe++)
        if (int'(data[8 * pipe +: 6]) < status_low[pipe] || int'(data[8 * pipe +: 6]) > status_high[pipe] ||
            data[8 * pipe + 6 +: 2] != 0)
          fail($sformatf("STATUS 0x%08h: pipe %0d had %0d..%0d in flight", data, pipe, status_low[pipe], status_high[pipe]));
      COUNT_ACCEPT, COUNT_MARK, COUNT_DROP: begin
        int verdict;
        longint value;
        verdict = (register - COUNT_ACCEPT) >> 2;
        value = longint'(data);
        if (!(value >= (count_low[verdict] & 64'hFFFFFFFF) && value <= (count_verdict[verdict] & 64'hFFFFFFFF)) &&
            count_verdict[verdict] < 64'h100000000)
          fail($sformatf("counter 0x%03h reads %0d, expected %0d..%0d", register, value, count_low[verdict], count_verdict[verdict]));
      end
      RECORD_DEPTH, RECORD_ACC, RECORD_RATE, RECORD_PROFILE_INDEX:
        check_record_field(register, longint'(data));
      default: ;
    endcase
  endtask

  function automatic void check_record_field(input logic [11:0] register, input longint value);
    int field;
    if (!record_valid)
      return;
    field = (register - RECORD_DEPTH) >> 2;
    record_value[field] = value;
    case (register)
      RECORD_DEPTH: if (value < record_depth_low || value > record_depth_high)
        fail($sformatf("voq %0d depth %0d, expected %0d..%0d", record_voq, value, record_depth_low, record_depth_high));
      RECORD_ACC: if (value < record_acc_low || value > record_acc_high)
        fail($sformatf("voq %0d acc %0d, expected %0d..%0d", record_voq, value, record_acc_low, record_acc_high));
      RECORD_RATE: if (value < record_rate_low || value > record_rate_high)
        fail($sformatf("voq %0d rate %0d, expected %0d..%0d", record_voq, value, record_rate_low, record_rate_high));
      RECORD_PROFILE_INDEX: if (record_index >= 0 && value != record_index)
        fail($sformatf("voq %0d profile %0d, expected %0d", record_voq, value, record_index));
      default: ;
    endcase

    // take an exact read at a quiet point as the new base of that VOQ
    if (record_exact && last_transfer < record_start) begin
      if (register == RECORD_DEPTH) begin
        voq_events[record_voq] = {};
        depth_base[record_voq] = value;
        tracked[record_voq] = 1'b1;
      end
      if (register == RECORD_RATE) begin
        acc_known[record_voq] = record_value[1];
        rate_known[record_voq] = value;
        known_at[record_voq] = record_end;
        units_since[record_voq] = 0;
      end
    end
  endfunction

  // Read a VOQ's record into the bench and check it.
  task automatic read_record(input int voq, output longint depth, output longint acc, output longint rate,
                             output longint profile);
    logic [31:0] data;
    write_register(RECORD_READ, 32'(voq));
    apb_read(RECORD_DEPTH, data);
    depth = longint'(data);
    apb_read(RECORD_ACC, data);
    acc = longint'(data);
    apb_read(RECORD_RATE, data);
    rate = longint'(data);
    apb_read(RECORD_PROFILE_INDEX, data);
    profile = longint'(data);
  endtask

  task automatic load_row(input int row, input logic [255:0] value);
    for (int word = 0; word < 8; word++)
      write_register(PROFILE_STAGE + 12'(4 * word), value[32 * word +: 32]);
    write_register(PROFILE_COMMIT, 32'(row));
  endtask

  task automatic set_profile(input int voq, input int row);
    write_register(RECORD_PROFILE, {5'b0, 11'(voq), 10'b0, 6'(row)});
  endtask

  // Sequencing

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slots();
    int waited;
    waited = 0;
    while (slot_queue.size() > 0 || slot_active || gap_left > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        fail("program traffic did not transfer");
        return;
      end
    end
  endtask

  // Wait decided_by nothing is in flight and nothing has transferred for quiet cycles.
  task automatic wait_idle(input int quiet = QUIET);
    int waited;
    waited = 0;
    wait_slots();
    while (inflight[0] + inflight[1] > 0 || cycle - last_transfer < quiet || offer_valid[0] || offer_valid[1] ||
           departure_offer || background_busy) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("engine did not go idle: %0d and %0d requests in flight", inflight[0], inflight[1]));
        return;
      end
    end
  endtask

  task automatic wait_budgets();
    while ((random_requests[0] && request_budget[0] != 0) || (random_requests[1] && request_budget[1] != 0) ||
           (random_departures && departure_budget != 0) || offer_valid[0] || offer_valid[1] || departure_offer)
      @(posedge clk);
  endtask

  task automatic stop_traffic();
    random_requests[0] = 1'b0;
    random_requests[1] = 1'b0;
    random_departures = 1'b0;
    wait_idle();
  endtask

  task automatic start_requests(input int policy, input int low, input int high, input longint budget = -1,
                                input int percent = 100);
    request_policy = policy;
    length_low = low;
    length_high = high;
    request_percent = percent;
    request_budget[0] = budget;
    request_budget[1] = budget;
    random_requests[0] = 1'b1;
    random_requests[1] = 1'b1;
  endtask

  task automatic start_departures(input int policy, input longint budget = -1);
    departure_policy = policy;
    departure_budget = budget;
    random_departures = 1'b1;
  endtask

  // Poll ID decided_by the engine answers without error.
  task automatic wait_engine_ready();
    logic [31:0] data;
    bit error;
    bit completed;
    longint started;
    longint ended;
    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_transfer(1'b0, ID, 32'h0, data, error, completed, started, ended);
      if (completed && !error) begin
        if (data != ID_VALUE)
          fail($sformatf("ID reads 0x%08h", data));
        return;
      end
    end
    fail("engine did not finish initialization");
  endtask

  task automatic assert_core_reset(input real fraction);
    @(posedge clk);
    #(clk_period_ns * fraction);
    rst_n = 1'b0;
    clear_scoreboard();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    release_pending = 1'b1;
  endtask

  task automatic start_engine();
    rst_n = 1'b0;
    presetn = 1'b0;
    clear_scoreboard();
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    repeat (6) @(posedge clk);
    #(clk_period_ns * 0.4);
    release_core_reset();
    wait_engine_ready();
    note("engine ready");
  endtask

  // run one generated case
  task automatic run_program(input string path);
    logic [127:0] line;
    logic [31:0] data;
    bit error;
    int operation;
    for (int index = 0; index < PROGRAM_LINES; index++)
      program_lines[index] = '0;
    $readmemh(path, program_lines);
    if (program_lines[0] == '0) begin
      fail($sformatf("case %s is empty or missing", path));
      return;
    end
    note($sformatf("running %s", path));
    slot_mode = 1'b1;
    for (int index = 0; index < PROGRAM_LINES; index++) begin
      line = program_lines[index];
      operation = int'(line[127:124]);
      if (operation == OP_END)
        break;
      case (operation)
        OP_TRAFFIC: begin
          while (slot_queue.size() >= 16)
            @(posedge clk);
          slot_queue.push_back(line);
        end
        OP_IDLE:
          wait_idle(int'(line[15:0]));
        OP_WRITE: begin
          wait_slots();
          apb_write(line[123:112], line[111:80], line[46] ? int'(line[47]) : -1, error);
        end
        OP_READ: begin
          wait_slots();
          apb_read(line[123:112], data, line[46] ? int'(line[47]) : -1);
          if (((data ^ line[111:80]) & line[79:48]) != 0)
            fail($sformatf("%s line %0d: read of 0x%03h gave 0x%08h, model 0x%08h", path, index, line[123:112],
                           data, line[111:80]));
        end
        OP_WAIT:
          wait_cycles(int'(line[31:0]));
        OP_LABEL: begin
          wait_slots();
          current_label = int'(line[31:0]);
          note($sformatf("case %0d", current_label));
        end
        OP_WRITE_START: begin
          wait_slots();
          background_busy = 1'b1;
          fork
            begin
              automatic logic [127:0] held = line;
              bit background_error;
              apb_write(held[123:112], held[111:80], int'(held[47]), background_error);
              background_busy = 1'b0;
            end
          join_none
          @(posedge pclk);
        end
        OP_JOIN:
          while (background_busy)
            @(posedge clk);
        default:
          fail($sformatf("%s line %0d: unknown operation %0d", path, index, operation));
      endcase
    end
    wait_idle();
    slot_mode = 1'b0;
  endtask

  // Compare every delivered verdict count with the counters.
  task automatic check_counters();
    logic [31:0] data;
    wait_idle();
    apb_read(COUNT_ACCEPT, data);
    apb_read(COUNT_MARK, data);
    apb_read(COUNT_DROP, data);
  endtask

  task automatic check_statistics();
    real drop_sigma;
    real mark_sigma;
    if (statistic_decisions == 0)
      return;
    drop_sigma = (variance_drops > 0.0) ? $sqrt(variance_drops) : 0.0;
    mark_sigma = (variance_marks > 0.0) ? $sqrt(variance_marks) : 0.0;
    note($sformatf("verdicts with a known probability: %0d, drops %0d (expected %0.1f, sigma %0.1f), marks %0d (expected %0.1f, sigma %0.1f)",
                   statistic_decisions, observed_drops, expected_drops, drop_sigma, observed_marks, expected_marks, mark_sigma));
    if (magnitude(real'(observed_drops) - expected_drops) > 5.0 * drop_sigma + 3.0)
      fail("drop count departs from the set probabilities by more than five sigma");
    if (magnitude(real'(observed_marks) - expected_marks) > 5.0 * mark_sigma + 3.0)
      fail("mark count departs from the set probabilities by more than five sigma");
  endtask

  // Read a sample of records at a quiet point, each exact.
  task automatic check_records(input int count);
    longint depth;
    longint acc;
    longint rate;
    longint profile;
    int voq;
    wait_idle();
    for (int index = 0; index < count; index++) begin
      voq = int'($urandom_range(2047));
      read_record(voq, depth, acc, rate, profile);
    end
  endtask

  // Runs

  // Measure sustained rates over a steady window after the drop fraction settles.
  task automatic measure_rates(input string prefix, input int settle_min, input int settle_max, input real drop_target,
                               input int window, output longint decisions, output longint departures);
    longint decided_mark;
    longint drops_mark;
    longint start_requests;
    longint start_departures;
    longint start_cycle;
    real fraction;
    int waited;
    waited = 0;
    forever begin
      decided_mark = decisions_seen;
      drops_mark = drops_seen;
      wait_cycles(1000);
      waited += 1000;
      fraction = real'(drops_seen - drops_mark) / real'((decisions_seen - decided_mark) > 0 ? decisions_seen - decided_mark : 1);
      note($sformatf("settling: drop fraction %0.3f over the last 1000 cycles", fraction));
      if (waited >= settle_min && (fraction >= drop_target || waited >= settle_max))
        break;
    end
    start_requests = requests_taken[0] + requests_taken[1];
    start_departures = departures_taken;
    start_cycle = cycle;
    decided_mark = decisions_seen;
    drops_mark = drops_seen;
    note($sformatf("steady window of %0d cycles", window));
    wait_cycles(window);
    decisions = requests_taken[0] + requests_taken[1] - start_requests;
    departures = departures_taken - start_departures;
    note($sformatf("window: %0d requests, %0d departures, drop fraction %0.3f", decisions, departures,
                   real'(drops_seen - drops_mark) / real'(decisions_seen - decided_mark)));
    $display("FIGURE %sdecision_rate %s", prefix, ratio(decisions, cycle - start_cycle));
    $display("FIGURE %sdeparture_rate %s", prefix, ratio(departures, cycle - start_cycle));
    $display("FIGURE %sdrop_fraction %0.3f", prefix, real'(drops_seen - drops_mark) / real'(decisions_seen - decided_mark));
  endtask

  // Evenly spread traffic with a drop profile that settles near one half.
  task automatic run_workload();
    longint decisions;
    longint departures;
    write_register(RATE_FLOOR, 32'd65536);
    load_row(0, {{4{segment(0, 0, 256)}}, {4{segment(0, 0, 1023)}}});
    keep_backlog = 1'b1;
    start_requests(SPREAD, 64, 1500);
    start_departures(BACKLOG);
    measure_rates("", 5000, 30000, 0.45, 10500, decisions, departures);
    if (decisions < 2 * 10500)
      note("decision rate below two per cycle");
    stop_traffic();
    check_records(12);
  endtask

  task automatic run_latency();
    run_program("tests/cases/sequential.hex");
    if (latency_alone_count == 0)
      fail("no request was measured alone in the engine");
    note($sformatf("%0d requests measured alone, largest latency %0d cycles", latency_alone_count, latency_alone_max));
    $display("FIGURE uncontended_latency_cycles %0d", latency_alone_max);
  endtask

  task automatic run_lfsr();
    int drops [4];
    int marks [4];
    int pairs [4];
    int count [4];
    int previous [4];
    real p_drop;
    real p_mark;
    real expected;
    real sigma;
    run_program("tests/cases/lfsr.hex");

    // check each lane's sequence in the phase with drop 102 and mark 205 of 1024
    p_drop = 102.0 / 1024.0;
    p_mark = (1.0 - p_drop) * 205.0 / 1024.0;
    for (int lane = 0; lane < 4; lane++) begin
      drops[lane] = 0;
      marks[lane] = 0;
      pairs[lane] = 0;
      count[lane] = 0;
      previous[lane] = -1;
    end
    for (int id = 0; id < request_count; id++) begin
      int lane;
      if (rq_label[id] != 2 || !rq_decided[id])
        continue;
      lane = bank_of(rq_voq[id]);
      count[lane]++;
      if (rq_verdict[id] == DROP) begin
        drops[lane]++;
        if (previous[lane] == DROP)
          pairs[lane]++;
      end
      if (rq_verdict[id] == MARK)
        marks[lane]++;
      previous[lane] = rq_verdict[id];
    end
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: %0d decisions, %0d drops, %0d marks, %0d back-to-back drop pairs", lane, count[lane],
                     drops[lane], marks[lane], pairs[lane]));
      if (count[lane] < 500)
        fail($sformatf("lane %0d made only %0d decisions", lane, count[lane]));
      expected = p_drop * count[lane];
      sigma = $sqrt(expected * (1.0 - p_drop));
      if (magnitude(real'(drops[lane]) - expected) > 5.0 * sigma)
        fail($sformatf("lane %0d drop fraction %0.4f against %0.4f", lane, real'(drops[lane]) / count[lane], p_drop));
      expected = p_mark * count[lane];
      sigma = $sqrt(expected * (1.0 - p_mark));
      if (magnitude(real'(marks[lane]) - expected) > 5.0 * sigma)
        fail($sformatf("lane %0d mark fraction %0.4f against %0.4f", lane, real'(marks[lane]) / count[lane], p_mark));
      expected = p_drop * p_drop * (count[lane] - 1);
      sigma = $sqrt(expected * 3.0);
      if (magnitude(real'(pairs[lane]) - expected) > 5.0 * sigma + 2.0)
        fail($sformatf("lane %0d has %0d back-to-back drop pairs against %0.1f expected", lane, pairs[lane], expected));
    end
  endtask

  task automatic run_overflow();
    run_program("tests/cases/overflow.hex");
  endtask

  // Requests of both pipes on one VOQ with the delay equal to the depth, so
  // that every decision names its place in the counting order.
  task automatic check_both_pipes_one_voq(input int voq, input int burst);
    int ids [2][$];
    longint own [2];
    longint prefix [2][$];
    int place [2][$];
    int first_id;
    int other;
    longint target;
    int found;
    int earlier;
    first_id = request_count;
    voq_list = {voq};
    start_requests(VOQ_LIST, 1, 4, burst);
    wait_budgets();
    stop_traffic();
    for (int id = first_id; id < request_count; id++)
      if (rq_voq[id] == voq)
        ids[rq_pipe[id]].push_back(id);
    for (int pipe = 0; pipe < 2; pipe++) begin
      prefix[pipe].push_back(0);
      for (int index = 0; index < ids[pipe].size(); index++)
        prefix[pipe].push_back(prefix[pipe][index] + rq_length[ids[pipe][index]]);
    end

    // find how many requests of the other pipe each decision saw
    for (int pipe = 0; pipe < 2; pipe++) begin
      other = 1 - pipe;
      for (int index = 0; index < ids[pipe].size(); index++) begin
        target = longint'(rq_delay[ids[pipe][index]]) - prefix[pipe][index + 1] - depth_at_burst;
        found = -1;
        for (int count = 0; count < prefix[other].size(); count++)
          if (prefix[other][count] == target)
            found = count;
        if (found < 0)
          fail($sformatf("pipe %0d tag %0d: delay %0d matches no order of the two pipes", pipe,
                         rq_tag[ids[pipe][index]], rq_delay[ids[pipe][index]]));
        place[pipe].push_back(found);
      end
    end

    // both pipes must agree on one order
    for (int pipe = 0; pipe < 2; pipe++) begin
      other = 1 - pipe;
      for (int index = 0; index < place[pipe].size(); index++) begin
        if (index > 0 && place[pipe][index] < place[pipe][index - 1])
          fail($sformatf("pipe %0d saw the other pipe's requests go backwards", pipe));
        earlier = 0;
        for (int count = 0; count < place[other].size(); count++)
          if (place[other][count] <= index)
            earlier++;
        if (place[pipe][index] >= 0 && earlier != place[pipe][index])
          fail($sformatf("pipe %0d request %0d saw %0d of the other pipe, which saw it after %0d", pipe, index,
                         place[pipe][index], earlier));
      end
    end
    note($sformatf("both pipes on voq %0d: %0d and %0d requests in one consistent order", voq, ids[0].size(), ids[1].size()));
  endtask

  task automatic run_order();
    longint depth;
    longint acc;
    longint rate;
    longint profile;
    int voq;
    run_program("tests/cases/spacing.hex");

    note("both pipes on one VOQ, delay equal to depth");
    write_register(CONTROL, 32'h30);
    write_register(RATE_FLOOR, 32'd1024);
    voq = voq_in(1, 3, 70);
    depth_at_burst = 0;
    for (int burst = 0; burst < 6; burst++) begin
      check_both_pipes_one_voq(voq, 20 + 4 * burst);
      read_record(voq, depth, acc, rate, profile);
      departure_voqs = {voq};
      departure_every = 1;
      departure_fixed_length = int'(depth);
      start_departures(PERIODIC, 1);
      wait_budgets();
      stop_traffic();
    end

    note("sweeps every cycle against traffic on every macro");
    write_register(RATE_FLOOR, 32'd4096);
    load_row(0, flat_row(300, 100));
    write_register(SWEEP_INTERVAL, 32'd1);
    write_register(CONTROL, 32'h01);
    for (int bank = 0; bank < 4; bank++) begin
      bank_voqs[bank] = {};
      for (int macro = 0; macro < 4; macro++)
        for (int word = 0; word < 4; word++)
          bank_voqs[bank].push_back(voq_in(bank, macro, 100 + 7 * word));
    end
    keep_backlog = 1'b1;
    start_requests(BANK_SETS, 1, 3000);
    start_departures(BACKLOG);
    wait_cycles(1000);
    note("record reads in every bank while sweeps run every cycle");
    for (int bank = 0; bank < 4; bank++)
      read_record(bank_voqs[bank][5], depth, acc, rate, profile);
    write_register(SWEEP_INTERVAL, 32'd0);
    write_register(CONTROL, 32'h21);
    for (int bank = 0; bank < 4; bank++)
      read_record(bank_voqs[bank][10], depth, acc, rate, profile);
    wait_cycles(1000);
    stop_traffic();
    write_register(CONTROL, 32'h30);
    wait_idle();
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < bank_voqs[bank].size(); index += 4)
        read_record(bank_voqs[bank][index], depth, acc, rate, profile);

    note("both pipes and departures on two VOQs");
    voq_list = {voq_in(2, 0, 90), voq_in(2, 0, 91)};
    start_requests(VOQ_LIST, 1, 2000);
    start_departures(BACKLOG);
    wait_cycles(2500);
    stop_traffic();
    foreach (voq_list[index])
      read_record(voq_list[index], depth, acc, rate, profile);
    keep_backlog = 1'b0;
  endtask

  // Every VOQ of each bank in one macro, at a drop fraction the macro can carry.
  task automatic run_macro();
    longint decisions;
    longint departures;
    logic [31:0] data;
    write_register(RATE_FLOOR, 32'd65536);
    load_row(0, flat_row(256, 128));
    for (int bank = 0; bank < 4; bank++) begin
      bank_voqs[bank] = {};
      for (int word = 0; word < 32; word++)
        bank_voqs[bank].push_back(voq_in(bank, 0, word));
    end
    keep_backlog = 1'b1;
    start_requests(BANK_SETS, 64, 1500);
    start_departures(BACKLOG);
    measure_rates("same_macro_", 3000, 3000, 0.0, 10000, decisions, departures);
    if (decisions < 2 * 10000)
      fail("one macro per bank did not sustain two decisions per cycle");
    if (departures < 10000)
      fail("one macro per bank did not sustain one departure per cycle");
    stop_traffic();
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 4; index++) begin
        longint depth;
        longint acc;
        longint rate;
        longint profile;
        read_record(bank_voqs[bank][index], depth, acc, rate, profile);
      end
    keep_backlog = 1'b0;

    // Hold the replicas with profile reads while both pipes feed one bank.
    // Each read stalls every lane for a cycle, so the lane's result queue
    // fills behind it and its entries come round in turn.
    note("profile reads back to back while both pipes feed one bank");
    for (int bank = 0; bank < 4; bank++) begin
      voq_list = {};
      for (int macro = 0; macro < 4; macro++)
        for (int word = 0; word < 8; word++)
          voq_list.push_back(voq_in(bank, macro, 200 + word));
      start_requests(VOQ_LIST, 64, 1500);
      for (int read = 0; read < 48; read++) begin
        write_register(PROFILE_READ, 32'(read % 8));
        if (read % 4 == 3)
          apb_read(PROFILE_DATA, data);
      end
      stop_traffic();
    end
  endtask

  // Bound the rate after sweeps whose departures per sweep lie in a range.
  function automatic void rate_after_sweeps(input int sweeps_low, input int sweeps_high, input longint first_low,
                                            input longint first_high, input longint per_sweep_low,
                                            input longint per_sweep_high, input int shift, output longint low,
                                            output longint high);
    longint rate_low;
    longint rate_high;
    low = RATE_MAX;
    high = 0;
    for (int sweeps = sweeps_low; sweeps <= sweeps_high; sweeps++) begin
      rate_low = 0;
      rate_high = 0;
      for (int step = 0; step < sweeps; step++) begin
        rate_low = sweep_rate((step == 0) ? first_low : per_sweep_low, rate_low, shift);
        rate_high = sweep_rate((step == 0) ? first_high : per_sweep_high, rate_high, shift);
      end
      if (rate_low < low) low = rate_low;
      if (rate_high > high) high = rate_high;
    end
  endfunction

  task automatic run_rate();
    longint depth;
    longint acc;
    longint rate;
    longint profile;
    longint low;
    longint high;
    int voq;
    int slow [4];
    int others [3];

    note("1,500-byte departures every 10 cycles, sweeps off");
    voq = voq_in(3, 1, 77);
    write_register(CONTROL, 32'h30);
    departure_voqs = {voq};
    departure_every = 10;
    departure_fixed_length = 1500;
    start_departures(PERIODIC, 410);
    wait_budgets();
    stop_traffic();
    read_record(voq, depth, acc, rate, profile);
    if (acc != 410 * 23)
      fail($sformatf("acc after 410 departures of 1,500 bytes is %0d, expected %0d", acc, 410 * 23));

    // Interleave a slower stream for each other bank, so that every bank's
    // sweep timer is held to the default interval.
    note("the same stream with sweeps at the default interval, slower streams in the other banks");
    for (int bank = 0; bank < 3; bank++)
      others[bank] = voq_in(bank, 2, 60 + bank);
    departure_voqs = {voq, others[0], voq, others[1], voq, others[2]};
    departure_every = 5;
    write_register(CONTROL, 32'h31);
    start_departures(PERIODIC, 4096);
    wait_budgets();
    random_departures = 1'b0;
    write_register(CONTROL, 32'h30);
    wait_idle();
    read_record(voq, depth, acc, rate, profile);
    rate_after_sweeps(3, 7, 9430, 9430 + 440 * 23, 380 * 23, 440 * 23, 3, low, high);
    note($sformatf("rate %0d (ideal %0d), bounds %0d..%0d", rate, 9430 * 256, low, high));
    if (rate < low || rate > high)
      fail($sformatf("rate %0d outside %0d..%0d after five passes of 410 departures", rate, low, high));
    for (int bank = 0; bank < 3; bank++) begin
      read_record(others[bank], depth, acc, rate, profile);
      rate_after_sweeps(3, 7, 0, 150 * 23, 120 * 23, 150 * 23, 3, low, high);
      note($sformatf("bank %0d: rate %0d, bounds %0d..%0d", bank, rate, low, high));
      if (rate < low || rate > high)
        fail($sformatf("voq %0d: rate %0d outside %0d..%0d after five passes of 137 departures", others[bank], rate,
                       low, high));
    end

    note("an enqueue on that VOQ is checked against the rate read");
    request_policy = VOQ_LIST;
    voq_list = {voq};
    start_requests(VOQ_LIST, 1000, 1000, 1);
    wait_cycles(4);
    stop_traffic();

    note("slow VOQs: two 64-byte departures per pass");
    write_register(SWEEP_INTERVAL, 32'd1);
    for (int bank = 0; bank < 4; bank++)
      slow[bank] = voq_in(bank, bank, 99);
    departure_voqs = {slow[0], slow[1], slow[2], slow[3]};
    departure_every = 64;
    departure_fixed_length = 64;
    write_register(CONTROL, 32'h31);
    start_departures(PERIODIC, 64);
    wait_budgets();
    random_departures = 1'b0;
    write_register(CONTROL, 32'h30);
    wait_idle();
    for (int bank = 0; bank < 4; bank++) begin
      read_record(slow[bank], depth, acc, rate, profile);
      note($sformatf("slow voq %0d: rate %0d, acc %0d", slow[bank], rate, acc));
      if (rate == 0)
        fail($sformatf("slow voq %0d kept a rate of zero", slow[bank]));
      rate_after_sweeps(6, 10, 0, 3, 1, 3, 3, low, high);
      if (rate < low || rate > high)
        fail($sformatf("slow voq %0d: rate %0d outside %0d..%0d", slow[bank], rate, low, high));
    end
    voq_list = {slow[0], slow[1], slow[2], slow[3]};
    start_requests(VOQ_LIST, 100, 3000, 6);
    wait_cycles(10);
    stop_traffic();
  endtask

  // Both pipes on one VOQ whose every packet is dropped, then the pace of
  // sweeps under such traffic.
  task automatic run_congest();
    longint depth;
    longint acc;
    longint rate;
    longint profile;
    longint expected;
    bit found;
    int hot;
    int neighbour;
    longint start_requests_count;
    longint start_cycle;
    int hots [4];
    int neighbours [4];
    bit swept [4];
    int apart [$];
    int storm_voq;
    int storm_departure_voq;

    hot = voq_in(2, 1, 50);
    neighbour = voq_in(2, 1, 51);
    write_register(CONTROL, 32'h30);
    write_register(SWEEP_INTERVAL, 32'd1);
    load_row(10, flat_row(1024, 0));
    departure_voqs = {neighbour};
    departure_every = 4;
    departure_fixed_length = 1000;
    start_departures(PERIODIC, 10);
    wait_budgets();
    stop_traffic();
    read_record(neighbour, depth, acc, rate, profile);
    set_profile(hot, 10);

    note("both pipes on one VOQ, every packet dropped, sweeps every cycle");
    voq_list = {hot};
    start_requests(VOQ_LIST, 1000, 1500);
    write_register(CONTROL, 32'h31);
    start_requests_count = requests_taken[0] + requests_taken[1];
    start_cycle = cycle;

    // A pass slows down under congestion, so poll the neighbour until its
    // sweep has come round, for at most three slowed passes.
    found = 1'b0;
    for (int probe = 0; probe < 12 && !found; probe++) begin
      wait_cycles(1000);
      read_record(neighbour, depth, acc, rate, profile);
      expected = sweep_rate(160, 0, 3);
      for (int sweeps = 1; sweeps < 40; sweeps++) begin
        if (acc == 0 && rate == expected)
          found = 1'b1;
        expected = sweep_rate(0, expected, 3);
      end
    end
    if (!found)
      fail($sformatf("neighbour voq %0d was not swept during the congestion: acc %0d, rate %0d", neighbour, acc, rate));
    else
      note($sformatf("neighbour swept during the congestion: rate %0d after %0d cycles", rate, cycle - start_cycle));
    read_record(hot, depth, acc, rate, profile);
    note($sformatf("congested for %0d cycles, %0d requests taken", cycle - start_cycle,
                   requests_taken[0] + requests_taken[1] - start_requests_count));
    wait_cycles(1000);
    stop_traffic();
    write_register(CONTROL, 32'h30);

    read_record(hot, depth, acc, rate, profile);
    if (depth != 0)
      fail($sformatf("congested voq %0d keeps a depth of %0d after every packet was dropped", hot, depth));
    set_profile(hot, 0);
    start_requests(VOQ_LIST, 100, 1000, 4);
    wait_cycles(20);
    stop_traffic();

    note("a fully dropped VOQ in every bank at once, a neighbour swept in each");
    for (int bank = 0; bank < 4; bank++) begin
      hots[bank] = voq_in(bank, 3, 40);
      neighbours[bank] = voq_in(bank, 3, 41);
      set_profile(hots[bank], 10);
      swept[bank] = 1'b0;
    end
    departure_voqs = {neighbours[0], neighbours[1], neighbours[2], neighbours[3]};
    start_departures(PERIODIC, 40);
    wait_budgets();
    stop_traffic();
    voq_list = {hots[0], hots[1], hots[2], hots[3]};
    start_requests(VOQ_LIST, 1000, 1500);
    write_register(CONTROL, 32'h31);
    start_cycle = cycle;
    for (int probe = 0; probe < 12 && !(swept[0] && swept[1] && swept[2] && swept[3]); probe++) begin
      wait_cycles(1000);
      for (int bank = 0; bank < 4; bank++) begin
        if (swept[bank])
          continue;
        read_record(neighbours[bank], depth, acc, rate, profile);
        expected = sweep_rate(160, 0, 3);
        for (int sweeps = 1; sweeps < 40; sweeps++) begin
          if (acc == 0 && rate == expected)
            swept[bank] = 1'b1;
          expected = sweep_rate(0, expected, 3);
        end
        if (swept[bank])
          note($sformatf("bank %0d: neighbour swept after %0d cycles", bank, cycle - start_cycle));
      end
    end
    for (int bank = 0; bank < 4; bank++)
      if (!swept[bank])
        fail($sformatf("bank %0d: neighbour voq %0d was not swept during the congestion", bank, neighbours[bank]));
    stop_traffic();
    write_register(CONTROL, 32'h30);
    for (int bank = 0; bank < 4; bank++)
      read_record(hots[bank], depth, acc, rate, profile);

    storm_with_departures(storm_voq, storm_departure_voq);

    // Count the sweeps under congestion and with no traffic
    apart = {hot, neighbour, storm_voq, storm_departure_voq};
    for (int bank = 0; bank < 4; bank++) begin
      apart.push_back(hots[bank]);
      apart.push_back(neighbours[bank]);
    end
    check_sweep_pace(apart);
  endtask

  // Both pipes offer a request to one fully dropped VOQ in every cycle, and
  // the departure stream offers one to another VOQ of its bank. Each drop
  // also sends the bank a correction, so the bank can't keep up, and each
  // pipe's offer must still be taken within a bounded time.
  task automatic storm_with_departures(output int voq, output int departure_voq);
    localparam int STORM_CYCLES = 3000;
    longint taken [2];
    longint decided [2];
    longint dropped [2];
    int first_id;

    // Each pipe gets about one decision in four cycles here when the bank
    // serves both alike, so an offer waits a few cycles even with 32 requests
    // in flight. A bound of 256 cycles leaves a wide margin and still ends
    // well inside the storm.
    wait_bound = 256;

    voq = voq_in(3, 1, 80);
    departure_voq = voq_in(3, 2, 81);
    write_register(CONTROL, 32'h30);
    write_register(RATE_FLOOR, 32'h80000);
    load_row(1, flat_row(1024, 0));
    set_profile(voq, 1);

    note($sformatf("both pipes on dropped voq %0d and departures on voq %0d, every cycle for %0d cycles", voq,
                   departure_voq, STORM_CYCLES));
    first_id = request_count;
    voq_list = {voq};
    departure_voqs = {departure_voq};
    departure_every = 1;
    departure_fixed_length = 1000;
    for (int pipe = 0; pipe < 2; pipe++) begin
      offer_wait[pipe] = 0;
      offer_wait_max[pipe] = 0;
    end
    start_requests(VOQ_LIST, 0, 16383);
    start_departures(PERIODIC);
    watch_waits = 1'b1;
    wait_cycles(STORM_CYCLES);
    watch_waits = 1'b0;
    stop_traffic();

    // every request taken in the storm is decided and dropped
    for (int pipe = 0; pipe < 2; pipe++) begin
      taken[pipe] = 0;
      decided[pipe] = 0;
      dropped[pipe] = 0;
    end
    for (int id = first_id; id < request_count; id++) begin
      taken[rq_pipe[id]]++;
      if (rq_decided[id])
        decided[rq_pipe[id]]++;
      if (rq_decided[id] && rq_verdict[id] == DROP)
        dropped[rq_pipe[id]]++;
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      note($sformatf("pipe %0d: %0d requests taken, %0d decided, %0d dropped, longest wait %0d cycles", pipe,
                     taken[pipe], decided[pipe], dropped[pipe], offer_wait_max[pipe]));
      if (decided[pipe] != taken[pipe])
        fail($sformatf("pipe %0d: %0d of %0d requests taken in the storm were not decided", pipe,
                       taken[pipe] - decided[pipe], taken[pipe]));
      if (dropped[pipe] != decided[pipe])
        fail($sformatf("pipe %0d: %0d of %0d decisions on a fully dropped VOQ were not drops", pipe,
                       decided[pipe] - dropped[pipe], decided[pipe]));
    end
  endtask

  // Fill one bank's departure queue and hold it full
  // Both pipes and a departure in every cycle go to the bank, so that the event
  // lane serves the departures one cycle in three and dep_ready must fall.
  task automatic fill_bank(input int bank);
    longint depth;
    longint acc;
    longint rate;
    longint profile;
    longint held_before;

    // Five VOQs over the four macros, so that a departure lost or repeated
    // in a full queue lands on another VOQ than the one behind it.
    voq_list = {};
    for (int index = 0; index < 5; index++)
      voq_list.push_back(voq_in(bank, index % 4, 300 + 11 * index));
    departure_voqs = voq_list;

    // give them depth for the departures to take
    note($sformatf("bank %0d: fill five VOQs", bank));
    start_requests(VOQ_LIST, 1000, 1500, 40);
    wait_budgets();
    stop_traffic();

    note($sformatf("bank %0d: both pipes and a departure every cycle", bank));
    departure_every = 1;
    departure_fixed_length = 100;
    held_before = departures_held;
    watch_holds = 1'b1;
    start_requests(VOQ_LIST, 64, 1500, 300);
    start_departures(PERIODIC, 300);
    wait_budgets();
    stop_traffic();
    watch_holds = 1'b0;
    note($sformatf("bank %0d: departures held for %0d cycles", bank, departures_held - held_before));
    if (departures_held == held_before)
      fail($sformatf("bank %0d: the departure stream was never held, so its queue never filled", bank));

    // read back every VOQ at a quiet point
    for (int index = 0; index < voq_list.size(); index++)
      read_record(voq_list[index], depth, acc, rate, profile);
  endtask

  task automatic run_queues();
    longint held_before;
    write_register(CONTROL, 32'h30);
    for (int bank = 0; bank < 4; bank++)
      fill_bank(bank);

    // reset with full queues
    note("core reset while the queues of bank 2 are full");
    voq_list = {voq_in(2, 0, 400), voq_in(2, 1, 401), voq_in(2, 2, 402)};
    departure_voqs = voq_list;
    departure_every = 1;
    departure_fixed_length = 100;
    start_requests(VOQ_LIST, 64, 1500);
    start_departures(PERIODIC);
    held_before = departures_held;
    watch_holds = 1'b1;
    wait_cycles(300);
    watch_holds = 1'b0;
    if (departures_held == held_before)
      fail("the departure stream into bank 2 was not held before the reset");
    random_requests[0] = 1'b0;
    random_requests[1] = 1'b0;
    random_departures = 1'b0;
    assert_core_reset(0.5);
    wait_cycles(20);
    #(clk_period_ns * 0.3);
    release_core_reset();
    wait_engine_ready();

    note("every bank's queues filled again after the reset");
    write_register(CONTROL, 32'h30);
    for (int bank = 0; bank < 4; bank++)
      fill_bank(bank);
  endtask

  task automatic run_reset();
    logic [31:0] data;
    bit error;
    bit completed;
    longint started;
    longint ended;
    logic [31:0] unused;

    keep_backlog = 1'b1;
    write_register(RATE_FLOOR, 32'd65536);
    load_row(0, {{4{segment(0, 0, 256)}}, {4{segment(0, 0, 1023)}}});
    start_requests(SPREAD, 64, 1500);
    start_departures(BACKLOG);
    wait_cycles(2000);

    note("core reset asserted at 30% of a cycle in mid-traffic");
    assert_core_reset(0.3);
    wait_cycles(20);
    note("APB accesses during the held core reset");
    apb_read(ID, data, 1);
    apb_write(RATE_FLOOR, 32'd12345, 1, error);
    apb_write(RECORD_READ, 32'd5, 1, error);
    note("the same with clk stopped");
    clk_enable = 1'b0;
    #(clk_period_ns * 2);
    apb_read(CONTROL, data, 1);
    apb_write(CONTROL, 32'h0, 1, error);
    clk_enable = 1'b1;
    wait_cycles(5);

    note("release, with an APB write in the first pclk cycle after it");
    #(clk_period_ns * 0.45);
    release_core_reset();
    apb_write(RATE_FLOOR, 32'd777, 1, error);
    wait_engine_ready();
    apb_read(RATE_FLOOR, data);
    if (data != 256)
      fail($sformatf("RATE_FLOOR reads %0d after writes during reset", data));
    apb_read(CONTROL, data);
    if (data != 32'h31)
      fail($sformatf("CONTROL reads 0x%0h after writes during reset", data));
    write_register(RATE_FLOOR, 32'd65536);
    load_row(0, {{4{segment(0, 0, 256)}}, {4{segment(0, 0, 1023)}}});
    wait_cycles(1500);

    note("core reset asserted at 90% of a cycle");
    assert_core_reset(0.9);
    wait_cycles(3);
    #(clk_period_ns * 0.2);
    release_core_reset();
    wait_engine_ready();
    wait_cycles(1500);

    note("core reset pulse of 0.4 cycle between two edges");
    @(posedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b0;
    clear_scoreboard();
    #(clk_period_ns * 0.4);
    release_core_reset();
    wait_engine_ready();
    note("full traffic after the short pulse");
    write_register(RATE_FLOOR, 32'd65536);
    load_row(0, {{4{segment(0, 0, 256)}}, {4{segment(0, 0, 1023)}}});
    wait_cycles(2000);

    note("core reset while a record read waits");
    fork
      begin
        apb_transfer(1'b1, RECORD_READ, 32'd9, unused, error, completed, started, ended);
        if (!completed)
          fail("record read interrupted by a core reset did not complete");
      end
    join_none
    repeat (2) @(posedge pclk);
    assert_core_reset(0.5);
    wait_cycles(30);
    while (apb_busy)
      @(posedge clk);
    #(clk_period_ns * 0.3);
    release_core_reset();
    wait_engine_ready();
    apb_read(RATE_FLOOR, data);
    wait_cycles(1000);
    stop_traffic();
    check_records(8);
    keep_backlog = 1'b0;

    // CONTROL takes a value other than its reset value, so that a result
    // from after the reset can't pass for the read's own
    sweep_reset_over_read(CONTROL, 1'b1, 32'h71);
    sweep_reset_over_read(UNMAPPED, 1'b0, 32'h0);

    // Short core resets over writes whose effect would outlast
    // initialization: a register and a record's profile index in each bank
    sweep_short_reset_over_write(CONTROL, 32'h71);
    sweep_short_reset_over_write(RECORD_PROFILE, 32'h0);
  endtask

  // Pull rst_n low at each delay after the setup edge of a write, in steps
  // finer than a clk period, for a pulse of 0.5 to 25.5 ns that changes from
  // step to step. A short pulse can release the core before the pclk side
  // has raised its request, so the request then meets a core that is still
  // initializing. Whether the write completes with apb_pslverr or, when the
  // core finished it before the reset, normally, the core reset undoes it:
  // after initialization CONTROL reads its reset value and the record its
  // profile index 0. A RECORD_PROFILE write uses local index 0 of a bank in
  // turn, the first record that initialization clears, so that a write
  // performed during initialization outlasts it.
  task automatic sweep_short_reset_over_write(input logic [11:0] address, input logic [31:0] value);
    localparam real STEP_NS = 1.0;
    localparam int WIDTHS = 26;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] unused;
    bit error;
    bit completed;
    longint started;
    longint ended;
    real span_ns;
    int voq;
    int attempts;
    int normal;
    int refused;
    int kept;
    int step;
    real width;
    bit write_error;
    bit pulse_done;

    // time a write with no reset
    written = (address == RECORD_PROFILE) ? {5'b0, 11'd0, 10'b0, 6'd37} : value;
    apb_transfer(1'b1, address, written, unused, error, completed, started, ended);
    span_ns = real'(ended - started + 1) * clk_period_ns;
    if (!completed || error)
      fail($sformatf("write of 0x%03h with no reset: completed %0d, pslverr %0d", address, completed, error));
    note($sformatf("write of 0x%03h completes within %0.1f ns of its setup edge, short core resets swept over it in %0.1f ns steps",
                   address, span_ns, STEP_NS));

    attempts = 0;
    normal = 0;
    refused = 0;
    kept = 0;
    step = 0;
    for (real delay = 0.3; delay < span_ns; delay += STEP_NS) begin
      voq = step % 4;
      written = (address == RECORD_PROFILE) ? {5'b0, 11'(voq), 10'b0, 6'(37 + step % 20)} : value;
      width = 0.5 + real'((step * 11) % WIDTHS);
      pulse_done = 1'b0;
      fork
        begin
          automatic real fall = delay;
          automatic real low = width;
          @(posedge apb_psel);
          #(fall);
          rst_n = 1'b0;
          clear_scoreboard();
          #(low);
          release_core_reset();
          pulse_done = 1'b1;
        end
      join_none
      apb_transfer(1'b1, address, written, unused, write_error, completed, started, ended);
      wait (pulse_done);
      attempts++;
      if (!completed)
        fail($sformatf("write of 0x%03h with rst_n low %0.1f ns after its setup edge did not complete", address, delay));
      else if (write_error)
        refused++;
      else
        normal++;
      wait_engine_ready();

      // the write must have left nothing behind the reset
      if (address == RECORD_PROFILE) begin
        apb_transfer(1'b1, RECORD_READ, 32'(voq), unused, error, completed, started, ended);
        apb_transfer(1'b0, RECORD_PROFILE_INDEX, 32'h0, data, error, completed, started, ended);
        if (!completed || error || data != 0) begin
          kept++;
          fail($sformatf("VOQ %0d's profile index reads %0d after a RECORD_PROFILE write that rst_n met %0.1f ns after its setup edge for %0.1f ns (write pslverr %0d)",
                         voq, data, delay, width, write_error));
        end
      end else begin
        apb_transfer(1'b0, address, 32'h0, data, error, completed, started, ended);
        if (!completed || error || data != 32'h31) begin
          kept++;
          fail($sformatf("CONTROL reads 0x%08h after a write of 0x%08h that rst_n met %0.1f ns after its setup edge for %0.1f ns (write pslverr %0d)",
                         data, written, delay, width, write_error));
        end
      end
      step++;
    end
    note($sformatf("write of 0x%03h: %0d attempts, %0d completed normally, %0d with apb_pslverr, %0d left an effect after initialization",
                   address, attempts, normal, refused, kept));
  endtask

  // Pull rst_n low at each delay after the setup edge of a read, in steps
  // finer than a clk period, and check how the read completes. Some delays
  // fall after the core has answered but before the pclk side has taken the
  // answer, where the read must still complete with its own result or with
  // apb_pslverr.
  task automatic sweep_reset_over_read(input logic [11:0] address, input bit mapped, input logic [31:0] expected);
    localparam real STEP_NS = 1.0;
    logic [31:0] data;
    bit error;
    bit completed;
    longint started;
    longint ended;
    real span_ns;
    int attempts;
    int normal;
    int refused;

    // time a read with no reset
    if (mapped)
      write_register(address, expected);
    apb_transfer(1'b0, address, 32'h0, data, error, completed, started, ended);
    span_ns = real'(ended - started + 1) * clk_period_ns;
    if (!completed || error != !mapped || (mapped && data != expected))
      fail($sformatf("read of 0x%03h with no reset: completed %0d, pslverr %0d, prdata 0x%08h", address, completed,
                     error, data));
    note($sformatf("read of 0x%03h completes within %0.1f ns of its setup edge, core reset swept over it in %0.1f ns steps",
                   address, span_ns, STEP_NS));

    attempts = 0;
    normal = 0;
    refused = 0;
    for (real delay = STEP_NS; delay < span_ns; delay += STEP_NS) begin
      if (mapped)
        write_register(address, expected);
      fork
        begin
          automatic real fall = delay;
          @(posedge apb_psel);
          #(fall);
          rst_n = 1'b0;
          clear_scoreboard();
        end
      join_none
      apb_transfer(1'b0, address, 32'h0, data, error, completed, started, ended);
      wait (!rst_n);
      attempts++;
      if (completed && error)
        refused++;
      else if (completed && mapped && data == expected)
        normal++;
      else
        fail($sformatf("read of 0x%03h with rst_n low %0.1f ns after its setup edge: pslverr %0d, prdata 0x%08h",
                       address, delay, error, data));

      // hold the reset for a few edges, then initialize again
      #(clk_period_ns * 3);
      release_core_reset();
      wait_engine_ready();
    end
    note($sformatf("read of 0x%03h: %0d attempts, %0d completed with its own result, %0d with apb_pslverr, %0d wrong",
                   address, attempts, normal, refused, attempts - normal - refused));

    // A mapped read must see both outcomes, or the sweep missed the answer
    if (mapped && (normal == 0 || refused == 0))
      fail($sformatf("read of 0x%03h: the reset sweep never crossed the core's answer", address));
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit error;
    bit completed;
    longint started;
    longint ended;
    logic [31:0] unused;
    int slow_voq;
    longint depth;
    longint acc;
    longint rate;
    longint profile;

    keep_backlog = 1'b1;
    write_register(RATE_FLOOR, 32'd65536);
    load_row(0, {{4{segment(0, 0, 256)}}, {4{segment(0, 0, 1023)}}});
    load_row(1, flat_row(1024, 0));
    write_register(SEED + 4, 32'h600DF00D);
    start_requests(SPREAD, 64, 1500);
    start_departures(BACKLOG);
    wait_cycles(1500);

    note("APB reset alone in mid-traffic, then an access in the first pclk cycle after it");
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #4.4;
    presetn = 1'b1;
    apb_read(ID, data);
    apb_read(SEED + 4, data);
    if (data != 32'h600DF00D)
      fail($sformatf("SEED_1 reads 0x%08h after an APB reset", data));
    apb_read(RATE_FLOOR, data);
    if (data != 65536)
      fail($sformatf("RATE_FLOOR reads %0d after an APB reset", data));

    note("APB reset during a record read, then a new access at once");
    slow_voq = voq_in(2, 2, 3);
    for (int delay = 0; delay < 10; delay++) begin
      fork
        begin
          apb_transfer(1'b1, RECORD_READ, 32'(slow_voq), unused, error, completed, started, ended);
        end
      join_none
      repeat (1 + delay) @(posedge pclk);
      #(1.0 + 0.7 * delay);
      presetn = 1'b0;
      record_valid = 1'b0;
      repeat (1 + delay % 3) @(posedge pclk);
      #3.3;
      presetn = 1'b1;
      while (apb_busy)
        #0.5;
      if (delay % 2 == 0) begin
        write_register(RATE_FLOOR, 32'd65536 + 32'(delay));
        apb_read(RATE_FLOOR, data);
        if (data != 65536 + delay)
          fail($sformatf("write after an APB reset was lost: RATE_FLOOR reads %0d", data));
      end else begin
        apb_read(SEED + 4, data);
        if (data != 32'h600DF00D)
          fail($sformatf("read after an APB reset returned 0x%08h, the abandoned access's result", data));
      end
      apb_read(ID, data);
    end
    write_register(RATE_FLOOR, 32'd65536);

    note("APB reset in the cycle in which an access completes");
    for (int step = 0; step < 2; step++) begin
      fork
        begin
          @(posedge apb_pready);
          #2.0;
          presetn = 1'b0;
          record_valid = 1'b0;
          @(posedge pclk);
          #3.3;
          presetn = 1'b1;
        end
      join_none
      apb_transfer(1'b1, RECORD_READ, 32'(slow_voq), unused, error, completed, started, ended);
      wait (presetn);
      apb_read(SEED + 4, data);
      if (data != 32'h600DF00D)
        fail($sformatf("read after an APB reset returned 0x%08h", data));
    end

    note("profile commits in mid-traffic");
    for (int step = 0; step < 3; step++) begin
      load_row(0, flat_row(1024, 0));
      wait_cycles(300);
      load_row(0, {{4{segment(0, 0, 256)}}, {4{segment(0, 0, 1023)}}});
      wait_cycles(600);
    end

    note("profile index, seed, counter and configuration writes in mid-traffic");
    for (int step = 0; step < 8; step++)
      set_profile(int'($urandom_range(2047)), (step % 2));
    for (int lane = 0; lane < 4; lane++)
      write_register(SEED + 12'(4 * lane), (lane == 2) ? 32'h0 : $urandom);
    write_register(COUNT_ACCEPT, 32'h0);
    write_register(COUNT_DROP, 32'h1);
    write_register(CONTROL, 32'h51);
    write_register(SWEEP_INTERVAL, 32'd3);
    for (int step = 0; step < 4; step++) begin
      apb_read(STATUS, data);
      apb_read(COUNT_MARK, data);
      wait_cycles(200);
    end
    write_register(SWEEP_INTERVAL, 32'd8);
    write_register(CONTROL, 32'h31);
    note("records read in mid-traffic");
    for (int step = 0; step < 8; step++)
      read_record(int'($urandom_range(2047)), depth, acc, rate, profile);
    wait_cycles(1000);
    stop_traffic();
    check_records(8);
    keep_backlog = 1'b0;
  endtask

  // A base of 1023 is certain

  function automatic logic [127:0] request_slot(input int pipe, input int voq, input int length);
    logic [127:0] line;
    line = '0;
    line[127:124] = 4'(OP_TRAFFIC);
    line[123 - pipe] = 1'b1;
    line[106 - 36 * pipe +: 11] = 11'(voq);
    line[92 - 36 * pipe +: 14] = 14'(length);
    return line;
  endfunction

  // Decide each case in every lane with a seed that draws the rnd bits
  // under its mask as 1023, and the first six once more with a random seed.
  // Every request goes to a VOQ of its own that is still empty.
  task automatic run_certain();
    localparam int CASES = 16;
    string names [CASES];
    logic [255:0] cases [CASES];
    int delays [CASES];
    logic [19:0] masks [CASES];
    logic [31:0] none;
    logic [31:0] seed;
    logic [19:0] rnd [4];
    int voqs [4];
    int next_local [4];
    int base;
    int first_id;
    int lane;
    int p_drop;
    int p_mark;
    int expected;
    int checked;
    int critical;

    // drop and mark on whole rows of base 1023
    none = segment(0, 0, 0);
    names[0] = "drop row";
    cases[0] = flat_row(1024, 0);
    masks[0] = 20'h003FF;
    names[1] = "mark row";
    cases[1] = flat_row(0, 1024);
    masks[1] = 20'hFFC00;

    // of two segments with one start, the higher one is chosen
    names[2] = "drop tie to base 1023";
    cases[2] = {{4{none}}, segment(4095, 0, 0), segment(4095, 0, 0), segment(0, 1023, 0), segment(0, 1022, 0)};
    masks[2] = 20'h003FF;
    names[3] = "mark tie to base 1023";
    cases[3] = {segment(4095, 0, 0), segment(4095, 0, 0), segment(0, 1023, 0), segment(0, 1022, 0), {4{none}}};
    masks[3] = 20'hFFC00;
    names[4] = "ties to base 1022";
    cases[4] = {segment(4095, 0, 0), segment(4095, 0, 0), segment(0, 1022, 0), segment(0, 1023, 0),
                segment(4095, 0, 0), segment(4095, 0, 0), segment(0, 1022, 0), segment(0, 1023, 0)};
    masks[4] = 20'hFFFFF;

    // at the start of a later segment
    names[5] = "drop at a later start";
    cases[5] = {{4{none}}, segment(3000, 0, 0), segment(200, 0, 0), segment(100, 1023, 0), none};
    masks[5] = 20'h003FF;

    // bases one bit short of 1023 are not certain
    for (int index = 6; index < CASES; index++) begin
      base = 1023 ^ (1 << (index - 6));
      names[index] = $sformatf("base %0d", base);
      cases[index] = {{4{segment(0, base, 0)}}, {4{segment(0, base, 0)}}};
      masks[index] = 20'hFFFFF;
    end
    for (int index = 0; index < CASES; index++)
      delays[index] = (index == 5) ? 100 : 0;

    for (int index = 0; index < 4; index++)
      next_local[index] = 0;
    checked = 0;
    critical = 0;
    slot_mode = 1'b1;
    write_register(CONTROL, 32'h30);
    for (int number = 0; number < CASES; number++) begin
      note($sformatf("case %0d: %s", number, names[number]));

      // A delay of 0 needs a packet below 4,096 bytes at the highest floor,
      // and the later start 100 bytes at a floor of 1024.
      write_register(RATE_FLOOR, (delays[number] == 0) ? 32'd4194303 : 32'd1024);
      load_row(0, cases[number]);
      for (int draw = 0; draw < ((number < 6) ? 2 : 1); draw++) begin

        // seed every lane
        for (lane = 0; lane < 4; lane++) begin
          seed = (draw == 0) ? seed_for(masks[number], masks[number]) : $urandom;
          rnd[lane] = first_rnd(seed);
          if (draw == 0 && (rnd[lane] & masks[number]) != masks[number])
            fail($sformatf("seed 0x%08h draws 0x%05h, not 1023 under mask 0x%05h", seed, rnd[lane], masks[number]));
          write_register(SEED + 12'(4 * lane), seed);
        end

        // one request in each lane, the longest and the shortest
        first_id = request_count;
        for (lane = 0; lane < 4; lane++) begin
          voqs[lane] = (next_local[lane] << 2) | lane;
          next_local[lane]++;
          slot_queue.push_back(request_slot(lane & 1, voqs[lane], (delays[number] != 0) ? 100 : ((draw == 0) ? 4095 : 0)));
        end
        wait_idle();

        // check each verdict against the row
        p_drop = probability(cases[number], delays[number], 0);
        p_mark = probability(cases[number], delays[number], 4);
        for (int id = first_id; id < request_count; id++) begin
          lane = bank_of(rq_voq[id]);
          if (rq_voq[id] != voqs[lane] || !rq_decided[id])
            continue;
          if (rnd[lane][9:0] < 10'(p_drop) || p_drop >= P_MAX)
            expected = DROP;
          else if (rnd[lane][19:10] < 10'(p_mark) || p_mark >= P_MAX)
            expected = MARK;
          else
            expected = ACCEPT;
          checked++;
          if ((p_drop >= P_MAX && rnd[lane][9:0] == 10'h3FF) ||
              (p_drop < P_MAX && rnd[lane][9:0] >= 10'(p_drop) && p_mark >= P_MAX && rnd[lane][19:10] == 10'h3FF))
            critical++;
          if (rq_delay[id] != delays[number])
            fail($sformatf("certain lane %0d %s: delay %0d, expected %0d", lane, names[number], rq_delay[id],
                           delays[number]));
          if (rq_verdict[id] != expected)
            fail($sformatf("certain lane %0d %s at delay %0d: p_drop %0d, p_mark %0d, rnd[9:0] %0d, rnd[19:10] %0d: verdict %0d, expected %0d",
                           lane, names[number], delays[number], p_drop, p_mark, rnd[lane][9:0], rnd[lane][19:10],
                           rq_verdict[id], expected));
        end
      end
    end
    slot_mode = 1'b0;
    note($sformatf("%0d decisions checked, %0d of them draw 1023 where p is 1024", checked, critical));
    if (checked != 88)
      fail($sformatf("only %0d of 88 decisions were checked", checked));

    // Leave the verdict statistics out, because most draws were chosen.
    statistic_decisions = 0;
  endtask

  // Aged sweeps

  function automatic logic [127:0] departure_slot(input int voq, input int length);
    logic [127:0] line;
    line = '0;
    line[127:124] = 4'(OP_TRAFFIC);
    line[121] = 1'b1;
    line[44:34] = 11'(voq);
    line[33:20] = 14'(length);
    return line;
  endfunction

  // Bound the sweeps of a bank in a window in which none is skipped. The
  // enable and the disable each act between the start of their write and
  // CONFIG_LAG cycles after its end, and the last sweep may still wait when
  // sweeps stop.
  function automatic void window_sweeps(input longint enable_start, input longint enable_end, input longint disable_start,
                                        input longint disable_end, input int interval, output int low, output int high);
    longint shortest;
    longint longest;
    shortest = disable_start - enable_end - CONFIG_LAG;
    longest = disable_end + CONFIG_LAG - enable_start;
    low = int'(shortest / interval) - 1;
    high = int'((longest + interval - 1) / interval);
  endfunction

  // Find the swept VOQs of a bank, as runs in local index order round the
  // bank, with the local index where the first run starts and the one
  // where the last run ends.
  function automatic void swept_runs(input bit probed [2048], input bit swept [2048], input int bank, output int count,
                                     output int runs, output int first, output int last);
    int voq;
    bit previous;
    int previous_local;
    count = 0;
    runs = 0;
    first = -1;
    last = -1;
    previous = 1'b0;
    previous_local = -1;
    for (int local_index = 511; local_index >= 0 && previous_local < 0; local_index--)
      if (probed[(local_index << 2) | bank]) begin
        previous = swept[(local_index << 2) | bank];
        previous_local = local_index;
      end
    for (int local_index = 0; local_index < 512; local_index++) begin
      voq = (local_index << 2) | bank;
      if (!probed[voq])
        continue;
      if (swept[voq]) begin
        count++;
        if (!previous) begin
          runs++;
          if (first < 0)
            first = local_index;
        end
      end else if (previous) begin
        last = previous_local;
      end
      previous = swept[voq];
      previous_local = local_index;
    end
  endfunction

  // Enqueue once into every VOQ of the list and tell from its delay whether
  // it was swept. Each VOQ holds depth bytes and the given units in its
  // accumulator, and a rate of 0 unless it was swept since.
  task automatic probe_sweeps(input int voqs [$], input longint depth, input longint units, input int length,
                              inout bit swept [2048]);
    int first_id;
    int decisions [2048];
    int delays [2048];
    int swept_delay;
    int waiting_delay;
    int voq;

    // Send two probes a cycle
    slot_mode = 1'b1;
    first_id = request_count;
    for (int index = 0; index < voqs.size(); index += 2)
      if (index + 1 < voqs.size())
        slot_queue.push_back(request_slot(0, voqs[index], length) | request_slot(1, voqs[index + 1], length));
      else
        slot_queue.push_back(request_slot(0, voqs[index], length));
    wait_idle();
    slot_mode = 1'b0;

    // Sort them by delay
    swept_delay = delay_of(depth + length, divisor_of(sweep_rate(units, 0, ewma_shift), rate_floor));
    waiting_delay = delay_of(depth + length, divisor_of(0, rate_floor));
    if (waiting_delay > DELAY_OUT_MAX)
      waiting_delay = DELAY_OUT_MAX;
    for (voq = 0; voq < 2048; voq++)
      decisions[voq] = 0;
    for (int id = first_id; id < request_count; id++) begin
      decisions[rq_voq[id]]++;
      delays[rq_voq[id]] = rq_delay[id];
    end
    foreach (voqs[index]) begin
      voq = voqs[index];
      swept[voq] = decisions[voq] == 1 && delays[voq] == swept_delay;
      if (decisions[voq] != 1)
        fail($sformatf("aging voq %0d: %0d probe decisions, expected 1", voq, decisions[voq]));
      else if (delays[voq] != swept_delay && delays[voq] != waiting_delay)
        fail($sformatf("aging voq %0d: delay %0d, expected %0d if swept or %0d if not", voq, delays[voq], swept_delay,
                       waiting_delay));
    end
  endtask

  // Hold corrections ahead of each bank's sweep until it has waited the
  // maintenance limit, then sweep the idle engine. A sweep that has waited
  // 8 cycles goes ahead of its bank's other work, so at an interval of 16
  // none is skipped under any traffic, and a bank without traffic takes
  // every sweep at once. Each window is checked by the VOQs that it swept.
  // The VOQs in apart keep what the run did to them before, so they are
  // neither set up nor probed, and a bank's count may fall short by as many.
  task automatic check_sweep_pace(input int apart [$]);
    localparam int BUSY_INTERVAL = 16;
    localparam int BUSY_WINDOW = 768;
    localparam int IDLE_INTERVAL = 8;
    localparam int IDLE_WINDOW = 512;
    localparam int TURN = 64;
    localparam int SETUP_LENGTH = 1500;
    localparam int DRAIN_LENGTH = 4000;
    localparam int PROBE_LENGTH = 64;
    int hots [4];
    int drains [4];
    bit probed [2048];
    bit swept [2048];
    int left_out [4];
    int voqs [$];
    int ends [4];
    int voq;
    int bank;
    longint enable_start;
    longint enable_end;
    longint disable_start;
    longint disable_end;
    int sweeps_low;
    int sweeps_high;
    int count;
    int runs;
    int first;
    int last;
    int taken;
    bit waiting;
    logic [31:0] data;

    // Pick a fully dropped VOQ and a drain VOQ on macro 0 of each bank
    for (bank = 0; bank < 4; bank++) begin
      hots[bank] = voq_in(bank, 0, 120);
      drains[bank] = voq_in(bank, 0, 121);
    end
    for (voq = 0; voq < 2048; voq++) begin
      probed[voq] = 1'b1;
      swept[voq] = 1'b0;
    end
    for (bank = 0; bank < 4; bank++) begin
      probed[hots[bank]] = 1'b0;
      probed[drains[bank]] = 1'b0;
    end
    foreach (apart[index])
      probed[apart[index]] = 1'b0;
    for (bank = 0; bank < 4; bank++)
      left_out[bank] = 0;
    voqs = {};
    for (int local_index = 0; local_index < 512; local_index++)
      for (bank = 0; bank < 4; bank++)
        if (probed[(local_index << 2) | bank])
          voqs.push_back((local_index << 2) | bank);
        else
          left_out[bank]++;

    // Give every other VOQ an accumulator with sweeps off
    note($sformatf("sweeps off, one 1,500-byte departure to each of %0d VOQs, the drains filled", voqs.size()));
    write_register(CONTROL, 32'h30);
    slot_mode = 1'b1;
    for (bank = 0; bank < 4; bank++)
      slot_queue.push_back(request_slot(bank & 1, drains[bank], DRAIN_LENGTH));
    foreach (voqs[index])
      slot_queue.push_back(departure_slot(voqs[index], SETUP_LENGTH));
    write_register(SWEEP_INTERVAL, 32'(BUSY_INTERVAL));
    write_register(RATE_FLOOR, 32'd1);
    load_row(10, flat_row(1024, 0));
    for (bank = 0; bank < 4; bank++)
      set_profile(hots[bank], 10);
    wait_idle();
    slot_mode = 1'b0;

    // Congest one bank at a time, bank 3 first
    // Both pipes go to the bank's dropped VOQ and every departure to its
    // drain, so the event lane holds macro 0 in every cycle and the
    // corrections wait there, ahead of the sweep.
    note($sformatf("both pipes and the departures on macro 0 of one bank at a time, %0d cycles each", TURN));
    voq_list = {hots[3]};
    departure_voqs = {drains[3]};
    departure_every = 1;
    departure_fixed_length = 1;
    start_requests(VOQ_LIST, 1000, 1500);
    start_departures(PERIODIC);
    rotate_banks = 1'b1;
    rotating = 1'b1;
    fork
      begin
        for (int turn = 1; rotate_banks; turn++) begin
          wait_cycles(TURN);
          voq_list = {hots[(3 + turn) % 4]};
          departure_voqs = {drains[(3 + turn) % 4]};
        end
        rotating = 1'b0;
      end
    join_none
    wait_cycles(TURN);

    // Sweep under the congestion
    enable_start = cycle;
    write_register(CONTROL, 32'h31);
    enable_end = cycle;
    note($sformatf("sweeps on every %0d cycles", BUSY_INTERVAL));
    wait_cycles(BUSY_WINDOW);
    disable_start = cycle;
    write_register(CONTROL, 32'h30);
    disable_end = cycle;
    rotate_banks = 1'b0;
    while (rotating)
      @(posedge clk);
    stop_traffic();
    note($sformatf("sweeps off after %0d..%0d cycles", disable_start - enable_end, disable_end - enable_start));

    // Take the probed depths as zero
    // Each probed VOQ has seen one departure and nothing else, so its depth
    // is 0 whichever order the bank chose.
    for (voq = 0; voq < 2048; voq++)
      if (probed[voq]) begin
        voq_events[voq] = {};
        depth_base[voq] = 0;
        tracked[voq] = 1'b1;
      end

    // Probe every VOQ
    note($sformatf("one 64-byte enqueue into each of the %0d VOQs", voqs.size()));
    probe_sweeps(voqs, 0, units_of(SETUP_LENGTH), PROBE_LENGTH, swept);

    // Check one run of swept VOQs in each bank
    window_sweeps(enable_start, enable_end, disable_start, disable_end, BUSY_INTERVAL, sweeps_low, sweeps_high);
    for (bank = 0; bank < 4; bank++) begin
      swept_runs(probed, swept, bank, count, runs, first, last);
      ends[bank] = last;
      note($sformatf("bank %0d: %0d VOQs swept under congestion, local index %0d to %0d, expected %0d..%0d", bank, count,
                     first, last, sweeps_low, sweeps_high));
      if (runs > 1)
        fail($sformatf("aging bank %0d: the swept VOQs form %0d runs, not one", bank, runs));
      if (count < sweeps_low - left_out[bank] || count > sweeps_high)
        fail($sformatf("aging bank %0d: %0d VOQs swept under congestion, expected %0d..%0d", bank, count, sweeps_low,
                       sweeps_high));
    end

    // Sweep the idle engine at the reset interval
    write_register(SWEEP_INTERVAL, 32'(IDLE_INTERVAL));
    enable_start = cycle;
    write_register(CONTROL, 32'h31);
    enable_end = cycle;
    note($sformatf("sweeps on every %0d cycles with no traffic", IDLE_INTERVAL));
    wait_cycles(IDLE_WINDOW);
    disable_start = cycle;
    write_register(CONTROL, 32'h30);
    disable_end = cycle;
    wait_idle();
    window_sweeps(enable_start, enable_end, disable_start, disable_end, IDLE_INTERVAL, sweeps_low, sweeps_high);

    // Probe each bank from where its sweeps stopped
    // The sweeps resume at the next local index, so each bank's new run
    // must start at the first VOQ probed.
    note($sformatf("one more enqueue into the next %0d VOQs of each bank", sweeps_high + 8));
    voqs = {};
    for (bank = 0; bank < 4; bank++) begin
      taken = 0;
      for (int step = 1; step < 512 && taken < sweeps_high + 8 && ends[bank] >= 0; step++) begin
        voq = (((ends[bank] + step) % 512) << 2) | bank;
        if (probed[voq] && !swept[voq]) begin
          voqs.push_back(voq);
          taken++;
        end
      end
    end
    probe_sweeps(voqs, PROBE_LENGTH, units_of(SETUP_LENGTH), PROBE_LENGTH, swept);
    for (bank = 0; bank < 4; bank++) begin
      if (ends[bank] < 0) begin
        note($sformatf("bank %0d: no run under congestion to go on from, so the idle window is not checked", bank));
        continue;
      end
      count = 0;
      first = -1;
      waiting = 1'b0;
      foreach (voqs[index]) begin
        if (bank_of(voqs[index]) != bank)
          continue;
        if (!swept[voqs[index]]) begin
          waiting = 1'b1;
          continue;
        end
        if (waiting)
          fail($sformatf("aging bank %0d: voq %0d swept past a VOQ left waiting", bank, voqs[index]));
        if (first < 0)
          first = voqs[index] >> 2;
        count++;
      end
      note($sformatf("bank %0d: %0d VOQs swept idle from local index %0d, expected %0d..%0d", bank, count, first,
                     sweeps_low, sweeps_high));
      if (count < sweeps_low - left_out[bank] || count > sweeps_high)
        fail($sformatf("aging bank %0d: %0d VOQs swept idle, expected %0d..%0d", bank, count, sweeps_low, sweeps_high));
    end

    // Read back each dropped VOQ, which must be empty
    for (bank = 0; bank < 4; bank++) begin
      write_register(RECORD_READ, 32'(hots[bank]));
      apb_read(RECORD_DEPTH, data);
      if (data != 0)
        fail($sformatf("aging voq %0d keeps a depth of %0d after every packet was dropped", hots[bank], data));
    end
  endtask

  // Main

  initial begin
    int seed;
    cycle = 0;
    errors = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    req0_valid = 1'b0;
    req1_valid = 1'b0;
    dep_valid = 1'b0;
    req0_data = '0;
    req1_data = '0;
    dep_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    apb_timeout = 3000;
    request_count = 0;
    departure_count = 0;
    last_transfer = 0;
    last_departure = LONG_AGO;
    release_edge = 0;
    transfer_since_release = 1'b1;
    slot_mode = 1'b0;
    slot_active = 1'b0;
    gap_left = 0;
    current_label = 0;
    next_tag[0] = 0;
    next_tag[1] = 0;
    keep_backlog = 1'b0;
    for (int index = 0; index < 3; index++)
      rotation[index] = 0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      offer_valid[pipe] = 1'b0;
      offer_voq[pipe] = 0;
      offer_length[pipe] = 0;
      offer_check[pipe] = 0;
      offer_verdict[pipe] = 0;
      offer_delay[pipe] = 0;
      driven_check[pipe] = 0;
      driven_verdict[pipe] = 0;
      driven_delay[pipe] = 0;
      random_requests[pipe] = 1'b0;
      request_budget[pipe] = 0;
      requests_taken[pipe] = 0;
      over_limit_reported[pipe] = 1'b0;
      slot_left[pipe] = 1'b0;
    end
    slot_left[2] = 1'b0;
    departure_offer = 1'b0;
    departure_voq = 0;
    departure_length = 0;
    random_departures = 1'b0;
    departure_budget = 0;
    departure_policy = BACKLOG;
    departure_every = 1;
    departure_fixed_length = 0;
    request_policy = SPREAD;
    request_percent = 100;
    length_low = 64;
    length_high = 1500;
    departures_taken = 0;
    decisions_seen = 0;
    drops_seen = 0;
    status_window = 1'b0;
    apb_busy = 1'b0;
    apb_reset_held = 1'b0;
    apb_started = 0;
    background_busy = 1'b0;
    record_valid = 1'b0;
    release_pending = 1'b0;
    release_late_reported = 1'b0;
    expected_drops = 0.0;
    variance_drops = 0.0;
    expected_marks = 0.0;
    variance_marks = 0.0;
    observed_drops = 0;
    observed_marks = 0;
    statistic_decisions = 0;
    delay_checks = 0;
    verdict_checks = 0;
    latency_alone_max = 0;
    latency_alone_count = 0;
    latency_max = 0;
    depth_at_burst = 0;
    watch_holds = 1'b0;
    departures_held = 0;
    watch_waits = 1'b0;
    wait_bound = 0;
    rotate_banks = 1'b0;
    rotating = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("clk %0.3f ns, pclk %0.1f ns", clk_period_ns, pclk_period_ns));

    start_engine();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "lfsr": run_lfsr();
      "overflow": run_overflow();
      "order": run_order();
      "macro": run_macro();
      "rate": run_rate();
      "congest": run_congest();
      "reset": run_reset();
      "apb": run_apb();
      "queues": run_queues();
      "certain": run_certain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    stop_traffic();
    if (inflight[0] + inflight[1] != 0)
      fail("requests were never decided");
    check_counters();
    check_statistics();
    note($sformatf("%0d requests, %0d departures, largest latency %0d cycles", request_count, departure_count, latency_max));
    note($sformatf("scoreboard checked %0d delays and %0d verdicts", delay_checks, verdict_checks));
    if (request_count > 0 && delay_checks * 2 < request_count)
      fail("the scoreboard checked the delay of fewer than half the requests");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 2000.0;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: the run did not finish in %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
