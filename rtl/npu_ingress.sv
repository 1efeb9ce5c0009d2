// Stream ingress: port register, flit conversion and injection into the column-0 tiles of both rows.
module npu_ingress
  import npu_pkg::*;
#(
  parameter bit WEIGHT_STREAM = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_reset_n,

  // STREAM PORT
  input  flit_data_t                    in_data,
  input  logic                          in_valid,
  output logic                          in_ready,

  // LAYER
  input  logic                          layer_start,
  input  logic                          layer_open,
  input  logic [7:0]                    tile_mask,
  input  logic                          ifm_kind,
  input  logic [1:0]                    ifm_mode,
  input  logic [7:0]                    group_mask,
  input  logic [8:0]                    unit_words,
  input  logic [19:0]                   word_count,
  input  logic                          wgt_broadcast,
  output logic                          done,

  // CONFIGURATION FLITS
  input  logic                          config_valid,
  input  flit_data_t                    config_data,
  input  flit_tag_t                     config_tag,
  output logic                          config_ready,

  // INJECTION INTO THE WEST INPUTS OF u_tile_r0c0 AND u_tile_r1c0
  output flit_data_t [TILE_ROWS-1:0]    inject_data,
  output flit_tag_t [TILE_ROWS-1:0]     inject_tag,
  output logic [TILE_ROWS-1:0]          inject_valid,
  input  logic [TILE_ROWS-1:0]          inject_credit,
  output logic                          credits_full
);

  localparam int unsigned PE_W = $clog2(PES_PER_TILE);
  localparam logic [PE_W-1:0] LAST_PE = PE_W'(PES_PER_TILE - 1);

  // lowest set bit of a tile mask at or above a given tile, bit 3 set when there is none
  function automatic logic [3:0] next_tile(input logic [7:0] mask, input logic [3:0] from);
    logic [3:0] found;
    found = 4'b1000;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (mask[t] && (4'(t) >= from)) begin
        found = 4'(t);
      end
    end
    return found;
  endfunction

  function automatic logic [7:0] tile_bit(input logic [2:0] tile);
    return 8'b1 << tile;
  endfunction

  logic ready;
  logic accept;
  logic push;
  flit_tag_t push_tag;
  logic more_after;
  logic stream_finished;

  flit_data_t [1:0] slot_data;
  flit_tag_t [1:0] slot_tag;
  logic [1:0] slot_count;
  logic [1:0] slot_count_next;
  logic pop;
  logic write_first;
  logic write_second;

  logic use_config;
  logic candidate;
  flit_data_t send_data;
  flit_tag_t send_tag;
  logic [7:0] send_dest;
  logic [TILE_ROWS-1:0] row_needed;
  logic [TILE_ROWS-1:0] row_available;
  logic [TILE_ROWS-1:0] row_full;
  logic can_send;
  logic send;
  logic [TILE_ROWS-1:0] row_load;

  // The port ready drops with the core synchronizer, one cycle ahead of this unit's own registered reset.
  assign in_ready = ready & port_reset_n;
  assign accept = in_valid & in_ready;

  // FLIT CONVERSION
  if (WEIGHT_STREAM) begin : g_weights
    // A header word gives the length of the next PE's list and is consumed here. Its length is not tested for 0,
    // which the stream never carries, so the port's data bits stay out of the list control.
    logic header_expected;
    logic [6:0] flits_left;
    logic [PE_W-1:0] list_pe;
    logic [2:0] list_tile;
    logic all_sent;
    logic list_ends;
    logic last_list;
    logic [3:0] following_tile;
    logic [3:0] first_tile;
    // Kept apart in synthesis for the same reason as the activation counts below.
    (* keep *) logic [6:0] flits_left_less;

    assign first_tile = next_tile(tile_mask, 4'd0);
    assign following_tile = next_tile(tile_mask, {1'b0, list_tile} + 4'd1);
    assign flits_left_less = flits_left - 7'd1;
    assign list_ends = ~header_expected & (flits_left == 7'd1);
    assign last_list = (list_pe == LAST_PE) && (wgt_broadcast || following_tile[3]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_expected <= 1'b1;
        flits_left <= '0;
        list_pe <= '0;
        list_tile <= '0;
        all_sent <= 1'b1;
      end else if (layer_start) begin
        header_expected <= 1'b1;
        list_pe <= '0;
        list_tile <= first_tile[2:0];
        all_sent <= ~wgt_broadcast & first_tile[3];
      end else if (accept) begin
        if (header_expected) begin
          flits_left <= in_data[6:0];
        end else begin
          flits_left <= flits_left_less;
        end
        header_expected <= list_ends;
        if (list_ends) begin
          if (list_pe == LAST_PE) begin
            list_pe <= '0;
            if (last_list) begin
              all_sent <= 1'b1;
            end else begin
              list_tile <= following_tile[2:0];
            end
          end else begin
            list_pe <= list_pe + 1'b1;
          end
        end
      end
    end

    assign push = accept & ~header_expected;
    assign push_tag = make_tag(KIND_WGT, flits_left == 7'd1, wgt_broadcast ? tile_mask : tile_bit(list_tile),
                               4'(list_pe));
    assign more_after = ~(all_sent | (accept & list_ends & last_list));
    assign stream_finished = all_sent;

  end else begin : g_activations
    logic [19:0] words_left;
    // The counts' next values are kept apart in synthesis, so that the late accept from the port selects them at the
    // registers instead of entering the carry chains (run route-top-seventh: 335 ps of cells from ifm_in_valid to
    // words_left).
    (* keep *) logic [19:0] words_left_less;
    (* keep *) logic [8:0] tile_words_more;
    (* keep *) logic [PE_W-1:0] word_pe_next;
    logic [PE_W-1:0] word_pe;
    logic [2:0] unicast_tile;
    logic [8:0] tile_words;
    logic [3:0] first_tile;
    logic [3:0] following_tile;
    logic [2:0] wrapped_tile;
    logic [7:0] dest;
    logic [3:0] unit;

    assign first_tile = next_tile(tile_mask, 4'd0);
    assign following_tile = next_tile(tile_mask, {1'b0, unicast_tile} + 4'd1);
    assign wrapped_tile = following_tile[3] ? first_tile[2:0] : following_tile[2:0];
    assign words_left_less = words_left - 20'd1;
    assign tile_words_more = tile_words + 9'd1;
    assign word_pe_next = (word_pe == LAST_PE) ? '0 : word_pe + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        words_left <= '0;
        word_pe <= '0;
        unicast_tile <= '0;
        tile_words <= '0;
      end else if (layer_start) begin
        words_left <= word_count;
        word_pe <= '0;
        unicast_tile <= first_tile[2:0];
        tile_words <= '0;
      end else if (accept) begin
        words_left <= words_left_less;
        word_pe <= word_pe_next;
        // unit_words of 0 counts as 512
        if (tile_words == unit_words - 9'd1) begin
          tile_words <= '0;
          unicast_tile <= wrapped_tile;
        end else begin
          tile_words <= tile_words_more;
        end
      end
    end

    always_comb begin
      dest = 8'hFF;
      unit = UNIT_ALL_PES;
      case (ifm_mode)
        IFM_GROUP: dest = group_mask;
        IFM_INTERLEAVE: unit = 4'(word_pe);
        IFM_UNICAST: dest = first_tile[3] ? 8'h00 : tile_bit(unicast_tile);
        default: begin
        end
      endcase
      if (ifm_kind) begin
        unit = 4'h0;
      end
    end

    assign push = accept;
    assign push_tag = make_tag(ifm_kind ? KIND_ABUF : KIND_ACT, 1'b0, dest, unit);
    assign more_after = accept ? (words_left != 20'd1) : (words_left != 20'd0);
    assign stream_finished = (words_left == 20'd0);

  end

  // INGRESS REGISTER AND SKID
  // The port ready is registered, so a second slot takes the word that arrives while the first waits.
  assign slot_count_next = slot_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      ready <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      ready <= layer_open & more_after & (slot_count_next <= 2'd1);
    end
  end

  // The port word is written into the slot that is free at the end of the cycle whether it is accepted or not, and
  // only the count takes the accept, so that the late accept from the port drives no slot register's enable (run
  // route-top-eighth: 75 of the 80 setup misses at SS, from ifm_in_valid, ended at the slot registers). A word that
  // is not accepted lies in a slot that the count leaves out, and the next write or the next word overwrites it.
  assign write_first = (slot_count == 2'd0) | ((slot_count == 2'd1) & pop);
  assign write_second = (slot_count == 2'd1) & ~pop;

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_data[0] <= slot_data[1];
      slot_tag[0] <= slot_tag[1];
    end
    if (write_first) begin
      slot_data[0] <= in_data;
      slot_tag[0] <= push_tag;
    end
    if (write_second) begin
      slot_data[1] <= in_data;
      slot_tag[1] <= push_tag;
    end
  end

  assign done = stream_finished & (slot_count == 2'd0);

  // ROW FORK
  // A flit enters the rows that its mask names, all in one cycle or not at all, and a flit for no tile is dropped.
  assign use_config = config_valid;
  assign candidate = use_config | (slot_count != 2'd0);
  assign send_data = use_config ? config_data : slot_data[0];
  assign send_tag = use_config ? config_tag : slot_tag[0];
  assign send_dest = tag_dest(send_tag);
  assign row_needed[0] = |send_dest[3:0];
  assign row_needed[1] = |send_dest[7:4];
  assign can_send = &(~row_needed | row_available);
  assign send = candidate & can_send;
  assign row_load = row_needed & {TILE_ROWS{send}};
  assign pop = send & ~use_config & (slot_count != 2'd0);
  assign config_ready = can_send;

  // INJECTION REGISTERS
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inject_valid[row] <= 1'b0;
      end else begin
        inject_valid[row] <= row_load[row];
      end
    end

    always_ff @(posedge clk) begin
      if (row_load[row]) begin
        inject_data[row] <= send_data;
        inject_tag[row] <= send_tag;
      end
    end

    npu_credit_counter u_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .send      (row_load[row]),
      .credit    (inject_credit[row]),
      .available (row_available[row]),
      .full      (row_full[row])
    );
  end

  assign credits_full = &row_full;

endmodule
