// Spine east bank against release 1.1

module spine_review_tb;
  import xbar_pkg::*;

  // Traffic phases: what the destinations and the grants do
  typedef enum int {
    RANDOM,
    ALTERNATE,
    SHORT_ALTERNATE,
    CREDIT_STALL,
    SAME_HALF
  } phase_t;

  int unsigned seed;
  int          cycles;
  int          errors;
  int          checked_beats;
  int          checked_lanes;
  int          resets_core;
  int          resets_link;
  int          scan_shifts;
  int          waits_long;
  int          half_switches;
  int          first_beats;
  int          held_changes_old;
  int          held_changes_new;
  int          bank_idle_changes_new;
  int          bank_idle_changes_old;
  int          bank_checked;
  int          first_east_beats;
  int          gate_pulses;
  int          pulse_beats;
  logic [LINKS-1:0] pulse_dirty;
  int          reset_grants;
  logic        rst_last;
  bit          directed;
  bit          directed_reset;
  bit          directed_link_reset;
  int          trace_end;
  int          packet_count [LINKS];
  int          beat_index [LINKS];

  logic clk;
  logic rst;
  logic test_en;
  logic run;
  logic clear;
  logic checking;
  phase_t phase;

  // Buffer, writer and grant model of each link
  logic [BEAT_BITS-1:0] memory [LINKS][128];
  logic [7:0]           write_pointer [LINKS];
  logic [7:0]           next_header [LINKS];
  logic [7:0]           visible [LINKS];
  logic [7:0]           freed_seen [LINKS][3];
  logic [LINKS*8-1:0]   visible_gray;
  logic [LINKS-1:0]     stall;
  int                   stall_left [LINKS];
  int                   last_half [LINKS];
  logic [LINKS-1:0]     after_reset;
  logic [LINKS-1:0]     east_after_reset;

  // Design under review and release 1.1, side by side
  logic [LINKS-1:0]           new_ren;
  logic [LINKS*7-1:0]         new_raddr;
  logic [LINKS*BEAT_BITS-1:0] new_rdata;
  logic [LINKS*PORTS-1:0]     new_request_dest;
  logic [LINKS*3-1:0]         new_request_beats;
  logic [LINKS*BEAT_BITS-1:0] new_lane_data;
  logic [LINKS-1:0]           new_lane_head;
  logic [LINKS-1:0]           new_lane_tail;
  logic [LINKS-1:0]           new_lane_full;
  logic [LINKS-1:0]           new_lane_error;
  logic [LINKS*PORTS-1:0]     new_lane_dest;
  logic [LINKS*8-1:0]         new_freed_gray;
  logic [LINKS-1:0]           new_flush_done;

  logic [LINKS-1:0]           old_ren;
  logic [LINKS*7-1:0]         old_raddr;
  logic [LINKS*BEAT_BITS-1:0] old_rdata;
  logic [LINKS*PORTS-1:0]     old_request_dest;
  logic [LINKS*3-1:0]         old_request_beats;
  logic [LINKS*BEAT_BITS-1:0] old_lane_data;
  logic [LINKS-1:0]           old_lane_head;
  logic [LINKS-1:0]           old_lane_tail;
  logic [LINKS-1:0]           old_lane_full;
  logic [LINKS-1:0]           old_lane_error;
  logic [LINKS*PORTS-1:0]     old_lane_dest;
  logic [LINKS-1:0]           old_lane_active;
  logic [LINKS*8-1:0]         old_freed_gray;
  logic [LINKS-1:0]           old_flush_done;

  logic [LINKS-1:0]           grant;

  logic [LINKS*BEAT_BITS-1:0] new_west_data;
  logic [LINKS*BEAT_BITS-1:0] new_east_data;
  logic [LINKS*4-1:0]         new_west_side;
  logic [LINKS*4-1:0]         new_east_side;
  logic [PAIRS*2*LINKS-1:0]   new_spine_dest;
  logic [LINKS*BEAT_BITS-1:0] old_west_data;
  logic [LINKS*BEAT_BITS-1:0] old_east_data;
  logic [LINKS*4-1:0]         old_west_side;
  logic [LINKS*4-1:0]         old_east_side;
  logic [PAIRS*2*LINKS-1:0]   old_spine_dest;

  // Expected beat on each lane, from the buffer at the launched pointer
  logic [LINKS-1:0]           expect_valid;
  logic [BEAT_BITS-1:0]       expect_beat [LINKS];
  logic [LINKS-1:0]           expect_first;

  // What the last edge sampled, for the east bank's checks
  logic [LINKS*BEAT_BITS-1:0] lane_last;
  logic [LINKS*BEAT_BITS-1:0] bank_last;
  logic [LINKS*BEAT_BITS-1:0] old_bank_last;
  logic [LINKS-1:0]           east_last;
  logic                       rst_seen;
  logic                       test_seen;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    link_read u_new (
      .clk            (clk),
      .rst            (rst),
      .test_en        (test_en),
      .run            (run),
      .clear          (clear),
      .flush_done     (new_flush_done[l]),
      .visible_gray   (visible_gray[8*l +: 8]),
      .freed_gray     (new_freed_gray[8*l +: 8]),
      .buffer_ren     (new_ren[l]),
      .buffer_raddr   (new_raddr[7*l +: 7]),
      .buffer_rdata   (new_rdata[BEAT_BITS*l +: BEAT_BITS]),
      .request_dest   (new_request_dest[PORTS*l +: PORTS]),
      .request_beats  (new_request_beats[3*l +: 3]),
      .grant          (grant[l]),
      .lane_data      (new_lane_data[BEAT_BITS*l +: BEAT_BITS]),
      .lane_head      (new_lane_head[l]),
      .lane_tail      (new_lane_tail[l]),
      .lane_full      (new_lane_full[l]),
      .lane_error     (new_lane_error[l]),
      .lane_dest      (new_lane_dest[PORTS*l +: PORTS])
    );

    old_link_read u_old (
      .clk           (clk),
      .rst           (rst),
      .test_en       (test_en),
      .run           (run),
      .clear         (clear),
      .flush_done    (old_flush_done[l]),
      .visible_gray  (visible_gray[8*l +: 8]),
      .freed_gray    (old_freed_gray[8*l +: 8]),
      .buffer_ren    (old_ren[l]),
      .buffer_raddr  (old_raddr[7*l +: 7]),
      .buffer_rdata  (old_rdata[BEAT_BITS*l +: BEAT_BITS]),
      .request_dest  (old_request_dest[PORTS*l +: PORTS]),
      .request_beats (old_request_beats[3*l +: 3]),
      .grant         (grant[l]),
      .lane_data     (old_lane_data[BEAT_BITS*l +: BEAT_BITS]),
      .lane_head     (old_lane_head[l]),
      .lane_tail     (old_lane_tail[l]),
      .lane_full     (old_lane_full[l]),
      .lane_error    (old_lane_error[l]),
      .lane_dest     (old_lane_dest[PORTS*l +: PORTS]),
      .lane_active   (old_lane_active[l])
    );

    // Read each buffer like the macro: registered, held while not enabled
    always_ff @(posedge clk) begin
      if (new_ren[l]) begin
        new_rdata[BEAT_BITS*l +: BEAT_BITS] <= memory[l][new_raddr[7*l +: 7]];
      end
      if (old_ren[l]) begin
        old_rdata[BEAT_BITS*l +: BEAT_BITS] <= memory[l][old_raddr[7*l +: 7]];
      end
    end

    // Note the buffer entry behind every launch
    always @(posedge clk) begin
      expect_valid[l] <= checking & ~rst & u_new.launch;
      expect_beat[l] <= memory[l][u_new.freed_binary[6:0]];
      expect_first[l] <= after_reset[l];
      if (checking & ~rst & u_new.launch) begin
        after_reset[l] <= 1'b0;
      end
    end
  end

  spine u_new_spine (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .lane_data        (new_lane_data),
    .lane_head        (new_lane_head),
    .lane_tail        (new_lane_tail),
    .lane_full        (new_lane_full),
    .lane_error       (new_lane_error),
    .lane_dest        (new_lane_dest),
    .west_data        (new_west_data),
    .west_head        (new_west_side[0 +: LINKS]),
    .west_tail        (new_west_side[LINKS +: LINKS]),
    .west_full        (new_west_side[2*LINKS +: LINKS]),
    .west_error       (new_west_side[3*LINKS +: LINKS]),
    .east_data        (new_east_data),
    .east_head        (new_east_side[0 +: LINKS]),
    .east_tail        (new_east_side[LINKS +: LINKS]),
    .east_full        (new_east_side[2*LINKS +: LINKS]),
    .east_error       (new_east_side[3*LINKS +: LINKS]),
    .spine_dest       (new_spine_dest),
    .pair_queue_free  ('0),
    .pair_queue_ready ('0),
    .queue_free       (),
    .queue_ready      ()
  );

  old_spine u_old_spine (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .lane_data        (old_lane_data),
    .lane_head        (old_lane_head),
    .lane_tail        (old_lane_tail),
    .lane_full        (old_lane_full),
    .lane_error       (old_lane_error),
    .lane_dest        (old_lane_dest),
    .lane_active      (old_lane_active),
    .west_data        (old_west_data),
    .west_head        (old_west_side[0 +: LINKS]),
    .west_tail        (old_west_side[LINKS +: LINKS]),
    .west_full        (old_west_side[2*LINKS +: LINKS]),
    .west_error       (old_west_side[3*LINKS +: LINKS]),
    .east_data        (old_east_data),
    .east_head        (old_east_side[0 +: LINKS]),
    .east_tail        (old_east_side[LINKS +: LINKS]),
    .east_full        (old_east_side[2*LINKS +: LINKS]),
    .east_error       (old_east_side[3*LINKS +: LINKS]),
    .spine_dest       (old_spine_dest),
    .pair_queue_free  ('0),
    .pair_queue_ready ('0),
    .queue_free       (),
    .queue_ready      ()
  );

  // Grant a request like the allocator: only a link that requests, held off while its port
  // lacks credits
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      grant[l] = (new_request_dest[PORTS*l +: PORTS] != '0) & ~stall[l];
    end
  end

  function automatic logic [3:0] pick_vault(int l);
    int half;
    case (phase)
      ALTERNATE, SHORT_ALTERNATE: half = 1 - last_half[l];
      SAME_HALF: half = l % 2;
      default: half = $urandom_range(1);
    endcase
    if (half != last_half[l]) begin
      half_switches++;
    end
    last_half[l] = half;
    return 4'(8 * half + $urandom_range(7));
  endfunction

  function automatic logic [3:0] pick_length();
    if (phase == SHORT_ALTERNATE) begin
      return 4'($urandom_range(1, 2));
    end
    return 4'($urandom_range(1, MAX_FLITS));
  endfunction

  // Directed stream of lane 0: west port 2 (2 beats), east port 12 (1 beat), east port 13
  // (5 beats), west port 0 (1 beat), west port 7 (3 beats), east port 8 (1 beat)
  localparam logic [3:0] DIRECTED_LENGTH [6] = '{4'd3, 4'd1, 4'd9, 4'd2, 4'd5, 4'd1};
  localparam logic [3:0] DIRECTED_VAULT [6] = '{4'd2, 4'd12, 4'd13, 4'd0, 4'd7, 4'd8};

  // Write the next beat of the link's packet stream into its buffer
  task automatic write_beat(int l);
    logic [BEAT_BITS-1:0] beat;
    logic [3:0] length;
    beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (write_pointer[l] == next_header[l]) begin
      packet_count[l]++;
      beat_index[l] = 0;
      if (directed) begin
        length = DIRECTED_LENGTH[(packet_count[l] - 1) % 6];
        beat[HDR_VAULT_MSB:HDR_VAULT_LSB] = DIRECTED_VAULT[(packet_count[l] - 1) % 6];
      end else begin
        length = pick_length();
        beat[HDR_VAULT_MSB:HDR_VAULT_LSB] = pick_vault(l);
      end
      beat[HDR_LNG_MSB:HDR_LNG_LSB] = length;
      next_header[l] = next_header[l] + 8'((length + 1) / 2);
    end else begin
      beat_index[l]++;
    end

    // Tag the beat with its packet and position for the trace
    beat[BEAT_BITS-1 -: 16] = 16'(packet_count[l]);
    beat[BEAT_BITS-17 -: 16] = 16'(beat_index[l]);
    memory[l][write_pointer[l][6:0]] = beat;
    write_pointer[l] = write_pointer[l] + 8'd1;
  endtask

  // Restart the link side's stream at entry 0, as after the handshake clears both sides
  task automatic restart_links();
    for (int l = 0; l < LINKS; l++) begin
      write_pointer[l] = 8'd0;
      next_header[l] = 8'd0;
      visible[l] = 8'd0;
      for (int k = 0; k < 3; k++) begin
        freed_seen[l][k] = 8'd0;
      end
    end
  endtask

  function automatic logic [7:0] binary_of(logic [7:0] gray);
    return gray_decode(gray);
  endfunction

  // Step the writers: fill ahead while tokens last, and publish one beat a cycle
  task automatic step_links();
    for (int l = 0; l < LINKS; l++) begin
      freed_seen[l][2] = freed_seen[l][1];
      freed_seen[l][1] = freed_seen[l][0];
      freed_seen[l][0] = binary_of(new_freed_gray[8*l +: 8]);
      if (run && !(directed && l != 0) && (8'(write_pointer[l] - freed_seen[l][2]) < 8'd120)) begin
        write_beat(l);
      end
      if (run && (visible[l] != write_pointer[l]) && ($urandom_range(9) < 8)) begin
        visible[l] = visible[l] + 8'd1;
      end
      visible_gray[8*l +: 8] <= gray_encode(visible[l]);
      if (stall_left[l] > 0) begin
        stall_left[l]--;
      end
      if (directed) begin
        stall_left[l] = (cycles >= 28 && cycles < 36) ? 1 : 0;
      end
      if (stall_left[l] == 0) begin
        if (phase == CREDIT_STALL && $urandom_range(5) == 0) begin
          stall_left[l] = $urandom_range(5, 40);
          waits_long++;
        end else if (phase == RANDOM && $urandom_range(3) == 0) begin
          stall_left[l] = $urandom_range(1, 3);
        end
      end
      stall[l] <= (stall_left[l] != 0);
    end
  endtask

  // Compare every output of the read sides and the spine with release 1.1
  always @(negedge clk) begin
    if (checking) begin
      for (int l = 0; l < LINKS; l++) begin
        // The beat count has no reset and is read only with a request
        if ({new_ren[l], new_raddr[7*l +: 7], new_request_dest[PORTS*l +: PORTS],
             new_request_beats[3*l +: 3] & {3{new_request_dest[PORTS*l +: PORTS] != '0}},
             new_lane_head[l], new_lane_tail[l], new_lane_full[l], new_lane_error[l],
             new_lane_dest[PORTS*l +: PORTS], new_freed_gray[8*l +: 8], new_flush_done[l]} !==
            {old_ren[l], old_raddr[7*l +: 7], old_request_dest[PORTS*l +: PORTS],
             old_request_beats[3*l +: 3] & {3{old_request_dest[PORTS*l +: PORTS] != '0}},
             old_lane_head[l], old_lane_tail[l], old_lane_full[l], old_lane_error[l],
             old_lane_dest[PORTS*l +: PORTS], old_freed_gray[8*l +: 8], old_flush_done[l]}) begin
          report_error($sformatf("lane %0d: a read side output differs from release 1.1 (request beats %0d against %0d, dest %h against %h, freed %h against %h, ren %b against %b, flush %b against %b)",
                                 l, new_request_beats[3*l +: 3], old_request_beats[3*l +: 3],
                                 new_lane_dest[PORTS*l +: PORTS], old_lane_dest[PORTS*l +: PORTS],
                                 new_freed_gray[8*l +: 8], old_freed_gray[8*l +: 8], new_ren[l], old_ren[l],
                                 new_flush_done[l], old_flush_done[l]));
        end
      end
      // The latency assertion's new antecedent must be the removed lane_active
      for (int l = 0; l < LINKS; l++) begin
        if ((new_lane_dest[PORTS*l +: PORTS] != '0) !== old_lane_active[l]) begin
          report_error($sformatf("lane %0d: a destination bit differs from release 1.1's lane_active", l));
        end
      end
      if ({new_west_side, new_east_side, new_spine_dest} !== {old_west_side, old_east_side, old_spine_dest}) begin
        report_error("a spine sideband or destination bit differs from release 1.1");
      end

      // Each partition's lane data wherever one of its destination bits is set
      for (int p = 0; p < PAIRS; p++) begin
        for (int l = 0; l < LINKS; l++) begin
          logic [BEAT_BITS-1:0] new_beat;
          logic [BEAT_BITS-1:0] old_beat;
          new_beat = (p < PAIRS / 2) ? new_west_data[BEAT_BITS*l +: BEAT_BITS] : new_east_data[BEAT_BITS*l +: BEAT_BITS];
          old_beat = (p < PAIRS / 2) ? old_west_data[BEAT_BITS*l +: BEAT_BITS] : old_east_data[BEAT_BITS*l +: BEAT_BITS];
          if (new_spine_dest[p*2*LINKS + 2*l +: 2] != 2'b00) begin
            checked_lanes++;
            if (new_beat !== old_beat) begin
              report_error($sformatf("u_pair%0d lane %0d: beat differs from release 1.1", p, l));
            end
            if ($isunknown(new_beat)) begin
              report_error($sformatf("u_pair%0d lane %0d: beat is unknown", p, l));
            end
          end
        end
      end

      // The launch register must hold the buffer entry that was launched
      for (int l = 0; l < LINKS; l++) begin
        if (expect_valid[l]) begin
          checked_beats++;
          if (expect_first[l]) begin
            first_beats++;
          end
          // An open test enable loads the spinning body beat over a header that waits for its
          // grant, here and in release 1.1 alike, so a pulse is compared with the release only
          if (new_lane_data[BEAT_BITS*l +: BEAT_BITS] !== expect_beat[l]) begin
            if (pulse_dirty[l]) begin
              pulse_beats++;
            end else begin
              report_error($sformatf("lane %0d: launch register does not hold the launched beat", l));
            end
          end
          if (new_lane_dest[PORTS*l +: PORTS] == '0) begin
            report_error($sformatf("lane %0d: launched beat has no destination bit", l));
          end
        end
      end

      // The east bank must hold the beat launched one cycle before wherever an eastern bit is
      // set, whatever it held after a reset or a west beat
      for (int l = 0; l < LINKS; l++) begin
        if (u_new_spine.middle_dest[l*PORTS/2 +: PORTS/2] != '0) begin
          bank_checked++;
          if (east_after_reset[l]) begin
            first_east_beats++;
          end
          if (new_east_data[BEAT_BITS*l +: BEAT_BITS] !== lane_last[BEAT_BITS*l +: BEAT_BITS]) begin
            report_error($sformatf("lane %0d: east bank does not hold the launched beat (%s against %s)", l,
                                   tag(new_east_data[BEAT_BITS*l +: BEAT_BITS]),
                                   tag(lane_last[BEAT_BITS*l +: BEAT_BITS])));
          end
        end
      end

      // The east bank must keep its beat while the lane carries none for the east
      for (int l = 0; l < LINKS; l++) begin
        if (!east_last[l] && !rst_seen && !test_seen &&
            new_east_data[BEAT_BITS*l +: BEAT_BITS] !== bank_last[BEAT_BITS*l +: BEAT_BITS]) begin
          bank_idle_changes_new++;
          report_error($sformatf("lane %0d: east bank loaded with no eastern destination bit", l));
        end
        if (!east_last[l] && !rst_seen && !test_seen &&
            old_east_data[BEAT_BITS*l +: BEAT_BITS] !== old_bank_last[BEAT_BITS*l +: BEAT_BITS]) begin
          bank_idle_changes_old++;
        end
      end
    end
  end

  logic [LINKS*BEAT_BITS-1:0] new_west_last;
  logic [LINKS*BEAT_BITS-1:0] old_west_last;

  // Keep what the next edge samples, for the east bank's checks
  always @(negedge clk) begin
    #0.5;
    lane_last <= new_lane_data;
    bank_last <= new_east_data;
    old_bank_last <= old_east_data;
    for (int l = 0; l < LINKS; l++) begin
      east_last[l] <= (new_lane_dest[PORTS*l + PORTS/2 +: PORTS/2] != '0);
      if (u_new_spine.middle_dest[l*PORTS/2 +: PORTS/2] != '0) begin
        east_after_reset[l] <= 1'b0;
      end
    end
    if (rst) begin
      east_after_reset <= '1;
    end
    rst_seen <= rst;
    test_seen <= test_en;
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int p = 0; p < PAIRS / 2; p++) begin
        for (int l = 0; l < LINKS; l++) begin
          if (new_spine_dest[p*2*LINKS + 2*l +: 2] == 2'b00) begin
            held_changes_new += int'(new_west_data[BEAT_BITS*l +: BEAT_BITS] !== new_west_last[BEAT_BITS*l +: BEAT_BITS]);
          end
          if (old_spine_dest[p*2*LINKS + 2*l +: 2] == 2'b00) begin
            held_changes_old += int'(old_west_data[BEAT_BITS*l +: BEAT_BITS] !== old_west_last[BEAT_BITS*l +: BEAT_BITS]);
          end
        end
      end
    end
    new_west_last <= new_west_data;
    old_west_last <= old_west_data;

    // Count grants in the first cycle of a reset, before the allocator has reset
    if (checking && rst && !rst_last && grant != '0) begin
      reset_grants++;
    end
    rst_last <= rst;
  end

  // Print lane 0 cycle by cycle in the directed run: tags are packet.beat
  function automatic string tag(logic [BEAT_BITS-1:0] beat);
    return $sformatf("%0d.%0d", beat[BEAT_BITS-1 -: 16], beat[BEAT_BITS-17 -: 16]);
  endfunction

  function automatic string half(logic [PORTS-1:0] dest);
    return (dest == '0) ? "-" : (dest[PORTS/2-1:0] != '0) ? "W" : "E";
  endfunction

  always @(negedge clk) begin
    if (directed && checking && cycles >= 22 && cycles < trace_end) begin
      $display("spine review: trace %3d  rst %b fresh %b req %s grant %b body %0d | lane %s head %b tail %b data %s\t| bank %s %s\t| release 1.1 bank %s",
               cycles, rst, g_link[0].u_new.request_fresh, half(g_link[0].u_new.request_onehot), grant[0],
               g_link[0].u_new.body_left, half(new_lane_dest[0 +: PORTS]), new_lane_head[0], new_lane_tail[0],
               tag(new_lane_data[0 +: BEAT_BITS]),
               (u_new_spine.middle_dest[0 +: PORTS/2] != '0) ? "E" : "-", tag(new_east_data[0 +: BEAT_BITS]),
               tag(old_east_data[0 +: BEAT_BITS]));
    end
  end

  task automatic report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("spine review: ERROR at cycle %0d (%s): %s", cycles, phase.name(), text);
    end
  endtask

  // Hold the core reset for a random length from 8 cycles, then clear both sides and run
  task automatic core_reset();
    int length;
    length = $urandom_range(8, 12);
    rst <= 1'b1;
    run <= 1'b0;
    repeat (length) begin
      @(posedge clk);
      cycles++;
    end
    rst <= 1'b0;
    resets_core++;
    finish_handshake();
  endtask

  // Stop the link side, let the core side drain, then clear both sides and run
  task automatic link_reset();
    int waited;
    run <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      cycles++;
      step_links();
      waited++;
    end while (!(new_flush_done == '1 && waited > 4) && waited < 20000);
    if (waited >= 20000) begin
      report_error("the read sides never finished draining");
    end
    resets_link++;
    finish_handshake();
  endtask

  task automatic finish_handshake();
    repeat (16) begin
      @(posedge clk);
      cycles++;
    end
    clear <= 1'b1;
    repeat (2) begin
      @(posedge clk);
      cycles++;
    end
    clear <= 1'b0;
    restart_links();
    for (int l = 0; l < LINKS; l++) begin
      visible_gray[8*l +: 8] <= 8'd0;
    end
    repeat (4) begin
      @(posedge clk);
      cycles++;
    end
    after_reset <= '1;
    run <= 1'b1;
  endtask

  // Open every gate by the test enable for some cycles, as a shift does, then reset as a test
  // program does before functional traffic
  task automatic scan_shift();
    test_en <= 1'b1;
    repeat ($urandom_range(4, 20)) begin
      @(posedge clk);
      cycles++;
    end
    test_en <= 1'b0;
    scan_shifts++;
    core_reset();
  endtask

  // Open every gate by the test enable in mid-traffic and close it again without a reset, so
  // that the functional enables take over from whatever the open gates loaded
  task automatic gate_pulse();
    test_en <= 1'b1;
    repeat ($urandom_range(1, 6)) begin
      @(posedge clk);
      cycles++;
      step_links();
    end
    test_en <= 1'b0;
    gate_pulses++;
  endtask

  // Mark a lane from a test enable pulse until its next header is loaded with the gate shut,
  // since a header that waits for its grant may have been overwritten in the meantime
  for (genvar l = 0; l < LINKS; l++) begin : g_pulse
    always @(posedge clk) begin
      if (test_en) begin
        pulse_dirty[l] <= 1'b1;
      end else if (rst || g_link[l].u_new.request_fresh) begin
        pulse_dirty[l] <= 1'b0;
      end
    end
  end

  initial begin
    int total;
    int event_pick;
    bit x_memory;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    x_memory = $test$plusargs("xmemory");
    directed = $test$plusargs("directed");
    directed_reset = $test$plusargs("directed_reset");
    directed_link_reset = $test$plusargs("directed_link_reset");
    trace_end = (directed_reset || directed_link_reset) ? 100 : 60;
    if (!$value$plusargs("cycles=%d", total)) begin
      total = 20000;
    end
    void'($urandom(seed));
    $display("spine review: seed %0d, %0d cycles", seed, total);
    errors = 0;
    cycles = 0;
    pulse_dirty = '0;
    checking = 1'b0;
    test_en = 1'b0;
    clear = 1'b0;
    run = 1'b0;
    rst = 1'b1;
    stall = '0;
    phase = RANDOM;
    after_reset = '0;
    for (int l = 0; l < LINKS; l++) begin
      stall_left[l] = 0;
      last_half[l] = 0;
      packet_count[l] = 0;
      beat_index[l] = 0;
      for (int k = 0; k < 128; k++) begin
        memory[l][k] = x_memory ? 'x : {8{$urandom}};
      end
    end
    restart_links();

    // Power-up reset from whatever state the registers start in
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    finish_handshake();
    checking = 1'b1;

    while (cycles < total) begin
      @(posedge clk);
      cycles++;
      step_links();
      if (cycles % 500 == 0) begin
        phase = phase_t'($urandom_range(4));
      end
      if (directed) begin
        event_pick = (cycles != 44) ? 4 : directed_reset ? 0 : directed_link_reset ? 1 : 4;
      end else begin
        event_pick = $urandom_range(2999);
      end
      if (event_pick == 0) begin
        $display("spine review: core reset at cycle %0d", cycles);
        core_reset();
      end else if (event_pick == 1) begin
        $display("spine review: link reset at cycle %0d", cycles);
        link_reset();
      end else if (event_pick == 2) begin
        $display("spine review: shift at cycle %0d", cycles);
        checking = 1'b0;
        scan_shift();
        checking = 1'b1;
      end else if (event_pick == 3) begin
        $display("spine review: test enable pulse at cycle %0d", cycles);
        gate_pulse();
      end
    end

    $display("spine review: %0d launched beats and %0d partition lanes checked, %0d first beats after a reset",
             checked_beats, checked_lanes, first_beats);
    $display("spine review: %0d core resets, %0d link resets, %0d shifts, %0d long grant waits, %0d half switches",
             resets_core, resets_link, scan_shifts, waits_long, half_switches);
    $display("spine review: %0d grants in the first cycle of a reset", reset_grants);
    $display("spine review: western partition lanes changing with no own destination bit: %0d now, %0d at release 1.1",
             held_changes_new, held_changes_old);
    $display("spine review: %0d eastern lanes checked at the east bank, %0d of them the first after a reset",
             bank_checked, first_east_beats);
    $display("spine review: east bank changing with no eastern destination bit, outside reset and test enable: %0d now, %0d at release 1.1",
             bank_idle_changes_new, bank_idle_changes_old);
    $display("spine review: %0d test enable pulses in traffic without a reset, %0d launched beats after them unlike the buffer",
             gate_pulses, pulse_beats);
    if (errors != 0 || checked_beats == 0 || first_beats == 0 || bank_checked == 0) begin
      $display("spine review: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("spine review: PASS");
    $finish;
  end

endmodule
