// Reset synchronizers of the core and register domains and the array gate's reset window.
module npu_reset_ctrl
  import npu_pkg::*;
(
  input  logic clk_core,
  input  logic clk_array,
  input  logic clk_axi,
  input  logic test_mode,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic lock_core,
  input  logic sequencer_gate,
  output logic core_reset_n,
  output logic core_running,
  output logic array_reset_n,
  output logic [TILES-1:0] tile_reset_n,
  output logic axi_reset_n,
  output logic array_request
);

  localparam logic [4:0] GATE_HOLD_CYCLES = 5'd16;

  logic core_locked;
  logic core_pin_sync;
  logic array_delay;
  logic [4:0] gate_hold;

  // Until the synchronized lock rises, a low pin clears its synchronizer at once, so the ports close without a
  // clock. Once locked, both edges of each reset pass the two flops.
  assign core_locked = lock_core | test_mode;

  // CORE RESET
  npu_sync u_core_sync (
    .clk      (clk_core),
    .clear_n  (rst_n | core_locked),
    .async_in (rst_n),
    .sync_out (core_pin_sync)
  );

  assign core_reset_n = core_pin_sync & core_locked;

  // CORE LOGIC AND ARRAY RESET
  // The core logic takes its reset two array cycles after the synchronizer, which masks the ports at once. The
  // register clock samples the synchronizer for AWREADY and WREADY on every second core edge, so both readies are
  // low before the sequencer, the mesh side and the tiles enter reset. The array gate is forced open meanwhile.
  (* keep *)
  always_ff @(posedge clk_array) begin
    array_delay <= core_reset_n;
  end

  always_ff @(posedge clk_array) begin
    array_reset_n <= array_delay;
  end

  // The core logic is cleared at the array edges that see array_reset_n low, up to two edges after the
  // synchronizer rises, so the ports, DONE and BUSY wait for both array reset registers as well.
  assign core_running = core_reset_n & array_delay & array_reset_n;

  // TILE RESET COPIES
  // One register per tile drives its reset pin, and the tile registers it once more, so every tile leaves reset
  // with array_reset_n. The copies and the first stage of array_reset_n are kept apart in synthesis, so that each
  // copy can be placed beside its tile.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk_array) begin
      tile_reset_n[tile] <= core_reset_n;
    end
  end

  // REGISTER RESET
  npu_sync u_axi_sync (
    .clk      (clk_axi),
    .clear_n  (s_axi_aresetn | core_locked),
    .async_in (s_axi_aresetn),
    .sync_out (axi_reset_n)
  );

  // ARRAY GATE WINDOW
  always_ff @(posedge clk_core) begin
    if (!array_reset_n) begin
      gate_hold <= GATE_HOLD_CYCLES;
    end else if (gate_hold != 5'd0) begin
      gate_hold <= gate_hold - 5'd1;
    end
  end

  // The gate also stays open while either array reset register is low. After a reset pulse of two core
  // periods with the gate closed, the synchronizer rose again before the window was loaded, and the gate closed
  // for two edges with the array still in reset.
  assign array_request = sequencer_gate | ~core_reset_n | ~array_delay | ~array_reset_n | (gate_hold != 5'd0);

endmodule
