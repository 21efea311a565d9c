// Crossbar parameters and formats

package xbar_pkg;

  // Sizes
  localparam int W = 2;
  localparam int LINKS = 4;
  localparam int PORTS = 16;
  localparam int PAIRS = 8;
  localparam int FLIT_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam int IB_DEPTH = 128;
  localparam int VQ_DEPTH = 64;
  localparam int MAX_FLITS = 9;
  localparam int MAX_BEATS = 5;
  localparam int CREDIT_THRESHOLD = 5;
  localparam logic [31:0] CRC_POLY = 32'h741B_8CD7;
  localparam int RING_BITS = 42;

  // Only two flits per core cycle are built. The array below has W - 1 entries and one
  // initializer, so any other value of W fails elaboration.
  localparam int W_SUPPORTED [W - 1] = '{2};

  // Header fields
  localparam int HDR_LNG_LSB = 0;
  localparam int HDR_LNG_MSB = 3;
  localparam int HDR_CMD_LSB = 4;
  localparam int HDR_CMD_MSB = 7;
  localparam int HDR_SLID_LSB = 8;
  localparam int HDR_SLID_MSB = 9;
  localparam int HDR_TAG_LSB = 10;
  localparam int HDR_TAG_MSB = 23;
  localparam int HDR_ADRS_LSB = 24;
  localparam int HDR_ADRS_MSB = 57;
  localparam int HDR_VAULT_LSB = 29;
  localparam int HDR_VAULT_MSB = 32;

  // Stored header carries the ingress error in a SLID bit
  localparam int HDR_ERROR_BIT = 8;

  // Tail field
  localparam int TAIL_CRC_LSB = 96;
  localparam int TAIL_CRC_MSB = 127;

  // Ring word fields
  localparam int RING_DATA_LSB = 0;
  localparam int RING_DATA_MSB = 31;
  localparam int RING_REG_LSB = 32;
  localparam int RING_REG_MSB = 35;
  localparam int RING_HOP_LSB = 36;
  localparam int RING_HOP_MSB = 39;
  localparam int RING_WRITE_BIT = 40;
  localparam int RING_ACK_BIT = 41;

  // Ring identification register
  localparam logic [31:0] RING_ID = 32'h5842_0100;

  // Advance the CRC over one flit, bit 0 first, one bit at a time
  function automatic logic [31:0] crc_flit_serial(input logic [31:0] crc, input logic [FLIT_BITS-1:0] flit);
    logic [31:0] state;
    logic feedback;
    state = crc;
    for (int i = 0; i < FLIT_BITS; i++) begin
      feedback = state[31] ^ flit[i];
      state = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ CRC_POLY;
      end
    end
    return state;
  endfunction

  // Find which bits of {crc, flit} each CRC bit depends on
  typedef logic [FLIT_BITS+31:0] crc_mask_t;

  function automatic crc_mask_t [31:0] crc_flit_masks();
    crc_mask_t [31:0] masks;
    logic [31:0] column;
    for (int k = 0; k < FLIT_BITS + 32; k++) begin
      if (k < FLIT_BITS) begin
        column = crc_flit_serial(32'd0, (FLIT_BITS)'(1) << k);
      end else begin
        column = crc_flit_serial(32'd1 << (k - FLIT_BITS), '0);
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = column[j];
      end
    end
    return masks;
  endfunction

  localparam crc_mask_t [31:0] CRC_FLIT_MASKS = crc_flit_masks();

  // Advance the CRC over one flit. Each bit is the parity of the input bits it depends on,
  // which synthesis builds as a balanced tree, and which equals the bit-serial form above.
  function automatic logic [31:0] crc_flit(input logic [31:0] crc, input logic [FLIT_BITS-1:0] flit);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = ^({crc, flit} & CRC_FLIT_MASKS[j]);
    end
    return result;
  endfunction

  // Advance the CRC over one beat, low flit first
  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [BEAT_BITS-1:0] beat);
    return crc_flit(crc_flit(crc, beat[FLIT_BITS-1:0]), beat[BEAT_BITS-1:FLIT_BITS]);
  endfunction

  // Gray code of a pointer (narrower pointers are zero-extended)
  function automatic logic [7:0] gray_encode(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Binary value of a Gray-coded pointer
  function automatic logic [7:0] gray_decode(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

endpackage
