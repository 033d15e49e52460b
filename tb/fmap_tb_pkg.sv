// Frame mapper testbench constants and formulas
package fmap_tb_pkg;

  localparam int LANES = 8;
  localparam int TRIBS = 4;
  localparam int SLOTS = 72;
  localparam int INSERTED = 8;
  localparam int FRAMES = 16;
  localparam int ROWS = 16;
  localparam int BEATS = 4;
  localparam int DATA_WORDS = SLOTS - INSERTED;
  localparam int PILOT_WORDS = 1 + (FRAMES - 1) * INSERTED;
  localparam int TRAINING_WORDS = INSERTED - 1;
  localparam int ZERO_ROW = -1;
  localparam logic [30:0] PILOT_SEED = 31'h2A3B4C5D;
  localparam logic [30:0] TRAINING_SEED = 31'h1F2E3D4C;

  // ring head and lane registers
  localparam int HEAD_ID = 8'h00;
  localparam int HEAD_RATE_CTRL = 8'h01;
  localparam int HEAD_RATE_STATUS = 8'h02;
  localparam int HEAD_CAL_STATUS = 8'h03;
  localparam int HEAD_SYNC_ERRORS = 8'h04;
  localparam int HEAD_DATA_FRAMES = 8'h05;
  localparam int HEAD_IDLE_FRAMES = 8'h06;
  localparam int HEAD_SCRATCH = 8'h07;
  localparam int LANE_ID = 8'h00;
  localparam int LANE_ROT_OFFSET = 8'h01;
  localparam int LANE_STATUS = 8'h02;
  localparam int LANE_FRAMING_ERRORS = 8'h03;
  localparam int LANE_ROWS = 8'h04;
  localparam int LANE_SCRATCH = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h464D0101;

  typedef logic [255:0] word_t;

  // Beat data: eight 32-bit words hashed from lane and beat number
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic word_t beat_data(int lane, int n);
    word_t word;
    logic [31:0] key;
    for (int k = 0; k < 8; k++) begin
      key = (32'(lane) << 28) | ((32'(n) & 32'h01FF_FFFF) << 3) | 32'(k);
      word[32*k +: 32] = mix32(key);
    end
    return word;
  endfunction

  // Tributary k carries pair (k - m) mod 4 in superframe m
  function automatic int trib_pair(int k, int m);
    return ((k - m) % 4 + 4) % 4;
  endfunction

  function automatic int pair_trib(int pair, int m);
    return (pair + m) % 4;
  endfunction

  // Diagonal read and rotation
  function automatic int read_address(int t);
    return 4 * (((t / 4) + (t % 4)) % 16) + (t % 4);
  endfunction

  function automatic int rotate_amount(int t, int lane, int rot_offset);
    return (4 * t + 32 * lane + rot_offset) % 256;
  endfunction

  function automatic word_t rotl(word_t word, int amount);
    word_t doubled_low;
    if (amount % 256 == 0)
      return word;
    doubled_low = word << (amount % 256);
    return doubled_low | (word >> (256 - (amount % 256)));
  endfunction

  // PRBS-31 with b[n] = b[n-31] xor b[n-28]; state bit k holds b[n+k]
  function automatic logic [30:0] prbs_step(logic [30:0] state);
    return {state[0] ^ state[3], state[30:1]};
  endfunction

  // Next inserted word: 32 QPSK corner labels {c0,1,c1,1,c2,1,c3,1}
  function automatic word_t inserted_word(inout logic [30:0] state);
    word_t word;
    logic [3:0] c;
    for (int j = 0; j < 32; j++) begin
      for (int i = 0; i < 4; i++) begin
        c[i] = state[0];
        state = prbs_step(state);
      end
      word[8*j +: 8] = {c[0], 1'b1, c[1], 1'b1, c[2], 1'b1, c[3], 1'b1};
    end
    return word;
  endfunction

  // Ring flits {write, node, addr, data, ack}
  function automatic logic [43:0] flit(bit write, int node, int addr, logic [31:0] data);
    return {write, 4'(node), 6'(addr), data, 1'b0};
  endfunction

endpackage
