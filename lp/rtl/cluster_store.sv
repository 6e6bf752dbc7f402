// The cluster store holds two event halves of 128 words in one two-port SRAM.
// Halves are taken, closed, handed on and released strictly in turn, so two
// one-bit pointers follow allocation and release, and a two-entry queue holds
// the closed halves until event control takes them.
module cluster_store
  import pot_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  output logic                   half_free,
  output logic                   free_half,
  input  logic                   allocate,

  input  logic                   write_en,
  input  logic [HALF_ADDR_W:0]   write_addr,
  input  logic [31:0]            write_data,

  input  logic                   close,
  input  logic [KEY_W-1:0]       close_key,
  input  logic [HALF_ADDR_W:0]   close_clusters,
  input  logic [COUNT_W-1:0]     close_total,
  input  logic                   close_half,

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
  output logic [31:0]            rd_data
);

  localparam int ENTRY_W = KEY_W + HALF_ADDR_W + 1 + COUNT_W + 1;

  // half ownership
  logic [1:0] free;
  logic       release_pointer;

  assign half_free = free[free_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= 2'b11;
      free_half <= 1'b0;
      release_pointer <= 1'b0;
    end
    else begin
      if (allocate) begin
        free[free_half] <= 1'b0;
        free_half <= !free_half;
      end
      if (release_half) begin
        free[release_pointer] <= 1'b1;
        release_pointer <= !release_pointer;
      end
    end
  end

  // closed halves
  logic [1:0][ENTRY_W-1:0] queue;
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              used;
  logic                    pop;

  assign pop = ev_pop && ev_valid;
  assign ev_valid = used != '0;
  assign {ev_key, ev_clusters, ev_total, ev_half} = queue[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      used <= '0;
    end
    else begin
      if (close) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      used <= used + 2'(close) - 2'(pop);
    end
  end

  // queue entries, one gated clock each
  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic               entry_load;
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_word;

    assign entry_load = close && write_pointer == 1'(entry);

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {close_key, close_clusters, close_total, close_half};
    end

    assign queue[entry] = entry_word;
  end

  // storage
  sram_2p_256x32 u_sram (
    .clk(clk),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_en(rd_en),
    .read_addr({rd_half, rd_index}),
    .read_data(rd_data)
  );

  // release of a half in use
  always_ff @(posedge clk) begin
    if (release_half) begin
      assert (!free[release_pointer]);
    end
  end

endmodule
