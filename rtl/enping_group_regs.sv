// Group registers and counters behind the ring node's register bus. Each counter has its own
// clock gate, because most of them move far less often than every cycle.
module enping_group_regs
  import enping_group_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,
  output logic                    reg_err,

  output logic [1:0]              command,
  output logic                    command_clear,
  output logic [15:0]             holdoff,
  output logic [15:0]             wtr,
  output logic [15:0]             tick_period,
  output logic [15:0]             degrade_threshold,
  output logic [15:0]             degrade_window,
  output logic [13:0]             max_len,

  input  logic                    active,
  input  logic                    sf_wrk,
  input  logic                    sf_stb,
  input  logic                    sd_wrk,
  input  logic                    sd_stb,
  input  logic [2:0]              request,
  input  logic                    holdoff_running,
  input  logic                    wtr_running,
  input  logic                    catchup,
  input  logic                    gap_valid,
  input  logic [15:0]             gap_difference,
  input  logic                    gap_borrow,
  input  logic                    gap_equal,

  input  logic [2*COUNTERS-1:0]   count_inc,
  input  logic [EVENTS-2:0]       event_set,
  output logic                    attention
);

  logic write;
  logic clear_counters;

  assign write          = reg_req && reg_write;
  assign clear_counters = write && reg_addr == ADDR_CONTROL && reg_wdata[8];
  assign command_clear  = write && reg_addr == ADDR_CONTROL && reg_wdata[1:0] == COMMAND_CLEAR;

  // Configuration
  logic [31:0]       scratch_q;
  logic [EVENTS-1:0] attn_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q         <= 32'd0;
      command           <= COMMAND_CLEAR;
      holdoff           <= 16'd0;
      wtr               <= RESET_WTR;
      tick_period       <= RESET_TICK;
      degrade_threshold <= RESET_THRESHOLD;
      degrade_window    <= RESET_WINDOW;
      max_len           <= RESET_MAXLEN;
      attn_mask_q       <= RESET_ATTN_MASK;
    end else if (write) begin
      case (reg_addr)
        ADDR_SCRATCH:   scratch_q   <= reg_wdata;
        ADDR_CONTROL:   command     <= reg_wdata[1:0];
        ADDR_HOLDOFF:   holdoff     <= reg_wdata[15:0];
        ADDR_WTR:       wtr         <= reg_wdata[15:0];
        ADDR_TICK:      tick_period <= reg_wdata[15:0];
        ADDR_DEGRADE: begin
          degrade_threshold <= reg_wdata[15:0];
          degrade_window    <= reg_wdata[31:16];
        end
        ADDR_MAXLEN:    max_len     <= reg_wdata[13:0];
        ADDR_ATTN_MASK: attn_mask_q <= reg_wdata[EVENTS-1:0];
        default: ;
      endcase
    end
  end

  // Sticky events
  logic [EVENTS-2:0] events_q;
  logic [EVENTS-2:0] events_cleared;

  assign events_cleared = write && reg_addr == ADDR_EVENTS ? reg_wdata[EVENTS-2:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= (events_q & ~events_cleared) | event_set;
    end
  end

  assign attention = |(events_q & attn_mask_q[EVENTS-2:0]);

  // Switch gap
  logic [17:0] switch_gap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_gap_q <= 18'd0;
    end else if (gap_valid) begin
      switch_gap_q <= {gap_equal, gap_borrow, gap_difference};
    end
  end

  // Counters
  logic [31:0] counter_q [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [1:0]  increment;
    logic [32:0] sum;
    logic        counter_clk;
    logic [31:0] count_q;

    assign increment = count_inc[2*index +: 2];
    assign sum = {1'b0, count_q} + {31'd0, increment};

    enping_clock_gate u_gate (
      .clk       (clk),
      .enable    (increment != 2'd0 || clear_counters || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= 32'd0;
      end else if (clear_counters) begin
        count_q <= {30'd0, increment};
      end else begin
        count_q <= sum[32] ? 32'hFFFFFFFF : sum[31:0];
      end
    end

    assign counter_q[index] = count_q;
  end

  // Read
  logic [31:0] read_value;
  logic        read_missing;
  logic [7:0]  counter_offset;

  assign counter_offset = reg_addr - ADDR_COUNTERS;

  always_comb begin
    read_missing = 1'b0;
    read_value   = 32'd0;
    case (reg_addr)
      ADDR_ID:         read_value = {NODE_KIND_GROUP, 16'd0, GROUP_REVISION};
      ADDR_SCRATCH:    read_value = scratch_q;
      ADDR_CONTROL:    read_value = {30'd0, command};
      ADDR_HOLDOFF:    read_value = {16'd0, holdoff};
      ADDR_WTR:        read_value = {16'd0, wtr};
      ADDR_TICK:       read_value = {16'd0, tick_period};
      ADDR_DEGRADE:    read_value = {degrade_window, degrade_threshold};
      ADDR_MAXLEN:     read_value = {18'd0, max_len};
      ADDR_STATUS:     read_value = {21'd0, catchup, wtr_running, holdoff_running, request,
                                     sd_stb, sd_wrk, sf_stb, sf_wrk, active};
      ADDR_EVENTS:     read_value = {27'd0, 1'b0, events_q};
      ADDR_ATTN_MASK:  read_value = {27'd0, attn_mask_q};
      ADDR_SWITCH_GAP: read_value = {14'd0, switch_gap_q};
      default: begin
        if (reg_addr >= ADDR_COUNTERS && counter_offset < 8'(COUNTERS)) begin
          read_value = counter_q[counter_offset[3:0]];
        end else begin
          read_missing = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
      reg_err   <= 1'b0;
    end else if (reg_req) begin
      reg_rdata <= read_value;
      reg_err   <= read_missing;
    end
  end

endmodule
