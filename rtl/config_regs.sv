// The configuration registers answer the AXI engine's four-phase requests on
// the core clock. Register accesses are answered in the next cycle, and
// coefficient accesses are passed to the line fitter, which serves them
// between its own reads. The handshake is cleared only when both resets are
// in effect. A core reset alone turns every answer still to come into an
// error, except that of a coefficient access that has already reached its
// SRAM. An AXI reset alone drops the request, and an access that the core has
// taken completes without an answer.
module config_regs
  import pot_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_rst_n,
  input  logic        core_live,

  input  logic        req,
  input  logic        req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output config_t     cfg,

  input  logic        count_event,
  input  logic        count_damaged,
  input  logic        count_track,
  input  logic        count_flag,
  input  logic [COUNT_W+2:0] count_unsearched,

  output logic        coef_req,
  output logic        coef_write,
  output logic [5:0]  coef_pattern,
  output logic [2:0]  coef_word,
  output logic [31:0] coef_wdata,
  output logic [3:0]  coef_wstrb,
  input  logic        coef_ack,
  input  logic        coef_busy,
  input  logic [31:0] coef_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    COEFFICIENT,
    ANSWER
  } state_t;

  state_t state;
  logic   abandoned;
  logic   answer_error;
  logic   register_answer;

  // settings
  logic [TOT_W-1:0]          tot_min;
  logic [2:0]                min_hits;
  logic [15:0]               seed_window;
  logic [31:0]               weights;
  logic [31:0]               window_x;
  logic [31:0]               window_y;
  logic [19:0]               event_hits;
  logic [19:0]               event_clusters;
  logic [31:0]               window_hits;
  logic [31:0]               window_clusters;
  logic [8:0]                shower_window;
  logic [ORBIT_W-1:0]        orbit_length;

  // counters
  logic [31:0] event_count;
  logic [31:0] damaged_count;
  logic [31:0] track_count;
  logic [31:0] unsearched_count;
  logic [31:0] flag_count;

  // decode
  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic [31:0] merged;
  logic        mapped;
  logic        writable;
  logic        coefficient;
  logic        start;

  assign byte_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};
  assign coefficient = req_addr[11];
  assign start = req && state == IDLE && !ack;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b1;
    case ({req_addr[11:2], 2'b00})
      REG_ID: begin
        read_value = BLOCK_ID;
        writable = 1'b0;
      end
      REG_CONTROL: begin
        read_value[3:0] = tot_min;
        read_value[10:8] = min_hits;
      end
      REG_SEED_WINDOW: read_value[15:0] = seed_window;
      REG_WEIGHTS: read_value = weights;
      REG_WINDOW_X: read_value = window_x;
      REG_WINDOW_Y: read_value = window_y;
      REG_EVENT_HITS: read_value[19:0] = event_hits;
      REG_EVENT_CLUSTERS: read_value[19:0] = event_clusters;
      REG_WINDOW_HITS: read_value = window_hits;
      REG_WINDOW_CLUSTERS: read_value = window_clusters;
      REG_SHOWER_WINDOW: begin
        read_value[8:0] = shower_window;
        read_value[27:16] = orbit_length;
      end
      REG_EVENT_COUNT: begin
        read_value = event_count;
        writable = 1'b0;
      end
      REG_DAMAGED_COUNT: begin
        read_value = damaged_count;
        writable = 1'b0;
      end
      REG_TRACK_COUNT: begin
        read_value = track_count;
        writable = 1'b0;
      end
      REG_UNSEARCHED_COUNT: begin
        read_value = unsearched_count;
        writable = 1'b0;
      end
      REG_FLAG_COUNT: begin
        read_value = flag_count;
        writable = 1'b0;
      end
      default: begin
        mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  assign merged = (read_value & ~byte_mask) | (req_wdata & byte_mask);

  // handshake
  logic register_write;
  logic register_error;
  logic coefficient_error;

  assign register_write = start && !coefficient && req_write && writable;
  assign register_error = req_write ? !writable : !mapped;
  assign coefficient_error = req_addr[4:3] == 2'b11;

  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
      ack <= 1'b0;
      answer_error <= 1'b0;
      register_answer <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (coefficient && !coefficient_error && core_live) begin
              abandoned <= 1'b0;
              state <= COEFFICIENT;
            end
            else begin
              ack <= 1'b1;
              answer_error <= coefficient ? coefficient_error || !core_live : register_error;
              register_answer <= !coefficient;
              state <= ANSWER;
            end
          end
        end

        // An access that the fitter has not issued when the core reset takes
        // effect is never issued and gets an error.
        COEFFICIENT: begin
          if (!req) begin
            abandoned <= 1'b1;
          end
          if (coef_ack || (!core_live && !coef_busy)) begin
            if (abandoned || !req) begin
              state <= IDLE;
            end
            else begin
              ack <= 1'b1;
              answer_error <= !coef_ack;
              register_answer <= 1'b0;
              state <= ANSWER;
            end
          end
        end

        ANSWER: begin
          if (!req) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A register access still waiting for the engine when the core reset takes
  // effect ends with an error, since the reset has undone it.
  assign ack_error = answer_error || (register_answer && !core_live);

  always_ff @(posedge clk) begin
    if (start) begin
      ack_rdata <= read_value;
    end
    if (state == COEFFICIENT && coef_ack) begin
      ack_rdata <= coef_rdata;
    end
  end

  // coefficient access
  assign coef_req = state == COEFFICIENT && core_live;

  always_ff @(posedge clk) begin
    if (start && coefficient) begin
      coef_write <= req_write;
      coef_pattern <= req_addr[10:5];
      coef_word <= req_addr[4:2];
      coef_wdata <= req_wdata;
      coef_wstrb <= req_wstrb;
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_min <= '0;
      min_hits <= 3'd2;
      seed_window <= 16'h4040;
      weights <= 32'hCD9A_6633;
      window_x <= 32'h1010_1010;
      window_y <= 32'h1010_1010;
      event_hits <= '0;
      event_clusters <= '0;
      window_hits <= '0;
      window_clusters <= '0;
      shower_window <= '0;
      orbit_length <= 12'(DEFAULT_ORBIT);
    end
    else if (register_write) begin
      case ({req_addr[11:2], 2'b00})
        REG_CONTROL: begin
          tot_min <= merged[3:0];
          min_hits <= merged[10:8];
        end
        REG_SEED_WINDOW: seed_window <= merged[15:0];
        REG_WEIGHTS: weights <= merged;
        REG_WINDOW_X: window_x <= merged;
        REG_WINDOW_Y: window_y <= merged;
        REG_EVENT_HITS: event_hits <= merged[19:0];
        REG_EVENT_CLUSTERS: event_clusters <= merged[19:0];
        REG_WINDOW_HITS: window_hits <= merged;
        REG_WINDOW_CLUSTERS: window_clusters <= merged;
        REG_SHOWER_WINDOW: begin
          shower_window <= merged[8:0];
          orbit_length <= merged[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    cfg.tot_min = tot_min;
    cfg.min_hits = min_hits;
    cfg.seed_x = seed_window[7:0];
    cfg.seed_y = seed_window[15:8];
    cfg.weight = weights;
    cfg.window_x = window_x;
    cfg.window_y = window_y;
    cfg.event_hits = event_hits;
    cfg.event_clusters = event_clusters;
    cfg.window_hits = window_hits;
    cfg.window_clusters = window_clusters;
    cfg.shower_window = shower_window;
    cfg.orbit_length = orbit_length;
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
      damaged_count <= '0;
      track_count <= '0;
      unsearched_count <= '0;
      flag_count <= '0;
    end
    else begin
      if (count_event) begin
        event_count <= event_count + 1'b1;
        unsearched_count <= unsearched_count + 32'(count_unsearched);
      end
      if (count_damaged) begin
        damaged_count <= damaged_count + 1'b1;
      end
      if (count_track) begin
        track_count <= track_count + 1'b1;
      end
      if (count_flag) begin
        flag_count <= flag_count + 1'b1;
      end
    end
  end

endmodule
