// CRC-32 of a flit payload as a fixed parity matrix.
module vmb_crc32
  import vmb_pkg::*;
(
  input  logic [PAYLOAD_W-1:0] payload,
  output logic [CRC_W-1:0]     crc
);

  localparam logic [CRC_W-1:0] POLYNOMIAL = 32'hEDB88320;

  localparam int TERM_W = PAYLOAD_W + 1;

  // The matrix comes from running the bit-serial reflected CRC on symbolic bits, so synthesis sees one
  // balanced parity tree per CRC bit. Row j holds CRC bit j, and its top column is the constant term, which
  // folds in the initial value and the final inversion. The rows sit in one flat vector because packed
  // array parameters are not supported by every simulator.
  function automatic logic [CRC_W*TERM_W-1:0] parity_matrix();
    logic [CRC_W*TERM_W-1:0] state;
    logic [TERM_W-1:0]       feedback;

    state = '0;
    for (int j = 0; j < CRC_W; j++) begin
      state[j * TERM_W + PAYLOAD_W] = 1'b1;
    end

    for (int i = 0; i < PAYLOAD_W; i++) begin
      feedback = state[0 +: TERM_W];
      feedback[i] = !feedback[i];
      for (int j = 0; j < CRC_W - 1; j++) begin
        state[j * TERM_W +: TERM_W] = state[(j + 1) * TERM_W +: TERM_W];
        if (POLYNOMIAL[j]) begin
          state[j * TERM_W +: TERM_W] = state[j * TERM_W +: TERM_W] ^ feedback;
        end
      end
      state[(CRC_W - 1) * TERM_W +: TERM_W] = POLYNOMIAL[CRC_W - 1] ? feedback : '0;
    end

    for (int j = 0; j < CRC_W; j++) begin
      state[j * TERM_W + PAYLOAD_W] = !state[j * TERM_W + PAYLOAD_W];
    end
    return state;
  endfunction

  localparam logic [CRC_W*TERM_W-1:0] MATRIX = parity_matrix();

  always_comb begin
    for (int j = 0; j < CRC_W; j++) begin
      crc[j] = ^(payload & MATRIX[j * TERM_W +: PAYLOAD_W]) ^ MATRIX[j * TERM_W + PAYLOAD_W];
    end
  end

endmodule
