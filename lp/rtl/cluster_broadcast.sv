// The broadcast reads the first 32 clusters of each middle plane that takes part
// in the event, one per plane per cycle and in step across the planes, and sends
// them to every lane. The read of cluster 0 is requested in the cycle the lanes
// load, and the words pass the capture register at the SRAM edge and one more at
// the centre of the lane array. Once the lanes have compared the last word, the
// pass waits for the arbiter, and only then can the next pass load.
module cluster_broadcast
  import pot_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   pass_load,
  input  pass_info_t                             pass_info,
  // verilator lint_off UNUSEDSIGNAL
  input  event_t                                 pass_event,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0]                       pass_seed_valid,
  output logic                                   pass_accept,

  output logic [MID_PLANES-1:0]                  rd_en,
  output logic [MID_PLANES-1:0]                  rd_half,
  output logic [MID_PLANES-1:0][HALF_ADDR_W-1:0] rd_index,
  input  logic [MID_PLANES-1:0][31:0]            rd_data,
  output logic [MID_PLANES-1:0]                  release_mid,

  output bcast_t [MID_PLANES-1:0]                bcast,

  output logic                                   pass_ready,
  output pass_info_t                             ready_info,
  input  logic                                   pass_taken
);

  localparam int SEARCH_W = $clog2(SEARCH_CLUSTERS + 1);
  localparam int READ_LATENCY = 3;

  logic                                     any_seed;
  logic [MID_PLANES-1:0][SEARCH_W-1:0]      start_count;
  logic [SEARCH_W-1:0]                      start_length;
  logic [MID_PLANES-1:0]                    start_present;

  logic                                     reading;
  logic [SEARCH_W-1:0]                      read_index;
  logic [SEARCH_W-1:0]                      read_length;
  logic [MID_PLANES-1:0][SEARCH_W-1:0]      read_count;
  logic [MID_PLANES-1:0]                    read_half;
  logic [MID_PLANES-1:0]                    read_present;
  logic                                     read_event_last;

  logic                                     request_final;
  logic                                     request_event_last;
  logic [MID_PLANES-1:0]                    request_present;

  logic [READ_LATENCY-1:0][MID_PLANES-1:0]  tag_valid;
  logic [READ_LATENCY-1:0][INDEX_W-1:0]     tag_index;
  logic [READ_LATENCY-1:0]                  tag_final;
  // verilator lint_off UNUSEDSIGNAL
  cluster_word_t [MID_PLANES-1:0]           word;
  // verilator lint_on UNUSEDSIGNAL
  logic [MID_PLANES-1:0]                    centre_valid;
  logic [INDEX_W-1:0]                       centre_index;
  logic [MID_PLANES-1:0][POS_W-1:0]         centre_x;
  logic [MID_PLANES-1:0][POS_W-1:0]         centre_y;
  logic                                     centre_final;

  logic                                     busy;

  // pass length
  assign any_seed = |pass_seed_valid;

  always_comb begin
    start_length = '0;
    for (int m = 0; m < MID_PLANES; m++) begin
      start_present[m] = pass_event.present[m + 1];
      start_count[m] = '0;
      if (any_seed && start_present[m]) begin
        if (pass_event.clusters[m + 1] > (HALF_ADDR_W + 1)'(SEARCH_CLUSTERS)) begin
          start_count[m] = SEARCH_W'(SEARCH_CLUSTERS);
        end
        else begin
          start_count[m] = SEARCH_W'(pass_event.clusters[m + 1]);
        end
      end
      if (start_count[m] > start_length) begin
        start_length = start_count[m];
      end
    end
  end

  // read requests
  // A pass with nothing to read still sends one final tag down the pipeline,
  // so that every pass, token passes included, ends the same way.
  always_comb begin
    for (int m = 0; m < MID_PLANES; m++) begin
      if (pass_load) begin
        rd_en[m] = start_count[m] != '0;
      end
      else begin
        rd_en[m] = reading && read_index < read_count[m];
      end
      rd_half[m] = reading ? read_half[m] : pass_event.half[m + 1];
      rd_index[m] = reading ? HALF_ADDR_W'(read_index) : '0;
    end
  end

  assign request_final = pass_load ? start_length <= SEARCH_W'(1) : reading && read_index + 1'b1 >= read_length;
  assign request_event_last = pass_load ? pass_info.last : read_event_last;
  assign request_present = pass_load ? start_present : read_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= '0;
    end
    else if (pass_load) begin
      reading <= start_length > SEARCH_W'(1);
      read_index <= SEARCH_W'(1);
    end
    else if (reading) begin
      read_index <= read_index + 1'b1;
      if (request_final) begin
        reading <= 1'b0;
      end
    end
  end

  // pass setup, on a gated clock
  logic setup_clk;

  clock_gate u_setup_gate (
    .clk(clk),
    .enable(pass_load),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    read_length <= start_length;
    read_count <= start_count;
    read_present <= start_present;
    read_event_last <= pass_info.last;
    ready_info <= pass_info;
    for (int m = 0; m < MID_PLANES; m++) begin
      read_half[m] <= pass_event.half[m + 1];
    end
  end

  // store halves of planes 1 to 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_mid <= '0;
    end
    else if (request_final && request_event_last) begin
      release_mid <= request_present;
    end
    else begin
      release_mid <= '0;
    end
  end

  // read tags, aligned with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_final <= '0;
    end
    else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], rd_en};
      tag_final <= {tag_final[READ_LATENCY-2:0], request_final};
    end
  end

  always_ff @(posedge clk) begin
    tag_index <= {tag_index[READ_LATENCY-2:0], INDEX_W'(rd_index[0])};
  end

  // centre register stage
  assign word = rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_valid <= '0;
      centre_final <= 1'b0;
    end
    else begin
      centre_valid <= tag_valid[READ_LATENCY-1];
      centre_final <= tag_final[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    centre_index <= tag_index[READ_LATENCY-1];
    for (int m = 0; m < MID_PLANES; m++) begin
      centre_x[m] <= word[m].x;
      centre_y[m] <= word[m].y;
    end
  end

  always_comb begin
    for (int m = 0; m < MID_PLANES; m++) begin
      bcast[m].valid = centre_valid[m];
      bcast[m].index = centre_index;
      bcast[m].x = centre_x[m];
      bcast[m].y = centre_y[m];
    end
  end

  // pass hand-over to the arbiter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass_ready <= 1'b0;
    end
    else begin
      if (pass_load) begin
        busy <= 1'b1;
      end
      else if (centre_final) begin
        busy <= 1'b0;
      end
      if (centre_final) begin
        pass_ready <= 1'b1;
      end
      else if (pass_taken) begin
        pass_ready <= 1'b0;
      end
    end
  end

  assign pass_accept = !busy && !pass_ready;

endmodule
