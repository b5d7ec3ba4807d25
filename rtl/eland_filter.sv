// Pattern entry filter and candidate register behind the index read port.
module eland_filter
  import eland_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             issue_valid,
  input  logic             issue_lookup,
  input  logic             issue_end_of_event,
  input  logic             issue_layer,
  input  logic [2:0]       issue_slot,
  input  logic [1:0]       issue_fine,
  input  logic [31:0]      read_data,
  output logic             candidate_valid,
  output logic             word_valid,
  output logic [1:0]       match,
  output logic [1:0][8:0]  pattern,
  output logic             end_of_event,
  output logic             layer,
  output logic [2:0]       slot
);

  index_entry_t [1:0] entries;
  logic [1:0]         survive;
  logic [1:0]         survive_stored;
  logic               lookup_stored;
  logic               candidate_clock;

  // FILTER
  // Read data arrives after the falling edge, so only the entry compare sits
  // between the macro and the candidate register. The fine bits come from the
  // issue register.
  assign entries = read_data;

  for (genvar i = 0; i < 2; i++) begin : g_survive
    assign survive[i] = entries[i].valid && (((issue_fine ^ entries[i].value) & entries[i].care) == 2'b00);
  end

  // CANDIDATE REGISTER
  eland_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    survive_stored <= survive;
    pattern[0] <= entries[0].pattern;
    pattern[1] <= entries[1].pattern;
    lookup_stored <= issue_lookup;
    end_of_event <= issue_end_of_event;
    layer <= issue_layer;
    slot <= issue_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= issue_valid;
    end
  end

  // A marker word has no index read, so its entry fields are not looked at.
  assign match = survive_stored & {2{lookup_stored}};
  assign word_valid = candidate_valid && ((match != 2'b00) || end_of_event);

endmodule
