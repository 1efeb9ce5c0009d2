`timescale 1ns/1ps

module npu_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ID = 12'h008;
  localparam logic [11:0] REG_CYCLES = 12'h00C;
  localparam logic [11:0] REG_PE_CFG = 12'h010;
  localparam logic [11:0] REG_OUT_CFG = 12'h02C;
  localparam logic [11:0] REG_BLOCKS = 12'h030;
  localparam logic [11:0] REG_TILE_MASK = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4E50_5501;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_PLL_LOCK = 32'h4;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h8;
  localparam int MAC_SLOTS = 2 * int'(npu_pkg::PES_PER_TILE) * int'(npu_pkg::TILES);
  localparam logic [31:0] FIELD_MASKS [0:9] = '{32'h0001_00F7, 32'hFFFF_FFFF, 32'h0000_0FFF, 32'h0000_003F,
                                                32'h01FF_FF07, 32'h000F_FFFF, 32'h0000_0001, 32'h0000_011F,
                                                32'h0000_FFFF, 32'h0000_00FF};
  localparam int MEMORY_WORDS = 8192;

  // CLOCKS
  real period_ns = 10.0;
  logic pll_ref_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [5:0] pll_cfg_mult = 6'd11;
  logic pll_cfg_en = 1'b1;
  wire stream_clk;
  wire s_axi_aclk;

  // A run of the tile's configuration gives the core period, which the PLL makes from eleven of it.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($test$plusargs("core_period")) period_ns = period_ns * real'(pll_cfg_mult);
    forever #(period_ns / 2.0) pll_ref_clk = ~pll_ref_clk;
  end

  // Scan clock toggles at its stated period with test_mode low, so it reaches nothing but the mux.
  initial forever #5.0 scan_clk = ~scan_clk;

  // pll_cfg_en is low from power-up. It falls once at the start, because the lock synchronizer's clear acts on
  // an edge in simulation and its flops may start at any value.
  initial #0.01 pll_cfg_en = 1'b0;

  // DUT
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire irq;

  logic [63:0] ifm_in_data = '0;
  logic ifm_in_valid = 1'b0;
  wire ifm_in_ready;
  logic [63:0] wgt_in_data = '0;
  logic wgt_in_valid = 1'b0;
  wire wgt_in_ready;
  wire [63:0] ofm_out_data;
  wire ofm_out_valid;
  logic ofm_out_ready = 1'b0;

  npu_top dut (
    .pll_ref_clk(pll_ref_clk),
    .pll_cfg_en(pll_cfg_en),
    .pll_cfg_mult(pll_cfg_mult),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rst_n(rst_n),
    .stream_clk(stream_clk),
    .ifm_in_data(ifm_in_data),
    .ifm_in_valid(ifm_in_valid),
    .ifm_in_ready(ifm_in_ready),
    .wgt_in_data(wgt_in_data),
    .wgt_in_valid(wgt_in_valid),
    .wgt_in_ready(wgt_in_ready),
    .ofm_out_data(ofm_out_data),
    .ofm_out_valid(ofm_out_valid),
    .ofm_out_ready(ofm_out_ready),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq)
  );

  // RESULT
  string test_name = "workload";
  int errors = 0;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 8) finish_bench();
  endtask

  // CASE DATA
  logic [31:0] counts [0:255];
  logic [63:0] register_writes [0:1023];
  logic [63:0] wgt_words [0:MEMORY_WORDS-1];
  logic [63:0] ifm_words [0:MEMORY_WORDS-1];
  logic [63:0] ofm_words [0:MEMORY_WORDS-1];
  int layers;
  int reg_base [0:15];
  int wgt_base [0:16];
  int ifm_base [0:16];
  int ofm_base [0:16];

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "regs.hex"}, register_writes);
    $readmemh({folder, "wgt.hex"}, wgt_words);
    $readmemh({folder, "ifm.hex"}, ifm_words);
    $readmemh({folder, "ofm.hex"}, ofm_words);
    layers = counts[0];
    reg_base[0] = 0;
    wgt_base[0] = 0;
    ifm_base[0] = 0;
    ofm_base[0] = 0;
    for (int l = 0; l < layers; l++) begin
      reg_base[l+1] = reg_base[l] + counts[1 + 8*l];
      wgt_base[l+1] = wgt_base[l] + counts[2 + 8*l];
      ifm_base[l+1] = ifm_base[l] + counts[3 + 8*l];
      ofm_base[l+1] = ofm_base[l] + counts[4 + 8*l];
    end
    $display("case %s: %0d layers, %0d ifm, %0d wgt, %0d ofm words", name, layers, ifm_base[layers],
             wgt_base[layers], ofm_base[layers]);
  endtask

  // CORE CYCLES
  longint core_cycle = 0;
  always @(posedge stream_clk) core_cycle <= core_cycle + 1;

  // STREAM SOURCES
  // Each source offers its words up to its limit whenever it likes; the ingress takes only a layer's count.
  int ifm_sent = 0;
  int ifm_limit = 0;
  int ifm_gap_pct = 0;
  int wgt_sent = 0;
  int wgt_limit = 0;
  int wgt_gap_pct = 0;
  bit rewind = 1'b0;
  int rewind_ifm = 0;
  int rewind_wgt = 0;
  int rewind_ofm = 0;
  longint first_input_cycle = -1;
  longint last_output_cycle = -1;

  always @(posedge stream_clk) begin
    if (ifm_in_valid && ifm_in_ready) begin
      ifm_sent++;
      if (first_input_cycle < 0) first_input_cycle = core_cycle;
    end
    if (rewind) ifm_sent = rewind_ifm;
    if (ifm_in_valid && !ifm_in_ready && !rewind) begin
      ifm_in_valid <= 1'b1;
    end else if (ifm_sent < ifm_limit && $urandom_range(99) >= ifm_gap_pct) begin
      ifm_in_valid <= 1'b1;
      ifm_in_data <= ifm_words[ifm_sent];
    end else begin
      ifm_in_valid <= 1'b0;
    end
  end

  always @(posedge stream_clk) begin
    if (wgt_in_valid && wgt_in_ready) begin
      wgt_sent++;
      if (first_input_cycle < 0) first_input_cycle = core_cycle;
    end
    if (rewind) wgt_sent = rewind_wgt;
    if (wgt_in_valid && !wgt_in_ready && !rewind) begin
      wgt_in_valid <= 1'b1;
    end else if (wgt_sent < wgt_limit && $urandom_range(99) >= wgt_gap_pct) begin
      wgt_in_valid <= 1'b1;
      wgt_in_data <= wgt_words[wgt_sent];
    end else begin
      wgt_in_valid <= 1'b0;
    end
  end

  // OUTPUT CHECK
  int ofm_received = 0;
  int ofm_checked = 0;
  int ofm_limit = 0;
  int stall_pct = 0;
  bit ofm_stalled = 1'b0;
  bit powered_up = 1'b0;
  int ofm_hold_word = -1;  // index of a result word that the sink leaves waiting
  logic [63:0] ofm_held;

  always @(posedge stream_clk) begin
    if (ofm_stalled && rst_n && !ofm_out_valid) begin
      fail("ofm_out_valid fell before its word was taken");
    end
    if (ofm_stalled && rst_n && ofm_out_valid && ofm_out_data !== ofm_held) begin
      fail("ofm_out_data changed while stalled");
    end
    if (ofm_out_valid && ofm_out_ready) begin
      if (ofm_received >= ofm_limit) begin
        fail($sformatf("output word %0d %h beyond the %0d expected", ofm_received, ofm_out_data, ofm_limit));
      end else if (ofm_out_data !== ofm_words[ofm_received]) begin
        fail($sformatf("output word %0d is %h, expected %h", ofm_received, ofm_out_data, ofm_words[ofm_received]));
      end
      ofm_received++;
      ofm_checked++;
      last_output_cycle = core_cycle;
    end
    if (rewind) ofm_received = rewind_ofm;
    // Valid may drop without a handshake as the core enters reset, in the cycle after the second edge that
    // samples rst_n low, when a reset of two core periods has already ended.
    ofm_stalled = ofm_out_valid && !ofm_out_ready && rst_n;
    ofm_held = ofm_out_data;
    // Ready stays low until the power-up reset has acted, since the port means nothing before it.
    ofm_out_ready <= powered_up && ofm_received != ofm_hold_word &&
                     ((stall_pct == 0) || ($urandom_range(99) >= stall_pct));
  end

  task automatic rewind_streams(input int layer);
    rewind_ifm = ifm_base[layer];
    rewind_wgt = wgt_base[layer];
    rewind_ofm = ofm_base[layer];
    @(negedge stream_clk);
    rewind = 1'b1;
    @(negedge stream_clk);
    rewind = 1'b0;
  endtask

  // RESET ENTRY
  // Edge n is the first edge that samples a reset pin low. A transfer may still pass at edge n + 1, none from n + 2.
  int core_low_edges = 0;
  int axi_low_edges = 0;

  always @(posedge stream_clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 3) begin
      if ((ifm_in_valid && ifm_in_ready) || (wgt_in_valid && wgt_in_ready) || (ofm_out_valid && ofm_out_ready)) begin
        fail("stream handshake while the core is in reset");
      end
    end
  end

  always @(posedge s_axi_aclk) begin
    axi_low_edges = s_axi_aresetn ? 0 : axi_low_edges + 1;
    if (axi_low_edges >= 3) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq) begin
        fail($sformatf("AXI outputs in the register reset: AW %b W %b AR %b B %b R %b irq %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      end
    end
    // AWREADY and WREADY close at the first register clock edge from n + 2, before the core logic enters reset.
    if (core_low_edges >= 5 && (s_axi_awready || s_axi_wready)) begin
      fail("AWREADY or WREADY high while the core is in reset");
    end
  end

  // AXI MASTER
  // irq is high in the cycle after the edge that sets DONE, which gives that edge's time.
  int irq_pulses = 0;
  realtime axi_edge_ns = 0.0;
  realtime done_set_ns = 0.0;
  longint axi_cycle = 0;
  always @(posedge s_axi_aclk) begin
    axi_cycle++;
    if (irq) begin
      irq_pulses++;
      done_set_ns = axi_edge_ns;
    end
    axi_edge_ns = $realtime;
  end

  // The master samples right after the edge and drives a little later, so the dut never sees a change at its edge.
  localparam realtime DRIVE_DELAY = 0.1;

  // REGISTER CLOCK START
  // After each rise of pll_cfg_en, s_axi_aclk has no edge until the lock, 64 reference cycles later, has passed
  // the two-flop synchronizer on the core clock. It then starts within a few core cycles, taken as eight.
  realtime reference_edge_ns = -1.0;
  realtime enable_ns;
  longint axi_edges_at_enable;
  int lock_cycles;
  int clock_start_lag;

  always @(posedge pll_ref_clk) reference_edge_ns = $realtime;

  // A rise on a reference edge may or may not count that edge toward the lock, so the watch ends at the earlier
  // lock and the start may come one reference cycle later.
  always @(posedge pll_cfg_en) begin : watch_clock_start
    enable_ns = $realtime;
    axi_edges_at_enable = axi_cycle;
    #(0.001);
    lock_cycles = (reference_edge_ns == enable_ns) ? 63 : 64;
    for (int i = 0; i < lock_cycles && pll_cfg_en; i++) @(posedge pll_ref_clk);
    if (!pll_cfg_en) disable watch_clock_start;
    repeat (2) @(posedge stream_clk);
    #(DRIVE_DELAY);
    if (axi_cycle != axi_edges_at_enable) begin
      fail($sformatf("s_axi_aclk rose %0d times between the rise of pll_cfg_en and the synchronized lock",
                     axi_cycle - axi_edges_at_enable));
    end
    clock_start_lag = 2;
    while (axi_cycle == axi_edges_at_enable && clock_start_lag < 8 + 11 * (64 - lock_cycles)) begin
      @(posedge stream_clk);
      #(DRIVE_DELAY);
      clock_start_lag++;
    end
    if (axi_cycle == axi_edges_at_enable) fail("s_axi_aclk not started a few core cycles after the lock");
  end

  task automatic axi_edge();
    @(posedge s_axi_aclk);
    #(DRIVE_DELAY);
  endtask

  realtime address_taken_ns = 0.0;
  realtime read_taken_ns = 0.0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit check = 1'b1);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_taken;
    bit data_taken;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge s_axi_aclk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      if (address_taken) address_taken_ns = $realtime;
      #(DRIVE_DELAY);
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    while (!s_axi_bvalid) axi_edge();
    @(posedge s_axi_aclk);
    if (check && s_axi_bresp != 2'b00) fail($sformatf("write of %h answered %0d", address, s_axi_bresp));
    #(DRIVE_DELAY);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      taken = s_axi_arready;
      if (taken) read_taken_ns = $realtime;
      #(DRIVE_DELAY);
    end while (!taken);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) axi_edge();
    @(posedge s_axi_aclk);
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) fail($sformatf("read of %h answered %0d", address, s_axi_rresp));
    #(DRIVE_DELAY);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // Address and data offered some cycles apart, in either order. The pins of the first channel change once it is
  // taken, so the register must be written from what was held.
  task automatic axi_write_apart(input logic [11:0] address, input logic [31:0] data, input bit address_first,
                                 input int gap);
    bit taken;
    if (address_first) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end else begin
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end
    s_axi_bready = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      taken = address_first ? s_axi_awready : s_axi_wready;
      #(DRIVE_DELAY);
    end while (!taken);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = ~address;
    s_axi_wdata = ~data;
    s_axi_wstrb = 4'h0;
    for (int i = 0; i < gap; i++) begin
      if (s_axi_bvalid) fail("BVALID with only one channel of a write taken");
      if (address_first ? s_axi_awready : s_axi_wready) fail("a second address or data ready before the write ends");
      if (!(address_first ? s_axi_wready : s_axi_awready)) fail("other channel not ready with half a write held");
      axi_edge();
    end

    if (address_first) begin
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    do begin
      @(posedge s_axi_aclk);
      taken = address_first ? s_axi_wready : s_axi_awready;
      #(DRIVE_DELAY);
    end while (!taken);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!s_axi_bvalid) fail("BVALID not high in the cycle after the later handshake of a write");
    if (s_axi_awready || s_axi_wready) fail("AWREADY or WREADY high before the B handshake");
    @(posedge s_axi_aclk);
    if (s_axi_bresp != 2'b00) fail($sformatf("write of %h answered %0d", address, s_axi_bresp));
    #(DRIVE_DELAY);
    s_axi_bready = 1'b0;
  endtask

  // LAYERS
  int poll_cycles = 16;

  task automatic program_layer(input int layer);
    for (int i = reg_base[layer]; i < reg_base[layer+1]; i++) begin
      axi_write(register_writes[i][43:32], register_writes[i][31:0]);
    end
  endtask

  task automatic wait_done(input int layer, input bit expect_irq);
    logic [31:0] status;
    int pulses = irq_pulses;
    longint start = core_cycle;
    do begin
      repeat (poll_cycles) @(posedge s_axi_aclk);
      axi_read(REG_STATUS, status);
    end while (!status[1]);
    if (status[0]) fail($sformatf("layer %0d: BUSY still set with DONE", layer));
    if (ofm_received != ofm_base[layer+1]) begin
      fail($sformatf("layer %0d: DONE after %0d of %0d output words", layer, ofm_received, ofm_base[layer+1]));
    end
    if (ifm_sent != ifm_base[layer+1] || wgt_sent != wgt_base[layer+1]) begin
      fail($sformatf("layer %0d: ingress took %0d ifm and %0d wgt words, expected %0d and %0d", layer, ifm_sent,
                     wgt_sent, ifm_base[layer+1], wgt_base[layer+1]));
    end
    if (expect_irq && irq_pulses != pulses + 1) begin
      fail($sformatf("layer %0d: irq high for %0d cycles", layer, irq_pulses - pulses));
    end
    if (!expect_irq && irq_pulses != pulses) fail($sformatf("layer %0d: irq without IRQ_EN", layer));
    axi_write(REG_STATUS, STATUS_DONE);
    expect_read(REG_STATUS, 32'h0, STATUS_DONE | STATUS_BUSY);
  endtask

  realtime core_period_ns = 10.0 / 11.0;

  function automatic longint core_edges(input realtime from_ns, input realtime to_ns);
    return longint'($rtoi((to_ns - from_ns) / core_period_ns + 0.5));
  endfunction

  // With program_next the next layer's registers are written while this one runs, and it must keep its own.
  task automatic run_layer(input int layer, input bit configure = 1'b1, input bit program_next = 1'b0);
    logic [31:0] cycles;
    realtime start_ns;
    if (configure) program_layer(layer);
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    start_ns = address_taken_ns;
    expect_read(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE);
    if (program_next) begin
      program_layer(layer + 1);
      expect_read(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE);
    end
    wait_done(layer, 1'b1);
    axi_read(REG_CYCLES, cycles);
    if (cycles != core_edges(start_ns, done_set_ns)) begin
      fail($sformatf("layer %0d: CYCLES %0d, START at %0.3f ns and DONE at %0.3f ns are %0d core cycles apart", layer,
                     cycles, start_ns, done_set_ns, core_edges(start_ns, done_set_ns)));
    end
    $display("layer %0d done: %0d output words, CYCLES %0d, at %0.1f ns", layer, ofm_base[layer+1] - ofm_base[layer],
             cycles, $realtime);
    if (cycles == 0) fail($sformatf("layer %0d: CYCLES reads 0", layer));
  endtask

  task automatic open_streams(input int gap_pct, input int stalls);
    ifm_gap_pct = gap_pct;
    wgt_gap_pct = gap_pct;
    stall_pct = stalls;
    ifm_limit = ifm_base[layers];
    wgt_limit = wgt_base[layers];
    ofm_limit = ofm_base[layers];
  endtask

  // POWER-UP
  task automatic power_up();
    logic [31:0] status;
    realtime start_ns;
    real expected_ns;
    repeat (3) @(posedge pll_ref_clk);
    if (core_cycle != 0) fail($sformatf("%0d stream_clk edges while pll_cfg_en is low", core_cycle));
    pll_cfg_en = 1'b1;
    repeat (80) @(posedge pll_ref_clk);
    #(period_ns * 0.37);
    powered_up = 1'b1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge s_axi_aclk);
    do axi_read(REG_STATUS, status); while (status[3] || !status[2]);
    expect_read(REG_ID, ID_VALUE);
    @(posedge stream_clk);
    start_ns = $realtime;
    repeat (100) @(posedge stream_clk);
    core_period_ns = ($realtime - start_ns) / 100.0;
    $display("out of reset at %0.1f ns, core cycle %0d, core period %0.4f ns", $realtime, core_cycle, core_period_ns);

    // The core clock is the PLL's reference period divided by MULT.
    expected_ns = period_ns / real'(pll_cfg_mult);
    if (core_period_ns < 0.99 * expected_ns || core_period_ns > 1.01 * expected_ns) begin
      fail($sformatf("core period %0.4f ns, the PLL gives %0.4f ns", core_period_ns, expected_ns));
    end
  endtask

  // Clearing writes of DONE follow each other until the layer ends. One that meets the edge setting DONE leaves it
  // set; one after that edge clears it.
  task automatic clear_done_until_irq(input int layer);
    logic [31:0] status;
    int pulses = irq_pulses;
    realtime clear_ns = 0.0;
    bit expected;
    string note;
    while (irq_pulses == pulses) begin
      axi_write(REG_STATUS, STATUS_DONE);
      clear_ns = address_taken_ns;
    end
    axi_read(REG_STATUS, status);
    expected = clear_ns <= done_set_ns + 0.01;
    note = (clear_ns > done_set_ns - 0.01 && clear_ns < done_set_ns + 0.01) ? " (the same edge)" : "";
    $display("layer end: DONE set at %0.3f ns, last clearing write at %0.3f ns%s", done_set_ns, clear_ns, note);
    if (status[1] != expected) fail($sformatf("DONE reads %0d after a clearing write", status[1]));
    if (status[0]) fail("BUSY still set after the layer end");
    if (ofm_received != ofm_base[layer+1]) fail($sformatf("layer end after %0d output words", ofm_received));
    if (irq_pulses != pulses + 1) fail("irq not a single pulse");
    axi_write(REG_STATUS, STATUS_DONE);
  endtask

  // TESTS
  task automatic test_layers(input int gap_pct, input int stalls);
    open_streams(gap_pct, stalls);
    for (int l = 0; l < layers; l++) run_layer(l);
  endtask

  task automatic test_layers_written_ahead(input int gap_pct, input int stalls);
    open_streams(gap_pct, stalls);
    program_layer(0);
    for (int l = 0; l < layers; l++) run_layer(l, 1'b0, l + 1 < layers);
  endtask

  task automatic test_workload();
    real utilization;
    longint cycles;
    poll_cycles = 64;
    open_streams(0, 0);
    $display("FIGURE load_start_ns %0.1f", $realtime);
    run_layer(0);
    cycles = last_output_cycle - first_input_cycle + 1;
    utilization = 100.0 * real'(counts[5]) / (real'(MAC_SLOTS) * real'(cycles));
    $display("workload: %0d MACs in %0d core cycles from the first input to the last output handshake, %0d MAC slots",
             counts[5], cycles, MAC_SLOTS);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE mac_util_pct %0.1f", utilization);
    if (utilization < 75.0) fail("MAC utilization under 75%");

    // Idle between frames: the array gate is closed and only the ungated branch runs.
    repeat (64) @(posedge stream_clk);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (1000) @(posedge stream_clk);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (ifm_in_ready || wgt_in_ready || ofm_out_valid) fail("stream port active between frames");
  endtask

  // Core reset in mid-traffic: while weights stream in, while results stream out, and while the result port has
  // been stalled until the egress holds all the output words it has room for. In the first two, every port with
  // traffic offers a transfer through the reset entry; in the third, ready stays low until the egress is in reset.
  // Every port offers a transfer in the first cycle after the reset. The layer that runs after the third reset needs
  // the egress's output space free again, so an egress that kept its reserved space through the reset stops it.
  localparam int RESET_IN_INPUT = 0;
  localparam int RESET_IN_OUTPUT = 1;
  localparam int RESET_IN_FULL_OUTPUT = 2;
  // Edges that the sink holds a result word before the third reset, so that the results that the drain in progress
  // sends fill the egress's output space. No port shows that it is full: an egress whose reset leaves its count of
  // reserved space as it was stops the layer after this reset, and the watchdog ends the run.
  localparam int OUTPUT_FULL_EDGES = 200;
  // Edges from the reset's first edge n until ready rises in the third reset: the core logic enters reset at edge
  // n + 4, or n + 5 when the array clock was stopped (Interface, Resets).
  localparam int STALL_IN_RESET_EDGES = 8;

  task automatic core_reset_in_traffic(input int phase);
    logic [31:0] status;
    logic [31:0] tile_mask;
    realtime leave_ns;
    tile_mask = register_writes[reg_base[1] - 1][31:0];
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    ifm_gap_pct = 0;
    wgt_gap_pct = 0;
    if (phase == RESET_IN_OUTPUT) begin
      // A result word is held at the port, and ready rises at edge n, so it stays offered through the entry.
      wait (ofm_received >= ofm_base[1] / 2);
      stall_pct = 100;
      do @(posedge stream_clk); while (!(ofm_out_valid && !ofm_out_ready));
      #(core_period_ns * 0.2);
      stall_pct = 0;
      #(core_period_ns * 0.1);
    end else if (phase == RESET_IN_FULL_OUTPUT) begin
      // A result word is held at the port for OUTPUT_FULL_EDGES edges, and ready stays low through the entry.
      wait (ofm_received >= ofm_base[1] / 2);
      stall_pct = 100;
      do @(posedge stream_clk); while (!(ofm_out_valid && !ofm_out_ready));
      repeat (OUTPUT_FULL_EDGES) @(posedge stream_clk);
      if (!(ofm_out_valid && !ofm_out_ready)) fail("the result word was not held for the whole stall");
      #(core_period_ns * 0.3);
    end else begin
      wait (wgt_sent >= wgt_base[1] / 2);
      @(posedge stream_clk);
      #(core_period_ns * 0.3);
    end
    $display("core reset at %0.1f ns: %0d ifm, %0d wgt, %0d ofm words taken, valid %b %b %b", $realtime, ifm_sent,
             wgt_sent, ofm_received, ifm_in_valid, wgt_in_valid, ofm_out_valid);
    rst_n = 1'b0;
    repeat ((phase == RESET_IN_FULL_OUTPUT) ? STALL_IN_RESET_EDGES : 3) @(posedge stream_clk);
    stall_pct = 0;
    rewind_streams(0);
    axi_read(REG_STATUS, status);
    if (!status[3]) fail("STATUS.CORE_RESET is 0 during the core reset");
    if (status[0]) fail("STATUS.BUSY is 1 during the core reset");
    expect_read(REG_TILE_MASK, tile_mask);

    // A register write offered in the reset waits for the core logic, which leaves reset at edge m + 4.
    fork
      axi_write(REG_TILE_MASK, tile_mask);
      begin
        repeat (20) @(posedge stream_clk);
        if (!(ifm_in_valid && wgt_in_valid && ofm_out_ready)) fail("bench offered no transfer during the reset");
        #(core_period_ns * 0.4);
        rst_n = 1'b1;
        repeat (5) @(posedge stream_clk);
        leave_ns = $realtime;
      end
    join
    $display("core reset left at %0.1f ns, register write taken at %0.1f ns", leave_ns, address_taken_ns);
    if (address_taken_ns < leave_ns - 0.01 || address_taken_ns > leave_ns + core_period_ns + 0.01) begin
      fail("register write not taken in the first cycle after the core reset");
    end
    for (int i = 0; i < 40; i++) begin
      @(posedge stream_clk);
      if (ifm_in_ready || wgt_in_ready || ofm_out_valid) fail("stream port active after the core reset, before START");
    end
    if (ifm_sent != 0 || wgt_sent != 0 || ofm_received != 0) fail("a word crossed a port around the core reset");
    axi_read(REG_STATUS, status);
    if (status[3] || status[0] || status[1]) fail($sformatf("STATUS %h after the core reset", status));
  endtask

  task automatic test_reset_core();
    open_streams(20, 50);
    program_layer(0);
    core_reset_in_traffic(RESET_IN_INPUT);
    ifm_gap_pct = 20;
    wgt_gap_pct = 20;
    stall_pct = 50;
    core_reset_in_traffic(RESET_IN_OUTPUT);
    stall_pct = 20;
    core_reset_in_traffic(RESET_IN_FULL_OUTPUT);
    stall_pct = 20;
    run_layer(0, 1'b0);
  endtask

  // IDLE CORE RESET
  // Each reset is exactly two core periods long with the array gate closed, so edge m is n + 2. The register clock
  // has its edges either on the even or on the odd edges from n, and every expected edge below follows from that.
  localparam int RESET_EDGES = 12;
  realtime reset_edge_ns = 0.0;
  bit reset_on_axi_edge = 1'b0;

  function automatic int edge_from_reset(input realtime at_ns);
    return int'((at_ns - reset_edge_ns) / core_period_ns);
  endfunction

  function automatic int first_axi_edge(input int from);
    return (((from % 2) == 0) == reset_on_axi_edge) ? from : from + 1;
  endfunction

  // A write offered after edge n + offered can pass up to the edge that closes the channel, then from the first
  // register clock edge from m + 4.
  function automatic int write_taken_edge(input int offered, input int closes, input int reopened);
    int first = first_axi_edge(offered + 1);
    if (first <= closes || first >= reopened) return first;
    return reopened;
  endfunction

  // A STATUS read is offered after edge n + read_after and a write after edge n + write_after, and a second write
  // follows the first one's response. With the first write offered inside the reset, AWREADY and WREADY are
  // checked after every edge until it is taken.
  task automatic idle_reset(input bit n_on_axi_edge, input int read_after, input int write_after,
                            input logic [11:0] first_address, input logic [31:0] first_data,
                            input bit second_write, input logic [11:0] second_address, input logic [31:0] second_data);
    int m = 2;
    int closes;
    int opens;
    int reopened;
    int expected;
    int read_edge;
    int write_edge;
    logic [31:0] status;
    bit address_open [-1:RESET_EDGES];
    bit data_open [-1:RESET_EDGES];
    bit stream_active [-1:RESET_EDGES];
    string phase = "odd";

    @(posedge s_axi_aclk);
    if (n_on_axi_edge) @(posedge stream_clk);
    reset_on_axi_edge = n_on_axi_edge;
    if (n_on_axi_edge) phase = "even";
    reset_edge_ns = $realtime + core_period_ns;
    closes = first_axi_edge(2);
    opens = first_axi_edge(m + 2);
    reopened = first_axi_edge(m + 4);

    fork
      begin
        #(core_period_ns * 0.3);
        rst_n = 1'b0;
        #(core_period_ns * 2.0);
        rst_n = 1'b1;
      end

      // port levels after each edge from n - 1
      for (int k = -1; k <= RESET_EDGES; k++) begin
        if (k >= 0) @(posedge stream_clk);
        #(2 * DRIVE_DELAY);
        address_open[k] = s_axi_awready;
        data_open[k] = s_axi_wready;
        stream_active[k] = ifm_in_ready || wgt_in_ready || ofm_out_valid;
      end

      begin
        if (read_after >= 0) repeat (read_after + 1) @(posedge stream_clk);
        #(DRIVE_DELAY);
        axi_read(REG_STATUS, status);
        read_edge = edge_from_reset(read_taken_ns);
        expected = first_axi_edge(read_after + 1);
        if (read_edge != expected) fail($sformatf("STATUS read taken at edge n + %0d, expected n + %0d", read_edge,
                                                  expected));
        // the read returns the value from before its edge
        if (status[3] != (read_edge - 1 >= 1 && read_edge - 1 < m + 1)) begin
          fail($sformatf("STATUS.CORE_RESET reads %0d at edge n + %0d", status[3], read_edge));
        end
        if (status[0]) fail("STATUS.BUSY reads 1 in an idle reset");
      end

      begin
        if (write_after >= 0) repeat (write_after + 1) @(posedge stream_clk);
        #(DRIVE_DELAY);
        axi_write(first_address, first_data);
        write_edge = edge_from_reset(address_taken_ns);
        expected = write_taken_edge(write_after, closes, reopened);
        if (write_edge != expected) begin
          fail($sformatf("write offered after edge n + %0d taken at edge n + %0d, expected n + %0d", write_after,
                         write_edge, expected));
        end
        if (second_write) begin
          expected = write_taken_edge(edge_from_reset($realtime), closes, reopened);
          axi_write(second_address, second_data);
          write_edge = edge_from_reset(address_taken_ns);
          if (write_edge != expected) fail($sformatf("second write taken at edge n + %0d, expected n + %0d", write_edge,
                                                     expected));
        end
      end
    join

    $display("idle reset at %0.1f ns, register clock on the %0s edges from n: writes closed after n + %0d to n + %0d",
             reset_edge_ns, phase, closes, opens - 1);
    if (write_after >= closes) begin
      for (int k = -1; k < reopened; k++) begin
        if (address_open[k] != (k < closes || k >= opens) || data_open[k] != address_open[k]) begin
          fail($sformatf("AWREADY %b and WREADY %b after edge n + %0d", address_open[k], data_open[k], k));
        end
      end
    end
    for (int k = -1; k <= RESET_EDGES; k++) begin
      if (stream_active[k]) fail($sformatf("stream port open after edge n + %0d of an idle reset", k));
    end
  endtask

  // Four idle resets, two in each phase of the register clock, then a START written in the first cycle after the
  // last one runs the layer. Between resets the array gate has closed again.
  task automatic test_reset_idle();
    logic [31:0] tile_mask;
    logic [31:0] cycles;
    realtime start_ns;
    tile_mask = register_writes[reg_base[1] - 1][31:0];
    open_streams(0, 0);
    program_layer(0);
    idle_reset(1'b0, 1, 3, REG_CTRL, CTRL_IRQ_EN, 1'b0, '0, '0);
    repeat (40) @(posedge stream_clk);
    expect_read(REG_CTRL, CTRL_IRQ_EN);
    idle_reset(1'b1, 0, 0, REG_CTRL, 32'h0, 1'b1, REG_TILE_MASK, 32'h0);
    repeat (40) @(posedge stream_clk);
    expect_read(REG_CTRL, 32'h0);
    idle_reset(1'b0, -1, 1, REG_CTRL, CTRL_IRQ_EN, 1'b1, REG_TILE_MASK, tile_mask);
    repeat (40) @(posedge stream_clk);
    expect_read(REG_CTRL, CTRL_IRQ_EN);
    expect_read(REG_TILE_MASK, tile_mask);
    expect_read(REG_STATUS, STATUS_PLL_LOCK, 32'hF);
    idle_reset(1'b1, 2, 2, REG_CTRL, CTRL_START | CTRL_IRQ_EN, 1'b0, '0, '0);
    start_ns = address_taken_ns;
    wait_done(0, 1'b1);
    axi_read(REG_CYCLES, cycles);
    if (cycles != core_edges(start_ns, done_set_ns)) begin
      fail($sformatf("CYCLES %0d after a START in the first cycle after the reset, expected %0d", cycles,
                     core_edges(start_ns, done_set_ns)));
    end
  endtask

  // PLL OFF AND RELOCK
  // The SoC lowers pll_cfg_en only with rst_n low. While it is low both forwarded clocks stop and the ports stay
  // closed. Once it rises, stream_clk runs at once and s_axi_aclk a few core cycles after the lock, 64 reference
  // cycles later. A read and a START offered while the PLL is off wait for the clock, and the START for the reset.
  task automatic test_pll_relock();
    logic [31:0] tile_mask;
    logic [31:0] status;
    logic [31:0] cycles;
    realtime off_ns;
    realtime on_ns = 0.0;
    realtime lock_ns = 0.0;
    realtime first_stream_ns = 0.0;
    realtime first_axi_ns = 0.0;
    realtime last_axi_ns;
    realtime read_at_ns;
    realtime start_ns;
    int port_faults = 0;
    int lag;
    int write_edge;
    tile_mask = register_writes[reg_base[1] - 1][31:0];
    open_streams(0, 0);
    program_layer(0);
    @(posedge stream_clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
    repeat (8) @(posedge s_axi_aclk);
    expect_read(REG_STATUS, STATUS_CORE_RESET | STATUS_PLL_LOCK, 32'hF);

    @(posedge pll_ref_clk);
    #(period_ns * 0.37);
    off_ns = $realtime;
    pll_cfg_en = 1'b0;

    fork
      begin
        @(posedge stream_clk);
        first_stream_ns = $realtime;
      end
      begin
        @(posedge s_axi_aclk);
        first_axi_ns = $realtime;
      end
      while (first_axi_ns == 0.0) begin
        #(0.25);
        if (ifm_in_ready || wgt_in_ready || ofm_out_valid || s_axi_awready || s_axi_wready || s_axi_bvalid ||
            s_axi_rvalid || irq) begin
          port_faults++;
        end
      end
      begin
        #(period_ns * 2.0);
        axi_read(REG_STATUS, status);
        read_at_ns = read_taken_ns;
      end
      begin
        #(period_ns * 2.0);
        axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
      end
      begin
        repeat (5) @(posedge pll_ref_clk);
        #(period_ns * 0.37);
        on_ns = $realtime;
        pll_cfg_en = 1'b1;
        repeat (64) @(posedge pll_ref_clk);
        lock_ns = $realtime;
        wait (first_axi_ns > 0.0);
        lag = int'((first_axi_ns - lock_ns) / core_period_ns);
        $display("PLL off at %0.1f ns, on at %0.1f ns, first stream_clk edge at %0.1f ns, lock at %0.1f ns", off_ns,
                 on_ns, first_stream_ns, lock_ns);
        $display("first s_axi_aclk edge %0d core cycles after the lock", lag);
        if (first_stream_ns < on_ns || first_stream_ns > on_ns + core_period_ns) begin
          fail("stream_clk stopped while pll_cfg_en was low or did not run at once when it rose");
        end
        // a few core cycles, taken here as at most eight
        if (first_axi_ns < lock_ns || lag > 8) fail("s_axi_aclk not started a few core cycles after the lock");
        if (port_faults != 0) fail("a port opened while the PLL was off or locking");

        // The register clock rises again with every second core edge, and the core clock has its period.
        last_axi_ns = $realtime;
        for (int k = 1; k <= 32; k++) begin
          @(posedge stream_clk);
          #0.001;
          if (s_axi_aclk !== 1'((k + 1) % 2)) begin
            fail($sformatf("s_axi_aclk is %b after core edge %0d of the relock", s_axi_aclk, k));
          end
        end
        if ($realtime - last_axi_ns < 31.9 * period_ns / real'(pll_cfg_mult) ||
            $realtime - last_axi_ns > 32.1 * period_ns / real'(pll_cfg_mult)) begin
          fail("core period after the relock differs from the reference over MULT");
        end

        // The registers kept their values, and the core stays in reset until rst_n rises.
        expect_read(REG_TILE_MASK, tile_mask);
        expect_read(REG_STATUS, STATUS_CORE_RESET | STATUS_PLL_LOCK, 32'hF);
        @(posedge s_axi_aclk);
        #(core_period_ns * 0.3);
        rst_n = 1'b1;
        reset_edge_ns = $realtime + core_period_ns * 0.7;
        reset_on_axi_edge = 1'b0;
      end
    join

    if (read_at_ns != first_axi_ns) fail("read offered while the PLL was off not taken at the first s_axi_aclk edge");
    if (status !== (STATUS_CORE_RESET | STATUS_PLL_LOCK)) begin
      fail($sformatf("STATUS reads %h in the first read after the relock", status));
    end

    // edge m is the first that samples rst_n high, and the START waits for the first register clock edge from m + 4
    write_edge = edge_from_reset(address_taken_ns);
    if (write_edge != first_axi_edge(4)) fail($sformatf("START taken at edge m + %0d after the relock", write_edge));
    start_ns = address_taken_ns;
    wait_done(0, 1'b1);
    axi_read(REG_CYCLES, cycles);
    if (cycles != core_edges(start_ns, done_set_ns)) begin
      fail($sformatf("CYCLES %0d, expected %0d", cycles, core_edges(start_ns, done_set_ns)));
    end
  endtask

  // Register reset in mid-traffic and during a read; the running layer goes on with its configuration.
  task automatic test_reset_axi();
    bit taken;
    int edges;
    open_streams(10, 10);
    program_layer(0);
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    wait (ifm_sent >= ifm_base[1] / 3);
    axi_edge();
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      taken = s_axi_arready;
      #(DRIVE_DELAY);
    end while (!taken);
    s_axi_arvalid = 1'b0;
    $display("register reset at %0.1f ns during a read: %0d ifm words taken", $realtime, ifm_sent);
    s_axi_aresetn = 1'b0;
    axi_edge();
    s_axi_rready = 1'b0;
    repeat (12) @(posedge s_axi_aclk);

    // A read offered in the first cycle after the reset is taken at edge m + 2, m the first edge that sees it high.
    @(negedge s_axi_aclk);
    s_axi_aresetn = 1'b1;
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    edges = 0;
    do begin
      @(posedge s_axi_aclk);
      taken = s_axi_arready;
      edges++;
      #(DRIVE_DELAY);
    end while (!taken);
    s_axi_arvalid = 1'b0;
    if (edges != 3) fail($sformatf("read after the register reset taken at edge m + %0d", edges - 1));
    while (!s_axi_rvalid) axi_edge();
    @(posedge s_axi_aclk);
    if (s_axi_rdata !== ID_VALUE) fail($sformatf("first read after the register reset gives %h", s_axi_rdata));
    #(DRIVE_DELAY);
    s_axi_rready = 1'b0;
    expect_read(REG_CYCLES, 32'h0);
    expect_read(REG_STATUS, STATUS_BUSY | STATUS_PLL_LOCK, 32'hF);
    expect_read(REG_PE_CFG, 32'h0);
    expect_read(REG_TILE_MASK, 32'h0);
    expect_read(REG_CTRL, 32'h0);

    // The layer ends with the configuration it latched; IRQ_EN was cleared, so no pulse.
    wait_done(0, 1'b0);
    rewind_streams(0);
    run_layer(0);
  endtask

  // Requests that meet on one register.
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_value;
    bit address_done;
    bit data_done;
    bit read_done;
    bit response_done;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    realtime leave_ns;
    open_streams(0, 0);
    expect_read(REG_ID, ID_VALUE);
    expect_read(12'h0FC, 32'h0);
    axi_write(12'h0FC, 32'hFFFF_FFFF);
    expect_read(12'h0FC, 32'h0);
    axi_write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE);

    // fields, unused bits and the two low address bits
    for (int i = 0; i < 10; i++) begin
      axi_write(12'h010 + 12'(4 * i), 32'hFFFF_FFFF);
      expect_read(12'h010 + 12'(4 * i), FIELD_MASKS[i]);
    end
    axi_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_read(REG_CTRL, CTRL_IRQ_EN);
    axi_write(REG_CTRL, 32'h0);
    axi_write(REG_TILE_MASK + 12'h3, 32'h0000_0081);
    expect_read(REG_TILE_MASK + 12'h2, 32'h0000_0081);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, STATUS_PLL_LOCK, 32'hF);

    // byte enables
    axi_write(REG_TILE_MASK, 32'h0000_00A5);
    axi_write(REG_TILE_MASK, 32'h0000_005A, 4'b0010);
    expect_read(REG_TILE_MASK, 32'h0000_00A5);
    axi_write(REG_TILE_MASK, 32'h0000_003C, 4'b0001);
    expect_read(REG_TILE_MASK, 32'h0000_003C);
    axi_write(REG_CTRL, CTRL_IRQ_EN);
    axi_write(REG_CTRL, 32'h0, 4'b1110);
    expect_read(REG_CTRL, CTRL_IRQ_EN);
    axi_write(REG_CTRL, CTRL_START, 4'b1110);
    repeat (8) @(posedge s_axi_aclk);
    expect_read(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE);
    axi_write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0);

    // address and data in either order
    axi_write_apart(REG_TILE_MASK, 32'h0000_0096, 1'b1, 3);
    expect_read(REG_TILE_MASK, 32'h0000_0096);
    axi_write_apart(REG_PE_CFG, 32'h0001_0053, 1'b0, 2);
    expect_read(REG_PE_CFG, 32'h0001_0053);
    expect_read(REG_TILE_MASK, 32'h0000_0096);
    axi_write_apart(REG_BLOCKS, 32'h0000_1234, 1'b1, 0);
    expect_read(REG_BLOCKS, 32'h0000_1234);
    axi_write_apart(REG_OUT_CFG, 32'h0000_0105, 1'b0, 0);
    expect_read(REG_OUT_CFG, 32'h0000_0105);

    // read and write of one register in one cycle
    axi_write(REG_TILE_MASK, 32'h0000_0011);
    axi_edge();
    s_axi_awaddr = REG_TILE_MASK;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_0022;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = REG_TILE_MASK;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    read_value = 'x;
    while (!(address_done && data_done && read_done && response_done)) begin
      @(posedge s_axi_aclk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      read_taken = s_axi_arvalid && s_axi_arready;
      if (address_taken != read_taken || data_taken != read_taken) begin
        fail("read and write of one register offered together are not taken in one cycle");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_done = 1'b1;
        read_value = s_axi_rdata;
      end
      response_done |= s_axi_bvalid && s_axi_bready;
      #(DRIVE_DELAY);
      address_done |= address_taken;
      data_done |= data_taken;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (read_taken) s_axi_arvalid = 1'b0;
      if (read_done) s_axi_rready = 1'b0;
      if (response_done) s_axi_bready = 1'b0;
    end
    $display("read and write of TILE_MASK in one cycle: read gives %h", read_value);
    if (read_value !== 32'h11) fail($sformatf("read meeting a write gives %h, expected the old value 11", read_value));
    expect_read(REG_TILE_MASK, 32'h22);

    // START while busy is ignored, and the write still sets the other CTRL bits
    program_layer(0);
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    repeat (20) @(posedge s_axi_aclk);
    expect_read(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE);
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    wait (ofm_received > ofm_base[0]);
    axi_write(REG_CTRL, CTRL_START);
    expect_read(REG_CTRL, 32'h0);
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    expect_read(REG_CTRL, CTRL_IRQ_EN);
    clear_done_until_irq(0);
    repeat (200) @(posedge stream_clk);
    expect_read(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE);
    if (ifm_in_ready || wgt_in_ready) fail("a START while busy opened another layer");

    // START while the core is in reset waits for the reset to end and then starts a layer
    open_streams(0, 0);
    rewind_streams(0);
    @(posedge stream_clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
    repeat (8) @(posedge s_axi_aclk);
    fork
      axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
      begin
        repeat (20) @(posedge s_axi_aclk);
        #(core_period_ns * 0.4);
        rst_n = 1'b1;
        repeat (5) @(posedge stream_clk);
        leave_ns = $realtime;
      end
    join
    if (address_taken_ns < leave_ns - 0.01) fail("START taken while the core is in reset");
    clear_done_until_irq(0);
    check_test_mode_clocks();
  endtask

  // In test mode both forwarded clocks carry scan_clk, high in the first half of its period.
  task automatic check_test_mode_clocks();
    longint stream_edges;
    longint axi_edges;
    int mismatches = 0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (2) @(posedge scan_clk);
    #2.5;
    stream_edges = core_cycle;
    axi_edges = axi_cycle;
    for (int i = 0; i < 16; i++) begin
      #5.0;
      if (stream_clk !== 1'b0 || s_axi_aclk !== 1'b0) mismatches++;
      @(posedge scan_clk);
      #2.5;
      if (stream_clk !== 1'b1 || s_axi_aclk !== 1'b1) mismatches++;
    end
    stream_edges = core_cycle - stream_edges;
    axi_edges = axi_cycle - axi_edges;
    $display("test mode: %0d stream_clk and %0d s_axi_aclk edges in 16 scan_clk periods", stream_edges, axi_edges);
    if (mismatches != 0 || stream_edges != 16 || axi_edges != 16) begin
      fail($sformatf("test mode: forwarded clocks differ from scan_clk in %0d of 32 samples, %0d and %0d edges",
                     mismatches, stream_edges, axi_edges));
    end
    @(negedge scan_clk);
    test_mode = 1'b0;
  endtask

  // Several layers back to back under output stalls; the next layer's words wait at the ports. The last round
  // stalls hard enough to fill the egress and back the drain up into the row's routers.
  task automatic test_stalls();
    int stall_rounds [3] = '{50, 80, 95};
    open_streams(30, stall_rounds[0]);
    for (int round = 0; round < 3; round++) begin
      stall_pct = stall_rounds[round];
      if (round > 0) rewind_streams(0);
      for (int l = 0; l < layers; l++) run_layer(l);
    end
  endtask

  // REGISTER CLOCK AT PLL RESTARTS
  // The register clock stops with its divider in either phase, set by whether the last core edge before
  // pll_cfg_en falls is a register clock edge. Each phase is taken twice, with rst_n sampled low by two to seven
  // core edges before the stop, and the watch on s_axi_aclk above runs from each rise of pll_cfg_en.
  task automatic test_aclk_lock();
    int low_edges;
    int extra_edge;
    int off_ns;
    int stops_on_axi_edge = 0;
    bit last_on_axi_edge;
    realtime last_edge_ns;
    realtime off_at_ns;
    realtime on_at_ns;
    for (int restart = 0; restart < 4; restart++) begin
      low_edges = 2 + $urandom_range(5);
      off_ns = 20 + $urandom_range(166);
      extra_edge = (low_edges + restart) % 2;
      @(posedge s_axi_aclk);
      if (extra_edge != 0) @(posedge stream_clk);
      #(core_period_ns * 0.3);
      rst_n = 1'b0;
      repeat (low_edges) @(posedge stream_clk);
      last_edge_ns = $realtime;
      #(core_period_ns * 0.3);
      last_on_axi_edge = axi_edge_ns == last_edge_ns;
      stops_on_axi_edge += int'(last_on_axi_edge);
      off_at_ns = $realtime;
      pll_cfg_en = 1'b0;

      #(1.0 * off_ns);
      @(posedge pll_ref_clk);
      #(period_ns * 0.37);
      on_at_ns = $realtime;
      pll_cfg_en = 1'b1;
      repeat (64) @(posedge pll_ref_clk);
      repeat (10) @(posedge s_axi_aclk);
      $display("restart %0d: rst_n low for %0d core edges, the last %0s, PLL off for %0.1f ns", restart, low_edges,
               last_on_axi_edge ? "on s_axi_aclk" : "between s_axi_aclk edges", on_at_ns - off_at_ns);
      #(core_period_ns * 0.3);
      rst_n = 1'b1;
      repeat (8) @(posedge s_axi_aclk);
      expect_read(REG_STATUS, STATUS_PLL_LOCK, 32'hF);
    end
    if (stops_on_axi_edge != 2) fail($sformatf("%0d of 4 stops after a register clock edge", stops_on_axi_edge));
  endtask

  // LAYER END EDGE
  // The last result word of a layer waits at the port and is taken at a register clock edge, so the layer end
  // follows the edge before that one, given as released_ns, by a fixed number of register cycles.
  task automatic wait_held_word();
    do @(negedge stream_clk); while (!(ofm_out_valid && !ofm_out_ready && ofm_received == ofm_hold_word));
  endtask

  task automatic release_last_word(output realtime released_ns);
    wait_held_word();
    @(posedge s_axi_aclk);
    released_ns = $realtime;
    #(DRIVE_DELAY);
    ofm_hold_word = -1;
  endtask

  function automatic int register_cycles(input realtime from_ns, input realtime to_ns);
    return int'($rtoi((to_ns - from_ns) / (2.0 * core_period_ns) + 1000.5)) - 1000;
  endfunction

  task automatic start_held_layer(input int layer);
    rewind_streams(layer);
    ofm_hold_word = ofm_base[layer+1] - 1;
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
  endtask

  // The first layer finds the distance from the release to DONE. STATUS is then read one register cycle
  // before, at and after the edge that sets DONE, and a START is written at that edge, which must be ignored.
  task automatic test_done_edge();
    logic [31:0] status;
    logic [31:0] expected;
    realtime released_ns;
    int pulses;
    int done_lag;
    int read_edge;
    int open_cycles = 0;
    open_streams(0, 0);
    program_layer(0);
    pulses = irq_pulses;
    start_held_layer(0);
    release_last_word(released_ns);
    wait (irq_pulses == pulses + 1);
    done_lag = register_cycles(released_ns, done_set_ns);
    $display("DONE set %0d register cycles after the edge that releases the last result word", done_lag);
    axi_write(REG_STATUS, STATUS_DONE);

    for (int offset = -1; offset <= 1; offset++) begin
      pulses = irq_pulses;
      start_held_layer(0);
      release_last_word(released_ns);
      repeat (done_lag + offset - 1) axi_edge();
      axi_read(REG_STATUS, status);
      wait (irq_pulses == pulses + 1);
      read_edge = register_cycles(done_set_ns, read_taken_ns);
      expected = (read_edge <= 0) ? (STATUS_BUSY | STATUS_PLL_LOCK) : (STATUS_DONE | STATUS_PLL_LOCK);
      $display("STATUS read %0d register cycles from the edge that sets DONE: %h", read_edge, status);
      if (read_edge != offset) fail($sformatf("STATUS read at DONE + %0d, intended DONE + %0d", read_edge, offset));
      if (status !== expected) begin
        fail($sformatf("STATUS reads %h at DONE + %0d, expected %h", status, read_edge, expected));
      end
      if (ofm_received != ofm_base[1]) fail($sformatf("layer end after %0d output words", ofm_received));
      axi_write(REG_STATUS, STATUS_DONE);
    end

    pulses = irq_pulses;
    start_held_layer(0);
    release_last_word(released_ns);
    repeat (done_lag - 1) axi_edge();
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    wait (irq_pulses == pulses + 1);
    $display("START written %0d register cycles from the edge that sets DONE", register_cycles(done_set_ns,
                                                                                             address_taken_ns));
    if (address_taken_ns != done_set_ns) fail("START not written at the edge that sets DONE");
    for (int i = 0; i < 200; i++) begin
      @(posedge stream_clk);
      open_cycles += int'(ifm_in_ready || wgt_in_ready || ofm_out_valid);
    end
    if (open_cycles != 0) begin
      fail($sformatf("a START at the edge that sets DONE opened a layer for %0d cycles", open_cycles));
    end
    expect_read(REG_STATUS, STATUS_DONE | STATUS_PLL_LOCK, 32'hF);
  endtask

  // SHORTEST CORE RESET
  // rst_n low for two core periods, sampled low by edges n and n + 1, with n a register clock edge, so m = n + 2
  // and n + 4 is a register clock edge as well. The ready of each input port and the result valid stay low from
  // n + 2, and every STATUS read from n + 2 gives BUSY = 0 and DONE = 0, with no irq.
  task automatic short_core_reset(input int first_read, input int reads, input int quiet_edges,
                                  input bit start_after);
    logic [31:0] status;
    int pulses = irq_pulses;
    int read_edge;
    int write_edge;
    reset_on_axi_edge = 1'b1;
    #(core_period_ns * 0.3);
    reset_edge_ns = $realtime + core_period_ns * 0.7;
    $display("short core reset at %0.1f ns: valid %b %b %b, ready %b %b %b", reset_edge_ns, ifm_in_valid,
             wgt_in_valid, ofm_out_valid, ifm_in_ready, wgt_in_ready, ofm_out_ready);
    rst_n = 1'b0;
    fork
      begin
        #(core_period_ns * 2.0);
        rst_n = 1'b1;
      end

      begin
        repeat (2) @(posedge stream_clk);
        for (int k = 2; k < quiet_edges; k++) begin
          @(posedge stream_clk);
          if (ifm_in_ready || wgt_in_ready || ofm_out_valid) begin
            fail($sformatf("stream port open at edge n + %0d of a short core reset: ready %b %b valid %b", k,
                           ifm_in_ready, wgt_in_ready, ofm_out_valid));
          end
        end
      end

      begin
        repeat (first_read / 2) @(posedge s_axi_aclk);
        #(DRIVE_DELAY);
        for (int i = 0; i < reads; i++) begin
          axi_read(REG_STATUS, status);
          read_edge = edge_from_reset(read_taken_ns);
          if (read_edge != first_read + 4 * i) fail($sformatf("STATUS read at edge n + %0d", read_edge));
          // A START taken at edge n + 6 sets BUSY again.
          if ((status & ((start_after && read_edge > 6) ? STATUS_DONE : (STATUS_BUSY | STATUS_DONE))) != 0) begin
            fail($sformatf("STATUS reads %h at edge n + %0d of a short core reset", status, read_edge));
          end
        end
      end

      begin
        if (start_after) begin
          repeat (2) @(posedge s_axi_aclk);
          #(DRIVE_DELAY);
          axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
          write_edge = edge_from_reset(address_taken_ns);
          if (write_edge != 6) fail($sformatf("START after a short core reset taken at edge n + %0d", write_edge));
        end
      end

      begin
        repeat (3) @(posedge stream_clk);
        ofm_hold_word = -1;
        rewind_streams(0);
      end
    join
    if (irq_pulses != pulses) fail("irq for a layer killed by a short core reset");
  endtask

  // A failed reset leaves the streams out of step, so a reset of eight core edges clears the core before the next
  // case is tried.
  task automatic clear_after_failure(input int errors_before);
    if (errors == errors_before) return;
    rst_n = 1'b0;
    repeat (8) @(posedge stream_clk);
    rewind_streams(0);
    ofm_hold_word = -1;
    rst_n = 1'b1;
    repeat (8) @(posedge s_axi_aclk);
    axi_write(REG_STATUS, STATUS_DONE);
  endtask

  // One layer finds the distance from the release of its last word to DONE. Layers are then killed with words
  // offered on both inputs, with a result held at the output, and with their end on the edge n + 4. A START
  // written in the first cycle after the last reset runs the layer again from its first words.
  task automatic test_reset_short();
    logic [31:0] cycles;
    realtime released_ns;
    realtime start_ns;
    int pulses;
    int done_lag;
    int errors_before;
    open_streams(0, 0);
    program_layer(0);
    pulses = irq_pulses;
    start_held_layer(0);
    release_last_word(released_ns);
    wait (irq_pulses == pulses + 1);
    done_lag = register_cycles(released_ns, done_set_ns);
    axi_write(REG_STATUS, STATUS_DONE);

    // words on both inputs
    errors_before = errors;
    rewind_streams(0);
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    wait (wgt_sent >= wgt_base[1] / 2);
    do begin
      @(posedge s_axi_aclk);
      @(posedge stream_clk);
    end while (!(ifm_in_valid && wgt_in_valid && (ifm_in_ready || wgt_in_ready)));
    short_core_reset(4, 3, 40, 1'b0);
    clear_after_failure(errors_before);

    // a result held at the output
    errors_before = errors;
    ofm_hold_word = ofm_base[1] / 2;
    axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    wait_held_word();
    @(posedge s_axi_aclk);
    @(posedge stream_clk);
    short_core_reset(2, 3, 40, 1'b0);
    expect_read(REG_STATUS, STATUS_PLL_LOCK, 32'hF);
    clear_after_failure(errors_before);

    // the layer end on edge n + 4, then a START in the first cycle after the reset
    start_held_layer(0);
    release_last_word(released_ns);
    repeat (2 * done_lag - 5) @(posedge stream_clk);
    short_core_reset(4, 2, 8, 1'b1);
    start_ns = address_taken_ns;
    wait_done(0, 1'b1);
    axi_read(REG_CYCLES, cycles);
    if (cycles != core_edges(start_ns, done_set_ns)) begin
      fail($sformatf("CYCLES %0d after a short core reset, expected %0d", cycles, core_edges(start_ns, done_set_ns)));
    end
  endtask

  // WRITE CHANNEL AFTER A PLL RESTART
  // rst_n is sampled low by edges n and n + 1 only, n + 1 a register clock edge, and pll_cfg_en falls after n + 1.
  // A START offered while the PLL is off is taken at the first register clock edge from m + 4 after rst_n rises,
  // and AWREADY and WREADY stay low at every register clock edge before the first one from m + 2.
  task automatic test_relock_write();
    logic [31:0] cycles;
    realtime start_ns;
    realtime last_edge_ns;
    realtime open_ns [$];
    int off_ns;
    int write_edge;
    int closed_until;
    open_streams(0, 0);
    program_layer(0);
    off_ns = 20 + $urandom_range(166);
    @(posedge s_axi_aclk);
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
    repeat (2) @(posedge stream_clk);
    last_edge_ns = $realtime;
    #(core_period_ns * 0.3);
    if (axi_edge_ns != last_edge_ns) fail("edge n + 1 is not a register clock edge");
    pll_cfg_en = 1'b0;

    fork
      axi_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
      while (rst_n == 1'b0 || edge_from_reset($realtime) < 8) begin
        @(posedge s_axi_aclk);
        if (s_axi_awready || s_axi_wready) open_ns.push_back($realtime);
      end
      begin
        #(1.0 * off_ns);
        @(posedge pll_ref_clk);
        #(period_ns * 0.37);
        pll_cfg_en = 1'b1;
        repeat (64) @(posedge pll_ref_clk);
        repeat (12) @(posedge s_axi_aclk);
        #(core_period_ns * 0.3);
        rst_n = 1'b1;
        reset_edge_ns = $realtime + core_period_ns * 0.7;
        reset_on_axi_edge = 1'b0;
      end
    join

    closed_until = first_axi_edge(2);
    foreach (open_ns[i]) begin
      if (open_ns[i] < reset_edge_ns + 0.01 || edge_from_reset(open_ns[i]) < closed_until) begin
        fail($sformatf("AWREADY or WREADY high at %0.3f ns, with the core in reset after a PLL restart", open_ns[i]));
      end
    end
    write_edge = edge_from_reset(address_taken_ns);
    $display("START offered while the PLL was off taken at edge m + %0d", write_edge);
    if (address_taken_ns < reset_edge_ns || write_edge != first_axi_edge(4)) begin
      fail($sformatf("START taken at %0.3f ns, expected at edge m + %0d", address_taken_ns, first_axi_edge(4)));
    end
    if (errors != 0) return;
    start_ns = address_taken_ns;
    wait_done(0, 1'b1);
    axi_read(REG_CYCLES, cycles);
    if (cycles != core_edges(start_ns, done_set_ns)) begin
      fail($sformatf("CYCLES %0d, expected %0d", cycles, core_edges(start_ns, done_set_ns)));
    end
  endtask

  // Every case of layers in one run, each with its own stream settings.
  task automatic test_all_layers();
    string cases [5] = '{"modes", "sparse", "unicast", "buffered", "mode_change"};
    foreach (cases[i]) begin
      if (i > 0) begin
        load_case(cases[i]);
        rewind_streams(0);
      end
      case (cases[i])
        "buffered": test_layers(20, 30);
        "mode_change": test_layers_written_ahead(10, 10);
        default: test_layers(10, 10);
      endcase
    end
  endtask

  // WATCHDOG
  longint watchdog_cycles = 60000;
  always @(posedge stream_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d core cycles, %0d ifm, %0d wgt words taken, %0d output words", core_cycle,
                     ifm_sent, wgt_sent, ofm_received));
      finish_bench();
    end
  end

  initial begin
    #200000.0;
    fail("watchdog: no progress in 200 us");
    finish_bench();
  end

  // MAIN
  initial begin
    int seed;
    string case_name;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test_name)
      "reset_core", "reset_idle", "pll_relock", "reset_axi", "axi", "aclk_lock", "done_edge", "reset_short",
      "relock_write": case_name = "small";
      "layers": case_name = "modes";
      default: case_name = test_name;
    endcase
    load_case(case_name);
    power_up();
    case (test_name)
      "workload": test_workload();
      "modes", "sparse", "unicast": test_layers(10, 10);
      "mode_change": test_layers_written_ahead(10, 10);
      "buffered": test_layers(20, 30);
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_idle": test_reset_idle();
      "pll_relock": test_pll_relock();
      "reset_axi": test_reset_axi();
      "axi": test_axi();
      "aclk_lock": test_aclk_lock();
      "done_edge": test_done_edge();
      "reset_short": test_reset_short();
      "relock_write": test_relock_write();
      "layers": test_all_layers();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge stream_clk);
    $display("test %s: %0d core cycles, %0d output words checked", test_name, core_cycle, ofm_checked);
    finish_bench();
  end

endmodule
