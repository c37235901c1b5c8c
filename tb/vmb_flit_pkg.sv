package vmb_flit_pkg;

  import vmb_pkg::*;

  typedef logic [FLIT_W-1:0] flit_t;
  typedef logic [PAYLOAD_W-1:0] payload_t;

  // CRC-32, reflected 0xEDB88320, over twelve payload bytes, byte 0 first
  function automatic logic [31:0] crc32(input payload_t payload);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < PAYLOAD_W / 8; i++) begin
      crc = crc ^ {24'd0, payload[8*i +: 8]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  function automatic flit_t seal(input payload_t payload);
    return {crc32(payload), payload};
  endfunction

  function automatic logic crc_good(input flit_t flit);
    return flit[FLIT_W-1:PAYLOAD_W] == crc32(flit[PAYLOAD_W-1:0]);
  endfunction

  // FIELDS
  function automatic logic [3:0] flit_type(input flit_t flit);
    return flit[F_TYPE_LO +: 4];
  endfunction

  function automatic logic [3:0] flit_sent(input flit_t flit);
    return flit[F_SEQ_LO +: 4];
  endfunction

  function automatic logic [3:0] flit_freed(input flit_t flit);
    return flit[F_CREDIT_LO +: 4];
  endfunction

  function automatic logic is_queued(input logic [3:0] kind);
    return kind == FLIT_READ || kind == FLIT_WRITE || kind == FLIT_RESPONSE;
  endfunction

  // PACKING
  function automatic payload_t header(input logic [3:0] kind, input logic [3:0] sent, input logic [3:0] freed);
    payload_t payload;
    payload = '0;
    payload[F_TYPE_LO +: 4] = kind;
    payload[F_SEQ_LO +: 4] = sent;
    payload[F_CREDIT_LO +: 4] = freed;
    return payload;
  endfunction

  function automatic payload_t access_payload(input logic write, input logic [ADDR_W-1:0] addr,
                                              input logic [CYCLE_W-1:0] cycle, input logic [TAG_W-1:0] tag,
                                              input logic [DATA_W-1:0] data);
    payload_t payload;
    payload = '0;
    payload[F_TYPE_LO +: 4] = write ? FLIT_WRITE : FLIT_READ;
    payload[F_ADDR_LO +: ADDR_W] = addr;
    payload[F_CYCLE_LO +: CYCLE_W] = cycle;
    payload[F_TAG_LO +: TAG_W] = tag;
    if (write)
      payload[F_DATA_LO +: DATA_W] = data;
    return payload;
  endfunction

  function automatic payload_t config_payload(input logic [BANKS-1:0] enables, input logic [SEED_W-1:0] seed);
    payload_t payload;
    payload = '0;
    payload[F_TYPE_LO +: 4] = FLIT_CONFIG;
    payload[F_BANK_ENABLE_LO +: BANKS] = enables;
    payload[F_SEED_LO +: SEED_W] = seed;
    return payload;
  endfunction

  // Bits a response or notice must send as 0, for each type
  function automatic payload_t used_bits(input logic [3:0] kind);
    payload_t mask;
    mask = '0;
    mask[95:84] = '1;
    case (kind)
      FLIT_READ: begin
        mask[82:56] = '1;
      end
      FLIT_WRITE: begin
        mask[82:0] = '1;
      end
      FLIT_RESPONSE: begin
        mask[72:0] = '1;
      end
      FLIT_CONFIG: begin
        mask[23:0] = '1;
      end
      FLIT_SQUASH: begin
        mask[7:0] = '1;
      end
      default: ;
    endcase
    return mask;
  endfunction

endpackage
