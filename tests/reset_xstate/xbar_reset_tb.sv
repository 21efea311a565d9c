// Top-level reset check in four states

module xbar_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Clock periods in ps: core, four links, eight vaults, ring, scan
  localparam int CLOCKS = 15;
  localparam int CCLK_PS = 709;
  localparam int LCLK_PS = 1066;
  localparam int VCLK_PS = 800;
  localparam int RCLK_PS = 10000;
  localparam int SCLK_PS = 10000;

  // Reset lengths: 4 cycles of the slowest clock besides the ring's, and 4 ring cycles
  localparam int RESET_CYCLES = 4;
  localparam int RESET_PS = RESET_CYCLES * LCLK_PS;
  localparam int RING_RESET_PS = RESET_CYCLES * RCLK_PS;

  // Time checked after the ring reset ends
  localparam int WATCH_PS = 16 * RCLK_PS;

  logic cclk = 0;
  logic rclk = 0;
  logic sclk = 0;
  logic lclk [4] = '{default: 0};
  logic vclk [8] = '{default: 0};
  logic crst_n = 0;
  logic rrst_n = 0;
  logic lrst_n [4] = '{default: 0};
  logic vrst_n [8] = '{default: 0};
  wire [2:0] link_token_count [4];
  wire vault_valid [16];
  wire [127:0] vault_flit [16];
  wire vault_ready [16];
  wire ring_out_valid;
  wire [41:0] ring_out_data;
  wire ring_ready;
  wire [7:0] scan_out;

  // Links, controllers, ring and scan are idle
  xbar dut (
    .cclk              (cclk),
    .crst_n            (crst_n),
    .rclk              (rclk),
    .rrst_n            (rrst_n),
    .lclk0             (lclk[0]),
    .lrst0_n           (lrst_n[0]),
    .link0_valid       (1'b0),
    .link0_start       (1'b0),
    .link0_data        (256'd0),
    .link0_token_count (link_token_count[0]),
    .lclk1             (lclk[1]),
    .lrst1_n           (lrst_n[1]),
    .link1_valid       (1'b0),
    .link1_start       (1'b0),
    .link1_data        (256'd0),
    .link1_token_count (link_token_count[1]),
    .lclk2             (lclk[2]),
    .lrst2_n           (lrst_n[2]),
    .link2_valid       (1'b0),
    .link2_start       (1'b0),
    .link2_data        (256'd0),
    .link2_token_count (link_token_count[2]),
    .lclk3             (lclk[3]),
    .lrst3_n           (lrst_n[3]),
    .link3_valid       (1'b0),
    .link3_start       (1'b0),
    .link3_data        (256'd0),
    .link3_token_count (link_token_count[3]),
    .vclk0             (vclk[0]),
    .vrst0_n           (vrst_n[0]),
    .vclk1             (vclk[1]),
    .vrst1_n           (vrst_n[1]),
    .vclk2             (vclk[2]),
    .vrst2_n           (vrst_n[2]),
    .vclk3             (vclk[3]),
    .vrst3_n           (vrst_n[3]),
    .vclk4             (vclk[4]),
    .vrst4_n           (vrst_n[4]),
    .vclk5             (vclk[5]),
    .vrst5_n           (vrst_n[5]),
    .vclk6             (vclk[6]),
    .vrst6_n           (vrst_n[6]),
    .vclk7             (vclk[7]),
    .vrst7_n           (vrst_n[7]),
    .vault0_valid      (vault_valid[0]),
    .vault0_flit       (vault_flit[0]),
    .vault0_credit     (1'b0),
    .vault0_ready      (vault_ready[0]),
    .vault1_valid      (vault_valid[1]),
    .vault1_flit       (vault_flit[1]),
    .vault1_credit     (1'b0),
    .vault1_ready      (vault_ready[1]),
    .vault2_valid      (vault_valid[2]),
    .vault2_flit       (vault_flit[2]),
    .vault2_credit     (1'b0),
    .vault2_ready      (vault_ready[2]),
    .vault3_valid      (vault_valid[3]),
    .vault3_flit       (vault_flit[3]),
    .vault3_credit     (1'b0),
    .vault3_ready      (vault_ready[3]),
    .vault4_valid      (vault_valid[4]),
    .vault4_flit       (vault_flit[4]),
    .vault4_credit     (1'b0),
    .vault4_ready      (vault_ready[4]),
    .vault5_valid      (vault_valid[5]),
    .vault5_flit       (vault_flit[5]),
    .vault5_credit     (1'b0),
    .vault5_ready      (vault_ready[5]),
    .vault6_valid      (vault_valid[6]),
    .vault6_flit       (vault_flit[6]),
    .vault6_credit     (1'b0),
    .vault6_ready      (vault_ready[6]),
    .vault7_valid      (vault_valid[7]),
    .vault7_flit       (vault_flit[7]),
    .vault7_credit     (1'b0),
    .vault7_ready      (vault_ready[7]),
    .vault8_valid      (vault_valid[8]),
    .vault8_flit       (vault_flit[8]),
    .vault8_credit     (1'b0),
    .vault8_ready      (vault_ready[8]),
    .vault9_valid      (vault_valid[9]),
    .vault9_flit       (vault_flit[9]),
    .vault9_credit     (1'b0),
    .vault9_ready      (vault_ready[9]),
    .vault10_valid     (vault_valid[10]),
    .vault10_flit      (vault_flit[10]),
    .vault10_credit    (1'b0),
    .vault10_ready     (vault_ready[10]),
    .vault11_valid     (vault_valid[11]),
    .vault11_flit      (vault_flit[11]),
    .vault11_credit    (1'b0),
    .vault11_ready     (vault_ready[11]),
    .vault12_valid     (vault_valid[12]),
    .vault12_flit      (vault_flit[12]),
    .vault12_credit    (1'b0),
    .vault12_ready     (vault_ready[12]),
    .vault13_valid     (vault_valid[13]),
    .vault13_flit      (vault_flit[13]),
    .vault13_credit    (1'b0),
    .vault13_ready     (vault_ready[13]),
    .vault14_valid     (vault_valid[14]),
    .vault14_flit      (vault_flit[14]),
    .vault14_credit    (1'b0),
    .vault14_ready     (vault_ready[14]),
    .vault15_valid     (vault_valid[15]),
    .vault15_flit      (vault_flit[15]),
    .vault15_credit    (1'b0),
    .vault15_ready     (vault_ready[15]),
    .ring_in_valid     (1'b0),
    .ring_in_data      (42'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_ready        (ring_ready),
    .sclk              (sclk),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // Watched outputs: token counts, vault valids, vault readies, then the ring's
  localparam int CONTROLS = 4 + 16 + 16 + 2;
  localparam int DATA = 16 + 1;
  string control_name [CONTROLS];
  string data_name [DATA];
  int control_samples [CONTROLS] = '{default: 0};
  int control_unknown [CONTROLS] = '{default: 0};
  int data_idle_unknown [DATA] = '{default: 0};
  int data_valid_unknown [DATA] = '{default: 0};
  int tokens_issued [4] = '{default: 0};
  bit [3:0] link_watch = '0;
  bit [7:0] vault_watch = '0;
  bit ring_watch = 0;

  initial begin
    for (int link = 0; link < 4; link++) begin
      control_name[link] = $sformatf("link%0d_token_count", link);
    end
    for (int vault = 0; vault < 16; vault++) begin
      control_name[4 + vault] = $sformatf("vault%0d_valid", vault);
      control_name[20 + vault] = $sformatf("vault%0d_ready", vault);
      data_name[vault] = $sformatf("vault%0d_flit", vault);
    end
    control_name[36] = "ring_out_valid";
    control_name[37] = "ring_ready";
    data_name[16] = "ring_out_data";
  end

  // Record one sample of a control output
  function automatic void sample_control(int index, bit unknown);
    control_samples[index]++;
    if (unknown) begin
      if (control_unknown[index] == 0) begin
        $error("%s is unknown at %t, after its reset", control_name[index], $realtime);
      end
      control_unknown[index]++;
    end
  endfunction

  // Record one sample of a data output with its valid
  function automatic void sample_data(int index, bit unknown, logic valid);
    if (!unknown) begin
      return;
    end
    if (valid === 1'b0) begin
      data_idle_unknown[index]++;
    end else begin
      if (data_valid_unknown[index] == 0) begin
        $error("%s is unknown while its valid is %b at %t", data_name[index], valid, $realtime);
      end
      data_valid_unknown[index]++;
    end
  endfunction

  // Start each clock at a random phase and note when it runs
  realtime clock_start [CLOCKS];
  bit clock_running [CLOCKS] = '{default: 0};

  task automatic run_clock(ref logic clk, input int period_ps, input int index);
    int high_ps = period_ps / 2;
    #(($urandom % period_ps) * 1ps);
    clock_start[index] = $realtime;
    clock_running[index] = 1;
    forever begin
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
      #((period_ps - high_ps) * 1ps);
    end
  endtask

  initial run_clock(cclk, CCLK_PS, 0);
  initial run_clock(lclk[0], LCLK_PS, 1);
  initial run_clock(lclk[1], LCLK_PS, 2);
  initial run_clock(lclk[2], LCLK_PS, 3);
  initial run_clock(lclk[3], LCLK_PS, 4);
  initial run_clock(vclk[0], VCLK_PS, 5);
  initial run_clock(vclk[1], VCLK_PS, 6);
  initial run_clock(vclk[2], VCLK_PS, 7);
  initial run_clock(vclk[3], VCLK_PS, 8);
  initial run_clock(vclk[4], VCLK_PS, 9);
  initial run_clock(vclk[5], VCLK_PS, 10);
  initial run_clock(vclk[6], VCLK_PS, 11);
  initial run_clock(vclk[7], VCLK_PS, 12);
  initial run_clock(rclk, RCLK_PS, 13);
  initial run_clock(sclk, SCLK_PS, 14);

  // Wait until the clocks of a reset run, then for the reset's length
  task automatic hold_reset(input int first, input int last, input int length_ps);
    realtime start = 0;
    for (int index = first; index <= last; index++) begin
      wait (clock_running[index]);
      if (clock_start[index] > start) begin
        start = clock_start[index];
      end
    end
    #(start + length_ps * 1ps - $realtime);
  endtask

  // Sample in the middle of each cycle, after the registers have settled
  for (genvar link = 0; link < 4; link++) begin : g_link
    always @(negedge lclk[link]) begin
      if (link_watch[link]) begin
        sample_control(link, $isunknown(link_token_count[link]));
        if (!$isunknown(link_token_count[link])) begin
          tokens_issued[link] += link_token_count[link];
        end
      end
    end
  end

  for (genvar vault = 0; vault < 16; vault++) begin : g_vault
    always @(negedge vclk[vault / 2]) begin
      if (vault_watch[vault / 2]) begin
        sample_control(4 + vault, $isunknown(vault_valid[vault]));
        sample_control(20 + vault, $isunknown(vault_ready[vault]));
        sample_data(vault, $isunknown(vault_flit[vault]), vault_valid[vault]);
      end
    end
  end

  always @(negedge rclk) begin
    if (ring_watch) begin
      sample_control(36, $isunknown(ring_out_valid));
      sample_control(37, $isunknown(ring_ready));
      sample_data(16, $isunknown(ring_out_data), ring_out_valid);
    end
  end

  // Release the core, link and vault resets together, once every one of their clocks has run
  // for the reset's length
  initial begin
    hold_reset(0, 12, RESET_PS);
    crst_n = 1;
    lrst_n = '{default: 1};
    vrst_n = '{default: 1};
    link_watch = '1;
    vault_watch = '1;
    $display("%t: core, link and vault resets released", $realtime);
  end

  // Release the ring reset
  initial begin
    hold_reset(13, 13, RING_RESET_PS);
    rrst_n = 1;
    ring_watch = 1;
    $display("%t: ring reset released", $realtime);
  end

  // Report progress, then the result
  initial begin
    int failed;
    int idle_unknown;
    $timeformat(-9, 3, " ns", 0);
    $display("xbar four-state reset check: resets held %0d ps, ring reset %0d ps", RESET_PS,
             RING_RESET_PS);
    wait (ring_watch);
    repeat (4) begin
      #((WATCH_PS / 4) * 1ps);
      $display("%t: %0d control samples, %0d unknown", $realtime, control_samples.sum(),
               control_unknown.sum());
    end

    failed = 0;
    foreach (control_name[index]) begin
      if (control_samples[index] == 0 || control_unknown[index] != 0) begin
        failed++;
        $display("  %20s %6d samples %6d unknown", control_name[index], control_samples[index],
                 control_unknown[index]);
      end
    end
    if (failed == 0) begin
      $display("  all %0d control outputs known in every sample", CONTROLS);
    end
    foreach (data_name[index]) begin
      if (data_valid_unknown[index] != 0) begin
        failed++;
        $display("  %20s unknown while valid in %0d samples", data_name[index],
                 data_valid_unknown[index]);
      end else if (data_idle_unknown[index] != 0) begin
        $display("  %20s unknown while idle in %0d samples (allowed)", data_name[index],
                 data_idle_unknown[index]);
      end
    end
    idle_unknown = 0;
    foreach (data_name[index]) begin
      if (data_idle_unknown[index] != 0) begin
        idle_unknown++;
      end
    end
    $display("  %0d of %0d data outputs known throughout", DATA - idle_unknown, DATA);
    $display("  ring_ready %b, vault ports ready %0d of 16, tokens issued %0d %0d %0d %0d", ring_ready,
             ready_count(), tokens_issued[0], tokens_issued[1], tokens_issued[2], tokens_issued[3]);
    $display("xbar: %0d passed, %0d failed", CONTROLS + DATA - failed, failed);
    if (failed != 0) begin
      $fatal(1, "xbar: unknown outputs after reset");
    end
    $finish;
  end

  // Count the vault ports that report ready
  function automatic int ready_count();
    int count = 0;
    foreach (vault_ready[vault]) begin
      if (vault_ready[vault] === 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
