// The arbiter grants the tracklets of a pass one a cycle, best quality first,
// so that no cluster serves two tracks. When it takes a pass it copies every
// lane's tracklet and registers the conflict and order matrices and the
// initial eligibility, which leaves only the eligible vector in the grant
// loop. Clusters granted in earlier passes of the event are marked in a
// used-cluster bitmap, which is cleared once the event's last pass is done.
module track_arbiter
  import pot_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       pass_ready,
  input  pass_info_t                 ready_info,
  input  tracklet_t [LANES-1:0]      lane_result,
  output logic                       pass_taken,
  input  logic                       fit_credit,
  output logic                       grant_valid,
  output tracklet_t                  grant_data,
  output logic [PATTERN_W-1:0]       grant_pattern,
  output pass_info_t                 grant_info,
  output logic                       token_valid,
  output pass_info_t                 token_info,
  output logic [7:0]                 token_tracks
);

  logic                               held;
  logic                               take;
  pass_info_t                         info;
  logic [LANES-1:0]                   elig;
  logic [PLANES-1:0][SEARCH_CLUSTERS-1:0] used;
  logic [7:0]                         tracks;

  assign take = pass_ready & !held;
  assign pass_taken = take;

  // pass copy, registered at the take
  tracklet_t [LANES-1:0]              store;
  logic [LANES-1:0][LANES-1:0]        conflict_q;
  logic [LANES-1:0][LANES-1:0]        above_q;
  logic [LANES-1:0][LANES-1:0]        below_q;
  logic [LANES-1:0]                   store_clk;

  for (genvar i = 0; i < LANES; i++) begin : g_store
    logic [LANES-1:0] conflict_row;
    logic [LANES-1:0] above_row;
    logic [LANES-1:0] below_row;
    tracklet_t        store_q;
    logic [LANES-1:0] conflict_row_q;
    logic [LANES-1:0] above_row_q;
    logic [LANES-1:0] below_row_q;

    // Only the pairs j > i are computed and stored. The loop reads the
    // lower half through the upper one.
    always_comb begin
      conflict_row = '0;
      above_row = '0;
      below_row = '0;
      for (int j = i + 1; j < LANES; j++) begin
        conflict_row[j] = lane_result[i].i0 == lane_result[j].i0 || lane_result[i].i5 == lane_result[j].i5;
        for (int p = 0; p < MID_PLANES; p++) begin
          if (lane_result[i].hit[p] && lane_result[j].hit[p] && lane_result[i].index[p] == lane_result[j].index[p]) begin
            conflict_row[j] = 1'b1;
          end
        end
        above_row[j] = lane_result[i].quality > lane_result[j].quality;
        below_row[j] = lane_result[i].quality < lane_result[j].quality;
      end
    end

    clock_gate u_store_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(store_clk[i])
    );

    always_ff @(posedge store_clk[i]) begin
      store_q <= lane_result[i];
      conflict_row_q <= conflict_row;
      above_row_q <= above_row;
      below_row_q <= below_row;
    end

    assign store[i] = store_q;
    assign conflict_q[i] = conflict_row_q;
    assign above_q[i] = above_row_q;
    assign below_q[i] = below_row_q;
  end

  // full matrices from the stored half
  logic [LANES-1:0][LANES-1:0] conflict;
  logic [LANES-1:0][LANES-1:0] beats;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          conflict[i][j] = conflict_q[i][j];
          beats[i][j] = above_q[i][j];
        end else if (j < i) begin
          conflict[i][j] = conflict_q[j][i];
          beats[i][j] = below_q[j][i];
        end else begin
          conflict[i][j] = 1'b0;
          beats[i][j] = 1'b0;
        end
      end
    end
  end

  // initial eligibility
  logic [LANES-1:0] elig_start;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      elig_start[i] = lane_result[i].valid;
      if (used[0][lane_result[i].i0] || used[PLANES-1][lane_result[i].i5]) begin
        elig_start[i] = 1'b0;
      end
      for (int p = 0; p < MID_PLANES; p++) begin
        if (lane_result[i].hit[p] && used[p+1][lane_result[i].index[p]]) begin
          elig_start[i] = 1'b0;
        end
      end
    end
  end

  // grant loop
  // The tie rule of the second stepping is patched in between top_vec and
  // grant_vec, so both are kept as named nets through synthesis.
  (* keep *)
  logic [LANES-1:0] top_vec;
  (* keep *)
  logic [LANES-1:0] grant_vec;
  logic [LANES-1:0] beaten;
  logic [LANES-1:0] lowest;
  logic [LANES-1:0] removed;
  logic [LANES-1:0] elig_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      beaten[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        beaten[i] = beaten[i] | (elig[j] & beats[j][i]);
      end
    end
  end

  assign top_vec = elig & ~beaten;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lowest[i] = top_vec[i] & !seen;
      seen = seen | top_vec[i];
    end
  end

  assign grant_vec = fit_credit ? lowest : '0;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      removed[j] = grant_vec[j];
      for (int i = 0; i < LANES; i++) begin
        removed[j] = removed[j] | (grant_vec[i] & conflict[i][j]);
      end
    end
  end

  assign elig_next = elig & ~removed;

  // pass state
  logic granting;
  logic pass_done;
  logic token_now;

  // A lane is granted whenever one is eligible, so counters and valid
  // flags are taken from elig and stay out of the loop.
  assign granting = elig != '0 & fit_credit;
  assign pass_done = held & elig == '0;
  assign token_now = pass_done & info.last & fit_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      elig <= '0;
    end else if (take) begin
      held <= 1'b1;
      elig <= elig_start;
    end else begin
      if (pass_done && (!info.last || fit_credit)) begin
        held <= 1'b0;
      end
      elig <= elig_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      info <= ready_info;
    end
  end

  // grant and pattern
  logic [MID_PLANES-1:0] granted_hit;
  logic [LANES-1:0]      granted_lanes;

  always_comb begin
    granted_hit = '0;
    for (int i = 0; i < LANES; i++) begin
      granted_hit = granted_hit | (grant_vec[i] ? store[i].hit : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      grant_valid <= granting;
      token_valid <= token_now;
    end
  end

  always_ff @(posedge clk) begin
    granted_lanes <= grant_vec;
    grant_pattern <= {1'b1, granted_hit, 1'b1};
    grant_info <= info;
    token_info <= info;
    token_tracks <= tracks;
  end

  // The payload is selected in the cycle after the grant, which keeps its
  // wide multiplexer out of the loop. The fitter needs the positions three
  // cycles after the grant, and the store is not reloaded before then.
  tracklet_t granted;

  always_comb begin
    granted = '0;
    for (int i = 0; i < LANES; i++) begin
      granted = granted | (granted_lanes[i] ? store[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    grant_data <= granted;
  end

  // tracks of the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracks <= '0;
    end else if (token_now) begin
      tracks <= '0;
    end else if (granting && tracks != 8'hFF) begin
      tracks <= tracks + 8'd1;
    end
  end

  // Used clusters are marked in the cycle after the grant. The next pass is
  // taken two cycles after the last grant at the earliest, so it always sees
  // them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else if (token_now) begin
      used <= '0;
    end else if (grant_valid) begin
      used[0][granted.i0] <= 1'b1;
      used[PLANES-1][granted.i5] <= 1'b1;
      for (int p = 0; p < MID_PLANES; p++) begin
        if (granted.hit[p]) begin
          used[p+1][granted.index[p]] <= 1'b1;
        end
      end
    end
  end

endmodule
