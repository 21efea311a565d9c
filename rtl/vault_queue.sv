// Vault queue memory

module vault_queue (
  input  logic         wclk,
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [255:0] rdata
);

  // Store each quarter of the beat in one macro
  for (genvar i = 0; i < 4; i++) begin : g_macro
    fakeregfile_64x64 u_macro (
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata[64*i +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata[64*i +: 64])
    );
  end

endmodule
