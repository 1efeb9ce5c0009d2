// Four-state reset check: no control output is unknown after reset, and s_axi_aclk has no edge before the lock.
`timescale 1ns/1ps
module reset_x_tb;
  import npu_pkg::*;

  logic stream_clk;
  flit_data_t ofm_out_data;
  logic ifm_in_ready;
  logic wgt_in_ready;
  logic ofm_out_valid;
  logic [9:0] scan_out;
  logic s_axi_aclk;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic irq;

  logic pll_ref_clk = 1'b0;
  logic pll_cfg_en;
  logic rst_n;
  logic s_axi_aresetn;
  logic fault_x = 1'b0;
  integer errors = 0;

  npu_top dut (
    .stream_clk    (stream_clk),
    .ifm_in_data   (64'd0),
    .ifm_in_valid  (1'b0),
    .ifm_in_ready  (ifm_in_ready),
    .wgt_in_data   (64'd0),
    .wgt_in_valid  (1'b0),
    .wgt_in_ready  (wgt_in_ready),
    .ofm_out_data  (ofm_out_data),
    .ofm_out_valid (ofm_out_valid),
    .ofm_out_ready (1'b1),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .rst_n         (rst_n),
    .pll_ref_clk   (pll_ref_clk),
    .pll_cfg_en    (pll_cfg_en),
    .pll_cfg_mult  (6'd11)
  );

  always #5 pll_ref_clk = ~pll_ref_clk;

  // The pins come up unknown and are then driven low, since a clear that is low from time zero has no edge
  // in simulation and would leave its flops unknown.
  initial begin
    #1;
    pll_cfg_en = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
  end

  // REGISTER CLOCK BEFORE THE LOCK
  // The divider flop powers up unknown, so any value that the gate lets through before the lock shows here. The
  // watch ends one core edge after the synchronized lock, and the clock must then start within a few core edges.
  logic clock_watch = 1'b0;
  integer early_clock_changes = 0;
  integer clock_start_edges = -1;

  always @(s_axi_aclk) begin
    if (clock_watch && s_axi_aclk !== 1'b0) begin
      early_clock_changes = early_clock_changes + 1;
      $display("EARLY s_axi_aclk = %b at %0.3f ns before the synchronized lock", s_axi_aclk, $realtime);
    end
  end

  initial begin
    @(posedge pll_cfg_en);
    clock_watch = 1'b1;
    wait (dut.lock_core === 1'b1);
    @(posedge stream_clk);
    @(negedge stream_clk);
    clock_watch = 1'b0;
    for (integer k = 2; k <= 8 && clock_start_edges < 0; k = k + 1) begin
      @(posedge stream_clk);
      #0.05;
      if (s_axi_aclk === 1'b1) begin
        clock_start_edges = k;
      end
    end
  end

  // CHECKS
  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      errors = errors + 1;
      $display("UNKNOWN %s = %b", name, value);
    end
  endtask

  task automatic check_tile_links;
    expect_known("u_tile_r0c0 act_e_out_valid", {63'd0, dut.u_tile_r0c0.act_e_out_valid});
    expect_known("u_tile_r0c0 wgt_e_out_valid", {63'd0, dut.u_tile_r0c0.wgt_e_out_valid});
    expect_known("u_tile_r0c0 psm_w_out_valid", {63'd0, dut.u_tile_r0c0.psm_w_out_valid});
    expect_known("u_tile_r0c0 act_w_in_credit", {63'd0, dut.u_tile_r0c0.act_w_in_credit});
    expect_known("u_tile_r1c3 act_e_out_valid", {63'd0, dut.u_tile_r1c3.act_e_out_valid});
    expect_known("u_tile_r1c3 psm_w_out_valid", {63'd0, dut.u_tile_r1c3.psm_w_out_valid});
    expect_known("u_tile_r1c3 psm_e_in_credit", {63'd0, dut.u_tile_r1c3.psm_e_in_credit});
    expect_known("u_tile_r1c3 wgt_w_in_credit", {63'd0, dut.u_tile_r1c3.wgt_w_in_credit});
  endtask

  initial begin
    if ($test$plusargs("fault_x")) begin
      fault_x = 1'b1;
    end
    #100;
    pll_cfg_en = 1'b1;

    // lock, then both resets released together
    repeat (80) @(posedge pll_ref_clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (10) @(posedge pll_ref_clk);

    // the bad input of the check's own test: the result valid forced unknown
    if (fault_x) begin
      force dut.ofm_out_valid = 1'bx;
    end

    expect_known("ifm_in_ready", {63'd0, ifm_in_ready});
    expect_known("wgt_in_ready", {63'd0, wgt_in_ready});
    expect_known("ofm_out_valid", {63'd0, ofm_out_valid});
    expect_known("stream_clk", {63'd0, stream_clk});
    expect_known("s_axi_aclk", {63'd0, s_axi_aclk});
    expect_known("s_axi_awready", {63'd0, s_axi_awready});
    expect_known("s_axi_wready", {63'd0, s_axi_wready});
    expect_known("s_axi_bvalid", {63'd0, s_axi_bvalid});
    expect_known("s_axi_arready", {63'd0, s_axi_arready});
    expect_known("s_axi_rvalid", {63'd0, s_axi_rvalid});
    expect_known("irq", {63'd0, irq});
    expect_known("scan_out", {54'd0, scan_out});
    check_tile_links();
    if (early_clock_changes != 0) begin
      errors = errors + 1;
      $display("EARLY s_axi_aclk changed %0d times before the synchronized lock", early_clock_changes);
    end
    if (clock_start_edges < 0) begin
      errors = errors + 1;
      $display("s_axi_aclk not started eight core edges after the synchronized lock");
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end
endmodule
