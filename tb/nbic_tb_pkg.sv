package nbic_tb_pkg;

  import nbic_pkg::*;

  localparam real PI = 3.14159265358979323846;

  localparam int TOP_LATENCY = TILE_LATENCY + 2;

  // GLOBAL REGISTERS
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_FAULT      = 12'h00C;
  localparam logic [11:0] REG_SEQ_TIMING = 12'h010;
  localparam logic [11:0] REG_FFT_CTRL   = 12'h014;
  localparam logic [11:0] REG_SEED_CMD   = 12'h018;

  // PAIR REGISTERS
  function automatic logic [11:0] reg_pair_cfg(int pair);
    return 12'(32'h100 + 32'h40 * pair);
  endfunction

  function automatic logic [11:0] reg_seed(int pair, int section);
    return 12'(32'h104 + 32'h40 * pair + 4 * section);
  endfunction

  function automatic logic [11:0] reg_sw_seed(int pair, int section);
    return 12'(32'h114 + 32'h40 * pair + 4 * section);
  endfunction

  function automatic logic [11:0] reg_coef(int pair, int section);
    return 12'(32'h124 + 32'h40 * pair + 4 * section);
  endfunction

  // RESET VALUES AND WRITABLE BITS
  localparam logic [31:0] ID_VALUE           = {24'h4E4249, 8'(NOTCHES)};
  localparam logic [31:0] CTRL_DEFAULT       = 32'h0000_0002;
  localparam logic [31:0] SEQ_TIMING_DEFAULT = 32'h00FF_1810;
  localparam logic [31:0] FFT_CTRL_DEFAULT   = 32'h0000_0019;
  localparam logic [31:0] PAIR_CFG_DEFAULT   = 32'h0006_0682;

  localparam logic [31:0] CTRL_MASK       = 32'h0000_0007;
  localparam logic [31:0] SEQ_TIMING_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] FFT_CTRL_MASK   = 32'h0000_00FF;
  localparam logic [31:0] PAIR_CFG_MASK   = 32'h0007_FFF3;
  localparam logic [31:0] SW_SEED_MASK    = 32'h8003_FFFF;

  localparam logic [31:0] CTRL_POWER_REQ = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN    = 32'h2;
  localparam logic [31:0] CTRL_SEED_SRC  = 32'h4;

  localparam logic [31:0] FAULT_RAIL         = 32'h1;
  localparam logic [31:0] FAULT_RAMP_TIMEOUT = 32'h2;

  localparam logic [31:0] STATUS_RAIL_GOOD  = 32'h08;
  localparam logic [31:0] STATUS_TILES_ON   = 32'h10;
  localparam logic [31:0] STATUS_FAULT_HELD = 32'h20;

  localparam int RAMP_UNIT = 4096;  // clk cycles in a unit of RAMP_TIMEOUT

  // SEQUENCER STATES
  localparam int STATE_OFF   = 0;
  localparam int STATE_RAMP  = 1;
  localparam int STATE_RESET = 2;
  localparam int STATE_WARM  = 3;
  localparam int STATE_ON    = 4;
  localparam int STATE_DRAIN = 5;

  function automatic string state_name(int state);
    case (state)
      STATE_OFF:   return "OFF";
      STATE_RAMP:  return "RAMP";
      STATE_RESET: return "RESET";
      STATE_WARM:  return "WARM";
      STATE_ON:    return "ON";
      STATE_DRAIN: return "DRAIN";
      default:     return $sformatf("code %0d", state);
    endcase
  endfunction

  // PAIR CONFIGURATION
  typedef struct {
    int k_sel;
    int notch_mu;
    int fir_mu;
    int delay;
    bit track;
    bit adapt;
  } pair_cfg_t;

  function automatic pair_cfg_t default_pair_cfg();
    pair_cfg_t cfg;
    cfg.k_sel    = 2;
    cfg.notch_mu = 8;
    cfg.fir_mu   = 6;
    cfg.delay    = 0;
    cfg.track    = 1;
    cfg.adapt    = 1;
    return cfg;
  endfunction

  function automatic logic [31:0] pack_pair_cfg(pair_cfg_t cfg);
    logic [31:0] word;
    word        = '0;
    word[1:0]   = 2'(cfg.k_sel);
    word[7:4]   = 4'(cfg.notch_mu);
    word[11:8]  = 4'(cfg.fir_mu);
    word[16:12] = 5'(cfg.delay);
    word[17]    = cfg.track;
    word[18]    = cfg.adapt;
    return word;
  endfunction

  // SEED TABLE
  function automatic int seed_of_quarter(int quarter);
    real value;
    value = -2.0 * $cos(2.0 * PI * real'(quarter) / 128.0) * 65536.0;
    return int'($floor(value + 0.5));
  endfunction

  // Returns the quarter-bin index of a, or -1 when a is not a table entry.
  function automatic int quarter_of_seed(int a);
    for (int quarter = 1; quarter <= 63; quarter++)
      if (seed_of_quarter(quarter) == a) return quarter;
    return -1;
  endfunction

  function automatic real bin_of_seed(int a);
    real cosine;
    cosine = -real'(a) / 131072.0;
    if (cosine > 1.0) cosine = 1.0;
    if (cosine < -1.0) cosine = -1.0;
    return 32.0 * $acos(cosine) / (2.0 * PI);
  endfunction

  function automatic real to_db(real ratio);
    if (ratio <= 1.0e-30) return -300.0;
    return 10.0 * $log10(ratio);
  endfunction

  // SLICER
  // Nearest of the 16 PAM16 levels in output LSBs, a tie going to the upper level.
  function automatic int slicer_decision(logic [Y_W-1:0] out_data);
    int out;
    int level;
    out   = int'($signed(out_data));
    level = (out + 16 * 256) >>> 9;
    if (level < 0) level = 0;
    if (level > 15) level = 15;
    return (2 * level - 15) * 256;
  endfunction

  function automatic logic [E_W-1:0] slicer_error(logic [Y_W-1:0] out_data);
    int difference;
    difference = (int'($signed(out_data)) - slicer_decision(out_data)) >>> 2;
    if (difference > 127) difference = 127;
    if (difference < -128) difference = -128;
    return E_W'(difference);
  endfunction

  // EQUALIZER AFTER THE CANCELLER
  // Decision-feedback tail canceller ahead of the slicer. It is trained on the sent
  // symbols, as in link training, so its feedback and reference are the symbols.
  class tail_equalizer;
    localparam int  TAPS = 80;      // tap 0 is the cursor, fixed at one
    localparam real STEP = 0.002;   // LMS step, normalized to the data power

    real    weight [TAPS];
    longint past   [TAPS];          // past[j] is the symbol j valid samples back, output LSBs

    function new();
      clear();
    endfunction

    function void clear();
      foreach (weight[j]) begin
        weight[j] = 0.0;
        past[j]   = 0;
      end
    endfunction

    // Slicer error of one valid output sample whose symbol, in input LSBs, was sent.
    function logic [E_W-1:0] error(logic [Y_W-1:0] out_data, longint symbol, int pam_scale);
      real    tail;
      real    data_power;
      longint reference;
      longint equalized;
      longint difference;

      tail = 0.0;
      for (int j = 1; j < TAPS; j++) tail += weight[j] * real'(past[j]);
      reference  = symbol * 4;
      equalized  = longint'($signed(out_data)) - longint'($floor(tail + 0.5));
      difference = equalized - reference;

      // Training update, then the symbol joins the feedback line
      data_power = 85.0 * real'(4 * pam_scale) ** 2;  // mean square of levels +-1 to +-15 is 85
      for (int j = 1; j < TAPS; j++)
        weight[j] += STEP * real'(difference) * real'(past[j]) / data_power;
      for (int j = TAPS - 1; j > 1; j--) past[j] = past[j - 1];
      past[1] = reference;

      difference = difference >>> 2;
      if (difference > 127) difference = 127;
      if (difference < -128) difference = -128;
      return E_W'(difference);
    endfunction
  endclass

  // RANDOM NUMBERS
  // A private generator keeps the stimulus the same when the simulator reseeds $urandom.
  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(unsigned'(limit)));
    endfunction
  endclass

  // PAIR STIMULUS
  class stream_gen;
    prng    random;
    int     pam_scale;        // input LSBs per half level spacing, 64 is full scale
    int     valid_percent;
    bit     valid_pattern[$];  // valid bits taken in order before valid_percent applies
    real    tone_bin[$];
    real    tone_amplitude[$];
    real    tone_phase[$];
    int     hop_samples;      // with several tones, only one sounds at a time for this many samples
    int     impulse_every;    // valid samples between impulses, 0 for none
    int     impulse_level;
    longint sample_index;     // counts valid samples
    int     symbol;           // PAM16 part of the last valid sample

    function new(int unsigned seed);
      random        = new(seed);
      pam_scale     = 64;
      valid_percent = 100;
      hop_samples   = 0;
      impulse_every = 0;
      impulse_level = 0;
      sample_index  = 0;
      symbol        = 0;
    endfunction

    function void clear_tones();
      tone_bin.delete();
      tone_amplitude.delete();
      tone_phase.delete();
    endfunction

    // A negative phase draws one at random.
    function void add_tone(real bin, real amplitude, real phase = -1.0);
      tone_bin.push_back(bin);
      tone_amplitude.push_back(amplitude);
      if (phase < 0.0) tone_phase.push_back(2.0 * PI * real'(random.below(1000)) / 1000.0);
      else tone_phase.push_back(phase);
    endfunction

    function int tone_sum(longint index);
      real sum;
      int  sounding;
      sum      = 0.0;
      sounding = -1;
      if (hop_samples > 0 && tone_bin.size() > 0)
        sounding = int'((index / hop_samples) % tone_bin.size());
      foreach (tone_bin[i])
        if (sounding < 0 || i == sounding)
          sum += tone_amplitude[i] * $cos(2.0 * PI * tone_bin[i] * real'(index) / 32.0 + tone_phase[i]);
      return int'($floor(sum + 0.5));
    endfunction

    function void next(input bit enable, output logic [X_W-1:0] data, output logic valid);
      int value;
      if (enable && valid_pattern.size() > 0) valid = valid_pattern.pop_front();
      else valid = enable && (random.below(100) < valid_percent);
      data  = '0;
      if (valid) begin
        symbol = (2 * random.below(16) - 15) * pam_scale;
        value  = symbol + tone_sum(sample_index);
        if (impulse_every > 0 && sample_index % impulse_every == 0) value += impulse_level;
        if (value > 2047) value = 2047;
        if (value < -2048) value = -2048;
        data = X_W'(value);
        sample_index++;
      end
    endfunction
  endclass

  // REGISTER PORT MASTER
  // Signals change at the first falling clk edge of a reg_clk cycle and are
  // sampled at the second, just before the reg_clk edge that transfers them.
  typedef struct {
    logic [1:0] response;
    longint     accepted_reg_cycle;  // reg_clk cycle ended by the last handshake of the request
    longint     accepted_cycle;      // the same, in clk cycles
    bit         timed_out;
    string      violation;
  } axil_result_t;

  class axil_master;
    virtual axil_if bus;
    int             timeout = 2000;  // reg_clk cycles

    function new(virtual axil_if bus);
      this.bus     = bus;
      bus.awaddr  = '0;
      bus.awvalid = 1'b0;
      bus.wdata   = '0;
      bus.wstrb   = '0;
      bus.wvalid  = 1'b0;
      bus.bready  = 1'b0;
      bus.araddr  = '0;
      bus.arvalid = 1'b0;
      bus.rready  = 1'b0;
    endfunction

    task drive_point();
      @(posedge bus.reg_clk);
      @(negedge bus.clk);
    endtask

    task write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
               input int aw_lag, input int w_lag, input int b_lag,
               output axil_result_t result);
      bit aw_done;
      bit w_done;
      bit b_done;
      int step;

      aw_done                   = 0;
      w_done                    = 0;
      b_done                    = 0;
      step                      = 0;
      result.response           = 2'b00;
      result.accepted_reg_cycle = -1;
      result.accepted_cycle     = -1;
      result.timed_out          = 0;
      result.violation          = "";
      drive_point();
      while (!b_done) begin
        bus.awaddr  = addr;
        bus.awvalid = !aw_done && step >= aw_lag;
        bus.wdata   = data;
        bus.wstrb   = strb;
        bus.wvalid  = !w_done && step >= w_lag;
        bus.bready  = step >= b_lag;
        @(negedge bus.clk);
        if (bus.bvalid === 1'b1 && !(aw_done && w_done))
          result.violation = "bvalid before the address and data were accepted";
        if (bus.bvalid === 1'b1 && bus.bready) begin
          b_done          = 1;
          result.response = bus.bresp;
        end
        if (bus.awvalid && bus.awready === 1'b1) aw_done = 1;
        if (bus.wvalid && bus.wready === 1'b1) w_done = 1;
        if (aw_done && w_done && result.accepted_reg_cycle < 0) begin
          result.accepted_reg_cycle = bus.reg_cycle;
          result.accepted_cycle     = bus.cycle;
        end
        drive_point();
        step++;
        if (step > timeout) begin
          result.timed_out = 1;
          break;
        end
      end
      bus.awvalid = 1'b0;
      bus.wvalid  = 1'b0;
      bus.bready  = 1'b0;
    endtask

    // Address and data only, with bready held low afterwards.
    task write_unanswered(input logic [11:0] addr, input logic [31:0] data,
                          output axil_result_t result);
      bit aw_done;
      bit w_done;
      int step;

      aw_done                   = 0;
      w_done                    = 0;
      step                      = 0;
      result.response           = 2'b00;
      result.accepted_reg_cycle = -1;
      result.accepted_cycle     = -1;
      result.timed_out          = 0;
      result.violation          = "";
      drive_point();
      while (!(aw_done && w_done)) begin
        bus.awaddr  = addr;
        bus.awvalid = !aw_done;
        bus.wdata   = data;
        bus.wstrb   = 4'hF;
        bus.wvalid  = !w_done;
        bus.bready  = 1'b0;
        @(negedge bus.clk);
        if (bus.awvalid && bus.awready === 1'b1) aw_done = 1;
        if (bus.wvalid && bus.wready === 1'b1) w_done = 1;
        drive_point();
        step++;
        if (step > timeout) begin
          result.timed_out = 1;
          break;
        end
      end
      bus.awvalid = 1'b0;
      bus.wvalid  = 1'b0;
    endtask

    task read(input logic [11:0] addr, input int r_lag, output logic [31:0] data,
              output axil_result_t result);
      bit ar_done;
      bit r_done;
      int step;

      ar_done                   = 0;
      r_done                    = 0;
      step                      = 0;
      data                      = 'x;
      result.response           = 2'b00;
      result.accepted_reg_cycle = -1;
      result.accepted_cycle     = -1;
      result.timed_out          = 0;
      result.violation          = "";
      drive_point();
      while (!r_done) begin
        bus.araddr  = addr;
        bus.arvalid = !ar_done;
        bus.rready  = step >= r_lag;
        @(negedge bus.clk);
        if (bus.rvalid === 1'b1 && !ar_done)
          result.violation = "rvalid before the address was accepted";
        if (bus.rvalid === 1'b1 && bus.rready) begin
          r_done          = 1;
          data            = bus.rdata;
          result.response = bus.rresp;
        end
        if (bus.arvalid && bus.arready === 1'b1) begin
          ar_done                   = 1;
          result.accepted_reg_cycle = bus.reg_cycle;
          result.accepted_cycle     = bus.cycle;
        end
        drive_point();
        step++;
        if (step > timeout) begin
          result.timed_out = 1;
          break;
        end
      end
      bus.arvalid = 1'b0;
      bus.rready  = 1'b0;
    endtask
  endclass

endpackage
