`timescale 1ns / 1ps

// Control outputs of the netlist after reset, from an unknown start
module unknown_outputs_tb;

  localparam real PERIOD_NS = 6.666;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_FROM = 16;
  localparam int RUN_CYCLES = 600;
  localparam int CONTROLS = 12;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic [5:0] hit_ready;
  logic [63:0] trig_data;
  logic trig_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [15:0] scan_out;

  // Idle inputs
  // Every valid is low and every ready high, so nothing moves and the
  // outputs show only what the resets have cleared.
  pot_trigger dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .hit0_data     (32'd0),
    .hit0_valid    (1'b0),
    .hit0_ready    (hit_ready[0]),
    .hit1_data     (32'd0),
    .hit1_valid    (1'b0),
    .hit1_ready    (hit_ready[1]),
    .hit2_data     (32'd0),
    .hit2_valid    (1'b0),
    .hit2_ready    (hit_ready[2]),
    .hit3_data     (32'd0),
    .hit3_valid    (1'b0),
    .hit3_ready    (hit_ready[3]),
    .hit4_data     (32'd0),
    .hit4_valid    (1'b0),
    .hit4_ready    (hit_ready[4]),
    .hit5_data     (32'd0),
    .hit5_valid    (1'b0),
    .hit5_ready    (hit_ready[5]),
    .trig_data     (trig_data),
    .trig_valid    (trig_valid),
    .trig_ready    (1'b1),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // axi_clk toggles on every rising edge of clk, as the divider outside the
  // block gives it.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Control outputs
  logic [CONTROLS-1:0] control;
  assign control = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready, trig_valid, hit_ready};

  string control_names[CONTROLS] = '{
    "hit0_ready", "hit1_ready", "hit2_ready", "hit3_ready", "hit4_ready", "hit5_ready",
    "trig_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"
  };

  int unknown_cycles[CONTROLS];
  int cycle;

  // Unknown data bits
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  // Both resets held, then released together
  // The check starts halfway through the reset, once the synchronizers and
  // the units' reset stages have passed the asserted reset on.
  initial begin
    int failed;
    int data_unknown;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    failed = 0;
    foreach (unknown_cycles[index])
      unknown_cycles[index] = 0;

    for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
      if (cycle < CHECK_FROM)
        continue;
      for (int index = 0; index < CONTROLS; index++) begin
        if (!$isunknown(control[index]))
          continue;
        if (unknown_cycles[index] == 0)
          $error("%s is %b at clk cycle %0d, resets released at cycle %0d",
                 control_names[index], control[index], cycle, RESET_CYCLES);
        unknown_cycles[index]++;
      end
    end

    foreach (unknown_cycles[index]) begin
      if (unknown_cycles[index] != 0) begin
        $display("FAIL  %s unknown in %0d of %0d cycles", control_names[index],
                 unknown_cycles[index], RESET_CYCLES + RUN_CYCLES - CHECK_FROM);
        failed++;
      end
    end

    data_unknown = unknown_bits(trig_data, 64) + unknown_bits(s_axi_rdata, 32)
                 + unknown_bits(s_axi_bresp, 2) + unknown_bits(s_axi_rresp, 2)
                 + unknown_bits(scan_out, 16);
    $display("data bits unknown after %0d cycles: trig_data %0d/64, s_axi_rdata %0d/32, s_axi_bresp %0d/2, s_axi_rresp %0d/2, scan_out %0d/16, total %0d/116",
             RUN_CYCLES, unknown_bits(trig_data, 64), unknown_bits(s_axi_rdata, 32),
             unknown_bits(s_axi_bresp, 2), unknown_bits(s_axi_rresp, 2),
             unknown_bits(scan_out, 16), data_unknown);

    if (failed == 0)
      $display("PASS  %0d control outputs known from clk cycle %0d to %0d", CONTROLS, CHECK_FROM,
               RESET_CYCLES + RUN_CYCLES - 1);
    $finish;
  end

endmodule
