// Output stage towards the serializer, flag words first
module trigger_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        flag_valid,
  input  logic [63:0] flag_data,
  output logic        flag_ready,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,

  output logic        trig_valid,
  output logic [63:0] trig_data,
  input  logic        trig_ready
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        take_ready;
  logic        incoming_valid;
  logic [63:0] incoming_data;
  logic        output_free;

  // trig_ready arrives late in the cycle, so it only steers the output and
  // skid registers. The sources see a ready that comes from a register.
  assign take_ready = !skid_valid;
  assign flag_ready = take_ready;
  assign word_ready = take_ready && !flag_valid;

  assign incoming_valid = take_ready && (flag_valid || word_valid);
  assign incoming_data = flag_valid ? flag_data : word_data;
  assign output_free = !trig_valid || trig_ready;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
    end
    else if (output_free) begin
      trig_valid <= skid_valid || incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (skid_valid || incoming_valid)) begin
      trig_data <= skid_valid ? skid_data : incoming_data;
    end
  end

  // skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end
    else if (output_free) begin
      skid_valid <= 1'b0;
    end
    else if (incoming_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && incoming_valid) begin
      skid_data <= incoming_data;
    end
  end

endmodule
