// Receive queue of accesses waiting for the request port.
module vmb_rx_queue
  import vmb_pkg::*;
#(
  parameter int WIDTH = 1 + ADDR_W + CYCLE_W + TAG_W + DATA_W
) (
  input  logic             clk_half,
  input  logic             link_reset_half,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             bypass,          // the request port takes the pushed access itself
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             dropped
);

  // The request port's register holds the oldest access, so the queue proper has one entry fewer than
  // QUEUE_DEPTH and all QUEUE_DEPTH credits are backed by storage.
  localparam int ENTRIES = QUEUE_DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int FILL_W = $clog2(ENTRIES + 1);

  logic [WIDTH-1:0]     entries [ENTRIES];
  logic [WIDTH-1:0]     staged;
  logic                 staged_valid;
  logic [POINTER_W-1:0] staged_pointer;
  logic                 staged_at_head;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [FILL_W-1:0]    fill;
  logic                 full;
  logic                 push;

  assign full = fill == FILL_W'(ENTRIES);
  assign push = push_valid && !bypass && !full;
  assign head_valid = fill != '0;

  // An access that finds every entry taken was sent without credit. It is dropped and freed at once.
  assign dropped = push_valid && full;

  // STAGING
  // push_entry comes from the quarter-rate flit register, so only this ungated register captures it. The entry
  // named by staged_pointer takes it through its gate at the next edge. The staged valid and pointer have no
  // reset, because a push at a link reset edge writes its entry as before and must reach the gate.
  always_ff @(posedge clk_half) begin
    staged <= push_entry;
    staged_valid <= push;
    staged_pointer <= write_pointer;
  end

  // STORAGE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    vmb_gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk        (clk_half),
      .enable     (staged_valid && staged_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .d          (staged),
      .q          (entries[i])
    );
  end

  // HEAD
  assign staged_at_head = staged_valid && staged_pointer == read_pointer;
  assign head_entry = staged_at_head ? staged : entries[read_pointer];

  // POINTERS
  always_ff @(posedge clk_half) begin
    if (link_reset_half) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + FILL_W'(push) - FILL_W'(pop);
    end
  end

endmodule
