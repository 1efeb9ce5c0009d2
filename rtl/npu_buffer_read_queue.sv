// Queue behind an SRAM read port whose head entry is a register.
//
// POP_CREDIT = 1 lets a pop in this cycle free room for a read issued in the same cycle; the issue
// then depends on the consumer's ready in one cycle. POP_CREDIT = 0 counts room from registers only,
// so the read issue does not wait on the consumer; four entries then keep one read a cycle going.
module npu_buffer_read_queue #(
  parameter int unsigned WIDTH = 64,
  parameter int unsigned DEPTH = 3,
  parameter bit          POP_CREDIT = 1'b1
) (
  input  logic             clk,
  input  logic             clear,

  // reads loaded into the macro input registers
  input  logic             issue,
  input  logic             issue_last,
  output logic             can_issue,

  // macro output, two cycles after issue
  input  logic [WIDTH-1:0] read_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_last,
  input  logic             pop
);

  localparam int unsigned COUNT_W = $clog2(DEPTH + 3);

  // READS IN FLIGHT
  logic request_valid;
  logic request_last;
  logic response_valid;
  logic response_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      request_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      response_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_last <= issue_last;
    response_last <= request_last;
  end

  // ENTRIES
  logic [DEPTH-1:0]   entry_valid;      // thermometer, entry 0 is the head
  logic [WIDTH:0]     entry [DEPTH];    // {last, data}
  logic [DEPTH-1:0]   shifted_valid;
  logic [DEPTH-1:0]   push_here;
  logic [COUNT_W-1:0] committed;

  // Every read in flight already owns an entry, so no read data is ever dropped.
  always_comb begin
    committed = COUNT_W'(request_valid) + COUNT_W'(response_valid);
    for (int i = 0; i < DEPTH; i++) begin
      committed = committed + COUNT_W'(entry_valid[i]);
    end
    if (POP_CREDIT) begin
      committed = committed - COUNT_W'(pop);
    end
  end

  assign can_issue = committed < COUNT_W'(DEPTH);
  assign shifted_valid = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
  assign push_here = {DEPTH{response_valid}} & ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_here[i]) begin
        entry[i] <= {response_last, read_data};
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  assign head_valid = entry_valid[0];
  assign head_data = entry[0][WIDTH-1:0];
  assign head_last = entry_valid[0] && entry[0][WIDTH];

endmodule
