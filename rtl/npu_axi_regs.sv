// AXI4-Lite register file with layer control, status and interrupt.
module npu_axi_regs (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-LITE SLAVE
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

  // CORE SIDE
  input  logic        lock_core,
  input  logic        core_ready,
  input  logic        core_running,
  input  logic        layer_busy,
  input  logic        layer_done,
  input  logic [31:0] layer_cycles,
  output logic        start_request,
  output logic [31:0] pe_word,
  output logic [31:0] buffer_act_word,
  output logic [11:0] buffer_psum_word,
  output logic [5:0]  route_word,
  output logic        ifm_kind,
  output logic [1:0]  ifm_mode,
  output logic [7:0]  group_mask,
  output logic [8:0]  unit_words,
  output logic [19:0] ifm_words,
  output logic        wgt_broadcast,
  output logic [4:0]  out_shift,
  output logic        out_relu,
  output logic [15:0] layer_blocks,
  output logic [7:0]  layer_tiles
);

  // REGISTER MAP
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ID = 10'h002;
  localparam logic [9:0] WORD_CYCLES = 10'h003;
  localparam logic [9:0] WORD_PE_CFG = 10'h004;
  localparam logic [9:0] WORD_BUF_ACT = 10'h005;
  localparam logic [9:0] WORD_BUF_PSUM = 10'h006;
  localparam logic [9:0] WORD_ROUTE = 10'h007;
  localparam logic [9:0] WORD_IFM_CFG = 10'h008;
  localparam logic [9:0] WORD_IFM_COUNT = 10'h009;
  localparam logic [9:0] WORD_WGT_CFG = 10'h00A;
  localparam logic [9:0] WORD_OUT_CFG = 10'h00B;
  localparam logic [9:0] WORD_BLOCKS = 10'h00C;
  localparam logic [9:0] WORD_TILE_MASK = 10'h00D;

  localparam logic [31:0] ID_VALUE = 32'h4E50_5501;

  // implemented bits of each RW register
  localparam logic [31:0] FIELDS_PE_CFG = 32'h0001_00F7;
  localparam logic [31:0] FIELDS_BUF_ACT = 32'hFFFF_FFFF;
  localparam logic [31:0] FIELDS_BUF_PSUM = 32'h0000_0FFF;
  localparam logic [31:0] FIELDS_ROUTE = 32'h0000_003F;
  localparam logic [31:0] FIELDS_IFM_CFG = 32'h01FF_FF07;
  localparam logic [31:0] FIELDS_IFM_COUNT = 32'h000F_FFFF;
  localparam logic [31:0] FIELDS_WGT_CFG = 32'h0000_0001;
  localparam logic [31:0] FIELDS_OUT_CFG = 32'h0000_011F;
  localparam logic [31:0] FIELDS_BLOCKS = 32'h0000_FFFF;
  localparam logic [31:0] FIELDS_TILE_MASK = 32'h0000_00FF;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobe, input logic [31:0] fields);
    logic [31:0] byte_mask;
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((old_value & ~byte_mask) | (data & byte_mask)) & fields;
  endfunction

  logic aw_full;
  logic [9:0] aw_word;
  logic w_full;
  logic [31:0] w_data;
  logic [3:0] w_strobe;
  logic b_pending;
  logic r_pending;
  logic [31:0] read_data;
  logic address_taken;
  logic data_taken;
  logic write_now;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic read_now;
  logic [31:0] read_value;

  logic core_open;
  logic layer_end;
  logic layer_active;

  logic irq_enable;
  logic done_flag;
  logic irq_pulse;
  logic [31:0] cycles_value;
  logic start_write;
  logic done_clear;

  logic [31:0] pe_config;
  logic [31:0] buffer_act_config;
  logic [31:0] buffer_psum_config;
  logic [31:0] route_config;
  logic [31:0] ifm_config;
  logic [31:0] ifm_count;
  logic [31:0] wgt_config;
  logic [31:0] out_config;
  logic [31:0] blocks;
  logic [31:0] tile_mask;

  // WRITE CHANNELS
  // Address and data are taken on their own handshakes, and the register is written at the later of the two.
  // The core-domain term of both readies is registered on this clock, since a core edge halfway through the
  // register cycle would leave it too little of the port's output budget. It follows the core domain through a
  // register reset, and the lock clears it, since its last value before a PLL stop would open the channel at
  // the first edge after the restart.
  always_ff @(posedge clk or negedge lock_core) begin
    if (!lock_core) begin
      core_open <= 1'b0;
    end else begin
      core_open <= core_ready;
    end
  end

  assign s_axi_awready = ~aw_full & ~b_pending & core_open & rst_n;
  assign s_axi_wready = ~w_full & ~b_pending & core_open & rst_n;
  assign address_taken = s_axi_awvalid & s_axi_awready;
  assign data_taken = s_axi_wvalid & s_axi_wready;
  assign write_now = (aw_full | address_taken) & (w_full | data_taken);
  assign write_word = aw_full ? aw_word : s_axi_awaddr[11:2];
  assign write_data = w_full ? w_data : s_axi_wdata;
  assign write_strobe = w_full ? w_strobe : s_axi_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      aw_full <= (aw_full | address_taken) & ~write_now;
      w_full <= (w_full | data_taken) & ~write_now;
      if (write_now) begin
        b_pending <= 1'b1;
      end else if (s_axi_bready) begin
        b_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_taken) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (data_taken) begin
      w_data <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
  end

  assign s_axi_bvalid = b_pending & rst_n;
  assign s_axi_bresp = 2'b00;

  // LAYER CONTROL
  // The sequencer's signals come from the core clock, twice this one and in phase, so they are read directly.
  // The sequencer drops busy as it raises its end pulse, so the pulse keeps the layer active up to the edge
  // that sets DONE. START is taken only while no layer is active.
  assign layer_active = start_request | layer_busy | layer_done;
  assign start_write = write_now & (write_word == WORD_CTRL) & write_strobe[0] & write_data[0];
  assign done_clear = write_now & (write_word == WORD_STATUS) & write_strobe[0] & write_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else if (start_write & ~layer_active) begin
      start_request <= 1'b1;
    end else if (layer_busy | ~core_running) begin
      start_request <= 1'b0;
    end
  end

  // The core logic runs two core cycles into a core reset, and a layer end seen from then until the
  // sequencer has been reset is dropped.
  assign layer_end = layer_done & core_running;

  // The sequencer holds its end pulse for two core cycles, so exactly one edge of this clock sees it.
  // It counts from the core edge after the START write to its own end edge; both ends of CYCLES are edges of
  // this clock, one core cycle before and one or two after, so the count is rounded up to even.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_flag <= 1'b0;
      irq_pulse <= 1'b0;
      cycles_value <= '0;
    end else begin
      if (layer_end) begin
        done_flag <= 1'b1;
      end else if (done_clear) begin
        done_flag <= 1'b0;
      end
      irq_pulse <= layer_end & irq_enable;
      if (layer_end) begin
        cycles_value <= (layer_cycles + 32'd3) & ~32'd1;
      end
    end
  end

  assign irq = irq_pulse & rst_n;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      pe_config <= '0;
      buffer_act_config <= '0;
      buffer_psum_config <= '0;
      route_config <= '0;
      ifm_config <= '0;
      ifm_count <= '0;
      wgt_config <= '0;
      out_config <= '0;
      blocks <= '0;
      tile_mask <= '0;
    end else if (write_now) begin
      case (write_word)
        WORD_CTRL: begin
          if (write_strobe[0]) begin
            irq_enable <= write_data[1];
          end
        end
        WORD_PE_CFG: pe_config <= merge(pe_config, write_data, write_strobe, FIELDS_PE_CFG);
        WORD_BUF_ACT: buffer_act_config <= merge(buffer_act_config, write_data, write_strobe, FIELDS_BUF_ACT);
        WORD_BUF_PSUM: buffer_psum_config <= merge(buffer_psum_config, write_data, write_strobe, FIELDS_BUF_PSUM);
        WORD_ROUTE: route_config <= merge(route_config, write_data, write_strobe, FIELDS_ROUTE);
        WORD_IFM_CFG: ifm_config <= merge(ifm_config, write_data, write_strobe, FIELDS_IFM_CFG);
        WORD_IFM_COUNT: ifm_count <= merge(ifm_count, write_data, write_strobe, FIELDS_IFM_COUNT);
        WORD_WGT_CFG: wgt_config <= merge(wgt_config, write_data, write_strobe, FIELDS_WGT_CFG);
        WORD_OUT_CFG: out_config <= merge(out_config, write_data, write_strobe, FIELDS_OUT_CFG);
        WORD_BLOCKS: blocks <= merge(blocks, write_data, write_strobe, FIELDS_BLOCKS);
        WORD_TILE_MASK: tile_mask <= merge(tile_mask, write_data, write_strobe, FIELDS_TILE_MASK);
        default: begin
        end
      endcase
    end
  end

  assign pe_word = pe_config;
  assign buffer_act_word = buffer_act_config;
  assign buffer_psum_word = buffer_psum_config[11:0];
  assign route_word = route_config[5:0];
  assign ifm_kind = ifm_config[0];
  assign ifm_mode = ifm_config[2:1];
  assign group_mask = ifm_config[15:8];
  assign unit_words = ifm_config[24:16];
  assign ifm_words = ifm_count[19:0];
  assign wgt_broadcast = wgt_config[0];
  assign out_shift = out_config[4:0];
  assign out_relu = out_config[8];
  assign layer_blocks = blocks[15:0];
  assign layer_tiles = tile_mask[7:0];

  // READ CHANNEL
  // A read is decoded from the address pins in its handshake cycle, so it returns the register values
  // from before a write that completes on the same edge.
  assign s_axi_arready = ~r_pending & rst_n;
  assign read_now = s_axi_arvalid & s_axi_arready;

  always_comb begin
    case (s_axi_araddr[11:2])
      WORD_CTRL: read_value = {30'd0, irq_enable, 1'b0};
      WORD_STATUS: read_value = {28'd0, ~core_ready, lock_core, done_flag, layer_active & core_running};
      WORD_ID: read_value = ID_VALUE;
      WORD_CYCLES: read_value = cycles_value;
      WORD_PE_CFG: read_value = pe_config;
      WORD_BUF_ACT: read_value = buffer_act_config;
      WORD_BUF_PSUM: read_value = buffer_psum_config;
      WORD_ROUTE: read_value = route_config;
      WORD_IFM_CFG: read_value = ifm_config;
      WORD_IFM_COUNT: read_value = ifm_count;
      WORD_WGT_CFG: read_value = wgt_config;
      WORD_OUT_CFG: read_value = out_config;
      WORD_BLOCKS: read_value = blocks;
      WORD_TILE_MASK: read_value = tile_mask;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_pending <= 1'b0;
    end else if (read_now) begin
      r_pending <= 1'b1;
    end else if (s_axi_rready) begin
      r_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_data <= read_value;
    end
  end

  assign s_axi_rdata = read_data;
  assign s_axi_rvalid = r_pending & rst_n;
  assign s_axi_rresp = 2'b00;

endmodule
