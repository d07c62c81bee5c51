// Four-state check that no control output of the top is unknown after reset
`timescale 1ns/1ps

module enping_xcheck_tb;

  reg clk = 0;
  reg ring_clk = 0;
  reg rst_n = 0;
  reg ring_rst_n = 0;
  // The traffic manager may hold ready low through the reset.
  reg eg_ready = 0;
  reg [7:0] ring_in = 8'h00;

  always #0.4445 clk = ~clk;
  initial #3.3 forever #5 ring_clk = ~ring_clk;

  // Link inputs
  // Control bits are driven, the data fields stay unknown while the links idle.
  reg [3:0] wrk_valid = 0, wrk_sop = 0, wrk_eop = 0;
  reg [3:0] stb_valid = 0, stb_sop = 0, stb_eop = 0;
  reg [255:0] wrk_data [0:3];
  reg [255:0] stb_data [0:3];
  reg [4:0] wrk_bytes [0:3];
  reg [4:0] stb_bytes [0:3];
  reg [5:0] wrk_chan [0:3];
  reg [5:0] stb_chan [0:3];
  reg [3:0] wrk_crc24_err = 4'bx, stb_crc24_err = 4'bx;
  reg [7:0] lane_up = 8'hFF;

  wire [1023:0] eg_data;
  wire [7:0] eg_valid, eg_sop, eg_eop, eg_err;
  wire [31:0] eg_bytes;
  wire [47:0] eg_chan;
  wire [15:0] eg_group;
  wire [7:0] ring_out;
  wire [51:0] scan_out;

  integer link;
  initial
    for (link = 0; link < 4; link = link + 1) begin
      wrk_data[link] = 256'bx;
      stb_data[link] = 256'bx;
      wrk_bytes[link] = 5'bx;
      stb_bytes[link] = 5'bx;
      wrk_chan[link] = 6'bx;
      stb_chan[link] = 6'bx;
    end

  enping_top dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(52'bx), .scan_out(scan_out),
    .wrk0_valid(wrk_valid[0]), .wrk0_sop(wrk_sop[0]), .wrk0_eop(wrk_eop[0]), .wrk0_bytes(wrk_bytes[0]),
    .wrk0_chan(wrk_chan[0]), .wrk0_crc24_err(wrk_crc24_err[0]), .wrk0_data(wrk_data[0]),
    .wrk1_valid(wrk_valid[1]), .wrk1_sop(wrk_sop[1]), .wrk1_eop(wrk_eop[1]), .wrk1_bytes(wrk_bytes[1]),
    .wrk1_chan(wrk_chan[1]), .wrk1_crc24_err(wrk_crc24_err[1]), .wrk1_data(wrk_data[1]),
    .wrk2_valid(wrk_valid[2]), .wrk2_sop(wrk_sop[2]), .wrk2_eop(wrk_eop[2]), .wrk2_bytes(wrk_bytes[2]),
    .wrk2_chan(wrk_chan[2]), .wrk2_crc24_err(wrk_crc24_err[2]), .wrk2_data(wrk_data[2]),
    .wrk3_valid(wrk_valid[3]), .wrk3_sop(wrk_sop[3]), .wrk3_eop(wrk_eop[3]), .wrk3_bytes(wrk_bytes[3]),
    .wrk3_chan(wrk_chan[3]), .wrk3_crc24_err(wrk_crc24_err[3]), .wrk3_data(wrk_data[3]),
    .stb0_valid(stb_valid[0]), .stb0_sop(stb_sop[0]), .stb0_eop(stb_eop[0]), .stb0_bytes(stb_bytes[0]),
    .stb0_chan(stb_chan[0]), .stb0_crc24_err(stb_crc24_err[0]), .stb0_data(stb_data[0]),
    .stb1_valid(stb_valid[1]), .stb1_sop(stb_sop[1]), .stb1_eop(stb_eop[1]), .stb1_bytes(stb_bytes[1]),
    .stb1_chan(stb_chan[1]), .stb1_crc24_err(stb_crc24_err[1]), .stb1_data(stb_data[1]),
    .stb2_valid(stb_valid[2]), .stb2_sop(stb_sop[2]), .stb2_eop(stb_eop[2]), .stb2_bytes(stb_bytes[2]),
    .stb2_chan(stb_chan[2]), .stb2_crc24_err(stb_crc24_err[2]), .stb2_data(stb_data[2]),
    .stb3_valid(stb_valid[3]), .stb3_sop(stb_sop[3]), .stb3_eop(stb_eop[3]), .stb3_bytes(stb_bytes[3]),
    .stb3_chan(stb_chan[3]), .stb3_crc24_err(stb_crc24_err[3]), .stb3_data(stb_data[3]),
    .wrk0_lane_up(lane_up), .wrk1_lane_up(lane_up), .wrk2_lane_up(lane_up), .wrk3_lane_up(lane_up),
    .stb0_lane_up(lane_up), .stb1_lane_up(lane_up), .stb2_lane_up(lane_up), .stb3_lane_up(lane_up),
    .eg_data(eg_data), .eg_valid(eg_valid), .eg_sop(eg_sop), .eg_eop(eg_eop), .eg_err(eg_err),
    .eg_bytes(eg_bytes), .eg_chan(eg_chan), .eg_group(eg_group), .eg_ready(eg_ready),
    .ring_in(ring_in), .ring_out(ring_out)
  );

  // Checks
  // Core outputs are checked from eight clk cycles into the reset, and ring_out from four ring_clk cycles into it.
  reg core_checked = 0;
  reg ring_checked = 0;
  integer core_cycles = 0;
  integer unknown = 0;
  integer segments = 0;
  integer segment;

  task report(input [8*12-1:0] name, input [63:0] value);
    begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("xcheck: %0t %0s = %b", $realtime, name, value);
    end
  endtask

  // Clock gates whose enable is unknown at a rising clock, counted once both domains are in reset
  task unknown_enable;
    begin
      if (ring_checked) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("xcheck: %0t unknown clock-gate enable", $realtime);
      end
    end
  endtask

  always @(negedge clk)
    if (core_checked) begin
      core_cycles = core_cycles + 1;
      if (^eg_valid === 1'bx) report("eg_valid", eg_valid);
      if (^eg_sop === 1'bx) report("eg_sop", eg_sop);
      if (^eg_eop === 1'bx) report("eg_eop", eg_eop);
      if (^eg_err === 1'bx) report("eg_err", eg_err);
      if (^scan_out === 1'bx) report("scan_out", scan_out);
      if (^dut.group_credit === 1'bx) report("credits", dut.group_credit);
      if (^dut.group_valid === 1'bx) report("group_valid", dut.group_valid);
      if (eg_ready === 1'b1 && ^eg_valid !== 1'bx)
        for (segment = 0; segment < 8; segment = segment + 1)
          segments = segments + eg_valid[segment];
    end

  always @(negedge ring_clk)
    if (ring_checked && ^ring_out === 1'bx)
      report("ring_out", ring_out);

  // Random link traffic with known values once the core is out of reset
  integer seed = 7;
  reg traffic = 0;
  always @(posedge clk)
    if (traffic)
      for (link = 0; link < 4; link = link + 1) begin
        wrk_valid[link] <= $random(seed);
        wrk_sop[link] <= ($random(seed) & 7) == 0;
        wrk_eop[link] <= ($random(seed) & 7) == 0;
        wrk_bytes[link] <= $random(seed);
        wrk_chan[link] <= $random(seed) & 3;
        wrk_crc24_err[link] <= 0;
        wrk_data[link] <= {8{$random(seed)}};
        stb_valid[link] <= $random(seed);
        stb_sop[link] <= ($random(seed) & 7) == 0;
        stb_eop[link] <= ($random(seed) & 7) == 0;
        stb_bytes[link] <= $random(seed);
        stb_chan[link] <= $random(seed) & 3;
        stb_crc24_err[link] <= 0;
        stb_data[link] <= {8{$random(seed)}};
        eg_ready <= ($random(seed) & 3) != 0;
      end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (8) @(posedge clk);
    core_checked = 1;
    repeat (4) @(posedge ring_clk);
    ring_checked = 1;
    repeat (2) @(posedge ring_clk);
    @(negedge clk) rst_n = 1;
    @(negedge ring_clk) ring_rst_n = 1;
    repeat (200) @(posedge clk);
    traffic = 1;
    repeat (2000) @(posedge clk);
    if (unknown == 0)
      $display("PASS xcheck: no unknown control output in %0d clk cycles, %0d egress segments taken", core_cycles, segments);
    else
      $display("FAIL xcheck: %0d unknown control outputs in %0d clk cycles, %0d egress segments taken", unknown, core_cycles, segments);
    $finish;
  end

endmodule
