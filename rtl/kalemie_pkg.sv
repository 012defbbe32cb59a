package kalemie_pkg;

  // ring and banks
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int RING_WORDS = BANKS * BANK_ROWS;
  localparam int PTR_W = 16;
  localparam int MAX_PACKET_BYTES = 32768;

  // packet table and queues
  localparam int PACKETS = 64;
  localparam int QUEUE_DEPTH = 32;
  localparam int RESULT_DEPTH = 16;

  // windows and gathers
  localparam int FILTER_WORDS = 5;
  localparam int CHUNK_WORDS = 4;
  // A window older than RING_WORDS - WINDOW_MARGIN words at its check is
  // reported as not in the buffer, which leaves the gathers 32 beats of ingress.
  localparam int WINDOW_MARGIN = 128;
  localparam int COMPARE_SLOTS = 4;

  // rules
  localparam int RULE_MIN_BYTES = 16;
  localparam int RULE_MAX_BYTES = 64;
  localparam int CONTENT_ROWS = 256;

  // memory words
  localparam int WORD_W = 34;
  localparam int QUEUE_W = 46;

  // result status
  localparam logic [2:0] ST_MATCH = 3'd0;
  localparam logic [2:0] ST_NO_MATCH = 3'd1;
  localparam logic [2:0] ST_CHECKSUM_DROP = 3'd2;
  localparam logic [2:0] ST_NOT_IN_BUFFER = 3'd3;
  localparam logic [2:0] ST_INVALID_RULE = 3'd4;
  localparam logic [2:0] ST_PARITY_ERROR = 3'd5;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_SCRATCH = 12'h001;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_BIST_CONTROL = 12'h011;
  localparam logic [11:0] A_BIST_FAIL = 12'h012;
  localparam logic [11:0] A_ERROR_INJECT = 12'h013;
  localparam logic [11:0] A_DRAIN_FENCE = 12'h014;
  localparam logic [11:0] A_CNT_BASE = 12'h020;
  localparam int COUNTERS = 9;
  localparam logic [11:0] A_DESC_BASE = 12'h400;
  localparam logic [11:0] A_CONTENT_BASE = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4B53_4345;

  // macro index for BIST results
  localparam int MACROS = 14;
  localparam int M_DESC = 8;
  localparam int M_CONTENT = 9;
  localparam int M_QUEUE = 13;

  // even parity per 16 bits
  function automatic logic [WORD_W-1:0] add_parity(input logic [31:0] data, input logic flip);
    add_parity = {^data[31:16], (^data[15:0]) ^ flip, data};
  endfunction

  function automatic logic parity_bad(input logic [WORD_W-1:0] word);
    parity_bad = (^word[15:0] != word[32]) || (^word[31:16] != word[33]);
  endfunction

  // queue entry: tag, rule, word offset, then parity over [15:0], [31:16], [42:32]
  function automatic logic [QUEUE_W-1:0] add_queue_parity(input logic [42:0] data, input logic flip);
    add_queue_parity = {^data[42:32], ^data[31:16], (^data[15:0]) ^ flip, data};
  endfunction

  function automatic logic queue_parity_bad(input logic [QUEUE_W-1:0] entry);
    queue_parity_bad = (^entry[15:0] != entry[43]) || (^entry[31:16] != entry[44]) || (^entry[42:32] != entry[45]);
  endfunction

endpackage
