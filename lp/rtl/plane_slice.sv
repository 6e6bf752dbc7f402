// Front end of one plane: ingress, hit buffer, clusterizer and cluster store
module plane_slice
  import pot_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PLANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [31:0]            hit_data,
  input  logic                   hit_valid,
  output logic                   hit_ready,

  output logic                   cnt_valid,
  output logic [KEY_W-1:0]       cnt_key,
  output logic [COUNT_W-1:0]     cnt_hits,
  output logic [COUNT_W-1:0]     cnt_clusters,
  input  logic                   cnt_pop,

  output logic                   ev_valid,
  output logic [KEY_W-1:0]       ev_key,
  output logic [HALF_ADDR_W:0]   ev_clusters,
  output logic [COUNT_W-1:0]     ev_total,
  output logic                   ev_half,
  input  logic                   ev_pop,
  input  logic                   release_half,

  input  logic                   rd_en,
  input  logic                   rd_half,
  input  logic [HALF_ADDR_W-1:0] rd_index,
  output logic [31:0]            rd_data,

  output logic                   stall_half
);

  // ingress to buffer
  logic        push;
  logic [31:0] push_word;
  logic        buffer_full;

  // buffer to clusterizer
  logic        word_valid;
  logic [31:0] word;
  logic        word_ready;

  // clusterizer to store
  logic                 half_free;
  logic                 free_half;
  logic                 allocate;
  logic                 write_en;
  logic [HALF_ADDR_W:0] write_addr;
  logic [31:0]          write_data;
  logic                 close;
  logic [KEY_W-1:0]     close_key;
  logic [HALF_ADDR_W:0] close_clusters;
  logic [COUNT_W-1:0]   close_total;
  logic                 close_half;

  hit_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tot_min(cfg.tot_min),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .push(push),
    .push_word(push_word),
    .buffer_full(buffer_full),
    .cnt_valid(cnt_valid),
    .cnt_key(cnt_key),
    .cnt_hits(cnt_hits),
    .cnt_clusters(cnt_clusters),
    .cnt_pop(cnt_pop)
  );

  hit_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_word(push_word),
    .full(buffer_full),
    .out_valid(word_valid),
    .out_word(word),
    .out_ready(word_ready)
  );

  clusterizer u_clusterizer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(word_valid),
    .in_word(word),
    .in_ready(word_ready),
    .stall_half(stall_half),
    .half_free(half_free),
    .free_half(free_half),
    .allocate(allocate),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .close(close),
    .close_key(close_key),
    .close_clusters(close_clusters),
    .close_total(close_total),
    .close_half(close_half)
  );

  cluster_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .half_free(half_free),
    .free_half(free_half),
    .allocate(allocate),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .close(close),
    .close_key(close_key),
    .close_clusters(close_clusters),
    .close_total(close_total),
    .close_half(close_half),
    .ev_valid(ev_valid),
    .ev_key(ev_key),
    .ev_clusters(ev_clusters),
    .ev_total(ev_total),
    .ev_half(ev_half),
    .ev_pop(ev_pop),
    .release_half(release_half),
    .rd_en(rd_en),
    .rd_half(rd_half),
    .rd_index(rd_index),
    .rd_data(rd_data)
  );

endmodule
