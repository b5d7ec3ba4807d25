// Event-ordered merge of the bank road queues onto the road link.
module eland_merge
  import eland_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [BANK_COUNT-1:0][1:0]        bank_road_valid,
  input  road_entry_t [BANK_COUNT-1:0][1:0] bank_road_head,
  output logic [BANK_COUNT-1:0][1:0]        bank_road_pop,
  input  logic                              start,
  input  logic [7:0]                        start_tag,
  output logic                              road_valid,
  output logic [63:0]                       road_data,
  input  logic                              road_ready,
  output logic [7:0]                        event_tag,
  output logic                              idle,
  output logic                              road_sent,
  output logic                              event_sent
);

  // HEADS OF THE CURRENT PAGE
  logic                         page;
  logic [BANK_COUNT-1:0]        road_waiting;
  logic [BANK_COUNT-1:0]        token_waiting;
  road_entry_t [BANK_COUNT-1:0] page_head;

  assign page = event_tag[0];

  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      page_head[bank] = bank_road_head[bank][page];
      road_waiting[bank] = bank_road_valid[bank][page] && !bank_road_head[bank][page].token;
      token_waiting[bank] = bank_road_valid[bank][page] && bank_road_head[bank][page].token;
    end
  end

  // ROUND ROBIN
  logic                 accept;
  logic [BANK_BITS-1:0] last_bank;
  logic [BANK_BITS-1:0] granted_bank;
  logic                 send_road;
  logic                 send_end;

  always_comb begin
    logic [BANK_BITS-1:0] candidate;
    logic                 found;

    found = 1'b0;
    granted_bank = '0;
    for (int offset = 1; offset <= BANK_COUNT; offset++) begin
      candidate = last_bank + BANK_BITS'(offset);
      if (road_waiting[candidate] && !found) begin
        found = 1'b1;
        granted_bank = candidate;
      end
    end
  end

  // Roads of the event go out in any order. Its end word follows once every bank shows its token.
  assign send_road = accept && (road_waiting != '0);
  assign send_end = accept && (road_waiting == '0) && (token_waiting == '1);

  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      for (int head_page = 0; head_page < 2; head_page++) begin
        bank_road_pop[bank][head_page] = (page == 1'(head_page)) && (send_end || (send_road && (granted_bank == BANK_BITS'(bank))));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_tag <= 8'd0;
      last_bank <= BANK_BITS'(BANK_COUNT - 1);
    end else if (start) begin
      event_tag <= start_tag;
      last_bank <= BANK_BITS'(BANK_COUNT - 1);
    end else begin
      event_tag <= event_tag + 8'(send_end);
      if (send_road) begin
        last_bank <= granted_bank;
      end
    end
  end

  // ROAD WORD
  road_word_t  send_word;
  road_entry_t granted_head;

  assign granted_head = page_head[granted_bank];

  always_comb begin
    send_word = '0;
    send_word.tag = event_tag;
    if (send_end) begin
      send_word.end_of_event = 1'b1;
    end else begin
      send_word.count = granted_head.count;
      send_word.slots = granted_head.slots;
      send_word.flags = granted_head.flags;
      send_word.pattern = {granted_head.local_pattern, granted_bank};
    end
  end

  // OUTPUT SKID BUFFER
  // The merge fills the buffer against its registered state only, so road_ready reaches nothing else.
  logic       output_valid;
  road_word_t output_word;
  logic       skid_valid;
  road_word_t skid_word;
  logic       output_taken;
  logic       output_load;
  logic       skid_load;
  logic       push;
  logic       output_clk;
  logic       skid_clk;

  assign accept = !skid_valid;
  assign push = send_road || send_end;
  assign output_taken = output_valid && road_ready;
  assign output_load = (skid_valid && output_taken) || (push && (!output_valid || output_taken));
  assign skid_load = push && output_valid && !output_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      road_sent <= 1'b0;
      event_sent <= 1'b0;
    end else begin
      output_valid <= skid_valid || push || (output_valid && !output_taken);
      skid_valid <= skid_load || (skid_valid && !output_taken);
      road_sent <= output_taken && !output_word.end_of_event;
      event_sent <= output_taken && output_word.end_of_event;
    end
  end

  eland_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_word <= skid_valid ? skid_word : send_word;
  end

  eland_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= send_word;
  end

  assign road_valid = output_valid;
  assign road_data = output_word;
  assign idle = !output_valid && !skid_valid;

endmodule
