// Hit link input register, newest counted event and link ready.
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
  input  logic [7:0]                   start_tag,
  input  logic [7:0]                   stop_tag,
  input  logic [7:0]                   stop_base,
  input  logic [7:0]                   current_tag,
  input  logic [$clog2(HIT_FIFO_DEPTH):0] fifo_count,
  input  logic                         fifo_pop,
  input  logic                         head_taken,       // the lookup takes the FIFO's head word
  input  logic [7:0]                   head_tag,
  input  logic                         head_end,
  output logic                         link_valid,
  output hit_word_t                    link_word,
  output logic [7:0]                   link_distance,
  output logic                         link_closed
);

  localparam int COUNT_BITS = $clog2(HIT_FIFO_DEPTH) + 1;

  hit_word_t              incoming;
  logic                   accept;
  logic                   incoming_malformed;
  logic                   incoming_counts;
  logic [7:0]             link_tag;
  logic                   link_any;
  logic                   newest_end;
  logic [COUNT_BITS-1:0]  held_count;       // words taken before the start, still ahead in the FIFO
  logic                   head_held;
  logic [7:0]             base_tag;
  logic                   base_end;
  logic [7:0]             held_distance;
  logic                   take_held;
  logic [7:0]             middle_tag;
  logic                   middle_end;
  logic [7:0]             incoming_distance;
  logic                   take_incoming;
  logic [7:0]             next_tag;
  logic                   next_end;
  logic                   next_any;
  logic [7:0]             incoming_base_distance;
  logic [7:0]             middle_base_distance;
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

  // A malformed hit's tag is never looked at, and a word taken while discarding is judged when the
  // lookup takes it, so neither counts here.
  assign incoming_malformed = !incoming.end_of_event && ((incoming.reserved != '0) || (incoming.layer[2:1] != LANE[1:0]));
  assign incoming_counts = accept && !incoming_malformed && !discard;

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

  // HELD WORDS
  // Words taken after a lane's first end-of-event word wait in the FIFO for the start. The start tag
  // decides which of them count, so each is judged when the lookup takes it from the FIFO.
  assign head_held = held_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (start) begin
      held_count <= fifo_count + COUNT_BITS'(link_valid);
    end else if (head_held && fifo_pop) begin
      held_count <= held_count - COUNT_BITS'(1);
    end
  end

  // NEWEST COUNTED WORD
  // The newest word is kept with the event that follows it, link_tag plus newest_end, and a word counts
  // as newer when it is not behind that event, which is the lookup's own rule. The start sets the event
  // to the start tag. A held word comes before a word taken in the same cycle.
  assign base_tag = start ? start_tag - 8'd1 : link_tag;
  assign base_end = start || newest_end;
  assign held_distance = head_tag - (base_tag + 8'(base_end));
  assign take_held = head_held && head_taken && !held_distance[7];
  assign middle_tag = take_held ? head_tag : base_tag;
  assign middle_end = take_held ? head_end : base_end;
  assign incoming_distance = incoming.tag - (middle_tag + 8'(middle_end));
  assign take_incoming = incoming_counts && !incoming_distance[7];
  assign next_tag = take_incoming ? incoming.tag : middle_tag;
  assign next_end = take_incoming ? incoming.end_of_event : middle_end;
  assign next_any = link_any || take_held || take_incoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tag <= '0;
      newest_end <= 1'b0;
      link_any <= 1'b0;
    end else begin
      if (start || take_held || take_incoming) begin
        link_tag <= next_tag;
        newest_end <= next_end;
      end
      link_any <= next_any;
    end
  end

  // DISTANCE TO THE STOP BASE
  // The event control takes the stop tag from these distances. Each is registered with the newest
  // tag, from its next value, to keep the lanes' long wires and the subtraction out of the stop
  // tag's cycle. Both candidates are measured at once, to keep the link's input path short. A lane
  // that has counted no word gives 0.
  assign incoming_base_distance = incoming.tag - stop_base;
  assign middle_base_distance = middle_tag - stop_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_distance <= '0;
    end else begin
      link_distance <= !next_any ? 8'd0 : take_incoming ? incoming_base_distance : middle_base_distance;
    end
  end

  // LINK CLOSING AT THE STOP EVENT
  // The link closes once it has taken the end-of-event word of the stop event or any word of a later
  // event. Only registered words are compared, to keep the tag compare off the input path, so one
  // more word can be taken behind the closing word. A word of a later event waits in the FIFO.
  assign stored_stop_distance = link_tag - stop_tag;
  assign stored_closes = link_any && (((stored_stop_distance != '0) && !stored_stop_distance[7]) || ((stored_stop_distance == '0) && newest_end));
  // A lane whose lookup is already past the stop event needs no more words, which happens when it has
  // counted no word since the start, or counts a held word of a later event only as the lookup takes it.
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
