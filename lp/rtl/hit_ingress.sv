// The ingress unit takes the words of one plane port into a port register and
// passes hits at or above the ToT cut and end-of-event words on to the hit
// buffer. Beside that stream it runs a counting copy of the clusterizer's merge
// rule, so the event's hit and cluster counts are queued for the shower unit
// two cycles after its end-of-event word, whatever backlog the buffer holds.
module hit_ingress
  import pot_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [TOT_W-1:0]   tot_min,

  input  logic [31:0]        hit_data,
  input  logic               hit_valid,
  output logic               hit_ready,

  output logic               push,
  output logic [31:0]        push_word,
  input  logic               buffer_full,

  output logic               cnt_valid,
  output logic [KEY_W-1:0]   cnt_key,
  output logic [COUNT_W-1:0] cnt_hits,
  output logic [COUNT_W-1:0] cnt_clusters,
  input  logic               cnt_pop
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = KEY_W + 2 * COUNT_W;

  // port handshake
  logic        accept;
  logic        accept_eoe;
  logic        discarding;
  logic        port_valid;
  logic [31:0] port_word;
  logic [2:0]  reserved;

  assign accept = hit_valid & hit_ready;
  assign accept_eoe = accept && hit_data[31:24] == EOE_CODE;

  // The ready register looks three words ahead into the buffer. It also
  // reserves a count queue entry for every end-of-event word it takes, so the
  // queue can never overflow while the counts are being formed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end
    else begin
      hit_ready <= !accept_eoe && !buffer_full && reserved < 3'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      port_valid <= 1'b0;
    end
    else begin
      if (accept_eoe) begin
        discarding <= 1'b0;
      end
      port_valid <= accept && !discarding;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_word <= hit_data;
    end
  end

  // ToT cut
  // the bunch ID of a hit is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  hit_word_t hit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      port_eoe;
  logic      port_hit;

  assign hit = port_word;
  assign port_eoe = port_valid && hit.column == EOE_CODE;
  assign port_hit = port_valid && hit.column != EOE_CODE && hit.tot >= tot_min;

  assign push = port_eoe || port_hit;
  assign push_word = port_word;

  // counting copy of the merge rule
  logic                open;
  logic [COL_W-1:0]    column_max;
  logic [ROW_W-1:0]    row_min;
  logic [ROW_W-1:0]    row_max;
  logic [COUNT_W-1:0]  hits;
  logic [COUNT_W-1:0]  clusters;
  logic                joins;

  assign joins = open
    && {1'b0, hit.column} <= {1'b0, column_max} + 9'd1
    && {1'b0, hit.row} + 9'd1 >= {1'b0, row_min}
    && {1'b0, hit.row} <= {1'b0, row_max} + 9'd1;

  // counts, on a gated clock
  logic                count_load;
  logic                count_clk;

  assign count_load = port_eoe || port_hit;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      hits <= '0;
      clusters <= '0;
    end
    else if (port_eoe) begin
      open <= 1'b0;
      hits <= '0;
      clusters <= '0;
    end
    else begin
      open <= 1'b1;
      if (hits != '1) begin
        hits <= hits + 1'b1;
      end
      if (!joins && clusters != '1) begin
        clusters <= clusters + 1'b1;
      end
    end
  end

  // cluster bounds, on a gated clock
  logic                bounds_load;
  logic                bounds_clk;

  assign bounds_load = port_hit;

  clock_gate u_bounds_gate (
    .clk(clk),
    .enable(bounds_load),
    .test_enable(scan_en),
    .gated_clk(bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    if (joins) begin
      if (hit.column > column_max) begin
        column_max <= hit.column;
      end
      if (hit.row < row_min) begin
        row_min <= hit.row;
      end
      if (hit.row > row_max) begin
        row_max <= hit.row;
      end
    end
    else begin
      column_max <= hit.column;
      row_min <= hit.row;
      row_max <= hit.row;
    end
  end

  // count queue
  logic [QUEUE_DEPTH-1:0][QUEUE_W-1:0] queue;
  logic [1:0]                          write_pointer;
  logic [1:0]                          read_pointer;
  logic [2:0]                          used;
  logic                                pop;

  assign pop = cnt_pop && cnt_valid;
  assign cnt_valid = used != '0;
  assign {cnt_key, cnt_hits, cnt_clusters} = queue[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
      reserved <= '0;
    end
    else begin
      if (port_eoe) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      used <= used + 3'(port_eoe) - 3'(pop);
      reserved <= reserved + 3'(accept_eoe && !discarding) - 3'(pop);
    end
  end

  // queue entries, one gated clock each
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic               entry_load;
    logic               entry_clk;
    logic [QUEUE_W-1:0] entry_word;

    assign entry_load = port_eoe && write_pointer == 2'(entry);

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {port_word[KEY_W-1:0], hits, clusters};
    end

    assign queue[entry] = entry_word;
  end

endmodule
