// Pattern-state bank with its lane queues, update pipeline and road queues.
module eland_bank
  import eland_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [LANE_COUNT-1:0][1:0]         queue_write,
  input  queue_entry_t [LANE_COUNT-1:0][1:0] queue_data,
  output logic [LANE_COUNT-1:0]              credit_return,
  input  logic [3:0]                         threshold,
  input  logic [7:0]                         dead_mask,
  input  logic                               start,
  input  logic                               start_page,
  output logic [1:0]                         road_valid,
  output road_entry_t [1:0]                  road_head,
  input  logic [1:0]                         road_pop,
  output logic                               idle
);

  localparam int PAGE_PATTERNS = 1 << LOCAL_BITS;
  localparam int ROAD_COUNT_BITS = $clog2(ROAD_QUEUE_DEPTH) + 1;

  function automatic logic [3:0] count_ones(input logic [LAYER_COUNT-1:0] bits);
    count_ones = 4'd0;
    for (int layer = 0; layer < LAYER_COUNT; layer++) begin
      count_ones = count_ones + 4'(bits[layer]);
    end
  endfunction

  // CANDIDATE QUEUES
  logic [LANE_COUNT-1:0]         head_valid;
  queue_entry_t [LANE_COUNT-1:0] head;
  logic [LANE_COUNT-1:0]         pop;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_queue
    eland_candidate_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write         (queue_write[lane]),
      .write_data    (queue_data[lane]),
      .head_valid    (head_valid[lane]),
      .head          (head[lane]),
      .pop           (pop[lane]),
      .credit_return (credit_return[lane])
    );
  end

  // ISSUE STAGE
  logic         issue_update;
  logic         issue_close;
  logic         issue_page;
  logic         oldest_page;
  logic         close_due;
  queue_entry_t issue_entry;
  logic [1:0]   clearing;
  logic [1:0]   road_space;

  eland_bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_page   (start_page),
    .head_valid   (head_valid),
    .head         (head),
    .clearing     (clearing),
    .road_space   (road_space),
    .pop          (pop),
    .issue_update (issue_update),
    .issue_entry  (issue_entry),
    .issue_page   (issue_page),
    .issue_close  (issue_close),
    .oldest_page  (oldest_page),
    .close_due    (close_due)
  );

  // READ STAGE REGISTERS
  logic                   read_update;
  logic                   read_close;
  logic                   read_page;
  logic                   read_close_page;
  logic [LOCAL_BITS-1:0]  read_local;
  logic [2:0]             read_layer;
  logic [2:0]             read_slot;
  logic                   read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_close <= 1'b0;
    end else begin
      read_update <= issue_update;
      read_close <= issue_close;
    end
  end

  eland_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_update || issue_close),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_page <= issue_page;
    read_close_page <= oldest_page;
    read_local <= issue_entry.local_pattern;
    read_layer <= issue_entry.layer;
    read_slot <= issue_entry.slot;
  end

  // WRITE STAGE AND FORWARDING REGISTERS
  logic                   write_update;
  logic                   write_close;
  logic                   write_page;
  logic                   write_close_page;
  logic [LOCAL_BITS-1:0]  write_local;
  logic [LAYER_COUNT-1:0] write_layer_bit;
  logic [2:0]             write_slot;
  logic                   select_newer;
  logic                   select_older;
  logic                   select_memory;
  logic                   old_valid;
  logic                   fire_if_empty;
  logic                   write_clk;
  state_word_t            memory_word;
  logic                   memory_clk;
  logic                   newer_update;
  logic                   newer_page;
  logic [LOCAL_BITS-1:0]  newer_local;
  state_word_t            newer_word;
  logic                   newer_clk;
  state_word_t            older_word;
  logic                   older_clk;
  state_word_t            new_word;

  // STATE MEMORY
  logic [31:0] read_data;

  eland_state_sram u_state (
    .clk           (clk),
    .write         (write_update),
    .write_address ({write_page, write_local}),
    .write_data    (new_word),
    .read          (issue_update),
    .read_address  ({issue_page, issue_entry.local_pattern}),
    .read_data     (read_data)
  );

  // PAGE VALID FLOPS
  // The flags of a page are held in groups of 16, each behind a clock gate that opens only when the
  // page is cleared or an update writes into the group. A flag is set by its first update and
  // cleared with its page, so most of them hold their value for long stretches; clocked every cycle,
  // the 256 flags of a bank took about 1 mW at 85 MHz in the power table of the release 2.0 layout.
  localparam int VALID_GROUP_BITS = 4;
  localparam int VALID_GROUP_SIZE = 1 << VALID_GROUP_BITS;
  localparam int VALID_GROUPS = PAGE_PATTERNS / VALID_GROUP_SIZE;

  logic [1:0][PAGE_PATTERNS-1:0] page_valid;

  for (genvar page = 0; page < 2; page++) begin : g_valid_page
    for (genvar group = 0; group < VALID_GROUPS; group++) begin : g_valid_group
      logic                        clear;
      logic                        set;
      logic                        valid_clk;
      logic [VALID_GROUP_SIZE-1:0] flags;

      assign clear = write_close && (write_close_page == 1'(page));
      assign set = write_update && (write_page == 1'(page))
        && (write_local[LOCAL_BITS-1:VALID_GROUP_BITS] == (LOCAL_BITS - VALID_GROUP_BITS)'(group));

      eland_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (clear || set),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
      );

      always_ff @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
          flags <= '0;
        end else if (clear) begin
          flags <= '0;
        end else if (set) begin
          flags[write_local[VALID_GROUP_BITS-1:0]] <= 1'b1;
        end
      end

      assign page_valid[page][group * VALID_GROUP_SIZE +: VALID_GROUP_SIZE] = flags;
    end
  end

  // FORWARDING SELECTS
  // The selects are found here from stage registers, so the update cycle starts from flops. The slot in the
  // write stage is one back and the newer register holds the slot two back. The valid flops are read here
  // too, a cycle after the memory, which keeps their wide select off the arbitration path.
  logic                   valid_read;
  logic                   newer_hit;
  logic                   older_hit;
  logic [LAYER_COUNT-1:0] read_layer_bit;

  assign valid_read = page_valid[read_page][read_local];
  assign newer_hit = write_update && (write_page == read_page) && (write_local == read_local);
  assign older_hit = newer_update && (newer_page == read_page) && (newer_local == read_local);
  assign read_layer_bit = LAYER_COUNT'(1) << read_layer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_update <= 1'b0;
      write_close <= 1'b0;
    end else begin
      write_update <= read_update;
      write_close <= read_close;
    end
  end

  eland_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_update || read_close),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_page <= read_page;
    write_close_page <= read_close_page;
    write_local <= read_local;
    write_layer_bit <= read_layer_bit;
    write_slot <= read_slot;
    select_newer <= newer_hit;
    select_older <= older_hit && !newer_hit;
    select_memory <= valid_read && !newer_hit && !older_hit;
    old_valid <= valid_read || newer_hit || older_hit;
    fire_if_empty <= count_ones(dead_mask | read_layer_bit) >= threshold;
  end

  // Read data comes after the falling edge, so nothing but this register lies in its path.
  eland_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (read_update),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_word <= read_data;
  end

  // UPDATE
  state_word_t            old_word;
  logic [LAYER_COUNT-1:0] old_mask;
  logic [3:0]             old_count;
  logic [3:0]             new_count;
  logic [3:0]             threshold_below;
  logic                   count_grows;
  logic                   fire;

  assign old_word = (newer_word & {32{select_newer}}) | (older_word & {32{select_older}}) | (memory_word & {32{select_memory}});

  always_comb begin
    new_word.flags = old_word.flags | write_layer_bit;
    for (int layer = 0; layer < LAYER_COUNT; layer++) begin
      new_word.slots[layer] = (write_layer_bit[layer] && !old_word.flags[layer]) ? write_slot : old_word.slots[layer];
    end
  end

  // A pattern whose page word was valid fires when its count steps onto the threshold. A first update fires
  // when its layer and the dead layers reach it, which the read stage has already decided.
  assign old_mask = old_word.flags | dead_mask;
  assign old_count = count_ones(old_mask);
  assign count_grows = (old_mask & write_layer_bit) == '0;
  assign new_count = old_count + 4'(count_grows);
  assign threshold_below = threshold - 4'd1;
  assign fire = write_update && (old_valid ? (count_grows && (old_count == threshold_below)) : fire_if_empty);

  // FORWARDING REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_update <= 1'b0;
    end else begin
      newer_update <= write_update;
    end
  end

  eland_clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (write_update),
    .test_enable (scan_en),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge newer_clk) begin
    newer_page <= write_page;
    newer_local <= write_local;
    newer_word <= new_word;
  end

  eland_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (newer_update),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_word <= newer_word;
  end

  // CLEARING PAGES
  // A page stays blocked from the issue of its closing marker until the marker leaves the write stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 2'b00;
    end else begin
      for (int page = 0; page < 2; page++) begin
        if (issue_close && (oldest_page == 1'(page))) begin
          clearing[page] <= 1'b1;
        end else if (write_close && (write_close_page == 1'(page))) begin
          clearing[page] <= 1'b0;
        end
      end
    end
  end

  // ROAD QUEUES
  logic [1:0]                      road_load;
  logic [1:0]                      road_push;
  logic [1:0]                      read_road;
  road_entry_t [1:0]               road_entry;
  logic [1:0][ROAD_COUNT_BITS-1:0] road_occupancy;

  for (genvar page = 0; page < 2; page++) begin : g_road
    logic                       close_here;
    logic [ROAD_COUNT_BITS-1:0] reserved;

    assign close_here = write_close && (write_close_page == page);
    assign road_load[page] = (write_update && (write_page == page)) || close_here;
    assign road_push[page] = (fire && (write_page == page)) || close_here;
    assign read_road[page] = (read_update && (read_page == page)) || (read_close && (read_close_page == page));

    assign road_entry[page].token = close_here;
    assign road_entry[page].count = new_count;
    assign road_entry[page].slots = new_word.slots;
    assign road_entry[page].flags = new_word.flags;
    assign road_entry[page].local_pattern = write_local;

    // Slots already issued to this page may each still add a road or a token.
    assign reserved = road_occupancy[page] + ROAD_COUNT_BITS'(read_road[page]) + ROAD_COUNT_BITS'(road_load[page]);
    assign road_space[page] = reserved < ROAD_COUNT_BITS'(ROAD_QUEUE_DEPTH);

    eland_road_queue u_road_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (road_load[page]),
      .push       (road_push[page]),
      .write_data (road_entry[page]),
      .head_valid (road_valid[page]),
      .head       (road_head[page]),
      .pop        (road_pop[page]),
      .occupancy  (road_occupancy[page])
    );
  end

  // IDLE
  assign idle = (head_valid == '0) && !read_update && !read_close && !write_update && !write_close && (road_valid == 2'b00) && !close_due;

endmodule
