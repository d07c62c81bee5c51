// CRC32 fold of one link word, split into a data part and a register part
module enping_crc32
  import enping_pkg::*;
(
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic                   eop,
  input  logic [BYTES_WIDTH-1:0] bytes,
  input  logic [31:0]            state,
  output logic [31:0]            data_term,
  output logic [31:0]            state_term,
  output logic [31:0]            residue
);

  logic [DATA_WIDTH-1:0] masked;

  // Zero the tail of the EOP word
  assign masked = eop ? (data & crc32_byte_mask(bytes)) : data;

  // The next register is data_term ^ state_term. The two halves have no
  // common input, so a user may register data_term first and keep the
  // register loop down to the short state part.
  assign data_term = crc32_data_term(masked);
  assign state_term = crc32_state_term(state);

  assign residue = CRC32_EOP_RESIDUE[bytes];

endmodule
