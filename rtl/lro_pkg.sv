// Shared types and constants of the Caprera-LRO engine.
package lro_pkg;

  // FRAME AND EXCHANGE SIZES
  localparam int KEY_BITS        = 56;
  localparam int GEN_BITS        = 7;
  localparam int SETS            = 256;
  localparam int WAYS            = 4;
  localparam int BYTES_BITS      = 22;   // frame length, payload length, byte count
  localparam int FRAMES_BITS     = 8;
  localparam int MAX_DATA_FIELD  = 2112; // FC data field limit, also the size-limit headroom
  localparam int PAYLOAD_DELAY   = 16;
  localparam int RB_SLOTS        = 128;

  // CLOSE REASONS
  typedef enum logic [2:0] {
    REASON_SINGLE   = 3'd0,
    REASON_OFFSET   = 3'd1,
    REASON_SEQUENCE = 3'd2,
    REASON_END      = 3'd3,
    REASON_SIZE     = 3'd4,
    REASON_TIMEOUT  = 3'd5,
    REASON_INSTALL  = 3'd6,
    REASON_ERROR    = 3'd7
  } reason_t;

  // DESCRIPTOR
  typedef struct packed {
    logic [15:0]            tag;
    logic                   contract;
    logic                   lost;
    logic                   overrun;
    logic                   crc_error;
    logic                   placed;
    reason_t                reason;
    logic [1:0]             way;
    logic [7:0]             set;
    logic [FRAMES_BITS-1:0] frames;
    logic [BYTES_BITS-1:0]  bytes;
    logic [63:0]            address;
  } descriptor_t;

  // FRAME AT S1
  // Presented in cycle h + 6 for every frame, placed or not, in arrival order.
  typedef struct packed {
    logic                valid;
    logic                placed;     // candidate that hit in the exchange table
    logic                contract;   // started one cycle after the previous start
    logic [KEY_BITS-1:0] key;        // {S_ID, OX_ID, RX_ID}
    logic [1:0]          way;
    logic [7:0]          set;
    logic [GEN_BITS-1:0] generation;
    logic [7:0]          seq_id;
    logic [15:0]         seq_cnt;
    logic [31:0]         offset;     // relative offset of the first payload byte
    logic                end_seq;
    logic [15:0]         tag;
  } frame_head_t;

  // RECEIVE BEAT
  // The input register, in cycle t + 1 for a beat taken in cycle t.
  typedef struct packed {
    logic         valid;     // a beat of a frame that is passed on
    logic         first;
    logic         last;
    logic [6:0]   count;     // lanes kept, 1 to 64
    logic [511:0] data;
  } beat_t;

  // PLACEMENT
  // Presented in cycle h + 7 for every frame, in arrival order. Byte positions count
  // from the first byte of the frame; a byte x of the frame is placed when
  // window_start <= x < window_end and x < payload_start + payload length.
  typedef struct packed {
    logic        valid;
    logic        placed;
    logic [63:0] lane0_base;     // host address of lane 0 of the frame's first beat
    logic [5:0]  payload_start;  // 52 or 56
    logic [11:0] window_start;
    logic [11:0] window_end;
  } placement_t;

  // FRAME END
  // Presented in cycle L + 5 for every frame, in arrival order.
  typedef struct packed {
    logic                  valid;
    logic [BYTES_BITS-1:0] length;   // whole frame, from TKEEP
    logic [BYTES_BITS-1:0] payload;  // FC data field less fill, 0 when not a candidate
    logic                  crc_ok;
    logic                  overrun;  // placed frame with a payload byte that was not placed, three beats or more
  } frame_end_t;

  // INSTALL CLOSE
  // Presented in cycle w + 2, two cycles after a valid install or remove wrote way and set.
  typedef struct packed {
    logic       valid;
    logic [1:0] way;
    logic [7:0] set;
  } install_close_t;

  // CONFIGURATION
  typedef struct packed {
    logic                  aggregate;
    logic [11:0]           timeout;
    logic [BYTES_BITS-1:0] size_limit;
  } config_t;

  // COUNTER EVENTS
  // One-cycle pulses, at most one of each kind per cycle.
  typedef struct packed {
    logic rx_frame;
    logic candidate;
    logic placed;
    logic descriptor;
    logic opened;
    logic crc_error;
    logic contract_error;
    logic desc_lost;
    logic install;
    logic remove;
    logic install_drop;
    logic timeout;
    logic overrun;
  } events_t;

  // FRONT END
  // Frame header from the parser, cycle h + 2. The fields from key on are loaded only for
  // a frame that keeps the start rule, and hold until the next such frame starts.
  typedef struct packed {
    logic                start;      // first beat of a frame
    logic                contract;   // started one cycle after the previous start
    logic                qualified;  // EtherType, R_CTL, TYPE, DF_CTL and F_CTL qualify
    logic                vlan;       // 802.1Q tag present
    logic [15:0]         tag;
    logic [KEY_BITS-1:0] key;        // {S_ID, OX_ID, RX_ID}
    logic [7:0]          seq_id;
    logic [15:0]         seq_cnt;
    logic [31:0]         offset;     // parameter field
    logic                end_seq;
  } frame_fields_t;

  // Frame length from the parser, cycle L + 3.
  typedef struct packed {
    logic                  valid;
    logic                  one_beat;
    logic                  two_beats;
    logic                  candidate;
    logic [BYTES_BITS-1:0] length;
    logic [BYTES_BITS-1:0] payload;  // 0 when not a candidate
  } frame_length_t;

  // SESSION TO ORDER
  // A closed descriptor less its lost flag, sent with close_valid at most once a cycle and
  // already in ordering-time order.
  typedef struct packed {
    logic [15:0]            tag;
    logic                   contract;
    logic                   overrun;
    logic                   crc_error;
    logic                   placed;
    reason_t                reason;
    logic [1:0]             way;
    logic [7:0]             set;
    logic [FRAMES_BITS-1:0] frames;
    logic [BYTES_BITS-1:0]  bytes;
    logic [63:0]            address;
  } close_record_t;

endpackage
