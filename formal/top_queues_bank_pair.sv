// Bank pair with its gated T4 fields against its release 1.0 version, with the SRAMs cut at their pins.
module top_queues_bank_pair
  import vmb_pkg::*;
#(
  parameter int RANGES = 4,
  localparam int PORTS = CHANNELS + 2,
  localparam int STAMPS = 1 << STAMP_W,
  localparam int FIELDS_W = 2 + ROW_W + DATA_W + STAMP_W + 1
)(
  (* gclk *) input logic                  formal_clk,
  input  logic                            rst_n,
  input  logic [PORTS-1:0]                access_port,
  input  logic                            access_write,
  input  logic                            access_refused,
  input  logic [ROW_W-1:0]                access_row,
  input  logic [DATA_W-1:0]               access_data,
  input  logic [STAMP_W-1:0]              access_stamp,
  input  logic                            access_counted,
  input  logic                            scrub_grant,
  input  logic [ROW_W-1:0]                scrub_row,
  input  logic [STAMP_W-1:0]              runahead_next,
  input  logic [STAMP_W-1:0]              committed_next,
  input  logic [RANGES-1:0]               range_live_next,
  input  logic [RANGES-1:0][STAMP_W-1:0]  range_first_next,
  input  logic [RANGES-1:0][STAMP_W-1:0]  range_last_next,
  input  logic                            squash_edge,
  input  logic                            stamps_step
);

  // The release has no squashed bit, so it is held clear here.
  logic                                   access_squashed;

  assign access_squashed = 1'b0;

  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge formal_clk) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // CROSSBAR
  // The request crossbar ORs the granted port's fields, so a slot without a port carries zeros.
  always @(*) begin
    if (access_port == '0) begin
      assume (!access_write && !access_refused && access_row == '0 && access_data == '0 && access_stamp == '0
              && !access_counted);
    end
  end

  // BOTH VERSIONS
  logic [1:0]              rsp_valid;
  logic [1:0][PORTS-1:0]   rsp_destination;
  logic [1:0][DATA_W-1:0]  rsp_data;
  logic [1:0][STAMP_W-1:0] rsp_stamp;
  logic [1:0]              rsp_counted;

  vmb_bank_pair_release #(
    .RANGES(RANGES)
  ) u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .access_port     (access_port),
    .access_write    (access_write),
    .access_refused  (access_refused),
    .access_row      (access_row),
    .access_data     (access_data),
    .access_stamp    (access_stamp),
    .access_counted  (access_counted),
    .scrub_grant     (scrub_grant),
    .scrub_row       (scrub_row),
    .runahead_next   (runahead_next),
    .committed_next  (committed_next),
    .range_live_next (range_live_next),
    .range_first_next(range_first_next),
    .range_last_next (range_last_next),
    .rsp_valid       (rsp_valid[0]),
    .rsp_destination (rsp_destination[0]),
    .rsp_data        (rsp_data[0]),
    .rsp_stamp       (rsp_stamp[0]),
    .rsp_counted     (rsp_counted[0])
  );

  vmb_bank_pair u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .access_port     (access_port),
    .access_write    (access_write),
    .access_refused  (access_refused),
    .access_row      (access_row),
    .access_data     (access_data),
    .access_stamp    (access_stamp),
    .access_counted  (access_counted),
    .access_squashed (access_squashed),
    .scrub_grant     (scrub_grant),
    .scrub_row       (scrub_row),
    .runahead_next   (runahead_next),
    .committed_next  (committed_next),
    .squash_edge     (squash_edge),
    .stamps_step     (stamps_step),
    .rsp_valid       (rsp_valid[1]),
    .rsp_destination (rsp_destination[1]),
    .rsp_data        (rsp_data[1]),
    .rsp_stamp       (rsp_stamp[1]),
    .rsp_counted     (rsp_counted[1])
  );

  // STAMP CLASSES
  // The release keeps squashed stamps as ranges and the design as one bit a stamp. Both are held to the same set of
  // squashed stamps, so the proof covers the gated registers and the T4 logic around the class.
  logic [STAMPS-1:0] release_squashed;

  for (genvar s = 0; s < STAMPS; s++) begin : g_release_squashed
    logic [RANGES-1:0] in_range;

    for (genvar i = 0; i < RANGES; i++) begin : g_range
      assign in_range[i] = u_release.range_live[i]
                           && (u_release.range_wrap[i]
                               ? STAMP_W'(s) >= u_release.range_first[i] || STAMP_W'(s) <= u_release.range_last[i]
                               : STAMP_W'(s) >= u_release.range_first[i] && STAMP_W'(s) <= u_release.range_last[i]);
    end

    assign release_squashed[s] = |in_range;
  end

  always @(*) begin
    assume (u_gated.stamp_squashed == release_squashed);
  end

  // SLOTS
  // The arbiters leave the slot after a write's or a scrubber step's issue slot empty (R1), and grant nothing during
  // the initialization pass, whose writes then carry no access's data.
  always @(*) begin
    if (u_release.t4_read && (u_release.t4_write || u_release.t4_scrub)) begin
      assume (!u_release.t3_read);
    end
    if (u_release.init_write) begin
      assume (!u_release.t4_read);
    end
  end

  // SRAM CUT
  // Both versions read the same words. Equal pins then keep two real SRAMs of equal contents equal.
  always @(*) begin
    assume (u_gated.u_current.read_data == u_release.u_current.read_data);
    assume (u_gated.u_next.read_data == u_release.u_next.read_data);
  end

  logic same_current_pins;
  logic same_next_pins;

  assign same_current_pins = u_gated.current_enable == u_release.current_enable
                             && (!u_release.current_enable || (u_gated.current_write == u_release.current_write
                                 && u_gated.current_address == u_release.current_address))
                             && (!(u_release.current_enable && u_release.current_write)
                                 || u_gated.current_write_data == u_release.current_write_data);
  assign same_next_pins = u_gated.next_enable == u_release.next_enable
                          && (!u_release.next_enable || (u_gated.next_write == u_release.next_write
                              && u_gated.next_address == u_release.next_address))
                          && (!(u_release.next_enable && u_release.next_write)
                              || u_gated.next_write_data == u_release.next_write_data);

  // STATE OF BOTH VERSIONS
  // Both versions start in any one state where T4 is valid whenever it holds a port, a scrubber step or a read. The
  // gated fields may hold old values only while T4 is idle outside the initialization pass, where the release version
  // holds the crossbar's zeros.
  logic [FIELDS_W-1:0] release_fields;
  logic [FIELDS_W-1:0] gated_fields;
  logic                same_state;

  assign release_fields = {u_release.t4_write, u_release.t4_refused, u_release.t4_row, u_release.t4_data,
                           u_release.t4_stamp, u_release.t4_counted};
  assign gated_fields = {u_gated.t4_write, u_gated.t4_refused, u_gated.t4_row, u_gated.t4_data, u_gated.t4_stamp,
                         u_gated.t4_counted};

  assign same_state = !u_gated.t4_squashed
                      && u_gated.runahead_stamp == u_release.runahead_stamp
                      && u_gated.committed_stamp == u_release.committed_stamp
                      && u_gated.access_scrub == u_release.access_scrub
                      && u_gated.scrub_issue_row == u_release.scrub_issue_row
                      && u_gated.init_write == u_release.init_write && u_gated.init_row == u_release.init_row
                      && u_gated.t4_valid == u_release.t4_valid && u_gated.t4_read == u_release.t4_read
                      && u_gated.t4_scrub == u_release.t4_scrub && u_gated.t4_port == u_release.t4_port
                      && u_gated.rsp_valid == u_release.rsp_valid
                      && u_gated.rsp_destination == u_release.rsp_destination
                      && u_gated.rsp_data == u_release.rsp_data && u_gated.rsp_stamp == u_release.rsp_stamp
                      && u_gated.rsp_counted == u_release.rsp_counted
                      && u_gated.u_current.read_data == u_release.u_current.read_data
                      && u_gated.u_next.read_data == u_release.u_next.read_data
                      && (u_release.t4_valid
                          || (u_release.t4_port == '0 && !u_release.t4_scrub && !u_release.t4_read))
                      && (u_release.t4_valid || u_release.init_write ? gated_fields == release_fields
                                                                       : release_fields == '0);

  always @(*) begin
    if (!started) begin
      assume (same_state);
    end
  end

  // PORTS, SRAM PINS AND STATE
  always @(*) begin
    if (started) begin
      assert (rsp_valid[1] == rsp_valid[0]);
      assert (rsp_destination[1] == rsp_destination[0]);
      assert (rsp_data[1] == rsp_data[0]);
      assert (rsp_stamp[1] == rsp_stamp[0]);
      assert (rsp_counted[1] == rsp_counted[0]);
      assert (same_current_pins);
      assert (same_next_pins);
      assert (same_state);
    end
  end

  // REACHED
  // An idle T4 that holds a refused, counted access's fields, past the initialization pass.
  always @(*) begin
    cover (started && rst_n && !u_gated.init_write && !u_gated.t4_valid && u_gated.t4_refused
           && u_gated.t4_counted);
  end

endmodule
