// ----------------------------------------------------------------------------
// dpd_model.sv : bit-exact reference model of the datapath
// ----------------------------------------------------------------------------
package dpd_model;

  // --------------------------------------------------------------------------
  // Sizes and timing
  // --------------------------------------------------------------------------
  localparam int TAPS_MAX     = 6;
  localparam int FIELD_COUNT  = 19;
  localparam int SET_WORDS    = 8;
  localparam int LATENCY      = 27;
  localparam int SWITCH_DELAY = 16;

  localparam real CORE_PERIOD_NS = 0.508626;

  // Minimum reset lengths. The core reset covers its synchroniser, the
  // pipeline and the FIR history.
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES  = 16;

  // ID register: code, release version, then the tap count in bits 3:0
  localparam logic [23:0] ID_CODE    = 24'h445044;
  localparam logic [3:0]  ID_VERSION = 4'd4;

  // The marker reaches the FIR output 24 samples after the input stage. The
  // swap state may return to idle within a few cycles of that, so the samples
  // from TAIL_FROM to TAIL_TO after the switch sample are ambiguous.
  localparam int TAIL_FROM    = 23;
  localparam int TAIL_TO      = 30;

  localparam real PI          = 3.14159265358979323846;

  // --------------------------------------------------------------------------
  // Capture timing
  // --------------------------------------------------------------------------
  // clk_core edges after the clk_cfg edge that accepts a transfer
  localparam int CAPTURE_STATUS_EDGE = 1;
  localparam int CAPTURE_JUDGE_EDGE  = 2;
  localparam int CAPTURE_EFFECT_EDGE = 3;

  // clk_core edges from the capture of the last input sample to STOPPED
  localparam int CAPTURE_DRAIN_EDGES = 29;

  // A written sample sets its clip flag at the edge that launches it on
  // dac_data.
  localparam int CAPTURE_FLAG_EDGE   = LATENCY - 1;

  // The last sample of a run is the one captured at a clk_cfg edge, which
  // takes the odd position of its pair.
  function automatic longint capture_last_sample(longint stop_sample, bit at_cfg_edge);
    return at_cfg_edge ? stop_sample : stop_sample + 1;
  endfunction

  function automatic longint capture_stopped_edge(longint stop_sample, bit at_cfg_edge);
    return capture_last_sample(stop_sample, at_cfg_edge) + CAPTURE_DRAIN_EDGES;
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient set
  // --------------------------------------------------------------------------
  // Field i is a0, a1, a2, a3, p0, p1, p2, hI_0, hQ_0, ..., hI_5, hQ_5.
  localparam int F_A0 = 0;
  localparam int F_A1 = 1;
  localparam int F_A2 = 2;
  localparam int F_A3 = 3;
  localparam int F_P0 = 4;
  localparam int F_P1 = 5;
  localparam int F_P2 = 6;

  typedef logic [FIELD_COUNT-1:0][17:0] coef_set_t;
  typedef logic [SET_WORDS-1:0][63:0]   set_words_t;

  typedef enum int {
    SWAP_IDLE   = 0,
    SWAP_ARMED  = 1,
    SWAP_RELOAD = 2
  } swap_state_t;

  function automatic int field_hi(int tap);
    return 7 + 2 * tap;
  endfunction

  function automatic int field_hq(int tap);
    return 8 + 2 * tap;
  endfunction

  function automatic int field(coef_set_t set, int index);
    return int'($signed(set[index]));
  endfunction

  function automatic coef_set_t pass_through();
    coef_set_t set;
    set = '0;
    set[F_A0] = 18'd32768;
    set[field_hi(0)] = 18'd32768;
    return set;
  endfunction

  // Word w holds fields 3w, 3w+1, 3w+2 in bits 17:0, 35:18, 53:36.
  function automatic logic [63:0] set_word(coef_set_t set, int word);
    logic [63:0] value;
    value = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (word * 3 + slot < FIELD_COUNT) begin
        value[slot*18 +: 18] = set[word*3 + slot];
      end
    end
    return value;
  endfunction

  function automatic coef_set_t set_from_words(set_words_t words);
    coef_set_t set;
    for (int index = 0; index < FIELD_COUNT; index++) begin
      set[index] = words[index / 3][(index % 3)*18 +: 18];
    end
    return set;
  endfunction

  // --------------------------------------------------------------------------
  // Arithmetic functions
  // --------------------------------------------------------------------------
  function automatic longint saturate(longint value, int bits);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (bits - 1)) - 1;
    bottom = -(longint'(1) <<< (bits - 1));
    if (value > top) begin
      return top;
    end
    if (value < bottom) begin
      return bottom;
    end
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint shifted;
    shifted = value <<< (64 - bits);
    return shifted >>> (64 - bits);
  endfunction

  function automatic int sample_i(logic [31:0] data);
    return int'($signed(data[31:16]));
  endfunction

  function automatic int sample_q(logic [31:0] data);
    return int'($signed(data[15:0]));
  endfunction

  function automatic logic [31:0] sample_pack(int i, int q);
    logic [15:0] upper;
    logic [15:0] lower;
    upper = i[15:0];
    lower = q[15:0];
    return {upper, lower};
  endfunction

  // --------------------------------------------------------------------------
  // Magnitude squared and multiply-add
  // --------------------------------------------------------------------------
  function automatic int magnitude(int i, int q);
    longint power;
    longint u;
    power = longint'(i) * longint'(i) + longint'(q) * longint'(q);
    u = power >>> 13;
    if (u > 262143) begin
      u = 262143;
    end
    return int'(u);
  endfunction

  function automatic int mac(int u, int t, int a);
    longint sum;
    sum = longint'(u) * longint'(t) + (longint'(a) <<< 17) + 65536;
    return int'(wrap(sum >>> 17, 22));
  endfunction

  // --------------------------------------------------------------------------
  // Gain and phase polynomials
  // --------------------------------------------------------------------------
  function automatic int gain(int u, coef_set_t set);
    int t2;
    int t1;
    int g22;
    t2 = mac(u, field(set, F_A3), field(set, F_A2));
    t1 = mac(u, t2, field(set, F_A1));
    g22 = mac(u, t1, field(set, F_A0));
    return int'(saturate(g22, 18));
  endfunction

  // The inner sum keeps its full 22-bit range; only the final sum wraps.
  function automatic int phase(int u, coef_set_t set);
    int s1;
    int phi22;
    s1 = mac(u, field(set, F_P2), field(set, F_P1));
    phi22 = mac(u, s1, field(set, F_P0));
    return phi22 & 32'h3ffff;
  endfunction

  // --------------------------------------------------------------------------
  // Quarter-wave table and sine, cosine
  // --------------------------------------------------------------------------
  int  sine_table [257];
  bit  sine_ready = 1'b0;

  function automatic int round_half_away(real value);
    real whole;
    whole = $floor(value);
    if (value - whole >= 0.5) begin
      whole = whole + 1.0;
    end
    return $rtoi(whole);
  endfunction

  function automatic int sine_entry(int k);
    if (!sine_ready) begin
      for (int n = 0; n < 256; n++) begin
        sine_table[n] = round_half_away($sin(2.0 * PI * n / 1024.0) * 65536.0);
      end
      sine_table[256] = 65536;
      sine_ready = 1'b1;
    end
    return sine_table[k];
  endfunction

  function automatic void sincos(int phi, output int cosine, output int sine);
    int index;
    int quadrant;
    int k;
    int low;
    int high;
    index = ((phi + 128) >>> 8) & 1023;
    quadrant = index >>> 8;
    k = index & 255;
    low = sine_entry(k);
    high = sine_entry(256 - k);
    case (quadrant)
      0: begin
        sine = low;
        cosine = high;
      end
      1: begin
        sine = high;
        cosine = -low;
      end
      2: begin
        sine = -low;
        cosine = -high;
      end
      default: begin
        sine = -high;
        cosine = low;
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Rotator and output rounding
  // --------------------------------------------------------------------------
  function automatic void rotate(int i, int q, int g, int cosine, int sine,
                                 output int zi, output int zq);
    longint vi;
    longint vq;
    vi = saturate((longint'(i) * g + 16384) >>> 15, 18);
    vq = saturate((longint'(q) * g + 16384) >>> 15, 18);
    zi = int'(saturate((vi * cosine - vq * sine + 32768) >>> 16, 18));
    zq = int'(saturate((vi * sine + vq * cosine + 32768) >>> 16, 18));
  endfunction

  function automatic longint round_only(longint y);
    return (y + 16384) >>> 15;
  endfunction

  // The negative clip is -32767, so that every output code has a positive
  // counterpart.
  function automatic int round_output(longint y);
    longint value;
    value = saturate(round_only(y), 16);
    if (value == -32768) begin
      value = -32767;
    end
    return int'(value);
  endfunction

  // A component is clipped where the clip changed the rounded value, so a
  // computed -32768 counts and a computed -32767 or +32767 does not.
  function automatic bit output_clipped(longint rounded);
    return rounded > 32767 || rounded < -32767;
  endfunction

  // --------------------------------------------------------------------------
  // Whole datapath with coefficient banks and swap protocol
  // --------------------------------------------------------------------------
  class dpd_reference;
    int          taps;
    coef_set_t   active;
    coef_set_t   staged;
    bit          active_known;
    bit          staged_known;
    longint      unknown_last;
    swap_state_t state;
    int          armed_set;
    int          active_bank;
    int          active_index;
    longint      switch_at;
    logic [31:0] hold;
    bit          hold_known;
    logic [63:0] bank [2][256];
    bit          known [2][256];
    int          history_i [TAPS_MAX];
    int          history_q [TAPS_MAX];
    longint      rounded_i;
    longint      rounded_q;
    bit          clip_i;
    bit          clip_q;

    function new(int taps);
      this.taps = taps;
      for (int b = 0; b < 2; b++) begin
        for (int a = 0; a < 256; a++) begin
          bank[b][a] = '0;
          known[b][a] = 1'b0;
        end
      end
      reset();
    endfunction

    // Core reset: banks keep their contents.
    function void reset();
      active = pass_through();
      staged = active;
      active_known = 1'b1;
      staged_known = 1'b1;
      unknown_last = -1000;
      state = SWAP_IDLE;
      armed_set = 0;
      active_bank = 0;
      active_index = 0;
      switch_at = -1;
      hold = '0;
      hold_known = 1'b1;
      for (int k = 0; k < TAPS_MAX; k++) begin
        history_i[k] = 0;
        history_q[k] = 0;
      end
      rounded_i = 0;
      rounded_q = 0;
      clip_i = 1'b0;
      clip_q = 1'b0;
    endfunction

    function bit busy();
      return state != SWAP_IDLE;
    endfunction

    // 0 idle, 1 armed, 2 reloading, 3 reloading or already idle
    function int swap_code(longint n);
      if (state == SWAP_IDLE) begin
        return 0;
      end
      if (state == SWAP_ARMED) begin
        return 1;
      end
      if (n >= switch_at + TAIL_FROM) begin
        return 3;
      end
      return 2;
    endfunction

    function logic [31:0] status(bit idle_view);
      logic [31:0] value;
      value = '0;
      value[0] = active_bank[0];
      value[1] = idle_view ? 1'b0 : (state != SWAP_IDLE);
      value[2] = idle_view ? 1'b0 : (state == SWAP_RELOAD);
      value[12:8] = active_index[4:0];
      return value;
    endfunction

    function void write_low(logic [31:0] data);
      hold = data;
      hold_known = 1'b1;
    endfunction

    function void write_high(int set, int word, logic [31:0] data);
      int address;
      address = set * SET_WORDS + word;
      bank[1 - active_bank][address] = {data, hold};
      known[1 - active_bank][address] = hold_known;
    endfunction

    function void forget_word(int address);
      known[0][address] = 1'b0;
      known[1][address] = 1'b0;
    endfunction

    function void forget_hold();
      hold_known = 1'b0;
    endfunction

    function void arm(int set);
      state = SWAP_ARMED;
      armed_set = set;
    endfunction

    function void cancel();
      state = SWAP_IDLE;
    endfunction

    function void load(int which, int set);
      set_words_t words;
      staged_known = 1'b1;
      for (int w = 0; w < SET_WORDS; w++) begin
        words[w] = bank[which][set * SET_WORDS + w];
        if (w < 7 && !known[which][set * SET_WORDS + w]) begin
          staged_known = 1'b0;
        end
      end
      staged = set_from_words(words);
    endfunction

    // One sample at the input stage output. Returns the rounded output and
    // whether every coefficient that shaped it is known.
    function void step(longint n, int xi, int xq, bit frame,
                       output int ri, output int rq, output bit valid);
      int     u;
      int     g;
      int     phi;
      int     cosine;
      int     sine;
      int     zi;
      int     zq;
      longint yi;
      longint yq;

      if (state == SWAP_RELOAD && n == switch_at) begin
        active = staged;
        active_known = staged_known;
      end
      if (state == SWAP_RELOAD && n > switch_at + TAIL_TO) begin
        state = SWAP_IDLE;
      end
      if (!active_known) begin
        unknown_last = n;
      end

      u = magnitude(xi, xq);
      g = gain(u, active);
      phi = phase(u, active);
      sincos(phi, cosine, sine);
      rotate(xi, xq, g, cosine, sine, zi, zq);

      for (int k = TAPS_MAX - 1; k > 0; k--) begin
        history_i[k] = history_i[k-1];
        history_q[k] = history_q[k-1];
      end
      history_i[0] = zi;
      history_q[0] = zq;

      yi = 0;
      yq = 0;
      for (int k = 0; k < taps; k++) begin
        longint hi;
        longint hq;
        hi = field(active, field_hi(k));
        hq = field(active, field_hq(k));
        yi = yi + hi * history_i[k] - hq * history_q[k];
        yq = yq + hi * history_q[k] + hq * history_i[k];
      end
      ri = round_output(yi);
      rq = round_output(yq);
      rounded_i = round_only(yi);
      rounded_q = round_only(yq);
      clip_i = output_clipped(rounded_i);
      clip_q = output_clipped(rounded_q);
      valid = (n - unknown_last) >= taps;

      if (state == SWAP_ARMED && frame) begin
        state = SWAP_RELOAD;
        active_bank = 1 - active_bank;
        active_index = armed_set;
        load(active_bank, armed_set);
        switch_at = n + SWITCH_DELAY;
      end
    endfunction
  endclass

endpackage
