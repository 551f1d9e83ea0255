package courser_pkg;

  // sizes
  localparam int LANES = 8;
  localparam int VLS = 4;
  localparam int TAGS = 256;
  localparam int TAG_W = 8;
  localparam int SEQ_W = 10;
  localparam int CREDIT_W = 7;
  localparam int FLIT_W = 256;
  localparam int BEAT_W = 128;

  // lane control words, sent with the control flag set
  localparam logic [31:0] CTL_IDLE = 32'h0000_0000;
  localparam logic [31:0] CTL_MARKER = 32'h7C7C_7C7C;
  localparam int MARKER_INTERVAL = 1024;

  // flit fields
  localparam int HDR_LO = 0;
  localparam int HDR_HI = 31;
  localparam int TXN_LO = 32;
  localparam int TXN_HI = 95;
  localparam int PAY_LO = 96;
  localparam int PAY_HI = 223;
  localparam int CRC_LO = 224;
  localparam int CRC_HI = 255;

  // link header, bits 31:0 of a flit
  localparam int LH_TYPE_LO = 0;
  localparam int LH_SEQ_LO = 2;
  localparam int LH_NAK = 12;
  localparam int LH_ACK_LO = 13;
  localparam int LH_CVL_LO = 23;
  localparam int LH_CREDIT_LO = 25;

  localparam logic [1:0] FT_CTRL = 2'd0;
  localparam logic [1:0] FT_DATA = 2'd1;
  localparam logic [1:0] FT_RESTART = 2'd2;

  // transaction header, bits 95:32 of a flit, numbered from bit 32
  localparam int TH_OP_LO = 0;
  localparam int TH_ID_LO = 4;
  localparam int TH_VL_LO = 16;
  localparam int TH_STATUS_LO = 18;
  localparam int TH_BE_LO = 22;
  localparam int TH_ADDR_LO = 38;

  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_RESPONSE = 4'h8;

  localparam logic [3:0] STATUS_OK = 4'h0;
  localparam logic [3:0] STATUS_MODEL_RESET = 4'hE;

  // model stream, first beat of a request or response
  localparam int MB_TAG_LO = 120;
  localparam int MB_KIND_LO = 116;
  localparam int MB_STATUS_LO = 112;

  localparam logic [3:0] KIND_REQUEST = 4'h1;
  localparam logic [3:0] KIND_FLUSH = 4'h2;

  // link window limits
  localparam int SEQ_WINDOW = 256;
  localparam int CREDIT_WINDOW = 8;
  localparam int CREDIT_UNIT = 8;
  localparam int VL_DEPTH = 64;

  // tag reservation per virtual lane
  localparam int TAG_RESERVED = 8;
  localparam int TAG_SHARED = TAGS - VLS * TAG_RESERVED;

  // CRC-32, polynomial 04C11DB7, over flit bits 223:0 from bit 223 down, preset to ones, sent inverted
  function automatic logic [31:0] crc32_serial(input logic [223:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 223; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return ~crc;
  endfunction

endpackage
