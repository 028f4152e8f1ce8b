// Shared widths, codes and transfer records of the datatype unpack engine.
package dtu_pkg;

  // SIZES
  localparam int MSG_W       = 5;    // 32 messages
  localparam int DT_W        = 6;    // 64 datatypes
  localparam int OFFSET_W    = 19;   // byte offset in a message of up to 512 KiB
  localparam int PLEN_W      = 13;   // packet payload bytes, 1 to 4096
  localparam int LEN_W       = 20;   // message length, 1 to 524288
  localparam int REMAIN_W    = 21;   // signed bytes still to be accounted
  localparam int OUTST_W     = 8;    // packets of one message in flight
  localparam int CNT_W       = 20;   // block length, counts, indices, byte in block
  localparam int ADDR_W      = 48;   // host address
  localparam int TAG_W       = 96;   // completion tag
  localparam int BEAT_PTR_W  = 8;    // payload beat pointer with wrap bit
  localparam int BEAT_IDX_W  = 7;    // 128 payload beats
  localparam int BEATS_W     = 7;    // beats of one packet, 1 to 64
  localparam int STATUS_W    = 3;
  localparam int SCAN_CHAINS = 32;

  // PACKET TYPES
  typedef enum logic [1:0] {
    PKT_DATA     = 2'd0,
    PKT_POST     = 2'd1,
    PKT_DATATYPE = 2'd2,
    PKT_SNAPSHOT = 2'd3
  } pkt_type_t;

  // MESSAGE STATUS CODES
  localparam logic [STATUS_W-1:0] ST_OK             = 3'd0;
  localparam logic [STATUS_W-1:0] ST_DATATYPE       = 3'd1;  // post named an invalid datatype
  localparam logic [STATUS_W-1:0] ST_LENGTH         = 3'd2;  // post length 0 or over 512 KiB
  localparam logic [STATUS_W-1:0] ST_SNAPSHOT       = 3'd3;  // snapshot write refused
  localparam logic [STATUS_W-1:0] ST_BEYOND         = 3'd4;  // packet beyond the posted length
  localparam logic [STATUS_W-1:0] ST_HOST_WRITE     = 3'd5;  // bresp not OKAY or unexpected bid
  localparam logic [STATUS_W-1:0] ST_FRAMING        = 3'd6;  // tlast or tkeep disagrees with the header

  // HEADER ON RX_TUSER (first beat)
  localparam int TU_SOP      = 0;
  localparam int TU_TYPE_LO  = 1;    // [2:1]
  localparam int TU_MSG_LO   = 3;    // [7:3]
  localparam int TU_DT_LO    = 8;    // [13:8]
  localparam int TU_OFF_LO   = 14;   // [32:14]
  localparam int TU_LEN_LO   = 33;   // [45:33]
  localparam int TU_USED     = 46;   // [63:46] reserved, ignored

  // HEADER FIFO ENTRY (rx to core)
  typedef struct packed {
    logic                    framing_error;  // marker for msg, carries no beats
    pkt_type_t               kind;
    logic [MSG_W-1:0]        msg;
    logic [DT_W-1:0]         datatype;       // datatype write: entry index
    logic [OFFSET_W-1:0]     offset;         // snapshot write: [2:0] first group
    logic [PLEN_W-1:0]       length;         // payload bytes
    logic [BEAT_PTR_W-1:0]   start;          // first payload beat
  } header_t;

  // DISPATCH TO FAST-FORWARD ENGINES
  typedef struct packed {
    logic [MSG_W-1:0]        msg;
    logic [DT_W-1:0]         datatype;
    logic [OFFSET_W-1:0]     offset;
    logic [PLEN_W-1:0]       length;
    logic [BEAT_PTR_W-1:0]   start;
  } ff_request_t;

  // FAST-FORWARD RESULT TO THE WALKER: loop state at the packet's first byte
  typedef struct packed {
    logic [MSG_W-1:0]        msg;
    logic [PLEN_W-1:0]       length;
    logic [BEAT_PTR_W-1:0]   start;
    logic [ADDR_W-1:0]       block_addr;     // host address of the block's first byte
    logic [CNT_W-1:0]        byte_in_block;
    logic [CNT_W-1:0]        i1;
    logic [CNT_W-1:0]        i2;
    logic [CNT_W-1:0]        block_length;
    logic [CNT_W-1:0]        c1;
    logic [CNT_W-1:0]        c2;
    logic [ADDR_W-1:0]       inc1;
    logic [ADDR_W-1:0]       inc2;
    logic [ADDR_W-1:0]       inc3;
  } walk_t;

  // WALKER TO ALIGNER: bytes of one block inside one 64-byte host beat
  typedef struct packed {
    logic [MSG_W-1:0]        msg;
    logic [ADDR_W-1:0]       addr;           // host address of the piece's first byte
    logic [6:0]              len;            // 1 to 64, never past the host beat
    logic [BEAT_PTR_W+5:0]   position;       // buffer byte position of the first byte, {beat pointer, byte}
    logic                    burst_first;    // opens a burst: addr and burst_beats give AW
    logic [6:0]              burst_beats;    // beats of the burst, 1 to 64 (valid on burst_first)
    logic                    burst_last;     // last beat of the burst (wlast)
    logic                    packet_last;    // last piece of the packet
    logic [PLEN_W-1:0]       packet_length;  // valid on packet_last
  } piece_t;

  // DISPATCH TO THE BUFFER FREE LOGIC, in stream order
  typedef struct packed {
    logic                    skip;           // no piece will read it: free once written
    logic [BEAT_PTR_W-1:0]   start;
    logic [BEATS_W-1:0]      beats;          // 1 to 64
  } retire_t;

  // DATATYPE ENTRY (as stored, 512 bits)
  localparam int DT_BLEN_LO  = 0;
  localparam int DT_C1_LO    = 20;
  localparam int DT_C2_LO    = 40;
  localparam int DT_C3_LO    = 60;
  localparam int DT_S1_LO    = 80;
  localparam int DT_J1_LO    = 128;
  localparam int DT_J2_LO    = 176;
  localparam int DT_INC2_LO  = 224;   // written by the decoder: s1 + j1
  localparam int DT_INC3_LO  = 272;   // written by the decoder: s1 + j1 + j2

  // SNAPSHOT (128 bits)
  localparam int SN_BYTE_LO  = 0;
  localparam int SN_I1_LO    = 20;
  localparam int SN_I2_LO    = 40;
  localparam int SN_I3_LO    = 60;
  localparam int SN_ADDR_LO  = 80;

  // POST PAYLOAD (first beat)
  localparam int PO_DT_LO    = 0;
  localparam int PO_LEN_LO   = 6;
  localparam int PO_TAG_LO   = 32;

  // COMPLETION RECORD (cpl_data)
  localparam int CP_TAG_LO   = 0;     // [95:0]
  localparam int CP_LEN_LO   = 96;    // [115:96]
  localparam int CP_MSG_LO   = 116;   // [120:116]
  localparam int CP_STAT_LO  = 121;   // [123:121]
                                      // [127:124] reserved, zero

  // CONTEXT ENTRY (3 x 46 bits)
  localparam int CX_TAG_LO   = 0;     // [95:0]
  localparam int CX_LEN_LO   = 96;    // [115:96]
  localparam int CX_DT_LO    = 116;   // [121:116]
  localparam int CX_W        = 138;

endpackage
