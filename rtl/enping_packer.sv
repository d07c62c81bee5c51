// Packer partition: four group FIFOs, the compaction crossbar and the packer's ring stop
module enping_packer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,
  input  logic         in0_valid,
  input  logic         in0_sop,
  input  logic         in0_eop,
  input  logic         in0_err,
  input  logic [4:0]   in0_bytes,
  input  logic [5:0]   in0_chan,
  input  logic [255:0] in0_data,
  output logic         in0_credit,
  input  logic         in1_valid,
  input  logic         in1_sop,
  input  logic         in1_eop,
  input  logic         in1_err,
  input  logic [4:0]   in1_bytes,
  input  logic [5:0]   in1_chan,
  input  logic [255:0] in1_data,
  output logic         in1_credit,
  input  logic         in2_valid,
  input  logic         in2_sop,
  input  logic         in2_eop,
  input  logic         in2_err,
  input  logic [4:0]   in2_bytes,
  input  logic [5:0]   in2_chan,
  input  logic [255:0] in2_data,
  output logic         in2_credit,
  input  logic         in3_valid,
  input  logic         in3_sop,
  input  logic         in3_eop,
  input  logic         in3_err,
  input  logic [4:0]   in3_bytes,
  input  logic [5:0]   in3_chan,
  input  logic [255:0] in3_data,
  output logic         in3_credit,
  input  logic [7:0]    ring_in,
  output logic [7:0]    ring_out,
  output logic [1023:0] eg_data,
  output logic [7:0]    eg_valid,
  output logic [7:0]    eg_sop,
  output logic [7:0]    eg_eop,
  output logic [7:0]    eg_err,
  output logic [31:0]   eg_bytes,
  output logic [47:0]   eg_chan,
  output logic [15:0]   eg_group,
  input  logic          eg_ready
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  logic core_rst_n;

  enping_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Group FIFOs
  logic [3:0]        group_empty;
  logic [3:0]        head_valid;
  logic [3:0]        head_sop;
  logic [3:0]        head_eop;
  logic [3:0]        head_err;
  logic [19:0]       head_bytes;
  logic [23:0]       head_chan;
  logic [1023:0]     head_data;

  enping_packer_fifo u_fifo0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in0_valid),
    .in_sop       (in0_sop),
    .in_eop       (in0_eop),
    .in_err       (in0_err),
    .in_bytes     (in0_bytes),
    .in_chan      (in0_chan),
    .in_data      (in0_data),
    .in_credit    (in0_credit),
    .eg_ready     (eg_ready),
    .egress_empty (group_empty[0]),
    .head_valid   (head_valid[0]),
    .head_sop     (head_sop[0]),
    .head_eop     (head_eop[0]),
    .head_err     (head_err[0]),
    .head_bytes   (head_bytes[4:0]),
    .head_chan    (head_chan[5:0]),
    .head_data    (head_data[255:0])
  );

  enping_packer_fifo u_fifo1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in1_valid),
    .in_sop       (in1_sop),
    .in_eop       (in1_eop),
    .in_err       (in1_err),
    .in_bytes     (in1_bytes),
    .in_chan      (in1_chan),
    .in_data      (in1_data),
    .in_credit    (in1_credit),
    .eg_ready     (eg_ready),
    .egress_empty (group_empty[1]),
    .head_valid   (head_valid[1]),
    .head_sop     (head_sop[1]),
    .head_eop     (head_eop[1]),
    .head_err     (head_err[1]),
    .head_bytes   (head_bytes[9:5]),
    .head_chan    (head_chan[11:6]),
    .head_data    (head_data[511:256])
  );

  enping_packer_fifo u_fifo2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in2_valid),
    .in_sop       (in2_sop),
    .in_eop       (in2_eop),
    .in_err       (in2_err),
    .in_bytes     (in2_bytes),
    .in_chan      (in2_chan),
    .in_data      (in2_data),
    .in_credit    (in2_credit),
    .eg_ready     (eg_ready),
    .egress_empty (group_empty[2]),
    .head_valid   (head_valid[2]),
    .head_sop     (head_sop[2]),
    .head_eop     (head_eop[2]),
    .head_err     (head_err[2]),
    .head_bytes   (head_bytes[14:10]),
    .head_chan    (head_chan[17:12]),
    .head_data    (head_data[767:512])
  );

  enping_packer_fifo u_fifo3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in3_valid),
    .in_sop       (in3_sop),
    .in_eop       (in3_eop),
    .in_err       (in3_err),
    .in_bytes     (in3_bytes),
    .in_chan      (in3_chan),
    .in_data      (in3_data),
    .in_credit    (in3_credit),
    .eg_ready     (eg_ready),
    .egress_empty (group_empty[3]),
    .head_valid   (head_valid[3]),
    .head_sop     (head_sop[3]),
    .head_eop     (head_eop[3]),
    .head_err     (head_err[3]),
    .head_bytes   (head_bytes[19:15]),
    .head_chan    (head_chan[23:18]),
    .head_data    (head_data[1023:768])
  );

  // Crossbar and egress register
  enping_packer_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_sop    (head_sop),
    .head_eop    (head_eop),
    .head_err    (head_err),
    .head_bytes  (head_bytes),
    .head_chan   (head_chan),
    .head_data   (head_data),
    .group_empty (group_empty),
    .eg_data     (eg_data),
    .eg_valid    (eg_valid),
    .eg_sop      (eg_sop),
    .eg_eop      (eg_eop),
    .eg_err      (eg_err),
    .eg_bytes    (eg_bytes),
    .eg_chan     (eg_chan),
    .eg_group    (eg_group),
    .eg_ready    (eg_ready)
  );

  // Ring stop and registers
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;

  enping_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .attention  (1'b0),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  enping_packer_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .word_accepted ({in3_valid, in2_valid, in1_valid, in0_valid})
  );

endmodule
