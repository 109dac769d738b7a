module rs_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [99:0] din_data,
  input  logic        din_valid,
  input  logic        din_first,
  input  logic        din_last,
  input  logic        din_marker,
  input  logic [15:0] din_codeword,

  output logic [99:0] dout_data,
  output logic        dout_valid,
  output logic        dout_first,
  output logic        dout_last,
  output logic        dout_marker,
  output logic [15:0] dout_codeword,

  output logic        evt_valid,
  output logic [15:0] evt_codeword,
  output logic [4:0]  evt_count,
  output logic        evt_uncorrectable,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // latency
  // The last syndromes are ready 3 cycles after beat 54 is on din, the solver
  // takes KES_CYCLES and the error pattern of beat b follows its start by
  // CHIEN_DELAY + b. The delay buffer, written from the input register, returns
  // each beat in the cycle of its error pattern, and the output register adds
  // one cycle, so a beat leaves 95 cycles after it entered.
  localparam int SYNDROME_CYCLES = 3;
  localparam int KES_CYCLES      = 32;
  localparam int CHIEN_DELAY     = 5;
  localparam int PATTERN_DELAY   = 54 + SYNDROME_CYCLES + KES_CYCLES + CHIEN_DELAY;
  localparam int BUFFER_DEPTH    = PATTERN_DELAY - 1;

  // unit reset register
  // The units take rst_n through a register, so their reset tree has a whole period
  // rather than the half that the port's budget leaves. The input and output
  // registers keep the port's reset, so the ports behave as without it.
  logic units_rst_n;

  always_ff @(posedge clk) begin
    units_rst_n <= rst_n;
  end

  // input registers
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        in_marker;
  logic [15:0] in_codeword;
  logic [99:0] in_data;
  logic        start_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_first      <= 1'b0;
      in_last       <= 1'b0;
      start_request <= 1'b0;
    end else begin
      in_valid      <= din_valid;
      in_first      <= din_first;
      in_last       <= din_last;
      start_request <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    in_marker   <= din_marker;
    in_codeword <= din_codeword;
    in_data     <= din_data;
  end

  // syndromes
  logic         syndrome_valid;
  logic [299:0] syndromes;

  syndrome u_syndrome (
    .clk            (clk),
    .rst_n          (units_rst_n),
    .beat_valid     (in_valid),
    .beat_first     (in_first),
    .beat_last      (in_last),
    .beat_data      (in_data),
    .syndrome_valid (syndrome_valid),
    .syndromes      (syndromes)
  );

  // key equation
  logic         solved;
  logic [159:0] locator;
  logic [149:0] evaluator;

  kes u_kes (
    .clk       (clk),
    .rst_n     (units_rst_n),
    .start     (syndrome_valid),
    .syndromes (syndromes),
    .done      (solved),
    .locator   (locator),
    .evaluator (evaluator)
  );

  // root search and error values
  logic        error_valid;
  logic [99:0] error_pattern;
  logic        result_valid;
  logic [4:0]  root_count;
  logic        uncorrectable;

  chien_forney u_chien_forney (
    .clk           (clk),
    .rst_n         (units_rst_n),
    .start         (solved),
    .locator       (locator),
    .evaluator     (evaluator),
    .error_valid   (error_valid),
    .error_first   (),
    .error_last    (),
    .error_pattern (error_pattern),
    .result_valid  (result_valid),
    .root_count    (root_count),
    .uncorrectable (uncorrectable)
  );

  // memory test
  logic         bist_enable;
  logic         bist_write;
  logic [6:0]   bist_write_address;
  logic [63:0]  bist_write_data;
  logic         bist_read;
  logic [6:0]   bist_read_address;
  logic [127:0] bist_read_data;

  decoder_bist u_bist (
    .clk           (clk),
    .rst_n         (units_rst_n),
    .start         (start_request),
    .done          (bist_done),
    .fail          (bist_fail),
    .memory_enable (bist_enable),
    .write         (bist_write),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read          (bist_read),
    .read_address  (bist_read_address),
    .read_data     (bist_read_data)
  );

  // codeword delay
  logic        delayed_valid;
  logic        delayed_first;
  logic        delayed_last;
  logic        delayed_marker;
  logic [15:0] delayed_codeword;
  logic [99:0] delayed_data;

  delay_buffer #(
    .DEPTH (BUFFER_DEPTH)
  ) u_delay_buffer (
    .clk                (clk),
    .rst_n              (units_rst_n),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_last            (in_last),
    .in_marker          (in_marker),
    .in_codeword        (in_codeword),
    .in_data            (in_data),
    .out_valid          (delayed_valid),
    .out_first          (delayed_first),
    .out_last           (delayed_last),
    .out_marker         (delayed_marker),
    .out_codeword       (delayed_codeword),
    .out_data           (delayed_data),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read          (bist_read),
    .bist_read_address  (bist_read_address),
    .bist_read_data     (bist_read_data)
  );

  // correction and output registers
  // A beat leaves only with the error pattern of its codeword, which the search
  // gives for whole codewords alone, so beats of a partial codeword are dropped.
  // Outputs are zero between beats, so nothing left in the macros after power-up
  // or BIST reaches the ports.
  logic beat_kept;

  assign beat_kept = delayed_valid && error_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_first <= 1'b0;
      dout_last  <= 1'b0;
    end else begin
      dout_valid <= beat_kept;
      dout_first <= beat_kept && delayed_first;
      dout_last  <= beat_kept && delayed_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_kept) begin
      dout_data     <= delayed_data ^ error_pattern;
      dout_marker   <= delayed_marker;
      dout_codeword <= delayed_codeword;
    end else begin
      dout_data     <= '0;
      dout_marker   <= 1'b0;
      dout_codeword <= '0;
    end
  end

  // codeword event, one cycle after dout_last
  // The root count arrives in the cycle that dout_last is on the port, so the
  // event takes the codeword number from the output register, and a codeword
  // whose last beat was not delivered gives no event.
  always_ff @(posedge clk) begin
    if (!rst_n || !result_valid || !dout_last) begin
      evt_valid         <= 1'b0;
      evt_codeword      <= '0;
      evt_count         <= '0;
      evt_uncorrectable <= 1'b0;
    end else begin
      evt_valid         <= 1'b1;
      evt_codeword      <= dout_codeword;
      evt_count         <= root_count;
      evt_uncorrectable <= uncorrectable;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
