`timescale 1ns / 1ps

// AXI reset against a coefficient write that waits behind the fitter
module axi_reset_tb;

  localparam real CLOCK_HALF = 3.333;
  localparam int PHASES = 40;
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET = 15;
  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int WATCHDOG_CYCLES = 300000;

  // clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // hit and trigger ports
  logic [5:0][31:0] hit_data = '0;
  logic [5:0] hit_valid = '0;
  logic [5:0] hit_ready;
  logic [63:0] trig_data;
  logic trig_valid;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [15:0] scan_out;

  pot_trigger dut (
    .clk(clk), .rst_n(rst_n), .axi_clk(axi_clk), .axi_rst_n(axi_rst_n),
    .hit0_data(hit_data[0]), .hit0_valid(hit_valid[0]), .hit0_ready(hit_ready[0]),
    .hit1_data(hit_data[1]), .hit1_valid(hit_valid[1]), .hit1_ready(hit_ready[1]),
    .hit2_data(hit_data[2]), .hit2_valid(hit_valid[2]), .hit2_ready(hit_ready[2]),
    .hit3_data(hit_data[3]), .hit3_valid(hit_valid[3]), .hit3_ready(hit_ready[3]),
    .hit4_data(hit_data[4]), .hit4_valid(hit_valid[4]), .hit4_ready(hit_ready[4]),
    .hit5_data(hit_data[5]), .hit5_valid(hit_valid[5]), .hit5_ready(hit_ready[5]),
    .trig_data(trig_data), .trig_valid(trig_valid), .trig_ready(1'b1),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awprot(3'b000), .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1), .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'b000), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1), .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  always begin
    #CLOCK_HALF;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #CLOCK_HALF;
    clk = 1'b0;
  end

  int errors;

  function automatic void report(string message);
    errors++;
    $error("%s", message);
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "watchdog: bench still running after %0d clk cycles", WATCHDOG_CYCLES);
  end

  // Random numbers, the same in every simulator
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int pick(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + int'(random_state[47:16] % (high - low + 1));
  endfunction

  // Events of up to 30 straight tracks on a grid
  // Grid cells lie farther apart than the seed and middle-plane windows, so every track is one seed and one
  // tracklet that conflicts with no other, and every pass of six lanes ends in six grants.
  logic [31:0] feed [8][$];
  int orbit;
  int bunch;
  bit traffic_on;

  function automatic void queue_event(bit empty);
    bit present [30];
    int column0 [30];
    int row0 [30];
    int column5 [30];
    int row5 [30];
    bunch++;
    if (bunch == 3564) begin
      bunch = 0;
      orbit = (orbit + 1) % 4096;
    end
    for (int t = 0; t < 30; t++) begin
      present[t] = pick(0, 9) != 0 && !empty;
      column0[t] = 10 + 50 * (t % 5) + pick(-2, 2);
      row0[t] = 8 + 42 * (t / 5) + pick(-2, 2);
      column5[t] = column0[t] + pick(-3, 3);
      row5[t] = row0[t] + pick(-3, 3);
    end
    for (int p = 0; p < 6; p++) begin
      logic [31:0] words [$];
      for (int t = 0; t < 30; t++)
        if (present[t]) begin
          int column;
          int row;
          column = column0[t] + (column5[t] - column0[t]) * p / 5;
          row = row0[t] + (row5[t] - row0[t]) * p / 5;
          words.push_back({8'(column), 8'(row), 4'(pick(1, 15)), 12'(bunch)});
        end
      words.sort();
      foreach (words[k])
        feed[p].push_back(words[k]);
      feed[p].push_back({8'hFF, 12'(orbit), 12'(bunch)});
    end
  endfunction

  // Hit port drivers
  logic [5:0] taken;
  int track_words;

  always @(posedge clk)
    taken = hit_valid & hit_ready;

  always @(negedge clk) begin
    if (traffic_on && feed[0].size() < 48)
      queue_event(1'b0);
    for (int p = 0; p < 6; p++) begin
      if (taken[p])
        void'(feed[p].pop_front());
      hit_valid[p] = feed[p].size() != 0;
      if (hit_valid[p])
        hit_data[p] = feed[p][0];
    end
  end

  // A pass leaves its track words close together, so a gap of more than eight cycles starts a new pass.
  int cycle;
  int last_track_cycle;
  int passes_seen;

  always @(posedge clk) begin
    cycle++;
    if (trig_valid && trig_data[63:62] == 2'b01) begin
      track_words++;
      if (cycle - last_track_cycle > 8)
        passes_seen++;
      last_track_cycle = cycle;
    end
  end

  // AXI port monitor
  // Values sampled at an edge are those of the cycle before it, so the AXI reset is seen in effect from the
  // third edge after axi_rst_n falls up to the second edge after it rises.
  int axi_edge;
  int low_edges;
  int high_edges = 99;
  int effect_edge;
  int address_edge;
  int data_edge;
  bit address_accepted;
  bit data_accepted;
  bit read_accepted;
  bit write_open;
  bit read_open;
  bit write_answered;
  bit read_answered;
  logic [1:0] write_response;
  logic [1:0] read_response;
  logic [31:0] read_data;

  always @(posedge axi_clk) begin
    bit in_reset;
    axi_edge++;
    low_edges = axi_rst_n ? 0 : low_edges + 1;
    high_edges = axi_rst_n ? high_edges + 1 : 0;
    in_reset = axi_rst_n ? high_edges <= 2 : low_edges >= 3;

    if (in_reset && (s_axi_awready || s_axi_wready || s_axi_arready))
      report($sformatf("AXI ready high at axi_clk edge %0d while axi_rst_n is in effect", axi_edge));
    if (in_reset && (s_axi_bvalid || s_axi_rvalid))
      report($sformatf("AXI answer valid at axi_clk edge %0d while axi_rst_n is in effect", axi_edge));
    if (s_axi_bvalid && !write_open)
      report($sformatf("BVALID (%b) at axi_clk edge %0d with no write open", s_axi_bresp, axi_edge));
    if (s_axi_rvalid && !read_open)
      report($sformatf("RVALID (%b) at axi_clk edge %0d with no read open", s_axi_rresp, axi_edge));

    // handshakes
    if (s_axi_awvalid && s_axi_awready) begin
      address_accepted = 1'b1;
      address_edge = axi_edge;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      data_accepted = 1'b1;
      data_edge = axi_edge;
    end
    if (s_axi_arvalid && s_axi_arready)
      read_accepted = 1'b1;
    if (s_axi_bvalid && write_open) begin
      write_answered = 1'b1;
      write_response = s_axi_bresp;
      write_open = 1'b0;
    end
    if (s_axi_rvalid && read_open) begin
      read_answered = 1'b1;
      read_response = s_axi_rresp;
      read_data = s_axi_rdata;
      read_open = 1'b0;
    end

    // An access still open when the reset takes effect is never answered.
    if (!axi_rst_n && low_edges == 2) begin
      effect_edge = axi_edge;
      write_open = 1'b0;
      read_open = 1'b0;
    end
  end

  // AXI master
  // The bench drives on the falling edge of clk and holds BREADY and RREADY high.
  task automatic offer_write(logic [11:0] address, logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    address_accepted = 1'b0;
    data_accepted = 1'b0;
    write_answered = 1'b0;
    write_open = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    @(negedge clk);
    offer_write(address, data);
    while (!write_answered) begin
      @(negedge clk);
      if (address_accepted)
        s_axi_awvalid = 1'b0;
      if (data_accepted)
        s_axi_wvalid = 1'b0;
    end
    if (write_response !== 2'b00)
      report($sformatf("write of %h to %h answered %b", data, address, write_response));
  endtask

  // Called at a falling edge of clk
  task automatic read_word(logic [11:0] address, output logic [31:0] data);
    s_axi_araddr = address;
    read_accepted = 1'b0;
    read_answered = 1'b0;
    read_open = 1'b1;
    s_axi_arvalid = 1'b1;
    while (!read_answered) begin
      @(negedge clk);
      if (read_accepted)
        s_axi_arvalid = 1'b0;
    end
    data = read_data;
    if (read_response !== 2'b00)
      report($sformatf("read of %h answered %b", address, read_response));
  endtask

  // Coefficients of the 16 track patterns
  // Any defined values serve, because this bench does not check track words.
  function automatic logic [31:0] coefficient_word(int pattern, int word);
    return {8'(pattern), 8'(word), 8'(3 * pattern + word), 8'(17 * word + 1)};
  endfunction

  task automatic load_track_patterns();
    for (int middle = 0; middle < 16; middle++) begin
      int pattern;
      pattern = int'(6'b100001) | (middle << 1);
      for (int word = 0; word < 6; word++)
        write_word(12'h800 + 12'(32 * pattern + 4 * word), coefficient_word(pattern, word));
    end
  endtask

  // One coefficient write against one AXI reset
  // The write is offered phase cycles after the first track word of a pass, so that the sweep puts it on every
  // cycle of the next pass's grants. An offset of 0 or more drops axi_rst_n that many clk cycles after the write's
  // handshakes. A negative offset drops it one cycle after the write is offered (-1), with the offer (-2), or
  // -offset - 2 cycles before it. Pattern 2 is never fitted.
  int accepted_cases [OFFSETS];
  int refused_cases [OFFSETS];
  int edge_cases [OFFSETS];
  int edge_new_cases;
  int case_number;

  task automatic sweep_case(int offset, int phase, int hold, int word);
    int passes;
    logic [11:0] address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    int countdown;
    int last_edge;
    address = 12'h840 + 12'(4 * word);
    old_word = 32'h5A5A_0000 + 32'(case_number);
    new_word = 32'hC3C3_0000 + 32'(case_number);
    case_number++;
    write_word(address, old_word);

    // phase against the passes
    passes = passes_seen;
    while (passes_seen == passes)
      @(negedge clk);
    repeat (phase) @(negedge clk);
    effect_edge = -1;
    if (offset < -1) begin
      axi_rst_n = 1'b0;
      repeat (-offset - 2) @(negedge clk);
    end

    offer_write(address, new_word);
    countdown = offset < 0 ? 0 : offset;
    forever begin
      @(negedge clk);
      if (address_accepted || effect_edge >= 0)
        s_axi_awvalid = 1'b0;
      if (data_accepted || effect_edge >= 0)
        s_axi_wvalid = 1'b0;
      if (axi_rst_n && (offset < 0 || (address_accepted && data_accepted))) begin
        if (countdown == 0)
          axi_rst_n = 1'b0;
        else
          countdown--;
      end else if (!axi_rst_n && low_edges > hold) begin
        break;
      end
    end

    // read back, offered as the reset is released
    axi_rst_n = 1'b1;
    read_word(address, data);

    last_edge = address_edge > data_edge ? address_edge : data_edge;
    if (write_answered && write_response !== 2'b00)
      report($sformatf("offset %0d: write answered %b before the reset", offset, write_response));
    if (address_accepted && data_accepted && last_edge < effect_edge) begin
      accepted_cases[offset - FIRST_OFFSET]++;
      if (data !== new_word)
        report($sformatf("offset %0d phase %0d hold %0d: write accepted at axi_clk edge %0d, reset in effect at %0d, %0s, %h reads %h, expected %h",
                         offset, phase, hold, last_edge, effect_edge, write_answered ? "answered" : "not answered",
                         address, data, new_word));
    end else if (address_accepted && data_accepted && last_edge == effect_edge) begin
      edge_cases[offset - FIRST_OFFSET]++;
      if (data === new_word)
        edge_new_cases++;
      else if (data !== old_word)
        report($sformatf("offset %0d: write taken at the reset edge left %h at %h", offset, data, address));
    end else begin
      refused_cases[offset - FIRST_OFFSET]++;
      if (data !== old_word)
        report($sformatf("offset %0d phase %0d hold %0d: write not accepted before axi_clk edge %0d, word %h reads %h, expected %h",
                         offset, phase, hold, effect_edge, address, data, old_word));
    end
  endtask

  initial begin
    logic [31:0] data;
    int accepted;
    int refused;
    int at_edge;
    int words_before;

    // resets
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Each port discards words up to its first end-of-event word after rst_n.
    queue_event(1'b1);
    load_track_patterns();
    @(posedge clk);
    traffic_on = 1'b1;
    while (track_words == 0)
      @(negedge clk);

    // sweep
    words_before = track_words;
    for (int phase = 0; phase < PHASES; phase++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        sweep_case(offset, phase, 2 + (case_number % 3), case_number % 6);

    // later accesses
    @(negedge clk);
    read_word(12'h000, data);
    if (data[31:8] !== 24'h504F54)
      report($sformatf("ID reads %h", data));
    @(negedge clk);
    read_word(12'h800 + 12'(32 * 63 + 20), data);
    if (data !== coefficient_word(63, 5))
      report($sformatf("coefficient word 5 of pattern 63 reads %h, expected %h", data, coefficient_word(63, 5)));

    accepted = 0;
    refused = 0;
    at_edge = 0;
    for (int k = 0; k < OFFSETS; k++) begin
      $display("offset %3d: %0d accepted, %0d refused, %0d at the reset edge", k + FIRST_OFFSET, accepted_cases[k],
               refused_cases[k], edge_cases[k]);
      accepted += accepted_cases[k];
      refused += refused_cases[k];
      at_edge += edge_cases[k];
    end
    if (accepted == 0)
      report("no write was accepted before an AXI reset");
    if (refused == 0)
      report("no write was refused by an AXI reset");
    if (track_words == words_before)
      report("no track words during the sweep");

    $display("%0d cases: %0d accepted, %0d refused, %0d at the reset edge (%0d of them written), %0d track words in %0d passes, %0d cycles",
             case_number, accepted, refused, at_edge, edge_new_cases, track_words - words_before, passes_seen, cycle);
    if (errors != 0)
      $fatal(1, "BENCH FAIL: %0d checks failed", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
