// One bank pair: current and next SRAMs, stamp classification, version select and read-modify-write.
module vmb_bank_pair
  import vmb_pkg::*;
#(
  parameter int RANGES = 4,
  localparam int PORTS = CHANNELS + 2
)(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // T3 ACCESS FROM THE CROSSBAR
  input  logic [PORTS-1:0]                access_port,        // one-hot, zero when idle
  input  logic                            access_write,
  input  logic                            access_refused,     // late or disabled bank: no SRAM operation
  input  logic [ROW_W-1:0]                access_row,
  input  logic [DATA_W-1:0]               access_data,
  input  logic [STAMP_W-1:0]              access_stamp,       // a local access's own stamp
  input  logic                            access_counted,     // a remote write of the committed cycle
  input  logic                            access_squashed,    // a squash came between a local access's take and T3

  // SCRUBBER
  input  logic                            scrub_grant,        // this bank pair's scrubber is granted at this edge
  input  logic [ROW_W-1:0]                scrub_row,

  // REPLAY STATE, AS LOADED AT THIS EDGE
  input  logic [STAMP_W-1:0]              runahead_next,
  input  logic [STAMP_W-1:0]              committed_next,
  input  logic [RANGES-1:0]               range_live_next,    // active or draining
  input  logic [RANGES-1:0][STAMP_W-1:0]  range_first_next,
  input  logic [RANGES-1:0][STAMP_W-1:0]  range_last_next,
  input  logic [RANGES-1:0]               range_hole_next,

  // RESPONSE, END OF T4
  output logic                            rsp_valid,
  output logic [PORTS-1:0]                rsp_destination,
  output logic [DATA_W-1:0]               rsp_data,
  output logic [STAMP_W-1:0]              rsp_stamp,
  output logic                            rsp_counted
);

  // REPLAY STATE COPY
  logic [STAMP_W-1:0]   runahead_stamp;
  logic [STAMP_W-1:0]   committed_stamp;
  logic [RANGES-1:0]    range_live;
  logic [RANGES-1:0]    range_wrap;         // the range runs through 255
  logic [RANGES-1:0]    range_hole;         // first + 1 is left out of the range
  logic [RANGES-1:0][STAMP_W-1:0] hole_stamp;
  logic [RANGES-1:0][STAMP_W-1:0] range_first;
  logic [RANGES-1:0][STAMP_W-1:0] range_last;

  // SCRUBBER AND INITIALIZATION COPY
  logic                 access_scrub;       // the scrubber's issue slot
  logic [ROW_W-1:0]     scrub_issue_row;
  logic                 init_write;
  logic [ROW_W-1:0]     init_row;

  // T4 REGISTER
  logic                 t4_valid;
  logic                 t4_read;            // the SRAMs were read at the end of T3
  logic                 t4_scrub;
  logic [PORTS-1:0]     t4_port;
  logic                 t4_write;
  logic                 t4_refused;
  logic [ROW_W-1:0]     t4_row;
  logic [DATA_W-1:0]    t4_data;
  logic [STAMP_W-1:0]   t4_stamp;
  logic                 t4_counted;
  logic                 t4_squashed;
  logic                 t4_load;            // enable of t4_write to t4_squashed
  logic                 t4_fields_valid;    // t4_write to t4_squashed loaded at the last edge

  // SRAM PINS
  logic                 t3_valid;
  logic                 t3_read;
  logic [ROW_W-1:0]     t3_row;
  logic                 current_enable;
  logic                 current_write;
  logic [ROW_W-1:0]     current_address;
  logic [ENTRY_W-1:0]   current_write_data;
  logic [ENTRY_W-1:0]   current_read_data;
  logic                 next_enable;
  logic                 next_write;
  logic [ROW_W-1:0]     next_address;
  logic [ENTRY_W-1:0]   next_write_data;
  logic [ENTRY_W-1:0]   next_read_data;

  // T4 DECISION
  logic [STAMP_W-1:0]   current_stamp;
  logic [DATA_W-1:0]    current_word;
  logic [STAMP_W-1:0]   next_stamp;
  logic [DATA_W-1:0]    next_word;
  logic                 next_runahead;
  logic                 next_squashed;
  logic                 next_committed;
  logic                 local_access;
  logic                 local_write_live;   // no squash since the write was taken
  logic                 remote_write;
  logic                 read_access;
  logic                 take_current;       // current becomes the old next entry
  logic                 write_current;
  logic                 write_next;
  logic [ENTRY_W-1:0]   new_current;
  logic [ENTRY_W-1:0]   new_next;
  logic [RANGES-1:0]    in_range;
  logic [RANGES-1:0]    in_hole;

  // REPLAY STATE COPY
  // The copy loads at the same edges and from the same values as the replay control's own registers, so it always
  // equals them. It keeps the T4 logic beside its SRAMs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      runahead_stamp <= 8'd1;
      committed_stamp <= '0;
      range_live <= '0;
    end else begin
      runahead_stamp <= runahead_next;
      committed_stamp <= committed_next;
      range_live <= range_live_next;
    end
  end

  always_ff @(posedge clk) begin
    range_first <= range_first_next;
    range_last <= range_last_next;
    range_hole <= range_hole_next;
  end

  // The wrap compare and the hole's stamp are made here from the copy rather than before it, because the copy's
  // inputs arrive late and these have the SRAM access time to settle.
  for (genvar i = 0; i < RANGES; i++) begin : g_wrap
    assign range_wrap[i] = range_first[i] > range_last[i];
    assign hole_stamp[i] = range_first[i] + 1'b1;
  end

  // SCRUBBER AND INITIALIZATION COPY
  // Each bank pair runs its own copy of the initialization counter and takes its own scrubber row, so the pass and
  // the steps keep their cycles without a signal that fans out to all sixteen SRAMs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_scrub <= 1'b0;
      init_write <= 1'b1;
      init_row <= '0;
    end else begin
      access_scrub <= scrub_grant;
      init_write <= init_write && init_row != '1;
      if (init_write) begin
        init_row <= init_row + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_grant) begin
      scrub_issue_row <= scrub_row;
    end
  end

  // T3
  assign t3_valid = access_scrub || |access_port;
  assign t3_read = access_scrub || (|access_port && !access_refused);
  // No port is granted in the scrubber's slot, so access_row is zero there and an OR replaces the row mux.
  assign t3_row = access_row | ({ROW_W{access_scrub}} & scrub_issue_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_valid <= 1'b0;
      t4_read <= 1'b0;
      t4_scrub <= 1'b0;
      t4_port <= '0;
    end else begin
      t4_valid <= t3_valid;
      t4_read <= t3_read;
      t4_scrub <= access_scrub;
      t4_port <= access_port;
    end
  end

  // The fields hold while no access or scrubber step is in T3, so the flags that leave in every cycle are qualified
  // by t4_fields_valid, where an every-edge copy would hold the crossbar's idle zeros. The fields also load through
  // the reset and the initialization pass, which writes them into the SRAMs as they stand.
  assign t4_load = t3_valid || init_write || !rst_n;
  assign t4_fields_valid = t4_valid || init_write;

  vmb_gated_register #(
    .WIDTH(2 + ROW_W + DATA_W + STAMP_W + 2)
  ) u_t4_fields (
    .clk        (clk),
    .enable     (t4_load),
    .test_enable(scan_en),
    .d          ({access_write, access_refused, t3_row, access_data, access_stamp, access_counted, access_squashed}),
    .q          ({t4_write, t4_refused, t4_row, t4_data, t4_stamp, t4_counted, t4_squashed})
  );

  // STAMP CLASS OF THE NEXT SLOT
  assign current_stamp = current_read_data[DATA_W +: STAMP_W];
  assign current_word = current_read_data[DATA_W-1:0];
  assign next_stamp = next_read_data[DATA_W +: STAMP_W];
  assign next_word = next_read_data[DATA_W-1:0];

  // A range runs upward from first to last and may wrap through 255. The equality of the hole is shallower than the
  // range compares beside it, so it adds one gate to the class.
  always_comb begin
    for (int i = 0; i < RANGES; i++) begin
      in_hole[i] = range_hole[i] && next_stamp == hole_stamp[i];
      if (!range_wrap[i]) begin
        in_range[i] = range_live[i] && !in_hole[i] && next_stamp >= range_first[i] && next_stamp <= range_last[i];
      end else begin
        in_range[i] = range_live[i] && !in_hole[i] && (next_stamp >= range_first[i] || next_stamp <= range_last[i]);
      end
    end
  end

  assign next_runahead = next_stamp == runahead_stamp;
  assign next_squashed = !next_runahead && |in_range;
  assign next_committed = !next_runahead && !next_squashed;

  // LINE VERSIONS
  assign local_access = t4_port[CHANNELS] || t4_port[CHANNELS + 1];
  assign read_access = t4_read && !t4_scrub && !t4_write;
  // The queue marks a squash up to the issue slot. One at the edge that begins T4 moves runahead_stamp off the own
  // stamp, which cannot come back within the cycle.
  assign local_write_live = t4_read && local_access && t4_write && !t4_squashed && t4_stamp == runahead_stamp;
  assign remote_write = t4_read && !t4_scrub && !local_access && t4_write;

  assign take_current = (local_write_live || remote_write) && next_committed;
  assign write_current = (t4_read && t4_scrub) || take_current || (remote_write && next_runahead);
  assign write_next = (t4_read && t4_scrub && !next_runahead) || local_write_live || (remote_write && !next_runahead);

  // Both outcomes are formed before the class is known, and the class only picks one of them.
  logic [ENTRY_W-1:0]   current_if_committed;
  logic [ENTRY_W-1:0]   current_otherwise;
  logic [ENTRY_W-1:0]   scrub_entry;

  assign scrub_entry = {committed_stamp, next_committed ? next_word : current_word};
  assign current_if_committed = t4_scrub ? {committed_stamp, next_word}
                              : (local_write_live || remote_write) ? next_read_data : {committed_stamp, t4_data};
  assign current_otherwise = t4_scrub ? {committed_stamp, current_word} : {committed_stamp, t4_data};
  assign new_current = next_committed ? current_if_committed : current_otherwise;

  always_comb begin
    if (t4_scrub) begin
      new_next = scrub_entry;
    end else if (local_access) begin
      new_next = {runahead_stamp, t4_data};
    end else begin
      new_next = {committed_stamp, t4_data};
    end
  end

  // SRAMS
  // A write is captured at the end of T4, where the crossbar has left the next slot empty.
  // The initialization pass writes new_current and new_next as they stand: no access is issued during the pass, so the
  // crossbar's zero payload and committed_stamp 0 make both entries zero.
  assign current_write_data = new_current;
  assign next_write_data = new_next;

  always_comb begin
    if (init_write) begin
      current_enable = 1'b1;
      current_write = 1'b1;
      current_address = init_row;
    end else if (write_current) begin
      current_enable = 1'b1;
      current_write = 1'b1;
      current_address = t4_row;
    end else begin
      current_enable = t3_read;
      current_write = 1'b0;
      current_address = t3_row;
    end
  end

  always_comb begin
    if (init_write) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = init_row;
    end else if (write_next) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = t4_row;
    end else begin
      next_enable = t3_read;
      next_write = 1'b0;
      next_address = t3_row;
    end
  end

  vmb_sram u_current (
    .clk       (clk),
    .enable    (current_enable),
    .write     (current_write),
    .address   (current_address),
    .write_data(current_write_data),
    .read_data (current_read_data)
  );

  vmb_sram u_next (
    .clk       (clk),
    .enable    (next_enable),
    .write     (next_write),
    .address   (next_address),
    .write_data(next_write_data),
    .read_data (next_read_data)
  );

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_destination <= '0;
      rsp_counted <= 1'b0;
    end else begin
      rsp_valid <= t4_valid && !t4_scrub;
      rsp_destination <= t4_scrub ? '0 : t4_port;
      rsp_counted <= t4_fields_valid && t4_counted;
    end
  end

  // Read data is taken only from a read made at the end of T3.
  always_ff @(posedge clk) begin
    if (read_access) begin
      rsp_data <= next_committed ? next_word : current_word;
      rsp_stamp <= next_committed ? next_stamp : current_stamp;
    end else begin
      rsp_data <= '0;
      if (t4_fields_valid && t4_refused) begin
        rsp_stamp <= '0;
      end else if (local_access) begin
        rsp_stamp <= t4_stamp;
      end else begin
        rsp_stamp <= committed_stamp;
      end
    end
  end

endmodule
