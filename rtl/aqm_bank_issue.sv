// Bank issue lanes

module aqm_bank_issue
  import aqm_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               init_busy,
  input  logic               credit_available,

  // event queue heads
  input  logic               req0_valid,
  input  logic [REQ_W-1:0]   req0_data,
  output logic               req0_pop,
  input  logic               req1_valid,
  input  logic [REQ_W-1:0]   req1_data,
  output logic               req1_pop,
  input  logic               dep_valid,
  input  logic [DEP_W-1:0]   dep_data,
  output logic               dep_pop,

  // maintenance sources
  input  logic               cor_valid,
  input  logic [COR_W-1:0]   cor_data,
  output logic               cor_pop,
  input  logic               mg_pending,
  input  logic               mg_write,
  input  logic [LOCAL_W-1:0] mg_index,
  input  logic [PROF_W-1:0]  mg_profile,
  output logic               mg_issue,
  input  logic               sweep_pending,
  input  logic               sweep_promoted,
  input  logic [LOCAL_W-1:0] sweep_index,
  output logic               sweep_issue,

  // event lane issue register
  output logic               ev_valid,
  output logic               ev_enqueue,
  output logic               ev_pipe,
  output logic [LOCAL_W-1:0] ev_local,
  output logic [LEN_W-1:0]   ev_length,
  output logic [TAG_W-1:0]   ev_tag,
  output logic [MACROS-1:0]  ev_macro,
  output logic               ev_fwd_event,
  output logic               ev_fwd_maint,

  // maintenance lane issue register
  output logic               mt_valid,
  output logic               mt_correct,
  output logic               mt_read,
  output logic               mt_profile_write,
  output logic               mt_sweep,
  output logic [6:0]         mt_word,
  output logic [LEN_W-1:0]   mt_length,
  output logic [PROF_W-1:0]  mt_profile,
  output logic [MACROS-1:0]  mt_macro,
  output logic               mt_fwd_event,
  output logic               mt_fwd_maint
);

  localparam int WAIT_W = $clog2(MAINT_WAIT_LIMIT + 1);
  localparam logic [WAIT_W-1:0] WAIT_LIMIT = WAIT_W'(MAINT_WAIT_LIMIT);

  function automatic logic [MACROS-1:0] macro_of(input logic [3:0] index);
    logic [1:0] number;
    number = index[1:0] ^ index[3:2];
    return MACROS'(1) << number;
  endfunction

  function automatic logic [WAIT_W-1:0] wait_next(input logic waiting, input logic [WAIT_W-1:0] count);
    if (!waiting) begin
      return '0;
    end
    return (count == WAIT_LIMIT) ? count : count + 1'b1;
  endfunction

  // Address the maintenance lane's word
  logic [LOCAL_W-1:0] mt_local;

  assign mt_word = mt_local[LOCAL_W-1:2];

  // Split the queue heads
  logic [LOCAL_W-1:0] req0_local;
  logic [LOCAL_W-1:0] req1_local;
  logic [LOCAL_W-1:0] dep_local;
  logic [LOCAL_W-1:0] cor_local;
  logic [LEN_W-1:0]   cor_length;
  logic [MACROS-1:0]  req0_macro;
  logic [MACROS-1:0]  req1_macro;
  logic [MACROS-1:0]  dep_macro;

  assign req0_local = req0_data[LOCAL_W-1:0];
  assign req1_local = req1_data[LOCAL_W-1:0];
  assign dep_local = dep_data[LOCAL_W-1:0];
  assign cor_local = cor_data[LOCAL_W-1:0];
  assign cor_length = cor_data[LOCAL_W+:LEN_W];
  assign req0_macro = macro_of(req0_local[3:0]);
  assign req1_macro = macro_of(req1_local[3:0]);
  assign dep_macro = macro_of(dep_local[3:0]);

  // Age the maintenance sources
  logic [WAIT_W-1:0] cor_wait;
  logic [WAIT_W-1:0] mg_wait;
  logic [WAIT_W-1:0] sweep_wait;
  logic              cor_aged;
  logic              mg_aged;
  logic              sweep_aged;

  assign cor_aged = cor_wait == WAIT_LIMIT;
  assign mg_aged = mg_wait == WAIT_LIMIT;
  assign sweep_aged = sweep_wait == WAIT_LIMIT;

  // Pick the maintenance head
  // A source that has waited MAINT_WAIT_LIMIT cycles goes first, and its macro is closed to
  // the event lane, so that a congested VOQ can't starve corrections, management or sweeps.
  logic               head_cor;
  logic               head_mg;
  logic               head_sweep;
  logic               head_valid;
  logic               head_aged;
  logic [LOCAL_W-1:0] head_local;
  logic [MACROS-1:0]  head_macro;

  always_comb begin
    head_cor = 1'b0;
    head_mg = 1'b0;
    head_sweep = 1'b0;
    if (cor_valid && cor_aged) begin
      head_cor = 1'b1;
    end else if (mg_pending && mg_aged) begin
      head_mg = 1'b1;
    end else if (sweep_pending && sweep_aged) begin
      head_sweep = 1'b1;
    end else if (cor_valid) begin
      head_cor = 1'b1;
    end else if (sweep_pending && sweep_promoted) begin
      head_sweep = 1'b1;
    end else if (mg_pending) begin
      head_mg = 1'b1;
    end else if (sweep_pending) begin
      head_sweep = 1'b1;
    end
  end

  assign head_valid = head_cor | head_mg | head_sweep;
  assign head_aged = (head_cor & cor_aged) | (head_mg & mg_aged) | (head_sweep & sweep_aged);
  assign head_local = ({LOCAL_W{head_cor}} & cor_local)
                    | ({LOCAL_W{head_mg}} & mg_index)
                    | ({LOCAL_W{head_sweep}} & sweep_index);
  assign head_macro = macro_of(head_local[3:0]);

  // Close macros to the event lane
  // A sweep writes one cycle late, so its macro stays closed to both lanes in the cycle after it issues.
  logic [MACROS-1:0] sweep_bar;
  logic [MACROS-1:0] event_bar;

  assign sweep_bar = {MACROS{mt_valid & mt_sweep}} & mt_macro;
  assign event_bar = sweep_bar | ({MACROS{head_valid & head_aged}} & head_macro);

  // Find eligible events
  logic [2:0] eligible;

  assign eligible[0] = req0_valid & credit_available & ~init_busy & ~|(req0_macro & event_bar);
  assign eligible[1] = req1_valid & credit_available & ~init_busy & ~|(req1_macro & event_bar);
  assign eligible[2] = dep_valid & ~init_busy & ~|(dep_macro & event_bar);

  // Pick an event in round robin
  logic [1:0] round_robin;
  logic [1:0] round_robin_next;
  logic [2:0] offered;
  logic [2:0] pick;

  assign offered = {dep_valid, req1_valid, req0_valid};

  always_comb begin
    pick = 3'b000;
    case (round_robin)
      2'd0: begin
        if (eligible[0]) pick = 3'b001;
        else if (eligible[1]) pick = 3'b010;
        else if (eligible[2]) pick = 3'b100;
      end
      2'd1: begin
        if (eligible[1]) pick = 3'b010;
        else if (eligible[2]) pick = 3'b100;
        else if (eligible[0]) pick = 3'b001;
      end
      default: begin
        if (eligible[2]) pick = 3'b100;
        else if (eligible[0]) pick = 3'b001;
        else if (eligible[1]) pick = 3'b010;
      end
    endcase
  end

  // Move the turn past the issued stream
  // A stream that is offered but not eligible keeps the turn until it issues. Result credits and
  // closed macros come back one at a time, and a turn that moved on could fall in a cycle without
  // one every time.
  always_comb begin
    round_robin_next = round_robin;
    case (round_robin)
      2'd0: begin
        if (pick[0]) round_robin_next = 2'd1;
        else if (offered[0]) round_robin_next = 2'd0;
        else if (pick[1]) round_robin_next = 2'd2;
        else if (offered[1]) round_robin_next = 2'd1;
        else if (pick[2]) round_robin_next = 2'd0;
      end
      2'd1: begin
        if (pick[1]) round_robin_next = 2'd2;
        else if (offered[1]) round_robin_next = 2'd1;
        else if (pick[2]) round_robin_next = 2'd0;
        else if (offered[2]) round_robin_next = 2'd2;
        else if (pick[0]) round_robin_next = 2'd1;
      end
      default: begin
        if (pick[2]) round_robin_next = 2'd0;
        else if (offered[2]) round_robin_next = 2'd2;
        else if (pick[0]) round_robin_next = 2'd1;
        else if (offered[0]) round_robin_next = 2'd0;
        else if (pick[1]) round_robin_next = 2'd2;
      end
    endcase
  end

  // Select the event fields
  logic               event_go;
  logic [LOCAL_W-1:0] event_local;
  logic [LEN_W-1:0]   event_length;
  logic [TAG_W-1:0]   event_tag;
  logic [MACROS-1:0]  event_macro;

  assign event_go = |pick;
  assign event_local = ({LOCAL_W{pick[0]}} & req0_local)
                     | ({LOCAL_W{pick[1]}} & req1_local)
                     | ({LOCAL_W{pick[2]}} & dep_local);
  assign event_length = ({LEN_W{pick[0]}} & req0_data[LOCAL_W+:LEN_W])
                      | ({LEN_W{pick[1]}} & req1_data[LOCAL_W+:LEN_W])
                      | ({LEN_W{pick[2]}} & dep_data[LOCAL_W+:LEN_W]);
  assign event_tag = ({TAG_W{pick[0]}} & req0_data[LOCAL_W+LEN_W+:TAG_W])
                   | ({TAG_W{pick[1]}} & req1_data[LOCAL_W+LEN_W+:TAG_W]);
  assign event_macro = ({MACROS{pick[0]}} & req0_macro)
                     | ({MACROS{pick[1]}} & req1_macro)
                     | ({MACROS{pick[2]}} & dep_macro);

  // Let the maintenance lane issue on a free macro
  // The maintenance lane stands still in the cycle after a sweep, whose second modify cycle
  // holds the lane's write port.
  logic maint_go;

  assign maint_go = head_valid & ~init_busy & ~(mt_valid & mt_sweep) & ~|(head_macro & event_macro);

  assign req0_pop = pick[0];
  assign req1_pop = pick[1];
  assign dep_pop = pick[2];
  assign cor_pop = maint_go & head_cor;
  assign mg_issue = maint_go & head_mg;
  assign sweep_issue = maint_go & head_sweep;

  // Match the records written while the new event reads
  // A record is forwarded when its write lands on the edge of the new read: an event or a
  // correction issued one cycle earlier, or a sweep issued two cycles earlier.
  logic               sweep_last_valid;
  logic [LOCAL_W-1:0] sweep_last_local;
  logic               maint_writes;

  assign maint_writes = mt_valid & ~mt_read & ~mt_sweep;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_last_valid <= 1'b0;
    end else begin
      sweep_last_valid <= mt_valid & mt_sweep;
    end
  end

  always_ff @(posedge clk) begin
    sweep_last_local <= mt_local;
  end

  // Register the event lane issue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_valid <= 1'b0;
      round_robin <= 2'd0;
    end else begin
      ev_valid <= event_go;
      round_robin <= round_robin_next;
    end
  end

  always_ff @(posedge clk) begin
    ev_enqueue <= ~pick[2];
    ev_pipe <= pick[1];
    ev_local <= event_local;
    ev_length <= event_length;
    ev_tag <= event_tag;
    ev_macro <= event_macro;
    ev_fwd_event <= ev_valid && ev_local == event_local;
    ev_fwd_maint <= (maint_writes && mt_local == event_local)
                 || (sweep_last_valid && sweep_last_local == event_local);
  end

  // Register the maintenance lane issue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mt_valid <= 1'b0;
      cor_wait <= '0;
      mg_wait <= '0;
      sweep_wait <= '0;
    end else begin
      mt_valid <= maint_go;
      cor_wait <= wait_next(cor_valid & ~cor_pop, cor_wait);
      mg_wait <= wait_next(mg_pending & ~mg_issue, mg_wait);
      sweep_wait <= wait_next(sweep_pending & ~sweep_issue, sweep_wait);
    end
  end

  always_ff @(posedge clk) begin
    mt_correct <= head_cor;
    mt_read <= head_mg & ~mg_write;
    mt_profile_write <= head_mg & mg_write;
    mt_sweep <= head_sweep;
    mt_local <= head_local;
    mt_length <= cor_length;
    mt_profile <= mg_profile;
    mt_macro <= head_macro;
    mt_fwd_event <= ev_valid && ev_local == head_local;
    mt_fwd_maint <= (maint_writes && mt_local == head_local)
                 || (sweep_last_valid && sweep_last_local == head_local);
  end

endmodule
