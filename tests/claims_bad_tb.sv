// Broken design claims

// Bound into the top bench, it breaks the claim that +break names
module aqm_claims_bad;

  string broken;

  initial begin
    if (!$value$plusargs("break=%s", broken))
      broken = "none";

    // Wait for traffic
    wait (lombok_aqm_tb.dut.running === 1'b1);
    repeat (400) @(posedge lombok_aqm_tb.clk);
    $display("claims-bad: breaking %s at cycle %0d", broken, lombok_aqm_tb.cycle);

    case (broken)
      // Hold the head of pipe 0 as if its bank had no credit
      "head": begin
        wait (lombok_aqm_tb.dut.u_ingress0.head_valid === 1'b1);
        @(negedge lombok_aqm_tb.clk);
        force lombok_aqm_tb.dut.u_ingress0.head_pop = 1'b0;
        repeat (8) @(negedge lombok_aqm_tb.clk);
        release lombok_aqm_tb.dut.u_ingress0.head_pop;
      end

      // Hold the reset of bank 1 low for one edge only
      // Force its register rather than its pin, because a forced port is not
      // seen inside the partition by every simulator.
      "reset": begin
        @(negedge lombok_aqm_tb.clk);
        force lombok_aqm_tb.dut.u_bank1.reset_n = 1'b0;
        @(negedge lombok_aqm_tb.clk);
        force lombok_aqm_tb.dut.u_bank1.reset_n = 1'b1;
        @(negedge lombok_aqm_tb.clk);
        release lombok_aqm_tb.dut.u_bank1.reset_n;
      end

      // Hold the profile replicas while results arrive
      "queue": begin
        wait (lombok_aqm_tb.dut.u_decision.u_lane2.input_valid === 1'b1);
        repeat (100) @(negedge lombok_aqm_tb.clk);
        force lombok_aqm_tb.dut.u_decision.table_hold = 1'b1;
        repeat (400) @(negedge lombok_aqm_tb.clk);
        release lombok_aqm_tb.dut.u_decision.table_hold;
      end

      // Move bank 2's turn from pipe 0 to the departures while nothing is
      // offered, as a turn logic that passes the turn on from an idle pipe
      // would
      "turn": begin
        do
          @(negedge lombok_aqm_tb.clk);
        while (!(lombok_aqm_tb.dut.u_bank2.u_issue.offered === 3'b000
                 && lombok_aqm_tb.dut.u_bank2.u_issue.round_robin === 2'd0));
        force lombok_aqm_tb.dut.u_bank2.u_issue.round_robin_next = 2'd2;
        @(negedge lombok_aqm_tb.clk);
        release lombok_aqm_tb.dut.u_bank2.u_issue.round_robin_next;
      end

      default: $display("claims-bad: no claim named %s is broken", broken);
    endcase
  end

endmodule

bind lombok_aqm_tb aqm_claims_bad u_claims_bad ();
