package acl_pkg;

  // rule table size, 160 to 256
  localparam int RULES = 256;
  localparam int INDEX_BITS = 8;

  // lookup
  localparam int STAGES = 4;
  localparam int FIELDS = 10;
  localparam int FIELD_BITS = 6;
  localparam int OFFSET_BITS = 6;
  localparam int HDR_BITS = 256;
  localparam int LEN_BITS = 14;
  localparam int ACTION_BITS = 32;

  // counter banks
  localparam int BANKS = 8;
  localparam int BANK_ENTRIES = 128;
  localparam int ENTRY_BITS = 7;
  // A bank that holds for flip queue room drains nothing, so its queue must take up to 7 + 4 updates
  // at the stall, the 40 behind it and one config op.
  localparam int QUEUE_DEPTH = 54;
  localparam int STALL_LEVEL = 8;

  // scan chains per level
  localparam int MATCH_CHAINS = 12;
  localparam int COUNTER_CHAINS = 64;
  localparam int TOP_CHAINS = 12;
  localparam int SCAN_CHAINS = TOP_CHAINS + STAGES * MATCH_CHAINS + COUNTER_CHAINS;

endpackage
