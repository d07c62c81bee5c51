// Compaction crossbar from the four FIFO heads to the eight egress segments. The first stage takes
// every present head, counts its segments (one for an EOP word of at most 16 bytes, else two) and
// turns the prefix counts into a one-hot select for each output segment. The second stage is a
// plain AND-OR of the candidate segments into the egress register. Both stages and the FIFO pops
// move together when eg_ready is high or the egress register is empty. Each segment slice, and the
// select register, keeps its own copy of that empty state beside its clock gate, so eg_ready
// reaches every gate and pop through a single gate and never waits for a flop at the far end of
// the packer.
module enping_packer_xbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    head_valid,
  input  logic [3:0]    head_sop,
  input  logic [3:0]    head_eop,
  input  logic [3:0]    head_err,
  input  logic [19:0]   head_bytes,
  input  logic [23:0]   head_chan,
  input  logic [1023:0] head_data,
  output logic [3:0]    group_empty,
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

  // Segment counts and prefix sums
  logic [3:0]  short_word;
  logic [3:0]  present_low;
  logic [3:0]  present_high;
  logic [11:0] prefix;

  always_comb begin
    logic [2:0] running;
    running = 3'd0;
    for (int g = 0; g < 4; g++) begin
      short_word[g]    = head_eop[g] && !head_bytes[5*g+4];
      present_low[g]   = head_valid[g];
      present_high[g]  = head_valid[g] && !short_word[g];
      prefix[3*g +: 3] = running;
      running          = running + {2'd0, present_low[g]} + {2'd0, present_high[g]};
    end
  end

  // Segment j of group g is candidate 2g + j. Output segment s can take it only when
  // j <= s <= 2g + j, which leaves 32 of the 64 selects.
  logic [63:0] select_next;

  always_comb begin
    select_next = '0;
    for (int s = 0; s < 8; s++) begin
      for (int g = 0; g < 4; g++) begin
        if (s <= 2 * g) begin
          select_next[8*s + 2*g] = present_low[g] && prefix[3*g +: 3] == 3'(s);
        end
        if (s >= 1 && s <= 2 * g + 1) begin
          select_next[8*s + 2*g + 1] = present_high[g] && prefix[3*g +: 3] == 3'(s - 1);
        end
      end
    end
  end

  // Crossbar stage register
  logic [63:0]   select;
  logic [1023:0] stage_data;
  logic [23:0]   stage_chan;
  logic [3:0]    stage_sop;
  logic [7:0]    stage_eop;
  logic [7:0]    stage_err;
  logic [31:0]   stage_bytes;
  logic [7:0]    slice_empty;
  logic          select_clk;
  logic          select_staged;
  logic          select_empty;

  // The select register is shared by all slices, because every select depends on every head. It
  // keeps its own copy of the empty state, as the slices do.
  enping_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (eg_ready || select_empty || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      select        <= '0;
      select_staged <= 1'b0;
      select_empty  <= 1'b1;
    end else begin
      select        <= select_next;
      select_staged <= |head_valid;
      select_empty  <= !select_staged;
    end
  end

  // Group g's FIFO and stage sit under segments 2g and 2g + 1 and use slice 2g's copy.
  for (genvar g = 0; g < 4; g++) begin : gen_group_empty
    assign group_empty[g] = slice_empty[2*g];
  end

  for (genvar g = 0; g < 4; g++) begin : gen_stage
    logic         stage_clk;
    logic [255:0] data;
    logic [5:0]   chan;
    logic         sop;
    logic [1:0]   eop;
    logic [1:0]   err;
    logic [7:0]   bytes;

    enping_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (head_valid[g] && (eg_ready || group_empty[g])),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data       <= head_data[256*g +: 256];
      chan       <= head_chan[6*g +: 6];
      sop        <= head_sop[g];
      eop[0]     <= short_word[g];
      eop[1]     <= head_eop[g];
      err[0]     <= short_word[g] && head_err[g];
      err[1]     <= head_eop[g] && head_err[g];
      bytes[3:0] <= short_word[g] ? head_bytes[5*g +: 4] : 4'd15;
      bytes[7:4] <= head_eop[g] ? head_bytes[5*g +: 4] : 4'd15;
    end

    assign stage_data[256*g +: 256] = data;
    assign stage_chan[6*g +: 6]     = chan;
    assign stage_sop[g]             = sop;
    assign stage_eop[2*g +: 2]      = eop;
    assign stage_err[2*g +: 2]      = err;
    assign stage_bytes[8*g +: 8]    = bytes;
  end

  // Segment selection and egress register, one clock gate per segment slice
  for (genvar s = 0; s < 8; s++) begin : gen_egress
    logic [127:0] segment_data;
    logic         segment_valid;
    logic         segment_sop;
    logic         segment_eop;
    logic         segment_err;
    logic [3:0]   segment_bytes;
    logic [5:0]   segment_chan;
    logic [1:0]   segment_group;

    always_comb begin
      segment_data  = '0;
      segment_valid = 1'b0;
      segment_sop   = 1'b0;
      segment_eop   = 1'b0;
      segment_err   = 1'b0;
      segment_bytes = '0;
      segment_chan  = '0;
      segment_group = '0;
      for (int g = 0; g < 4; g++) begin
        for (int j = 0; j < 2; j++) begin
          if (j <= s && s <= 2 * g + j && select[8*s + 2*g + j]) begin
            segment_data  = segment_data | stage_data[128*(2*g + j) +: 128];
            segment_valid = 1'b1;
            segment_sop   = segment_sop | (j == 0 && stage_sop[g]);
            segment_eop   = segment_eop | stage_eop[2*g + j];
            segment_err   = segment_err | stage_err[2*g + j];
            segment_bytes = segment_bytes | stage_bytes[4*(2*g + j) +: 4];
            segment_chan  = segment_chan | stage_chan[6*g +: 6];
            segment_group = segment_group | 2'(g);
          end
        end
      end
    end

    // Egress register
    // staged and empty follow segment 0, which is valid exactly when some group is staged, so every
    // slice's empty equals !eg_valid[0].
    logic         slice_clk;
    logic         staged;
    logic         empty;
    logic         valid;
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic         err;
    logic [3:0]   bytes;
    logic [5:0]   chan;
    logic [1:0]   group;

    enping_clock_gate u_slice_gate (
      .clk       (clk),
      .enable    (eg_ready || empty || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        staged <= 1'b0;
        empty  <= 1'b1;
        valid  <= 1'b0;
      end else begin
        staged <= |head_valid;
        empty  <= !staged;
        valid  <= segment_valid;
      end
    end

    always_ff @(posedge slice_clk) begin
      data  <= segment_data;
      sop   <= segment_sop;
      eop   <= segment_eop;
      err   <= segment_err;
      bytes <= segment_bytes;
      chan  <= segment_chan;
      group <= segment_group;
    end

    assign slice_empty[s]        = empty;
    assign eg_valid[s]           = valid;
    assign eg_data[128*s +: 128] = data;
    assign eg_sop[s]             = sop;
    assign eg_eop[s]             = eop;
    assign eg_err[s]             = err;
    assign eg_bytes[4*s +: 4]    = bytes;
    assign eg_chan[6*s +: 6]     = chan;
    assign eg_group[2*s +: 2]    = group;
  end

endmodule
