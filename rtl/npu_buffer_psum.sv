// Partial-sum half of the buffer slice, accumulating PE sums into two banks and draining them.
module npu_buffer_psum
  import npu_pkg::*;
(
  input  logic                    clk,
  input  logic                    clear,            // reset or psum configuration

  // configuration
  input  logic [6:0]              block_jobs_m1,
  input  logic                    sum_pes,
  input  logic [2:0]              lg_m0,
  input  logic                    psum_enable,

  // PSUM flits
  input  logic                    psum_write,
  input  logic [63:0]             psum_data,
  input  logic [15:0]             psum_tag,
  output logic [PES_PER_TILE-1:0] psum_space,

  // drain register
  input  logic                    drain_write,
  output logic                    drain_space,

  // OUT flits
  output logic                    out_valid,
  output logic [63:0]             out_data,
  output logic [15:0]             out_tag,
  input  logic                    out_ready
);

  localparam int unsigned PE_W = $clog2(PES_PER_TILE);

  // CLEAR SEQUENCE
  logic       clearing;
  logic [6:0] clear_index;

  // Both banks are written to zero word by word after reset and after a psum configuration.
  always_ff @(posedge clk) begin
    if (clear) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // BLOCK BOOKKEEPING
  logic [PE_W-1:0]         arrival_pe;
  logic                    arrival;
  logic                    arrival_job_end;
  logic [6:0]              job_count [PES_PER_TILE];
  logic [PES_PER_TILE-1:0] pe_bank;
  logic [PES_PER_TILE-1:0] pe_bank_next;
  logic [PES_PER_TILE-1:0] block_end;         // PE sends the last flit of its block
  logic [PES_PER_TILE-1:0] done0;             // PE has sent its whole block to bank 0
  logic [PES_PER_TILE-1:0] done1;
  logic [PES_PER_TILE-1:0] done0_set;
  logic [PES_PER_TILE-1:0] done1_set;
  logic [PES_PER_TILE-1:0] done0_next;
  logic [PES_PER_TILE-1:0] done1_next;
  logic [1:0]              bank_complete;
  logic [1:0]              bank_complete_next;
  logic                    drain_free;        // drained bank is released
  logic                    drain_bank;

  assign arrival = psum_write && psum_enable;
  assign arrival_pe = PE_W'(tag_unit(psum_tag));
  assign arrival_job_end = arrival && tag_last(psum_tag);

  always_comb begin
    for (int p = 0; p < PES_PER_TILE; p++) begin
      block_end[p] = arrival_job_end && (arrival_pe == PE_W'(p)) && (job_count[p] == block_jobs_m1);
    end
  end

  assign pe_bank_next = pe_bank ^ block_end;
  assign done0_set = done0 | (block_end & ~pe_bank);
  assign done1_set = done1 | (block_end & pe_bank);
  assign done0_next = (&done0_set) ? '0 : done0_set;
  assign done1_next = (&done1_set) ? '0 : done1_set;
  assign bank_complete_next[0] = (&done0_set) || (bank_complete[0] && !(drain_free && !drain_bank));
  assign bank_complete_next[1] = (&done1_set) || (bank_complete[1] && !(drain_free && drain_bank));

  always_ff @(posedge clk) begin
    if (clear) begin
      pe_bank <= '0;
      done0 <= '0;
      done1 <= '0;
      bank_complete <= '0;
      psum_space <= '0;
    end else begin
      pe_bank <= pe_bank_next;
      done0 <= done0_next;
      done1 <= done1_next;
      bank_complete <= bank_complete_next;
      for (int p = 0; p < PES_PER_TILE; p++) begin
        if (!psum_enable) begin
          psum_space[p] <= !clearing;
        end else if (pe_bank_next[p]) begin
          psum_space[p] <= !clearing && !bank_complete_next[1] && !done1_next[p];
        end else begin
          psum_space[p] <= !clearing && !bank_complete_next[0] && !done0_next[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PES_PER_TILE; p++) begin
      if (clear) begin
        job_count[p] <= '0;
      end else if (arrival_job_end && (arrival_pe == PE_W'(p))) begin
        job_count[p] <= (job_count[p] == block_jobs_m1) ? 7'd0 : job_count[p] + 7'd1;
      end
    end
  end

  // ARRIVAL REGISTER
  logic            flit_valid;
  logic [63:0]     flit_data;
  logic [2:0]      flit_pair;
  logic [PE_W-1:0] flit_pe;
  logic [6:0]      flit_job;
  logic            flit_bank;

  always_ff @(posedge clk) begin
    if (clear) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      flit_data <= psum_data;
      flit_pair <= 3'(tag_dest(psum_tag));
      flit_pe <= arrival_pe;
      flit_job <= job_count[arrival_pe];
      flit_bank <= pe_bank[arrival_pe];
    end
  end

  // SUM ADDRESS
  logic [9:0]  block_index;
  logic [7:0]  sum_index;
  logic        single_sum;              // M0 = 1, one lane per flit

  assign block_index = sum_pes ? 10'(flit_job) : 10'(flit_job) * 10'(PES_PER_TILE) + 10'(flit_pe);
  assign sum_index = 8'(block_index << lg_m0) + {4'd0, flit_pair, 1'b0};
  assign single_sum = lg_m0 == 3'd0;

  logic        read_valid;
  logic        read_bank;
  logic [6:0]  read_word;
  logic [1:0]  read_lanes;
  logic [31:0] read_addend0;
  logic [31:0] read_addend1;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid) begin
      read_bank <= flit_bank;
      read_word <= sum_index[7:1];
      read_lanes <= single_sum ? {sum_index[0], !sum_index[0]} : 2'b11;
      read_addend0 <= flit_data[31:0];
      read_addend1 <= single_sum ? flit_data[31:0] : flit_data[63:32];
    end
  end

  // ADD STAGE
  logic        add_valid;
  logic        add_bank;
  logic [6:0]  add_word;
  logic [1:0]  add_lanes;
  logic [31:0] add_addend0;
  logic [31:0] add_addend1;
  logic [63:0] memory_read_data [2];
  logic [63:0] old_word;
  logic [63:0] new_word;
  logic        last_valid;              // word written back at the end of this cycle
  logic        last_bank;
  logic [6:0]  last_word;
  logic [63:0] last_data;
  logic        older_valid;             // word written back on the read's own clock edge
  logic        older_bank;
  logic [6:0]  older_word;
  logic [63:0] older_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      add_bank <= read_bank;
      add_word <= read_word;
      add_lanes <= read_lanes;
      add_addend0 <= read_addend0;
      add_addend1 <= read_addend1;
    end
  end

  // The macro read misses the two write-backs that are still ahead of it, so they are forwarded.
  always_comb begin
    if (last_valid && (last_bank == add_bank) && (last_word == add_word)) begin
      old_word = last_data;
    end else if (older_valid && (older_bank == add_bank) && (older_word == add_word)) begin
      old_word = older_data;
    end else begin
      old_word = memory_read_data[add_bank];
    end
  end

  assign new_word[31:0] = add_lanes[0] ? old_word[31:0] + add_addend0 : old_word[31:0];
  assign new_word[63:32] = add_lanes[1] ? old_word[63:32] + add_addend1 : old_word[63:32];

  always_ff @(posedge clk) begin
    if (clear) begin
      last_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      last_valid <= add_valid;
      older_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      last_bank <= add_bank;
      last_word <= add_word;
      last_data <= new_word;
    end
    older_bank <= last_bank;
    older_word <= last_word;
    older_data <= last_data;
  end

  // DRAIN
  logic       drain_pending;
  logic       drain_bank_quiet;
  logic       drain_issue;
  logic       drain_issued_all;
  logic [6:0] drain_word;
  logic       drain_last;
  logic       drain_can_issue;
  logic [6:0] words_m1;
  logic [13:0] block_sums;
  logic       zero_valid;
  logic       zero_last;
  logic [6:0] zero_word;

  // Words per block, from the static configuration.
  assign block_sums = (sum_pes ? 14'(block_jobs_m1) + 14'd1 : (14'(block_jobs_m1) + 14'd1) * 14'(PES_PER_TILE))
                      << lg_m0;

  always_ff @(posedge clk) begin
    words_m1 <= 7'((block_sums + 14'd1) >> 1) - 7'd1;
  end

  // Every write-back to the bank must land before its first drain read.
  assign drain_bank_quiet = !(flit_valid && (flit_bank == drain_bank)) && !(read_valid && (read_bank == drain_bank))
                            && !(add_valid && (add_bank == drain_bank));
  assign drain_last = drain_word == words_m1;
  assign drain_issue = drain_pending && bank_complete[drain_bank] && drain_bank_quiet && !drain_issued_all
                       && drain_can_issue;
  assign drain_free = zero_valid && zero_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      drain_pending <= 1'b0;
      drain_space <= 1'b0;
    end else begin
      if (drain_write) begin
        drain_pending <= 1'b1;
      end else if (drain_free) begin
        drain_pending <= 1'b0;
      end
      drain_space <= !drain_write && !(drain_pending && !drain_free);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      drain_bank <= 1'b0;
      drain_word <= '0;
      drain_issued_all <= 1'b0;
      zero_valid <= 1'b0;
    end else begin
      zero_valid <= drain_issue;
      if (drain_issue) begin
        drain_word <= drain_last ? 7'd0 : drain_word + 7'd1;
        drain_issued_all <= drain_last;
      end
      if (drain_free) begin
        drain_bank <= !drain_bank;
        drain_issued_all <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    zero_word <= drain_word;
    zero_last <= drain_last;
  end

  // BANKS
  logic [1:0] memory_read_enable;
  logic [6:0] memory_read_address [2];
  logic [1:0] memory_write_enable;
  logic [6:0] memory_write_address [2];
  logic [63:0] memory_write_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic accumulate_read;
    logic drain_read;
    logic accumulate_write;
    logic zero_write;

    assign accumulate_read = flit_valid && (flit_bank == b[0]);
    assign drain_read = drain_issue && (drain_bank == b[0]);
    assign accumulate_write = add_valid && (add_bank == b[0]);
    assign zero_write = zero_valid && (drain_bank == b[0]);

    always_ff @(posedge clk) begin
      if (clear) begin
        memory_read_enable[b] <= 1'b0;
        memory_write_enable[b] <= 1'b0;
      end else begin
        memory_read_enable[b] <= accumulate_read || drain_read;
        memory_write_enable[b] <= clearing || zero_write || accumulate_write;
      end
    end

    always_ff @(posedge clk) begin
      if (accumulate_read) begin
        memory_read_address[b] <= sum_index[7:1];
      end else if (drain_read) begin
        memory_read_address[b] <= drain_word;
      end
    end

    always_ff @(posedge clk) begin
      if (clearing) begin
        memory_write_address[b] <= clear_index;
        memory_write_data[b] <= '0;
      end else if (zero_write) begin
        memory_write_address[b] <= zero_word;
        memory_write_data[b] <= '0;
      end else if (accumulate_write) begin
        memory_write_address[b] <= add_word;
        memory_write_data[b] <= new_word;
      end
    end

    npu_sram_1r1w #(
      .WORDS (128),
      .WIDTH (64)
    ) u_bank (
      .clk           (clk),
      .read_enable   (memory_read_enable[b]),
      .read_address  (memory_read_address[b]),
      .read_data     (memory_read_data[b]),
      .write_enable  (memory_write_enable[b]),
      .write_address (memory_write_address[b]),
      .write_data    (memory_write_data[b]),
      .write_mask    ({64{1'b1}})
    );
  end

  // OUT FLITS
  logic request_bank;
  logic response_bank;
  logic out_last;

  always_ff @(posedge clk) begin
    request_bank <= drain_bank;
    response_bank <= request_bank;
  end

  // The psm router's ready depends on its link inputs in the same cycle, so the drain counter takes
  // no credit from a pop (routed tile: setup -12.1 ps at SS from psm_w_in_tag to drain_word).
  npu_buffer_read_queue #(
    .WIDTH      (64),
    .DEPTH      (4),
    .POP_CREDIT (1'b0)
  ) u_out_queue (
    .clk        (clk),
    .clear      (clear),
    .issue      (drain_issue),
    .issue_last (drain_last),
    .can_issue  (drain_can_issue),
    .read_data  (memory_read_data[response_bank]),
    .head_valid (out_valid),
    .head_data  (out_data),
    .head_last  (out_last),
    .pop        (out_valid && out_ready)
  );

  assign out_tag = make_tag(KIND_OUT, out_last, 8'h00, 4'h0);

endmodule
