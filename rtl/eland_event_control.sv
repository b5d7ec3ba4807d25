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
  input  logic [3:0]                 link_started,
  input  logic [3:0][7:0]            link_tag,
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
  output logic                       started,
  output logic                       drained
);

  // Tag a is newer than b, or equal, when (a - b) mod 256 lies in 0..127.
  function automatic logic [7:0] newer_tag(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance[7] ? b : a;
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
  // Newest link tag over the lanes that accepted a word, else the event
  // before lane 0's current one.
  always_comb begin
    logic [7:0] newest_low;
    logic [7:0] newest_high;
    logic       valid_low;
    logic       valid_high;
    logic [7:0] newest;
    if (link_started[0] && link_started[1]) begin
      newest_low = newer_tag(link_tag[0], link_tag[1]);
    end else if (link_started[1]) begin
      newest_low = link_tag[1];
    end else begin
      newest_low = link_tag[0];
    end
    if (link_started[2] && link_started[3]) begin
      newest_high = newer_tag(link_tag[2], link_tag[3]);
    end else if (link_started[3]) begin
      newest_high = link_tag[3];
    end else begin
      newest_high = link_tag[2];
    end
    valid_low = link_started[0] | link_started[1];
    valid_high = link_started[2] | link_started[3];
    if (valid_low && valid_high) begin
      newest = newer_tag(newest_low, newest_high);
    end else if (valid_high) begin
      newest = newest_high;
    end else begin
      newest = newest_low;
    end
    stop_tag_next = (valid_low | valid_high) ? newest : current_tag[0] - 8'd1;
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
