module source_select #(
  parameter int DECODER_DELAY = 95
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        raw_valid,
  input  logic        raw_first,
  input  logic        raw_last,
  input  logic        raw_marker,
  input  logic [15:0] raw_codeword,
  input  logic [99:0] raw_data,

  input  logic        corrected_valid,
  input  logic        corrected_first,
  input  logic        corrected_last,
  input  logic        corrected_marker,
  input  logic [15:0] corrected_codeword,
  input  logic [99:0] corrected_data,

  input  logic        decoder_active,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_marker,
  output logic [15:0] out_codeword,
  output logic [99:0] out_data,
  output logic        out_raw,
  output logic        out_restart,
  output logic        corrected_source
);

  typedef enum logic [1:0] {
    RAW_SEEK,
    RAW,
    WAIT_CORRECTED,
    CORRECTED
  } source_state_t;

  // Both streams and the activity level are registered alike, so the corrected
  // stream stays exactly the decoder's delay behind the raw one.
  logic        raw_valid_q;
  logic        raw_first_q;
  logic        raw_last_q;
  logic        raw_marker_q;
  logic [15:0] raw_codeword_q;
  logic [99:0] raw_data_q;
  logic        corrected_valid_q;
  logic        corrected_first_q;
  logic        corrected_last_q;
  logic        corrected_marker_q;
  logic [15:0] corrected_codeword_q;
  logic [99:0] corrected_data_q;
  logic        active_q;

  source_state_t state;
  logic [15:0]   first_corrected;
  logic          raw_start;
  logic          corrected_start;
  logic          take_raw;
  logic          take_corrected;
  logic          take_first;
  logic [15:0]   take_codeword;
  logic          in_order;
  logic          continuous;
  logic [15:0]   expected_codeword;
  logic [6:0]    wait_cycles;
  logic          first_lost;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_valid_q <= 1'b0;
      corrected_valid_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      raw_valid_q <= raw_valid;
      corrected_valid_q <= corrected_valid;
      active_q <= decoder_active;
    end
  end

  always_ff @(posedge clk) begin
    raw_first_q <= raw_first;
    raw_last_q <= raw_last;
    raw_marker_q <= raw_marker;
    raw_codeword_q <= raw_codeword;
    raw_data_q <= raw_data;
    corrected_first_q <= corrected_first;
    corrected_last_q <= corrected_last;
    corrected_marker_q <= corrected_marker;
    corrected_codeword_q <= corrected_codeword;
    corrected_data_q <= corrected_data;
  end

  // time since the switch began
  // The first corrected codeword leaves DECODER_DELAY cycles after its raw start or not
  // at all, as when a BIST start or a cut in the stream drops it in the decoder. Eight
  // cycles later, less than a codeword, the switch takes the next corrected codeword of
  // any number, which entered the decoder after it and was never delivered raw.
  always_ff @(posedge clk) begin
    if (!reset_n || state != WAIT_CORRECTED)
      wait_cycles <= 7'd0;
    else if (!first_lost)
      wait_cycles <= wait_cycles + 7'd1;
  end

  assign first_lost = wait_cycles == 7'(DECODER_DELAY + 8);

  assign raw_start = raw_valid_q && raw_first_q;
  assign corrected_start = corrected_valid_q && corrected_first_q
                           && (corrected_codeword_q == first_corrected || first_lost);

  // switch only at codeword starts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= RAW_SEEK;
      first_corrected <= 16'd0;
    end else begin
      case (state)
        RAW_SEEK, RAW: begin
          if (raw_start && active_q) begin
            state <= WAIT_CORRECTED;
            first_corrected <= raw_codeword_q;
          end else if (raw_start) begin
            state <= RAW;
          end
        end
        WAIT_CORRECTED: begin
          if (!active_q) begin
            state <= raw_start ? RAW : RAW_SEEK;
          end else if (corrected_start) begin
            state <= CORRECTED;
          end
        end
        default: begin
          if (!active_q) begin
            state <= raw_start ? RAW : RAW_SEEK;
          end
        end
      endcase
    end
  end

  always_comb begin
    take_raw = 1'b0;
    take_corrected = 1'b0;
    case (state)
      RAW_SEEK: take_raw = raw_start && !active_q;
      RAW: take_raw = raw_valid_q && !(raw_start && active_q);
      WAIT_CORRECTED: begin
        take_raw = raw_start && !active_q;
        take_corrected = corrected_start && active_q;
      end
      default: begin
        take_raw = raw_start && !active_q;
        take_corrected = corrected_valid_q && active_q;
      end
    endcase
  end

  // codeword order, broken by any switch or gap
  assign take_first = take_raw ? raw_first_q : corrected_first_q;
  assign take_codeword = take_raw ? raw_codeword_q : corrected_codeword_q;
  assign in_order = continuous && take_codeword == expected_codeword && take_raw == out_raw;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      continuous <= 1'b0;
    end else if (take_raw || take_corrected) begin
      continuous <= take_raw ? raw_last_q : corrected_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take_raw || take_corrected) begin
      expected_codeword <= take_codeword + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_raw <= 1'b1;
      out_restart <= 1'b0;
      corrected_source <= 1'b0;
    end else begin
      out_valid <= take_raw || take_corrected;
      out_restart <= (take_raw || take_corrected) && take_first && !in_order;
      if (take_raw || take_corrected) begin
        out_raw <= take_raw;
      end
      corrected_source <= active_q && (state == CORRECTED || (state == WAIT_CORRECTED && corrected_start));
    end
  end

  always_ff @(posedge clk) begin
    if (take_raw || take_corrected) begin
      out_first <= take_first;
      out_last <= take_raw ? raw_last_q : corrected_last_q;
      out_marker <= take_raw ? raw_marker_q : corrected_marker_q;
      out_codeword <= take_codeword;
      out_data <= take_raw ? raw_data_q : corrected_data_q;
    end
  end

endmodule
