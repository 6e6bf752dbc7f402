// The line fitter turns each granted tracklet into a track word. Its hit
// pattern addresses the three coefficient SRAMs in the cycle of the grant,
// the positions follow a cycle later, and three cycles after the grant the
// 24 coefficients are multiplied with the positions and summed in two steps.
// End-of-event tokens travel the same pipeline as closing words, so they stay
// behind their event's tracks. Coefficient accesses from the registers use the
// SRAMs in cycles without a grant.
module line_fitter
  import pot_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  access_rst_n,
  input  logic                  scan_en,
  input  logic                  grant_valid,
  input  tracklet_t             grant_data,
  input  logic [PATTERN_W-1:0]  grant_pattern,
  input  pass_info_t            grant_info,
  input  logic                  token_valid,
  input  pass_info_t            token_info,
  input  logic [7:0]            token_tracks,
  output logic                  fit_credit,
  output logic                  word_valid,
  output logic [63:0]           word_data,
  input  logic                  word_ready,
  output logic                  count_track,
  input  logic                  coef_req,
  input  logic                  coef_write,
  input  logic [5:0]            coef_pattern,
  input  logic [2:0]            coef_word,
  input  logic [31:0]           coef_wdata,
  input  logic [3:0]            coef_wstrb,
  output logic                  coef_ack,
  output logic                  coef_busy,
  output logic [31:0]           coef_rdata
);

  localparam int BANKS = 3;
  localparam int TERMS = 3;
  localparam int FITS = 4;
  localparam int PART_W = 20;
  localparam int SUM_W = PART_W + 1;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_ADDR_W = $clog2(QUEUE_DEPTH);

  // positions or closing word
  localparam int LOAD_W = 2 * PLANES * POS_W;

  typedef struct packed {
    logic                  close;
    logic [PATTERN_W-1:0]  pattern;
    logic [BID_W-1:0]      bid;
    logic [LOAD_W-1:0]     load;
  } entry_t;

  // coefficient access
  logic                       coef_issue;
  logic [3:0]                 coef_stage;
  logic [1:0]                 coef_bank;
  logic                       coef_high;
  logic [31:0]                strobe_mask;

  assign coef_issue = coef_req & !coef_busy & !grant_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      strobe_mask[8*k +: 8] = {8{coef_wstrb[k]}};
    end
  end

  // coefficient SRAMs
  logic [BANKS-1:0]           bank_enable;
  logic [BANKS-1:0]           bank_write;
  logic [5:0]                 bank_addr;
  logic [63:0]                bank_wdata;
  logic [63:0]                bank_mask;
  logic [BANKS-1:0][63:0]     bank_rdata;

  assign bank_addr = grant_valid ? grant_pattern : coef_pattern;
  assign bank_wdata = {coef_wdata, coef_wdata};
  assign bank_mask = coef_word[0] ? {strobe_mask, 32'h0} : {32'h0, strobe_mask};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_enable[b] = grant_valid | (coef_issue & coef_word[2:1] == 2'(b));
    assign bank_write[b] = !grant_valid & coef_write;

    sram_1p_64x64 u_sram (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .addr(bank_addr),
      .write_data(bank_wdata),
      .write_mask(bank_mask),
      .read_data(bank_rdata[b])
    );
  end

  // The next access is taken from the fifth cycle after an issue, so a
  // request that is dropped in the cycle after the acknowledge is not
  // served twice. These flops are cleared only when both resets are in
  // effect: an access that has reached its SRAM is acknowledged through a
  // core reset, so that its answer tells what was done to the word.
  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      coef_busy <= 1'b0;
      coef_stage <= '0;
    end else begin
      coef_stage <= {coef_stage[2:0], coef_issue};
      if (coef_issue) begin
        coef_busy <= 1'b1;
      end else if (coef_stage[3]) begin
        coef_busy <= 1'b0;
      end
    end
  end

  assign coef_ack = coef_stage[2];

  always_ff @(posedge clk) begin
    if (coef_issue) begin
      coef_bank <= coef_word[2:1];
      coef_high <= coef_word[0];
    end
  end

  always_comb begin
    logic [63:0] selected;
    selected = bank_rdata[0];
    if (coef_bank == 2'd1) begin
      selected = bank_rdata[1];
    end else if (coef_bank == 2'd2) begin
      selected = bank_rdata[2];
    end
    coef_rdata = coef_high ? selected[63:32] : selected[31:0];
  end

  // entry into the pipeline
  close_word_t closing;

  always_comb begin
    closing.kind = WORD_CLOSE;
    closing.orbit = token_info.key[KEY_W-1:BID_W];
    closing.bid = token_info.key[BID_W-1:0];
    closing.damaged = token_info.damaged;
    closing.present = token_info.present;
    closing.tracks = token_tracks;
    closing.seeds = token_info.seeds;
    closing.unsearched = token_info.unsearched;
  end

  // wait for the SRAM data
  logic [2:0]            stage_valid;
  logic                  close_1;
  logic [PATTERN_W-1:0]  pattern_1;
  logic [BID_W-1:0]      bid_1;
  logic [63:0]           closing_1;
  entry_t                entry;
  entry_t                stage_2;
  entry_t                stage_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], grant_valid | token_valid};
    end
  end

  always_ff @(posedge clk) begin
    close_1 <= token_valid;
    pattern_1 <= grant_pattern;
    bid_1 <= grant_info.key[BID_W-1:0];
    closing_1 <= closing;
  end

  // positions, a cycle after the grant
  always_comb begin
    entry.close = close_1;
    entry.pattern = pattern_1;
    entry.bid = bid_1;
    entry.load = '0;
    if (close_1) begin
      entry.load[63:0] = closing_1;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        if (pattern_1[p]) begin
          entry.load[p*POS_W +: POS_W] = grant_data.x[p];
          entry.load[(PLANES+p)*POS_W +: POS_W] = grant_data.y[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_2 <= entry;
    stage_3 <= stage_2;
  end

  // products and half sums
  logic [BANKS*64-1:0]                        coefficients;
  logic [FITS-1:0][1:0][PART_W-1:0]           part;

  assign coefficients = {bank_rdata[2], bank_rdata[1], bank_rdata[0]};

  always_comb begin
    for (int f = 0; f < FITS; f++) begin
      for (int h = 0; h < 2; h++) begin
        logic signed [PART_W-1:0] sum;
        sum = '0;
        for (int t = 0; t < TERMS; t++) begin
          logic signed [7:0]       coefficient;
          logic signed [POS_W:0]   position;
          coefficient = coefficients[8*(PLANES*f + TERMS*h + t) +: 8];
          position = signed'({1'b0, stage_3.load[((f / 2) * PLANES + TERMS*h + t)*POS_W +: POS_W]});
          sum = sum + coefficient * position;
        end
        part[f][h] = sum;
      end
    end
  end

  logic                                 sum_valid;
  logic                                 sum_close;
  logic [PATTERN_W-1:0]                 sum_pattern;
  logic [BID_W-1:0]                     sum_bid;
  logic [FITS-1:0][1:0][PART_W-1:0]     sum_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_valid[2];
    end
  end

  // closing word in place of the half sums
  always_ff @(posedge clk) begin
    sum_close <= stage_3.close;
    sum_pattern <= stage_3.pattern;
    sum_bid <= stage_3.bid;
    sum_part <= stage_3.close ? (FITS*2*PART_W)'(stage_3.load[63:0]) : part;
  end

  // final sums, shift and clamp
  logic [FITS-1:0][FIT_W-1:0] fit;
  track_word_t                track;
  logic [63:0]                result;

  always_comb begin
    for (int f = 0; f < FITS; f++) begin
      logic signed [PART_W-1:0] low;
      logic signed [PART_W-1:0] high;
      logic signed [SUM_W-1:0]  total;
      logic signed [SUM_W-5:0]  scaled;
      low = sum_part[f][0];
      high = sum_part[f][1];
      total = low + high;
      scaled = total[SUM_W-1:4];
      if (scaled > (SUM_W-4)'(1023)) begin
        fit[f] = 11'h3FF;
      end else if (scaled < -(SUM_W-4)'(1024)) begin
        fit[f] = 11'h400;
      end else begin
        fit[f] = scaled[FIT_W-1:0];
      end
    end
  end

  always_comb begin
    track.kind = WORD_TRACK;
    track.pattern = sum_pattern;
    track.bid = sum_bid;
    track.slope_x = fit[0];
    track.intercept_x = fit[1];
    track.slope_y = fit[2];
    track.intercept_y = fit[3];
    result = sum_close ? 64'(sum_part) : track;
  end

  // output queue
  logic [QUEUE_DEPTH-1:0][63:0]  queue;
  logic [QUEUE_ADDR_W-1:0]       write_pointer;
  logic [QUEUE_ADDR_W-1:0]       read_pointer;
  logic [QUEUE_ADDR_W:0]         queue_count;
  logic                          queue_read;

  assign word_valid = queue_count != '0;
  assign word_data = queue[read_pointer];
  assign queue_read = word_valid & word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (sum_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_ADDR_W+1)'(sum_valid) - (QUEUE_ADDR_W+1)'(queue_read);
    end
  end

  // queue slots, one gated clock each
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [63:0] slot_word;

    assign slot_load = sum_valid && write_pointer == QUEUE_ADDR_W'(e);

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= result;
    end

    assign queue[e] = slot_word;
  end

  // Credit counts every entry from the fitter's input to the queue's output.
  // It is registered and assumes a grant in flight from the cycle before, so
  // a grant given on it always finds a free queue slot.
  logic [QUEUE_ADDR_W:0] reserved;
  logic [QUEUE_ADDR_W:0] reserved_next;

  assign reserved_next = reserved + (QUEUE_ADDR_W+1)'(grant_valid | token_valid) - (QUEUE_ADDR_W+1)'(queue_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      fit_credit <= 1'b0;
      count_track <= 1'b0;
    end else begin
      reserved <= reserved_next;
      fit_credit <= reserved_next <= (QUEUE_ADDR_W+1)'(QUEUE_DEPTH - 2);
      count_track <= queue_read & word_data[63:62] == WORD_TRACK;
    end
  end

endmodule
