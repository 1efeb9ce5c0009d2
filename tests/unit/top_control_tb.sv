`timescale 1ns/1ps

// Directed test of the clock root, resets, AXI registers and sequencer, with the array side as a responder.
module top_control_tb;
  import npu_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ID = 12'h008;
  localparam logic [11:0] REG_CYCLES = 12'h00C;
  localparam logic [11:0] REG_PE_CFG = 12'h010;
  localparam logic [11:0] REG_BUF_ACT = 12'h014;
  localparam logic [11:0] REG_BUF_PSUM = 12'h018;
  localparam logic [11:0] REG_ROUTE = 12'h01C;
  localparam logic [11:0] REG_BLOCKS = 12'h030;
  localparam logic [11:0] REG_TILE_MASK = 12'h034;
  // implemented bits of each register, by word
  function automatic logic [31:0] fields(input int word);
    case (word)
      0: return 32'h0000_0002;
      4: return 32'h0001_00F7;
      5: return 32'hFFFF_FFFF;
      6: return 32'h0000_0FFF;
      7: return 32'h0000_003F;
      8: return 32'h01FF_FF07;
      9: return 32'h000F_FFFF;
      10: return 32'h0000_0001;
      11: return 32'h0000_011F;
      12: return 32'h0000_FFFF;
      13: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  // PINS
  logic pll_ref_clk = 1'b0;
  logic pll_cfg_en = 1'b0;
  logic [5:0] pll_cfg_mult = 6'd11;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic rready = 1'b0;
  wire awready;
  wire wready;
  wire [1:0] bresp;
  wire bvalid;
  wire arready;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire rvalid;
  wire irq;

  always #5 pll_ref_clk = ~pll_ref_clk;

  // DUT PIECES
  wire pll_clock;
  wire pll_lock;
  wire clk_core;
  wire clk_array;
  wire clk_axi;
  wire lock_core;
  wire aclk;
  wire stream_clk;
  wire array_request;
  wire core_reset_n;
  wire core_running;
  wire array_reset_n;
  wire axi_reset_n;
  wire start_request;
  wire layer_busy;
  wire layer_done;
  wire [31:0] layer_cycles;
  wire [31:0] pe_word;
  wire [31:0] buffer_act_word;
  wire [11:0] buffer_psum_word;
  wire [5:0] route_word;
  wire ifm_kind;
  wire [1:0] ifm_mode;
  wire [7:0] group_mask;
  wire [8:0] unit_words;
  wire [19:0] ifm_words;
  wire wgt_broadcast;
  wire [4:0] out_shift;
  wire out_relu;
  wire [15:0] layer_blocks;
  wire [7:0] layer_tiles;
  wire gate_enable;
  wire layer_start;
  wire ingress_open;
  wire config_valid;
  flit_data_t config_data;
  flit_tag_t config_tag;
  wire drain_valid;
  wire [2:0] drain_tile;
  logic block_done = 1'b0;

  npu_pll u_pll (
    .REFCLK (pll_ref_clk),
    .EN     (pll_cfg_en),
    .MULT   (pll_cfg_mult),
    .CLKOUT (pll_clock),
    .LOCK   (pll_lock)
  );

  npu_clock_root u_clock_root (
    .pll_clock        (pll_clock),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .pll_enable       (pll_cfg_en),
    .pll_lock         (pll_lock),
    .array_request    (array_request),
    .clk_core         (clk_core),
    .clk_array        (clk_array),
    .clk_axi          (clk_axi),
    .lock_core        (lock_core),
    .axi_clock_out    (aclk),
    .stream_clock_out (stream_clk)
  );

  npu_reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core),
    .clk_array      (clk_array),
    .clk_axi        (clk_axi),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .lock_core      (lock_core),
    .sequencer_gate (gate_enable),
    .core_reset_n   (core_reset_n),
    .core_running   (core_running),
    .array_reset_n  (array_reset_n),
    .tile_reset_n   (),
    .axi_reset_n    (axi_reset_n),
    .array_request  (array_request)
  );

  npu_axi_regs u_axi_regs (
    .clk              (clk_axi),
    .rst_n            (axi_reset_n),
    .s_axi_awaddr     (awaddr),
    .s_axi_awvalid    (awvalid),
    .s_axi_awready    (awready),
    .s_axi_wdata      (wdata),
    .s_axi_wstrb      (wstrb),
    .s_axi_wvalid     (wvalid),
    .s_axi_wready     (wready),
    .s_axi_bresp      (bresp),
    .s_axi_bvalid     (bvalid),
    .s_axi_bready     (bready),
    .s_axi_araddr     (araddr),
    .s_axi_arvalid    (arvalid),
    .s_axi_arready    (arready),
    .s_axi_rdata      (rdata),
    .s_axi_rresp      (rresp),
    .s_axi_rvalid     (rvalid),
    .s_axi_rready     (rready),
    .irq              (irq),
    .lock_core        (lock_core),
    .core_ready       (core_reset_n),
    .core_running     (core_running),
    .layer_busy       (layer_busy),
    .layer_done       (layer_done),
    .layer_cycles     (layer_cycles),
    .start_request    (start_request),
    .pe_word          (pe_word),
    .buffer_act_word  (buffer_act_word),
    .buffer_psum_word (buffer_psum_word),
    .route_word       (route_word),
    .ifm_kind         (ifm_kind),
    .ifm_mode         (ifm_mode),
    .group_mask       (group_mask),
    .unit_words       (unit_words),
    .ifm_words        (ifm_words),
    .wgt_broadcast    (wgt_broadcast),
    .out_shift        (out_shift),
    .out_relu         (out_relu),
    .layer_blocks     (layer_blocks),
    .layer_tiles      (layer_tiles)
  );

  npu_sequencer u_sequencer (
    .clk                (clk_core),
    .rst_n              (array_reset_n),
    .start_request      (start_request),
    .pe_config          (pe_word),
    .buffer_act_config  (buffer_act_word),
    .buffer_psum_config (buffer_psum_word),
    .route_config       (route_word),
    .ifm_kind_in        (ifm_kind),
    .ifm_mode_in        (ifm_mode),
    .group_mask_in      (group_mask),
    .unit_words_in      (unit_words),
    .ifm_count_in       (ifm_words),
    .wgt_broadcast_in   (wgt_broadcast),
    .out_shift_in       (out_shift),
    .out_relu_in        (out_relu),
    .blocks_in          (layer_blocks),
    .tile_mask_in       (layer_tiles),
    .busy               (layer_busy),
    .done               (layer_done),
    .cycles             (layer_cycles),
    .gate_enable        (gate_enable),
    .layer_start        (layer_start),
    .ingress_open       (ingress_open),
    .ifm_kind           (),
    .ifm_mode           (),
    .group_mask         (),
    .unit_words         (),
    .ifm_count          (),
    .wgt_broadcast      (),
    .out_shift          (),
    .out_relu           (),
    .tile_mask          (),
    .config_valid       (config_valid),
    .config_data        (config_data),
    .config_tag         (config_tag),
    .config_ready       (1'b1),
    .drain_valid        (drain_valid),
    .drain_tile         (drain_tile),
    .drain_ready        (1'b1),
    .block_done         (block_done),
    .ifm_done           (1'b1),
    .wgt_done           (1'b1),
    .credits_full       (1'b1),
    .egress_idle        (1'b1)
  );

  // RESULT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ARRAY SIDE RESPONDER
  // Each drain is answered by a block end four core cycles later unless the bench holds the blocks.
  bit hold_blocks = 0;
  int drains [$];
  flit_tag_t config_tags [$];
  flit_data_t config_datas [$];
  longint core_edge = 0;
  longint gate_rise_edge = -1;
  longint first_config_edge = -1;
  int pending_block = -1;

  always @(posedge clk_core) begin
    core_edge++;
    block_done <= 1'b0;
    if (core_reset_n === 1'b1) begin
      if (gate_enable && gate_rise_edge < 0) gate_rise_edge = core_edge;
      if (config_valid) begin
        config_tags.push_back(config_tag);
        config_datas.push_back(config_data);
        if (first_config_edge < 0) first_config_edge = core_edge;
      end
      if (drain_valid) begin
        drains.push_back(drain_tile);
        pending_block = 4;
      end else if (pending_block > 0 && !hold_blocks) begin
        pending_block--;
        if (pending_block == 0) block_done <= 1'b1;
      end
    end
  end

  // CYCLES spans the register clock edge that writes START to the one that sets DONE
  int irq_pulses = 0;
  realtime start_written_ns = 0.0;
  realtime done_set_ns = 0.0;
  always @(posedge aclk) begin
    if (irq === 1'b1) irq_pulses++;
    if (u_axi_regs.start_write && !start_request && !layer_busy) start_written_ns = $realtime;
    if (layer_done && axi_reset_n) done_set_ns = $realtime;
  end

  // FOUR-STATE CHECKS
  // Once both domains have left reset, no control output may be unknown.
  bit settled = 0;
  always @(posedge aclk) begin
    if (settled && ^{awready, wready, bvalid, arready, rvalid, irq, bresp, rresp} === 1'bx) begin
      fail("unknown AXI control output");
    end
  end
  always @(posedge clk_core) begin
    if (settled && ^{gate_enable, config_valid, drain_valid, layer_busy, layer_done, array_request, core_reset_n,
                     array_reset_n, clk_array} === 1'bx) begin
      fail("unknown core control signal");
    end
  end

  // AXI MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit aw_done;
    bit w_done;
    aw_done = 0;
    w_done = 0;
    @(negedge aclk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    bready = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      @(negedge aclk);
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
    end
    do @(posedge aclk); while (bvalid !== 1'b1);
    if (bresp !== 2'b00) fail("write response not OKAY");
    @(negedge aclk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge aclk);
    araddr = address;
    arvalid = 1'b1;
    do @(posedge aclk); while (arready !== 1'b1);
    @(negedge aclk);
    arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge aclk); while (rvalid !== 1'b1);
    data = rdata;
    if (rresp !== 2'b00) fail("read response not OKAY");
    @(negedge aclk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 500);
    if (status[0]) fail("layer never finished");
  endtask

  // DIRECTED SEQUENCE
  logic [31:0] value;
  int gated_edges;
  bit counting_gate = 0;
  always @(posedge clk_array) if (counting_gate && core_reset_n === 1'b1) gated_edges++;

  initial begin
    // power-up: the PLL runs unlocked and both resets are asserted
    #50;
    pll_cfg_en = 1'b1;
    #100;
    if ({awready, wready, bvalid, arready, rvalid, irq} !== 6'b0) fail("AXI outputs not low before the lock");
    if (core_reset_n !== 1'b0 || axi_reset_n !== 1'b0) fail("resets not asserted before the first lock");
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    while (lock_core !== 1'b1) begin
      @(posedge clk_core);
      if (lock_core !== 1'b1 && (core_reset_n !== 1'b0 || axi_reset_n !== 1'b0)) begin
        fail("a reset left before the PLL locked");
      end
    end
    wait (core_reset_n === 1'b1);
    gated_edges = 0;
    counting_gate = 1;
    wait (axi_reset_n === 1'b1);
    settled = 1;
    wait_core(60);
    counting_gate = 0;
    // sixteen edges after the registered array reset leaves, the first of them three cycles after core_reset_n
    if (gated_edges != 19) fail($sformatf("array gate gave %0d edges after reset, expected 19", gated_edges));

    // REGISTER MAP
    expect_read(REG_ID, 32'h4E50_5501, "ID");
    expect_read(REG_STATUS, 32'h4, "STATUS after reset");
    for (int word = 0; word < 14; word++) begin
      if (word >= 1 && word <= 3) continue;
      expect_read(12'(4 * word), 32'h0, "register after reset");
      axi_write(12'(4 * word), 32'hFFFF_FFFE, 4'hF);
      expect_read(12'(4 * word), fields(word) & 32'hFFFF_FFFE, "implemented fields");
    end
    axi_write(REG_BUF_ACT, 32'h1234_5678, 4'b0101);
    expect_read(REG_BUF_ACT, 32'hFF34_FF78, "byte strobes");
    axi_write(12'h040, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h040, 32'h0, "unmapped 0x040");
    expect_read(12'hFFC, 32'h0, "unmapped 0xFFC");
    axi_write(REG_ID, 32'h0, 4'hF);
    expect_read(REG_ID, 32'h4E50_5501, "ID after a write");

    // LAYER
    axi_write(REG_PE_CFG, 32'h0001_0072, 4'hF);
    axi_write(REG_BUF_ACT, 32'h0000_0003, 4'hF);
    axi_write(REG_BUF_PSUM, 32'h0000_0A0F, 4'hF);
    axi_write(REG_ROUTE, 32'h0000_0031, 4'hF);
    axi_write(REG_BLOCKS, 32'd2, 4'hF);
    axi_write(REG_TILE_MASK, 32'h21, 4'hF);
    config_tags.delete();
    config_datas.delete();
    drains.delete();
    gate_rise_edge = -1;
    first_config_edge = -1;
    irq_pulses = 0;
    axi_write(REG_CTRL, 32'h3, 4'h1);
    axi_write(REG_CTRL, 32'h3, 4'h1);
    wait_idle();
    expect_read(REG_STATUS, 32'h6, "STATUS after the layer");
    if (irq_pulses != 1) fail($sformatf("%0d irq pulses, expected 1", irq_pulses));
    if (drains.size() != 4 || drains[0] != 0 || drains[1] != 5 || drains[2] != 0 || drains[3] != 5) begin
      fail($sformatf("drain order wrong (%0d drains), expected 0 5 0 5", drains.size()));
    end
    if (config_tags.size() != 4) begin
      fail($sformatf("%0d configuration flits, expected 4", config_tags.size()));
    end else begin
      if (config_tags[0] !== make_tag(KIND_CFG, 1'b0, 8'hFF, UNIT_ROUTERS) || config_datas[0] !== 64'h31 ||
          config_tags[1] !== make_tag(KIND_CFG, 1'b0, 8'h21, UNIT_ALL_PES) || config_datas[1] !== 64'h0001_0072 ||
          config_tags[2] !== make_tag(KIND_CFG, 1'b0, 8'h21, UNIT_BUF_ACT) || config_datas[2] !== 64'h3 ||
          config_tags[3] !== make_tag(KIND_CFG, 1'b0, 8'h21, UNIT_BUF_PSUM) || config_datas[3] !== 64'hA0F) begin
        fail("configuration flits differ");
      end
    end
    if (first_config_edge - gate_rise_edge < 2) fail("gate opened less than two cycles before the first flit");
    expect_read(REG_CYCLES, 32'($rtoi((done_set_ns - start_written_ns) * 1.1 + 0.5)), "CYCLES");
    wait_core(200);
    if (layer_busy !== 1'b0 || drains.size() != 4) fail("START written while busy was not ignored");
    axi_write(REG_STATUS, 32'h2, 4'h1);
    expect_read(REG_STATUS, 32'h4, "DONE cleared by writing 1");

    // READ AND WRITE OF ONE REGISTER ON ONE EDGE
    axi_write(REG_PE_CFG, 32'h5, 4'hF);
    @(negedge aclk);
    awaddr = REG_PE_CFG;
    awvalid = 1'b1;
    wdata = 32'h0001_0071;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b1;
    araddr = REG_PE_CFG;
    arvalid = 1'b1;
    rready = 1'b1;
    @(posedge aclk);
    if (!(awready && wready && arready)) fail("write and read not taken at once");
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    if (!bvalid || !rvalid) fail("collision responses missing");
    if (rdata !== 32'h5) fail($sformatf("collision read 0x%08h, expected the old value 5", rdata));
    @(negedge aclk);
    bready = 1'b0;
    rready = 1'b0;
    expect_read(REG_PE_CFG, 32'h0001_0071, "value after the collision");

    // CORE RESET ALONE IN MID-LAYER
    hold_blocks = 1;
    drains.delete();
    axi_write(REG_CTRL, 32'h1, 4'h1);
    wait_core(60);
    if (!layer_busy) fail("layer did not start");
    rst_n = 1'b0;
    wait_core(8);
    fork
      begin
        repeat (20) begin
          @(posedge aclk);
          if (awready || wready) fail("write channel ready while the core is in reset");
        end
      end
      expect_read(REG_STATUS, 32'hC, "STATUS during core reset");
    join
    expect_read(REG_PE_CFG, 32'h0001_0071, "register kept through core reset");
    @(negedge aclk);
    awaddr = REG_CTRL;
    awvalid = 1'b1;
    wdata = 32'h1;
    wstrb = 4'h1;
    wvalid = 1'b1;
    bready = 1'b1;
    repeat (10) begin
      @(posedge aclk);
      if (awready || wready) fail("START taken during core reset");
    end
    hold_blocks = 0;
    drains.delete();
    rst_n = 1'b1;
    // the held START is the access in the first cycle after the core logic leaves reset
    do @(posedge aclk); while (!(awready && wready));
    if (array_reset_n !== 1'b1) fail("write taken before the core logic left reset");
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    do @(posedge aclk); while (!bvalid);
    @(negedge aclk);
    bready = 1'b0;
    wait_idle();
    if (drains.size() != 4) fail("layer after core reset did not run");

    // REGISTER RESET ALONE IN MID-LAYER
    hold_blocks = 1;
    drains.delete();
    axi_write(REG_STATUS, 32'h2, 4'h1);
    axi_write(REG_CTRL, 32'h1, 4'h1);
    wait_core(60);
    s_axi_aresetn = 1'b0;
    repeat (3) @(posedge aclk);
    repeat (10) begin
      @(posedge aclk);
      if ({awready, wready, arready, bvalid, rvalid, irq} !== 6'b0) fail("AXI outputs not low in register reset");
    end
    s_axi_aresetn = 1'b1;
    // a read in the first cycle after the reset ends
    wait (axi_reset_n === 1'b1);
    @(negedge aclk);
    araddr = REG_TILE_MASK;
    arvalid = 1'b1;
    rready = 1'b1;
    @(posedge aclk);
    if (!arready) fail("read not taken in the first cycle after register reset");
    @(negedge aclk);
    arvalid = 1'b0;
    if (rdata !== 32'h0) fail("TILE_MASK not cleared by register reset");
    @(negedge aclk);
    rready = 1'b0;
    expect_read(REG_STATUS, 32'h5, "STATUS with a layer running across register reset");
    hold_blocks = 0;
    wait_idle();
    expect_read(REG_STATUS, 32'h6, "DONE after a layer that crossed register reset");
    if (drains.size() != 4 || drains[1] != 5) fail("layer lost its latched configuration");

    if (errors == 0) $display("UNIT TEST PASS top_control_tb");
    else $display("UNIT TEST FAIL top_control_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    fail("time-out");
    $display("UNIT TEST FAIL top_control_tb: time-out");
    $finish;
  end

endmodule
