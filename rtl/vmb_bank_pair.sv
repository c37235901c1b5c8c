// One bank pair: current and next SRAMs, stamp classification, version select and read-modify-write.
module vmb_bank_pair
  import vmb_pkg::*;
#(
  localparam int PORTS = CHANNELS + 2,
  localparam int STAMPS = 1 << STAMP_W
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
  input  logic                            access_squashed,    // a local access whose cycle was squashed in the queue

  // SCRUBBER
  input  logic                            scrub_grant,        // this bank pair's scrubber is granted at this edge
  input  logic [ROW_W-1:0]                scrub_row,

  // REPLAY STATE, AS LOADED AT THIS EDGE
  input  logic [STAMP_W-1:0]              runahead_next,
  input  logic [STAMP_W-1:0]              committed_next,
  input  logic                            squash_edge,        // runahead_stamp is squashed at this edge
  input  logic                            stamps_step,        // stamps may be allocated at this edge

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
  logic [STAMPS-1:0]    stamp_squashed;     // one bit a stamp
  logic [STAMPS-1:0]    stamp_squashed_d;
  logic                 stamp_squashed_load;
  logic                 stamps_allocated;   // stamps_step at the last edge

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
  logic                 next_committed;
  logic                 local_access;
  logic                 local_write_live;   // no squash since the write was taken
  logic                 remote_write;
  logic                 read_access;
  logic                 write_current;
  logic                 write_next;
  logic                 t4_modify;          // a read-modify-write is in T4, so T3 is empty (R1)
  logic [ENTRY_W-1:0]   new_current;
  logic [ENTRY_W-1:0]   new_next;

  // REPLAY STATE COPY
  // The copy loads at the same edges and from the same values as the replay control's own registers, so it always
  // equals them. It keeps the T4 logic beside its SRAMs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      runahead_stamp <= 8'd1;
      committed_stamp <= '0;
    end else begin
      runahead_stamp <= runahead_next;
      committed_stamp <= committed_next;
    end
  end

  // SQUASHED STAMPS
  // A squash sets its stamp's bit. A stamp allocated at an edge is cleared at the next one from the copy of
  // runahead_stamp and committed_stamp rather than from their next values, which would put eight banks of decoders
  // on the replay control's next-state paths. No line carries a stamp in the cycle after its allocation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamps_allocated <= 1'b0;
    end else begin
      stamps_allocated <= stamps_step;
    end
  end

  always_comb begin
    for (int i = 0; i < STAMPS; i++) begin
      stamp_squashed_d[i] = rst_n && ((stamp_squashed[i] && !(stamps_allocated && (runahead_stamp == STAMP_W'(i)
                                                                                   || committed_stamp == STAMP_W'(i))))
                                      || (squash_edge && runahead_stamp == STAMP_W'(i)));
    end
  end

  assign stamp_squashed_load = squash_edge || stamps_allocated || !rst_n;

  // One gate for each group of 16 stamps that the class reads together, so that each gate's flops are placed by their
  // own part of the lookup. With 256 bits in slices of 20, each bank pair's gates met at one point, and the tree hung
  // them on one leaf net, the latest of the top (run record 22).
  for (genvar g = 0; g < STAMPS / 16; g++) begin : g_stamp_group
    vmb_gated_register #(
      .WIDTH(16)
    ) u_stamp_squashed (
      .clk        (clk),
      .enable     (stamp_squashed_load),
      .test_enable(scan_en),
      .d          (stamp_squashed_d[16 * g +: 16]),
      .q          (stamp_squashed[16 * g +: 16])
    );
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

  // The class starts when the read data arrive, a few hundred picoseconds into T4, which synthesis cannot see. It is a
  // module of its own so that synthesis maps it for the least delay, and it forms the selects that it decides (below).
  logic                 take_current;       // current becomes the old next entry
  logic                 current_takes_next; // the current slot's word is the next word
  logic                 next_takes_next;    // the next slot's word is the next word

  vmb_stamp_class u_stamp_class (
    .stamp             (next_stamp),
    .runahead_stamp    (runahead_stamp),
    .stamp_squashed    (stamp_squashed),
    .scrub             (t4_scrub),
    .write             (local_write_live || remote_write),
    .runahead          (next_runahead),
    .committed         (next_committed),
    .take_current      (take_current),
    .current_takes_next(current_takes_next),
    .next_takes_next   (next_takes_next)
  );

  // LINE VERSIONS
  assign local_access = t4_port[CHANNELS] || t4_port[CHANNELS + 1];
  assign read_access = t4_read && !t4_scrub && !t4_write;
  // The queue marks a squash up to the issue slot. One at the edge that begins T4 moves runahead_stamp off the own
  // stamp, which cannot come back within the cycle.
  assign local_write_live = t4_read && local_access && t4_write && !t4_squashed && t4_stamp == runahead_stamp;
  assign remote_write = t4_read && !t4_scrub && !local_access && t4_write;

  assign write_current = (t4_read && t4_scrub) || take_current || (remote_write && next_runahead);
  assign write_next = (t4_read && t4_scrub && !next_runahead) || local_write_live || (remote_write && !next_runahead);

  // The class selects one word for the scrubber's entry and the read response. A write changes the current slot
  // only with the old next entry (committed class) or a remote write's own word (run-ahead class), so its data follow
  // the run-ahead compare, and the slower squashed lookup reaches only the enables and the selected words.
  // Each word is one late select between the next word and an earlier word (vmb_word_select), so that the class
  // enters the last gate of each bit: with the selects written as the rule reads, synthesis put the class four gates
  // ahead of the SRAM's write data pins (run record 22).
  logic                 take_old_next;      // a write whose next slot is not run-ahead
  logic [DATA_W-1:0]    early_word;         // the word of either slot when it is not the next word
  logic [DATA_W-1:0]    selected_word;
  logic [DATA_W-1:0]    current_new_word;
  logic [DATA_W-1:0]    next_new_word;
  logic [STAMP_W-1:0]   current_new_stamp;

  assign take_old_next = (local_write_live || remote_write) && !next_runahead;
  assign early_word = t4_scrub ? current_word : t4_data;

  vmb_word_select #(
    .WIDTH(DATA_W)
  ) u_selected_word (
    .select(next_committed),
    .one   (next_word),
    .zero  (current_word),
    .y     (selected_word)
  );

  vmb_word_select #(
    .WIDTH(DATA_W)
  ) u_current_word (
    .select(current_takes_next),
    .one   (next_word),
    .zero  (early_word),
    .y     (current_new_word)
  );

  vmb_word_select #(
    .WIDTH(DATA_W)
  ) u_next_word (
    .select(next_takes_next),
    .one   (next_word),
    .zero  (early_word),
    .y     (next_new_word)
  );

  vmb_word_select #(
    .WIDTH(STAMP_W)
  ) u_current_stamp (
    .select(!t4_scrub && take_old_next),
    .one   (next_stamp),
    .zero  (committed_stamp),
    .y     (current_new_stamp)
  );

  // The scrubber writes {committed_stamp, selected_word} into both slots, an old next entry moves as it stands, and
  // an access's own word goes in with committed_stamp, or runahead_stamp for the next slot of a local access.
  assign new_current = {current_new_stamp, current_new_word};
  assign new_next = {(!t4_scrub && local_access) ? runahead_stamp : committed_stamp, next_new_word};

  // SRAMS
  // A write is captured at the end of T4, where the crossbar has left the next slot empty.
  // The initialization pass writes new_current and new_next as they stand: no access is issued during the pass, so the
  // crossbar's zero payload and committed_stamp 0 make both entries zero.
  assign current_write_data = new_current;
  assign next_write_data = new_next;

  // The address follows the access in T4 whether or not the class writes it, so the class reaches only the enables
  // and the data. The slot after a write's issue slot is empty, so t3_read is low whenever t4_modify is high.
  assign t4_modify = t4_read && (t4_write || t4_scrub);

  always_comb begin
    if (init_write) begin
      current_address = init_row;
      next_address = init_row;
    end else if (t4_modify) begin
      current_address = t4_row;
      next_address = t4_row;
    end else begin
      current_address = t3_row;
      next_address = t3_row;
    end
  end

  assign current_enable = init_write || write_current || t3_read;
  assign current_write = init_write || write_current;
  assign next_enable = init_write || write_next || t3_read;
  assign next_write = init_write || write_next;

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
      rsp_data <= selected_word;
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
