// Gray pointer synchronizer

module gray_sync #(
  parameter int N = 7
) (
  input  logic         clk,
  input  logic [N-1:0] d,
  output logic [N-1:0] q
);

  logic [N-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
