// Transmit queue of release 1.0 against the gated transmit queue, port by port at every step.
module channel_queues_tx
  import vmb_pkg::*;
#(
  parameter bit FROM_RESET = 1'b0
) (
  input logic               clk_half,
  input logic               link_reset_half,
  input logic               epoch,
  input logic               rsp_valid,
  input logic [DATA_W-1:0]  rsp_data,
  input logic [STAMP_W-1:0] rsp_stamp,
  input logic [TAG_W-1:0]   rsp_tag,
  input logic               rsp_epoch,
  input logic               rsp_error,
  input logic               pop
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  logic               release_rsp_ready;
  logic               release_head_valid;
  logic               release_head_error;
  logic [STAMP_W-1:0] release_head_stamp;
  logic [TAG_W-1:0]   release_head_tag;
  logic [DATA_W-1:0]  release_head_data;
  logic               gated_rsp_ready;
  logic               gated_head_valid;
  logic               gated_head_error;
  logic [STAMP_W-1:0] gated_head_stamp;
  logic [TAG_W-1:0]   gated_head_tag;
  logic [DATA_W-1:0]  gated_head_data;

  vmb_tx_queue_release u_release (
    .clk_half       (clk_half),
    .link_reset_half(link_reset_half),
    .epoch          (epoch),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (release_rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_stamp      (rsp_stamp),
    .rsp_tag        (rsp_tag),
    .rsp_epoch      (rsp_epoch),
    .rsp_error      (rsp_error),
    .pop            (pop),
    .head_valid     (release_head_valid),
    .head_error     (release_head_error),
    .head_stamp     (release_head_stamp),
    .head_tag       (release_head_tag),
    .head_data      (release_head_data)
  );

  vmb_tx_queue u_gated (
    .clk_half       (clk_half),
    .link_reset_half(link_reset_half),
    .epoch          (epoch),
    .scan_en        (1'b0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (gated_rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_stamp      (rsp_stamp),
    .rsp_tag        (rsp_tag),
    .rsp_epoch      (rsp_epoch),
    .rsp_error      (rsp_error),
    .pop            (pop),
    .head_valid     (gated_head_valid),
    .head_error     (gated_head_error),
    .head_stamp     (gated_head_stamp),
    .head_tag       (gated_head_tag),
    .head_data      (gated_head_data)
  );

  // STATE CORRESPONDENCE
  logic [QUEUE_DEPTH-1:0] live;
  logic                   registers_agree;
  logic                   storage_agree;
  logic                   head_agrees;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      live[i] = (i + QUEUE_DEPTH - int'(u_release.read_pointer)) % QUEUE_DEPTH < int'(u_release.fill);
    end
  end

  always_comb begin
    registers_agree = u_release.response_valid == u_gated.response_valid
                   && u_release.response_error == u_gated.response_error
                   && u_release.response_stamp == u_gated.response_stamp
                   && u_release.response_tag == u_gated.response_tag
                   && u_release.response_data == u_gated.response_data
                   && u_release.response_epoch == u_gated.response_epoch
                   && u_release.write_pointer == u_gated.write_pointer
                   && u_release.read_pointer == u_gated.read_pointer
                   && u_release.fill == u_gated.fill
                   && u_release.rsp_ready == u_gated.rsp_ready
                   && u_gated.not_full == (u_gated.fill != QUEUE_DEPTH)
                   && u_release.write_pointer < POINTER_W'(QUEUE_DEPTH)
                   && u_release.read_pointer < POINTER_W'(QUEUE_DEPTH);
    if (FROM_RESET) begin
      registers_agree &= int'(u_release.fill) <= QUEUE_DEPTH
                      && (int'(u_release.read_pointer) + int'(u_release.fill)) % QUEUE_DEPTH
                         == int'(u_release.write_pointer);
    end
    storage_agree = 1'b1;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (!FROM_RESET || live[i]) storage_agree &= u_release.entries[i] == u_gated.entries[i];
    end
    head_agrees = u_gated.head == u_gated.entries[u_gated.read_pointer];
  end

  // START AND ACCEPTED INPUTS
  // From equal contents both queues start in corresponding states. From a common reset the contents and the head
  // register start free, and the first edge resets both queues. Release 1.0 overwrites its head entry on a push into
  // a full queue, so no such push is offered.
  logic started = 1'b0;

  always_ff @(posedge clk_half) started <= 1'b1;

  always_comb begin
    if (!started) begin
      if (FROM_RESET) assume (link_reset_half);
      else assume (registers_agree && storage_agree && head_agrees);
    end
    if (started || !FROM_RESET) assume (!(u_release.push && u_release.fill == QUEUE_DEPTH));
    if (FROM_RESET && started) assume (!pop || release_head_valid);
  end

  // REACHED STATES
  always_comb begin
    if (FROM_RESET && started) begin
      cover (u_release.fill == QUEUE_DEPTH && u_release.read_pointer == '0 && pop);
      cover (u_gated.write && u_gated.write_pointer == u_gated.read_pointer_next && pop);
    end
  end

  // PROPERTIES
  always_comb begin
    if (started || !FROM_RESET) begin
      assert (registers_agree);
      assert (storage_agree);
      assert (head_agrees);
      assert (gated_rsp_ready == release_rsp_ready);
      assert (gated_head_valid == release_head_valid);
      if (!FROM_RESET || release_head_valid) begin
        assert (gated_head_error == release_head_error);
        assert (gated_head_stamp == release_head_stamp);
        assert (gated_head_tag == release_head_tag);
        assert (gated_head_data == release_head_data);
      end
    end
  end

endmodule
