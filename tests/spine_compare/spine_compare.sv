// Release 1.1 spine against this one

module spine_compare
  import xbar_pkg::*;
#(
  parameter int OUTPUT_BITS = LINKS*3 + PORTS*130 + 52
) (
  input  logic                       cclk,
  input  logic                       crst_n,
  input  logic                       rclk,
  input  logic                       rrst_n,
  input  logic                       lclk0,
  input  logic                       lrst0_n,
  input  logic                       lclk1,
  input  logic                       lrst1_n,
  input  logic                       lclk2,
  input  logic                       lrst2_n,
  input  logic                       lclk3,
  input  logic                       lrst3_n,
  input  logic                       link0_valid,
  input  logic                       link0_start,
  input  logic [255:0]               link0_data,
  input  logic                       link1_valid,
  input  logic                       link1_start,
  input  logic [255:0]               link1_data,
  input  logic                       link2_valid,
  input  logic                       link2_start,
  input  logic [255:0]               link2_data,
  input  logic                       link3_valid,
  input  logic                       link3_start,
  input  logic [255:0]               link3_data,
  input  logic                       vclk0,
  input  logic                       vrst0_n,
  input  logic                       vclk1,
  input  logic                       vrst1_n,
  input  logic                       vclk2,
  input  logic                       vrst2_n,
  input  logic                       vclk3,
  input  logic                       vrst3_n,
  input  logic                       vclk4,
  input  logic                       vrst4_n,
  input  logic                       vclk5,
  input  logic                       vrst5_n,
  input  logic                       vclk6,
  input  logic                       vrst6_n,
  input  logic                       vclk7,
  input  logic                       vrst7_n,
  input  logic [PORTS-1:0]           vault_credit,
  input  logic                       ring_in_valid,
  input  logic [41:0]                ring_in_data,
  input  logic                       sclk,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,

  input  logic [OUTPUT_BITS-1:0]     outputs,
  input  logic [LINKS*BEAT_BITS-1:0] west_data,
  input  logic [LINKS*BEAT_BITS-1:0] east_data,
  input  logic [LINKS*BEAT_BITS-1:0] bank_data,
  input  logic [4*LINKS-1:0]         west_sideband,
  input  logic [4*LINKS-1:0]         east_sideband,
  input  logic [PAIRS*2*LINKS-1:0]   spine_dest
);

  logic [2:0]   old_link0_token_count;
  logic [2:0]   old_link1_token_count;
  logic [2:0]   old_link2_token_count;
  logic [2:0]   old_link3_token_count;
  logic         old_vault0_valid;
  logic [127:0] old_vault0_flit;
  logic         old_vault0_ready;
  logic         old_vault1_valid;
  logic [127:0] old_vault1_flit;
  logic         old_vault1_ready;
  logic         old_vault2_valid;
  logic [127:0] old_vault2_flit;
  logic         old_vault2_ready;
  logic         old_vault3_valid;
  logic [127:0] old_vault3_flit;
  logic         old_vault3_ready;
  logic         old_vault4_valid;
  logic [127:0] old_vault4_flit;
  logic         old_vault4_ready;
  logic         old_vault5_valid;
  logic [127:0] old_vault5_flit;
  logic         old_vault5_ready;
  logic         old_vault6_valid;
  logic [127:0] old_vault6_flit;
  logic         old_vault6_ready;
  logic         old_vault7_valid;
  logic [127:0] old_vault7_flit;
  logic         old_vault7_ready;
  logic         old_vault8_valid;
  logic [127:0] old_vault8_flit;
  logic         old_vault8_ready;
  logic         old_vault9_valid;
  logic [127:0] old_vault9_flit;
  logic         old_vault9_ready;
  logic         old_vault10_valid;
  logic [127:0] old_vault10_flit;
  logic         old_vault10_ready;
  logic         old_vault11_valid;
  logic [127:0] old_vault11_flit;
  logic         old_vault11_ready;
  logic         old_vault12_valid;
  logic [127:0] old_vault12_flit;
  logic         old_vault12_ready;
  logic         old_vault13_valid;
  logic [127:0] old_vault13_flit;
  logic         old_vault13_ready;
  logic         old_vault14_valid;
  logic [127:0] old_vault14_flit;
  logic         old_vault14_ready;
  logic         old_vault15_valid;
  logic [127:0] old_vault15_flit;
  logic         old_vault15_ready;
  logic         old_ring_out_valid;
  logic [41:0]  old_ring_out_data;
  logic         old_ring_ready;
  logic [7:0]   old_scan_out;

  logic [OUTPUT_BITS-1:0]     old_outputs;
  logic [LINKS*BEAT_BITS-1:0] old_west_data;
  logic [LINKS*BEAT_BITS-1:0] old_east_data;
  logic [4*LINKS-1:0]         old_west_sideband;
  logic [4*LINKS-1:0]         old_east_sideband;
  logic [PAIRS*2*LINKS-1:0]   old_spine_dest;

  longint cycles;
  longint beats;
  longint held_beats;
  longint output_misses;
  longint beat_misses;
  longint sideband_misses;
  longint west_toggles;
  longint east_toggles;
  longint bank_toggles;
  longint old_west_toggles;
  longint old_east_toggles;

  // Run release 1.1 beside the design on the same inputs
  old_xbar u_old (
    .cclk              (cclk),
    .crst_n            (crst_n),
    .rclk              (rclk),
    .rrst_n            (rrst_n),
    .lclk0             (lclk0),
    .lrst0_n           (lrst0_n),
    .lclk1             (lclk1),
    .lrst1_n           (lrst1_n),
    .lclk2             (lclk2),
    .lrst2_n           (lrst2_n),
    .lclk3             (lclk3),
    .lrst3_n           (lrst3_n),
    .link0_valid       (link0_valid),
    .link0_start       (link0_start),
    .link0_data        (link0_data),
    .link1_valid       (link1_valid),
    .link1_start       (link1_start),
    .link1_data        (link1_data),
    .link2_valid       (link2_valid),
    .link2_start       (link2_start),
    .link2_data        (link2_data),
    .link3_valid       (link3_valid),
    .link3_start       (link3_start),
    .link3_data        (link3_data),
    .vclk0             (vclk0),
    .vrst0_n           (vrst0_n),
    .vclk1             (vclk1),
    .vrst1_n           (vrst1_n),
    .vclk2             (vclk2),
    .vrst2_n           (vrst2_n),
    .vclk3             (vclk3),
    .vrst3_n           (vrst3_n),
    .vclk4             (vclk4),
    .vrst4_n           (vrst4_n),
    .vclk5             (vclk5),
    .vrst5_n           (vrst5_n),
    .vclk6             (vclk6),
    .vrst6_n           (vrst6_n),
    .vclk7             (vclk7),
    .vrst7_n           (vrst7_n),
    .vault0_credit      (vault_credit[0]),
    .vault1_credit      (vault_credit[1]),
    .vault2_credit      (vault_credit[2]),
    .vault3_credit      (vault_credit[3]),
    .vault4_credit      (vault_credit[4]),
    .vault5_credit      (vault_credit[5]),
    .vault6_credit      (vault_credit[6]),
    .vault7_credit      (vault_credit[7]),
    .vault8_credit      (vault_credit[8]),
    .vault9_credit      (vault_credit[9]),
    .vault10_credit     (vault_credit[10]),
    .vault11_credit     (vault_credit[11]),
    .vault12_credit     (vault_credit[12]),
    .vault13_credit     (vault_credit[13]),
    .vault14_credit     (vault_credit[14]),
    .vault15_credit     (vault_credit[15]),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .sclk              (sclk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .link0_token_count (old_link0_token_count),
    .link1_token_count (old_link1_token_count),
    .link2_token_count (old_link2_token_count),
    .link3_token_count (old_link3_token_count),
    .vault0_valid      (old_vault0_valid),
    .vault0_flit       (old_vault0_flit),
    .vault0_ready      (old_vault0_ready),
    .vault1_valid      (old_vault1_valid),
    .vault1_flit       (old_vault1_flit),
    .vault1_ready      (old_vault1_ready),
    .vault2_valid      (old_vault2_valid),
    .vault2_flit       (old_vault2_flit),
    .vault2_ready      (old_vault2_ready),
    .vault3_valid      (old_vault3_valid),
    .vault3_flit       (old_vault3_flit),
    .vault3_ready      (old_vault3_ready),
    .vault4_valid      (old_vault4_valid),
    .vault4_flit       (old_vault4_flit),
    .vault4_ready      (old_vault4_ready),
    .vault5_valid      (old_vault5_valid),
    .vault5_flit       (old_vault5_flit),
    .vault5_ready      (old_vault5_ready),
    .vault6_valid      (old_vault6_valid),
    .vault6_flit       (old_vault6_flit),
    .vault6_ready      (old_vault6_ready),
    .vault7_valid      (old_vault7_valid),
    .vault7_flit       (old_vault7_flit),
    .vault7_ready      (old_vault7_ready),
    .vault8_valid      (old_vault8_valid),
    .vault8_flit       (old_vault8_flit),
    .vault8_ready      (old_vault8_ready),
    .vault9_valid      (old_vault9_valid),
    .vault9_flit       (old_vault9_flit),
    .vault9_ready      (old_vault9_ready),
    .vault10_valid     (old_vault10_valid),
    .vault10_flit      (old_vault10_flit),
    .vault10_ready     (old_vault10_ready),
    .vault11_valid     (old_vault11_valid),
    .vault11_flit      (old_vault11_flit),
    .vault11_ready     (old_vault11_ready),
    .vault12_valid     (old_vault12_valid),
    .vault12_flit      (old_vault12_flit),
    .vault12_ready     (old_vault12_ready),
    .vault13_valid     (old_vault13_valid),
    .vault13_flit      (old_vault13_flit),
    .vault13_ready     (old_vault13_ready),
    .vault14_valid     (old_vault14_valid),
    .vault14_flit      (old_vault14_flit),
    .vault14_ready     (old_vault14_ready),
    .vault15_valid     (old_vault15_valid),
    .vault15_flit      (old_vault15_flit),
    .vault15_ready     (old_vault15_ready),
    .ring_out_valid    (old_ring_out_valid),
    .ring_out_data     (old_ring_out_data),
    .ring_ready        (old_ring_ready),
    .scan_out          (old_scan_out)
  );

  assign old_outputs = {
    old_link0_token_count,
    old_link1_token_count,
    old_link2_token_count,
    old_link3_token_count,
    old_vault0_valid,
    old_vault0_flit,
    old_vault0_ready,
    old_vault1_valid,
    old_vault1_flit,
    old_vault1_ready,
    old_vault2_valid,
    old_vault2_flit,
    old_vault2_ready,
    old_vault3_valid,
    old_vault3_flit,
    old_vault3_ready,
    old_vault4_valid,
    old_vault4_flit,
    old_vault4_ready,
    old_vault5_valid,
    old_vault5_flit,
    old_vault5_ready,
    old_vault6_valid,
    old_vault6_flit,
    old_vault6_ready,
    old_vault7_valid,
    old_vault7_flit,
    old_vault7_ready,
    old_vault8_valid,
    old_vault8_flit,
    old_vault8_ready,
    old_vault9_valid,
    old_vault9_flit,
    old_vault9_ready,
    old_vault10_valid,
    old_vault10_flit,
    old_vault10_ready,
    old_vault11_valid,
    old_vault11_flit,
    old_vault11_ready,
    old_vault12_valid,
    old_vault12_flit,
    old_vault12_ready,
    old_vault13_valid,
    old_vault13_flit,
    old_vault13_ready,
    old_vault14_valid,
    old_vault14_flit,
    old_vault14_ready,
    old_vault15_valid,
    old_vault15_flit,
    old_vault15_ready,
    old_ring_out_valid,
    old_ring_out_data,
    old_ring_ready,
    old_scan_out
  };

  // Take the old spine's nets
  assign old_west_data = u_old.west_data;
  assign old_east_data = u_old.east_data;
  assign old_west_sideband = {u_old.west_head, u_old.west_tail, u_old.west_full, u_old.west_error};
  assign old_east_sideband = {u_old.east_head, u_old.east_tail, u_old.east_full, u_old.east_error};
  assign old_spine_dest = u_old.spine_dest;

  // Compare the ports at every clock edge
  always @(posedge cclk or posedge rclk or posedge lclk0 or posedge lclk1 or posedge lclk2 or
           posedge lclk3 or posedge vclk0 or posedge vclk1 or posedge vclk2 or posedge vclk3 or
           posedge vclk4 or posedge vclk5 or posedge vclk6 or posedge vclk7 or posedge sclk) begin
    if (outputs != old_outputs) begin
      output_misses++;
      if (output_misses <= 10) begin
        $display("spine compare: %0t: outputs differ in %0d bits", $time, $countones(outputs ^ old_outputs));
      end
    end
  end

  function automatic void report_beat_miss(int pair, int lane);
    beat_misses++;
    if (beat_misses <= 10) begin
      $display("spine compare: %0t: partition %0d, lane %0d: beat differs with a destination bit set", $time,
               pair, lane);
    end
  endfunction

  // Compare each partition's lane where its destination bits are set, and count the spine's
  // data toggles
  always @(posedge cclk) begin
    cycles++;
    if ({west_sideband, east_sideband, spine_dest} != {old_west_sideband, old_east_sideband, old_spine_dest}) begin
      sideband_misses++;
      if (sideband_misses <= 10) begin
        $display("spine compare: %0t: sideband or destination bits differ", $time);
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      for (int l = 0; l < LINKS; l++) begin
        if (spine_dest[p*2*LINKS + 2*l +: 2] != 2'b00) begin
          beats++;
          if (p < PAIRS / 2) begin
            if (west_data[l*BEAT_BITS +: BEAT_BITS] != old_west_data[l*BEAT_BITS +: BEAT_BITS]) begin
              report_beat_miss(p, l);
            end
          end else begin
            if (east_data[l*BEAT_BITS +: BEAT_BITS] != old_east_data[l*BEAT_BITS +: BEAT_BITS]) begin
              report_beat_miss(p, l);
            end
          end
        end else begin
          if (p < PAIRS / 2) begin
            if (west_data[l*BEAT_BITS +: BEAT_BITS] != old_west_data[l*BEAT_BITS +: BEAT_BITS]) begin
              held_beats++;
            end
          end else begin
            if (east_data[l*BEAT_BITS +: BEAT_BITS] != old_east_data[l*BEAT_BITS +: BEAT_BITS]) begin
              held_beats++;
            end
          end
        end
      end
    end
  end

  // Count the data toggles of both spines. The release's east bank took its lanes from the
  // launch registers that feed the western partitions.
  logic [LINKS*BEAT_BITS-1:0] west_last;
  logic [LINKS*BEAT_BITS-1:0] east_last;
  logic [LINKS*BEAT_BITS-1:0] bank_last;
  logic [LINKS*BEAT_BITS-1:0] old_west_last;
  logic [LINKS*BEAT_BITS-1:0] old_east_last;

  always @(posedge cclk) begin
    west_toggles += $countones(west_data ^ west_last);
    east_toggles += $countones(east_data ^ east_last);
    bank_toggles += $countones(bank_data ^ bank_last);
    old_west_toggles += $countones(old_west_data ^ old_west_last);
    old_east_toggles += $countones(old_east_data ^ old_east_last);
    west_last <= west_data;
    east_last <= east_data;
    bank_last <= bank_data;
    old_west_last <= old_west_data;
    old_east_last <= old_east_data;
  end

  // Report at the end of the run
  final begin
    $display("spine compare: %0d core cycles, %0d partition lanes with a beat", cycles, beats);
    $display("spine compare: %0d output misses, %0d sideband misses, %0d beat misses", output_misses,
             sideband_misses, beat_misses);
    $display("spine compare: %0d partition lanes held a beat other than release 1.1's, with no destination bit set",
             held_beats);
    $display("spine compare: data toggles against release 1.1: west %0d / %0d, east bank input %0d / %0d, east %0d / %0d",
             west_toggles, old_west_toggles, bank_toggles, old_west_toggles, east_toggles, old_east_toggles);
    if (cycles > 0 && output_misses == 0 && sideband_misses == 0 && beat_misses == 0) begin
      $display("spine compare: PASS");
    end else begin
      $display("spine compare: FAIL");
    end
  end

endmodule
