// Eight-word input FIFO of one group, with one credit returned per pop
module enping_packer_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_err,
  input  logic [4:0]   in_bytes,
  input  logic [5:0]   in_chan,
  input  logic [255:0] in_data,
  output logic         in_credit,
  input  logic         advance,
  output logic         head_valid,
  output logic         head_sop,
  output logic         head_eop,
  output logic         head_err,
  output logic [4:0]   head_bytes,
  output logic [5:0]   head_chan,
  output logic [255:0] head_data
);

  localparam int DEPTH = 8;
  localparam int WORD_BITS = 270;

  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic                 pop;
  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] entry_word [DEPTH];

  assign in_word = {in_sop, in_eop, in_err, in_bytes, in_chan, in_data};

  // Pointers and credit
  assign head_valid = write_pointer != read_pointer;
  assign pop        = advance && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      in_credit     <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      in_credit <= pop;
    end
  end

  // Storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    enping_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_pointer[2:0] == index[2:0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_word;
    end

    assign entry_word[index] = word;
  end

  // Head read
  assign head_word = entry_word[read_pointer[2:0]];
  assign {head_sop, head_eop, head_err, head_bytes, head_chan, head_data} = head_word;

endmodule
