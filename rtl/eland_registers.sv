// Configuration, status, counters and index access in the core clock domain.
module eland_registers
  import eland_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             request,
  input  logic [13:0]                      request_address,
  input  logic                             request_write,
  input  logic [31:0]                      request_write_data,
  output logic                             acknowledge,
  output logic [31:0]                      response_read_data,
  output logic                             response_error,
  output logic                             enable,
  output logic [3:0]                       threshold,
  output logic [7:0]                       dead_mask,
  input  logic                             drained,
  input  logic                             started,
  input  logic                             stopping,
  input  logic [LANE_COUNT-1:0]            lane_stopped,
  input  logic [7:0]                       event_tag,
  input  logic [LANE_COUNT-1:0]            hit_looked_up,
  input  logic [LANE_COUNT-1:0]            error_ahead,
  input  logic [LANE_COUNT-1:0]            error_behind,
  input  logic [LANE_COUNT-1:0]            error_malformed,
  input  logic                             road_sent,
  input  logic                             event_sent,
  output logic [LANE_COUNT-1:0]            index_write,
  output logic [8:0]                       index_address,
  output logic [31:0]                      index_write_data,
  output logic [LANE_COUNT-1:0]            index_read,
  input  logic [LANE_COUNT-1:0][31:0]      index_read_data
);

  // ID[15:8] holds 2 in the two-bank derivative and 0 in the four-bank block.
  localparam logic [31:0] ID_VALUE = (BANK_COUNT == 2) ? 32'h454C_0201 : 32'h454C_0001;
  localparam logic [3:0] THRESHOLD_RESET = 4'd6;

  // Edges from the one that raises index_read to the one that takes the
  // lane's read data, which is valid from the second edge.
  localparam int INDEX_READ_EDGES = 3;
  localparam int INDEX_WAIT_BITS = $clog2(INDEX_READ_EDGES);
  localparam logic [INDEX_WAIT_BITS-1:0] INDEX_WAIT_LAST = INDEX_WAIT_BITS'(INDEX_READ_EDGES - 1);

  // Word addresses (byte address bits [15:2])
  localparam logic [13:0] ID_WORD = 14'h0000;
  localparam logic [13:0] CTRL_WORD = 14'h0001;
  localparam logic [13:0] STATUS_WORD = 14'h0002;
  localparam logic [13:0] THRESHOLD_WORD = 14'h0003;
  localparam logic [13:0] DEAD_MASK_WORD = 14'h0004;
  localparam logic [13:0] HIT_COUNT_WORD = 14'h000C;
  localparam logic [13:0] ROAD_COUNT_WORD = 14'h000D;
  localparam logic [13:0] EVENT_COUNT_WORD = 14'h000E;

  // REQUEST SYNCHRONIZER
  logic       request_sync;
  logic [1:0] request_sync_filled;   // the synchronizer holds sampled values, not its reset
  logic       request_seen_low;

  eland_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // After a core reset a request that is still high belongs to an access
  // that the APB side has refused, so it is ignored until it falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sync_filled <= 2'b00;
      request_seen_low <= 1'b0;
    end else begin
      request_sync_filled <= {request_sync_filled[0], 1'b1};
      if (request_sync_filled[1] && !request_sync) begin
        request_seen_low <= 1'b1;
      end
    end
  end

  // DECODE
  logic                  index_pending;
  logic                  access;
  logic                  select_id;
  logic                  select_control;
  logic                  select_status;
  logic                  select_threshold;
  logic                  select_dead_mask;
  logic                  select_lane_errors;
  logic                  select_hit_count;
  logic                  select_road_count;
  logic                  select_event_count;
  logic                  select_index;
  logic [1:0]            select_lane;
  logic                  listed;
  logic                  read_only;
  logic                  drained_only;
  logic                  refused;
  logic                  accepted_write;
  logic                  start_index_read;
  logic [31:0]           read_value;

  assign access = request_sync & request_seen_low & ~acknowledge & ~index_pending;

  assign select_id = request_address == ID_WORD;
  assign select_control = request_address == CTRL_WORD;
  assign select_status = request_address == STATUS_WORD;
  assign select_threshold = request_address == THRESHOLD_WORD;
  assign select_dead_mask = request_address == DEAD_MASK_WORD;
  assign select_lane_errors = request_address[13:2] == 12'h002;
  assign select_hit_count = request_address == HIT_COUNT_WORD;
  assign select_road_count = request_address == ROAD_COUNT_WORD;
  assign select_event_count = request_address == EVENT_COUNT_WORD;
  assign select_index = request_address[13:11] == 3'b100;
  assign select_lane = select_index ? request_address[10:9] : request_address[1:0];

  assign listed = select_id | select_control | select_status | select_threshold | select_dead_mask
                | select_lane_errors | select_hit_count | select_road_count | select_event_count
                | select_index;
  assign read_only = select_id | select_status | select_hit_count | select_road_count | select_event_count;
  assign drained_only = select_index | (request_write & (select_threshold | select_dead_mask));
  assign refused = ~listed | (request_write & read_only) | (drained_only & ~drained);

  assign accepted_write = access & request_write & ~refused;
  assign start_index_read = access & ~request_write & ~refused & select_index;

  // COUNTERS
  logic [LANE_COUNT-1:0]      hit_pulse;
  logic [LANE_COUNT-1:0]      ahead_pulse;
  logic [LANE_COUNT-1:0]      behind_pulse;
  logic [LANE_COUNT-1:0]      malformed_pulse;
  logic                       road_pulse;
  logic                       event_pulse;
  logic [31:0]                hit_count;
  logic [31:0]                road_count;
  logic [31:0]                event_count;
  logic [2:0]                 hits_this_cycle;
  logic [LANE_COUNT-1:0][7:0] ahead_count;
  logic [LANE_COUNT-1:0][7:0] behind_count;
  logic [LANE_COUNT-1:0][7:0] malformed_count;
  logic [LANE_COUNT-1:0]      clear_lane_errors;

  // The pulses come from across the channel, so they are registered first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_pulse <= '0;
      ahead_pulse <= '0;
      behind_pulse <= '0;
      malformed_pulse <= '0;
      road_pulse <= 1'b0;
      event_pulse <= 1'b0;
    end else begin
      hit_pulse <= hit_looked_up;
      ahead_pulse <= error_ahead;
      behind_pulse <= error_behind;
      malformed_pulse <= error_malformed;
      road_pulse <= road_sent;
      event_pulse <= event_sent;
    end
  end

  always_comb begin
    hits_this_cycle = 3'd0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      hits_this_cycle = hits_this_cycle + 3'(hit_pulse[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= 32'd0;
      road_count <= 32'd0;
      event_count <= 32'd0;
    end else begin
      hit_count <= hit_count + 32'(hits_this_cycle);
      road_count <= road_count + 32'(road_pulse);
      event_count <= event_count + 32'(event_pulse);
    end
  end

  // A write clears the lane's three counters; an error in the same cycle is
  // counted after the clear.
  function automatic logic [7:0] saturating_count(input logic [7:0] count, input logic clear, input logic increment);
    logic [7:0] base;
    base = clear ? 8'd0 : count;
    return (increment && base != 8'hFF) ? base + 8'd1 : base;
  endfunction

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane_errors
    assign clear_lane_errors[lane] = accepted_write & select_lane_errors & (select_lane == 2'(lane));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_count[lane] <= 8'd0;
        behind_count[lane] <= 8'd0;
        malformed_count[lane] <= 8'd0;
      end else begin
        ahead_count[lane] <= saturating_count(ahead_count[lane], clear_lane_errors[lane], ahead_pulse[lane]);
        behind_count[lane] <= saturating_count(behind_count[lane], clear_lane_errors[lane], behind_pulse[lane]);
        malformed_count[lane] <= saturating_count(malformed_count[lane], clear_lane_errors[lane], malformed_pulse[lane]);
      end
    end
  end

  // CONFIGURATION
  // Each gate also opens during reset. A simulation that starts with the
  // reset already low sees no falling edge, and the registers then take
  // their reset value on the clock instead.
  logic control_clk;
  logic threshold_clk;
  logic dead_mask_clk;

  eland_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((accepted_write & select_control) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= request_write_data[0];
    end
  end

  eland_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((accepted_write & select_threshold) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= request_write_data[3:0];
    end
  end

  eland_clock_gate u_dead_mask_gate (
    .clk         (clk),
    .enable      ((accepted_write & select_dead_mask) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dead_mask_clk)
  );

  always_ff @(posedge dead_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_mask <= 8'd0;
    end else begin
      dead_mask <= request_write_data[7:0];
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_control) begin
      read_value = {31'd0, enable};
    end
    if (select_status) begin
      read_value = {16'd0, event_tag, lane_stopped, 1'b0, stopping && !drained, started, drained};
    end
    if (select_threshold) begin
      read_value = {28'd0, threshold};
    end
    if (select_dead_mask) begin
      read_value = {24'd0, dead_mask};
    end
    if (select_lane_errors) begin
      read_value = {8'd0, malformed_count[select_lane], behind_count[select_lane], ahead_count[select_lane]};
    end
    if (select_hit_count) begin
      read_value = hit_count;
    end
    if (select_road_count) begin
      read_value = road_count;
    end
    if (select_event_count) begin
      read_value = event_count;
    end
  end

  // INDEX ACCESS
  logic [INDEX_WAIT_BITS-1:0] index_wait;
  logic                       index_done;
  logic                       index_clk;

  assign index_done = index_pending & (index_wait == INDEX_WAIT_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_write <= '0;
      index_read <= '0;
      index_pending <= 1'b0;
      index_wait <= '0;
    end else begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        index_write[lane] <= accepted_write & select_index & (select_lane == 2'(lane));
        index_read[lane] <= start_index_read & (select_lane == 2'(lane));
      end
      if (start_index_read) begin
        index_pending <= 1'b1;
      end else if (index_done) begin
        index_pending <= 1'b0;
      end
      if (index_pending) begin
        index_wait <= index_wait + 1'b1;
      end else begin
        index_wait <= '0;
      end
    end
  end

  eland_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (access & select_index & ~refused),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_address <= request_address[8:0];
    index_write_data <= request_write_data;
  end

  // RESPONSE
  logic respond;
  logic response_clk;

  assign respond = (access & ~start_index_read) | index_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (respond) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  eland_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Read data and error are held without a reset, so that an access caught
  // by a reset completes with its own values or not at all.
  always_ff @(posedge response_clk) begin
    if (index_done) begin
      response_read_data <= index_read_data[select_lane];
      response_error <= 1'b0;
    end else begin
      response_read_data <= (refused | request_write) ? 32'd0 : read_value;
      response_error <= refused;
    end
  end

endmodule
