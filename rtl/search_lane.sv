// A search lane holds one seed for a pass. It takes the seed and the pass's
// weights and windows at the load, and interpolates the predicted positions
// of planes 1 and 2 in the first cycle after it and of planes 3 and 4 in the
// second. Each broadcast cluster is then compared with the prediction of its
// plane, and the lane keeps the first in-window cluster of smallest distance.
module search_lane
  import pot_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  config_t                        cfg,
  input  logic                           load,
  input  logic                           seed_valid,
  input  seed_t                          seed,
  input  bcast_t [MID_PLANES-1:0]        bcast,
  output tracklet_t                      result
);

  localparam int DISTANCE_W = 9;
  localparam int SUM_W = DISTANCE_W + 2;

  // control
  logic active;
  logic predict_near;
  logic predict_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      predict_near <= 1'b0;
      predict_far <= 1'b0;
    end else begin
      if (load) begin
        active <= seed_valid;
      end
      predict_near <= load & seed_valid;
      predict_far <= predict_near;
    end
  end

  // seed and pass settings
  logic                              seed_clk;
  seed_t                             seed_q;
  logic signed [POS_W:0]             span_x;
  logic signed [POS_W:0]             span_y;
  logic [MID_PLANES-1:0][7:0]        weight;
  logic [MID_PLANES-1:0][7:0]        window_x;
  logic [MID_PLANES-1:0][7:0]        window_y;
  logic [2:0]                        min_hits;

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_q <= seed;
    span_x <= signed'({1'b0, seed.x5}) - signed'({1'b0, seed.x0});
    span_y <= signed'({1'b0, seed.y5}) - signed'({1'b0, seed.y0});
    weight <= cfg.weight;
    window_x <= cfg.window_x;
    window_y <= cfg.window_y;
    min_hits <= cfg.min_hits;
  end

  // interpolation, two planes a cycle
  logic                              near_clk;
  logic                              far_clk;
  logic [7:0]                        weight_a;
  logic [7:0]                        weight_b;
  logic [POS_W-1:0]                  step_ax;
  logic [POS_W-1:0]                  step_ay;
  logic [POS_W-1:0]                  step_bx;
  logic [POS_W-1:0]                  step_by;
  logic [MID_PLANES-1:0][POS_W-1:0]  predict_x;
  logic [MID_PLANES-1:0][POS_W-1:0]  predict_y;

  // The start is added above the fraction, so (start * 256 + span * weight)
  // bits 16:8 give start + floor(span * weight / 256). The sum is never
  // negative and stays below 511 * 256 because the weight is below 256.
  function automatic logic [POS_W-1:0] interpolate(
    input logic [POS_W-1:0]        start,
    input logic signed [POS_W:0]   span,
    input logic [7:0]              scale
  );
    logic signed [POS_W+10:0] scaled;
    scaled = signed'({2'b00, start, 8'h00}) + span * signed'({1'b0, scale});
    return scaled[POS_W+7:8];
  endfunction

  assign weight_a = predict_far ? weight[2] : weight[0];
  assign weight_b = predict_far ? weight[3] : weight[1];
  assign step_ax = interpolate(seed_q.x0, span_x, weight_a);
  assign step_ay = interpolate(seed_q.y0, span_y, weight_a);
  assign step_bx = interpolate(seed_q.x0, span_x, weight_b);
  assign step_by = interpolate(seed_q.y0, span_y, weight_b);

  clock_gate u_near_gate (
    .clk(clk),
    .enable(predict_near),
    .test_enable(scan_en),
    .gated_clk(near_clk)
  );

  clock_gate u_far_gate (
    .clk(clk),
    .enable(predict_far),
    .test_enable(scan_en),
    .gated_clk(far_clk)
  );

  always_ff @(posedge near_clk) begin
    predict_x[0] <= step_ax;
    predict_y[0] <= step_ay;
    predict_x[1] <= step_bx;
    predict_y[1] <= step_by;
  end

  always_ff @(posedge far_clk) begin
    predict_x[2] <= step_ax;
    predict_y[2] <= step_ay;
    predict_x[3] <= step_bx;
    predict_y[3] <= step_by;
  end

  // compare and keep, one gate per plane
  logic [MID_PLANES-1:0]                  take;
  logic [MID_PLANES-1:0]                  plane_clk;
  logic [MID_PLANES-1:0]                  hit;
  logic [MID_PLANES-1:0][INDEX_W-1:0]     best_index;
  logic [MID_PLANES-1:0][POS_W-1:0]       best_x;
  logic [MID_PLANES-1:0][POS_W-1:0]       best_y;
  logic [MID_PLANES-1:0][DISTANCE_W-1:0]  best_distance;
  logic [MID_PLANES-1:0][DISTANCE_W-1:0]  distance;

  for (genvar p = 0; p < MID_PLANES; p++) begin : g_plane
    logic signed [POS_W:0]  offset_x;
    logic signed [POS_W:0]  offset_y;
    logic [POS_W-1:0]       size_x;
    logic [POS_W-1:0]       size_y;
    logic                   in_window;
    logic                   hit_q;
    logic [INDEX_W-1:0]     index_q;
    logic [POS_W-1:0]       x_q;
    logic [POS_W-1:0]       y_q;
    logic [DISTANCE_W-1:0]  distance_q;

    assign offset_x = signed'({1'b0, bcast[p].x}) - signed'({1'b0, predict_x[p]});
    assign offset_y = signed'({1'b0, bcast[p].y}) - signed'({1'b0, predict_y[p]});
    assign size_x = offset_x[POS_W] ? POS_W'(-offset_x) : offset_x[POS_W-1:0];
    assign size_y = offset_y[POS_W] ? POS_W'(-offset_y) : offset_y[POS_W-1:0];
    assign in_window = size_x <= POS_W'(window_x[p]) && size_y <= POS_W'(window_y[p]);

    // Inside the window both sizes are below 256, so nine bits hold the sum.
    assign distance[p] = DISTANCE_W'(size_x[7:0]) + DISTANCE_W'(size_y[7:0]);
    assign take[p] = active & bcast[p].valid & in_window & (!hit[p] | distance[p] < best_distance[p]);

    clock_gate u_plane_gate (
      .clk(clk),
      .enable(load | take[p]),
      .test_enable(scan_en),
      .gated_clk(plane_clk[p])
    );

    always_ff @(posedge plane_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        hit_q <= 1'b0;
      end else begin
        hit_q <= !load;
      end
    end

    always_ff @(posedge plane_clk[p]) begin
      index_q <= bcast[p].index;
      x_q <= bcast[p].x;
      y_q <= bcast[p].y;
      distance_q <= distance[p];
    end

    assign hit[p] = hit_q;
    assign best_index[p] = index_q;
    assign best_x[p] = x_q;
    assign best_y[p] = y_q;
    assign best_distance[p] = distance_q;
  end

  // tracklet
  logic [2:0]          hits;
  logic [SUM_W-1:0]    total;
  logic [2:0]          closeness;

  always_comb begin
    hits = '0;
    total = '0;
    for (int p = 0; p < MID_PLANES; p++) begin
      hits = hits + 3'(hit[p]);
      total = total + (hit[p] ? SUM_W'(best_distance[p]) : '0);
    end
  end

  assign closeness = total[SUM_W-1:6] != '0 ? 3'd0 : 3'd7 - total[5:3];

  // Positions of planes without a hit are left as they are. The fitter
  // clears them by the hit pattern, which costs one set of gates, not one
  // for each lane.
  always_comb begin
    result = '0;
    result.valid = active & (hits >= min_hits);
    result.quality = {hits, closeness};
    result.hit = hit;
    result.i0 = seed_q.i0;
    result.i5 = seed_q.i5;
    result.x[0] = seed_q.x0;
    result.y[0] = seed_q.y0;
    result.x[PLANES-1] = seed_q.x5;
    result.y[PLANES-1] = seed_q.y5;
    for (int p = 0; p < MID_PLANES; p++) begin
      result.index[p] = best_index[p];
      result.x[p+1] = best_x[p];
      result.y[p+1] = best_y[p];
    end
  end

endmodule
