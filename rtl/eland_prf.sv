// Pattern road finder top level: four lanes, the state banks, the merge and the APB registers.
module eland_prf
  import eland_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  output logic        hit0_ready,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,
  output logic        hit1_ready,
  input  logic        hit2_valid,
  input  logic [31:0] hit2_data,
  output logic        hit2_ready,
  input  logic        hit3_valid,
  input  logic [31:0] hit3_data,
  output logic        hit3_ready,
  output logic        road_valid,
  output logic [63:0] road_data,
  input  logic        road_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  eland_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  eland_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // HIT LINKS
  logic [LANE_COUNT-1:0]       hit_valid;
  logic [LANE_COUNT-1:0][31:0] hit_data;
  logic [LANE_COUNT-1:0]       hit_ready;

  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_data = {hit3_data, hit2_data, hit1_data, hit0_data};
  assign hit0_ready = hit_ready[0];
  assign hit1_ready = hit_ready[1];
  assign hit2_ready = hit_ready[2];
  assign hit3_ready = hit_ready[3];

  // CONTROL SIGNALS
  logic        enable;
  logic [3:0]  threshold;
  logic [7:0]  dead_mask;
  logic        discard;
  logic        start;
  logic        run;
  logic        stop;
  logic [7:0]  start_tag;
  logic [7:0]  stop_tag;
  logic        started;
  logic        drained;
  logic [7:0]  event_tag;
  logic        merge_idle;
  logic        road_sent;
  logic        event_sent;

  // LANE SIGNALS
  logic [LANE_COUNT-1:0][BANK_COUNT-1:0][1:0]        lane_queue_write;
  queue_entry_t [LANE_COUNT-1:0][BANK_COUNT-1:0][1:0] lane_queue_data;
  logic [LANE_COUNT-1:0][BANK_COUNT-1:0]             lane_credit_return;
  logic [LANE_COUNT-1:0]                             found_end;
  logic [LANE_COUNT-1:0][7:0]                        next_tag;
  logic [7:0]                                        stop_base;
  logic [LANE_COUNT-1:0][7:0]                        link_distance;
  logic [LANE_COUNT-1:0][7:0]                        current_tag;
  logic [LANE_COUNT-1:0]                             lane_stopped;
  logic [LANE_COUNT-1:0]                             lane_idle;
  logic [LANE_COUNT-1:0]                             error_ahead;
  logic [LANE_COUNT-1:0]                             error_behind;
  logic [LANE_COUNT-1:0]                             error_malformed;
  logic [LANE_COUNT-1:0]                             hit_looked_up;
  logic [LANE_COUNT-1:0]                             index_write;
  logic [8:0]                                        index_address;
  logic [31:0]                                       index_write_data;
  logic [LANE_COUNT-1:0]                             index_read;
  logic [LANE_COUNT-1:0][31:0]                       index_read_data;

  // BANK SIGNALS
  logic [BANK_COUNT-1:0][LANE_COUNT-1:0][1:0]        bank_queue_write;
  queue_entry_t [BANK_COUNT-1:0][LANE_COUNT-1:0][1:0] bank_queue_data;
  logic [BANK_COUNT-1:0][LANE_COUNT-1:0]             bank_credit_return;
  logic [BANK_COUNT-1:0][1:0]                        bank_road_valid;
  road_entry_t [BANK_COUNT-1:0][1:0]                 bank_road_head;
  logic [BANK_COUNT-1:0][1:0]                        bank_road_pop;
  logic [BANK_COUNT-1:0]                             bank_idle;

  // LANES
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    eland_lane #(
      .LANE (lane)
    ) u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .hit_valid        (hit_valid[lane]),
      .hit_data         (hit_data[lane]),
      .hit_ready        (hit_ready[lane]),
      .queue_write      (lane_queue_write[lane]),
      .queue_data       (lane_queue_data[lane]),
      .credit_return    (lane_credit_return[lane]),
      .discard          (discard),
      .start            (start),
      .start_tag        (start_tag),
      .run              (run),
      .stop             (stop),
      .stop_tag         (stop_tag),
      .found_end        (found_end[lane]),
      .next_tag         (next_tag[lane]),
      .stop_base        (stop_base),
      .link_distance    (link_distance[lane]),
      .current_tag      (current_tag[lane]),
      .stopped          (lane_stopped[lane]),
      .idle             (lane_idle[lane]),
      .error_ahead      (error_ahead[lane]),
      .error_behind     (error_behind[lane]),
      .error_malformed  (error_malformed[lane]),
      .hit_looked_up    (hit_looked_up[lane]),
      .index_write      (index_write[lane]),
      .index_address    (index_address),
      .index_write_data (index_write_data),
      .index_read       (index_read[lane]),
      .index_read_data  (index_read_data[lane])
    );
  end

  // LANE TO BANK CHANNELS
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_channel_lane
    for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_channel_bank
      assign bank_queue_write[bank][lane] = lane_queue_write[lane][bank];
      assign bank_queue_data[bank][lane] = lane_queue_data[lane][bank];
      assign lane_credit_return[lane][bank] = bank_credit_return[bank][lane];
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    eland_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .queue_write   (bank_queue_write[bank]),
      .queue_data    (bank_queue_data[bank]),
      .credit_return (bank_credit_return[bank]),
      .threshold     (threshold),
      .dead_mask     (dead_mask),
      .start         (start),
      .start_page    (start_tag[0]),
      .road_valid    (bank_road_valid[bank]),
      .road_head     (bank_road_head[bank]),
      .road_pop      (bank_road_pop[bank]),
      .idle          (bank_idle[bank])
    );
  end

  // MERGE
  eland_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_road_valid (bank_road_valid),
    .bank_road_head  (bank_road_head),
    .bank_road_pop   (bank_road_pop),
    .start           (start),
    .start_tag       (start_tag),
    .road_valid      (road_valid),
    .road_data       (road_data),
    .road_ready      (road_ready),
    .event_tag       (event_tag),
    .idle            (merge_idle),
    .road_sent       (road_sent),
    .event_sent      (event_sent)
  );

  // EVENT CONTROL
  eland_event_control u_event_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .found_end     (found_end),
    .next_tag      (next_tag),
    .link_distance (link_distance),
    .current_tag   (current_tag),
    .lane_stopped  (lane_stopped),
    .lane_idle     (lane_idle),
    .bank_idle     (bank_idle),
    .merge_idle    (merge_idle),
    .discard       (discard),
    .start         (start),
    .run           (run),
    .stop          (stop),
    .start_tag     (start_tag),
    .stop_tag      (stop_tag),
    .stop_base     (stop_base),
    .started       (started),
    .drained       (drained)
  );

  // APB CROSSING
  logic        request;
  logic [13:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  eland_apb_slave u_apb (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .core_reset_n       (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  // REGISTERS
  eland_registers u_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .enable             (enable),
    .threshold          (threshold),
    .dead_mask          (dead_mask),
    .drained            (drained),
    .started            (started),
    .stopping           (stop),
    .lane_stopped       (lane_stopped),
    .event_tag          (event_tag),
    .hit_looked_up      (hit_looked_up),
    .error_ahead        (error_ahead),
    .error_behind       (error_behind),
    .error_malformed    (error_malformed),
    .road_sent          (road_sent),
    .event_sent         (event_sent),
    .index_write        (index_write),
    .index_address      (index_address),
    .index_write_data   (index_write_data),
    .index_read         (index_read),
    .index_read_data    (index_read_data)
  );

endmodule
