// The hit buffer is a first-in first-out queue of 260 words: up to 255 in the
// two-port SRAM and five in a register stage that feeds the clusterizer. A
// word goes straight to the stage while the SRAM holds nothing and the stage
// has room, and otherwise into the SRAM, from which the stage prefetches
// across the three-cycle read latency so that one word a cycle can leave.
module hit_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_word,
  output logic        full,

  output logic        out_valid,
  output logic [31:0] out_word,
  input  logic        out_ready
);

  localparam int STAGE_DEPTH = 5;
  localparam int CAPACITY = 255 + STAGE_DEPTH;

  // control state, on a gated clock
  logic       control_clk;
  logic       control_enable;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] stored;
  logic [2:0] in_flight;
  logic [2:0] reserved;
  logic [2:0] stage_head;
  logic [2:0] stage_tail;
  logic [2:0] stage_used;
  logic [8:0] total;

  logic       pop;
  logic       bypass;
  logic       to_sram;
  logic       read_issue;
  logic       read_return;
  logic       stage_write;

  assign pop = out_valid && out_ready;
  assign bypass = push && stored == '0 && in_flight == '0 && reserved < 3'(STAGE_DEPTH);
  assign to_sram = push && !bypass;
  assign read_issue = stored != '0 && reserved < 3'(STAGE_DEPTH);
  assign read_return = in_flight[2];
  assign stage_write = bypass || read_return;

  assign control_enable = push || pop || read_issue || in_flight != '0;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      in_flight <= '0;
      reserved <= '0;
      stage_head <= '0;
      stage_tail <= '0;
      stage_used <= '0;
      total <= '0;
    end
    else begin
      if (to_sram) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + 8'(to_sram) - 8'(read_issue);
      in_flight <= {in_flight[1:0], read_issue};
      reserved <= reserved + 3'(bypass || read_issue) - 3'(pop);
      if (stage_write) begin
        stage_tail <= stage_tail == 3'(STAGE_DEPTH - 1) ? '0 : stage_tail + 1'b1;
      end
      if (pop) begin
        stage_head <= stage_head == 3'(STAGE_DEPTH - 1) ? '0 : stage_head + 1'b1;
      end
      stage_used <= stage_used + 3'(stage_write) - 3'(pop);
      total <= total + 9'(push) - 9'(pop);
    end
  end

  // The ingress decides its ready two cycles before a word reaches us, so
  // full is raised with room for three more words.
  assign full = total >= 9'(CAPACITY - 2);

  // SRAM
  logic [31:0] read_data;

  sram_2p_256x32 u_sram (
    .clk(clk),
    .write_en(to_sram),
    .write_addr(write_pointer),
    .write_data(push_word),
    .read_en(read_issue),
    .read_addr(read_pointer),
    .read_data(read_data)
  );

  // output stage, one gated clock per entry
  logic [STAGE_DEPTH-1:0][31:0] stage;

  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_stage
    logic        entry_clk;
    logic [31:0] entry_word;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(stage_write && stage_tail == 3'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= bypass ? push_word : read_data;
    end

    assign stage[entry] = entry_word;
  end

  assign out_valid = stage_used != '0;
  assign out_word = stage[stage_head];

endmodule
