// Event rules and index lookup sequencer of one lane.
module eland_lookup
  import eland_pkg::*;
#(
  parameter int BUFFER_DEPTH = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            head_valid,
  input  logic                            head_malformed,
  input  logic                            head_end_of_event,
  input  logic                            head_layer,
  input  logic [5:0]                      head_superstrip,
  input  logic [1:0]                      head_fine,
  input  logic [2:0]                      head_slot,
  input  logic [7:0]                      head_tag,
  output logic                            pop,
  input  logic                            discard,
  input  logic                            start,
  input  logic [7:0]                      start_tag,
  input  logic                            run,
  input  logic                            stop,
  input  logic [7:0]                      stop_tag,
  output logic                            found_end,
  output logic [7:0]                      next_tag,
  output logic [7:0]                      current_tag,
  output logic                            finished,
  output logic                            head_taken,
  output logic                            error_ahead,
  output logic                            error_behind,
  output logic                            error_malformed,
  output logic                            hit_looked_up,
  input  logic [$clog2(BUFFER_DEPTH):0]   buffer_count,
  input  logic                            candidate_valid,
  output logic                            read,
  output logic [8:0]                      read_address,
  output logic                            issue_valid,
  output logic                            issue_lookup,
  output logic                            issue_end_of_event,
  output logic                            issue_layer,
  output logic [2:0]                      issue_slot,
  output logic [1:0]                      issue_fine,
  output logic                            busy
);

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH) + 1;

  logic [7:0]            tag_distance;
  logic                  tag_same;
  logic                  tag_behind;
  logic                  head_hit;
  logic                  head_end;
  logic                  head_bad;
  logic [7:0]            stop_distance;
  logic                  advance;
  logic                  clean_up;
  logic [COUNT_BITS:0]   words_held;
  logic                  room;
  logic                  skipping;
  logic                  hit_busy;
  logic [1:0]            hit_word;
  logic                  hit_layer;
  logic [5:0]            hit_superstrip;
  logic [1:0]            hit_fine;
  logic [2:0]            hit_slot;
  logic                  hit_clock;
  logic                  word_issue;
  logic                  last_word;
  logic                  port_free;
  logic                  drop_bad;
  logic                  drop_behind;
  logic                  head_current;
  logic                  head_ahead;
  logic                  ride_end;
  logic                  begin_hit;
  logic                  lone_end;
  logic                  implied_end;
  logic                  discard_word;
  logic                  close_event;

  // HEAD CLASSIFICATION
  assign tag_distance = head_tag - current_tag;
  assign tag_same = tag_distance == '0;
  assign tag_behind = tag_distance[7];
  assign head_hit = head_valid && !head_end_of_event && !head_malformed;
  assign head_end = head_valid && head_end_of_event;
  assign head_bad = head_valid && !head_end_of_event && head_malformed;

  // MODE
  // After the stop event has been marked, words behind the current event are
  // still dropped so that a lagging link can reach its closing word.
  assign stop_distance = current_tag - stop_tag;
  assign finished = (stop_distance != '0) && !stop_distance[7];
  assign advance = (run || (stop && !finished)) && !start;
  assign clean_up = (run || stop) && !start;

  // BUFFER ROOM
  // Every word already issued and not yet buffered is counted, and the word
  // about to be issued as well.
  assign words_held = (COUNT_BITS+1)'(buffer_count) + (COUNT_BITS+1)'(issue_valid) + (COUNT_BITS+1)'(candidate_valid);
  assign room = words_held < (COUNT_BITS+1)'(BUFFER_DEPTH);

  // WORDS 1 TO 3 OF THE CURRENT HIT
  assign word_issue = hit_busy && room;
  assign last_word = word_issue && (hit_word == 2'd3);
  assign port_free = !hit_busy;

  // HEAD ACTIONS
  // Dropped words need no index read, so they leave while words 1 to 3 of the
  // current hit are read. An end of event behind the hit leaves with word 3.
  assign drop_bad = clean_up && head_bad;
  assign drop_behind = clean_up && (head_hit || head_end) && tag_behind;
  assign head_current = advance && (head_hit || head_end) && tag_same;
  assign head_ahead = advance && (head_hit || head_end) && !tag_same && !tag_behind;
  assign ride_end = last_word && head_current && head_end_of_event;
  assign begin_hit = port_free && room && head_current && !head_end_of_event;
  assign lone_end = port_free && room && head_current && head_end_of_event;
  assign implied_end = port_free && room && head_ahead;
  assign discard_word = discard && !start && !found_end && head_valid;
  assign head_taken = head_current || head_ahead;
  assign close_event = ride_end || lone_end || implied_end;

  assign pop = drop_bad || drop_behind || ride_end || begin_hit || lone_end || discard_word;

  // CURRENT EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_tag <= '0;
      skipping <= 1'b0;
    end else begin
      if (start) begin
        current_tag <= start_tag;
      end else if (close_event) begin
        current_tag <= current_tag + 8'd1;
      end
      if (start) begin
        skipping <= 1'b1;
      end else if (clean_up && (head_hit || head_end) && !tag_behind) begin
        skipping <= 1'b0;
      end
    end
  end

  // FIRST END OF EVENT WHILE DISCARDING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_end <= 1'b0;
      next_tag <= '0;
    end else begin
      if (!discard || start) begin
        found_end <= 1'b0;
      end else if (discard_word && head_end_of_event) begin
        found_end <= 1'b1;
      end
      if (discard_word && head_end_of_event) begin
        next_tag <= head_tag + 8'd1;
      end
    end
  end

  // ERROR AND HIT PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ahead <= 1'b0;
      error_behind <= 1'b0;
      error_malformed <= 1'b0;
      hit_looked_up <= 1'b0;
    end else begin
      error_ahead <= implied_end;
      error_behind <= drop_behind && !skipping;
      error_malformed <= drop_bad;
      hit_looked_up <= begin_hit;
    end
  end

  // HIT UNDER LOOKUP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_busy <= 1'b0;
      hit_word <= '0;
    end else begin
      if (begin_hit) begin
        hit_busy <= 1'b1;
      end else if (last_word) begin
        hit_busy <= 1'b0;
      end
      if (begin_hit) begin
        hit_word <= 2'd1;
      end else if (word_issue) begin
        hit_word <= hit_word + 2'd1;
      end
    end
  end

  eland_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (begin_hit),
    .test_enable (scan_en),
    .gated_clk   (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    hit_layer <= head_layer;
    hit_superstrip <= head_superstrip;
    hit_fine <= head_fine;
    hit_slot <= head_slot;
  end

  // INDEX READ
  assign read = word_issue || begin_hit;
  assign read_address = hit_busy ? {hit_layer, hit_superstrip, hit_word} : {head_layer, head_superstrip, 2'd0};

  // ISSUED WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= word_issue || begin_hit || lone_end || implied_end;
    end
  end

  always_ff @(posedge clk) begin
    issue_lookup <= word_issue || begin_hit;
    issue_end_of_event <= close_event;
    issue_layer <= hit_busy ? hit_layer : head_layer;
    issue_slot <= hit_busy ? hit_slot : head_slot;
    issue_fine <= hit_busy ? hit_fine : head_fine;
  end

  assign busy = hit_busy || issue_valid;

endmodule
