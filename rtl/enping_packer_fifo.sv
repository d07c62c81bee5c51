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

  // The read side keeps a one-hot pointer and a count, so the head mux and head_valid need no
  // decode in the crossbar's select path.
  logic [2:0]           write_pointer;
  logic [DEPTH-1:0]     read_select;
  logic [3:0]           count;
  logic                 pop;
  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] entry_word [DEPTH];

  assign in_word = {in_sop, in_eop, in_err, in_bytes, in_chan, in_data};

  // Pointers and credit
  assign head_valid = count != 4'd0;
  assign pop        = advance && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_select   <= {{(DEPTH-1){1'b0}}, 1'b1};
      count         <= 4'd0;
      in_credit     <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (in_valid && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !in_valid) begin
        count <= count - 4'd1;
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
      .enable    (in_valid && write_pointer == index[2:0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_word;
    end

    assign entry_word[index] = word;
  end

  // Head read
  always_comb begin
    head_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_select[index]) begin
        head_word = head_word | entry_word[index];
      end
    end
  end

  assign {head_sop, head_eop, head_err, head_bytes, head_chan, head_data} = head_word;

endmodule
