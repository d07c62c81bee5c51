// Register block of the ring head in the top
module enping_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  input  logic [31:0] lane_wrk,
  input  logic [31:0] lane_stb
);

  localparam logic [7:0] ADDRESS_ID       = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH  = 8'h01;
  localparam logic [7:0] ADDRESS_LANE_WRK = 8'h02;
  localparam logic [7:0] ADDRESS_LANE_STB = 8'h03;

  localparam logic [31:0] IDENTITY = {8'h48, 16'h0000, 8'h00};

  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (reg_req && reg_write && reg_addr == ADDRESS_SCRATCH) begin
      scratch <= reg_wdata;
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
        ADDRESS_LANE_WRK: reg_rdata <= lane_wrk;
        ADDRESS_LANE_STB: reg_rdata <= lane_stb;
        default:          reg_err   <= 1'b1;
      endcase
    end
  end

endmodule
