module vmb_local_driver
  import vmb_pkg::*;
  import vmb_stimulus_pkg::*;
(
  input  logic         clk_core,
  output logic         lf_req_valid,
  output logic [127:0] lf_req_data,
  output logic         lf_rsp_ready,
  output logic         cyc_advance
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [7:0] tag;

  function automatic logic [127:0] request_word(request_t r);
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[LF_DATA_LO +: DATA_W] = r.write ? r.data : {$urandom, $urandom};
    word[LF_ADDR_LO +: ADDR_W] = r.addr;
    word[LF_WRITE] = r.write;
    word[LF_TAG_LO +: TAG_W] = tag;
    return word;
  endfunction

  initial begin
    lf_req_valid = 0;
    lf_req_data = '0;
    lf_rsp_ready = 0;
    cyc_advance = 0;
    tag = 0;
  end

  // Inputs change just after the rising edge and are sampled at the next one.
  always @(posedge clk_core) begin
    #0.05;
    cyc_advance = local_advance;
    local_advance = 0;
    lf_rsp_ready = $urandom_range(99) < local_ready_percent;

    if (local_taken) begin
      local_taken = 0;
      local_offered = 0;
      lf_req_valid = 0;
      tag = tag + 1;
    end
    if (!lf_req_valid) begin
      if (local_requests.size() == 0 && local_traffic != 0)
        local_requests.push_back('{write: $urandom_range(99) < local_write_percent,
                                   addr: random_addr(local_row_base, local_row_step, local_row_count,
                                                     local_bank_mask),
                                   data: {$urandom, $urandom}, mode: 0});
      if (local_requests.size() > 0 && $urandom_range(99) < local_valid_percent) begin
        lf_req_data = request_word(local_requests.pop_front());
        lf_req_valid = 1;
        local_offered = 1;
        local_offered_addr = lf_req_data[LF_ADDR_LO +: ADDR_W];
      end else begin
        lf_req_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

endmodule
