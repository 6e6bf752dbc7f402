// The shower unit matches the six count queues by event key, as event control
// does, and sums the hits and clusters of each event. A crossing number that
// advances by the gap between events indexes two history SRAMs, which hold the
// running totals from before each event, and a 256-bit occupancy register
// marks the slots of the last 256 crossings. The window sums need one write
// and one read of each SRAM, so an event is taken at most every other cycle
// and its flag word is ready seven cycles after it is taken.
module shower_unit
  import pot_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                          cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [PLANES-1:0]                cnt_valid,
  input  logic [PLANES-1:0][KEY_W-1:0]     cnt_key,
  input  logic [PLANES-1:0][COUNT_W-1:0]   cnt_hits,
  input  logic [PLANES-1:0][COUNT_W-1:0]   cnt_clusters,
  output logic [PLANES-1:0]                cnt_pop,

  output logic                             flag_valid,
  output logic [63:0]                      flag_data,
  input  logic                             flag_ready,

  output logic                             count_flag
);

  localparam int SUM_W = COUNT_W + 3;
  localparam int SLOT_W = 8;
  localparam int SLOTS = 256;
  localparam int OUT_DEPTH = 4;
  localparam int HALF_W = TOTAL_W / 2;

  // settings as taken with the event
  typedef struct packed {
    logic [19:0]        event_hits;
    logic [19:0]        event_clusters;
    logic [31:0]        window_hits;
    logic [31:0]        window_clusters;
    logic [SLOT_W-1:0]  window_low;
    logic [ORBIT_W-1:0] orbit_length;
  } setting_t;

  // event fields that travel to the flag word
  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic             damaged;
    logic [SUM_W-1:0] hit_sum;
    logic [SUM_W-1:0] cluster_sum;
  } event_info_t;

  // local copy of the queue heads
  logic [PLANES-1:0]                head_valid;
  logic [PLANES-1:0][KEY_W-1:0]     head_key;
  logic [PLANES-1:0][COUNT_W-1:0]   head_hits;
  logic [PLANES-1:0][COUNT_W-1:0]   head_clusters;
  logic                             take;
  logic [PLANES-1:0]                part;

  // Heads are copied in from registers only, so the key comparison never
  // lies on the pop path back to the plane slices. The empty cycle after a
  // take costs nothing, because an event is taken every other cycle at most.
  assign cnt_pop = cnt_valid & ~head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
    end
    else begin
      head_valid <= (head_valid & ~(take ? part : '0)) | cnt_pop;
    end
  end

  // Each plane's head word takes a gated clock. The pop is formed from the
  // slices' queue counters and head_valid, all of them registers, so it
  // settles early enough to serve as the gate's enable.
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_head
    logic               head_clk;
    logic [KEY_W-1:0]   key;
    logic [COUNT_W-1:0] hit_count;
    logic [COUNT_W-1:0] cluster_count;

    clock_gate u_head_gate (
      .clk(clk),
      .enable(cnt_pop[plane]),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      key <= cnt_key[plane];
      hit_count <= cnt_hits[plane];
      cluster_count <= cnt_clusters[plane];
    end

    assign head_key[plane] = key;
    assign head_hits[plane] = hit_count;
    assign head_clusters[plane] = cluster_count;
  end

  // earliest key
  function automatic logic key_earlier(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    logic [ORBIT_W-1:0] orbit_gap;
    orbit_gap = b[KEY_W-1:BID_W] - a[KEY_W-1:BID_W];
    if (orbit_gap != '0) begin
      return !orbit_gap[ORBIT_W-1];
    end
    return a[BID_W-1:0] < b[BID_W-1:0];
  endfunction

  logic [PLANES-1:0] earliest;
  logic [PLANES-1:0] first;
  logic [KEY_W-1:0]  first_key;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      earliest[p] = 1'b1;
      for (int q = 0; q < PLANES; q++) begin
        if (q != p && key_earlier(head_key[q], head_key[p])) begin
          earliest[p] = 1'b0;
        end
      end
    end
  end

  // Keys exactly 2048 orbits apart are not ordered and can leave no earliest
  // head. Plane 0 then decides, as in event control.
  always_comb begin
    first = '0;
    for (int p = PLANES - 1; p >= 0; p--) begin
      if (earliest[p]) begin
        first = '0;
        first[p] = 1'b1;
      end
    end
    if (earliest == '0) begin
      first[0] = 1'b1;
    end
  end

  always_comb begin
    first_key = '0;
    for (int p = 0; p < PLANES; p++) begin
      if (first[p]) begin
        first_key = head_key[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      part[p] = 1'b0;
      for (int q = 0; q < PLANES; q++) begin
        if (first[q] && head_key[p] == head_key[q]) begin
          part[p] = 1'b1;
        end
      end
    end
  end

  // take an event
  logic       took;
  logic [2:0] reserved;
  logic       out_pop;

  assign take = &head_valid && !took && reserved < 3'(OUT_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      took <= 1'b0;
      reserved <= '0;
    end
    else begin
      took <= take;
      reserved <= reserved + 3'(take) - 3'(out_pop);
    end
  end

  // stage 1 registers
  logic                            s1_valid;
  logic [KEY_W-1:0]                s1_key;
  logic                            s1_damaged;
  logic [PLANES-1:0][COUNT_W-1:0]  s1_hits;
  logic [PLANES-1:0][COUNT_W-1:0]  s1_clusters;
  setting_t                        s1_setting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= take;
    end
  end

  // stage 1 data, on a gated clock
  logic stage1_load;
  logic stage1_clk;

  assign stage1_load = take;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_load),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_key <= first_key;
    s1_damaged <= part != '1;
    for (int p = 0; p < PLANES; p++) begin
      s1_hits[p] <= part[p] ? head_hits[p] : '0;
      s1_clusters[p] <= part[p] ? head_clusters[p] : '0;
    end
    s1_setting.event_hits <= cfg.event_hits;
    s1_setting.event_clusters <= cfg.event_clusters;
    s1_setting.window_hits <= cfg.window_hits;
    s1_setting.window_clusters <= cfg.window_clusters;
    s1_setting.window_low <= cfg.shower_window > 9'd256 ? '0 : cfg.shower_window[SLOT_W-1:0];
    s1_setting.orbit_length <= cfg.orbit_length < 12'd256 ? 12'd256 : cfg.orbit_length;
  end

  // stage 1: sums and the gap to the last event
  logic [SUM_W-1:0]   hit_sum;
  logic [SUM_W-1:0]   cluster_sum;
  logic               history;
  logic [ORBIT_W-1:0] last_orbit;
  logic [BID_W-1:0]   last_bunch;
  logic [SLOT_W-1:0]  crossing;
  logic [ORBIT_W-1:0] orbit_step;
  logic [BID_W+1:0]   gap;
  logic               gap_clears;
  logic [SLOT_W-1:0]  next_crossing;

  always_comb begin
    hit_sum = '0;
    cluster_sum = '0;
    for (int p = 0; p < PLANES; p++) begin
      hit_sum = hit_sum + SUM_W'(s1_hits[p]);
      cluster_sum = cluster_sum + SUM_W'(s1_clusters[p]);
    end
  end

  assign orbit_step = s1_key[KEY_W-1:BID_W] - last_orbit;

  // A negative gap, one of 256 or more, an orbit step of two or more and the
  // first event after reset all clear the whole history.
  always_comb begin
    if (orbit_step == '0) begin
      gap = (BID_W + 2)'(s1_key[BID_W-1:0]) - (BID_W + 2)'(last_bunch);
    end
    else begin
      gap = (BID_W + 2)'(s1_setting.orbit_length) - (BID_W + 2)'(last_bunch) + (BID_W + 2)'(s1_key[BID_W-1:0]);
    end
    gap_clears = !history || orbit_step > 12'd1 || gap[BID_W+1] || gap[BID_W:SLOT_W] != '0;
  end

  assign next_crossing = gap_clears ? crossing : crossing + gap[SLOT_W-1:0];

  // last event, on a gated clock
  logic crossing_load;
  logic crossing_clk;

  assign crossing_load = s1_valid;

  clock_gate u_crossing_gate (
    .clk(clk),
    .enable(crossing_load),
    .test_enable(scan_en),
    .gated_clk(crossing_clk)
  );

  always_ff @(posedge crossing_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 1'b0;
      crossing <= '0;
      last_orbit <= '0;
      last_bunch <= '0;
    end
    else begin
      history <= 1'b1;
      crossing <= next_crossing;
      last_orbit <= s1_key[KEY_W-1:BID_W];
      last_bunch <= s1_key[BID_W-1:0];
    end
  end

  // stage 2 registers
  logic               s2_valid;
  event_info_t        s2_info;
  logic [19:0]        s2_event_hits;
  logic [19:0]        s2_event_clusters;
  logic [31:0]        s2_window_hits;
  logic [31:0]        s2_window_clusters;
  logic [SLOT_W-1:0]  s2_window_low;
  logic [SLOT_W-1:0]  s2_old_crossing;
  logic [SLOT_W-1:0]  s2_crossing;
  logic               s2_clear_all;
  logic               s2_same_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
    end
  end

  // stage 2 data, on a gated clock
  logic stage2_load;
  logic stage2_clk;

  assign stage2_load = s1_valid;

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_load),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_info.key <= s1_key;
    s2_info.damaged <= s1_damaged;
    s2_info.hit_sum <= hit_sum;
    s2_info.cluster_sum <= cluster_sum;
    s2_event_hits <= s1_setting.event_hits;
    s2_event_clusters <= s1_setting.event_clusters;
    s2_window_hits <= s1_setting.window_hits;
    s2_window_clusters <= s1_setting.window_clusters;
    s2_window_low <= s1_setting.window_low;
    s2_old_crossing <= crossing;
    s2_crossing <= next_crossing;
    s2_clear_all <= gap_clears;
    s2_same_crossing <= !gap_clears && gap == '0;
  end

  // stage 2: occupancy, history write, running totals, event flags
  logic [SLOTS-1:0]   occupancy;
  logic [SLOTS-1:0]   passed;
  logic [SLOTS-1:0]   after_old;
  logic [SLOTS-1:0]   up_to_new;
  logic [HALF_W-1:0]  total_hits_low;
  logic [HALF_W-1:0]  total_hits_high;
  logic [HALF_W-1:0]  total_clusters_low;
  logic [HALF_W-1:0]  total_clusters_high;
  logic [HALF_W:0]    hits_low_next;
  logic [HALF_W:0]    clusters_low_next;
  logic               hits_carry;
  logic               clusters_carry;
  logic               history_write;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      after_old[slot] = SLOT_W'(slot) > s2_old_crossing;
      up_to_new[slot] = SLOT_W'(slot) <= s2_crossing;
    end
    if (s2_clear_all) begin
      passed = '1;
    end
    else if (s2_same_crossing) begin
      passed = '0;
    end
    else if (s2_crossing < s2_old_crossing) begin
      passed = after_old | up_to_new;
    end
    else begin
      passed = after_old & up_to_new;
    end
  end

  // occupancy, on a gated clock
  logic occupancy_load;
  logic occupancy_clk;

  assign occupancy_load = s2_valid;

  clock_gate u_occupancy_gate (
    .clk(clk),
    .enable(occupancy_load),
    .test_enable(scan_en),
    .gated_clk(occupancy_clk)
  );

  always_ff @(posedge occupancy_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end
    else begin
      occupancy <= (occupancy & ~passed) | (SLOTS'(1) << s2_crossing);
    end
  end

  // The running totals are kept in 32-bit halves, and the upper half takes
  // the carry one cycle after the lower half. Events are at least two cycles
  // apart, so the history write and the window limit always see both halves
  // of the same total.
  assign hits_low_next = {1'b0, total_hits_low} + (HALF_W + 1)'(s2_info.hit_sum);
  assign clusters_low_next = {1'b0, total_clusters_low} + (HALF_W + 1)'(s2_info.cluster_sum);

  // lower halves, on a gated clock
  logic total_low_load;
  logic total_low_clk;

  assign total_low_load = s2_valid;

  clock_gate u_total_low_gate (
    .clk(clk),
    .enable(total_low_load),
    .test_enable(scan_en),
    .gated_clk(total_low_clk)
  );

  always_ff @(posedge total_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_hits_low <= '0;
      total_clusters_low <= '0;
    end
    else begin
      total_hits_low <= hits_low_next[HALF_W-1:0];
      total_clusters_low <= clusters_low_next[HALF_W-1:0];
    end
  end

  // carries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_carry <= 1'b0;
      clusters_carry <= 1'b0;
    end
    else begin
      hits_carry <= s2_valid && hits_low_next[HALF_W];
      clusters_carry <= s2_valid && clusters_low_next[HALF_W];
    end
  end

  // upper halves, one gated clock each
  logic hits_high_load;
  logic hits_high_clk;
  logic clusters_high_load;
  logic clusters_high_clk;

  assign hits_high_load = hits_carry;
  assign clusters_high_load = clusters_carry;

  clock_gate u_hits_high_gate (
    .clk(clk),
    .enable(hits_high_load),
    .test_enable(scan_en),
    .gated_clk(hits_high_clk)
  );

  clock_gate u_clusters_high_gate (
    .clk(clk),
    .enable(clusters_high_load),
    .test_enable(scan_en),
    .gated_clk(clusters_high_clk)
  );

  always_ff @(posedge hits_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_hits_high <= '0;
    end
    else begin
      total_hits_high <= total_hits_high + 1'b1;
    end
  end

  always_ff @(posedge clusters_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_clusters_high <= '0;
    end
    else begin
      total_clusters_high <= total_clusters_high + 1'b1;
    end
  end

  // A second event in the same crossing keeps the slot's older total, so
  // the window goes on counting both events.
  assign history_write = s2_valid && !s2_same_crossing;

  logic [1:0] event_flags;
  logic [1:0] own_window_flags;

  always_comb begin
    event_flags[0] = s2_event_hits != '0 && 20'(s2_info.hit_sum) >= s2_event_hits;
    event_flags[1] = s2_event_clusters != '0 && 20'(s2_info.cluster_sum) >= s2_event_clusters;
    own_window_flags[0] = 32'(s2_info.hit_sum) >= s2_window_hits;
    own_window_flags[1] = 32'(s2_info.cluster_sum) >= s2_window_clusters;
  end

  // stage 3 registers
  logic              s3_valid;
  event_info_t       s3_info;
  logic [31:0]       s3_window_hits;
  logic [31:0]       s3_window_clusters;
  logic [SLOT_W-1:0] s3_crossing;
  logic              s3_same_crossing;
  logic [SLOT_W-1:0] s3_start;
  logic [1:0]        s3_event_flags;
  logic [1:0]        s3_own_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
    end
  end

  // stage 3 data, on a gated clock
  logic stage3_load;
  logic stage3_clk;

  assign stage3_load = s2_valid;

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage3_load),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_info <= s2_info;
    s3_window_hits <= s2_window_hits;
    s3_window_clusters <= s2_window_clusters;
    s3_crossing <= s2_crossing;
    s3_same_crossing <= s2_same_crossing;
    s3_start <= s2_crossing + 1'b1 - s2_window_low;
    s3_event_flags <= event_flags;
    s3_own_flags <= own_window_flags;
  end

  // stage 3: oldest occupied slot of the window
  function automatic logic [SLOT_W-1:0] first_one(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0]             found;
    logic [SLOTS-1:0][SLOT_W-1:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < SLOT_W; level++) begin
      for (int node = 0; node < (SLOTS >> (level + 1)); node++) begin
        if (found[2 * node]) begin
          index[node] = index[2 * node];
        end
        else begin
          index[node] = index[2 * node + 1];
          index[node][level] = 1'b1;
        end
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  logic [SLOTS-1:0]  from_start;
  logic [SLOTS-1:0]  late;
  logic [SLOT_W-1:0] oldest;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      from_start[slot] = SLOT_W'(slot) >= s3_start;
    end
  end

  // The window wraps past slot 255 when no occupied slot lies at or above
  // its start, and the current slot is always occupied.
  assign late = occupancy & from_start;
  assign oldest = late != '0 ? first_one(late) : first_one(occupancy);

  // history SRAMs
  logic              history_enable;
  logic [SLOT_W-1:0] history_addr;
  logic [63:0]       stored_hits;
  logic [63:0]       stored_clusters;

  assign history_enable = history_write || s3_valid;
  assign history_addr = history_write ? s2_crossing : oldest;

  sram_1p_256x64 u_hit_history (
    .clk(clk),
    .enable(history_enable),
    .write(history_write),
    .addr(history_addr),
    .write_data({total_hits_high, total_hits_low}),
    .read_data(stored_hits)
  );

  sram_1p_256x64 u_cluster_history (
    .clk(clk),
    .enable(history_enable),
    .write(history_write),
    .addr(history_addr),
    .write_data({total_clusters_high, total_clusters_low}),
    .read_data(stored_clusters)
  );

  // stage 4 registers
  logic              s4_valid;
  event_info_t       s4_info;
  logic [31:0]       s4_window_hits;
  logic [31:0]       s4_window_clusters;
  logic [1:0]        s4_event_flags;
  logic [1:0]        s4_own_flags;
  logic [SLOT_W-1:0] s4_oldest;
  logic [SLOT_W-1:0] s4_crossing;
  logic              s4_same_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid;
    end
  end

  // stage 4 data, on a gated clock
  logic stage4_load;
  logic stage4_clk;

  assign stage4_load = s3_valid;

  clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage4_load),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    s4_info <= s3_info;
    s4_window_hits <= s3_window_hits;
    s4_window_clusters <= s3_window_clusters;
    s4_event_flags <= s3_event_flags;
    s4_own_flags <= s3_own_flags;
    s4_oldest <= oldest;
    s4_crossing <= s3_crossing;
    s4_same_crossing <= s3_same_crossing;
  end

  // stage 4: lower half of the window limits
  // The window sum reaches its threshold when the stored total is at most
  // the running total less the threshold. The limit is formed in halves over
  // stages 4 and 5, with the borrow registered between them.
  logic [HALF_W:0] hit_limit_low;
  logic [HALF_W:0] cluster_limit_low;

  assign hit_limit_low = {1'b0, total_hits_low} - (HALF_W + 1)'(s4_window_hits);
  assign cluster_limit_low = {1'b0, total_clusters_low} - (HALF_W + 1)'(s4_window_clusters);

  // stage 5 and 6 registers
  logic              s5_valid;
  event_info_t       s5_info;
  logic [3:0]        s5_enables;
  logic [1:0]        s5_event_flags;
  logic [1:0]        s5_own_flags;
  logic              s5_own_slot;
  logic [HALF_W-1:0] s5_hits_high;
  logic [HALF_W-1:0] s5_clusters_high;
  logic [HALF_W:0]   s5_hit_limit_low;
  logic [HALF_W:0]   s5_cluster_limit_low;

  logic              s6_valid;
  event_info_t       s6_info;
  logic [3:0]        s6_enables;
  logic [1:0]        s6_event_flags;
  logic [1:0]        s6_own_flags;
  logic              s6_own_slot;
  logic [TOTAL_W:0]  s6_hit_limit;
  logic [TOTAL_W:0]  s6_cluster_limit;

  // stage 5: upper half of the window limits
  logic [HALF_W:0] hit_limit_high;
  logic [HALF_W:0] cluster_limit_high;

  assign hit_limit_high = {1'b0, s5_hits_high} - (HALF_W + 1)'(s5_hit_limit_low[HALF_W]);
  assign cluster_limit_high = {1'b0, s5_clusters_high} - (HALF_W + 1)'(s5_cluster_limit_low[HALF_W]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end
    else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // stage 5 data, on a gated clock
  logic stage5_load;
  logic stage5_clk;

  assign stage5_load = s4_valid;

  clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage5_load),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    s5_info <= s4_info;
    s5_enables <= {s4_window_clusters != '0, s4_window_hits != '0, 2'b11};
    s5_event_flags <= s4_event_flags;
    s5_own_flags <= s4_own_flags;
    s5_own_slot <= s4_oldest == s4_crossing && !s4_same_crossing;
    s5_hits_high <= total_hits_high;
    s5_clusters_high <= total_clusters_high;
    s5_hit_limit_low <= hit_limit_low;
    s5_cluster_limit_low <= cluster_limit_low;
  end

  // stage 6 data, on a gated clock
  logic stage6_load;
  logic stage6_clk;

  assign stage6_load = s5_valid;

  clock_gate u_stage6_gate (
    .clk(clk),
    .enable(stage6_load),
    .test_enable(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    s6_info <= s5_info;
    s6_enables <= s5_enables;
    s6_event_flags <= s5_event_flags;
    s6_own_flags <= s5_own_flags;
    s6_own_slot <= s5_own_slot;
    s6_hit_limit <= {hit_limit_high, s5_hit_limit_low[HALF_W-1:0]};
    s6_cluster_limit <= {cluster_limit_high, s5_cluster_limit_low[HALF_W-1:0]};
  end

  // stage 6: window flags and the flag word
  logic [1:0] high_below;
  logic [1:0] high_equal;
  logic [1:0] low_within;
  logic [1:0] window_flags;
  flag_word_t flag_word;

  always_comb begin
    high_below[0] = stored_hits[TOTAL_W-1:HALF_W] < s6_hit_limit[TOTAL_W-1:HALF_W];
    high_equal[0] = stored_hits[TOTAL_W-1:HALF_W] == s6_hit_limit[TOTAL_W-1:HALF_W];
    low_within[0] = stored_hits[HALF_W-1:0] <= s6_hit_limit[HALF_W-1:0];
    high_below[1] = stored_clusters[TOTAL_W-1:HALF_W] < s6_cluster_limit[TOTAL_W-1:HALF_W];
    high_equal[1] = stored_clusters[TOTAL_W-1:HALF_W] == s6_cluster_limit[TOTAL_W-1:HALF_W];
    low_within[1] = stored_clusters[HALF_W-1:0] <= s6_cluster_limit[HALF_W-1:0];
  end

  always_comb begin
    if (s6_own_slot) begin
      window_flags = s6_own_flags;
    end
    else begin
      window_flags[0] = !s6_hit_limit[TOTAL_W] && (high_below[0] || (high_equal[0] && low_within[0]));
      window_flags[1] = !s6_cluster_limit[TOTAL_W] && (high_below[1] || (high_equal[1] && low_within[1]));
    end
  end

  always_comb begin
    flag_word.kind = WORD_FLAG;
    flag_word.orbit = s6_info.key[KEY_W-1:BID_W];
    flag_word.bid = s6_info.key[BID_W-1:0];
    flag_word.flags = s6_enables & {window_flags[1], window_flags[0], s6_event_flags[1], s6_event_flags[0]};
    flag_word.damaged = s6_info.damaged;
    flag_word.hit_sum = s6_info.hit_sum > SUM_W'(17'h1FFFF) ? '1 : s6_info.hit_sum[16:0];
    flag_word.cluster_sum = s6_info.cluster_sum > SUM_W'(16'hFFFF) ? '1 : s6_info.cluster_sum[15:0];
  end

  // output queue
  logic [OUT_DEPTH-1:0][63:0] out_queue;
  logic [1:0]                 out_write;
  logic [1:0]                 out_read;
  logic [2:0]                 out_used;

  assign flag_valid = out_used != '0;
  assign flag_data = out_queue[out_read];
  assign out_pop = flag_valid && flag_ready;
  assign count_flag = out_pop && flag_data[37:34] != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= '0;
      out_read <= '0;
      out_used <= '0;
    end
    else begin
      if (s6_valid) begin
        out_write <= out_write + 1'b1;
      end
      if (out_pop) begin
        out_read <= out_read + 1'b1;
      end
      out_used <= out_used + 3'(s6_valid) - 3'(out_pop);
    end
  end

  // queue entries, on a gated clock
  logic queue_load;
  logic queue_clk;

  assign queue_load = s6_valid;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_load),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    out_queue[out_write] <= flag_word;
  end

endmodule
