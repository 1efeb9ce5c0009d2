// Clock root: test-mode mux, array clock gate and the divided register clock.
module npu_clock_root (
  input  logic pll_clock,
  input  logic scan_clock,
  input  logic test_mode,
  input  logic pll_enable,
  input  logic pll_lock,
  input  logic array_request,
  output logic clk_core,
  output logic clk_array,
  output logic clk_axi,
  output logic lock_core,
  output logic axi_clock_out,
  output logic stream_clock_out
);

  logic axi_phase;
  logic array_enable;

  // ROOT
  npu_clock_mux u_root_mux (
    .clock_a   (pll_clock),
    .clock_b   (scan_clock),
    .select    (test_mode),
    .clock_out (clk_core)
  );

  // LOCK ON THE ROOT CLOCK
  npu_sync u_lock_sync (
    .clk      (clk_core),
    .clear_n  (pll_enable),
    .async_in (pll_lock),
    .sync_out (lock_core)
  );

  // DIVIDE BY TWO
  // A clock gate passes every second core pulse, so each register clock edge is a core clock edge through one
  // gate, as on the array branch, and test mode opens it to pass every pulse. The high phase is one half core
  // period in 1818 ps.
  // The phase follows the synchronized lock instead of either reset, so neither reset stops s_axi_aclk.
  // The PLL drops LOCK only when EN falls, which also stops CLKOUT, so after the first lock it runs on.
  // EN also clears the phase at once, since the gate's latch passes the phase at the PLL's first edge and the
  // phase would otherwise keep its power-up value or its value from before a PLL stop. The enable is not
  // gated with the synchronized lock, whose register is clocked with the stream registers, far behind the gate.
  always_ff @(posedge clk_core or negedge pll_enable) begin
    if (!pll_enable) begin
      axi_phase <= 1'b0;
    end else if (!lock_core) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  npu_clock_gate u_axi_gate (
    .clk         (clk_core),
    .enable      (axi_phase),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

  // ARRAY GATE
  // The enable register sits beside the gate on the root clock, so its path to the gate keeps a full cycle.
  always_ff @(posedge clk_core) begin
    array_enable <= array_request;
  end

  npu_clock_gate u_array_gate (
    .clk         (clk_core),
    .enable      (array_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_array)
  );

  // FORWARDED CLOCKS
  assign axi_clock_out = clk_axi;
  assign stream_clock_out = clk_core;

endmodule
