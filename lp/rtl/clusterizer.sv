// The clusterizer keeps one open cluster and takes one word a cycle from the
// hit buffer. A hit that fails the merge rule closes the open cluster, which
// is written to the event's store half at the next index, and opens a new one.
// The end-of-event word closes the last cluster and the event. An event takes
// a free half with its first word, and the clusterizer waits while none is free.
module clusterizer
  import pot_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [31:0]            in_word,
  output logic                   in_ready,
  output logic                   stall_half,

  input  logic                   half_free,
  input  logic                   free_half,
  output logic                   allocate,

  output logic                   write_en,
  output logic [HALF_ADDR_W:0]   write_addr,
  output logic [31:0]            write_data,

  output logic                   close,
  output logic [KEY_W-1:0]       close_key,
  output logic [HALF_ADDR_W:0]   close_clusters,
  output logic [COUNT_W-1:0]     close_total,
  output logic                   close_half
);

  logic            take;
  logic            has_half;
  logic            half;
  logic            current_half;
  /* verilator lint_off UNUSEDSIGNAL */
  hit_word_t       hit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            word_eoe;
  logic            word_hit;

  assign in_ready = has_half || half_free;
  assign stall_half = in_valid && !in_ready;
  assign take = in_valid && in_ready;
  assign allocate = take && !has_half;
  assign current_half = has_half ? half : free_half;

  assign hit = in_word;
  assign word_eoe = take && hit.column == EOE_CODE;
  assign word_hit = take && hit.column != EOE_CODE;

  // open cluster
  logic               open;
  logic [COL_W-1:0]   column_min;
  logic [COL_W-1:0]   column_max;
  logic [ROW_W-1:0]   row_min;
  logic [ROW_W-1:0]   row_max;
  logic [3:0]         size;
  logic [7:0]         tot_sum;
  logic [COUNT_W-1:0] total;
  logic               joins;
  logic               closing;
  logic [COUNT_W-1:0] total_after;

  assign joins = open
    && {1'b0, hit.column} <= {1'b0, column_max} + 9'd1
    && {1'b0, hit.row} + 9'd1 >= {1'b0, row_min}
    && {1'b0, hit.row} <= {1'b0, row_max} + 9'd1;

  assign closing = open && (word_eoe || (word_hit && !joins));
  assign total_after = closing && total != '1 ? total + 1'b1 : total;

  // event state, on a gated clock
  logic               event_load;
  logic               event_clk;

  assign event_load = take;

  clock_gate u_event_gate (
    .clk(clk),
    .enable(event_load),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      has_half <= 1'b0;
      half <= 1'b0;
      open <= 1'b0;
      total <= '0;
    end
    else begin
      has_half <= !word_eoe;
      half <= current_half;
      open <= word_hit;
      total <= word_eoe ? '0 : total_after;
    end
  end

  // merged pixels, on a gated clock
  logic               merge_load;
  logic               merge_clk;

  assign merge_load = word_hit;

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (joins) begin
      if (hit.column < column_min) begin
        column_min <= hit.column;
      end
      if (hit.column > column_max) begin
        column_max <= hit.column;
      end
      if (hit.row < row_min) begin
        row_min <= hit.row;
      end
      if (hit.row > row_max) begin
        row_max <= hit.row;
      end
      if (size != '1) begin
        size <= size + 1'b1;
      end
      tot_sum <= 9'(tot_sum) + 9'(hit.tot) > 9'd255 ? 8'd255 : tot_sum + 8'(hit.tot);
    end
    else begin
      column_min <= hit.column;
      column_max <= hit.column;
      row_min <= hit.row;
      row_max <= hit.row;
      size <= 4'd1;
      tot_sum <= 8'(hit.tot);
    end
  end

  // closed cluster to the store
  cluster_word_t cluster;

  always_comb begin
    cluster = '0;
    cluster.size = size;
    cluster.tot_sum = tot_sum;
    cluster.y = {1'b0, row_min} + {1'b0, row_max};
    cluster.x = {1'b0, column_min} + {1'b0, column_max};
  end

  assign write_en = closing && total < COUNT_W'(HALF_WORDS);
  assign write_addr = {current_half, total[HALF_ADDR_W-1:0]};
  assign write_data = cluster;

  // closed event
  assign close = word_eoe;
  assign close_key = in_word[KEY_W-1:0];
  assign close_clusters = total_after > COUNT_W'(HALF_WORDS) ? (HALF_ADDR_W + 1)'(HALF_WORDS) : total_after[HALF_ADDR_W:0];
  assign close_total = total_after;
  assign close_half = current_half;

endmodule
