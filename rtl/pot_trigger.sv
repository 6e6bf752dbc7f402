// Roman-pot trigger block
module pot_trigger
  import pot_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic [31:0] hit0_data,
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [31:0] hit1_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [31:0] hit2_data,
  input  logic        hit2_valid,
  output logic        hit2_ready,
  input  logic [31:0] hit3_data,
  input  logic        hit3_valid,
  output logic        hit3_ready,
  input  logic [31:0] hit4_data,
  input  logic        hit4_valid,
  output logic        hit4_ready,
  input  logic [31:0] hit5_data,
  input  logic        hit5_valid,
  output logic        hit5_ready,

  output logic [63:0] trig_data,
  output logic        trig_valid,
  input  logic        trig_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // resets
  // The synchronized core reset feeds one reset stage per unit, and each
  // stage drives only its own unit's reset pins, to keep the reset tree short.
  logic core_rst_n;
  logic axi_domain_rst_n;

  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_rst_n)
  );

  reset_synchronizer u_axi_reset (
    .clk(axi_clk),
    .reset_in_n(axi_rst_n),
    .test_mode(test_mode),
    .reset_out_n(axi_domain_rst_n)
  );

  // The chains are stitched in the layout, which also drives these ports.
  assign scan_out = '0;

  // configuration
  config_t     cfg;
  logic        axi_req;
  logic        axi_req_write;
  logic [11:0] axi_req_addr;
  logic [31:0] axi_req_wdata;
  logic [3:0]  axi_req_wstrb;
  logic        axi_ack;
  logic [31:0] axi_ack_rdata;
  logic        axi_ack_error;

  logic        coef_req;
  logic        coef_write;
  logic [5:0]  coef_pattern;
  logic [2:0]  coef_word;
  logic [31:0] coef_wdata;
  logic [3:0]  coef_wstrb;
  logic        coef_ack;
  logic        coef_busy;
  logic [31:0] coef_rdata;

  logic        count_event;
  logic        count_damaged;
  logic        count_track;
  logic        count_flag;
  logic [COUNT_W+2:0] count_unsearched;

  // The configuration registers take the core reset at an edge of axi_clk,
  // so that the AXI engine can hold its registered ready outputs low from the
  // same edge. The engine reads this reset as data.
  logic        config_rst_n;
  logic        config_live;

  reset_stage u_config_reset (
    .clk(axi_clk),
    .reset_in_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(config_rst_n),
    .reset_data_n(config_live)
  );

  // The coefficient handshake between the configuration registers and the
  // line fitter is cleared only when both resets are in effect, so that an
  // access is carried to its end through a reset of either domain alone. Both
  // inputs come from registers on axi_clk.
  logic        access_rst_n;

  assign access_rst_n = axi_domain_rst_n | config_rst_n;

  axi_lite_slave u_axi (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_domain_rst_n),
    .core_live(config_live),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .req(axi_req),
    .req_write(axi_req_write),
    .req_addr(axi_req_addr),
    .req_wdata(axi_req_wdata),
    .req_wstrb(axi_req_wstrb),
    .ack(axi_ack),
    .ack_rdata(axi_ack_rdata),
    .ack_error(axi_ack_error)
  );

  config_regs u_config (
    .clk(clk),
    .rst_n(config_rst_n),
    .access_rst_n(access_rst_n),
    .core_live(config_live),
    .req(axi_req),
    .req_write(axi_req_write),
    .req_addr(axi_req_addr),
    .req_wdata(axi_req_wdata),
    .req_wstrb(axi_req_wstrb),
    .ack(axi_ack),
    .ack_rdata(axi_ack_rdata),
    .ack_error(axi_ack_error),
    .cfg(cfg),
    .count_event(count_event),
    .count_damaged(count_damaged),
    .count_track(count_track),
    .count_flag(count_flag),
    .count_unsearched(count_unsearched),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_pattern(coef_pattern),
    .coef_word(coef_word),
    .coef_wdata(coef_wdata),
    .coef_wstrb(coef_wstrb),
    .coef_ack(coef_ack),
    .coef_busy(coef_busy),
    .coef_rdata(coef_rdata)
  );

  // plane slices
  logic [PLANES-1:0][31:0]            hit_data;
  logic [PLANES-1:0]                  hit_valid;
  logic [PLANES-1:0]                  hit_ready;

  logic [PLANES-1:0]                  cnt_valid;
  logic [PLANES-1:0][KEY_W-1:0]       cnt_key;
  logic [PLANES-1:0][COUNT_W-1:0]     cnt_hits;
  logic [PLANES-1:0][COUNT_W-1:0]     cnt_clusters;
  logic [PLANES-1:0]                  cnt_pop;

  logic [PLANES-1:0]                  ev_valid;
  logic [PLANES-1:0][KEY_W-1:0]       ev_key;
  logic [PLANES-1:0][HALF_ADDR_W:0]   ev_clusters;
  logic [PLANES-1:0][COUNT_W-1:0]     ev_total;
  logic [PLANES-1:0]                  ev_half;
  logic [PLANES-1:0]                  ev_pop;
  logic [PLANES-1:0]                  release_half;

  logic [PLANES-1:0]                  rd_en;
  logic [PLANES-1:0]                  rd_half;
  logic [PLANES-1:0][HALF_ADDR_W-1:0] rd_index;
  logic [PLANES-1:0][31:0]            rd_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [PLANES-1:0]                  stall_half;
  // verilator lint_on UNUSEDSIGNAL

  assign hit_data = {hit5_data, hit4_data, hit3_data, hit2_data, hit1_data, hit0_data};
  assign hit_valid = {hit5_valid, hit4_valid, hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit0_ready = hit_ready[0];
  assign hit1_ready = hit_ready[1];
  assign hit2_ready = hit_ready[2];
  assign hit3_ready = hit_ready[3];
  assign hit4_ready = hit_ready[4];
  assign hit5_ready = hit_ready[5];

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    logic plane_rst_n;

    reset_stage u_reset (
      .clk(clk),
      .reset_in_n(core_rst_n),
      .reset_pin_n(rst_n),
      .test_mode(test_mode),
      .reset_out_n(plane_rst_n),
      .reset_data_n()
    );

    plane_slice #(
      .PLANE(p)
    ) u_plane (
      .clk(clk),
      .rst_n(plane_rst_n),
      .scan_en(scan_en),
      .cfg(cfg),
      .hit_data(hit_data[p]),
      .hit_valid(hit_valid[p]),
      .hit_ready(hit_ready[p]),
      .cnt_valid(cnt_valid[p]),
      .cnt_key(cnt_key[p]),
      .cnt_hits(cnt_hits[p]),
      .cnt_clusters(cnt_clusters[p]),
      .cnt_pop(cnt_pop[p]),
      .ev_valid(ev_valid[p]),
      .ev_key(ev_key[p]),
      .ev_clusters(ev_clusters[p]),
      .ev_total(ev_total[p]),
      .ev_half(ev_half[p]),
      .ev_pop(ev_pop[p]),
      .release_half(release_half[p]),
      .rd_en(rd_en[p]),
      .rd_half(rd_half[p]),
      .rd_index(rd_index[p]),
      .rd_data(rd_data[p]),
      .stall_half(stall_half[p])
    );
  end

  // event matching
  logic   event_valid;
  event_t event_data;
  logic   event_ready;
  logic   event_rst_n;

  reset_stage u_event_reset (
    .clk(clk),
    .reset_in_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(event_rst_n),
    .reset_data_n()
  );

  event_control u_event (
    .clk(clk),
    .rst_n(event_rst_n),
    .ev_valid(ev_valid),
    .ev_key(ev_key),
    .ev_clusters(ev_clusters),
    .ev_total(ev_total),
    .ev_half(ev_half),
    .ev_pop(ev_pop),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(event_ready),
    .count_event(count_event),
    .count_damaged(count_damaged),
    .count_unsearched(count_unsearched)
  );

  // seeding
  logic                     pass_load;
  logic [LANES-1:0]         pass_seed_valid;
  seed_t [LANES-1:0]        pass_seed;
  pass_info_t               pass_info;
  event_t                   pass_event;
  logic                     pass_accept;
  logic                     seed_rst_n;

  reset_stage u_seed_reset (
    .clk(clk),
    .reset_in_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(seed_rst_n),
    .reset_data_n()
  );

  seed_unit u_seed (
    .clk(clk),
    .rst_n(seed_rst_n),
    .cfg(cfg),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(event_ready),
    .rd0_en(rd_en[0]),
    .rd0_half(rd_half[0]),
    .rd0_index(rd_index[0]),
    .rd0_data(rd_data[0]),
    .rd5_en(rd_en[PLANES-1]),
    .rd5_half(rd_half[PLANES-1]),
    .rd5_index(rd_index[PLANES-1]),
    .rd5_data(rd_data[PLANES-1]),
    .release0(release_half[0]),
    .release5(release_half[PLANES-1]),
    .pass_load(pass_load),
    .pass_seed_valid(pass_seed_valid),
    .pass_seed(pass_seed),
    .pass_info(pass_info),
    .pass_event(pass_event),
    .pass_accept(pass_accept)
  );

  // middle-plane broadcast
  bcast_t [MID_PLANES-1:0] bcast;
  logic                    pass_ready;
  pass_info_t              ready_info;
  logic                    pass_taken;
  logic                    bcast_rst_n;

  reset_stage u_bcast_reset (
    .clk(clk),
    .reset_in_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(bcast_rst_n),
    .reset_data_n()
  );

  cluster_broadcast u_bcast (
    .clk(clk),
    .rst_n(bcast_rst_n),
    .pass_load(pass_load),
    .pass_info(pass_info),
    .pass_event(pass_event),
    .pass_seed_valid(pass_seed_valid),
    .pass_accept(pass_accept),
    .rd_en(rd_en[PLANES-2:1]),
    .rd_half(rd_half[PLANES-2:1]),
    .rd_index(rd_index[PLANES-2:1]),
    .rd_data(rd_data[PLANES-2:1]),
    .release_mid(release_half[PLANES-2:1]),
    .bcast(bcast),
    .pass_ready(pass_ready),
    .ready_info(ready_info),
    .pass_taken(pass_taken)
  );

  // search lanes
  tracklet_t [LANES-1:0] lane_result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_rst_n;

    reset_stage u_reset (
      .clk(clk),
      .reset_in_n(core_rst_n),
      .reset_pin_n(rst_n),
      .test_mode(test_mode),
      .reset_out_n(lane_rst_n),
      .reset_data_n()
    );

    search_lane u_lane (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_en(scan_en),
      .cfg(cfg),
      .load(pass_load),
      .seed_valid(pass_seed_valid[l]),
      .seed(pass_seed[l]),
      .bcast(bcast),
      .result(lane_result[l])
    );
  end

  // arbitration and fit
  logic                 fit_credit;
  logic                 grant_valid;
  tracklet_t            grant_data;
  logic [PATTERN_W-1:0] grant_pattern;
  pass_info_t           grant_info;
  logic                 token_valid;
  pass_info_t           token_info;
  logic [7:0]           token_tracks;
  logic                 arbiter_rst_n;

  reset_stage u_arbiter_reset (
    .clk(clk),
    .reset_in_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(arbiter_rst_n),
    .reset_data_n()
  );

  track_arbiter u_arbiter (
    .clk(clk),
    .rst_n(arbiter_rst_n),
    .scan_en(scan_en),
    .pass_ready(pass_ready),
    .ready_info(ready_info),
    .lane_result(lane_result),
    .pass_taken(pass_taken),
    .fit_credit(fit_credit),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_pattern(grant_pattern),
    .grant_info(grant_info),
    .token_valid(token_valid),
    .token_info(token_info),
    .token_tracks(token_tracks)
  );

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_ready;
  logic        fitter_rst_n;

  reset_stage u_fitter_reset (
    .clk(clk),
    .reset_in_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(fitter_rst_n),
    .reset_data_n()
  );

  line_fitter u_fitter (
    .clk(clk),
    .rst_n(fitter_rst_n),
    .access_rst_n(access_rst_n),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_pattern(grant_pattern),
    .grant_info(grant_info),
    .token_valid(token_valid),
    .token_info(token_info),
    .token_tracks(token_tracks),
    .fit_credit(fit_credit),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .count_track(count_track),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_pattern(coef_pattern),
    .coef_word(coef_word),
    .coef_wdata(coef_wdata),
    .coef_wstrb(coef_wstrb),
    .coef_ack(coef_ack),
    .coef_busy(coef_busy),
    .coef_rdata(coef_rdata)
  );

  // shower flags
  logic        flag_valid;
  logic [63:0] flag_data;
  logic        flag_ready;
  logic        shower_rst_n;

  reset_stage u_shower_reset (
    .clk(clk),
    .reset_in_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(shower_rst_n),
    .reset_data_n()
  );

  shower_unit u_shower (
    .clk(clk),
    .rst_n(shower_rst_n),
    .cfg(cfg),
    .cnt_valid(cnt_valid),
    .cnt_key(cnt_key),
    .cnt_hits(cnt_hits),
    .cnt_clusters(cnt_clusters),
    .cnt_pop(cnt_pop),
    .flag_valid(flag_valid),
    .flag_data(flag_data),
    .flag_ready(flag_ready),
    .count_flag(count_flag)
  );

  // output
  logic output_rst_n;

  reset_stage u_output_reset (
    .clk(clk),
    .reset_in_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(output_rst_n),
    .reset_data_n()
  );

  trigger_output u_output (
    .clk(clk),
    .rst_n(output_rst_n),
    .flag_valid(flag_valid),
    .flag_data(flag_data),
    .flag_ready(flag_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .trig_valid(trig_valid),
    .trig_data(trig_data),
    .trig_ready(trig_ready)
  );

endmodule
