// Events are matched across the six planes by their end-of-event key. Each
// plane offers the oldest closed store half as its head. Once every plane has a
// head, we pick the earliest key in one cycle and, in the next, pop every plane
// whose head carries that key and hand the event to the seed unit. Planes
// without that key keep their heads and the event is marked damaged.
module event_control
  import pot_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [PLANES-1:0]                   ev_valid,
  input  logic [PLANES-1:0][KEY_W-1:0]        ev_key,
  input  logic [PLANES-1:0][HALF_ADDR_W:0]    ev_clusters,
  input  logic [PLANES-1:0][COUNT_W-1:0]      ev_total,
  input  logic [PLANES-1:0]                   ev_half,
  output logic [PLANES-1:0]                   ev_pop,

  output logic                                event_valid,
  output event_t                              event_data,
  input  logic                                event_ready,

  output logic                                count_event,
  output logic                                count_damaged,
  output logic [COUNT_W+2:0]                  count_unsearched
);

  localparam int SUM_W = COUNT_W + 3;
  localparam int UNSEARCHED_W = 15;

  logic [PLANES-1:0][COUNT_W-1:0] excess;
  logic [PLANES-1:0]              earliest;
  logic [KEY_W-1:0]               first_key;
  logic                           choose;

  logic                           match_pending;
  logic [KEY_W-1:0]               chosen_key;
  logic [PLANES-1:0][COUNT_W-1:0] chosen_excess;

  logic                           form;
  logic [PLANES-1:0]              take;
  logic [SUM_W-1:0]               excess_sum;
  logic [UNSEARCHED_W-1:0]        unsearched;

  // Key a is earlier than b when b's orbit lies 1 to 2047 orbits later, or
  // when the orbits are equal and a's bunch is lower.
  function automatic logic key_earlier(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    logic [ORBIT_W-1:0] orbit_gap;
    orbit_gap = b[KEY_W-1:BID_W] - a[KEY_W-1:BID_W];
    if (orbit_gap != '0) begin
      return !orbit_gap[ORBIT_W-1];
    end
    return a[BID_W-1:0] < b[BID_W-1:0];
  endfunction

  // earliest head
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      earliest[p] = 1'b1;
      for (int q = 0; q < PLANES; q++) begin
        if (q != p && key_earlier(ev_key[q], ev_key[p])) begin
          earliest[p] = 1'b0;
        end
      end
    end
  end

  // Keys exactly 2048 orbits apart are not ordered, and six such keys can
  // leave no earliest head. Plane 0 then decides, so matching never stalls.
  always_comb begin
    first_key = ev_key[0];
    for (int p = PLANES - 1; p >= 0; p--) begin
      if (earliest[p]) begin
        first_key = ev_key[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      if (ev_total[p] > COUNT_W'(SEARCH_CLUSTERS)) begin
        excess[p] = ev_total[p] - COUNT_W'(SEARCH_CLUSTERS);
      end
      else begin
        excess[p] = '0;
      end
    end
  end

  assign choose = &ev_valid && !match_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_pending <= 1'b0;
    end
    else if (choose) begin
      match_pending <= 1'b1;
    end
    else if (form) begin
      match_pending <= 1'b0;
    end
  end

  // chosen key and excess, on a gated clock
  logic chosen_clk;

  clock_gate u_chosen_gate (
    .clk(clk),
    .enable(choose),
    .test_enable(scan_en),
    .gated_clk(chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    chosen_key <= first_key;
    chosen_excess <= excess;
  end

  // planes that take part
  assign form = match_pending && (!event_valid || event_ready);

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      take[p] = ev_valid[p] && ev_key[p] == chosen_key;
    end
  end

  assign ev_pop = form ? take : '0;

  // clusters beyond the searched ones
  always_comb begin
    excess_sum = '0;
    for (int p = 0; p < PLANES; p++) begin
      if (take[p]) begin
        excess_sum = excess_sum + SUM_W'(chosen_excess[p]);
      end
    end
  end

  assign unsearched = excess_sum > SUM_W'({UNSEARCHED_W{1'b1}}) ? '1 : excess_sum[UNSEARCHED_W-1:0];

  // event to the seed unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end
    else if (form) begin
      event_valid <= 1'b1;
    end
    else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  // event word and unsearched count, on a gated clock
  logic event_clk;

  clock_gate u_event_gate (
    .clk(clk),
    .enable(form),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data.key <= chosen_key;
    event_data.damaged <= !(&take);
    event_data.present <= take;
    event_data.unsearched <= unsearched;
    for (int p = 0; p < PLANES; p++) begin
      event_data.half[p] <= take[p] && ev_half[p];
      event_data.clusters[p] <= take[p] ? ev_clusters[p] : '0;
    end
  end

  // status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event <= 1'b0;
      count_damaged <= 1'b0;
    end
    else begin
      count_event <= form;
      count_damaged <= form && !(&take);
    end
  end

  always_ff @(posedge event_clk) begin
    count_unsearched <= excess_sum;
  end

endmodule
