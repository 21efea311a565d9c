// Link CRC check

module link_crc_check
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [BEAT_BITS-1:0] data,
  input  logic                 step,
  input  logic                 first,
  input  logic                 odd,

  output logic                 match
);

  logic [FLIT_BITS-1:0] low_flit;
  logic [FLIT_BITS-1:0] high_flit;
  logic [31:0]          low_body_term;
  logic [31:0]          low_field_term;
  logic [31:0]          high_body_term;
  logic [31:0]          high_field_term;
  logic [31:0]          low_term;
  logic [31:0]          even_tail_term;
  logic [31:0]          full_term;
  logic [31:0]          odd_tail_term;

  logic                 step_q;
  logic                 first_q;
  logic                 odd_q;
  logic [31:0]          full_term_q;
  logic [31:0]          expected_q;
  logic [31:0]          state;

  logic [31:0]          state_beat;
  logic [31:0]          state_flit;
  logic [31:0]          state_tail;

  assign low_flit = data[FLIT_BITS-1:0];
  assign high_flit = data[BEAT_BITS-1:FLIT_BITS];

  // Split the data term so the tail's CRC field can be left out
  assign low_body_term = crc_flit(32'd0, {32'd0, low_flit[TAIL_CRC_LSB-1:0]});
  assign low_field_term = crc_flit(32'd0, {low_flit[TAIL_CRC_MSB:TAIL_CRC_LSB], 96'd0});
  assign high_body_term = crc_flit(32'd0, {32'd0, high_flit[TAIL_CRC_LSB-1:0]});
  assign high_field_term = crc_flit(32'd0, {high_flit[TAIL_CRC_MSB:TAIL_CRC_LSB], 96'd0});

  // Combine the terms of a whole beat and of the two tail positions
  assign odd_tail_term = low_body_term;
  assign low_term = low_body_term ^ low_field_term;
  assign even_tail_term = crc_flit(low_term, {FLIT_BITS{1'b0}}) ^ high_body_term;
  assign full_term = even_tail_term ^ high_field_term;

  // Register the data terms
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= 1'b0;
    end else begin
      step_q <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      first_q <= first;
      odd_q <= odd;
      full_term_q <= full_term;
      // Fold the received field into the tail term, so the compare sees the state alone
      if (odd) begin
        expected_q <= odd_tail_term ^ low_flit[TAIL_CRC_MSB:TAIL_CRC_LSB];
      end else begin
        expected_q <= even_tail_term ^ high_flit[TAIL_CRC_MSB:TAIL_CRC_LSB];
      end
    end
  end

  // Advance the state, which restarts at every header. The restart is applied after the
  // state's own trees to keep the wide select off the compare path.
  assign state_beat = crc_beat(state, {BEAT_BITS{1'b0}}) & {32{~first_q}};
  assign state_flit = crc_flit(state, {FLIT_BITS{1'b0}}) & {32{~first_q}};

  always_ff @(posedge clk) begin
    if (step_q) begin
      state <= state_beat ^ full_term_q;
    end
  end

  // Compare at the tail
  assign state_tail = odd_q ? state_flit : state_beat;
  assign match = (state_tail == expected_q);

endmodule
