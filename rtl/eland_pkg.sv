// Sizes, word formats and unit-to-unit records of the pattern road finder.
package eland_pkg;

  // SIZES
  // The two-bank derivative is built with ELAND_TWO_BANKS defined.
`ifdef ELAND_TWO_BANKS
  parameter int BANK_COUNT = 2;                       // state banks
`else
  parameter int BANK_COUNT = 4;                       // state banks
`endif
  localparam int BANK_BITS = $clog2(BANK_COUNT);
  localparam int LANE_COUNT = 4;
  localparam int LAYER_COUNT = 8;
  localparam int PATTERN_BITS = 9;
  localparam int LOCAL_BITS = PATTERN_BITS - BANK_BITS;   // pattern index within a bank
  localparam int STATE_ADDRESS_BITS = LOCAL_BITS + 1;     // page and local index
  localparam int HIT_FIFO_DEPTH = 8;
  localparam int QUEUE_DEPTH = 8;                      // candidate queue at the bank
  localparam int ROAD_QUEUE_DEPTH = 4;                 // per bank and page

  // HIT WORD
  typedef struct packed {
    logic       end_of_event;   // [31]
    logic [8:0] reserved;       // [30:22]
    logic [2:0] layer;          // [21:19]
    logic [5:0] superstrip;     // [18:13]
    logic [1:0] fine;           // [12:11]
    logic [2:0] slot;           // [10:8]
    logic [7:0] tag;            // [7:0]
  } hit_word_t;

  // INDEX ENTRY, two per index word, entry 0 in bits [15:0]
  typedef struct packed {
    logic       valid;          // [15]
    logic [1:0] reserved;       // [14:13]
    logic [1:0] care;           // [12:11]
    logic [1:0] value;          // [10:9]
    logic [8:0] pattern;        // [8:0]
  } index_entry_t;

  // CANDIDATE QUEUE ENTRY, lane to bank
  typedef struct packed {
    logic                  marker_only;    // no update, closes the lane's event
    logic                  end_of_event;   // the lane's event ends after this entry
    logic [LOCAL_BITS-1:0] local_pattern;  // pattern ID without the bank bits
    logic [2:0]            layer;
    logic [2:0]            slot;
  } queue_entry_t;

  // STATE WORD
  typedef struct packed {
    logic [LAYER_COUNT-1:0][2:0] slots;    // [31:8], layer L at [8+3L+2:8+3L]
    logic [LAYER_COUNT-1:0]      flags;    // [7:0]
  } state_word_t;

  // ROAD QUEUE ENTRY, bank to merge
  typedef struct packed {
    logic                        token;    // the bank's end of event for this page
    logic [3:0]                  count;
    logic [LAYER_COUNT-1:0][2:0] slots;
    logic [LAYER_COUNT-1:0]      flags;
    logic [LOCAL_BITS-1:0]       local_pattern;
  } road_entry_t;

  // ROAD WORD
  typedef struct packed {
    logic                        end_of_event;   // [63]
    logic [9:0]                  reserved;       // [62:53]
    logic [7:0]                  tag;            // [52:45]
    logic [3:0]                  count;          // [44:41]
    logic [LAYER_COUNT-1:0][2:0] slots;          // [40:17]
    logic [LAYER_COUNT-1:0]      flags;          // [16:9]
    logic [8:0]                  pattern;        // [8:0]
  } road_word_t;

endpackage
