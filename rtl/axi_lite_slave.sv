// The AXI4-Lite engine takes one access at a time and hands it to the
// configuration registers over a four-phase request and acknowledge. Ready
// outputs are raised only in answer to a valid, one channel at a time, and
// stay low while either reset is in effect or the core still shows an answer.
// Every request is answered by the configuration registers, which give
// SLVERR for an access that the core reset has overtaken.
module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_live,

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

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  logic   address_ready;
  logic   data_ready;
  logic   read_ready;
  logic   have_address;
  logic   have_data;
  logic   doomed;
  logic   answer_error;

  logic   allowed;
  logic   address_fire;
  logic   data_fire;
  logic   read_fire;
  logic   address_done;
  logic   data_done;
  logic   write_doomed;
  logic   response_fire;

  // core_live is the configuration registers' reset stage, a register on
  // axi_clk, so the ready outputs fall at the edge at which they take the
  // core reset.
  assign allowed = core_live && !ack;

  assign s_axi_awready = address_ready && core_live;
  assign s_axi_wready = data_ready && core_live;
  assign s_axi_arready = read_ready && core_live;

  assign address_fire = s_axi_awvalid && s_axi_awready;
  assign data_fire = s_axi_wvalid && s_axi_wready;
  assign read_fire = s_axi_arvalid && s_axi_arready;
  assign address_done = have_address || address_fire;
  assign data_done = have_data || data_fire;
  assign write_doomed = doomed || ((have_address || have_data) && !core_live);
  assign response_fire = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      read_ready <= 1'b0;
      have_address <= 1'b0;
      have_data <= 1'b0;
      doomed <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
      answer_error <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (allowed && (s_axi_awvalid || s_axi_wvalid)) begin
            state <= WRITE;
            address_ready <= s_axi_awvalid;
            data_ready <= s_axi_wvalid;
          end
          else if (allowed && s_axi_arvalid) begin
            state <= READ;
            read_ready <= 1'b1;
          end
        end

        WRITE: begin
          address_ready <= s_axi_awvalid && !address_done;
          data_ready <= s_axi_wvalid && !data_done;
          have_address <= address_done;
          have_data <= data_done;
          doomed <= write_doomed;
          if (address_done && data_done) begin
            have_address <= 1'b0;
            have_data <= 1'b0;
            state <= REQUEST;
            req <= !write_doomed;
            req_write <= 1'b1;
          end
        end

        READ: begin
          if (read_fire) begin
            read_ready <= 1'b0;
            state <= REQUEST;
            req <= 1'b1;
            req_write <= 1'b0;
          end
        end

        REQUEST: begin
          if (!req || ack) begin
            req <= 1'b0;
            answer_error <= doomed || ack_error;
            doomed <= 1'b0;
            state <= RESPOND;
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= !req_write;
          end
        end

        RESPOND: begin
          if (response_fire) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access fields
  always_ff @(posedge axi_clk) begin
    if (address_fire) begin
      req_addr <= s_axi_awaddr;
    end
    if (read_fire) begin
      req_addr <= s_axi_araddr;
    end
    if (data_fire) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (state == REQUEST && ack) begin
      s_axi_rdata <= ack_rdata;
    end
  end

  assign s_axi_bresp = answer_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp = answer_error ? RESP_SLVERR : RESP_OKAY;

  // protection bits carry nothing for this slave
  logic unused_prot;

  assign unused_prot = ^{s_axi_awprot, s_axi_arprot};

endmodule
