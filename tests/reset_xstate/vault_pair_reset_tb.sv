// Partition reset check in four states

module vault_pair_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Clock periods in ps
  localparam int CCLK_PS = 709;
  localparam int VCLK_PS = 800;
  localparam int RCLK_PS = 10000;

  // Reset lengths: 4 cycles of the slowest clock of the group
  localparam int RESET_CYCLES = 4;
  localparam int RESET_PS = RESET_CYCLES * VCLK_PS;
  localparam int RING_RESET_PS = RESET_CYCLES * RCLK_PS;

  // Time checked after the last reset ends
  localparam int WATCH_PS = 16 * RCLK_PS;

  logic cclk = 0;
  logic vclk = 0;
  logic rclk = 0;
  logic crst_n = 0;
  logic vrst_n = 0;
  logic rrst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic [1023:0] spine_data = '0;
  logic [3:0] spine_head = '0;
  logic [3:0] spine_tail = '0;
  logic [3:0] spine_full = '0;
  logic [3:0] spine_error = '0;
  logic [7:0] spine_dest = '0;
  wire [1:0] queue_free;
  wire [1:0] queue_ready;
  logic ring_in_valid = 0;
  logic [41:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [41:0] ring_out_data;
  wire vault0_valid;
  wire [127:0] vault0_flit;
  logic vault0_credit = 0;
  wire vault0_ready;
  wire vault1_valid;
  wire [127:0] vault1_flit;
  logic vault1_credit = 0;
  wire vault1_ready;

  vault_pair dut (
    .cclk           (cclk),
    .crst_n         (crst_n),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .vclk           (vclk),
    .vrst_n         (vrst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .spine_data     (spine_data),
    .spine_head     (spine_head),
    .spine_tail     (spine_tail),
    .spine_full     (spine_full),
    .spine_error    (spine_error),
    .spine_dest     (spine_dest),
    .queue_free     (queue_free),
    .queue_ready    (queue_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .vault0_valid   (vault0_valid),
    .vault0_flit    (vault0_flit),
    .vault0_credit  (vault0_credit),
    .vault0_ready   (vault0_ready),
    .vault1_valid   (vault1_valid),
    .vault1_flit    (vault1_flit),
    .vault1_credit  (vault1_credit),
    .vault1_ready   (vault1_ready)
  );

  // Watched outputs, by domain
  localparam int CONTROLS = 7;
  localparam int DATA = 3;
  string control_name [CONTROLS] = '{"queue_free", "queue_ready", "vault0_valid", "vault0_ready",
                                     "vault1_valid", "vault1_ready", "ring_out_valid"};
  string data_name [DATA] = '{"vault0_flit", "vault1_flit", "ring_out_data"};
  int control_samples [CONTROLS] = '{default: 0};
  int control_unknown [CONTROLS] = '{default: 0};
  int data_idle_unknown [DATA] = '{default: 0};
  int data_valid_unknown [DATA] = '{default: 0};
  bit core_watch = 0;
  bit vault_watch = 0;
  bit ring_watch = 0;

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
  realtime clock_start [3];
  bit clock_running [3] = '{default: 0};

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
  initial run_clock(vclk, VCLK_PS, 1);
  initial run_clock(rclk, RCLK_PS, 2);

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
  always @(negedge cclk) begin
    if (core_watch) begin
      sample_control(0, $isunknown(queue_free));
      sample_control(1, $isunknown(queue_ready));
    end
  end

  always @(negedge vclk) begin
    if (vault_watch) begin
      sample_control(2, $isunknown(vault0_valid));
      sample_control(3, $isunknown(vault0_ready));
      sample_control(4, $isunknown(vault1_valid));
      sample_control(5, $isunknown(vault1_ready));
      sample_data(0, $isunknown(vault0_flit), vault0_valid);
      sample_data(1, $isunknown(vault1_flit), vault1_valid);
    end
  end

  always @(negedge rclk) begin
    if (ring_watch) begin
      sample_control(6, $isunknown(ring_out_valid));
      sample_data(2, $isunknown(ring_out_data), ring_out_valid);
    end
  end

  // Release the core reset on a core clock edge, as the top's pipeline does
  initial begin
    hold_reset(0, 1, RESET_PS);
    @(posedge cclk);
    crst_n <= 1;
    $display("%t: core reset released", $realtime);
    core_watch = 1;
  end

  // Release the vault reset, which arrives raw
  initial begin
    hold_reset(0, 1, RESET_PS);
    #(($urandom % VCLK_PS) * 1ps);
    vrst_n = 1;
    $display("%t: vault reset released", $realtime);
    vault_watch = 1;
  end

  // Release the ring reset on a ring clock edge
  initial begin
    hold_reset(2, 2, RING_RESET_PS);
    @(posedge rclk);
    rrst_n <= 1;
    $display("%t: ring reset released", $realtime);
    ring_watch = 1;
  end

  // Report progress, then the result
  initial begin
    int failed;
    $timeformat(-9, 3, " ns", 0);
    $display("vault_pair four-state reset check: resets held %0d ps, ring reset %0d ps",
             RESET_PS, RING_RESET_PS);
    wait (ring_watch);
    repeat (4) begin
      #((WATCH_PS / 4) * 1ps);
      $display("%t: %0d control samples, %0d unknown", $realtime,
               control_samples.sum(), control_unknown.sum());
    end

    failed = 0;
    foreach (control_name[index]) begin
      if (control_samples[index] == 0 || control_unknown[index] != 0) begin
        failed++;
      end
      $display("  %16s %6d samples %6d unknown, now %s", control_name[index],
               control_samples[index], control_unknown[index], control_value(index));
    end
    foreach (data_name[index]) begin
      if (data_valid_unknown[index] != 0) begin
        failed++;
      end
      $display("  %16s %6d samples unknown while idle (allowed), %0d while valid", data_name[index],
               data_idle_unknown[index], data_valid_unknown[index]);
    end
    $display("vault_pair: %0d passed, %0d failed", CONTROLS + DATA - failed, failed);
    if (failed != 0) begin
      $fatal(1, "vault_pair: unknown outputs after reset");
    end
    $finish;
  end

  // Show a control output's value at the end
  function automatic string control_value(int index);
    case (index)
      0: return $sformatf("%b", queue_free);
      1: return $sformatf("%b", queue_ready);
      2: return $sformatf("%b", vault0_valid);
      3: return $sformatf("%b", vault0_ready);
      4: return $sformatf("%b", vault1_valid);
      5: return $sformatf("%b", vault1_ready);
      default: return $sformatf("%b", ring_out_valid);
    endcase
  endfunction

endmodule
