package rxdfe_tb_pkg;

  localparam int INDEX_MOD = 65536;

  typedef struct {
    int step;
    int phase0;
    int amplitude;
    int dc_i;
    int dc_q;
    int gain_q;
    int skew_q;
  } tone_t;

  // datapath settings as used (clamped), taken when an antenna goes live
  typedef struct {
    bit dc_en;
    bit iq_en;
    bit agc_en;
    int dc_shift;
    int window;
    int iq_block;
    int iq_mu;
    int target;
    int hysteresis;
    int rf_lat;
  } settings_t;

  int quarter_wave[257];
  int gain_table[32];

  function automatic void init_tables();
    for (int k = 0; k <= 256; k++)
      quarter_wave[k] = int'($floor(32767.0 * $sin(3.141592653589793 * k / 512.0) + 0.5));
    for (int r = 0; r < 32; r++)
      gain_table[r] = int'($floor(4096.0 * $pow(10.0, (16.0 - r) / 20.0) + 0.5));
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int to_signed(longint value, int bits);
    longint mask = (longint'(1) <<< bits) - 1;
    longint v = value & mask;
    if (v >= (longint'(1) <<< (bits - 1))) v = v - (longint'(1) <<< bits);
    return int'(v);
  endfunction

  function automatic bit at_or_after(int index, int landing);
    return ((index - landing) & 32'hFFFF) < 32768;
  endfunction

  function automatic void sine_cosine(int phase, output int sine, output int cosine);
    int a = (phase >> 14) & 32'h3FF;
    int quadrant = a >> 8;
    int k = a & 32'hFF;
    case (quadrant)
      0: begin sine = quarter_wave[k]; cosine = quarter_wave[256 - k]; end
      1: begin sine = quarter_wave[256 - k]; cosine = -quarter_wave[k]; end
      2: begin sine = -quarter_wave[k]; cosine = -quarter_wave[256 - k]; end
      default: begin sine = -quarter_wave[256 - k]; cosine = quarter_wave[k]; end
    endcase
  endfunction

  function automatic int log_power(longint total);
    int n = 0;
    int fraction;
    if (total == 0) return 0;
    for (int b = 0; b < 63; b++)
      if ((total >> b) & 1) n = b;
    if (n >= 4) fraction = int'((total >> (n - 4)) & 15);
    else fraction = int'((total << (4 - n)) & 15);
    return 16 * n + fraction;
  endfunction

  function automatic settings_t make_settings(int ctrl, int dc_shift, int win_len, int iq_cfg,
                                              int agc_target, int rf_lat);
    settings_t s;
    s.dc_en = ctrl[0];
    s.iq_en = ctrl[1];
    s.agc_en = ctrl[2];
    s.dc_shift = clamp(dc_shift & 15, 4, 12);
    s.window = clamp(win_len & 32'h1FFF, 16, 4096);
    s.iq_block = 1 << clamp(iq_cfg & 15, 4, 10);
    s.iq_mu = clamp((iq_cfg >> 8) & 31, 8, 31);
    s.target = agc_target & 32'h3FF;
    s.hysteresis = (agc_target >> 16) & 32'hFF;
    s.rf_lat = (rf_lat & 32'hFFFF) < 16 ? 16 : (rf_lat & 32'hFFFF);
    return s;
  endfunction

  function automatic int block_exponent(int peak);
    for (int e = 0; e < 5; e++)
      if (peak <= (1 << (11 + e)) - 1) return e;
    return 4;
  endfunction

  function automatic int mantissa(int value, int exponent);
    if (exponent == 0) return int'(saturate(value, 12));
    return int'(saturate((longint'(value) + (1 << (exponent - 1))) >>> exponent, 12));
  endfunction

  function automatic bit [63:0] pack_beat(int i0, int q0, int i1, int q1, int exponent, int stream,
                                          bit first, int seq_number);
    bit [63:0] beat;
    beat[11:0] = 12'(mantissa(i0, exponent));
    beat[23:12] = 12'(mantissa(q0, exponent));
    beat[35:24] = 12'(mantissa(i1, exponent));
    beat[47:36] = 12'(mantissa(q1, exponent));
    beat[51:48] = 4'(exponent);
    beat[54:52] = 3'(stream);
    beat[55] = first;
    beat[63:56] = 8'(seq_number);
    return beat;
  endfunction

  // stimulus shared with the Python model, word for word
  function automatic int unsigned stimulus_hash(int port, int frame, int word);
    int unsigned value;
    value = (int'(port) * 32'h9E3779B1) ^ (int'(frame) * 32'h85EBCA77) ^ (int'(word) * 32'hC2B2AE3D);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic bit [11:0] stimulus_word(int port, int frame, int word, tone_t tone);
    int sine, cosine, noise, mixed;
    longint value;
    int phase = int'((longint'(frame) * tone.step + tone.phase0) & 32'hFFFFFF);
    sine_cosine(phase, sine, cosine);
    noise = int'(stimulus_hash(port, frame, word) & 15) - 8;
    if (word & 1) begin
      mixed = int'((longint'(tone.gain_q) * sine + longint'(tone.skew_q) * cosine) >>> 12);
      value = tone.dc_q + ((longint'(tone.amplitude) * mixed) >>> 15) + noise;
    end else begin
      value = tone.dc_i + ((longint'(tone.amplitude) * cosine) >>> 15) + noise;
    end
    return 12'(saturate(value, 12));
  endfunction

endpackage
