// Start, stop and drain control shared by the four lanes.
module eland_event_control
  import eland_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic [3:0]                 found_end,
  input  logic [3:0][7:0]            next_tag,
  input  logic [3:0][7:0]            link_distance,
  input  logic [3:0][7:0]            current_tag,
  input  logic [3:0]                 lane_stopped,
  input  logic [3:0]                 lane_idle,
  input  logic [BANK_COUNT-1:0]      bank_idle,
  input  logic                       merge_idle,
  output logic                       discard,
  output logic                       start,
  output logic                       run,
  output logic                       stop,
  output logic [7:0]                 start_tag,
  output logic [7:0]                 stop_tag,
  output logic [7:0]                 stop_base,
  output logic                       started,
  output logic                       drained
);

  // Tag a is newer than b, or equal, when (a - b) mod 256 lies in 0..127.
  function automatic logic [7:0] newer_tag(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance[7] ? b : a;
  endfunction

  // Tag a is older than b when (a - b) mod 256 lies in 128..255.
  function automatic logic [7:0] older_tag(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance[7] ? a : b;
  endfunction

  logic       discard_held;     // discard was also set in the previous cycle
  logic       stop_armed;       // enable fell one cycle ago
  logic       drained_held;
  logic       start_due;
  logic       stop_due;
  logic       stop_release;
  logic [7:0] start_tag_next;
  logic [7:0] stop_tag_next;
  logic       start_tag_clk;
  logic       stop_tag_clk;

  // LANE MODES
  assign discard = enable & ~started;
  assign run = started & enable & ~stop & ~stop_armed;

  // START
  // A lane may still show found_end from an alignment that was abandoned, so
  // found_end counts only from the second cycle of discard.
  assign start_due = discard & discard_held & (&found_end);

  always_comb begin
    logic [7:0] newest_low;
    logic [7:0] newest_high;
    newest_low = newer_tag(next_tag[0], next_tag[1]);
    newest_high = newer_tag(next_tag[2], next_tag[3]);
    start_tag_next = newer_tag(newest_low, newest_high);
  end

  // STOP TAG
  // A lane's newest counted tag is never behind the event before its current one, and no word lies
  // more than 127 events ahead of the oldest lane, so each lane gives its newest tag as a distance
  // from the stop base, the event before the oldest current one, and the largest distance gives Z.
  // A pairwise compare of tags can fail here, because two lanes' newest tags may lie 128 apart. The
  // base is registered, and the lanes register their distances from it, so the sum takes the base
  // of the cycle before. A base one cycle old only adds one to every distance.
  logic [7:0] measured_base;    // the base that the lanes' distances count from

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_base <= '0;
      measured_base <= '0;
    end else begin
      stop_base <= older_tag(older_tag(current_tag[0], current_tag[1]), older_tag(current_tag[2], current_tag[3])) - 8'd1;
      measured_base <= stop_base;
    end
  end

  always_comb begin
    logic [7:0] farthest_low;
    logic [7:0] farthest_high;
    farthest_low = (link_distance[0] > link_distance[1]) ? link_distance[0] : link_distance[1];
    farthest_high = (link_distance[2] > link_distance[3]) ? link_distance[2] : link_distance[3];
    stop_tag_next = measured_base + ((farthest_low > farthest_high) ? farthest_low : farthest_high);
  end

  // STATE
  // The stop tag is taken two cycles after enable falls, so that a word
  // accepted in the cycle after the write has reached link_tag.
  assign stop_due = started & ~enable & ~stop & ~stop_armed;
  assign stop_release = stop & enable & (&lane_stopped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_held <= 1'b0;
      start <= 1'b0;
      started <= 1'b0;
      stop_armed <= 1'b0;
      stop <= 1'b0;
      drained_held <= 1'b0;
    end else begin
      discard_held <= discard;
      start <= start_due;
      if (start_due) begin
        started <= 1'b1;
      end
      stop_armed <= stop_due;
      if (stop_armed) begin
        stop <= 1'b1;
      end else if (stop_release) begin
        stop <= 1'b0;
      end
      drained_held <= stop & ~enable & (&lane_stopped) & (&lane_idle) & (&bank_idle) & merge_idle;
    end
  end

  assign drained = ~enable & (~started | drained_held);

  // TAG REGISTERS
  // Each gate also opens during reset. A simulation that starts with the
  // reset already low sees no falling edge, and the tags then take their
  // reset value on the clock instead.
  eland_clock_gate u_start_tag_gate (
    .clk         (clk),
    .enable      (start_due | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_tag_clk)
  );

  always_ff @(posedge start_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_tag <= 8'd0;
    end else begin
      start_tag <= start_tag_next;
    end
  end

  eland_clock_gate u_stop_tag_gate (
    .clk         (clk),
    .enable      (stop_armed | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stop_tag_clk)
  );

  always_ff @(posedge stop_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_tag <= 8'd0;
    end else begin
      stop_tag <= stop_tag_next;
    end
  end

endmodule
