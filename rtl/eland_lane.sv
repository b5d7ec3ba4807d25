// One hit lane: link, hit FIFO, index lookup, filter and candidate output.
module eland_lane
  import eland_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               hit_valid,
  input  logic [31:0]                        hit_data,
  output logic                               hit_ready,
  output logic [BANK_COUNT-1:0][1:0]         queue_write,
  output queue_entry_t [BANK_COUNT-1:0][1:0] queue_data,
  input  logic [BANK_COUNT-1:0]              credit_return,
  input  logic                               discard,
  input  logic                               start,
  input  logic [7:0]                         start_tag,
  input  logic                               run,
  input  logic                               stop,
  input  logic [7:0]                         stop_tag,
  output logic                               found_end,
  output logic [7:0]                         next_tag,
  input  logic [7:0]                         stop_base,
  output logic [7:0]                         link_distance,
  output logic [7:0]                         current_tag,
  output logic                               stopped,
  output logic                               idle,
  output logic                               error_ahead,
  output logic                               error_behind,
  output logic                               error_malformed,
  output logic                               hit_looked_up,
  input  logic                               index_write,
  input  logic [8:0]                         index_address,
  input  logic [31:0]                        index_write_data,
  input  logic                               index_read,
  output logic [31:0]                        index_read_data
);

  localparam int BUFFER_DEPTH = 8;                   // candidate buffer words
  localparam int FIFO_WIDTH = 22;                    // stored hit word
  localparam int BUFFER_WIDTH = 25;                  // stored candidate word
  localparam int FIFO_COUNT_BITS = $clog2(HIT_FIFO_DEPTH) + 1;
  localparam int BUFFER_COUNT_BITS = $clog2(BUFFER_DEPTH) + 1;

  logic                          link_valid;
  hit_word_t                     link_word;
  logic                          link_malformed;
  logic                          link_closed;
  logic [FIFO_WIDTH-1:0]         fifo_word;
  logic                          head_valid;
  logic [FIFO_WIDTH-1:0]         head_word;
  logic                          head_malformed;
  logic                          head_end_of_event;
  logic                          head_layer;
  logic [5:0]                    head_superstrip;
  logic [1:0]                    head_fine;
  logic [2:0]                    head_slot;
  logic [7:0]                    head_tag;
  logic [FIFO_COUNT_BITS-1:0]    fifo_count;
  logic                          pop;
  logic                          finished;
  logic                          head_taken;
  logic                          lookup_read;
  logic [8:0]                    lookup_address;
  logic                          issue_valid;
  logic                          issue_lookup;
  logic                          issue_end_of_event;
  logic                          issue_layer;
  logic [2:0]                    issue_slot;
  logic [1:0]                    issue_fine;
  logic                          lookup_busy;
  logic                          index_read_port;
  logic [8:0]                    index_read_address;
  logic [31:0]                   read_data;
  logic                          candidate_valid;
  logic                          word_valid;
  logic [1:0]                    match;
  logic [1:0][8:0]               pattern;
  logic                          end_of_event;
  logic                          layer;
  logic [2:0]                    slot;
  logic [BUFFER_WIDTH-1:0]       candidate_word;
  logic                          buffer_head_valid;
  logic [BUFFER_WIDTH-1:0]       buffer_head;
  logic [BUFFER_COUNT_BITS-1:0]  buffer_count;
  logic [1:0]                    out_match;
  logic [1:0][8:0]               out_pattern;
  logic                          out_end_of_event;
  logic                          out_layer;
  logic [2:0]                    out_slot;
  logic                          word_taken;
  logic                          output_empty;
  logic                          read_pending;
  logic                          read_clock;

  // LINK
  eland_hit_link #(
    .LANE (LANE)
  ) u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (hit_ready),
    .discard        (discard),
    .start          (start),
    .run            (run),
    .stop           (stop),
    .start_tag      (start_tag),
    .stop_tag       (stop_tag),
    .stop_base      (stop_base),
    .current_tag    (current_tag),
    .fifo_count     (fifo_count),
    .fifo_pop       (pop),
    .head_taken     (head_taken),
    .head_tag       (head_tag),
    .head_end       (head_end_of_event),
    .link_valid     (link_valid),
    .link_word      (link_word),
    .link_distance  (link_distance),
    .link_closed    (link_closed)
  );

  // HIT FIFO
  // Only the fields that the lookup reads are stored, with the malformed
  // check already made.
  assign link_malformed = !link_word.end_of_event && ((link_word.reserved != '0) || (link_word.layer[2:1] != LANE[1:0]));
  assign fifo_word = {link_malformed, link_word.end_of_event, link_word.layer[0], link_word.superstrip, link_word.fine, link_word.slot, link_word.tag};

  eland_bypass_fifo #(
    .WIDTH (FIFO_WIDTH),
    .DEPTH (HIT_FIFO_DEPTH)
  ) u_hit_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (link_valid),
    .push_data  (fifo_word),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_word),
    .count      (fifo_count)
  );

  assign {head_malformed, head_end_of_event, head_layer, head_superstrip, head_fine, head_slot, head_tag} = head_word;

  // LOOKUP SEQUENCER
  eland_lookup #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_lookup (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_malformed     (head_malformed),
    .head_end_of_event  (head_end_of_event),
    .head_layer         (head_layer),
    .head_superstrip    (head_superstrip),
    .head_fine          (head_fine),
    .head_slot          (head_slot),
    .head_tag           (head_tag),
    .pop                (pop),
    .discard            (discard),
    .start              (start),
    .start_tag          (start_tag),
    .run                (run),
    .stop               (stop),
    .stop_tag           (stop_tag),
    .found_end          (found_end),
    .next_tag           (next_tag),
    .current_tag        (current_tag),
    .finished           (finished),
    .head_taken         (head_taken),
    .error_ahead        (error_ahead),
    .error_behind       (error_behind),
    .error_malformed    (error_malformed),
    .hit_looked_up      (hit_looked_up),
    .buffer_count       (buffer_count),
    .candidate_valid    (candidate_valid),
    .read               (lookup_read),
    .read_address       (lookup_address),
    .issue_valid        (issue_valid),
    .issue_lookup       (issue_lookup),
    .issue_end_of_event (issue_end_of_event),
    .issue_layer        (issue_layer),
    .issue_slot         (issue_slot),
    .issue_fine         (issue_fine),
    .busy               (lookup_busy)
  );

  // INDEX MEMORY
  // The register block reads through the lookup port only while the block is
  // drained, so the lookup never competes for it.
  assign index_read_port = index_read || lookup_read;
  assign index_read_address = index_read ? index_address : lookup_address;

  eland_index_sram u_index (
    .clk           (clk),
    .write         (index_write),
    .write_address (index_address),
    .write_data    (index_write_data),
    .read          (index_read_port),
    .read_address  (index_read_address),
    .read_data     (read_data)
  );

  // INDEX READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= index_read;
    end
  end

  eland_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    index_read_data <= read_data;
  end

  // FILTER
  eland_filter u_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_lookup       (issue_lookup),
    .issue_end_of_event (issue_end_of_event),
    .issue_layer        (issue_layer),
    .issue_slot         (issue_slot),
    .issue_fine         (issue_fine),
    .read_data          (read_data),
    .candidate_valid    (candidate_valid),
    .word_valid         (word_valid),
    .match              (match),
    .pattern            (pattern),
    .end_of_event       (end_of_event),
    .layer              (layer),
    .slot               (slot)
  );

  // CANDIDATE BUFFER
  // Words without a survivor or an end of event are not buffered.
  assign candidate_word = {match, pattern, end_of_event, layer, slot};

  eland_bypass_fifo #(
    .WIDTH (BUFFER_WIDTH),
    .DEPTH (BUFFER_DEPTH)
  ) u_candidate_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (word_valid),
    .push_data  (candidate_word),
    .pop        (word_taken),
    .head_valid (buffer_head_valid),
    .head_data  (buffer_head),
    .count      (buffer_count)
  );

  assign {out_match, out_pattern, out_end_of_event, out_layer, out_slot} = buffer_head;

  // BANK OUTPUT
  eland_lane_output #(
    .LANE (LANE)
  ) u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (buffer_head_valid),
    .match         (out_match),
    .pattern       (out_pattern),
    .end_of_event  (out_end_of_event),
    .layer         (out_layer),
    .slot          (out_slot),
    .word_taken    (word_taken),
    .queue_write   (queue_write),
    .queue_data    (queue_data),
    .credit_return (credit_return),
    .empty         (output_empty)
  );

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stop && finished && link_closed;
    end
  end

  assign idle = !lookup_busy && !candidate_valid && (buffer_count == '0) && output_empty;

endmodule
