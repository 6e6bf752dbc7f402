// The seed unit copies the first 32 clusters of planes 0 and 5 into a register
// bank, matches one plane 0 row a cycle against every plane 5 cluster, and sends
// the row's matches, lowest plane 5 index first, one a cycle into a pass buffer
// of LANES seeds. A full buffer is handed over once another seed is known to
// follow, and the rest of the event goes as its last pass, which is empty when
// the event has no seed. The bank is free again as soon as pairing ends, so the
// next event loads while the last pass waits for the lanes.
module seed_unit
  import pot_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t                       cfg,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                          event_valid,
  input  event_t                        event_data,
  output logic                          event_ready,

  output logic                          rd0_en,
  output logic                          rd0_half,
  output logic [HALF_ADDR_W-1:0]        rd0_index,
  input  logic [31:0]                   rd0_data,
  output logic                          rd5_en,
  output logic                          rd5_half,
  output logic [HALF_ADDR_W-1:0]        rd5_index,
  input  logic [31:0]                   rd5_data,
  output logic                          release0,
  output logic                          release5,

  output logic                          pass_load,
  output logic [LANES-1:0]              pass_seed_valid,
  output seed_t [LANES-1:0]             pass_seed,
  output pass_info_t                    pass_info,
  output event_t                        pass_event,
  input  logic                          pass_accept
);

  localparam int SEARCH_W = $clog2(SEARCH_CLUSTERS + 1);
  localparam int FILL_W = $clog2(LANES + 1);
  localparam int SLOT_W = $clog2(LANES);
  localparam int READ_LATENCY = 3;
  localparam int LAST_PLANE = PLANES - 1;

  // bank
  logic [POS_W-1:0]                     bank_x0 [SEARCH_CLUSTERS];
  logic [POS_W-1:0]                     bank_y0 [SEARCH_CLUSTERS];
  logic [POS_W-1:0]                     bank_x5 [SEARCH_CLUSTERS];
  logic [POS_W-1:0]                     bank_y5 [SEARCH_CLUSTERS];
  event_t                               bank_event;
  logic [7:0]                           seed_x;
  logic [7:0]                           seed_y;
  logic [SEARCH_W-1:0]                  count0;
  logic [SEARCH_W-1:0]                  count5;
  logic                                 bank_loaded;

  // loader
  logic                                 load_active;
  logic                                 load_reading;
  logic [SEARCH_W-1:0]                  load_index;
  logic [SEARCH_W-1:0]                  load_length;
  logic                                 load_half0;
  logic                                 load_half5;
  logic                                 load_present0;
  logic                                 load_present5;
  logic                                 load_start;
  logic                                 read_last;
  logic [SEARCH_W-1:0]                  start_count0;
  logic [SEARCH_W-1:0]                  start_count5;

  logic [READ_LATENCY-1:0]              tag_valid0;
  logic [READ_LATENCY-1:0]              tag_valid5;
  logic [READ_LATENCY-1:0]              tag_last;
  logic [READ_LATENCY-1:0][INDEX_W-1:0] tag_index;
  // verilator lint_off UNUSEDSIGNAL
  cluster_word_t                        word0;
  cluster_word_t                        word5;
  // verilator lint_on UNUSEDSIGNAL
  logic                                 load_done;

  // emitter
  logic                                 emit_active;
  logic                                 emit_start;

  logic [SEARCH_W-1:0]                  row;
  logic [SEARCH_W-1:0]                  next_row;
  logic [POS_W-1:0]                     row_x0;
  logic [POS_W-1:0]                     row_y0;
  logic [SEARCH_CLUSTERS-1:0]           row_match;
  logic                                 row_fetch;

  logic [INDEX_W-1:0]                   current_row;
  logic [POS_W-1:0]                     current_x0;
  logic [POS_W-1:0]                     current_y0;
  logic [SEARCH_CLUSTERS-1:0]           current_match;
  logic [SEARCH_CLUSTERS-1:0]           lowest_match;
  logic [SEARCH_CLUSTERS-1:0]           remaining_match;
  logic [INDEX_W-1:0]                   partner;
  logic                                 have_seed;
  logic                                 emit;
  logic                                 scan_done;

  // pass buffer
  logic                                 pending;
  logic [FILL_W-1:0]                    fill;
  logic [SLOT_W-1:0]                    slot;
  logic                                 buffer_full;
  logic                                 handover_full;
  logic                                 handover_last;
  logic                                 pass_first;
  logic                                 pass_last;
  logic [7:0]                           seed_count;

  function automatic logic [SEARCH_W-1:0] searched_count(input logic present, input logic [HALF_ADDR_W:0] clusters);
    if (!present) begin
      return '0;
    end
    if (clusters > (HALF_ADDR_W + 1)'(SEARCH_CLUSTERS)) begin
      return SEARCH_W'(SEARCH_CLUSTERS);
    end
    return SEARCH_W'(clusters);
  endfunction

  // Both one-sided tests run in parallel, which is shorter than the
  // difference, its magnitude and a compare in series.
  function automatic logic in_window(input logic [POS_W-1:0] a, input logic [POS_W-1:0] b, input logic [7:0] limit);
    logic [POS_W:0] a_wide;
    logic [POS_W:0] b_wide;
    logic [POS_W:0] limit_wide;
    a_wide = {1'b0, a};
    b_wide = {1'b0, b};
    limit_wide = (POS_W + 1)'(limit);
    return a_wide + limit_wide >= b_wide && b_wide + limit_wide >= a_wide;
  endfunction

  // event intake
  assign event_ready = !load_active && !bank_loaded;
  assign load_start = event_valid && event_ready;
  assign start_count0 = searched_count(event_data.present[0], event_data.clusters[0]);
  assign start_count5 = searched_count(event_data.present[LAST_PLANE], event_data.clusters[LAST_PLANE]);

  logic intake_clk;

  clock_gate u_intake_gate (
    .clk(clk),
    .enable(load_start),
    .test_enable(scan_en),
    .gated_clk(intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    bank_event <= event_data;
    seed_x <= cfg.seed_x;
    seed_y <= cfg.seed_y;
    count0 <= start_count0;
    count5 <= start_count5;
    load_length <= start_count0 > start_count5 ? start_count0 : start_count5;
    load_half0 <= event_data.half[0];
    load_half5 <= event_data.half[LAST_PLANE];
    load_present0 <= event_data.present[0];
    load_present5 <= event_data.present[LAST_PLANE];
  end

  // reads of planes 0 and 5
  assign rd0_en = load_reading && load_index < count0;
  assign rd5_en = load_reading && load_index < count5;
  assign rd0_half = load_half0;
  assign rd5_half = load_half5;
  assign rd0_index = HALF_ADDR_W'(load_index);
  assign rd5_index = HALF_ADDR_W'(load_index);

  // An event with no cluster on either plane still spends one read cycle, so
  // that its bank is marked loaded through the same tag pipeline.
  assign read_last = load_index + 1'b1 >= load_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_reading <= 1'b0;
      load_index <= '0;
    end
    else if (load_start) begin
      load_active <= 1'b1;
      load_reading <= 1'b1;
      load_index <= '0;
    end
    else begin
      if (load_reading) begin
        load_index <= load_index + 1'b1;
      end
      if (load_reading && read_last) begin
        load_reading <= 1'b0;
      end
      if (load_done) begin
        load_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release0 <= 1'b0;
      release5 <= 1'b0;
    end
    else begin
      release0 <= load_reading && read_last && load_present0;
      release5 <= load_reading && read_last && load_present5;
    end
  end

  // read tags, aligned with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid0 <= '0;
      tag_valid5 <= '0;
      tag_last <= '0;
    end
    else begin
      tag_valid0 <= {tag_valid0[READ_LATENCY-2:0], rd0_en};
      tag_valid5 <= {tag_valid5[READ_LATENCY-2:0], rd5_en};
      tag_last <= {tag_last[READ_LATENCY-2:0], load_reading && read_last};
    end
  end

  always_ff @(posedge clk) begin
    tag_index <= {tag_index[READ_LATENCY-2:0], INDEX_W'(load_index)};
  end

  assign word0 = rd0_data;
  assign word5 = rd5_data;
  assign load_done = tag_last[READ_LATENCY-1];

  // bank entries, one gated clock per entry and plane
  logic [SEARCH_CLUSTERS-1:0] bank0_load;
  logic [SEARCH_CLUSTERS-1:0] bank5_load;
  logic [SEARCH_CLUSTERS-1:0] bank0_clk;
  logic [SEARCH_CLUSTERS-1:0] bank5_clk;

  for (genvar entry = 0; entry < SEARCH_CLUSTERS; entry++) begin : g_bank
    assign bank0_load[entry] = tag_valid0[READ_LATENCY-1] && tag_index[READ_LATENCY-1] == INDEX_W'(entry);
    assign bank5_load[entry] = tag_valid5[READ_LATENCY-1] && tag_index[READ_LATENCY-1] == INDEX_W'(entry);

    clock_gate u_bank0_gate (
      .clk(clk),
      .enable(bank0_load[entry]),
      .test_enable(scan_en),
      .gated_clk(bank0_clk[entry])
    );

    clock_gate u_bank5_gate (
      .clk(clk),
      .enable(bank5_load[entry]),
      .test_enable(scan_en),
      .gated_clk(bank5_clk[entry])
    );

    // One register per entry and clock, read back into the banks, so that
    // the banks stay plain registers and are not taken for a memory
    logic [POS_W-1:0] entry_x0;
    logic [POS_W-1:0] entry_y0;
    logic [POS_W-1:0] entry_x5;
    logic [POS_W-1:0] entry_y5;

    always_ff @(posedge bank0_clk[entry]) begin
      entry_x0 <= word0.x;
      entry_y0 <= word0.y;
    end

    always_ff @(posedge bank5_clk[entry]) begin
      entry_x5 <= word5.x;
      entry_y5 <= word5.y;
    end

    assign bank_x0[entry] = entry_x0;
    assign bank_y0[entry] = entry_y0;
    assign bank_x5[entry] = entry_x5;
    assign bank_y5[entry] = entry_y5;
  end

  // bank hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_loaded <= 1'b0;
    end
    else if (load_done) begin
      bank_loaded <= 1'b1;
    end
    else if (handover_last) begin
      bank_loaded <= 1'b0;
    end
  end

  // event start
  assign emit_start = !emit_active && bank_loaded && !pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
    end
    else if (emit_start) begin
      emit_active <= 1'b1;
    end
    else if (handover_last) begin
      emit_active <= 1'b0;
    end
  end

  logic pass_event_clk;

  clock_gate u_pass_event_gate (
    .clk(clk),
    .enable(emit_start),
    .test_enable(scan_en),
    .gated_clk(pass_event_clk)
  );

  always_ff @(posedge pass_event_clk) begin
    pass_event <= bank_event;
  end

  // row match against plane 5
  // The next row is fetched from the bank a cycle ahead, so that the bank
  // read is not in series with the compare.
  assign next_row = row + 1'b1;

  logic row_position_clk;

  clock_gate u_row_position_gate (
    .clk(clk),
    .enable(emit_start || row_fetch),
    .test_enable(scan_en),
    .gated_clk(row_position_clk)
  );

  always_ff @(posedge row_position_clk) begin
    if (emit_start) begin
      row_x0 <= bank_x0[0];
      row_y0 <= bank_y0[0];
    end
    else begin
      row_x0 <= bank_x0[next_row[INDEX_W-1:0]];
      row_y0 <= bank_y0[next_row[INDEX_W-1:0]];
    end
  end

  always_comb begin
    for (int j = 0; j < SEARCH_CLUSTERS; j++) begin
      row_match[j] = SEARCH_W'(j) < count5
                     && in_window(bank_x5[j], row_x0, seed_x)
                     && in_window(bank_y5[j], row_y0, seed_y);
    end
  end

  // row advance
  // The next row moves up in the cycle the current row sends its last seed,
  // so each row costs one cycle, or one a seed where it has several.
  assign row_fetch = emit_active && row < count0 && remaining_match == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end
    else if (emit_start) begin
      row <= '0;
    end
    else if (row_fetch) begin
      row <= next_row;
    end
  end

  // seed selection, lowest plane 5 index first
  assign lowest_match = current_match & (~current_match + 1'b1);
  assign have_seed = current_match != '0;
  assign buffer_full = fill == FILL_W'(LANES);
  assign slot = fill[SLOT_W-1:0];
  assign emit = have_seed && !pending && !buffer_full;
  assign remaining_match = emit ? current_match & ~lowest_match : current_match;
  assign scan_done = emit_active && row >= count0 && !have_seed;

  always_comb begin
    partner = '0;
    for (int j = 0; j < SEARCH_CLUSTERS; j++) begin
      if (lowest_match[j]) begin
        partner = INDEX_W'(j);
      end
    end
  end

  // The match vector is reset because it alone gates the emit. It is empty
  // again whenever an event's scan ends, so a new event needs no clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_match <= '0;
    end
    else if (row_fetch) begin
      current_match <= row_match;
    end
    else begin
      current_match <= remaining_match;
    end
  end

  // current row, on a gated clock
  logic current_clk;

  clock_gate u_current_gate (
    .clk(clk),
    .enable(row_fetch),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_row <= row[INDEX_W-1:0];
    current_x0 <= row_x0;
    current_y0 <= row_y0;
  end

  // pass buffer
  assign handover_full = buffer_full && have_seed && !pending;
  assign handover_last = scan_done && !pending;
  assign pass_load = pending && pass_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      fill <= '0;
      pass_seed_valid <= '0;
    end
    else if (pass_load) begin
      pending <= 1'b0;
      fill <= '0;
      pass_seed_valid <= '0;
    end
    else begin
      if (handover_full || handover_last) begin
        pending <= 1'b1;
      end
      if (emit) begin
        fill <= fill + 1'b1;
        pass_seed_valid[slot] <= 1'b1;
      end
    end
  end

  // pass seeds, one gated clock per slot
  logic [LANES-1:0] slot_load;
  logic [LANES-1:0] slot_clk;

  for (genvar s = 0; s < LANES; s++) begin : g_slot
    assign slot_load[s] = emit && slot == SLOT_W'(s);

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[s])
    );

    // Each slot holds its seed in a register of its own, so that no
    // variable is written from more than one gated clock.
    seed_t slot_seed;

    always_ff @(posedge slot_clk[s]) begin
      slot_seed.i0 <= current_row;
      slot_seed.x0 <= current_x0;
      slot_seed.y0 <= current_y0;
      slot_seed.i5 <= partner;
      slot_seed.x5 <= bank_x5[partner];
      slot_seed.y5 <= bank_y5[partner];
    end

    assign pass_seed[s] = slot_seed;
  end

  // pass flags
  always_ff @(posedge clk) begin
    if (emit_start) begin
      pass_first <= 1'b1;
      pass_last <= 1'b0;
    end
    else begin
      if (pass_load) begin
        pass_first <= 1'b0;
      end
      if (handover_last) begin
        pass_last <= 1'b1;
      end
    end
  end

  // seed count, on a gated clock
  logic seed_count_clk;

  clock_gate u_seed_count_gate (
    .clk(clk),
    .enable(emit_start || (emit && seed_count != '1)),
    .test_enable(scan_en),
    .gated_clk(seed_count_clk)
  );

  always_ff @(posedge seed_count_clk) begin
    if (emit_start) begin
      seed_count <= '0;
    end
    else begin
      seed_count <= seed_count + 1'b1;
    end
  end

  assign pass_info.key = pass_event.key;
  assign pass_info.damaged = pass_event.damaged;
  assign pass_info.present = pass_event.present;
  assign pass_info.seeds = seed_count;
  assign pass_info.unsearched = pass_event.unsearched;
  assign pass_info.first = pass_first;
  assign pass_info.last = pass_last;

endmodule
