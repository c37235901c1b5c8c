// Bank enables and hash seed taken from the channels' configuration flits.
module vmb_config
  import vmb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [CHANNELS-1:0]             config_valid,
  input  logic [CHANNELS-1:0][BANKS-1:0]  config_bank_enable,
  input  logic [CHANNELS-1:0][SEED_W-1:0] config_hash_seed,
  output logic [BANKS-1:0]                bank_enable,
  output logic [SEED_W-1:0]               hash_seed          // used from the next signature clear
);

  // The highest-numbered channel wins when several present a configuration in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '1;
      hash_seed <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (config_valid[k]) begin
          bank_enable <= config_bank_enable[k];
          hash_seed <= config_hash_seed[k];
        end
      end
    end
  end

endmodule
