// Receive queue of release 1.0 against the gated receive queue, port by port at every step.
module channel_queues_rx
  import vmb_pkg::*;
#(
  parameter int WIDTH = 1 + ADDR_W + CYCLE_W + TAG_W + DATA_W,
  parameter bit FROM_RESET = 1'b0
) (
  input logic             clk_half,
  input logic             link_reset_half,
  input logic             push_valid,
  input logic [WIDTH-1:0] push_entry,
  input logic             bypass,
  input logic             pop
);

  localparam int ENTRIES = QUEUE_DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);

  logic             release_head_valid;
  logic [WIDTH-1:0] release_head_entry;
  logic             release_dropped;
  logic             gated_head_valid;
  logic [WIDTH-1:0] gated_head_entry;
  logic             gated_dropped;

  vmb_rx_queue_release #(
    .WIDTH(WIDTH)
  ) u_release (
    .clk_half       (clk_half),
    .link_reset_half(link_reset_half),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .bypass         (bypass),
    .pop            (pop),
    .head_valid     (release_head_valid),
    .head_entry     (release_head_entry),
    .dropped        (release_dropped)
  );

  vmb_rx_queue #(
    .WIDTH(WIDTH)
  ) u_gated (
    .clk_half       (clk_half),
    .link_reset_half(link_reset_half),
    .scan_en        (1'b0),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .bypass         (bypass),
    .pop            (pop),
    .head_valid     (gated_head_valid),
    .head_entry     (gated_head_entry),
    .dropped        (gated_dropped)
  );

  // STORAGE AS THE READ SIDE SEES IT
  // An entry of the gated queue is written one edge after its push, and until then the staging register stands in
  // for it.
  logic [WIDTH-1:0] gated_view [ENTRIES];
  logic [ENTRIES-1:0] live;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      gated_view[i] = u_gated.staged_valid && u_gated.staged_pointer == POINTER_W'(i) ?
                      u_gated.staged : u_gated.entries[i];
      live[i] = (i + ENTRIES - int'(u_release.read_pointer)) % ENTRIES < int'(u_release.fill);
    end
  end

  // STATE CORRESPONDENCE
  logic pointers_agree;
  logic storage_agree;

  always_comb begin
    pointers_agree = u_release.write_pointer == u_gated.write_pointer
                  && u_release.read_pointer == u_gated.read_pointer
                  && u_release.fill == u_gated.fill
                  && u_release.write_pointer < POINTER_W'(ENTRIES)
                  && u_release.read_pointer < POINTER_W'(ENTRIES);
    if (FROM_RESET) begin
      pointers_agree &= int'(u_release.fill) <= ENTRIES
                     && (int'(u_release.read_pointer) + int'(u_release.fill)) % ENTRIES
                        == int'(u_release.write_pointer);
    end
    storage_agree = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!FROM_RESET || live[i]) storage_agree &= u_release.entries[i] == gated_view[i];
    end
  end

  // START
  // From equal contents both queues start in corresponding states. From a common reset the contents and the staging
  // register start free, and the first edge resets both queues.
  logic started = 1'b0;

  always_ff @(posedge clk_half) started <= 1'b1;

  always_comb begin
    if (!started) begin
      if (FROM_RESET) assume (link_reset_half);
      else assume (pointers_agree && storage_agree);
    end
    if (FROM_RESET && started) assume (!pop || release_head_valid);
  end

  // REACHED STATES
  always_comb begin
    if (FROM_RESET && started) begin
      cover (release_dropped && pop);
      cover (u_gated.staged_at_head && u_gated.read_pointer == POINTER_W'(ENTRIES - 1) && pop);
    end
  end

  // PROPERTIES
  always_comb begin
    if (started || !FROM_RESET) begin
      assert (pointers_agree);
      assert (storage_agree);
      assert (gated_head_valid == release_head_valid);
      assert (gated_dropped == release_dropped);
      if (!FROM_RESET || release_head_valid) assert (gated_head_entry == release_head_entry);
    end
  end

endmodule
