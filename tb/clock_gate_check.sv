package clock_gate_check_pkg;

  int gates = 0;
  int idle_edges = 0;
  int idle_cycles = 0;

endpackage

module clock_gate_check (
  input logic CLK,
  input logic SE,
  input logic GCLK
);

  bit rose = 0;
  int edges = 0;

  initial
    clock_gate_check_pkg::gates++;

  always @(posedge GCLK)
    rose = 1;

  // the bench moves design_idle on a rising edge of clk, so it is read at the falling edge
  always @(negedge CLK) begin
    if (mfsr_tb_pkg::design_idle && !SE) begin
      clock_gate_check_pkg::idle_cycles++;
      if (rose) begin
        edges++;
        clock_gate_check_pkg::idle_edges++;
        if (edges == 1)
          $error("%m: gated clock rose while the design was idle");
      end
    end
    rose = 0;
  end

endmodule

// a bench that binds no gate would pass without checking anything, so the count is reported
// at the end of each idle stretch and none found fails
module clock_gate_count;

  always @(negedge mfsr_tb_pkg::design_idle) begin
    if (clock_gate_check_pkg::gates == 0)
      $error("%m: no clock gate cell to check");
    else
      $display("clock gate check: %0d gates, %0d gate cycles idle, %0d gated edges in them",
               clock_gate_check_pkg::gates, clock_gate_check_pkg::idle_cycles,
               clock_gate_check_pkg::idle_edges);
  end

endmodule

// the kit cell, because the mutant check simulates the top flattened and no sad_lane is left
bind ICGx1_ASAP7_75t_R clock_gate_check u_clock_gate_check (
  .CLK  (CLK),
  .SE   (SE),
  .GCLK (GCLK)
);

bind mfsr_tb clock_gate_count u_clock_gate_count ();
