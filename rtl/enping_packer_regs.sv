// Packer register block on the ring node's register bus
module enping_packer_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  input  logic [7:0]  eg_valid,
  input  logic        eg_ready,
  input  logic [3:0]  word_accepted
);

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH   = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h02;
  localparam logic [7:0] ADDRESS_SEGMENTS  = 8'h10;
  localparam logic [7:0] ADDRESS_STALLS    = 8'h11;
  localparam logic [7:0] ADDRESS_ACCEPTED0 = 8'h12;
  localparam logic [7:0] ADDRESS_ACCEPTED3 = 8'h15;

  localparam logic [31:0] IDENTITY = {8'h50, 16'h0000, 8'h00};

  // Carry-select on the upper 28 bits, so the incrementer runs beside the low nibble's add
  // instead of after it.
  function automatic logic [31:0] saturate_add(input logic [31:0] value, input logic [3:0] increment);
    logic [4:0]  low;
    logic [27:0] high_plus;
    logic        high_full;
    low       = {1'b0, value[3:0]} + {1'b0, increment};
    high_plus = value[31:4] + 28'd1;
    high_full = &value[31:4];
    if (low[4] && high_full) begin
      return 32'hFFFF_FFFF;
    end
    return {low[4] ? high_plus : value[31:4], low[3:0]};
  endfunction

  // Events
  // eg_ready and eg_valid are registered before any logic, so eg_ready goes straight into a flop
  // here. The counts trail the bus by two cycles.
  logic       ready_q;
  logic [7:0] valid_q;
  logic [3:0] segments_event;
  logic       stall_event;
  logic [3:0] accepted_event;
  logic [3:0] segments_now;

  always_comb begin
    segments_now = 4'd0;
    for (int s = 0; s < 8; s++) begin
      segments_now = segments_now + {3'd0, valid_q[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      valid_q        <= 8'd0;
      segments_event <= 4'd0;
      stall_event    <= 1'b0;
      accepted_event <= 4'd0;
    end else begin
      ready_q        <= eg_ready;
      valid_q        <= eg_valid;
      segments_event <= ready_q ? segments_now : 4'd0;
      stall_event    <= valid_q[0] && !ready_q;
      accepted_event <= word_accepted;
    end
  end

  // Software registers
  logic [31:0] scratch;
  logic        clear_counters;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch        <= 32'd0;
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= reg_req && reg_write && reg_addr == ADDRESS_CONTROL && reg_wdata[8];
      if (reg_req && reg_write && reg_addr == ADDRESS_SCRATCH) begin
        scratch <= reg_wdata;
      end
    end
  end

  // Counters
  logic [31:0]      segments_count;
  logic [31:0]      stalls_count;
  logic [31:0]      accepted_count [4];

  // An event in the clearing cycle is counted, so a clear loads the event instead of zero. The
  // clear is the last mux, to keep it off the adder's carry path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segments_count <= 32'd0;
      stalls_count   <= 32'd0;
      for (int g = 0; g < 4; g++) begin
        accepted_count[g] <= 32'd0;
      end
    end else if (clear_counters) begin
      segments_count <= {28'd0, segments_event};
      stalls_count   <= {31'd0, stall_event};
      for (int g = 0; g < 4; g++) begin
        accepted_count[g] <= {31'd0, accepted_event[g]};
      end
    end else begin
      segments_count <= saturate_add(segments_count, segments_event);
      stalls_count   <= saturate_add(stalls_count, {3'd0, stall_event});
      for (int g = 0; g < 4; g++) begin
        accepted_count[g] <= saturate_add(accepted_count[g], {3'd0, accepted_event[g]});
      end
    end
  end

  // Read answer
  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_err   <= 1'b0;
      reg_rdata <= 32'd0;
      case (reg_addr)
        ADDRESS_ID:       reg_rdata <= IDENTITY;
        ADDRESS_SCRATCH:  reg_rdata <= scratch;
        ADDRESS_CONTROL:  reg_rdata <= 32'd0;
        ADDRESS_SEGMENTS: reg_rdata <= segments_count;
        ADDRESS_STALLS:   reg_rdata <= stalls_count;
        default: begin
          if (reg_addr >= ADDRESS_ACCEPTED0 && reg_addr <= ADDRESS_ACCEPTED3) begin
            reg_rdata <= accepted_count[reg_addr[1:0] - 2'd2];
          end else begin
            reg_err <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
