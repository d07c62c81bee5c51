// Hand-made group partition with the ports that its functional constraints name
module enping_group (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode,
  wrk_valid, wrk_sop, wrk_eop, wrk_bytes, wrk_chan, wrk_crc24_err, wrk_data, wrk_lane_up,
  stb_valid, stb_sop, stb_eop, stb_bytes, stb_chan, stb_crc24_err, stb_data, stb_lane_up,
  out_valid, out_sop, out_eop, out_err, out_bytes, out_chan, out_data, out_credit,
  scan_in, scan_out, ring_in, ring_out);
  input clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode;
  input wrk_valid, wrk_sop, wrk_eop, wrk_bytes, wrk_chan, wrk_crc24_err, wrk_data, wrk_lane_up;
  input stb_valid, stb_sop, stb_eop, stb_bytes, stb_chan, stb_crc24_err, stb_data, stb_lane_up;
  output out_valid, out_sop, out_eop, out_err, out_bytes, out_chan, out_data;
  input out_credit;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input ring_in;
  output ring_out;
  wire clk_root, clk_west, clk_east, west_state, east_state, ring_state;
  wire [127:0] sram_data;

  // Clock tree
  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_L clock_west (.A(clk_root), .Y(clk_west));
  BUFx4_ASAP7_75t_L clock_east (.A(clk_root), .Y(clk_east));

  // Registers, two on each branch
  DFFHQNx1_ASAP7_75t_L west_reg0 (.CLK(clk_west), .D(wrk_valid), .QN(west_state));
  DFFHQNx1_ASAP7_75t_L west_reg1 (.CLK(clk_west), .D(west_state), .QN(out_valid));
  DFFHQNx1_ASAP7_75t_L east_reg0 (.CLK(clk_east), .D(stb_valid), .QN(east_state));
  DFFHQNx1_ASAP7_75t_L east_reg1 (.CLK(clk_east), .D(east_state), .QN(out_sop));

  // Memory tapped from the root, ahead of the registers
  fakeram_256x128 sram (.clk(clk_root), .rd_out(sram_data), .we_in(wrk_sop), .ce_in(stb_sop));

  // Ring node
  DFFHQNx1_ASAP7_75t_L ring_reg (.CLK(ring_clk), .D(ring_in), .QN(ring_state));
  BUFx2_ASAP7_75t_L ring_buffer (.A(ring_state), .Y(ring_out));
endmodule
