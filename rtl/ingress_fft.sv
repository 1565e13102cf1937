// Ingress scanner: FFT of one pair at a time, bin power, peak pick and seed table.
module ingress_fft
  import nbic_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         table_rst_n,
  input  logic [PAIRS*X_W-1:0]         in_data,
  input  logic [PAIRS-1:0]             in_valid,
  input  logic                         run,
  input  logic [2:0]                   frames_log2,
  input  logic [3:0]                   threshold,
  output logic [PAIRS*NOTCHES*A_W-1:0] seed_a,
  output logic [PAIRS*NOTCHES-1:0]     seed_valid,
  output logic [2:0]                   pair
);

  localparam int BINS  = 17;
  localparam int BIN_W = 16;
  localparam int ACC_W = 28;

  // SAMPLE SELECT
  logic                  take;
  logic [5:0]            taken_count;  // frame parity and position
  logic                  sample_valid;
  logic [5:0]            sample_position;
  logic signed [X_W-1:0] sample;

  assign take = run && in_valid[pair];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count     <= '0;
      sample_valid    <= 1'b0;
      sample_position <= '0;
      sample          <= '0;
    end else begin
      sample_valid <= take;
      if (take) begin
        taken_count     <= taken_count + 6'd1;
        sample_position <= taken_count;
        sample          <= in_data[pair*X_W +: X_W];
      end
    end
  end

  // FRAMES OF THE PAIR
  // Each frame gets a tag when its first sample is taken. The tags of two
  // frames are kept, by frame parity, because the next frame starts before
  // the FFT has put out the first bin of the current one.
  logic       frame_start;
  logic       feeding;
  logic [6:0] frame_count;
  logic [2:0] frames_log2_held;
  logic [2:0] frames_log2_now;
  logic       last_frame;
  logic       accept;
  logic       pick_done;
  logic       finish;
  logic       move;
  logic       pass_over;
  logic [1:0] tag_accumulate;
  logic [1:0] tag_first;
  logic [1:0] tag_last;

  assign frame_start     = take && taken_count[4:0] == 5'd0;
  assign finish          = pick_done && run;
  assign move            = finish || pass_over;
  assign accept          = frame_start && feeding;
  assign frames_log2_now = frame_count == '0 ? frames_log2 : frames_log2_held;
  assign last_frame      = frame_count == 7'((8'd1 << frames_log2_now) - 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair             <= '0;
      feeding          <= 1'b1;
      frame_count      <= '0;
      frames_log2_held <= '0;
    end else if (!run) begin
      feeding     <= 1'b1;
      frame_count <= '0;
    end else if (move) begin
      pair        <= pair + 3'd1;
      feeding     <= 1'b1;
      frame_count <= '0;
    end else if (accept) begin
      frame_count <= frame_count + 7'd1;
      if (frame_count == '0) begin
        frames_log2_held <= frames_log2;
      end
      if (last_frame) begin
        feeding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run || pass_over) begin
      tag_accumulate <= '0;
      tag_first      <= '0;
      tag_last       <= '0;
    end else if (frame_start) begin
      tag_accumulate[taken_count[5]] <= accept;
      tag_first[taken_count[5]]      <= accept && frame_count == '0;
      tag_last[taken_count[5]]       <= accept && last_frame;
    end
  end

  // FFT
  logic                    bin_valid;
  logic [5:0]              bin_position;
  logic signed [BIN_W-1:0] bin_re;
  logic signed [BIN_W-1:0] bin_im;

  fft_r22sdf u_fft (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (sample_valid),
    .in_position  (sample_position),
    .in_sample    (sample),
    .out_valid    (bin_valid),
    .out_position (bin_position),
    .out_re       (bin_re),
    .out_im       (bin_im)
  );

  // BIN POWER
  // Only the squares are registered here. Their sum and the shift by 8 go
  // into the accumulator's adder, because (256 acc + re^2 + im^2) >>> 8 is
  // exactly acc + P.
  localparam int SQUARE_W = 2 * BIN_W - 2;

  logic                power_valid;
  logic [5:0]          power_position;
  logic [SQUARE_W-1:0] product_re;
  logic [SQUARE_W-1:0] product_im;
  logic [SQUARE_W-1:0] square_re;
  logic [SQUARE_W-1:0] square_im;

  assign product_re = bin_re * bin_re;
  assign product_im = bin_im * bin_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid    <= 1'b0;
      power_position <= '0;
      square_re      <= '0;
      square_im      <= '0;
    end else begin
      power_valid <= bin_valid;
      if (bin_valid) begin
        power_position <= bin_position;
        square_re      <= product_re;
        square_im      <= product_im;
      end
    end
  end

  // ACCUMULATION
  // Positions 0 to 31 carry bins in bit-reversed order. Bins 0 to 16 are at
  // the even positions and at position 1, and bin 15 at position 30 is the
  // last one of a frame.
  logic [4:0]       position;
  logic [4:0]       power_bin;
  logic             kept;
  logic             block_accumulate;
  logic             block_first;
  logic             block_last;
  logic             now_accumulate;
  logic             now_first;
  logic             now_last;
  logic             write;
  logic [4:0]       read_bin;
  logic [4:0]       pick_bin;
  logic             picking;
  logic [ACC_W-1:0] read_power;
  logic [ACC_W-1:0] base;
  logic [ACC_W+7:0] sum;
  logic [ACC_W-1:0] accumulator [BINS];

  assign position  = power_position[4:0];
  assign power_bin = {position[0], position[1], position[2], position[3], position[4]};
  assign kept      = !position[0] || position == 5'd1;

  always_comb begin
    if (position == 5'd0) begin
      now_accumulate = tag_accumulate[power_position[5]];
      now_first      = tag_first[power_position[5]];
      now_last       = tag_last[power_position[5]];
    end else begin
      now_accumulate = block_accumulate;
      now_first      = block_first;
      now_last       = block_last;
    end
  end

  assign write    = power_valid && kept && now_accumulate;
  assign read_bin = picking ? pick_bin : power_bin;

  always_comb begin
    read_power = '0;
    for (int k = 0; k < BINS; k++) begin
      if (read_bin == 5'(k)) begin
        read_power = accumulator[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run || pass_over) begin
      block_accumulate <= 1'b0;
      block_first      <= 1'b0;
      block_last       <= 1'b0;
    end else if (power_valid && position == 5'd0) begin
      block_accumulate <= now_accumulate;
      block_first      <= now_first;
      block_last       <= now_last;
    end
  end

  assign base = now_first ? '0 : read_power;
  assign sum  = {base, 8'd0} + (ACC_W + 8)'(square_re) + (ACC_W + 8)'(square_im);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BINS; k++) begin
        accumulator[k] <= '0;
      end
    end else if (write) begin
      accumulator[power_bin] <= sum[ACC_W+7:8];
    end
  end

  // PEAK PICK
  logic                   pick_start;
  logic [NOTCHES*A_W-1:0] pick_a;
  logic [NOTCHES-1:0]     pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      pick_start <= 1'b0;
      picking    <= 1'b0;
    end else begin
      pick_start <= write && now_last && position == 5'd30;
      if (pick_start) begin
        picking <= 1'b1;
      end else if (finish) begin
        picking <= 1'b0;
      end
    end
  end

  peak_pick #(
    .ACC_W (ACC_W)
  ) u_pick (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (pick_start),
    .abort      (!run),
    .threshold  (threshold),
    .read_bin   (pick_bin),
    .read_power (read_power),
    .done       (pick_done),
    .seed_a     (pick_a),
    .seed_valid (pick_valid)
  );

  // SILENT PAIR
  // A pair that gives no sample for SILENT_CYCLES cycles is passed over
  // without a table write, so that pairs without a link never hold up the
  // scan of the others. The count stops while the peak pick runs, because
  // the pick needs no samples.
  localparam int SILENT_CYCLES = 1024;
  localparam int SILENT_W      = $clog2(SILENT_CYCLES);

  logic [SILENT_W-1:0] silent_count;

  assign pass_over = run && !take && !picking && silent_count == SILENT_W'(SILENT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || !run || take || picking || move) begin
      silent_count <= '0;
    end else begin
      silent_count <= silent_count + SILENT_W'(1);
    end
  end

  // SEED TABLE
  // The table takes the register domain's reset, so that rst_n alone keeps
  // the seeds of the last sweep for the start-up load that follows it.
  logic [NOTCHES*A_W-1:0] table_a [PAIRS];
  logic [NOTCHES-1:0]     table_valid [PAIRS];

  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        table_a[p]     <= '0;
        table_valid[p] <= '0;
      end
    end else if (finish) begin
      table_a[pair]     <= pick_a;
      table_valid[pair] <= pick_valid;
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      seed_a[p*NOTCHES*A_W +: NOTCHES*A_W] = table_a[p];
      seed_valid[p*NOTCHES +: NOTCHES]     = table_valid[p];
    end
  end

endmodule
