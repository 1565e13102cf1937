// AXI4-Lite register file of the canceller on reg_clk.
module axil_regs
  import nbic_pkg::*;
(
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,      // synchronized register-domain reset
  input  logic                          symbol_rst_n,   // synchronized symbol-domain reset, clk registers

  // AXI4-LITE
  input  logic [11:0]                   s_axil_awaddr,
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  output logic [1:0]                    s_axil_bresp,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  input  logic [11:0]                   s_axil_araddr,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  output logic                          irq,

  // GLOBAL CONTROLS
  output logic                          power_req,
  output logic                          seed_src,
  output logic [7:0]                    reset_cycles,
  output logic [7:0]                    fill_cycles,
  output logic [7:0]                    ramp_timeout,
  output logic                          fft_run,
  output logic [2:0]                    frames_log2,
  output logic [3:0]                    threshold,
  output logic [PAIRS-1:0]              seed_cmd,       // one reg_clk cycle

  // PAIR CONFIGURATION
  output logic [PAIRS*K_W-1:0]          cfg_k,
  output logic [PAIRS*MU_W-1:0]         cfg_mu,
  output logic [PAIRS*MU_W-1:0]         cfg_fir_mu,
  output logic [PAIRS*DELAY_W-1:0]      cfg_delay,
  output logic [PAIRS-1:0]              cfg_track,
  output logic [PAIRS-1:0]              cfg_adapt,
  output logic [PAIRS*NOTCHES*A_W-1:0]  sw_seed_a,
  output logic [PAIRS*NOTCHES-1:0]      sw_seed_valid,

  // READBACK FROM CLK REGISTERS
  input  logic [PAIRS*NOTCHES*A_W-1:0]  fft_seed_a,
  input  logic [PAIRS*NOTCHES-1:0]      fft_seed_valid,
  input  logic [PAIRS*NOTCHES*A_W-1:0]  coef_a,
  input  logic [PAIRS*NOTCHES-1:0]      coef_active,
  input  logic [2:0]                    seq_state,
  input  logic                          rail_good,
  input  logic                          tiles_on,
  input  logic                          fault_held,
  input  logic                          fault_event,
  input  logic                          timeout_event
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID         = 10'd0;
  localparam logic [9:0] ADDR_CTRL       = 10'd1;
  localparam logic [9:0] ADDR_STATUS     = 10'd2;
  localparam logic [9:0] ADDR_FAULT      = 10'd3;
  localparam logic [9:0] ADDR_SEQ_TIMING = 10'd4;
  localparam logic [9:0] ADDR_FFT_CTRL   = 10'd5;
  localparam logic [9:0] ADDR_SEED_CMD   = 10'd6;

  localparam logic [3:0] WORD_PAIR_CFG   = 4'd0;
  localparam logic [3:0] WORD_SEED       = 4'd1;
  localparam logic [3:0] WORD_SW_SEED    = 4'd5;
  localparam logic [3:0] WORD_COEF       = 4'd9;

  localparam logic [23:0] ID_CODE = 24'h4E4249;

  // DEFAULTS
  localparam logic [7:0]         RESET_CYCLES_INIT = 8'd16;
  localparam logic [7:0]         FILL_CYCLES_INIT  = 8'd24;
  localparam logic [7:0]         RAMP_TIMEOUT_INIT = 8'd255;
  localparam logic [2:0]         FRAMES_LOG2_INIT  = 3'd4;
  localparam logic [3:0]         THRESHOLD_INIT    = 4'd1;
  localparam logic [K_W-1:0]     K_SEL_INIT        = 2'd2;
  localparam logic [MU_W-1:0]    NOTCH_MU_INIT     = 4'd8;
  localparam logic [MU_W-1:0]    FIR_MU_INIT       = 4'd6;

  logic        port_live;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic [9:0]  wr_index_q;
  logic [31:0] wr_data_q;
  logic [3:0]  wr_strb_q;
  logic        aw_take;
  logic        w_take;
  logic        commit;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic [31:0] wr_mask;
  logic        wr_pair_region;
  logic [2:0]  wr_pair;
  logic [3:0]  wr_word;

  logic        arready_q;
  logic        rvalid_q;
  logic        rd_pending_q;   // address taken, data registered next cycle
  logic [9:0]  rd_index_q;
  logic [31:0] rdata_q;
  logic        ar_take;
  logic        rvalid_next;
  logic        rd_pair_region;
  logic [2:0]  rd_pair;
  logic [3:0]  rd_word;
  logic [31:0] read_word;

  logic                power_req_q;
  logic                irq_en_q;
  logic                seed_src_q;
  logic                rail_fault_q;
  logic                ramp_fault_q;
  logic                irq_q;
  logic [7:0]          reset_cycles_q;
  logic [7:0]          fill_cycles_q;
  logic [7:0]          ramp_timeout_q;
  logic                fft_run_q;
  logic [2:0]          frames_log2_q;
  logic [3:0]          threshold_q;
  logic [PAIRS-1:0]    seed_cmd_q;

  logic [K_W-1:0]      k_sel_q    [PAIRS];
  logic [MU_W-1:0]     notch_mu_q [PAIRS];
  logic [MU_W-1:0]     fir_mu_q   [PAIRS];
  logic [DELAY_W-1:0]  delay_q    [PAIRS];
  logic                track_en_q [PAIRS];
  logic                adapt_en_q [PAIRS];
  logic [A_W-1:0]      sw_a_q     [PAIRS][NOTCHES];
  logic                sw_valid_q [PAIRS][NOTCHES];

  // PORT ENABLE
  // Either reset holds the ports, because many registers act in the symbol domain.
  assign port_live = reg_rst_n && symbol_rst_n;

  // WRITE CHANNELS
  assign aw_take      = s_axil_awvalid && awready_q;
  assign w_take       = s_axil_wvalid && wready_q;
  assign commit       = aw_full_q && w_full_q;
  assign aw_full_next = aw_take || (aw_full_q && !commit);
  assign w_full_next  = w_take || (w_full_q && !commit);
  assign bvalid_next  = commit || (bvalid_q && !s_axil_bready);

  // A symbol-domain reset alone only holds the readies low. A transfer accepted
  // before it still gets its response, so a master that was not reset never hangs.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      bvalid_q  <= bvalid_next;
      awready_q <= port_live && !aw_full_next && !bvalid_next;
      wready_q  <= port_live && !w_full_next && !bvalid_next;
    end
  end

  // The full flags alone mark a held request, so the symbol-domain reset
  // stays out of the wide holding registers.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      wr_index_q <= '0;
      wr_data_q  <= '0;
      wr_strb_q  <= '0;
    end else begin
      if (aw_take)
        wr_index_q <= s_axil_awaddr[11:2];
      if (w_take) begin
        wr_data_q <= s_axil_wdata;
        wr_strb_q <= s_axil_wstrb;
      end
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = 2'b00;

  // WRITE DECODE
  assign wr_mask        = {{8{wr_strb_q[3]}}, {8{wr_strb_q[2]}}, {8{wr_strb_q[1]}}, {8{wr_strb_q[0]}}};
  assign wr_pair_region = wr_index_q[9:8] == 2'b00 && (wr_index_q[7:6] == 2'b01 || wr_index_q[7:6] == 2'b10);
  assign wr_pair        = 3'(wr_index_q[7:4] - 4'd4);
  assign wr_word        = wr_index_q[3:0];

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [31:0] mask);
    return (old_value & ~mask) | (data & mask);
  endfunction

  // GLOBAL REGISTERS
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      power_req_q    <= 1'b0;
      irq_en_q       <= 1'b1;
      seed_src_q     <= 1'b0;
      reset_cycles_q <= RESET_CYCLES_INIT;
      fill_cycles_q  <= FILL_CYCLES_INIT;
      ramp_timeout_q <= RAMP_TIMEOUT_INIT;
      fft_run_q      <= 1'b1;
      frames_log2_q  <= FRAMES_LOG2_INIT;
      threshold_q    <= THRESHOLD_INIT;
    end else if (commit) begin
      case (wr_index_q)
        ADDR_CTRL: begin
          if (wr_strb_q[0]) begin
            power_req_q <= wr_data_q[0];
            irq_en_q    <= wr_data_q[1];
            seed_src_q  <= wr_data_q[2];
          end
        end
        ADDR_SEQ_TIMING: begin
          if (wr_strb_q[0])
            reset_cycles_q <= wr_data_q[7:0];
          if (wr_strb_q[1])
            fill_cycles_q <= wr_data_q[15:8];
          if (wr_strb_q[2])
            ramp_timeout_q <= wr_data_q[23:16];
        end
        ADDR_FFT_CTRL: begin
          if (wr_strb_q[0]) begin
            fft_run_q     <= wr_data_q[0];
            frames_log2_q <= wr_data_q[3:1];
            threshold_q   <= wr_data_q[7:4];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // FAULT AND COMMAND
  // A new fault wins over a clear in the same cycle.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rail_fault_q <= 1'b0;
      ramp_fault_q <= 1'b0;
      seed_cmd_q   <= '0;
      irq_q        <= 1'b0;
    end else begin
      if (fault_event)
        rail_fault_q <= 1'b1;
      else if (commit && wr_index_q == ADDR_FAULT && wr_strb_q[0] && wr_data_q[0])
        rail_fault_q <= 1'b0;
      if (timeout_event)
        ramp_fault_q <= 1'b1;
      else if (commit && wr_index_q == ADDR_FAULT && wr_strb_q[0] && wr_data_q[1])
        ramp_fault_q <= 1'b0;
      if (commit && wr_index_q == ADDR_SEED_CMD && wr_strb_q[0])
        seed_cmd_q <= wr_data_q[PAIRS-1:0];
      else
        seed_cmd_q <= '0;
      irq_q <= (rail_fault_q || ramp_fault_q) && irq_en_q;
    end
  end

  // PAIR REGISTERS
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        k_sel_q[p]    <= K_SEL_INIT;
        notch_mu_q[p] <= NOTCH_MU_INIT;
        fir_mu_q[p]   <= FIR_MU_INIT;
        delay_q[p]    <= '0;
        track_en_q[p] <= 1'b1;
        adapt_en_q[p] <= 1'b1;
        for (int i = 0; i < NOTCHES; i++) begin
          sw_a_q[p][i]     <= '0;
          sw_valid_q[p][i] <= 1'b0;
        end
      end
    end else if (commit && wr_pair_region) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (wr_pair == 3'(p) && wr_word == WORD_PAIR_CFG) begin
          if (wr_strb_q[0]) begin
            k_sel_q[p]    <= wr_data_q[1:0];
            notch_mu_q[p] <= wr_data_q[7:4];
          end
          if (wr_strb_q[1]) begin
            fir_mu_q[p]     <= wr_data_q[11:8];
            delay_q[p][3:0] <= wr_data_q[15:12];
          end
          if (wr_strb_q[2]) begin
            delay_q[p][4] <= wr_data_q[16];
            track_en_q[p] <= wr_data_q[17];
            adapt_en_q[p] <= wr_data_q[18];
          end
        end
        for (int i = 0; i < NOTCHES; i++) begin
          if (wr_pair == 3'(p) && wr_word == WORD_SW_SEED + 4'(i)) begin
            sw_a_q[p][i] <= A_W'(merge(32'(sw_a_q[p][i]), wr_data_q, wr_mask));
            if (wr_strb_q[3])
              sw_valid_q[p][i] <= wr_data_q[31];
          end
        end
      end
    end
  end

  // CONTROL OUTPUTS
  assign power_req    = power_req_q;
  assign seed_src     = seed_src_q;
  assign reset_cycles = reset_cycles_q;
  assign fill_cycles  = fill_cycles_q;
  assign ramp_timeout = ramp_timeout_q;
  assign fft_run      = fft_run_q;
  assign frames_log2  = frames_log2_q;
  assign threshold    = threshold_q;
  assign seed_cmd     = seed_cmd_q;
  assign irq          = irq_q;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      cfg_k[p*K_W +: K_W]             = k_sel_q[p];
      cfg_mu[p*MU_W +: MU_W]          = notch_mu_q[p];
      cfg_fir_mu[p*MU_W +: MU_W]      = fir_mu_q[p];
      cfg_delay[p*DELAY_W +: DELAY_W] = delay_q[p];
      cfg_track[p]                    = track_en_q[p];
      cfg_adapt[p]                    = adapt_en_q[p];
      for (int i = 0; i < NOTCHES; i++) begin
        sw_seed_a[(p*NOTCHES+i)*A_W +: A_W] = sw_a_q[p][i];
        sw_seed_valid[p*NOTCHES+i]          = sw_valid_q[p][i];
      end
    end
  end

  // READ CHANNEL
  assign ar_take     = s_axil_arvalid && arready_q;
  assign rvalid_next = rd_pending_q || (rvalid_q && !s_axil_rready);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      arready_q    <= 1'b0;
      rd_pending_q <= 1'b0;
      rvalid_q     <= 1'b0;
    end else begin
      arready_q    <= port_live && !ar_take && !rd_pending_q && !rvalid_next;
      rd_pending_q <= ar_take;
      rvalid_q     <= rvalid_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rd_index_q <= '0;
      rdata_q    <= '0;
    end else begin
      if (ar_take)
        rd_index_q <= s_axil_araddr[11:2];
      if (rd_pending_q)
        rdata_q <= read_word;
    end
  end

  assign s_axil_arready = arready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = 2'b00;

  // READ MUX
  assign rd_pair_region = rd_index_q[9:8] == 2'b00 && (rd_index_q[7:6] == 2'b01 || rd_index_q[7:6] == 2'b10);
  assign rd_pair        = 3'(rd_index_q[7:4] - 4'd4);
  assign rd_word        = rd_index_q[3:0];

  always_comb begin
    read_word = '0;
    case (rd_index_q)
      ADDR_ID:         read_word = {ID_CODE, 8'(NOTCHES)};
      ADDR_CTRL:       read_word = {29'd0, seed_src_q, irq_en_q, power_req_q};
      ADDR_STATUS:     read_word = {26'd0, fault_held, tiles_on, rail_good, seq_state};
      ADDR_FAULT:      read_word = {30'd0, ramp_fault_q, rail_fault_q};
      ADDR_SEQ_TIMING: read_word = {8'd0, ramp_timeout_q, fill_cycles_q, reset_cycles_q};
      ADDR_FFT_CTRL:   read_word = {24'd0, threshold_q, frames_log2_q, fft_run_q};
      default: begin
      end
    endcase

    if (rd_pair_region) begin
      if (rd_word == WORD_PAIR_CFG)
        read_word = {13'd0, adapt_en_q[rd_pair], track_en_q[rd_pair], delay_q[rd_pair],
                     fir_mu_q[rd_pair], notch_mu_q[rd_pair], 2'd0, k_sel_q[rd_pair]};
      for (int i = 0; i < NOTCHES; i++) begin
        if (rd_word == WORD_SEED + 4'(i))
          read_word = {fft_seed_valid[32'(rd_pair)*NOTCHES+i], 13'd0, fft_seed_a[(32'(rd_pair)*NOTCHES+i)*A_W +: A_W]};
        if (rd_word == WORD_SW_SEED + 4'(i))
          read_word = {sw_valid_q[rd_pair][i], 13'd0, sw_a_q[rd_pair][i]};
        if (rd_word == WORD_COEF + 4'(i))
          read_word = {coef_active[32'(rd_pair)*NOTCHES+i], 13'd0, coef_a[(32'(rd_pair)*NOTCHES+i)*A_W +: A_W]};
      end
    end
  end

endmodule
