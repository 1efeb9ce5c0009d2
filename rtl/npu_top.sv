// Top partition: PLL, clock root, resets, registers, sequencer, stream ports and the two-by-four tile array.
module npu_top
  import npu_pkg::*;
(
  // STREAM PORTS
  output logic        stream_clk,
  input  flit_data_t  ifm_in_data,
  input  logic        ifm_in_valid,
  output logic        ifm_in_ready,
  input  flit_data_t  wgt_in_data,
  input  logic        wgt_in_valid,
  output logic        wgt_in_ready,
  output flit_data_t  ofm_out_data,
  output logic        ofm_out_valid,
  input  logic        ofm_out_ready,

  // TEST
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  // AXI4-LITE
  output logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  input  logic        rst_n,

  // PLL
  input  logic        pll_ref_clk,
  input  logic        pll_cfg_en,
  input  logic [5:0]  pll_cfg_mult
);

  localparam int unsigned NETWORKS = 3;
  localparam int unsigned NET_ACT = 0;
  localparam int unsigned NET_WGT = 1;
  localparam int unsigned NET_PSM = 2;
  localparam int unsigned SIDES = 4;
  localparam int unsigned SIDE_NORTH = 0;
  localparam int unsigned SIDE_EAST = 1;
  localparam int unsigned SIDE_SOUTH = 2;
  localparam int unsigned SIDE_WEST = 3;

  // CLOCKS AND RESETS
  logic pll_clock;
  logic pll_lock;
  logic clk_core;
  logic clk_array;
  logic clk_axi;
  logic lock_core;
  logic array_request;
  logic core_reset_n;
  logic array_reset_n;
  logic [TILES-1:0] tile_reset_n;
  logic axi_reset_n;

  // REGISTERS TO SEQUENCER
  logic start_request;
  logic layer_busy;
  logic layer_done;
  logic [31:0] layer_cycles;
  logic [31:0] pe_word;
  logic [31:0] buffer_act_word;
  logic [11:0] buffer_psum_word;
  logic [5:0] route_word;
  logic ifm_kind;
  logic [1:0] ifm_mode;
  logic [7:0] group_mask;
  logic [8:0] unit_words;
  logic [19:0] ifm_words;
  logic wgt_broadcast;
  logic [4:0] out_shift;
  logic out_relu;
  logic [15:0] layer_blocks;
  logic [7:0] layer_tiles;

  // LAYER CONTROL
  logic sequencer_gate;
  logic layer_start;
  logic ingress_open;
  logic layer_ifm_kind;
  logic [1:0] layer_ifm_mode;
  logic [7:0] layer_group_mask;
  logic [8:0] layer_unit_words;
  logic [19:0] layer_ifm_count;
  logic layer_wgt_broadcast;
  logic [4:0] layer_out_shift;
  logic layer_out_relu;
  logic [7:0] layer_tile_mask;
  logic config_valid;
  flit_data_t config_data;
  flit_tag_t config_tag;
  logic config_ready;
  logic drain_valid;
  logic [2:0] drain_tile;
  logic drain_ready;
  logic block_done;
  logic ifm_done;
  logic wgt_done;
  logic ifm_credits_full;
  logic wgt_credits_full;
  logic drain_credits_full;
  logic egress_idle;

  // TOP SIDE OF THE COLUMN-0 WEST LINKS
  flit_data_t [TILE_ROWS-1:0] act_inject_data;
  flit_tag_t [TILE_ROWS-1:0] act_inject_tag;
  logic [TILE_ROWS-1:0] act_inject_valid;
  logic [TILE_ROWS-1:0] act_inject_credit;
  flit_data_t [TILE_ROWS-1:0] wgt_inject_data;
  flit_tag_t [TILE_ROWS-1:0] wgt_inject_tag;
  logic [TILE_ROWS-1:0] wgt_inject_valid;
  logic [TILE_ROWS-1:0] wgt_inject_credit;
  flit_data_t [TILE_ROWS-1:0] drain_inject_data;
  flit_tag_t [TILE_ROWS-1:0] drain_inject_tag;
  logic [TILE_ROWS-1:0] drain_inject_valid;
  logic [TILE_ROWS-1:0] drain_inject_credit;
  flit_data_t [TILE_ROWS-1:0] egress_link_data;
  flit_tag_t [TILE_ROWS-1:0] egress_link_tag;
  logic [TILE_ROWS-1:0] egress_link_valid;
  logic [TILE_ROWS-1:0] egress_link_credit;

  // TILE PORTS, BY NETWORK, TILE INDEX 4*row+col AND SIDE
  flit_data_t in_data [NETWORKS][TILES][SIDES];
  flit_tag_t in_tag [NETWORKS][TILES][SIDES];
  logic in_valid [NETWORKS][TILES][SIDES];
  logic in_credit [NETWORKS][TILES][SIDES];
  flit_data_t out_data [NETWORKS][TILES][SIDES];
  flit_tag_t out_tag [NETWORKS][TILES][SIDES];
  logic out_valid [NETWORKS][TILES][SIDES];
  logic out_credit [NETWORKS][TILES][SIDES];
  logic [3:0] scan_chain [TILE_ROWS][TILE_COLS+1];

  // PLL
  npu_pll u_pll (
    .REFCLK (pll_ref_clk),
    .EN     (pll_cfg_en),
    .MULT   (pll_cfg_mult),
    .CLKOUT (pll_clock),
    .LOCK   (pll_lock)
  );

  // CLOCK ROOT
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
    .axi_clock_out    (s_axi_aclk),
    .stream_clock_out (stream_clk)
  );

  // RESETS
  npu_reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core),
    .clk_array      (clk_array),
    .clk_axi        (clk_axi),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .lock_core      (lock_core),
    .sequencer_gate (sequencer_gate),
    .core_reset_n   (core_reset_n),
    .array_reset_n  (array_reset_n),
    .tile_reset_n   (tile_reset_n),
    .axi_reset_n    (axi_reset_n),
    .array_request  (array_request)
  );

  // REGISTERS
  npu_axi_regs u_axi_regs (
    .clk                (clk_axi),
    .rst_n              (axi_reset_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .irq                (irq),
    .lock_core          (lock_core),
    .core_ready         (core_reset_n),
    .layer_busy         (layer_busy),
    .layer_done         (layer_done),
    .layer_cycles       (layer_cycles),
    .start_request      (start_request),
    .pe_word            (pe_word),
    .buffer_act_word    (buffer_act_word),
    .buffer_psum_word   (buffer_psum_word),
    .route_word         (route_word),
    .ifm_kind           (ifm_kind),
    .ifm_mode           (ifm_mode),
    .group_mask         (group_mask),
    .unit_words         (unit_words),
    .ifm_words          (ifm_words),
    .wgt_broadcast      (wgt_broadcast),
    .out_shift          (out_shift),
    .out_relu           (out_relu),
    .layer_blocks       (layer_blocks),
    .layer_tiles        (layer_tiles)
  );

  // SEQUENCER
  // It is reset with the mesh side, after the register clock has closed the write channel.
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
    .gate_enable        (sequencer_gate),
    .layer_start        (layer_start),
    .ingress_open       (ingress_open),
    .ifm_kind           (layer_ifm_kind),
    .ifm_mode           (layer_ifm_mode),
    .group_mask         (layer_group_mask),
    .unit_words         (layer_unit_words),
    .ifm_count          (layer_ifm_count),
    .wgt_broadcast      (layer_wgt_broadcast),
    .out_shift          (layer_out_shift),
    .out_relu           (layer_out_relu),
    .tile_mask          (layer_tile_mask),
    .config_valid       (config_valid),
    .config_data        (config_data),
    .config_tag         (config_tag),
    .config_ready       (config_ready),
    .drain_valid        (drain_valid),
    .drain_tile         (drain_tile),
    .drain_ready        (drain_ready),
    .block_done         (block_done),
    .ifm_done           (ifm_done),
    .wgt_done           (wgt_done),
    .credits_full       (ifm_credits_full & wgt_credits_full & drain_credits_full),
    .egress_idle        (egress_idle)
  );

  // INGRESS
  npu_ingress #(
    .WEIGHT_STREAM (1'b0)
  ) u_ingress_ifm (
    .clk           (clk_array),
    .rst_n         (array_reset_n),
    .port_reset_n  (core_reset_n),
    .in_data       (ifm_in_data),
    .in_valid      (ifm_in_valid),
    .in_ready      (ifm_in_ready),
    .layer_start   (layer_start),
    .layer_open    (ingress_open),
    .tile_mask     (layer_tile_mask),
    .ifm_kind      (layer_ifm_kind),
    .ifm_mode      (layer_ifm_mode),
    .group_mask    (layer_group_mask),
    .unit_words    (layer_unit_words),
    .word_count    (layer_ifm_count),
    .wgt_broadcast (1'b0),
    .done          (ifm_done),
    .config_valid  (1'b0),
    .config_data   ('0),
    .config_tag    ('0),
    .config_ready  (),
    .inject_data   (act_inject_data),
    .inject_tag    (act_inject_tag),
    .inject_valid  (act_inject_valid),
    .inject_credit (act_inject_credit),
    .credits_full  (ifm_credits_full)
  );

  npu_ingress #(
    .WEIGHT_STREAM (1'b1)
  ) u_ingress_wgt (
    .clk           (clk_array),
    .rst_n         (array_reset_n),
    .port_reset_n  (core_reset_n),
    .in_data       (wgt_in_data),
    .in_valid      (wgt_in_valid),
    .in_ready      (wgt_in_ready),
    .layer_start   (layer_start),
    .layer_open    (ingress_open),
    .tile_mask     (layer_tile_mask),
    .ifm_kind      (1'b0),
    .ifm_mode      (2'd0),
    .group_mask    (8'd0),
    .unit_words    (9'd0),
    .word_count    (20'd0),
    .wgt_broadcast (layer_wgt_broadcast),
    .done          (wgt_done),
    .config_valid  (config_valid),
    .config_data   (config_data),
    .config_tag    (config_tag),
    .config_ready  (config_ready),
    .inject_data   (wgt_inject_data),
    .inject_tag    (wgt_inject_tag),
    .inject_valid  (wgt_inject_valid),
    .inject_credit (wgt_inject_credit),
    .credits_full  (wgt_credits_full)
  );

  // EGRESS
  npu_egress u_egress (
    .clk                (clk_array),
    .rst_n              (array_reset_n),
    .port_reset_n       (core_reset_n),
    .link_data          (egress_link_data),
    .link_tag           (egress_link_tag),
    .link_valid         (egress_link_valid),
    .link_credit        (egress_link_credit),
    .drain_data         (drain_inject_data),
    .drain_tag          (drain_inject_tag),
    .drain_inject_valid (drain_inject_valid),
    .drain_credit       (drain_inject_credit),
    .layer_start        (layer_start),
    .shift              (layer_out_shift),
    .relu               (layer_out_relu),
    .drain_valid        (drain_valid),
    .drain_tile         (drain_tile),
    .drain_ready        (drain_ready),
    .block_done         (block_done),
    .idle               (egress_idle),
    .credits_full       (drain_credits_full),
    .out_data           (ofm_out_data),
    .out_valid          (ofm_out_valid),
    .out_ready          (ofm_out_ready)
  );

  // MESH WIRING
  // Edge inputs are tied off and the credits of edge outputs stay unused, since no route leaves the array
  // there. No router builds a north or south port, so those are tied off at every tile and the rows are
  // not linked: row 0 lies south of row 1, and its south pins face the die edge. Column 0 west links go to
  // the top: act and wgt injection, psm drain injection and egress.
  for (genvar net = 0; net < NETWORKS; net++) begin : g_net
    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
      for (genvar col = 0; col < TILE_COLS; col++) begin : g_col
        localparam int unsigned T = row * TILE_COLS + col;

        // north and south
        assign in_data[net][T][SIDE_NORTH] = '0;
        assign in_tag[net][T][SIDE_NORTH] = '0;
        assign in_valid[net][T][SIDE_NORTH] = 1'b0;
        assign out_credit[net][T][SIDE_NORTH] = 1'b0;
        assign in_data[net][T][SIDE_SOUTH] = '0;
        assign in_tag[net][T][SIDE_SOUTH] = '0;
        assign in_valid[net][T][SIDE_SOUTH] = 1'b0;
        assign out_credit[net][T][SIDE_SOUTH] = 1'b0;

        // east
        if (col == TILE_COLS - 1) begin : g_east_edge
          assign in_data[net][T][SIDE_EAST] = '0;
          assign in_tag[net][T][SIDE_EAST] = '0;
          assign in_valid[net][T][SIDE_EAST] = 1'b0;
          assign out_credit[net][T][SIDE_EAST] = 1'b0;
        end else begin : g_east_link
          assign in_data[net][T][SIDE_EAST] = out_data[net][T+1][SIDE_WEST];
          assign in_tag[net][T][SIDE_EAST] = out_tag[net][T+1][SIDE_WEST];
          assign in_valid[net][T][SIDE_EAST] = out_valid[net][T+1][SIDE_WEST];
          assign out_credit[net][T][SIDE_EAST] = in_credit[net][T+1][SIDE_WEST];
        end

        // west
        if (col != 0) begin : g_west_link
          assign in_data[net][T][SIDE_WEST] = out_data[net][T-1][SIDE_EAST];
          assign in_tag[net][T][SIDE_WEST] = out_tag[net][T-1][SIDE_EAST];
          assign in_valid[net][T][SIDE_WEST] = out_valid[net][T-1][SIDE_EAST];
          assign out_credit[net][T][SIDE_WEST] = in_credit[net][T-1][SIDE_EAST];
        end else if (net == NET_ACT) begin : g_west_act
          assign in_data[net][T][SIDE_WEST] = act_inject_data[row];
          assign in_tag[net][T][SIDE_WEST] = act_inject_tag[row];
          assign in_valid[net][T][SIDE_WEST] = act_inject_valid[row];
          assign act_inject_credit[row] = in_credit[net][T][SIDE_WEST];
          assign out_credit[net][T][SIDE_WEST] = 1'b0;
        end else if (net == NET_WGT) begin : g_west_wgt
          assign in_data[net][T][SIDE_WEST] = wgt_inject_data[row];
          assign in_tag[net][T][SIDE_WEST] = wgt_inject_tag[row];
          assign in_valid[net][T][SIDE_WEST] = wgt_inject_valid[row];
          assign wgt_inject_credit[row] = in_credit[net][T][SIDE_WEST];
          assign out_credit[net][T][SIDE_WEST] = 1'b0;
        end else begin : g_west_psm
          assign in_data[net][T][SIDE_WEST] = drain_inject_data[row];
          assign in_tag[net][T][SIDE_WEST] = drain_inject_tag[row];
          assign in_valid[net][T][SIDE_WEST] = drain_inject_valid[row];
          assign drain_inject_credit[row] = in_credit[net][T][SIDE_WEST];
          assign egress_link_data[row] = out_data[net][T][SIDE_WEST];
          assign egress_link_tag[row] = out_tag[net][T][SIDE_WEST];
          assign egress_link_valid[row] = out_valid[net][T][SIDE_WEST];
          assign out_credit[net][T][SIDE_WEST] = egress_link_credit[row];
        end
      end
    end
  end

  // SCAN
  // The tile chains run along each row and return to scan_out[7:0]; the top's own two chains are stitched by
  // the flow, so their outputs are 0 in RTL.
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_scan
    assign scan_chain[row][0] = scan_in[4*row +: 4];
    assign scan_out[4*row +: 4] = scan_chain[row][TILE_COLS];
  end
  assign scan_out[9:8] = 2'b00;

  // TILES
  npu_tile u_tile_r0c0 (
    .clk                 (clk_array),
    .rst_n               (tile_reset_n[0]),
    .tile_row            (1'b0),
    .tile_col            (2'd0),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[0][0]),
    .scan_out            (scan_chain[0][1]),
    .act_n_in_data       (in_data[NET_ACT][0][SIDE_NORTH]),
    .act_n_in_tag        (in_tag[NET_ACT][0][SIDE_NORTH]),
    .act_n_in_valid      (in_valid[NET_ACT][0][SIDE_NORTH]),
    .act_n_in_credit     (in_credit[NET_ACT][0][SIDE_NORTH]),
    .act_n_out_data      (out_data[NET_ACT][0][SIDE_NORTH]),
    .act_n_out_tag       (out_tag[NET_ACT][0][SIDE_NORTH]),
    .act_n_out_valid     (out_valid[NET_ACT][0][SIDE_NORTH]),
    .act_n_out_credit    (out_credit[NET_ACT][0][SIDE_NORTH]),
    .act_e_in_data       (in_data[NET_ACT][0][SIDE_EAST]),
    .act_e_in_tag        (in_tag[NET_ACT][0][SIDE_EAST]),
    .act_e_in_valid      (in_valid[NET_ACT][0][SIDE_EAST]),
    .act_e_in_credit     (in_credit[NET_ACT][0][SIDE_EAST]),
    .act_e_out_data      (out_data[NET_ACT][0][SIDE_EAST]),
    .act_e_out_tag       (out_tag[NET_ACT][0][SIDE_EAST]),
    .act_e_out_valid     (out_valid[NET_ACT][0][SIDE_EAST]),
    .act_e_out_credit    (out_credit[NET_ACT][0][SIDE_EAST]),
    .act_s_in_data       (in_data[NET_ACT][0][SIDE_SOUTH]),
    .act_s_in_tag        (in_tag[NET_ACT][0][SIDE_SOUTH]),
    .act_s_in_valid      (in_valid[NET_ACT][0][SIDE_SOUTH]),
    .act_s_in_credit     (in_credit[NET_ACT][0][SIDE_SOUTH]),
    .act_s_out_data      (out_data[NET_ACT][0][SIDE_SOUTH]),
    .act_s_out_tag       (out_tag[NET_ACT][0][SIDE_SOUTH]),
    .act_s_out_valid     (out_valid[NET_ACT][0][SIDE_SOUTH]),
    .act_s_out_credit    (out_credit[NET_ACT][0][SIDE_SOUTH]),
    .act_w_in_data       (in_data[NET_ACT][0][SIDE_WEST]),
    .act_w_in_tag        (in_tag[NET_ACT][0][SIDE_WEST]),
    .act_w_in_valid      (in_valid[NET_ACT][0][SIDE_WEST]),
    .act_w_in_credit     (in_credit[NET_ACT][0][SIDE_WEST]),
    .act_w_out_data      (out_data[NET_ACT][0][SIDE_WEST]),
    .act_w_out_tag       (out_tag[NET_ACT][0][SIDE_WEST]),
    .act_w_out_valid     (out_valid[NET_ACT][0][SIDE_WEST]),
    .act_w_out_credit    (out_credit[NET_ACT][0][SIDE_WEST]),
    .wgt_n_in_data       (in_data[NET_WGT][0][SIDE_NORTH]),
    .wgt_n_in_tag        (in_tag[NET_WGT][0][SIDE_NORTH]),
    .wgt_n_in_valid      (in_valid[NET_WGT][0][SIDE_NORTH]),
    .wgt_n_in_credit     (in_credit[NET_WGT][0][SIDE_NORTH]),
    .wgt_n_out_data      (out_data[NET_WGT][0][SIDE_NORTH]),
    .wgt_n_out_tag       (out_tag[NET_WGT][0][SIDE_NORTH]),
    .wgt_n_out_valid     (out_valid[NET_WGT][0][SIDE_NORTH]),
    .wgt_n_out_credit    (out_credit[NET_WGT][0][SIDE_NORTH]),
    .wgt_e_in_data       (in_data[NET_WGT][0][SIDE_EAST]),
    .wgt_e_in_tag        (in_tag[NET_WGT][0][SIDE_EAST]),
    .wgt_e_in_valid      (in_valid[NET_WGT][0][SIDE_EAST]),
    .wgt_e_in_credit     (in_credit[NET_WGT][0][SIDE_EAST]),
    .wgt_e_out_data      (out_data[NET_WGT][0][SIDE_EAST]),
    .wgt_e_out_tag       (out_tag[NET_WGT][0][SIDE_EAST]),
    .wgt_e_out_valid     (out_valid[NET_WGT][0][SIDE_EAST]),
    .wgt_e_out_credit    (out_credit[NET_WGT][0][SIDE_EAST]),
    .wgt_s_in_data       (in_data[NET_WGT][0][SIDE_SOUTH]),
    .wgt_s_in_tag        (in_tag[NET_WGT][0][SIDE_SOUTH]),
    .wgt_s_in_valid      (in_valid[NET_WGT][0][SIDE_SOUTH]),
    .wgt_s_in_credit     (in_credit[NET_WGT][0][SIDE_SOUTH]),
    .wgt_s_out_data      (out_data[NET_WGT][0][SIDE_SOUTH]),
    .wgt_s_out_tag       (out_tag[NET_WGT][0][SIDE_SOUTH]),
    .wgt_s_out_valid     (out_valid[NET_WGT][0][SIDE_SOUTH]),
    .wgt_s_out_credit    (out_credit[NET_WGT][0][SIDE_SOUTH]),
    .wgt_w_in_data       (in_data[NET_WGT][0][SIDE_WEST]),
    .wgt_w_in_tag        (in_tag[NET_WGT][0][SIDE_WEST]),
    .wgt_w_in_valid      (in_valid[NET_WGT][0][SIDE_WEST]),
    .wgt_w_in_credit     (in_credit[NET_WGT][0][SIDE_WEST]),
    .wgt_w_out_data      (out_data[NET_WGT][0][SIDE_WEST]),
    .wgt_w_out_tag       (out_tag[NET_WGT][0][SIDE_WEST]),
    .wgt_w_out_valid     (out_valid[NET_WGT][0][SIDE_WEST]),
    .wgt_w_out_credit    (out_credit[NET_WGT][0][SIDE_WEST]),
    .psm_n_in_data       (in_data[NET_PSM][0][SIDE_NORTH]),
    .psm_n_in_tag        (in_tag[NET_PSM][0][SIDE_NORTH]),
    .psm_n_in_valid      (in_valid[NET_PSM][0][SIDE_NORTH]),
    .psm_n_in_credit     (in_credit[NET_PSM][0][SIDE_NORTH]),
    .psm_n_out_data      (out_data[NET_PSM][0][SIDE_NORTH]),
    .psm_n_out_tag       (out_tag[NET_PSM][0][SIDE_NORTH]),
    .psm_n_out_valid     (out_valid[NET_PSM][0][SIDE_NORTH]),
    .psm_n_out_credit    (out_credit[NET_PSM][0][SIDE_NORTH]),
    .psm_e_in_data       (in_data[NET_PSM][0][SIDE_EAST]),
    .psm_e_in_tag        (in_tag[NET_PSM][0][SIDE_EAST]),
    .psm_e_in_valid      (in_valid[NET_PSM][0][SIDE_EAST]),
    .psm_e_in_credit     (in_credit[NET_PSM][0][SIDE_EAST]),
    .psm_e_out_data      (out_data[NET_PSM][0][SIDE_EAST]),
    .psm_e_out_tag       (out_tag[NET_PSM][0][SIDE_EAST]),
    .psm_e_out_valid     (out_valid[NET_PSM][0][SIDE_EAST]),
    .psm_e_out_credit    (out_credit[NET_PSM][0][SIDE_EAST]),
    .psm_s_in_data       (in_data[NET_PSM][0][SIDE_SOUTH]),
    .psm_s_in_tag        (in_tag[NET_PSM][0][SIDE_SOUTH]),
    .psm_s_in_valid      (in_valid[NET_PSM][0][SIDE_SOUTH]),
    .psm_s_in_credit     (in_credit[NET_PSM][0][SIDE_SOUTH]),
    .psm_s_out_data      (out_data[NET_PSM][0][SIDE_SOUTH]),
    .psm_s_out_tag       (out_tag[NET_PSM][0][SIDE_SOUTH]),
    .psm_s_out_valid     (out_valid[NET_PSM][0][SIDE_SOUTH]),
    .psm_s_out_credit    (out_credit[NET_PSM][0][SIDE_SOUTH]),
    .psm_w_in_data       (in_data[NET_PSM][0][SIDE_WEST]),
    .psm_w_in_tag        (in_tag[NET_PSM][0][SIDE_WEST]),
    .psm_w_in_valid      (in_valid[NET_PSM][0][SIDE_WEST]),
    .psm_w_in_credit     (in_credit[NET_PSM][0][SIDE_WEST]),
    .psm_w_out_data      (out_data[NET_PSM][0][SIDE_WEST]),
    .psm_w_out_tag       (out_tag[NET_PSM][0][SIDE_WEST]),
    .psm_w_out_valid     (out_valid[NET_PSM][0][SIDE_WEST]),
    .psm_w_out_credit    (out_credit[NET_PSM][0][SIDE_WEST])
  );

  npu_tile u_tile_r0c1 (
    .clk                 (clk_array),
    .rst_n               (tile_reset_n[1]),
    .tile_row            (1'b0),
    .tile_col            (2'd1),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[0][1]),
    .scan_out            (scan_chain[0][2]),
    .act_n_in_data       (in_data[NET_ACT][1][SIDE_NORTH]),
    .act_n_in_tag        (in_tag[NET_ACT][1][SIDE_NORTH]),
    .act_n_in_valid      (in_valid[NET_ACT][1][SIDE_NORTH]),
    .act_n_in_credit     (in_credit[NET_ACT][1][SIDE_NORTH]),
    .act_n_out_data      (out_data[NET_ACT][1][SIDE_NORTH]),
    .act_n_out_tag       (out_tag[NET_ACT][1][SIDE_NORTH]),
    .act_n_out_valid     (out_valid[NET_ACT][1][SIDE_NORTH]),
    .act_n_out_credit    (out_credit[NET_ACT][1][SIDE_NORTH]),
    .act_e_in_data       (in_data[NET_ACT][1][SIDE_EAST]),
    .act_e_in_tag        (in_tag[NET_ACT][1][SIDE_EAST]),
    .act_e_in_valid      (in_valid[NET_ACT][1][SIDE_EAST]),
    .act_e_in_credit     (in_credit[NET_ACT][1][SIDE_EAST]),
    .act_e_out_data      (out_data[NET_ACT][1][SIDE_EAST]),
    .act_e_out_tag       (out_tag[NET_ACT][1][SIDE_EAST]),
    .act_e_out_valid     (out_valid[NET_ACT][1][SIDE_EAST]),
    .act_e_out_credit    (out_credit[NET_ACT][1][SIDE_EAST]),
    .act_s_in_data       (in_data[NET_ACT][1][SIDE_SOUTH]),
    .act_s_in_tag        (in_tag[NET_ACT][1][SIDE_SOUTH]),
    .act_s_in_valid      (in_valid[NET_ACT][1][SIDE_SOUTH]),
    .act_s_in_credit     (in_credit[NET_ACT][1][SIDE_SOUTH]),
    .act_s_out_data      (out_data[NET_ACT][1][SIDE_SOUTH]),
    .act_s_out_tag       (out_tag[NET_ACT][1][SIDE_SOUTH]),
    .act_s_out_valid     (out_valid[NET_ACT][1][SIDE_SOUTH]),
    .act_s_out_credit    (out_credit[NET_ACT][1][SIDE_SOUTH]),
    .act_w_in_data       (in_data[NET_ACT][1][SIDE_WEST]),
    .act_w_in_tag        (in_tag[NET_ACT][1][SIDE_WEST]),
    .act_w_in_valid      (in_valid[NET_ACT][1][SIDE_WEST]),
    .act_w_in_credit     (in_credit[NET_ACT][1][SIDE_WEST]),
    .act_w_out_data      (out_data[NET_ACT][1][SIDE_WEST]),
    .act_w_out_tag       (out_tag[NET_ACT][1][SIDE_WEST]),
    .act_w_out_valid     (out_valid[NET_ACT][1][SIDE_WEST]),
    .act_w_out_credit    (out_credit[NET_ACT][1][SIDE_WEST]),
    .wgt_n_in_data       (in_data[NET_WGT][1][SIDE_NORTH]),
    .wgt_n_in_tag        (in_tag[NET_WGT][1][SIDE_NORTH]),
    .wgt_n_in_valid      (in_valid[NET_WGT][1][SIDE_NORTH]),
    .wgt_n_in_credit     (in_credit[NET_WGT][1][SIDE_NORTH]),
    .wgt_n_out_data      (out_data[NET_WGT][1][SIDE_NORTH]),
    .wgt_n_out_tag       (out_tag[NET_WGT][1][SIDE_NORTH]),
    .wgt_n_out_valid     (out_valid[NET_WGT][1][SIDE_NORTH]),
    .wgt_n_out_credit    (out_credit[NET_WGT][1][SIDE_NORTH]),
    .wgt_e_in_data       (in_data[NET_WGT][1][SIDE_EAST]),
    .wgt_e_in_tag        (in_tag[NET_WGT][1][SIDE_EAST]),
    .wgt_e_in_valid      (in_valid[NET_WGT][1][SIDE_EAST]),
    .wgt_e_in_credit     (in_credit[NET_WGT][1][SIDE_EAST]),
    .wgt_e_out_data      (out_data[NET_WGT][1][SIDE_EAST]),
    .wgt_e_out_tag       (out_tag[NET_WGT][1][SIDE_EAST]),
    .wgt_e_out_valid     (out_valid[NET_WGT][1][SIDE_EAST]),
    .wgt_e_out_credit    (out_credit[NET_WGT][1][SIDE_EAST]),
    .wgt_s_in_data       (in_data[NET_WGT][1][SIDE_SOUTH]),
    .wgt_s_in_tag        (in_tag[NET_WGT][1][SIDE_SOUTH]),
    .wgt_s_in_valid      (in_valid[NET_WGT][1][SIDE_SOUTH]),
    .wgt_s_in_credit     (in_credit[NET_WGT][1][SIDE_SOUTH]),
    .wgt_s_out_data      (out_data[NET_WGT][1][SIDE_SOUTH]),
    .wgt_s_out_tag       (out_tag[NET_WGT][1][SIDE_SOUTH]),
    .wgt_s_out_valid     (out_valid[NET_WGT][1][SIDE_SOUTH]),
    .wgt_s_out_credit    (out_credit[NET_WGT][1][SIDE_SOUTH]),
    .wgt_w_in_data       (in_data[NET_WGT][1][SIDE_WEST]),
    .wgt_w_in_tag        (in_tag[NET_WGT][1][SIDE_WEST]),
    .wgt_w_in_valid      (in_valid[NET_WGT][1][SIDE_WEST]),
    .wgt_w_in_credit     (in_credit[NET_WGT][1][SIDE_WEST]),
    .wgt_w_out_data      (out_data[NET_WGT][1][SIDE_WEST]),
    .wgt_w_out_tag       (out_tag[NET_WGT][1][SIDE_WEST]),
    .wgt_w_out_valid     (out_valid[NET_WGT][1][SIDE_WEST]),
    .wgt_w_out_credit    (out_credit[NET_WGT][1][SIDE_WEST]),
    .psm_n_in_data       (in_data[NET_PSM][1][SIDE_NORTH]),
    .psm_n_in_tag        (in_tag[NET_PSM][1][SIDE_NORTH]),
    .psm_n_in_valid      (in_valid[NET_PSM][1][SIDE_NORTH]),
    .psm_n_in_credit     (in_credit[NET_PSM][1][SIDE_NORTH]),
    .psm_n_out_data      (out_data[NET_PSM][1][SIDE_NORTH]),
    .psm_n_out_tag       (out_tag[NET_PSM][1][SIDE_NORTH]),
    .psm_n_out_valid     (out_valid[NET_PSM][1][SIDE_NORTH]),
    .psm_n_out_credit    (out_credit[NET_PSM][1][SIDE_NORTH]),
    .psm_e_in_data       (in_data[NET_PSM][1][SIDE_EAST]),
    .psm_e_in_tag        (in_tag[NET_PSM][1][SIDE_EAST]),
    .psm_e_in_valid      (in_valid[NET_PSM][1][SIDE_EAST]),
    .psm_e_in_credit     (in_credit[NET_PSM][1][SIDE_EAST]),
    .psm_e_out_data      (out_data[NET_PSM][1][SIDE_EAST]),
    .psm_e_out_tag       (out_tag[NET_PSM][1][SIDE_EAST]),
    .psm_e_out_valid     (out_valid[NET_PSM][1][SIDE_EAST]),
    .psm_e_out_credit    (out_credit[NET_PSM][1][SIDE_EAST]),
    .psm_s_in_data       (in_data[NET_PSM][1][SIDE_SOUTH]),
    .psm_s_in_tag        (in_tag[NET_PSM][1][SIDE_SOUTH]),
    .psm_s_in_valid      (in_valid[NET_PSM][1][SIDE_SOUTH]),
    .psm_s_in_credit     (in_credit[NET_PSM][1][SIDE_SOUTH]),
    .psm_s_out_data      (out_data[NET_PSM][1][SIDE_SOUTH]),
    .psm_s_out_tag       (out_tag[NET_PSM][1][SIDE_SOUTH]),
    .psm_s_out_valid     (out_valid[NET_PSM][1][SIDE_SOUTH]),
    .psm_s_out_credit    (out_credit[NET_PSM][1][SIDE_SOUTH]),
    .psm_w_in_data       (in_data[NET_PSM][1][SIDE_WEST]),
    .psm_w_in_tag        (in_tag[NET_PSM][1][SIDE_WEST]),
    .psm_w_in_valid      (in_valid[NET_PSM][1][SIDE_WEST]),
    .psm_w_in_credit     (in_credit[NET_PSM][1][SIDE_WEST]),
    .psm_w_out_data      (out_data[NET_PSM][1][SIDE_WEST]),
    .psm_w_out_tag       (out_tag[NET_PSM][1][SIDE_WEST]),
    .psm_w_out_valid     (out_valid[NET_PSM][1][SIDE_WEST]),
    .psm_w_out_credit    (out_credit[NET_PSM][1][SIDE_WEST])
  );

  npu_tile u_tile_r0c2 (
    .clk                 (clk_array),
    .rst_n               (tile_reset_n[2]),
    .tile_row            (1'b0),
    .tile_col            (2'd2),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[0][2]),
    .scan_out            (scan_chain[0][3]),
    .act_n_in_data       (in_data[NET_ACT][2][SIDE_NORTH]),
    .act_n_in_tag        (in_tag[NET_ACT][2][SIDE_NORTH]),
    .act_n_in_valid      (in_valid[NET_ACT][2][SIDE_NORTH]),
    .act_n_in_credit     (in_credit[NET_ACT][2][SIDE_NORTH]),
    .act_n_out_data      (out_data[NET_ACT][2][SIDE_NORTH]),
    .act_n_out_tag       (out_tag[NET_ACT][2][SIDE_NORTH]),
    .act_n_out_valid     (out_valid[NET_ACT][2][SIDE_NORTH]),
    .act_n_out_credit    (out_credit[NET_ACT][2][SIDE_NORTH]),
    .act_e_in_data       (in_data[NET_ACT][2][SIDE_EAST]),
    .act_e_in_tag        (in_tag[NET_ACT][2][SIDE_EAST]),
    .act_e_in_valid      (in_valid[NET_ACT][2][SIDE_EAST]),
    .act_e_in_credit     (in_credit[NET_ACT][2][SIDE_EAST]),
    .act_e_out_data      (out_data[NET_ACT][2][SIDE_EAST]),
    .act_e_out_tag       (out_tag[NET_ACT][2][SIDE_EAST]),
    .act_e_out_valid     (out_valid[NET_ACT][2][SIDE_EAST]),
    .act_e_out_credit    (out_credit[NET_ACT][2][SIDE_EAST]),
    .act_s_in_data       (in_data[NET_ACT][2][SIDE_SOUTH]),
    .act_s_in_tag        (in_tag[NET_ACT][2][SIDE_SOUTH]),
    .act_s_in_valid      (in_valid[NET_ACT][2][SIDE_SOUTH]),
    .act_s_in_credit     (in_credit[NET_ACT][2][SIDE_SOUTH]),
    .act_s_out_data      (out_data[NET_ACT][2][SIDE_SOUTH]),
    .act_s_out_tag       (out_tag[NET_ACT][2][SIDE_SOUTH]),
    .act_s_out_valid     (out_valid[NET_ACT][2][SIDE_SOUTH]),
    .act_s_out_credit    (out_credit[NET_ACT][2][SIDE_SOUTH]),
    .act_w_in_data       (in_data[NET_ACT][2][SIDE_WEST]),
    .act_w_in_tag        (in_tag[NET_ACT][2][SIDE_WEST]),
    .act_w_in_valid      (in_valid[NET_ACT][2][SIDE_WEST]),
    .act_w_in_credit     (in_credit[NET_ACT][2][SIDE_WEST]),
    .act_w_out_data      (out_data[NET_ACT][2][SIDE_WEST]),
    .act_w_out_tag       (out_tag[NET_ACT][2][SIDE_WEST]),
    .act_w_out_valid     (out_valid[NET_ACT][2][SIDE_WEST]),
    .act_w_out_credit    (out_credit[NET_ACT][2][SIDE_WEST]),
    .wgt_n_in_data       (in_data[NET_WGT][2][SIDE_NORTH]),
    .wgt_n_in_tag        (in_tag[NET_WGT][2][SIDE_NORTH]),
    .wgt_n_in_valid      (in_valid[NET_WGT][2][SIDE_NORTH]),
    .wgt_n_in_credit     (in_credit[NET_WGT][2][SIDE_NORTH]),
    .wgt_n_out_data      (out_data[NET_WGT][2][SIDE_NORTH]),
    .wgt_n_out_tag       (out_tag[NET_WGT][2][SIDE_NORTH]),
    .wgt_n_out_valid     (out_valid[NET_WGT][2][SIDE_NORTH]),
    .wgt_n_out_credit    (out_credit[NET_WGT][2][SIDE_NORTH]),
    .wgt_e_in_data       (in_data[NET_WGT][2][SIDE_EAST]),
    .wgt_e_in_tag        (in_tag[NET_WGT][2][SIDE_EAST]),
    .wgt_e_in_valid      (in_valid[NET_WGT][2][SIDE_EAST]),
    .wgt_e_in_credit     (in_credit[NET_WGT][2][SIDE_EAST]),
    .wgt_e_out_data      (out_data[NET_WGT][2][SIDE_EAST]),
    .wgt_e_out_tag       (out_tag[NET_WGT][2][SIDE_EAST]),
    .wgt_e_out_valid     (out_valid[NET_WGT][2][SIDE_EAST]),
    .wgt_e_out_credit    (out_credit[NET_WGT][2][SIDE_EAST]),
    .wgt_s_in_data       (in_data[NET_WGT][2][SIDE_SOUTH]),
    .wgt_s_in_tag        (in_tag[NET_WGT][2][SIDE_SOUTH]),
    .wgt_s_in_valid      (in_valid[NET_WGT][2][SIDE_SOUTH]),
    .wgt_s_in_credit     (in_credit[NET_WGT][2][SIDE_SOUTH]),
    .wgt_s_out_data      (out_data[NET_WGT][2][SIDE_SOUTH]),
    .wgt_s_out_tag       (out_tag[NET_WGT][2][SIDE_SOUTH]),
    .wgt_s_out_valid     (out_valid[NET_WGT][2][SIDE_SOUTH]),
    .wgt_s_out_credit    (out_credit[NET_WGT][2][SIDE_SOUTH]),
    .wgt_w_in_data       (in_data[NET_WGT][2][SIDE_WEST]),
    .wgt_w_in_tag        (in_tag[NET_WGT][2][SIDE_WEST]),
    .wgt_w_in_valid      (in_valid[NET_WGT][2][SIDE_WEST]),
    .wgt_w_in_credit     (in_credit[NET_WGT][2][SIDE_WEST]),
    .wgt_w_out_data      (out_data[NET_WGT][2][SIDE_WEST]),
    .wgt_w_out_tag       (out_tag[NET_WGT][2][SIDE_WEST]),
    .wgt_w_out_valid     (out_valid[NET_WGT][2][SIDE_WEST]),
    .wgt_w_out_credit    (out_credit[NET_WGT][2][SIDE_WEST]),
    .psm_n_in_data       (in_data[NET_PSM][2][SIDE_NORTH]),
    .psm_n_in_tag        (in_tag[NET_PSM][2][SIDE_NORTH]),
    .psm_n_in_valid      (in_valid[NET_PSM][2][SIDE_NORTH]),
    .psm_n_in_credit     (in_credit[NET_PSM][2][SIDE_NORTH]),
    .psm_n_out_data      (out_data[NET_PSM][2][SIDE_NORTH]),
    .psm_n_out_tag       (out_tag[NET_PSM][2][SIDE_NORTH]),
    .psm_n_out_valid     (out_valid[NET_PSM][2][SIDE_NORTH]),
    .psm_n_out_credit    (out_credit[NET_PSM][2][SIDE_NORTH]),
    .psm_e_in_data       (in_data[NET_PSM][2][SIDE_EAST]),
    .psm_e_in_tag        (in_tag[NET_PSM][2][SIDE_EAST]),
    .psm_e_in_valid      (in_valid[NET_PSM][2][SIDE_EAST]),
    .psm_e_in_credit     (in_credit[NET_PSM][2][SIDE_EAST]),
    .psm_e_out_data      (out_data[NET_PSM][2][SIDE_EAST]),
    .psm_e_out_tag       (out_tag[NET_PSM][2][SIDE_EAST]),
    .psm_e_out_valid     (out_valid[NET_PSM][2][SIDE_EAST]),
    .psm_e_out_credit    (out_credit[NET_PSM][2][SIDE_EAST]),
    .psm_s_in_data       (in_data[NET_PSM][2][SIDE_SOUTH]),
    .psm_s_in_tag        (in_tag[NET_PSM][2][SIDE_SOUTH]),
    .psm_s_in_valid      (in_valid[NET_PSM][2][SIDE_SOUTH]),
    .psm_s_in_credit     (in_credit[NET_PSM][2][SIDE_SOUTH]),
    .psm_s_out_data      (out_data[NET_PSM][2][SIDE_SOUTH]),
    .psm_s_out_tag       (out_tag[NET_PSM][2][SIDE_SOUTH]),
    .psm_s_out_valid     (out_valid[NET_PSM][2][SIDE_SOUTH]),
    .psm_s_out_credit    (out_credit[NET_PSM][2][SIDE_SOUTH]),
    .psm_w_in_data       (in_data[NET_PSM][2][SIDE_WEST]),
    .psm_w_in_tag        (in_tag[NET_PSM][2][SIDE_WEST]),
    .psm_w_in_valid      (in_valid[NET_PSM][2][SIDE_WEST]),
    .psm_w_in_credit     (in_credit[NET_PSM][2][SIDE_WEST]),
    .psm_w_out_data      (out_data[NET_PSM][2][SIDE_WEST]),
    .psm_w_out_tag       (out_tag[NET_PSM][2][SIDE_WEST]),
    .psm_w_out_valid     (out_valid[NET_PSM][2][SIDE_WEST]),
    .psm_w_out_credit    (out_credit[NET_PSM][2][SIDE_WEST])
  );

  npu_tile u_tile_r0c3 (
    .clk                 (clk_array),
    .rst_n               (tile_reset_n[3]),
    .tile_row            (1'b0),
    .tile_col            (2'd3),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[0][3]),
    .scan_out            (scan_chain[0][4]),
    .act_n_in_data       (in_data[NET_ACT][3][SIDE_NORTH]),
    .act_n_in_tag        (in_tag[NET_ACT][3][SIDE_NORTH]),
    .act_n_in_valid      (in_valid[NET_ACT][3][SIDE_NORTH]),
    .act_n_in_credit     (in_credit[NET_ACT][3][SIDE_NORTH]),
    .act_n_out_data      (out_data[NET_ACT][3][SIDE_NORTH]),
    .act_n_out_tag       (out_tag[NET_ACT][3][SIDE_NORTH]),
    .act_n_out_valid     (out_valid[NET_ACT][3][SIDE_NORTH]),
    .act_n_out_credit    (out_credit[NET_ACT][3][SIDE_NORTH]),
    .act_e_in_data       (in_data[NET_ACT][3][SIDE_EAST]),
    .act_e_in_tag        (in_tag[NET_ACT][3][SIDE_EAST]),
    .act_e_in_valid      (in_valid[NET_ACT][3][SIDE_EAST]),
    .act_e_in_credit     (in_credit[NET_ACT][3][SIDE_EAST]),
    .act_e_out_data      (out_data[NET_ACT][3][SIDE_EAST]),
    .act_e_out_tag       (out_tag[NET_ACT][3][SIDE_EAST]),
    .act_e_out_valid     (out_valid[NET_ACT][3][SIDE_EAST]),
    .act_e_out_credit    (out_credit[NET_ACT][3][SIDE_EAST]),
    .act_s_in_data       (in_data[NET_ACT][3][SIDE_SOUTH]),
    .act_s_in_tag        (in_tag[NET_ACT][3][SIDE_SOUTH]),
    .act_s_in_valid      (in_valid[NET_ACT][3][SIDE_SOUTH]),
    .act_s_in_credit     (in_credit[NET_ACT][3][SIDE_SOUTH]),
    .act_s_out_data      (out_data[NET_ACT][3][SIDE_SOUTH]),
    .act_s_out_tag       (out_tag[NET_ACT][3][SIDE_SOUTH]),
    .act_s_out_valid     (out_valid[NET_ACT][3][SIDE_SOUTH]),
    .act_s_out_credit    (out_credit[NET_ACT][3][SIDE_SOUTH]),
    .act_w_in_data       (in_data[NET_ACT][3][SIDE_WEST]),
    .act_w_in_tag        (in_tag[NET_ACT][3][SIDE_WEST]),
    .act_w_in_valid      (in_valid[NET_ACT][3][SIDE_WEST]),
    .act_w_in_credit     (in_credit[NET_ACT][3][SIDE_WEST]),
    .act_w_out_data      (out_data[NET_ACT][3][SIDE_WEST]),
    .act_w_out_tag       (out_tag[NET_ACT][3][SIDE_WEST]),
    .act_w_out_valid     (out_valid[NET_ACT][3][SIDE_WEST]),
    .act_w_out_credit    (out_credit[NET_ACT][3][SIDE_WEST]),
    .wgt_n_in_data       (in_data[NET_WGT][3][SIDE_NORTH]),
    .wgt_n_in_tag        (in_tag[NET_WGT][3][SIDE_NORTH]),
    .wgt_n_in_valid      (in_valid[NET_WGT][3][SIDE_NORTH]),
    .wgt_n_in_credit     (in_credit[NET_WGT][3][SIDE_NORTH]),
    .wgt_n_out_data      (out_data[NET_WGT][3][SIDE_NORTH]),
    .wgt_n_out_tag       (out_tag[NET_WGT][3][SIDE_NORTH]),
    .wgt_n_out_valid     (out_valid[NET_WGT][3][SIDE_NORTH]),
    .wgt_n_out_credit    (out_credit[NET_WGT][3][SIDE_NORTH]),
    .wgt_e_in_data       (in_data[NET_WGT][3][SIDE_EAST]),
    .wgt_e_in_tag        (in_tag[NET_WGT][3][SIDE_EAST]),
    .wgt_e_in_valid      (in_valid[NET_WGT][3][SIDE_EAST]),
    .wgt_e_in_credit     (in_credit[NET_WGT][3][SIDE_EAST]),
    .wgt_e_out_data      (out_data[NET_WGT][3][SIDE_EAST]),
    .wgt_e_out_tag       (out_tag[NET_WGT][3][SIDE_EAST]),
    .wgt_e_out_valid     (out_valid[NET_WGT][3][SIDE_EAST]),
    .wgt_e_out_credit    (out_credit[NET_WGT][3][SIDE_EAST]),
    .wgt_s_in_data       (in_data[NET_WGT][3][SIDE_SOUTH]),
    .wgt_s_in_tag        (in_tag[NET_WGT][3][SIDE_SOUTH]),
    .wgt_s_in_valid      (in_valid[NET_WGT][3][SIDE_SOUTH]),
    .wgt_s_in_credit     (in_credit[NET_WGT][3][SIDE_SOUTH]),
    .wgt_s_out_data      (out_data[NET_WGT][3][SIDE_SOUTH]),
    .wgt_s_out_tag       (out_tag[NET_WGT][3][SIDE_SOUTH]),
    .wgt_s_out_valid     (out_valid[NET_WGT][3][SIDE_SOUTH]),
    .wgt_s_out_credit    (out_credit[NET_WGT][3][SIDE_SOUTH]),
    .wgt_w_in_data       (in_data[NET_WGT][3][SIDE_WEST]),
    .wgt_w_in_tag        (in_tag[NET_WGT][3][SIDE_WEST]),
    .wgt_w_in_valid      (in_valid[NET_WGT][3][SIDE_WEST]),
    .wgt_w_in_credit     (in_credit[NET_WGT][3][SIDE_WEST]),
    .wgt_w_out_data      (out_data[NET_WGT][3][SIDE_WEST]),
    .wgt_w_out_tag       (out_tag[NET_WGT][3][SIDE_WEST]),
    .wgt_w_out_valid     (out_valid[NET_WGT][3][SIDE_WEST]),
    .wgt_w_out_credit    (out_credit[NET_WGT][3][SIDE_WEST]),
    .psm_n_in_data       (in_data[NET_PSM][3][SIDE_NORTH]),
    .psm_n_in_tag        (in_tag[NET_PSM][3][SIDE_NORTH]),
    .psm_n_in_valid      (in_valid[NET_PSM][3][SIDE_NORTH]),
    .psm_n_in_credit     (in_credit[NET_PSM][3][SIDE_NORTH]),
    .psm_n_out_data      (out_data[NET_PSM][3][SIDE_NORTH]),
    .psm_n_out_tag       (out_tag[NET_PSM][3][SIDE_NORTH]),
    .psm_n_out_valid     (out_valid[NET_PSM][3][SIDE_NORTH]),
    .psm_n_out_credit    (out_credit[NET_PSM][3][SIDE_NORTH]),
    .psm_e_in_data       (in_data[NET_PSM][3][SIDE_EAST]),
    .psm_e_in_tag        (in_tag[NET_PSM][3][SIDE_EAST]),
    .psm_e_in_valid      (in_valid[NET_PSM][3][SIDE_EAST]),
    .psm_e_in_credit     (in_credit[NET_PSM][3][SIDE_EAST]),
    .psm_e_out_data      (out_data[NET_PSM][3][SIDE_EAST]),
    .psm_e_out_tag       (out_tag[NET_PSM][3][SIDE_EAST]),
    .psm_e_out_valid     (out_valid[NET_PSM][3][SIDE_EAST]),
    .psm_e_out_credit    (out_credit[NET_PSM][3][SIDE_EAST]),
    .psm_s_in_data       (in_data[NET_PSM][3][SIDE_SOUTH]),
    .psm_s_in_tag        (in_tag[NET_PSM][3][SIDE_SOUTH]),
    .psm_s_in_valid      (in_valid[NET_PSM][3][SIDE_SOUTH]),
    .psm_s_in_credit     (in_credit[NET_PSM][3][SIDE_SOUTH]),
    .psm_s_out_data      (out_data[NET_PSM][3][SIDE_SOUTH]),
    .psm_s_out_tag       (out_tag[NET_PSM][3][SIDE_SOUTH]),
    .psm_s_out_valid     (out_valid[NET_PSM][3][SIDE_SOUTH]),
    .psm_s_out_credit    (out_credit[NET_PSM][3][SIDE_SOUTH]),
    .psm_w_in_data       (in_data[NET_PSM][3][SIDE_WEST]),
    .psm_w_in_tag        (in_tag[NET_PSM][3][SIDE_WEST]),
    .psm_w_in_valid      (in_valid[NET_PSM][3][SIDE_WEST]),
    .psm_w_in_credit     (in_credit[NET_PSM][3][SIDE_WEST]),
    .psm_w_out_data      (out_data[NET_PSM][3][SIDE_WEST]),
    .psm_w_out_tag       (out_tag[NET_PSM][3][SIDE_WEST]),
    .psm_w_out_valid     (out_valid[NET_PSM][3][SIDE_WEST]),
    .psm_w_out_credit    (out_credit[NET_PSM][3][SIDE_WEST])
  );

  npu_tile u_tile_r1c0 (
    .clk                 (clk_array),
    .rst_n               (tile_reset_n[4]),
    .tile_row            (1'b1),
    .tile_col            (2'd0),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[1][0]),
    .scan_out            (scan_chain[1][1]),
    .act_n_in_data       (in_data[NET_ACT][4][SIDE_NORTH]),
    .act_n_in_tag        (in_tag[NET_ACT][4][SIDE_NORTH]),
    .act_n_in_valid      (in_valid[NET_ACT][4][SIDE_NORTH]),
    .act_n_in_credit     (in_credit[NET_ACT][4][SIDE_NORTH]),
    .act_n_out_data      (out_data[NET_ACT][4][SIDE_NORTH]),
    .act_n_out_tag       (out_tag[NET_ACT][4][SIDE_NORTH]),
    .act_n_out_valid     (out_valid[NET_ACT][4][SIDE_NORTH]),
    .act_n_out_credit    (out_credit[NET_ACT][4][SIDE_NORTH]),
    .act_e_in_data       (in_data[NET_ACT][4][SIDE_EAST]),
    .act_e_in_tag        (in_tag[NET_ACT][4][SIDE_EAST]),
    .act_e_in_valid      (in_valid[NET_ACT][4][SIDE_EAST]),
    .act_e_in_credit     (in_credit[NET_ACT][4][SIDE_EAST]),
    .act_e_out_data      (out_data[NET_ACT][4][SIDE_EAST]),
    .act_e_out_tag       (out_tag[NET_ACT][4][SIDE_EAST]),
    .act_e_out_valid     (out_valid[NET_ACT][4][SIDE_EAST]),
    .act_e_out_credit    (out_credit[NET_ACT][4][SIDE_EAST]),
    .act_s_in_data       (in_data[NET_ACT][4][SIDE_SOUTH]),
    .act_s_in_tag        (in_tag[NET_ACT][4][SIDE_SOUTH]),
    .act_s_in_valid      (in_valid[NET_ACT][4][SIDE_SOUTH]),
    .act_s_in_credit     (in_credit[NET_ACT][4][SIDE_SOUTH]),
    .act_s_out_data      (out_data[NET_ACT][4][SIDE_SOUTH]),
    .act_s_out_tag       (out_tag[NET_ACT][4][SIDE_SOUTH]),
    .act_s_out_valid     (out_valid[NET_ACT][4][SIDE_SOUTH]),
    .act_s_out_credit    (out_credit[NET_ACT][4][SIDE_SOUTH]),
    .act_w_in_data       (in_data[NET_ACT][4][SIDE_WEST]),
    .act_w_in_tag        (in_tag[NET_ACT][4][SIDE_WEST]),
    .act_w_in_valid      (in_valid[NET_ACT][4][SIDE_WEST]),
    .act_w_in_credit     (in_credit[NET_ACT][4][SIDE_WEST]),
    .act_w_out_data      (out_data[NET_ACT][4][SIDE_WEST]),
    .act_w_out_tag       (out_tag[NET_ACT][4][SIDE_WEST]),
    .act_w_out_valid     (out_valid[NET_ACT][4][SIDE_WEST]),
    .act_w_out_credit    (out_credit[NET_ACT][4][SIDE_WEST]),
    .wgt_n_in_data       (in_data[NET_WGT][4][SIDE_NORTH]),
    .wgt_n_in_tag        (in_tag[NET_WGT][4][SIDE_NORTH]),
    .wgt_n_in_valid      (in_valid[NET_WGT][4][SIDE_NORTH]),
    .wgt_n_in_credit     (in_credit[NET_WGT][4][SIDE_NORTH]),
    .wgt_n_out_data      (out_data[NET_WGT][4][SIDE_NORTH]),
    .wgt_n_out_tag       (out_tag[NET_WGT][4][SIDE_NORTH]),
    .wgt_n_out_valid     (out_valid[NET_WGT][4][SIDE_NORTH]),
    .wgt_n_out_credit    (out_credit[NET_WGT][4][SIDE_NORTH]),
    .wgt_e_in_data       (in_data[NET_WGT][4][SIDE_EAST]),
    .wgt_e_in_tag        (in_tag[NET_WGT][4][SIDE_EAST]),
    .wgt_e_in_valid      (in_valid[NET_WGT][4][SIDE_EAST]),
    .wgt_e_in_credit     (in_credit[NET_WGT][4][SIDE_EAST]),
    .wgt_e_out_data      (out_data[NET_WGT][4][SIDE_EAST]),
    .wgt_e_out_tag       (out_tag[NET_WGT][4][SIDE_EAST]),
    .wgt_e_out_valid     (out_valid[NET_WGT][4][SIDE_EAST]),
    .wgt_e_out_credit    (out_credit[NET_WGT][4][SIDE_EAST]),
    .wgt_s_in_data       (in_data[NET_WGT][4][SIDE_SOUTH]),
    .wgt_s_in_tag        (in_tag[NET_WGT][4][SIDE_SOUTH]),
    .wgt_s_in_valid      (in_valid[NET_WGT][4][SIDE_SOUTH]),
    .wgt_s_in_credit     (in_credit[NET_WGT][4][SIDE_SOUTH]),
    .wgt_s_out_data      (out_data[NET_WGT][4][SIDE_SOUTH]),
    .wgt_s_out_tag       (out_tag[NET_WGT][4][SIDE_SOUTH]),
    .wgt_s_out_valid     (out_valid[NET_WGT][4][SIDE_SOUTH]),
    .wgt_s_out_credit    (out_credit[NET_WGT][4][SIDE_SOUTH]),
    .wgt_w_in_data       (in_data[NET_WGT][4][SIDE_WEST]),
    .wgt_w_in_tag        (in_tag[NET_WGT][4][SIDE_WEST]),
    .wgt_w_in_valid      (in_valid[NET_WGT][4][SIDE_WEST]),
    .wgt_w_in_credit     (in_credit[NET_WGT][4][SIDE_WEST]),
    .wgt_w_out_data      (out_data[NET_WGT][4][SIDE_WEST]),
    .wgt_w_out_tag       (out_tag[NET_WGT][4][SIDE_WEST]),
    .wgt_w_out_valid     (out_valid[NET_WGT][4][SIDE_WEST]),
    .wgt_w_out_credit    (out_credit[NET_WGT][4][SIDE_WEST]),
    .psm_n_in_data       (in_data[NET_PSM][4][SIDE_NORTH]),
    .psm_n_in_tag        (in_tag[NET_PSM][4][SIDE_NORTH]),
    .psm_n_in_valid      (in_valid[NET_PSM][4][SIDE_NORTH]),
    .psm_n_in_credit     (in_credit[NET_PSM][4][SIDE_NORTH]),
    .psm_n_out_data      (out_data[NET_PSM][4][SIDE_NORTH]),
    .psm_n_out_tag       (out_tag[NET_PSM][4][SIDE_NORTH]),
    .psm_n_out_valid     (out_valid[NET_PSM][4][SIDE_NORTH]),
    .psm_n_out_credit    (out_credit[NET_PSM][4][SIDE_NORTH]),
    .psm_e_in_data       (in_data[NET_PSM][4][SIDE_EAST]),
    .psm_e_in_tag        (in_tag[NET_PSM][4][SIDE_EAST]),
    .psm_e_in_valid      (in_valid[NET_PSM][4][SIDE_EAST]),
    .psm_e_in_credit     (in_credit[NET_PSM][4][SIDE_EAST]),
    .psm_e_out_data      (out_data[NET_PSM][4][SIDE_EAST]),
    .psm_e_out_tag       (out_tag[NET_PSM][4][SIDE_EAST]),
    .psm_e_out_valid     (out_valid[NET_PSM][4][SIDE_EAST]),
    .psm_e_out_credit    (out_credit[NET_PSM][4][SIDE_EAST]),
    .psm_s_in_data       (in_data[NET_PSM][4][SIDE_SOUTH]),
    .psm_s_in_tag        (in_tag[NET_PSM][4][SIDE_SOUTH]),
    .psm_s_in_valid      (in_valid[NET_PSM][4][SIDE_SOUTH]),
    .psm_s_in_credit     (in_credit[NET_PSM][4][SIDE_SOUTH]),
    .psm_s_out_data      (out_data[NET_PSM][4][SIDE_SOUTH]),
    .psm_s_out_tag       (out_tag[NET_PSM][4][SIDE_SOUTH]),
    .psm_s_out_valid     (out_valid[NET_PSM][4][SIDE_SOUTH]),
    .psm_s_out_credit    (out_credit[NET_PSM][4][SIDE_SOUTH]),
    .psm_w_in_data       (in_data[NET_PSM][4][SIDE_WEST]),
    .psm_w_in_tag        (in_tag[NET_PSM][4][SIDE_WEST]),
    .psm_w_in_valid      (in_valid[NET_PSM][4][SIDE_WEST]),
    .psm_w_in_credit     (in_credit[NET_PSM][4][SIDE_WEST]),
    .psm_w_out_data      (out_data[NET_PSM][4][SIDE_WEST]),
    .psm_w_out_tag       (out_tag[NET_PSM][4][SIDE_WEST]),
    .psm_w_out_valid     (out_valid[NET_PSM][4][SIDE_WEST]),
    .psm_w_out_credit    (out_credit[NET_PSM][4][SIDE_WEST])
  );

  npu_tile u_tile_r1c1 (
    .clk                 (clk_array),
    .rst_n               (tile_reset_n[5]),
    .tile_row            (1'b1),
    .tile_col            (2'd1),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[1][1]),
    .scan_out            (scan_chain[1][2]),
    .act_n_in_data       (in_data[NET_ACT][5][SIDE_NORTH]),
    .act_n_in_tag        (in_tag[NET_ACT][5][SIDE_NORTH]),
    .act_n_in_valid      (in_valid[NET_ACT][5][SIDE_NORTH]),
    .act_n_in_credit     (in_credit[NET_ACT][5][SIDE_NORTH]),
    .act_n_out_data      (out_data[NET_ACT][5][SIDE_NORTH]),
    .act_n_out_tag       (out_tag[NET_ACT][5][SIDE_NORTH]),
    .act_n_out_valid     (out_valid[NET_ACT][5][SIDE_NORTH]),
    .act_n_out_credit    (out_credit[NET_ACT][5][SIDE_NORTH]),
    .act_e_in_data       (in_data[NET_ACT][5][SIDE_EAST]),
    .act_e_in_tag        (in_tag[NET_ACT][5][SIDE_EAST]),
    .act_e_in_valid      (in_valid[NET_ACT][5][SIDE_EAST]),
    .act_e_in_credit     (in_credit[NET_ACT][5][SIDE_EAST]),
    .act_e_out_data      (out_data[NET_ACT][5][SIDE_EAST]),
    .act_e_out_tag       (out_tag[NET_ACT][5][SIDE_EAST]),
    .act_e_out_valid     (out_valid[NET_ACT][5][SIDE_EAST]),
    .act_e_out_credit    (out_credit[NET_ACT][5][SIDE_EAST]),
    .act_s_in_data       (in_data[NET_ACT][5][SIDE_SOUTH]),
    .act_s_in_tag        (in_tag[NET_ACT][5][SIDE_SOUTH]),
    .act_s_in_valid      (in_valid[NET_ACT][5][SIDE_SOUTH]),
    .act_s_in_credit     (in_credit[NET_ACT][5][SIDE_SOUTH]),
    .act_s_out_data      (out_data[NET_ACT][5][SIDE_SOUTH]),
    .act_s_out_tag       (out_tag[NET_ACT][5][SIDE_SOUTH]),
    .act_s_out_valid     (out_valid[NET_ACT][5][SIDE_SOUTH]),
    .act_s_out_credit    (out_credit[NET_ACT][5][SIDE_SOUTH]),
    .act_w_in_data       (in_data[NET_ACT][5][SIDE_WEST]),
    .act_w_in_tag        (in_tag[NET_ACT][5][SIDE_WEST]),
    .act_w_in_valid      (in_valid[NET_ACT][5][SIDE_WEST]),
    .act_w_in_credit     (in_credit[NET_ACT][5][SIDE_WEST]),
    .act_w_out_data      (out_data[NET_ACT][5][SIDE_WEST]),
    .act_w_out_tag       (out_tag[NET_ACT][5][SIDE_WEST]),
    .act_w_out_valid     (out_valid[NET_ACT][5][SIDE_WEST]),
    .act_w_out_credit    (out_credit[NET_ACT][5][SIDE_WEST]),
    .wgt_n_in_data       (in_data[NET_WGT][5][SIDE_NORTH]),
    .wgt_n_in_tag        (in_tag[NET_WGT][5][SIDE_NORTH]),
    .wgt_n_in_valid      (in_valid[NET_WGT][5][SIDE_NORTH]),
    .wgt_n_in_credit     (in_credit[NET_WGT][5][SIDE_NORTH]),
    .wgt_n_out_data      (out_data[NET_WGT][5][SIDE_NORTH]),
    .wgt_n_out_tag       (out_tag[NET_WGT][5][SIDE_NORTH]),
    .wgt_n_out_valid     (out_valid[NET_WGT][5][SIDE_NORTH]),
    .wgt_n_out_credit    (out_credit[NET_WGT][5][SIDE_NORTH]),
    .wgt_e_in_data       (in_data[NET_WGT][5][SIDE_EAST]),
    .wgt_e_in_tag        (in_tag[NET_WGT][5][SIDE_EAST]),
    .wgt_e_in_valid      (in_valid[NET_WGT][5][SIDE_EAST]),
    .wgt_e_in_credit     (in_credit[NET_WGT][5][SIDE_EAST]),
    .wgt_e_out_data      (out_data[NET_WGT][5][SIDE_EAST]),
    .wgt_e_out_tag       (out_tag[NET_WGT][5][SIDE_EAST]),
    .wgt_e_out_valid     (out_valid[NET_WGT][5][SIDE_EAST]),
    .wgt_e_out_credit    (out_credit[NET_WGT][5][SIDE_EAST]),
    .wgt_s_in_data       (in_data[NET_WGT][5][SIDE_SOUTH]),
    .wgt_s_in_tag        (in_tag[NET_WGT][5][SIDE_SOUTH]),
    .wgt_s_in_valid      (in_valid[NET_WGT][5][SIDE_SOUTH]),
    .wgt_s_in_credit     (in_credit[NET_WGT][5][SIDE_SOUTH]),
    .wgt_s_out_data      (out_data[NET_WGT][5][SIDE_SOUTH]),
    .wgt_s_out_tag       (out_tag[NET_WGT][5][SIDE_SOUTH]),
    .wgt_s_out_valid     (out_valid[NET_WGT][5][SIDE_SOUTH]),
    .wgt_s_out_credit    (out_credit[NET_WGT][5][SIDE_SOUTH]),
    .wgt_w_in_data       (in_data[NET_WGT][5][SIDE_WEST]),
    .wgt_w_in_tag        (in_tag[NET_WGT][5][SIDE_WEST]),
    .wgt_w_in_valid      (in_valid[NET_WGT][5][SIDE_WEST]),
    .wgt_w_in_credit     (in_credit[NET_WGT][5][SIDE_WEST]),
    .wgt_w_out_data      (out_data[NET_WGT][5][SIDE_WEST]),
    .wgt_w_out_tag       (out_tag[NET_WGT][5][SIDE_WEST]),
    .wgt_w_out_valid     (out_valid[NET_WGT][5][SIDE_WEST]),
    .wgt_w_out_credit    (out_credit[NET_WGT][5][SIDE_WEST]),
    .psm_n_in_data       (in_data[NET_PSM][5][SIDE_NORTH]),
    .psm_n_in_tag        (in_tag[NET_PSM][5][SIDE_NORTH]),
    .psm_n_in_valid      (in_valid[NET_PSM][5][SIDE_NORTH]),
    .psm_n_in_credit     (in_credit[NET_PSM][5][SIDE_NORTH]),
    .psm_n_out_data      (out_data[NET_PSM][5][SIDE_NORTH]),
    .psm_n_out_tag       (out_tag[NET_PSM][5][SIDE_NORTH]),
    .psm_n_out_valid     (out_valid[NET_PSM][5][SIDE_NORTH]),
    .psm_n_out_credit    (out_credit[NET_PSM][5][SIDE_NORTH]),
    .psm_e_in_data       (in_data[NET_PSM][5][SIDE_EAST]),
    .psm_e_in_tag        (in_tag[NET_PSM][5][SIDE_EAST]),
    .psm_e_in_valid      (in_valid[NET_PSM][5][SIDE_EAST]),
    .psm_e_in_credit     (in_credit[NET_PSM][5][SIDE_EAST]),
    .psm_e_out_data      (out_data[NET_PSM][5][SIDE_EAST]),
    .psm_e_out_tag       (out_tag[NET_PSM][5][SIDE_EAST]),
    .psm_e_out_valid     (out_valid[NET_PSM][5][SIDE_EAST]),
    .psm_e_out_credit    (out_credit[NET_PSM][5][SIDE_EAST]),
    .psm_s_in_data       (in_data[NET_PSM][5][SIDE_SOUTH]),
    .psm_s_in_tag        (in_tag[NET_PSM][5][SIDE_SOUTH]),
    .psm_s_in_valid      (in_valid[NET_PSM][5][SIDE_SOUTH]),
    .psm_s_in_credit     (in_credit[NET_PSM][5][SIDE_SOUTH]),
    .psm_s_out_data      (out_data[NET_PSM][5][SIDE_SOUTH]),
    .psm_s_out_tag       (out_tag[NET_PSM][5][SIDE_SOUTH]),
    .psm_s_out_valid     (out_valid[NET_PSM][5][SIDE_SOUTH]),
    .psm_s_out_credit    (out_credit[NET_PSM][5][SIDE_SOUTH]),
    .psm_w_in_data       (in_data[NET_PSM][5][SIDE_WEST]),
    .psm_w_in_tag        (in_tag[NET_PSM][5][SIDE_WEST]),
    .psm_w_in_valid      (in_valid[NET_PSM][5][SIDE_WEST]),
    .psm_w_in_credit     (in_credit[NET_PSM][5][SIDE_WEST]),
    .psm_w_out_data      (out_data[NET_PSM][5][SIDE_WEST]),
    .psm_w_out_tag       (out_tag[NET_PSM][5][SIDE_WEST]),
    .psm_w_out_valid     (out_valid[NET_PSM][5][SIDE_WEST]),
    .psm_w_out_credit    (out_credit[NET_PSM][5][SIDE_WEST])
  );

  npu_tile u_tile_r1c2 (
    .clk                 (clk_array),
    .rst_n               (tile_reset_n[6]),
    .tile_row            (1'b1),
    .tile_col            (2'd2),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[1][2]),
    .scan_out            (scan_chain[1][3]),
    .act_n_in_data       (in_data[NET_ACT][6][SIDE_NORTH]),
    .act_n_in_tag        (in_tag[NET_ACT][6][SIDE_NORTH]),
    .act_n_in_valid      (in_valid[NET_ACT][6][SIDE_NORTH]),
    .act_n_in_credit     (in_credit[NET_ACT][6][SIDE_NORTH]),
    .act_n_out_data      (out_data[NET_ACT][6][SIDE_NORTH]),
    .act_n_out_tag       (out_tag[NET_ACT][6][SIDE_NORTH]),
    .act_n_out_valid     (out_valid[NET_ACT][6][SIDE_NORTH]),
    .act_n_out_credit    (out_credit[NET_ACT][6][SIDE_NORTH]),
    .act_e_in_data       (in_data[NET_ACT][6][SIDE_EAST]),
    .act_e_in_tag        (in_tag[NET_ACT][6][SIDE_EAST]),
    .act_e_in_valid      (in_valid[NET_ACT][6][SIDE_EAST]),
    .act_e_in_credit     (in_credit[NET_ACT][6][SIDE_EAST]),
    .act_e_out_data      (out_data[NET_ACT][6][SIDE_EAST]),
    .act_e_out_tag       (out_tag[NET_ACT][6][SIDE_EAST]),
    .act_e_out_valid     (out_valid[NET_ACT][6][SIDE_EAST]),
    .act_e_out_credit    (out_credit[NET_ACT][6][SIDE_EAST]),
    .act_s_in_data       (in_data[NET_ACT][6][SIDE_SOUTH]),
    .act_s_in_tag        (in_tag[NET_ACT][6][SIDE_SOUTH]),
    .act_s_in_valid      (in_valid[NET_ACT][6][SIDE_SOUTH]),
    .act_s_in_credit     (in_credit[NET_ACT][6][SIDE_SOUTH]),
    .act_s_out_data      (out_data[NET_ACT][6][SIDE_SOUTH]),
    .act_s_out_tag       (out_tag[NET_ACT][6][SIDE_SOUTH]),
    .act_s_out_valid     (out_valid[NET_ACT][6][SIDE_SOUTH]),
    .act_s_out_credit    (out_credit[NET_ACT][6][SIDE_SOUTH]),
    .act_w_in_data       (in_data[NET_ACT][6][SIDE_WEST]),
    .act_w_in_tag        (in_tag[NET_ACT][6][SIDE_WEST]),
    .act_w_in_valid      (in_valid[NET_ACT][6][SIDE_WEST]),
    .act_w_in_credit     (in_credit[NET_ACT][6][SIDE_WEST]),
    .act_w_out_data      (out_data[NET_ACT][6][SIDE_WEST]),
    .act_w_out_tag       (out_tag[NET_ACT][6][SIDE_WEST]),
    .act_w_out_valid     (out_valid[NET_ACT][6][SIDE_WEST]),
    .act_w_out_credit    (out_credit[NET_ACT][6][SIDE_WEST]),
    .wgt_n_in_data       (in_data[NET_WGT][6][SIDE_NORTH]),
    .wgt_n_in_tag        (in_tag[NET_WGT][6][SIDE_NORTH]),
    .wgt_n_in_valid      (in_valid[NET_WGT][6][SIDE_NORTH]),
    .wgt_n_in_credit     (in_credit[NET_WGT][6][SIDE_NORTH]),
    .wgt_n_out_data      (out_data[NET_WGT][6][SIDE_NORTH]),
    .wgt_n_out_tag       (out_tag[NET_WGT][6][SIDE_NORTH]),
    .wgt_n_out_valid     (out_valid[NET_WGT][6][SIDE_NORTH]),
    .wgt_n_out_credit    (out_credit[NET_WGT][6][SIDE_NORTH]),
    .wgt_e_in_data       (in_data[NET_WGT][6][SIDE_EAST]),
    .wgt_e_in_tag        (in_tag[NET_WGT][6][SIDE_EAST]),
    .wgt_e_in_valid      (in_valid[NET_WGT][6][SIDE_EAST]),
    .wgt_e_in_credit     (in_credit[NET_WGT][6][SIDE_EAST]),
    .wgt_e_out_data      (out_data[NET_WGT][6][SIDE_EAST]),
    .wgt_e_out_tag       (out_tag[NET_WGT][6][SIDE_EAST]),
    .wgt_e_out_valid     (out_valid[NET_WGT][6][SIDE_EAST]),
    .wgt_e_out_credit    (out_credit[NET_WGT][6][SIDE_EAST]),
    .wgt_s_in_data       (in_data[NET_WGT][6][SIDE_SOUTH]),
    .wgt_s_in_tag        (in_tag[NET_WGT][6][SIDE_SOUTH]),
    .wgt_s_in_valid      (in_valid[NET_WGT][6][SIDE_SOUTH]),
    .wgt_s_in_credit     (in_credit[NET_WGT][6][SIDE_SOUTH]),
    .wgt_s_out_data      (out_data[NET_WGT][6][SIDE_SOUTH]),
    .wgt_s_out_tag       (out_tag[NET_WGT][6][SIDE_SOUTH]),
    .wgt_s_out_valid     (out_valid[NET_WGT][6][SIDE_SOUTH]),
    .wgt_s_out_credit    (out_credit[NET_WGT][6][SIDE_SOUTH]),
    .wgt_w_in_data       (in_data[NET_WGT][6][SIDE_WEST]),
    .wgt_w_in_tag        (in_tag[NET_WGT][6][SIDE_WEST]),
    .wgt_w_in_valid      (in_valid[NET_WGT][6][SIDE_WEST]),
    .wgt_w_in_credit     (in_credit[NET_WGT][6][SIDE_WEST]),
    .wgt_w_out_data      (out_data[NET_WGT][6][SIDE_WEST]),
    .wgt_w_out_tag       (out_tag[NET_WGT][6][SIDE_WEST]),
    .wgt_w_out_valid     (out_valid[NET_WGT][6][SIDE_WEST]),
    .wgt_w_out_credit    (out_credit[NET_WGT][6][SIDE_WEST]),
    .psm_n_in_data       (in_data[NET_PSM][6][SIDE_NORTH]),
    .psm_n_in_tag        (in_tag[NET_PSM][6][SIDE_NORTH]),
    .psm_n_in_valid      (in_valid[NET_PSM][6][SIDE_NORTH]),
    .psm_n_in_credit     (in_credit[NET_PSM][6][SIDE_NORTH]),
    .psm_n_out_data      (out_data[NET_PSM][6][SIDE_NORTH]),
    .psm_n_out_tag       (out_tag[NET_PSM][6][SIDE_NORTH]),
    .psm_n_out_valid     (out_valid[NET_PSM][6][SIDE_NORTH]),
    .psm_n_out_credit    (out_credit[NET_PSM][6][SIDE_NORTH]),
    .psm_e_in_data       (in_data[NET_PSM][6][SIDE_EAST]),
    .psm_e_in_tag        (in_tag[NET_PSM][6][SIDE_EAST]),
    .psm_e_in_valid      (in_valid[NET_PSM][6][SIDE_EAST]),
    .psm_e_in_credit     (in_credit[NET_PSM][6][SIDE_EAST]),
    .psm_e_out_data      (out_data[NET_PSM][6][SIDE_EAST]),
    .psm_e_out_tag       (out_tag[NET_PSM][6][SIDE_EAST]),
    .psm_e_out_valid     (out_valid[NET_PSM][6][SIDE_EAST]),
    .psm_e_out_credit    (out_credit[NET_PSM][6][SIDE_EAST]),
    .psm_s_in_data       (in_data[NET_PSM][6][SIDE_SOUTH]),
    .psm_s_in_tag        (in_tag[NET_PSM][6][SIDE_SOUTH]),
    .psm_s_in_valid      (in_valid[NET_PSM][6][SIDE_SOUTH]),
    .psm_s_in_credit     (in_credit[NET_PSM][6][SIDE_SOUTH]),
    .psm_s_out_data      (out_data[NET_PSM][6][SIDE_SOUTH]),
    .psm_s_out_tag       (out_tag[NET_PSM][6][SIDE_SOUTH]),
    .psm_s_out_valid     (out_valid[NET_PSM][6][SIDE_SOUTH]),
    .psm_s_out_credit    (out_credit[NET_PSM][6][SIDE_SOUTH]),
    .psm_w_in_data       (in_data[NET_PSM][6][SIDE_WEST]),
    .psm_w_in_tag        (in_tag[NET_PSM][6][SIDE_WEST]),
    .psm_w_in_valid      (in_valid[NET_PSM][6][SIDE_WEST]),
    .psm_w_in_credit     (in_credit[NET_PSM][6][SIDE_WEST]),
    .psm_w_out_data      (out_data[NET_PSM][6][SIDE_WEST]),
    .psm_w_out_tag       (out_tag[NET_PSM][6][SIDE_WEST]),
    .psm_w_out_valid     (out_valid[NET_PSM][6][SIDE_WEST]),
    .psm_w_out_credit    (out_credit[NET_PSM][6][SIDE_WEST])
  );

  npu_tile u_tile_r1c3 (
    .clk                 (clk_array),
    .rst_n               (tile_reset_n[7]),
    .tile_row            (1'b1),
    .tile_col            (2'd3),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[1][3]),
    .scan_out            (scan_chain[1][4]),
    .act_n_in_data       (in_data[NET_ACT][7][SIDE_NORTH]),
    .act_n_in_tag        (in_tag[NET_ACT][7][SIDE_NORTH]),
    .act_n_in_valid      (in_valid[NET_ACT][7][SIDE_NORTH]),
    .act_n_in_credit     (in_credit[NET_ACT][7][SIDE_NORTH]),
    .act_n_out_data      (out_data[NET_ACT][7][SIDE_NORTH]),
    .act_n_out_tag       (out_tag[NET_ACT][7][SIDE_NORTH]),
    .act_n_out_valid     (out_valid[NET_ACT][7][SIDE_NORTH]),
    .act_n_out_credit    (out_credit[NET_ACT][7][SIDE_NORTH]),
    .act_e_in_data       (in_data[NET_ACT][7][SIDE_EAST]),
    .act_e_in_tag        (in_tag[NET_ACT][7][SIDE_EAST]),
    .act_e_in_valid      (in_valid[NET_ACT][7][SIDE_EAST]),
    .act_e_in_credit     (in_credit[NET_ACT][7][SIDE_EAST]),
    .act_e_out_data      (out_data[NET_ACT][7][SIDE_EAST]),
    .act_e_out_tag       (out_tag[NET_ACT][7][SIDE_EAST]),
    .act_e_out_valid     (out_valid[NET_ACT][7][SIDE_EAST]),
    .act_e_out_credit    (out_credit[NET_ACT][7][SIDE_EAST]),
    .act_s_in_data       (in_data[NET_ACT][7][SIDE_SOUTH]),
    .act_s_in_tag        (in_tag[NET_ACT][7][SIDE_SOUTH]),
    .act_s_in_valid      (in_valid[NET_ACT][7][SIDE_SOUTH]),
    .act_s_in_credit     (in_credit[NET_ACT][7][SIDE_SOUTH]),
    .act_s_out_data      (out_data[NET_ACT][7][SIDE_SOUTH]),
    .act_s_out_tag       (out_tag[NET_ACT][7][SIDE_SOUTH]),
    .act_s_out_valid     (out_valid[NET_ACT][7][SIDE_SOUTH]),
    .act_s_out_credit    (out_credit[NET_ACT][7][SIDE_SOUTH]),
    .act_w_in_data       (in_data[NET_ACT][7][SIDE_WEST]),
    .act_w_in_tag        (in_tag[NET_ACT][7][SIDE_WEST]),
    .act_w_in_valid      (in_valid[NET_ACT][7][SIDE_WEST]),
    .act_w_in_credit     (in_credit[NET_ACT][7][SIDE_WEST]),
    .act_w_out_data      (out_data[NET_ACT][7][SIDE_WEST]),
    .act_w_out_tag       (out_tag[NET_ACT][7][SIDE_WEST]),
    .act_w_out_valid     (out_valid[NET_ACT][7][SIDE_WEST]),
    .act_w_out_credit    (out_credit[NET_ACT][7][SIDE_WEST]),
    .wgt_n_in_data       (in_data[NET_WGT][7][SIDE_NORTH]),
    .wgt_n_in_tag        (in_tag[NET_WGT][7][SIDE_NORTH]),
    .wgt_n_in_valid      (in_valid[NET_WGT][7][SIDE_NORTH]),
    .wgt_n_in_credit     (in_credit[NET_WGT][7][SIDE_NORTH]),
    .wgt_n_out_data      (out_data[NET_WGT][7][SIDE_NORTH]),
    .wgt_n_out_tag       (out_tag[NET_WGT][7][SIDE_NORTH]),
    .wgt_n_out_valid     (out_valid[NET_WGT][7][SIDE_NORTH]),
    .wgt_n_out_credit    (out_credit[NET_WGT][7][SIDE_NORTH]),
    .wgt_e_in_data       (in_data[NET_WGT][7][SIDE_EAST]),
    .wgt_e_in_tag        (in_tag[NET_WGT][7][SIDE_EAST]),
    .wgt_e_in_valid      (in_valid[NET_WGT][7][SIDE_EAST]),
    .wgt_e_in_credit     (in_credit[NET_WGT][7][SIDE_EAST]),
    .wgt_e_out_data      (out_data[NET_WGT][7][SIDE_EAST]),
    .wgt_e_out_tag       (out_tag[NET_WGT][7][SIDE_EAST]),
    .wgt_e_out_valid     (out_valid[NET_WGT][7][SIDE_EAST]),
    .wgt_e_out_credit    (out_credit[NET_WGT][7][SIDE_EAST]),
    .wgt_s_in_data       (in_data[NET_WGT][7][SIDE_SOUTH]),
    .wgt_s_in_tag        (in_tag[NET_WGT][7][SIDE_SOUTH]),
    .wgt_s_in_valid      (in_valid[NET_WGT][7][SIDE_SOUTH]),
    .wgt_s_in_credit     (in_credit[NET_WGT][7][SIDE_SOUTH]),
    .wgt_s_out_data      (out_data[NET_WGT][7][SIDE_SOUTH]),
    .wgt_s_out_tag       (out_tag[NET_WGT][7][SIDE_SOUTH]),
    .wgt_s_out_valid     (out_valid[NET_WGT][7][SIDE_SOUTH]),
    .wgt_s_out_credit    (out_credit[NET_WGT][7][SIDE_SOUTH]),
    .wgt_w_in_data       (in_data[NET_WGT][7][SIDE_WEST]),
    .wgt_w_in_tag        (in_tag[NET_WGT][7][SIDE_WEST]),
    .wgt_w_in_valid      (in_valid[NET_WGT][7][SIDE_WEST]),
    .wgt_w_in_credit     (in_credit[NET_WGT][7][SIDE_WEST]),
    .wgt_w_out_data      (out_data[NET_WGT][7][SIDE_WEST]),
    .wgt_w_out_tag       (out_tag[NET_WGT][7][SIDE_WEST]),
    .wgt_w_out_valid     (out_valid[NET_WGT][7][SIDE_WEST]),
    .wgt_w_out_credit    (out_credit[NET_WGT][7][SIDE_WEST]),
    .psm_n_in_data       (in_data[NET_PSM][7][SIDE_NORTH]),
    .psm_n_in_tag        (in_tag[NET_PSM][7][SIDE_NORTH]),
    .psm_n_in_valid      (in_valid[NET_PSM][7][SIDE_NORTH]),
    .psm_n_in_credit     (in_credit[NET_PSM][7][SIDE_NORTH]),
    .psm_n_out_data      (out_data[NET_PSM][7][SIDE_NORTH]),
    .psm_n_out_tag       (out_tag[NET_PSM][7][SIDE_NORTH]),
    .psm_n_out_valid     (out_valid[NET_PSM][7][SIDE_NORTH]),
    .psm_n_out_credit    (out_credit[NET_PSM][7][SIDE_NORTH]),
    .psm_e_in_data       (in_data[NET_PSM][7][SIDE_EAST]),
    .psm_e_in_tag        (in_tag[NET_PSM][7][SIDE_EAST]),
    .psm_e_in_valid      (in_valid[NET_PSM][7][SIDE_EAST]),
    .psm_e_in_credit     (in_credit[NET_PSM][7][SIDE_EAST]),
    .psm_e_out_data      (out_data[NET_PSM][7][SIDE_EAST]),
    .psm_e_out_tag       (out_tag[NET_PSM][7][SIDE_EAST]),
    .psm_e_out_valid     (out_valid[NET_PSM][7][SIDE_EAST]),
    .psm_e_out_credit    (out_credit[NET_PSM][7][SIDE_EAST]),
    .psm_s_in_data       (in_data[NET_PSM][7][SIDE_SOUTH]),
    .psm_s_in_tag        (in_tag[NET_PSM][7][SIDE_SOUTH]),
    .psm_s_in_valid      (in_valid[NET_PSM][7][SIDE_SOUTH]),
    .psm_s_in_credit     (in_credit[NET_PSM][7][SIDE_SOUTH]),
    .psm_s_out_data      (out_data[NET_PSM][7][SIDE_SOUTH]),
    .psm_s_out_tag       (out_tag[NET_PSM][7][SIDE_SOUTH]),
    .psm_s_out_valid     (out_valid[NET_PSM][7][SIDE_SOUTH]),
    .psm_s_out_credit    (out_credit[NET_PSM][7][SIDE_SOUTH]),
    .psm_w_in_data       (in_data[NET_PSM][7][SIDE_WEST]),
    .psm_w_in_tag        (in_tag[NET_PSM][7][SIDE_WEST]),
    .psm_w_in_valid      (in_valid[NET_PSM][7][SIDE_WEST]),
    .psm_w_in_credit     (in_credit[NET_PSM][7][SIDE_WEST]),
    .psm_w_out_data      (out_data[NET_PSM][7][SIDE_WEST]),
    .psm_w_out_tag       (out_tag[NET_PSM][7][SIDE_WEST]),
    .psm_w_out_valid     (out_valid[NET_PSM][7][SIDE_WEST]),
    .psm_w_out_credit    (out_credit[NET_PSM][7][SIDE_WEST])
  );

endmodule
