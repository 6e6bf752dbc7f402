`timescale 1ns / 1ps

// Control outputs of the netlist through reset, from an unknown start
module unknown_outputs_tb;

  localparam real PERIOD_NS = 6.666;

  // Reset latency in clock edges
  // A reset pin reaches the registers through the two flops of its
  // synchronizer. The core then adds the reset stage flop of each unit,
  // while the AXI engine takes its synchronizer's output directly.
  localparam int CORE_RESET_EDGES = 3;
  localparam int AXI_RESET_EDGES = 2;

  // Judged cycles
  // Clk cycle n starts at rising edge n of clk, counted from 0, and axi_clk
  // rises with the even edges. Both reset pins are low from time 0 and rise
  // together before edge RELEASE_CYCLE, which must be even. A register is
  // then held in reset up to the edge before the first one at which its
  // synchronized reset is high.
  localparam int RELEASE_CYCLE = 32;
  localparam int RUN_CYCLES = 600;
  localparam int LAST_CYCLE = RELEASE_CYCLE + RUN_CYCLES - 1;
  localparam int CORE_FIRST = CORE_RESET_EDGES - 1;
  localparam int CORE_HELD_UNTIL = RELEASE_CYCLE + CORE_RESET_EDGES - 1;
  localparam int AXI_FIRST = 2 * (AXI_RESET_EDGES - 1);
  localparam int AXI_HELD_UNTIL = RELEASE_CYCLE + 2 * AXI_RESET_EDGES - 1;
  localparam int FIRST_JUDGED = CORE_FIRST < AXI_FIRST ? CORE_FIRST : AXI_FIRST;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic [5:0][31:0] hit_data;
  logic [5:0] hit_valid;
  logic trig_ready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_rready;
  logic [15:0] scan_in;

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

  pot_trigger dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .hit0_data     (hit_data[0]),
    .hit0_valid    (hit_valid[0]),
    .hit0_ready    (hit_ready[0]),
    .hit1_data     (hit_data[1]),
    .hit1_valid    (hit_valid[1]),
    .hit1_ready    (hit_ready[1]),
    .hit2_data     (hit_data[2]),
    .hit2_valid    (hit_valid[2]),
    .hit2_ready    (hit_ready[2]),
    .hit3_data     (hit_data[3]),
    .hit3_valid    (hit_valid[3]),
    .hit3_ready    (hit_ready[3]),
    .hit4_data     (hit_data[4]),
    .hit4_valid    (hit_valid[4]),
    .hit4_ready    (hit_ready[4]),
    .hit5_data     (hit_data[5]),
    .hit5_valid    (hit_valid[5]),
    .hit5_ready    (hit_ready[5]),
    .trig_data     (trig_data),
    .trig_valid    (trig_valid),
    .trig_ready    (trig_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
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
  // The other outputs are data: trig_data and the AXI read data and
  // responses count only with their valid, and scan_out only in shift.
  localparam int CONTROLS = 12;

  logic [CONTROLS-1:0] control;
  assign control = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready, trig_valid, hit_ready};

  string control_names[CONTROLS] = '{
    "hit0_ready", "hit1_ready", "hit2_ready", "hit3_ready", "hit4_ready", "hit5_ready",
    "trig_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"
  };
  localparam logic [CONTROLS-1:0] ON_AXI_CLK = {5'b11111, 7'b0000000};
  localparam logic [CONTROLS-1:0] RESET_VALUE = '0;

  // Inputs
  // While the resets are held every input but the clocks, the resets and the
  // test pins is unknown or random, so that a control register that misses
  // its reset shows as unknown or away from its reset value.
  string input_variant;

  task automatic drive_reset_inputs();
    if (input_variant == "unknown") begin
      hit_data = 'x;
      hit_valid = 'x;
      trig_ready = 'x;
      s_axi_awaddr = 'x;
      s_axi_awprot = 'x;
      s_axi_awvalid = 'x;
      s_axi_wdata = 'x;
      s_axi_wstrb = 'x;
      s_axi_wvalid = 'x;
      s_axi_bready = 'x;
      s_axi_araddr = 'x;
      s_axi_arprot = 'x;
      s_axi_arvalid = 'x;
      s_axi_rready = 'x;
      scan_in = 'x;
    end
    else begin
      foreach (hit_data[plane])
        hit_data[plane] = $urandom;
      hit_valid = 6'($urandom);
      trig_ready = 1'($urandom);
      s_axi_awaddr = 12'($urandom);
      s_axi_awprot = 3'($urandom);
      s_axi_awvalid = 1'($urandom);
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
      s_axi_wvalid = 1'($urandom);
      s_axi_bready = 1'($urandom);
      s_axi_araddr = 12'($urandom);
      s_axi_arprot = 3'($urandom);
      s_axi_arvalid = 1'($urandom);
      s_axi_rready = 1'($urandom);
      scan_in = 16'($urandom);
    end
  endtask

  task automatic drive_idle_inputs();
    hit_data = '0;
    hit_valid = '0;
    trig_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_in = '0;
  endtask

  // Unknown data bits
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  // Reset, release and run
  // Outputs are judged at the falling edge of clk, and inputs change there.
  initial begin
    int unknown_cycles[CONTROLS];
    int wrong_cycles[CONTROLS];
    int first[CONTROLS];
    int held_until[CONTROLS];
    int still_unknown;
    int failed;

    if (!$value$plusargs("inputs=%s", input_variant) || !(input_variant inside {"unknown", "random"})) begin
      $error("the input variant is missing, give +inputs=unknown or +inputs=random");
      $finish;
    end
    if (RELEASE_CYCLE % 2 != 0) begin
      $error("RELEASE_CYCLE %0d is odd, so the resets would rise between axi_clk edges", RELEASE_CYCLE);
      $finish;
    end

    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      wrong_cycles[index] = 0;
      first[index] = ON_AXI_CLK[index] ? AXI_FIRST : CORE_FIRST;
      held_until[index] = ON_AXI_CLK[index] ? AXI_HELD_UNTIL : CORE_HELD_UNTIL;
    end
    still_unknown = 0;
    failed = 0;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    drive_reset_inputs();

    for (int cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      @(negedge clk);

      if (cycle == FIRST_JUDGED - 1)
        for (int index = 0; index < CONTROLS; index++)
          if ($isunknown(control[index]))
            still_unknown++;

      for (int index = 0; index < CONTROLS; index++) begin
        if (cycle < first[index])
          continue;
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0)
            $error("%s is %b in clk cycle %0d, resets rise before cycle %0d",
                   control_names[index], control[index], cycle, RELEASE_CYCLE);
          unknown_cycles[index]++;
        end
        else if (cycle <= held_until[index] && control[index] !== RESET_VALUE[index]) begin
          if (wrong_cycles[index] == 0)
            $error("%s is %b in clk cycle %0d, still in reset up to cycle %0d with value %b",
                   control_names[index], control[index], cycle, held_until[index], RESET_VALUE[index]);
          wrong_cycles[index]++;
        end
      end

      if (cycle + 1 == RELEASE_CYCLE) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        drive_idle_inputs();
      end
      else if (cycle + 1 < RELEASE_CYCLE) begin
        drive_reset_inputs();
      end
    end

    $display("      inputs %s while the resets are held, idle from clk cycle %0d", input_variant, RELEASE_CYCLE);
    $display("      clk cycle %0d: %0d of %0d control outputs unknown, before the resets reach the registers",
             FIRST_JUDGED - 1, still_unknown, CONTROLS);
    $display("      clk outputs judged in clk cycles %0d to %0d, at their reset value up to cycle %0d",
             CORE_FIRST, LAST_CYCLE, CORE_HELD_UNTIL);
    $display("      axi_clk outputs judged in clk cycles %0d to %0d, at their reset value up to cycle %0d",
             AXI_FIRST, LAST_CYCLE, AXI_HELD_UNTIL);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0 || wrong_cycles[index] != 0) begin
        $display("FAIL  %s unknown in %0d and off its reset value in %0d of %0d cycles from clk cycle %0d",
                 control_names[index], unknown_cycles[index], wrong_cycles[index],
                 LAST_CYCLE - first[index] + 1, first[index]);
        failed++;
      end
    end
    $display("      data bits unknown at the end: trig_data %0d/64, s_axi_rdata %0d/32, s_axi_bresp %0d/2, s_axi_rresp %0d/2, scan_out %0d/16",
             unknown_bits(trig_data, 64), unknown_bits(s_axi_rdata, 32), unknown_bits(s_axi_bresp, 2),
             unknown_bits(s_axi_rresp, 2), unknown_bits(scan_out, 16));

    if (failed == 0)
      $display("PASS  %0d control outputs known and held in reset, inputs %s in reset", CONTROLS, input_variant);
    $finish;
  end

endmodule
