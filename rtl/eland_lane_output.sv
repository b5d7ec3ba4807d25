// Credit counters and channel crossing registers from one lane to every bank.
module eland_lane_output
  import eland_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               word_valid,
  input  logic [1:0]                         match,
  input  logic [1:0][8:0]                    pattern,
  input  logic                               end_of_event,
  input  logic                               layer,
  input  logic [2:0]                         slot,
  output logic                               word_taken,
  output logic [BANK_COUNT-1:0][1:0]         queue_write,
  output queue_entry_t [BANK_COUNT-1:0][1:0] queue_data,
  input  logic [BANK_COUNT-1:0]              credit_return,
  output logic                               empty
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH) + 1;

  logic [BANK_COUNT-1:0]                   first;
  logic [BANK_COUNT-1:0]                   second;
  logic [BANK_COUNT-1:0]                   needs_one;
  logic [BANK_COUNT-1:0]                   needs_two;
  logic [BANK_COUNT-1:0]                   credit_ok;
  logic [BANK_COUNT-1:0]                   credit_home;
  logic [BANK_COUNT-1:0][CREDIT_BITS-1:0]  credit;
  logic [BANK_COUNT-1:0][1:0]              write_next;
  queue_entry_t [1:0]                      candidate_entry;
  queue_entry_t                            marker_entry;
  queue_entry_t [BANK_COUNT-1:0]           lead_entry;

  // CANDIDATE ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_candidate
    assign candidate_entry[i].marker_only = 1'b0;
    assign candidate_entry[i].end_of_event = end_of_event;
    assign candidate_entry[i].local_pattern = pattern[i][PATTERN_BITS-1:BANK_BITS];
    assign candidate_entry[i].layer = {LANE[1:0], layer};
    assign candidate_entry[i].slot = slot;
  end

  assign marker_entry = '{marker_only: 1'b1, end_of_event: 1'b1, default: '0};

  // BANK NEEDS AND CREDIT CHECK
  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_need
    assign first[b] = match[0] && (pattern[0][BANK_BITS-1:0] == BANK_BITS'(b));
    assign second[b] = match[1] && (pattern[1][BANK_BITS-1:0] == BANK_BITS'(b));
    assign needs_one[b] = first[b] || second[b] || end_of_event;
    assign needs_two[b] = first[b] && second[b];
    assign credit_ok[b] = needs_two[b] ? (credit[b] >= CREDIT_BITS'(2)) : (!needs_one[b] || (credit[b] != '0));
  end

  // PORT 0 ENTRY
  // The end-of-event flag goes on the later entry of a bank, so the first
  // candidate carries it only when the second goes to another bank.
  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_lead
    always_comb begin
      lead_entry[b] = marker_entry;
      if (first[b]) begin
        lead_entry[b] = candidate_entry[0];
        lead_entry[b].end_of_event = end_of_event && !second[b];
      end else if (second[b]) begin
        lead_entry[b] = candidate_entry[1];
      end
    end
  end

  assign word_taken = word_valid && (&credit_ok);

  // CHANNEL CROSSING REGISTERS
  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_bank
    logic               bank_clock;
    queue_entry_t [1:0] data;

    assign write_next[b][0] = word_taken && needs_one[b];
    assign write_next[b][1] = word_taken && needs_two[b];

    eland_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_next[b][0]),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      data[0] <= lead_entry[b];
      data[1] <= candidate_entry[1];
    end

    assign queue_data[b] = data;
    assign credit_home[b] = credit[b] == CREDIT_BITS'(QUEUE_DEPTH);

    assert property (@(posedge clk) disable iff (!rst_n) credit[b] <= CREDIT_BITS'(QUEUE_DEPTH));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
    end else begin
      queue_write <= write_next;
    end
  end

  // CREDIT COUNTERS
  // A credit is taken as the entry enters the crossing register and comes
  // back from the bank's return flop after the entry is popped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        credit[b] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
    end else begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        credit[b] <= credit[b] - CREDIT_BITS'(write_next[b][0]) - CREDIT_BITS'(write_next[b][1]) + CREDIT_BITS'(credit_return[b]);
      end
    end
  end

  assign empty = (queue_write == '0) && (&credit_home);

endmodule
