// Issue stage of a bank, which follows each lane's event and picks one queue a cycle.
module eland_bank_arbiter
  import eland_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          start_page,
  input  logic [LANE_COUNT-1:0]         head_valid,
  input  queue_entry_t [LANE_COUNT-1:0] head,
  input  logic [1:0]                    clearing,       // closing marker of the page in the pipeline
  input  logic [1:0]                    road_space,     // road queue place left for one more slot
  output logic [LANE_COUNT-1:0]         pop,
  output logic                          issue_update,
  output queue_entry_t                  issue_entry,
  output logic                          issue_page,
  output logic                          issue_close,    // closes the oldest open event on oldest_page
  output logic                          oldest_page,
  output logic                          close_due
);

  localparam int LANE_BITS = $clog2(LANE_COUNT);

  // A lane's ahead count is 0, 1 or 2 events past the oldest open event. Bit 1 alone marks 2.
  logic [LANE_COUNT-1:0][1:0] ahead;
  logic [LANE_BITS-1:0]       last_lane;
  logic [LANE_COUNT-1:0]      lane_page;
  logic [LANE_COUNT-1:0]      eligible;
  logic [LANE_COUNT-1:0]      retire;
  logic [LANE_COUNT-1:0]      grant;
  logic [LANE_COUNT-1:0]      advance;
  logic [LANE_BITS-1:0]       granted_lane;

  // ELIGIBILITY
  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_page[lane] = oldest_page ^ ahead[lane][0];
      eligible[lane] = head_valid[lane] && !head[lane].marker_only && !ahead[lane][1] && !clearing[lane_page[lane]] && road_space[lane_page[lane]];
      retire[lane] = head_valid[lane] && head[lane].marker_only && !ahead[lane][1];
    end
  end

  // ROUND ROBIN
  always_comb begin
    logic [LANE_BITS-1:0] candidate;

    grant = '0;
    granted_lane = '0;
    for (int offset = 1; offset <= LANE_COUNT; offset++) begin
      candidate = last_lane + LANE_BITS'(offset);
      if (eligible[candidate] && (grant == '0)) begin
        grant[candidate] = 1'b1;
        granted_lane = candidate;
      end
    end
  end

  assign issue_update = |grant;
  assign issue_entry = head[granted_lane];
  assign issue_page = lane_page[granted_lane];

  // CLOSING MARKER
  // With every lane past the oldest event, eligible candidates all belong to the other page, so the close
  // rides in the same slot as the granted update.
  always_comb begin
    close_due = 1'b1;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      close_due = close_due && (ahead[lane] != 2'd0);
    end
  end

  assign issue_close = close_due && !clearing[oldest_page] && road_space[oldest_page];

  // POPS
  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      pop[lane] = grant[lane] || retire[lane];
      advance[lane] = pop[lane] && (head[lane].end_of_event || head[lane].marker_only);
    end
  end

  // EVENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
      oldest_page <= 1'b0;
      last_lane <= LANE_BITS'(LANE_COUNT - 1);
    end else if (start) begin
      ahead <= '0;
      oldest_page <= start_page;
      last_lane <= LANE_BITS'(LANE_COUNT - 1);
    end else begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        ahead[lane] <= ahead[lane] - 2'(issue_close) + 2'(advance[lane]);
      end
      oldest_page <= oldest_page ^ issue_close;
      if (issue_update) begin
        last_lane <= granted_lane;
      end
    end
  end

`ifndef SYNTHESIS
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_check
    ahead_range : assert property (@(posedge clk) disable iff (!rst_n) ahead[lane] != 2'd3);
  end
`endif

endmodule
