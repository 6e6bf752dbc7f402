// Grant traces of the arbiter and of the reference model, beside the top-level testbench
module grant_trace;
  import pot_model_pkg::*;

  localparam int LANES = pot_pkg::LANES;

  logic [LANES-1:0] grant;
  logic [LANES-1:0] top;
  logic held;
  logic last;
  logic credit;

  // Probes
  // A flat netlist keeps the arbiter's nets under escaped names, one per bit,
  // and the fitter's credit only as its register's output.
`ifdef NETLIST
  if (LANES != 6) begin : g_lanes
    initial $fatal(1, "grant_trace: the netlist probes list 6 lanes, the design has %0d", LANES);
  end

  assign grant = {pot_trigger_tb.dut.\u_arbiter.grant_vec[5] , pot_trigger_tb.dut.\u_arbiter.grant_vec[4] ,
                  pot_trigger_tb.dut.\u_arbiter.grant_vec[3] , pot_trigger_tb.dut.\u_arbiter.grant_vec[2] ,
                  pot_trigger_tb.dut.\u_arbiter.grant_vec[1] , pot_trigger_tb.dut.\u_arbiter.grant_vec[0] };
  assign top = {pot_trigger_tb.dut.\u_arbiter.top_vec[5] , pot_trigger_tb.dut.\u_arbiter.top_vec[4] ,
                pot_trigger_tb.dut.\u_arbiter.top_vec[3] , pot_trigger_tb.dut.\u_arbiter.top_vec[2] ,
                pot_trigger_tb.dut.\u_arbiter.top_vec[1] , pot_trigger_tb.dut.\u_arbiter.top_vec[0] };
  assign held = pot_trigger_tb.dut.\u_arbiter.held ;
  assign last = pot_trigger_tb.dut.\u_arbiter.info[0] ;
  assign credit = pot_trigger_tb.dut.\u_fitter.fit_credit$_DFF_PN0_ .Q;
`else
  assign grant = pot_trigger_tb.dut.u_arbiter.grant_vec;
  assign top = pot_trigger_tb.dut.u_arbiter.top_vec;
  assign held = pot_trigger_tb.dut.u_arbiter.held;
  assign last = pot_trigger_tb.dut.u_arbiter.info.last;
  assign credit = pot_trigger_tb.dut.u_arbiter.fit_credit;
`endif

  int dut_file;
  int model_file;
  int dut_lines;
  int model_lines;
  int events;
  int pass;
  int cycle;
  int pass_grants;
  bit event_granted;
  bit event_over;
  logic held_before;

  initial begin
    string path;
    dut_file = 0;
    model_file = 0;
    dut_lines = 0;
    model_lines = 0;
    events = 0;
    pass = 0;
    cycle = 0;
    pass_grants = 0;
    event_granted = 1'b0;
    event_over = 1'b1;
    held_before = 1'b0;
    if ($value$plusargs("grant_trace=%s", path)) begin
      dut_file = $fopen(path, "w");
      if (dut_file == 0)
        $fatal(1, "grant_trace: can't write %s", path);
    end
    if ($value$plusargs("model_trace=%s", path)) begin
      model_file = $fopen(path, "w");
      if (model_file == 0)
        $fatal(1, "grant_trace: can't write %s", path);
    end
  end

  // A one-hot vector gives its lane, and anything else its bits, so that it
  // never matches a model line.
  function automatic string lane_text(logic [LANES-1:0] vector);
    if (!$isunknown(vector) && $onehot(vector))
      for (int lane = 0; lane < LANES; lane++)
        if (vector[lane])
          return $sformatf("%0d", lane);
    return $sformatf("%b", vector);
  endfunction

  function automatic string count_text(logic [LANES-1:0] vector);
    if ($isunknown(vector))
      return $sformatf("%b", vector);
    return $sformatf("%0d", $countones(vector));
  endfunction

  // DUT grants
  // Sampled on the falling edge, when the registers and the loop have
  // settled. A pass starts where held rises, and an event with the pass after
  // one marked last. The cycle of a grant counts the cycles with fitter
  // credit since the pass's first grant.
  always @(negedge pot_trigger_tb.clk) begin
    if (dut_file != 0 && pot_trigger_tb.core_reset_seen && pot_trigger_tb.rst_n) begin
      if (held === 1'b1 && held_before !== 1'b1) begin
        if (event_over) begin
          event_granted = 1'b0;
          pass = 0;
        end else begin
          pass++;
        end
        event_over = last !== 1'b0;
        pass_grants = 0;
      end
      held_before = held;
      if (pass_grants > 0 && credit !== 1'b0)
        cycle++;
      if (grant !== '0) begin
        if (!event_granted) begin
          event_granted = 1'b1;
          events++;
        end
        if (pass_grants == 0)
          cycle = 0;
        $fdisplay(dut_file, "event %0d pass %0d cycle %0d lane %s tied %s", events - 1, pass, cycle, lane_text(grant),
                  count_text(top));
        dut_lines++;
        pass_grants++;
      end
    end
  end

  // Model grants
  function automatic void write_model_grants();
    grant_record_t record;
    if (model_file == 0 || pot_trigger_tb.model == null)
      return;
    while (pot_trigger_tb.model.grant_log.size() != 0) begin
      record = pot_trigger_tb.model.grant_log.pop_front();
      $fdisplay(model_file, "event %0d pass %0d cycle %0d lane %0d tied %0d", record.event_number, record.pass,
                record.cycle, record.lane, record.tied);
      model_lines++;
    end
  endfunction

  always @(negedge pot_trigger_tb.clk)
    write_model_grants();

  final begin
    write_model_grants();
    if (dut_file != 0) begin
      $fclose(dut_file);
      $display("grant trace: %0d grants of the arbiter", dut_lines);
    end
    if (model_file != 0) begin
      $fclose(model_file);
      $display("model trace: %0d grants of the model", model_lines);
    end
  end

endmodule
