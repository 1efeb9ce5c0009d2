// Egress: partial-sum links from both rows, requantization to int8, packing and the output stream.
module npu_egress
  import npu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_reset_n,

  // LINKS FROM THE PSM WEST OUTPUTS OF u_tile_r0c0 AND u_tile_r1c0
  input  flit_data_t [TILE_ROWS-1:0]    link_data,
  input  flit_tag_t [TILE_ROWS-1:0]     link_tag,
  input  logic [TILE_ROWS-1:0]          link_valid,
  output logic [TILE_ROWS-1:0]          link_credit,

  // DRAIN INJECTION INTO THEIR PSM WEST INPUTS
  output flit_data_t [TILE_ROWS-1:0]    drain_data,
  output flit_tag_t [TILE_ROWS-1:0]     drain_tag,
  output logic [TILE_ROWS-1:0]          drain_inject_valid,
  input  logic [TILE_ROWS-1:0]          drain_credit,

  // SEQUENCER
  input  logic                          layer_start,
  input  logic [4:0]                    shift,
  input  logic                          relu,
  input  logic                          drain_valid,
  input  logic [2:0]                    drain_tile,
  output logic                          drain_ready,
  output logic                          block_done,
  output logic                          idle,
  output logic                          credits_full,

  // OUTPUT STREAM
  output flit_data_t                    out_data,
  output logic                          out_valid,
  input  logic                          out_ready
);

  // Room for four output words: the port register and three queued words.
  localparam int unsigned QUEUE_WORDS = 3;
  localparam logic [4:0] RESERVE_FLITS = 5'd16;

  logic [TILE_ROWS-1:0] head_valid;
  flit_data_t [TILE_ROWS-1:0] head_data;
  flit_tag_t [TILE_ROWS-1:0] head_tag;
  logic [TILE_ROWS-1:0] head_pop;
  logic [TILE_ROWS-1:0] grant;
  logic last_row;
  logic room;
  logic take;
  flit_data_t taken_data;
  flit_tag_t taken_tag;
  logic [4:0] reserved;

  logic sum_valid;
  logic [1:0][31:0] sum;
  logic round_valid;
  logic [1:0][32:0] rounded;
  logic shift_valid;
  logic [1:0][32:0] shifted;
  logic result_valid;
  logic [1:0][7:0] result;
  logic [32:0] round_bit;

  logic [1:0] pack_count;
  logic [47:0] pack_data;
  logic word_push;
  flit_data_t word_data;

  flit_data_t [QUEUE_WORDS-1:0] queue_data;
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [1:0] queue_count;
  logic queue_push;
  logic queue_pop;
  logic port_valid;
  logic port_take;
  logic port_free;

  logic [TILE_ROWS-1:0] drain_available;
  logic [TILE_ROWS-1:0] drain_full;
  logic [TILE_ROWS-1:0] drain_load;

  // LINK INPUTS
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_link
    npu_flit_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_data    (link_data[row]),
      .in_tag     (link_tag[row]),
      .in_valid   (link_valid[row]),
      .in_credit  (link_credit[row]),
      .head_valid (head_valid[row]),
      .head_data  (head_data[row]),
      .head_tag   (head_tag[row]),
      .head_pop   (head_pop[row])
    );
  end

  // ROW SELECT
  // Only one tile drains at a time, so the round robin between the rows never reorders a block.
  assign grant[0] = head_valid[0] & (~head_valid[1] | last_row);
  assign grant[1] = head_valid[1] & (~head_valid[0] | ~last_row);
  assign room = (reserved < RESERVE_FLITS);
  assign take = |head_valid & room;
  assign head_pop = grant & {TILE_ROWS{room}};
  assign taken_data = grant[1] ? head_data[1] : head_data[0];
  assign taken_tag = grant[1] ? head_tag[1] : head_tag[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_row <= 1'b0;
      block_done <= 1'b0;
    end else begin
      if (take) begin
        last_row <= grant[1];
      end
      block_done <= take & tag_last(taken_tag);
    end
  end

  // Every flit taken reserves its two bytes of output space until its word leaves the port.
  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(take) - (port_take ? 5'd4 : 5'd0);
    end
  end

  // SUM REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sum[0] <= taken_data[31:0];
      sum[1] <= taken_data[63:32];
    end
  end

  // ROUNDING
  assign round_bit = (shift == 5'd0) ? 33'd0 : (33'd1 << (shift - 5'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      rounded[0] <= {sum[0][31], sum[0]} + round_bit;
      rounded[1] <= {sum[1][31], sum[1]} + round_bit;
    end
  end

  // SHIFT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      shifted[0] <= $signed(rounded[0]) >>> shift;
      shifted[1] <= $signed(rounded[1]) >>> shift;
    end
  end

  // RELU AND SATURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      result[0] <= saturate(shifted[0], relu);
      result[1] <= saturate(shifted[1], relu);
    end
  end

  function automatic logic [7:0] saturate(input logic signed [32:0] value, input logic clamp_negative);
    logic negative;
    logic fits;
    negative = value[32];
    fits = (value[32:7] == {26{value[32]}});
    if (negative && clamp_negative) begin
      return 8'h00;
    end
    if (!fits) begin
      return negative ? 8'h80 : 8'h7F;
    end
    return value[7:0];
  endfunction

  // PACKING
  // The first result of the layer goes to byte 0, lane 0 of a flit ahead of lane 1.
  assign word_push = result_valid & (pack_count == 2'd3);
  assign word_data = {result[1], result[0], pack_data};

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      pack_count <= '0;
    end else if (result_valid) begin
      pack_count <= pack_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (pack_count)
        2'd0: pack_data[15:0] <= {result[1], result[0]};
        2'd1: pack_data[31:16] <= {result[1], result[0]};
        2'd2: pack_data[47:32] <= {result[1], result[0]};
        default: begin
        end
      endcase
    end
  end

  // OUTPUT QUEUE AND PORT REGISTER
  assign port_take = port_valid & out_ready;
  assign port_free = ~port_valid | port_take;
  assign queue_pop = port_free & (queue_count != 2'd0);
  assign queue_push = word_push & ~(port_free & (queue_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      port_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_WORDS - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      if (queue_push) begin
        queue_write <= (queue_write == 2'(QUEUE_WORDS - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (port_free) begin
        port_valid <= (queue_count != 2'd0) | word_push;
      end
    end
  end

  // Every word is written at the write pointer, and the pointer only moves when the word was not taken straight into
  // the port register. This keeps out_ready off the queue's storage enables (run route-top-seventh: 44 of its
  // endpoints at SS missed setup), and the slot is always free: the reservation caps the words in flight at the port
  // register and the three queued words, and a bypassed word finds the queue empty.
  always_ff @(posedge clk) begin
    if (word_push) begin
      queue_data[queue_write] <= word_data;
    end
    if (port_free) begin
      out_data <= (queue_count != 2'd0) ? queue_data[queue_read] : word_data;
    end
  end

  // The port valid drops with the core synchronizer, one cycle ahead of this unit's own registered reset.
  assign out_valid = port_valid & port_reset_n;

  assign idle = ~|head_valid & ~sum_valid & ~round_valid & ~shift_valid & ~result_valid & (queue_count == 2'd0)
                & ~port_valid;

  // DRAIN INJECTION
  assign drain_ready = drain_available[drain_tile[2]];

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_drain
    logic [7:0] dest;

    assign drain_load[row] = drain_valid & drain_ready & (drain_tile[2] == 1'(row));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_inject_valid[row] <= 1'b0;
      end else begin
        drain_inject_valid[row] <= drain_load[row];
      end
    end

    always_ff @(posedge clk) begin
      if (drain_load[row]) begin
        dest <= 8'b1 << drain_tile;
      end
    end

    assign drain_data[row] = '0;
    assign drain_tag[row] = make_tag(KIND_DRAIN, 1'b0, dest, 4'h0);

    npu_credit_counter u_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .send      (drain_load[row]),
      .credit    (drain_credit[row]),
      .available (drain_available[row]),
      .full      (drain_full[row])
    );
  end

  assign credits_full = &drain_full;

endmodule
