// Hit link input register, newest accepted event and link ready.
module eland_hit_link
  import eland_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         hit_valid,
  input  logic [31:0]                  hit_data,
  output logic                         hit_ready,
  input  logic                         discard,
  input  logic                         start,
  input  logic                         run,
  input  logic                         stop,
  input  logic [7:0]                   stop_tag,
  input  logic [7:0]                   current_tag,
  input  logic [$clog2(HIT_FIFO_DEPTH):0] fifo_count,
  input  logic                         fifo_pop,
  output logic                         link_valid,
  output hit_word_t                    link_word,
  output logic                         link_started,
  output logic [7:0]                   link_tag,
  output logic                         link_closed
);

  localparam int COUNT_BITS = $clog2(HIT_FIFO_DEPTH) + 1;

  hit_word_t              incoming;
  logic                   accept;
  logic                   incoming_malformed;
  logic                   incoming_counts;
  logic [7:0]             newest_distance;
  logic                   incoming_newer;
  logic                   take_tag;
  logic                   link_any;
  logic                   newest_end;
  logic                   word_clock;
  logic [7:0]             stored_stop_distance;
  logic                   stored_closes;
  logic                   closing;
  logic [7:0]             current_stop_distance;
  logic                   current_past_stop;
  logic [COUNT_BITS-1:0]  count_next;
  logic                   room_without_word;
  logic                   room_with_word;
  logic                   room;
  logic                   open;

  assign incoming = hit_word_t'(hit_data);
  assign accept = hit_valid && hit_ready;

  // A malformed hit's tag is never looked at, so it does not count as accepted
  // for the stop event.
  assign incoming_malformed = !incoming.end_of_event && ((incoming.reserved != '0) || (incoming.layer[2:1] != LANE[1:0]));
  assign incoming_counts = accept && !incoming_malformed;

  // LINK REGISTER
  eland_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    link_word <= incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= accept;
    end
  end

  // NEWEST ACCEPTED WORD
  // Words are ordered by tag and then by the end-of-event flag, so a stale
  // word never moves the newest tag back.
  assign newest_distance = incoming.tag - link_tag;
  assign incoming_newer = !link_any || ((newest_distance != '0) && !newest_distance[7]) || ((newest_distance == '0) && (incoming.end_of_event || !newest_end));
  assign take_tag = incoming_counts && incoming_newer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tag <= '0;
      newest_end <= 1'b0;
    end else if (take_tag) begin
      link_tag <= incoming.tag;
      newest_end <= incoming.end_of_event;
    end
  end

  // STARTED
  // Words held in the FIFO across a start or a stop still belong to the newest event, so the flag and the
  // newest tag are never cleared but by reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_any <= 1'b0;
    end else begin
      link_any <= link_any || incoming_counts;
    end
  end

  assign link_started = link_any;

  // LINK CLOSING AT THE STOP EVENT
  // The link closes once it has taken the end-of-event word of the stop event or any word of a later
  // event. Only registered words are compared, to keep the tag compare off the input path, so one
  // more word can be taken behind the closing word. A word of a later event waits in the FIFO.
  assign stored_stop_distance = link_tag - stop_tag;
  assign stored_closes = link_any && (((stored_stop_distance != '0) && !stored_stop_distance[7]) || ((stored_stop_distance == '0) && newest_end));
  // A lane whose lookup is already past the stop event needs no more words, which happens when its
  // newest words were dropped behind the start tag.
  assign current_stop_distance = current_tag - stop_tag;
  assign current_past_stop = (current_stop_distance != '0) && !current_stop_distance[7];
  assign closing = stop && (link_closed || stored_closes || current_past_stop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_closed <= 1'b0;
    end else begin
      link_closed <= closing;
    end
  end

  // READY
  // Room counts the FIFO after this edge, the link register and one word in
  // flight on the link.
  assign count_next = fifo_count + COUNT_BITS'(link_valid) - COUNT_BITS'(fifo_pop);
  assign room_without_word = count_next < COUNT_BITS'(HIT_FIFO_DEPTH);
  assign room_with_word = count_next < COUNT_BITS'(HIT_FIFO_DEPTH - 1);
  assign room = accept ? room_with_word : room_without_word;
  assign open = discard || start || run || (stop && !closing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= room && open;
    end
  end

endmodule
