// Bank enables and hash seed from configuration flits, sent again after the top's core reset.
module vmb_config_extract
  import vmb_pkg::*;
(
  input  logic              clk_half,
  input  logic              link_reset_half,
  input  logic              core_reset_half,
  input  logic              config_valid,
  input  logic [BANKS-1:0]  config_bank_enable,
  input  logic [SEED_W-1:0] config_hash_seed,
  output logic              cfg_valid,
  output logic [BANKS-1:0]  cfg_bank_enable,
  output logic [SEED_W-1:0] cfg_hash_seed
);

  logic held;               // a configuration flit arrived since the link reset
  logic core_reset_seen;

  always_ff @(posedge clk_half) begin
    if (link_reset_half) begin
      cfg_valid <= 1'b0;
      held <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      cfg_valid <= config_valid || (held && core_reset_seen && !core_reset_half);
      core_reset_seen <= core_reset_half;
      if (config_valid) begin
        held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (config_valid) begin
      cfg_bank_enable <= config_bank_enable;
      cfg_hash_seed <= config_hash_seed;
    end
  end

endmodule
