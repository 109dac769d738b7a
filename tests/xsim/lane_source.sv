module lane_source #(
  parameter int SPACING = 8,
  parameter int NEEDLE_INDEX = 41,
  parameter logic [63:0] NEEDLE_PAYLOAD = 64'h5EED_C0DE_F00D_0A1B,
  parameter int SEED = 7
) (
  input  logic         clk,
  output logic [127:0] lane_data,
  output logic [3:0]   lane_valid,
  output int           codewords_sent
);

  localparam int SYMBOLS = 544;
  localparam int MESSAGE_SYMBOLS = 514;
  localparam int PARITY = 30;
  localparam int MESSAGE_BITS = 5140;
  localparam int GROUP_BITS = 257;
  localparam int MARKER_GROUP_BITS = 1285;
  localparam int LANE_BITS = 1360;
  localparam int LANE_FIFO_BITS = 16384;

  // field and generator, x^10 + x^3 + 1, roots alpha^0 to alpha^29
  int exp_table [0:2047];
  int log_table [0:1023];
  int generator [0:PARITY];

  function automatic int multiply(input int a, input int b);
    if (a == 0 || b == 0)
      return 0;
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  initial begin
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      exp_table[i] = value;
      log_table[value] = i;
      value = value << 1;
      if (value & 'h400)
        value = value ^ 'h409;
    end
    for (int i = 1023; i < 2048; i++)
      exp_table[i] = exp_table[i - 1023];
    log_table[0] = 0;

    for (int i = 0; i <= PARITY; i++)
      generator[i] = 0;
    generator[0] = 1;
    for (int root = 0; root < PARITY; root++) begin
      for (int i = PARITY; i > 0; i--)
        generator[i] = generator[i - 1] ^ multiply(generator[i], exp_table[root]);
      generator[0] = multiply(generator[0], exp_table[root]);
    end
  end

  // marker group in transmit order
  logic [MARKER_GROUP_BITS-1:0] marker_group;

  initial begin
    logic [23:0] codes [0:19];
    logic [63:0] marker;
    codes[0] = 24'hC16821;
    codes[1] = 24'h9D718E;
    codes[2] = 24'h594BE8;
    codes[3] = 24'h4D957B;
    codes[4] = 24'hF50709;
    codes[5] = 24'hDD14C2;
    codes[6] = 24'h9A4A26;
    codes[7] = 24'h7B4566;
    codes[8] = 24'hA02476;
    codes[9] = 24'h68C9FB;
    codes[10] = 24'hFD6C99;
    codes[11] = 24'hB99155;
    codes[12] = 24'h5CB9B2;
    codes[13] = 24'h1AF8BD;
    codes[14] = 24'h83C7CA;
    codes[15] = 24'h3536CD;
    codes[16] = 24'hC4314C;
    codes[17] = 24'hADD6B7;
    codes[18] = 24'h5F662A;
    codes[19] = 24'hC0F0E5;
    marker_group = '0;
    for (int m = 0; m < 20; m++) begin
      // octets M0 M1 M2 00 ~M0 ~M1 ~M2 FF, first octet in the low bits
      marker = {8'hFF, ~codes[m][7:0], ~codes[m][15:8], ~codes[m][23:16],
                8'h00, codes[m][7:0], codes[m][15:8], codes[m][23:16]};
      marker_group[64 * m +: 64] = marker;
    end
  end

  // codeword generation
  // Every 257-bit group is four data blocks. Block NEEDLE_INDEX of every codeword
  // carries NEEDLE_PAYLOAD, and every other block a random payload, so a comparator on
  // the needle matches exactly once per codeword.
  logic [57:0] history = 58'h2A5_1234_5678_9ABC;
  int          serial = 0;
  int          random_state = SEED;
  int          symbol [0:SYMBOLS-1];

  logic lane_fifo [0:4 * LANE_FIFO_BITS - 1];
  int   lane_head [0:3];
  int   lane_count [0:3];

  initial begin
    for (int l = 0; l < 4; l++) begin
      lane_head[l] = 0;
      lane_count[l] = 0;
    end
  end

  function automatic logic [63:0] random_payload();
    logic [63:0] payload;
    payload[31:0] = $random(random_state);
    payload[63:32] = $random(random_state);
    return payload;
  endfunction

  task automatic generate_codeword();
    logic [MESSAGE_BITS-1:0] message;
    logic [GROUP_BITS-1:0]   group;
    logic [63:0]             payload;
    logic                    scrambled;
    int                      first_group;
    int                      remainder [0:PARITY-1];
    int                      feedback;
    int                      tail;

    message = '0;
    first_group = 0;
    if (serial % SPACING == 0) begin
      message[MARKER_GROUP_BITS-1:0] = marker_group;
      first_group = 5;
    end

    // transcode and scramble, one continuous stream over the non-marker groups
    for (int g = first_group; g < 20; g++) begin
      group = '0;
      group[0] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        payload = 4 * g + i == NEEDLE_INDEX ? NEEDLE_PAYLOAD : random_payload();
        group[1 + 64 * i +: 64] = payload;
      end
      for (int n = 0; n < GROUP_BITS; n++) begin
        scrambled = group[n] ^ history[38] ^ history[57];
        history = {history[56:0], scrambled};
        message[GROUP_BITS * g + n] = scrambled;
      end
    end

    // systematic encoder, symbol 0 the highest power
    for (int k = 0; k < MESSAGE_SYMBOLS; k++)
      symbol[k] = message[10 * k +: 10];
    for (int i = 0; i < PARITY; i++)
      remainder[i] = 0;
    for (int k = 0; k < MESSAGE_SYMBOLS; k++) begin
      feedback = symbol[k] ^ remainder[PARITY - 1];
      for (int i = PARITY - 1; i > 0; i--)
        remainder[i] = remainder[i - 1] ^ multiply(feedback, generator[i]);
      remainder[0] = multiply(feedback, generator[0]);
    end
    for (int j = 0; j < PARITY; j++)
      symbol[MESSAGE_SYMBOLS + j] = remainder[PARITY - 1 - j];

    // symbol k on lane k mod 4, least significant bit first
    for (int k = 0; k < SYMBOLS; k++) begin
      for (int b = 0; b < 10; b++) begin
        tail = (lane_head[k % 4] + lane_count[k % 4]) % LANE_FIFO_BITS;
        lane_fifo[(k % 4) * LANE_FIFO_BITS + tail] = (symbol[k] >> b) & 1;
        lane_count[k % 4]++;
      end
    end
    serial++;
  endtask

  // lane words at the line rate, 425 of every 576 cycles on each lane
  int line_accumulator [0:3];

  initial begin
    line_accumulator[0] = 0;
    line_accumulator[1] = 144;
    line_accumulator[2] = 288;
    line_accumulator[3] = 432;
    lane_valid = '0;
    lane_data = '0;
  end

  assign codewords_sent = serial;

  always @(negedge clk) begin
    logic [3:0]   valid;
    logic [127:0] data;
    while (lane_count[0] < 3 * LANE_BITS || lane_count[1] < 3 * LANE_BITS ||
           lane_count[2] < 3 * LANE_BITS || lane_count[3] < 3 * LANE_BITS)
      generate_codeword();
    data = {$random(random_state), $random(random_state), $random(random_state), $random(random_state)};
    for (int l = 0; l < 4; l++) begin
      line_accumulator[l] += 425;
      valid[l] = line_accumulator[l] >= 576;
      if (valid[l]) begin
        line_accumulator[l] -= 576;
        for (int b = 0; b < 32; b++) begin
          data[32 * l + b] = lane_fifo[l * LANE_FIFO_BITS + lane_head[l]];
          lane_head[l] = (lane_head[l] + 1) % LANE_FIFO_BITS;
          lane_count[l]--;
        end
      end
    end
    lane_valid = valid;
    lane_data = data;
  end

endmodule
