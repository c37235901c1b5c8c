package vmb_stimulus_pkg;

  import vmb_pkg::*;

  localparam int WRITE_COMMITTED = 0;
  localparam int WRITE_NONE = 1;
  localparam int WRITE_NEXT = 2;
  localparam int WRITE_MAYBE_LATE = 3;

  typedef struct {
    logic              write;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    int                mode;
  } request_t;

  // LANE KNOBS
  int  lane_traffic[CHANNELS];              // 1: a random access in every flit that credit allows
  int  lane_write_percent[CHANNELS];
  int  lane_write_mode[CHANNELS];
  int  lane_corrupt_permille[CHANNELS];     // flits sent with a bad CRC
  int  lane_drop_permille[CHANNELS];        // received flits treated as bad
  int  lane_corrupt_next[CHANNELS];
  int  lane_drop_next[CHANNELS];
  int  lane_free_percent[CHANNELS];         // chance of freeing receive entries in a word
  int  lane_free_per_word[CHANNELS];
  int  lane_row_base[CHANNELS];
  int  lane_row_step[CHANNELS];
  int  lane_row_count[CHANNELS];
  int  lane_bank_mask[CHANNELS];
  int  lane_eager[CHANNELS];                // send before the link is seen up
  int  lane_repeat_next[CHANNELS];          // accesses sent again under the last sent count
  int  lane_uncredited_next[CHANNELS];      // accesses sent without credit, to a full queue
  int  lane_invalid_next[CHANNELS];         // words of two good access flits driven with phy_rx_valid low
  int  lane_response_next[CHANNELS];        // response flits sent to the block as queued flits
  request_t lane_requests[CHANNELS][$];
  logic lane_config_pending[CHANNELS];
  logic [BANKS-1:0]  lane_config_enables[CHANNELS];
  logic [SEED_W-1:0] lane_config_seed[CHANNELS];

  logic core_clock_stopped = 0;

  // Cycle carried by writes of the next cycle, set when cyc_advance is pulsed
  logic [CYCLE_W-1:0] next_cycle_target;

  // LANE COUNTERS
  int  lane_accesses_sent[CHANNELS];
  int  lane_responses[CHANNELS];
  int  lane_notices[CHANNELS];
  longint lane_notice_cycle[CHANNELS];
  longint lane_last_sent_cycle[CHANNELS];
  int  lane_corrupted[CHANNELS];
  int  lane_dropped[CHANNELS];
  int  lane_credit_stalls[CHANNELS];        // flits that had an access to send but no credit
  int  lane_occupancy[CHANNELS];            // responses held in the partner's receive queue
  logic lane_up[CHANNELS];

  // LOCAL KNOBS
  int  local_traffic;
  int  local_write_percent;
  int  local_valid_percent;
  int  local_ready_percent;
  int  local_row_base;
  int  local_row_step;
  int  local_row_count;
  int  local_bank_mask;
  request_t local_requests[$];
  logic local_taken;
  logic local_offered;                      // the driver holds a request on the port
  logic [ADDR_W-1:0] local_offered_addr;
  logic local_advance;

  // Private rows keep each line to one source. Row bit 4 is 0 everywhere and row bit 7 splits the local port from
  // the lanes, so that bit 7 of H0 differs between every local read and every remote write for any seed: random
  // traffic then never hits the signatures, and every squash is one that a test asked for.
  function automatic void private_rows();
    for (int k = 0; k < CHANNELS; k++) begin
      lane_row_base[k] = 128 + 32 * k;
      lane_row_step[k] = 1;
      lane_row_count[k] = 16;
    end
    local_row_base = 0;
    local_row_step = 1;
    local_row_count = 16;
  endfunction

  function automatic void defaults();
    for (int k = 0; k < CHANNELS; k++) begin
      lane_traffic[k] = 0;
      lane_write_percent[k] = 50;
      lane_write_mode[k] = WRITE_COMMITTED;
      lane_corrupt_permille[k] = 0;
      lane_drop_permille[k] = 0;
      lane_corrupt_next[k] = 0;
      lane_drop_next[k] = 0;
      lane_free_percent[k] = 100;
      lane_free_per_word[k] = 2;
      lane_bank_mask[k] = 8'hFF;
      lane_eager[k] = 0;
      lane_repeat_next[k] = 0;
      lane_uncredited_next[k] = 0;
      lane_invalid_next[k] = 0;
      lane_response_next[k] = 0;
      lane_config_pending[k] = 0;
      lane_requests[k].delete();
    end
    local_traffic = 0;
    local_write_percent = 50;
    local_valid_percent = 100;
    local_ready_percent = 100;
    local_bank_mask = 8'hFF;
    local_requests.delete();
    local_taken = 0;
    local_offered = 0;
    local_advance = 0;
    private_rows();
  endfunction

  function automatic logic [ADDR_W-1:0] random_addr(int base, int step, int count, int mask);
    logic [2:0] bank;
    int index;
    do
      bank = 3'($urandom_range(7));
    while (!mask[bank]);
    index = $urandom_range(count - 1);
    return {8'(base + step * index), bank};
  endfunction

  function automatic void lane_send(int lane, logic write, logic [ADDR_W-1:0] addr, logic [DATA_W-1:0] data,
                                    int mode = WRITE_COMMITTED);
    lane_requests[lane].push_back('{write: write, addr: addr, data: data, mode: mode});
  endfunction

  function automatic void lane_configure(int lane, logic [BANKS-1:0] enables, logic [SEED_W-1:0] seed);
    lane_config_pending[lane] = 1;
    lane_config_enables[lane] = enables;
    lane_config_seed[lane] = seed;
  endfunction

  function automatic void local_send(logic write, logic [ADDR_W-1:0] addr, logic [DATA_W-1:0] data);
    local_requests.push_back('{write: write, addr: addr, data: data, mode: 0});
  endfunction

endpackage
