// Chip top: link retiming, lane-status fan-in, the head of the register ring and the five partitions
module enping_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [51:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [51:0]   scan_out,
  input  logic          wrk0_valid,
  input  logic          wrk0_sop,
  input  logic          wrk0_eop,
  input  logic [4:0]    wrk0_bytes,
  input  logic [5:0]    wrk0_chan,
  input  logic          wrk0_crc24_err,
  input  logic [255:0]  wrk0_data,
  input  logic          wrk1_valid,
  input  logic          wrk1_sop,
  input  logic          wrk1_eop,
  input  logic [4:0]    wrk1_bytes,
  input  logic [5:0]    wrk1_chan,
  input  logic          wrk1_crc24_err,
  input  logic [255:0]  wrk1_data,
  input  logic          wrk2_valid,
  input  logic          wrk2_sop,
  input  logic          wrk2_eop,
  input  logic [4:0]    wrk2_bytes,
  input  logic [5:0]    wrk2_chan,
  input  logic          wrk2_crc24_err,
  input  logic [255:0]  wrk2_data,
  input  logic          wrk3_valid,
  input  logic          wrk3_sop,
  input  logic          wrk3_eop,
  input  logic [4:0]    wrk3_bytes,
  input  logic [5:0]    wrk3_chan,
  input  logic          wrk3_crc24_err,
  input  logic [255:0]  wrk3_data,
  input  logic          stb0_valid,
  input  logic          stb0_sop,
  input  logic          stb0_eop,
  input  logic [4:0]    stb0_bytes,
  input  logic [5:0]    stb0_chan,
  input  logic          stb0_crc24_err,
  input  logic [255:0]  stb0_data,
  input  logic          stb1_valid,
  input  logic          stb1_sop,
  input  logic          stb1_eop,
  input  logic [4:0]    stb1_bytes,
  input  logic [5:0]    stb1_chan,
  input  logic          stb1_crc24_err,
  input  logic [255:0]  stb1_data,
  input  logic          stb2_valid,
  input  logic          stb2_sop,
  input  logic          stb2_eop,
  input  logic [4:0]    stb2_bytes,
  input  logic [5:0]    stb2_chan,
  input  logic          stb2_crc24_err,
  input  logic [255:0]  stb2_data,
  input  logic          stb3_valid,
  input  logic          stb3_sop,
  input  logic          stb3_eop,
  input  logic [4:0]    stb3_bytes,
  input  logic [5:0]    stb3_chan,
  input  logic          stb3_crc24_err,
  input  logic [255:0]  stb3_data,
  input  logic [7:0]    wrk0_lane_up,
  input  logic [7:0]    wrk1_lane_up,
  input  logic [7:0]    wrk2_lane_up,
  input  logic [7:0]    wrk3_lane_up,
  input  logic [7:0]    stb0_lane_up,
  input  logic [7:0]    stb1_lane_up,
  input  logic [7:0]    stb2_lane_up,
  input  logic [7:0]    stb3_lane_up,
  output logic [1023:0] eg_data,
  output logic [7:0]    eg_valid,
  output logic [7:0]    eg_sop,
  output logic [7:0]    eg_eop,
  output logic [7:0]    eg_err,
  output logic [31:0]   eg_bytes,
  output logic [47:0]   eg_chan,
  output logic [15:0]   eg_group,
  input  logic          eg_ready,
  input  logic [7:0]    ring_in,
  output logic [7:0]    ring_out
);

  // The top's own four chains are stitched after synthesis.
  assign scan_out[3:0] = '0;

  // Reset synchronizers
  logic core_rst_n;
  logic ring_reset_n;

  enping_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  enping_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Link and lane-status retiming
  logic [3:0]        wrk_valid_q;
  logic [3:0]        wrk_sop_q;
  logic [3:0]        wrk_eop_q;
  logic [3:0][4:0]   wrk_bytes_q;
  logic [3:0][5:0]   wrk_chan_q;
  logic [3:0]        wrk_crc24_err_q;
  logic [3:0][255:0] wrk_data_q;
  logic [3:0][7:0]   wrk_lane_up_q;

  logic [3:0]        stb_valid_q;
  logic [3:0]        stb_sop_q;
  logic [3:0]        stb_eop_q;
  logic [3:0][4:0]   stb_bytes_q;
  logic [3:0][5:0]   stb_chan_q;
  logic [3:0]        stb_crc24_err_q;
  logic [3:0][255:0] stb_data_q;
  logic [3:0][7:0]   stb_lane_up_q;

  // No reset here, because the links have no backpressure and words in a core reset are dropped in the group.
  always_ff @(posedge clk) begin
    wrk_valid_q <= {wrk3_valid, wrk2_valid, wrk1_valid, wrk0_valid};
    wrk_sop_q <= {wrk3_sop, wrk2_sop, wrk1_sop, wrk0_sop};
    wrk_eop_q <= {wrk3_eop, wrk2_eop, wrk1_eop, wrk0_eop};
    wrk_bytes_q <= {wrk3_bytes, wrk2_bytes, wrk1_bytes, wrk0_bytes};
    wrk_chan_q <= {wrk3_chan, wrk2_chan, wrk1_chan, wrk0_chan};
    wrk_crc24_err_q <= {wrk3_crc24_err, wrk2_crc24_err, wrk1_crc24_err, wrk0_crc24_err};
    wrk_data_q <= {wrk3_data, wrk2_data, wrk1_data, wrk0_data};
    wrk_lane_up_q <= {wrk3_lane_up, wrk2_lane_up, wrk1_lane_up, wrk0_lane_up};

    stb_valid_q <= {stb3_valid, stb2_valid, stb1_valid, stb0_valid};
    stb_sop_q <= {stb3_sop, stb2_sop, stb1_sop, stb0_sop};
    stb_eop_q <= {stb3_eop, stb2_eop, stb1_eop, stb0_eop};
    stb_bytes_q <= {stb3_bytes, stb2_bytes, stb1_bytes, stb0_bytes};
    stb_chan_q <= {stb3_chan, stb2_chan, stb1_chan, stb0_chan};
    stb_crc24_err_q <= {stb3_crc24_err, stb2_crc24_err, stb1_crc24_err, stb0_crc24_err};
    stb_data_q <= {stb3_data, stb2_data, stb1_data, stb0_data};
    stb_lane_up_q <= {stb3_lane_up, stb2_lane_up, stb1_lane_up, stb0_lane_up};
  end

  // Ring head
  logic [7:0]  head_ring_out;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;

  enping_ring_node u_head (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .ring_in    (ring_in),
    .ring_out   (head_ring_out),
    .attention  (1'b0),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  enping_top_regs u_top_regs (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err),
    .lane_wrk  (wrk_lane_up_q),
    .lane_stb  (stb_lane_up_q)
  );

  // Groups
  logic [3:0][7:0]   group_ring_out;
  logic [3:0]        group_valid;
  logic [3:0]        group_sop;
  logic [3:0]        group_eop;
  logic [3:0]        group_err;
  logic [3:0][4:0]   group_bytes;
  logic [3:0][5:0]   group_chan;
  logic [3:0][255:0] group_data;
  logic [3:0]        group_credit;

  enping_group u_group0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:4]),
    .scan_out      (scan_out[11:4]),
    .wrk_valid     (wrk_valid_q[0]),
    .wrk_sop       (wrk_sop_q[0]),
    .wrk_eop       (wrk_eop_q[0]),
    .wrk_crc24_err (wrk_crc24_err_q[0]),
    .wrk_bytes     (wrk_bytes_q[0]),
    .wrk_chan      (wrk_chan_q[0]),
    .wrk_data      (wrk_data_q[0]),
    .stb_valid     (stb_valid_q[0]),
    .stb_sop       (stb_sop_q[0]),
    .stb_eop       (stb_eop_q[0]),
    .stb_crc24_err (stb_crc24_err_q[0]),
    .stb_bytes     (stb_bytes_q[0]),
    .stb_chan      (stb_chan_q[0]),
    .stb_data      (stb_data_q[0]),
    .wrk_lane_up   (wrk_lane_up_q[0]),
    .stb_lane_up   (stb_lane_up_q[0]),
    .ring_in       (head_ring_out),
    .ring_out      (group_ring_out[0]),
    .out_valid     (group_valid[0]),
    .out_sop       (group_sop[0]),
    .out_eop       (group_eop[0]),
    .out_err       (group_err[0]),
    .out_bytes     (group_bytes[0]),
    .out_chan      (group_chan[0]),
    .out_data      (group_data[0]),
    .out_credit    (group_credit[0])
  );

  enping_group u_group1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:12]),
    .scan_out      (scan_out[19:12]),
    .wrk_valid     (wrk_valid_q[1]),
    .wrk_sop       (wrk_sop_q[1]),
    .wrk_eop       (wrk_eop_q[1]),
    .wrk_crc24_err (wrk_crc24_err_q[1]),
    .wrk_bytes     (wrk_bytes_q[1]),
    .wrk_chan      (wrk_chan_q[1]),
    .wrk_data      (wrk_data_q[1]),
    .stb_valid     (stb_valid_q[1]),
    .stb_sop       (stb_sop_q[1]),
    .stb_eop       (stb_eop_q[1]),
    .stb_crc24_err (stb_crc24_err_q[1]),
    .stb_bytes     (stb_bytes_q[1]),
    .stb_chan      (stb_chan_q[1]),
    .stb_data      (stb_data_q[1]),
    .wrk_lane_up   (wrk_lane_up_q[1]),
    .stb_lane_up   (stb_lane_up_q[1]),
    .ring_in       (group_ring_out[0]),
    .ring_out      (group_ring_out[1]),
    .out_valid     (group_valid[1]),
    .out_sop       (group_sop[1]),
    .out_eop       (group_eop[1]),
    .out_err       (group_err[1]),
    .out_bytes     (group_bytes[1]),
    .out_chan      (group_chan[1]),
    .out_data      (group_data[1]),
    .out_credit    (group_credit[1])
  );

  enping_group u_group2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:20]),
    .scan_out      (scan_out[27:20]),
    .wrk_valid     (wrk_valid_q[2]),
    .wrk_sop       (wrk_sop_q[2]),
    .wrk_eop       (wrk_eop_q[2]),
    .wrk_crc24_err (wrk_crc24_err_q[2]),
    .wrk_bytes     (wrk_bytes_q[2]),
    .wrk_chan      (wrk_chan_q[2]),
    .wrk_data      (wrk_data_q[2]),
    .stb_valid     (stb_valid_q[2]),
    .stb_sop       (stb_sop_q[2]),
    .stb_eop       (stb_eop_q[2]),
    .stb_crc24_err (stb_crc24_err_q[2]),
    .stb_bytes     (stb_bytes_q[2]),
    .stb_chan      (stb_chan_q[2]),
    .stb_data      (stb_data_q[2]),
    .wrk_lane_up   (wrk_lane_up_q[2]),
    .stb_lane_up   (stb_lane_up_q[2]),
    .ring_in       (group_ring_out[1]),
    .ring_out      (group_ring_out[2]),
    .out_valid     (group_valid[2]),
    .out_sop       (group_sop[2]),
    .out_eop       (group_eop[2]),
    .out_err       (group_err[2]),
    .out_bytes     (group_bytes[2]),
    .out_chan      (group_chan[2]),
    .out_data      (group_data[2]),
    .out_credit    (group_credit[2])
  );

  enping_group u_group3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:28]),
    .scan_out      (scan_out[35:28]),
    .wrk_valid     (wrk_valid_q[3]),
    .wrk_sop       (wrk_sop_q[3]),
    .wrk_eop       (wrk_eop_q[3]),
    .wrk_crc24_err (wrk_crc24_err_q[3]),
    .wrk_bytes     (wrk_bytes_q[3]),
    .wrk_chan      (wrk_chan_q[3]),
    .wrk_data      (wrk_data_q[3]),
    .stb_valid     (stb_valid_q[3]),
    .stb_sop       (stb_sop_q[3]),
    .stb_eop       (stb_eop_q[3]),
    .stb_crc24_err (stb_crc24_err_q[3]),
    .stb_bytes     (stb_bytes_q[3]),
    .stb_chan      (stb_chan_q[3]),
    .stb_data      (stb_data_q[3]),
    .wrk_lane_up   (wrk_lane_up_q[3]),
    .stb_lane_up   (stb_lane_up_q[3]),
    .ring_in       (group_ring_out[2]),
    .ring_out      (group_ring_out[3]),
    .out_valid     (group_valid[3]),
    .out_sop       (group_sop[3]),
    .out_eop       (group_eop[3]),
    .out_err       (group_err[3]),
    .out_bytes     (group_bytes[3]),
    .out_chan      (group_chan[3]),
    .out_data      (group_data[3]),
    .out_credit    (group_credit[3])
  );

  // Packer
  // A word's first half, which alone carries SOP, lands on slice 6 at the latest, so the packer holds its eg_sop[7] at
  // zero. The port takes its zero here instead, where the timer sees a constant, and the packer's pin is left unread.
  logic [7:0] packer_ring_out;
  logic [7:0] packer_sop;

  assign eg_sop = {1'b0, packer_sop[6:0]};

  enping_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[51:36]),
    .scan_out    (scan_out[51:36]),
    .in0_valid   (group_valid[0]),
    .in0_sop     (group_sop[0]),
    .in0_eop     (group_eop[0]),
    .in0_err     (group_err[0]),
    .in0_bytes   (group_bytes[0]),
    .in0_chan    (group_chan[0]),
    .in0_data    (group_data[0]),
    .in0_credit  (group_credit[0]),
    .in1_valid   (group_valid[1]),
    .in1_sop     (group_sop[1]),
    .in1_eop     (group_eop[1]),
    .in1_err     (group_err[1]),
    .in1_bytes   (group_bytes[1]),
    .in1_chan    (group_chan[1]),
    .in1_data    (group_data[1]),
    .in1_credit  (group_credit[1]),
    .in2_valid   (group_valid[2]),
    .in2_sop     (group_sop[2]),
    .in2_eop     (group_eop[2]),
    .in2_err     (group_err[2]),
    .in2_bytes   (group_bytes[2]),
    .in2_chan    (group_chan[2]),
    .in2_data    (group_data[2]),
    .in2_credit  (group_credit[2]),
    .in3_valid   (group_valid[3]),
    .in3_sop     (group_sop[3]),
    .in3_eop     (group_eop[3]),
    .in3_err     (group_err[3]),
    .in3_bytes   (group_bytes[3]),
    .in3_chan    (group_chan[3]),
    .in3_data    (group_data[3]),
    .in3_credit  (group_credit[3]),
    .ring_in     (group_ring_out[3]),
    .ring_out    (packer_ring_out),
    .eg_data     (eg_data),
    .eg_valid    (eg_valid),
    .eg_sop      (packer_sop),
    .eg_eop      (eg_eop),
    .eg_err      (eg_err),
    .eg_bytes    (eg_bytes),
    .eg_chan     (eg_chan),
    .eg_group    (eg_group),
    .eg_ready    (eg_ready)
  );

  // Ring return
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out <= 8'h00;
    end else begin
      ring_out <= packer_ring_out;
    end
  end

endmodule
