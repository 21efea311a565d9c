// Vault pin registers of one partition

module vault_strip (
  input  logic         vclk_in,
  input  logic         sclk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         vrst_n,
  output logic         vclk,

  input  logic [1:0]   pair_valid,
  input  logic [127:0] pair0_flit,
  input  logic [127:0] pair1_flit,
  input  logic [1:0]   pair_ready,
  output logic [1:0]   pair_credit,

  output logic [1:0]   vault_valid,
  output logic [127:0] vault0_flit,
  output logic [127:0] vault1_flit,
  output logic [1:0]   vault_ready,
  input  logic [1:0]   vault_credit
);

  logic       rst;
  logic [1:0] flit_clk;

  // Select the vault clock root
  clock_mux u_clock_mux (
    .clk0 (vclk_in),
    .clk1 (sclk),
    .sel  (test_mode),
    .clk  (vclk)
  );

  // Synchronize the vault reset for the pin registers
  reset_sync u_reset_sync (
    .clk       (vclk),
    .rst_n_in  (vrst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Register the control pins both ways
  always_ff @(posedge vclk) begin
    if (rst) begin
      vault_valid <= 2'd0;
      vault_ready <= 2'd0;
      pair_credit <= 2'd0;
    end else begin
      vault_valid <= pair_valid;
      vault_ready <= pair_ready;
      pair_credit <= vault_credit;
    end
  end

  // Register each port's flit when it carries one
  clock_gate u_flit0_gate (
    .clk     (vclk),
    .en      (pair_valid[0] | rst),
    .test_en (scan_en),
    .gclk    (flit_clk[0])
  );

  clock_gate u_flit1_gate (
    .clk     (vclk),
    .en      (pair_valid[1] | rst),
    .test_en (scan_en),
    .gclk    (flit_clk[1])
  );

  always_ff @(posedge flit_clk[0]) begin
    vault0_flit <= pair0_flit;
  end

  always_ff @(posedge flit_clk[1]) begin
    vault1_flit <= pair1_flit;
  end

endmodule
