// Vault port allocator

module allocator
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [LINKS*PORTS-1:0] request_dest,
  input  logic [LINKS*3-1:0]     request_beats,
  output logic [LINKS-1:0]       grant,

  input  logic [PORTS-1:0]       queue_free,
  input  logic [PORTS-1:0]       queue_ready
);

  localparam logic [6:0] FULL_CREDIT = 7'(VQ_DEPTH);

  logic [PORTS-1:0]       free_q;
  logic [PORTS-1:0]       ready_q;
  logic [PORTS-1:0]       eligible;
  logic [PORTS-1:0]       busy;
  logic [6:0]             credit [PORTS];
  logic [2:0]             busy_left [PORTS];
  logic [LINKS-1:0]       after_last [PORTS];
  logic [LINKS-1:0]       win [PORTS];
  logic [PORTS-1:0]       port_granted;
  logic [LINKS-1:0]       link_grant [PORTS];

  // Register the partitions' returns
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '0;
      ready_q <= '0;
    end else begin
      free_q <= queue_free;
      ready_q <= queue_ready;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [LINKS-1:0] candidate;
    logic [LINKS-1:0] candidate_after;
    logic [LINKS-1:0] pick_after;
    logic [LINKS-1:0] pick_any;
    logic [6:0]       credit_kept;
    logic [6:0]       credit_after [LINKS];
    logic [LINKS-1:0] after_ok;
    logic [LINKS-1:0] after_idle;
    logic             kept_ok;
    logic [6:0]       credit_next;
    logic [2:0]       busy_next;
    logic             eligible_next;

    // Pick one requesting link round robin: the lowest link past the last winner, else the lowest
    for (genvar l = 0; l < LINKS; l++) begin : g_candidate
      assign candidate[l] = request_dest[l*PORTS+p] & eligible[p] & ready_q[p];
    end

    assign candidate_after = candidate & after_last[p];
    assign pick_after = candidate_after & (~candidate_after + LINKS'(1));
    assign pick_any = candidate & (~candidate + LINKS'(1));
    assign win[p] = (candidate_after != '0) ? pick_after : pick_any;

    assign port_granted[p] = |win[p];
    assign link_grant[p] = win[p];

    // Precompute the credit after each link's packet so the grant only selects
    assign credit_kept = credit[p] + 7'(free_q[p]);
    assign kept_ok = (credit_kept >= 7'(CREDIT_THRESHOLD));

    for (genvar l = 0; l < LINKS; l++) begin : g_after
      assign credit_after[l] = credit_kept - 7'(request_beats[3*l +: 3]);
      assign after_ok[l] = (credit_after[l] >= 7'(CREDIT_THRESHOLD));
      assign after_idle[l] = (request_beats[3*l +: 3] == 3'd1);
    end

    always_comb begin
      credit_next = credit_kept;
      busy_next = (busy_left[p] != 3'd0) ? busy_left[p] - 3'd1 : 3'd0;
      eligible_next = kept_ok & (busy_left[p] <= 3'd1);
      for (int l = 0; l < LINKS; l++) begin
        if (win[p][l]) begin
          credit_next = credit_after[l];
          busy_next = request_beats[3*l +: 3] - 3'd1;
          eligible_next = after_ok[l] & after_idle[l];
        end
      end
    end

    // Debit at the grant, credit each freed beat, and hold 64 while the port is not ready
    always_ff @(posedge clk) begin
      if (rst || !ready_q[p]) begin
        credit[p] <= FULL_CREDIT;
        busy_left[p] <= 3'd0;
        eligible[p] <= 1'b1;
      end else begin
        credit[p] <= credit_next;
        busy_left[p] <= busy_next;
        eligible[p] <= eligible_next;
      end
    end

    assign busy[p] = (busy_left[p] != 3'd0);

    // Move the pointer past the winner
    always_ff @(posedge clk) begin
      if (rst) begin
        after_last[p] <= '1;
      end else if (port_granted[p]) begin
        after_last[p] <= ~((win[p] << 1) - LINKS'(1)) & ~win[p];
      end
    end

    // Check the credit range and the grant conditions
    property p_credit_range;
      @(posedge clk) disable iff (rst !== 1'b0)
        credit[p] <= FULL_CREDIT;
    endproperty
    a_credit_range: assert property (p_credit_range);

    property p_one_grant_per_port;
      @(posedge clk) disable iff (rst !== 1'b0)
        $onehot0(win[p]);
    endproperty
    a_one_grant_per_port: assert property (p_one_grant_per_port);

    property p_grant_conditions;
      @(posedge clk) disable iff (rst !== 1'b0)
        port_granted[p] |-> (ready_q[p] && (credit[p] >= 7'(CREDIT_THRESHOLD)) && !busy[p]);
    endproperty
    a_grant_conditions: assert property (p_grant_conditions);
  end

  // Grant each link whose port picked it
  always_comb begin
    grant = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant = grant | link_grant[p];
    end
  end

  // Check that a link is granted by one port at most
  for (genvar l = 0; l < LINKS; l++) begin : g_link_check
    logic [PORTS-1:0] granting_ports;

    for (genvar p = 0; p < PORTS; p++) begin : g_port_bit
      assign granting_ports[p] = win[p][l];
    end

    property p_one_grant_per_link;
      @(posedge clk) disable iff (rst !== 1'b0)
        $onehot0(granting_ports);
    endproperty
    a_one_grant_per_link: assert property (p_one_grant_per_link);
  end

endmodule
