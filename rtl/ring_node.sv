// Register ring node

module ring_node
  import xbar_pkg::*;
#(
  parameter int          COUNTERS = 4,
  parameter bit          HAS_ID = 1'b0,
  parameter logic [31:0] ID = RING_ID
) (
  input  logic                   clk,
  input  logic                   rst,

  // Ring
  input  logic                   in_valid,
  input  logic [RING_BITS-1:0]   in_data,
  output logic                   out_valid,
  output logic [RING_BITS-1:0]   out_data,
  output logic                   ready,

  // Counter responders
  output logic [COUNTERS-1:0]    counter_req,
  output logic                   counter_write,
  input  logic [COUNTERS-1:0]    counter_ack,
  input  logic [32*COUNTERS-1:0] counter_data
);

  localparam int FIRST = HAS_ID ? 1 : 0;
  localparam int INDEX_BITS = COUNTERS > 1 ? $clog2(COUNTERS) : 1;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t                 state;
  logic                   word_valid;
  logic [RING_BITS-1:0]   word;
  logic [COUNTERS-1:0]    ack_sync;
  logic                   ack_selected;
  logic [INDEX_BITS-1:0]  index;
  logic [3:0]             register_number;
  logic [3:0]             hop;
  logic                   is_write;
  logic                   for_us;
  logic                   is_counter;
  logic [INDEX_BITS-1:0]  counter_index;
  logic [31:0]            local_value;
  logic [RING_BITS-1:0]   answer;
  logic [RING_BITS-1:0]   passed;
  logic [RING_BITS-1:0]   held;

  // Register the ring input at the pin; words are ignored in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      word_valid <= in_valid;
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    word <= in_data;
  end

  // Synchronize the acknowledges
  for (genvar i = 0; i < COUNTERS; i++) begin : g_ack_sync
    bit_sync u_ack_sync (
      .clk (clk),
      .d   (counter_ack[i]),
      .q   (ack_sync[i])
    );
  end

  assign ack_selected = ack_sync[index];

  // Decode the word
  assign register_number = word[RING_REG_MSB:RING_REG_LSB];
  assign hop = word[RING_HOP_MSB:RING_HOP_LSB];
  assign is_write = word[RING_WRITE_BIT];
  assign for_us = ~word[RING_ACK_BIT] & (hop == 4'd0);
  assign is_counter = (32'(register_number) >= FIRST) & (32'(register_number) < FIRST + COUNTERS);
  assign counter_index = INDEX_BITS'(32'(register_number) - FIRST);

  // Answer a local register at once
  always_comb begin
    local_value = 32'd0;
    if (HAS_ID && register_number == 4'd0) begin
      local_value = ID;
    end
  end

  always_comb begin
    answer = word;
    answer[RING_ACK_BIT] = 1'b1;
    if (!is_write) begin
      answer[RING_DATA_MSB:RING_DATA_LSB] = local_value;
    end
  end

  // Forward other words, counting the hop down
  always_comb begin
    passed = word;
    if (!word[RING_ACK_BIT]) begin
      passed[RING_HOP_MSB:RING_HOP_LSB] = hop - 4'd1;
    end
  end

  // Step the access and the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      out_valid <= 1'b0;
      counter_req <= '0;
      counter_write <= 1'b0;
      index <= '0;
    end else begin
      out_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (word_valid) begin
            if (for_us && is_counter) begin
              state <= WAIT_IDLE;
              index <= counter_index;
              counter_write <= is_write;
            end else begin
              out_valid <= 1'b1;
            end
          end
        end
        WAIT_IDLE: begin
          if (!ack_selected) begin
            state <= REQUEST;
            counter_req[index] <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_selected) begin
            state <= RELEASE;
            counter_req[index] <= 1'b0;
          end
        end
        default: begin
          if (!ack_selected) begin
            state <= IDLE;
            out_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // Hold the word during an access and load the counter's snapshot on a read
  always_ff @(posedge clk) begin
    if (state == IDLE && word_valid) begin
      if (for_us && is_counter) begin
        held <= word;
      end else if (for_us) begin
        out_data <= answer;
      end else begin
        out_data <= passed;
      end
    end else if (state == REQUEST && ack_selected) begin
      held[RING_ACK_BIT] <= 1'b1;
      if (!held[RING_WRITE_BIT]) begin
        held[RING_DATA_MSB:RING_DATA_LSB] <= counter_data[32*index +: 32];
      end
    end else if (state == RELEASE && !ack_selected) begin
      out_data <= held;
    end
  end

endmodule
