package sync_ref_pkg;

  // search geometry
  localparam int OFFSETS = 24;
  localparam int PASSES = (512 + OFFSETS - 1) / OFFSETS;
  localparam int PASS_SAMPLES = OFFSETS + 127;
  localparam int HALF_FRAME = 9600;
  localparam int HALF_SIZE = 10240;
  localparam int WINDOW_SPAN = 640;

  // packet types
  localparam int TYPE_EPHEM = 1;
  localparam int TYPE_SEARCH = 2;
  localparam int TYPE_TRACK = 3;
  localparam int TYPE_SSSREF = 4;
  localparam int TYPE_AGC = 5;
  localparam int TYPE_READ = 6;
  localparam int TYPE_FRAME = 7;

  // report types
  localparam int REPORT_STATUS = 1;
  localparam int REPORT_PEAKS = 2;
  localparam int REPORT_READBACK = 3;

  localparam longint MASK36 = (64'd1 << 36) - 1;

  // failures end the run with BENCH FAIL
  int error_count = 0;
  longint now_cycle = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR: cycle %0d: %s", now_cycle, text);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", now_cycle, text);
  endfunction

  function automatic int packet_length(int kind);
    case (kind)
      TYPE_EPHEM: return 6;
      TYPE_SEARCH: return 3;
      TYPE_TRACK: return 2;
      TYPE_SSSREF: return 16;
      TYPE_AGC: return 1;
      TYPE_READ: return 1;
      TYPE_FRAME: return 1;
      default: return -1;
    endcase
  endfunction

  function automatic int sign_extend(longint value, int width);
    longint mask;
    mask = (64'sd1 <<< width) - 1;
    value = value & mask;
    if (value[width-1])
      value = value - (64'sd1 <<< width);
    return int'(value);
  endfunction

  // 4-bit sample helpers
  function automatic int nibble(logic [3:0] value);
    return int'($signed(value));
  endfunction

  function automatic int requantize(int x, int shift);
    int q;
    if (shift == 0)
      q = x;
    else
      q = (x + (1 << (shift - 1))) >>> shift;
    if (q > 7)
      q = 7;
    if (q < -7)
      q = -7;
    return q;
  endfunction

  function automatic logic [7:0] pack_sample(int i, int q);
    logic [3:0] ni;
    logic [3:0] nq;
    ni = 4'(i);
    nq = 4'(q);
    return {nq, ni};
  endfunction

  function automatic int agc_shift(longint power, longint target);
    for (int s = 0; s <= 5; s++)
      if (power <= target * (64'd1 << (2 * s)))
        return s;
    return 5;
  endfunction

  typedef struct {
    int sum;
    int offset;
    int pss;
  } peak_t;

  function automatic bit peak_better(peak_t a, peak_t b);
    if (a.sum != b.sum)
      return a.sum > b.sum;
    if (a.offset != b.offset)
      return a.offset < b.offset;
    return a.pss < b.pss;
  endfunction

  // static methods, so that Verilator compiles them once instead of inlining them at every call
  class search_model;

    // chip signs of the three PSS references and the rotator table
    static bit pss_i_sign[3][128];
    static bit pss_q_sign[3][128];
    static int cos_table[64];
    static int sin_table[64];

    static function void build_tables();
      int x[127];
      int spectrum[128];
      real cos128[128];
      real sin128[128];
      real pi;
      pi = 3.14159265358979323846;
      x[0] = 0;
      x[1] = 1;
      x[2] = 1;
      x[3] = 0;
      x[4] = 1;
      x[5] = 1;
      x[6] = 1;
      for (int i = 0; i < 120; i++)
        x[i + 7] = (x[i + 4] + x[i]) % 2;

      // exact values on the axes keep chips 0, 32, 64 and 96 free of rounding
      for (int m = 0; m < 128; m++) begin
        cos128[m] = $cos(2.0 * pi * m / 128.0);
        sin128[m] = $sin(2.0 * pi * m / 128.0);
      end
      cos128[0] = 1.0;
      sin128[0] = 0.0;
      cos128[32] = 0.0;
      sin128[32] = 1.0;
      cos128[64] = -1.0;
      sin128[64] = 0.0;
      cos128[96] = 0.0;
      sin128[96] = -1.0;

      for (int id = 0; id < 3; id++) begin
        for (int b = 0; b < 128; b++)
          spectrum[b] = 0;
        for (int n = 0; n < 127; n++)
          spectrum[(n - 63 + 128) % 128] = 1 - 2 * x[(n + 43 * id) % 127];
        for (int t = 0; t < 128; t++) begin
          real re;
          real im;
          re = 0.0;
          im = 0.0;
          for (int b = 0; b < 128; b++) begin
            re += spectrum[b] * cos128[(b * t) % 128];
            im += spectrum[b] * sin128[(b * t) % 128];
          end
          pss_i_sign[id][t] = re < -1.0e-9;
          pss_q_sign[id][t] = im < -1.0e-9;
        end
      end

      for (int m = 0; m < 64; m++) begin
        cos_table[m] = int'($floor(31.0 * $cos(2.0 * pi * m / 64.0) + 0.5));
        sin_table[m] = int'($floor(31.0 * $sin(2.0 * pi * m / 64.0) + 0.5));
      end
    endfunction

    // scratch for one run of samples; fixed arrays keep the inner loops cheap
    static logic [7:0] run_samples[PASS_SAMPLES];
    static int rotated_i[PASS_SAMPLES];
    static int rotated_q[PASS_SAMPLES];
    static bit chip_i[4][128];
    static bit chip_q[4][128];

    // rotation of run_samples: F(0) = D x 2^12 + R x first, phase(0) = 0
    static function void rotate(int count, int doppler, int rate, longint first);
      longint frequency;
      longint phase;
      longint rate_ext;
      rate_ext = longint'(rate);
      frequency = ((longint'(doppler) <<< 12) + rate_ext * first) & MASK36;
      phase = 0;
      for (int n = 0; n < count; n++) begin
        int m;
        int si;
        int sq;
        si = nibble(run_samples[n][3:0]);
        sq = nibble(run_samples[n][7:4]);
        m = int'((phase >> 18) & 63);
        rotated_i[n] = (si * cos_table[m] + sq * sin_table[m] + 8) >>> 4;
        rotated_q[n] = (sq * cos_table[m] - si * sin_table[m] + 8) >>> 4;
        phase = (phase + ((frequency >> 12) & 24'hffffff)) & 24'hffffff;
        frequency = (frequency + rate_ext) & MASK36;
      end
    endfunction

    // non-coherent sum of reference `id` (3 is the SSS) over 128 rotated samples from `first`
    static function int lane_sum(int first, int id);
      int sum;
      sum = 0;
      for (int segment = 0; segment < 4; segment++) begin
        int re;
        int im;
        re = 0;
        im = 0;
        for (int t = segment * 32; t < segment * 32 + 32; t++) begin
          int x;
          int y;
          x = chip_i[id][t] ? -rotated_i[first + t] : rotated_i[first + t];
          y = chip_i[id][t] ? -rotated_q[first + t] : rotated_q[first + t];
          if (chip_i[id][t] == chip_q[id][t]) begin
            re += x + y;
            im += y - x;
          end else begin
            re += x - y;
            im += y + x;
          end
        end
        sum = (sum + ((re * re + im * im) >>> 6)) & 18'h3ffff;
      end
      return sum;
    endfunction

    // sums of one hypothesis over the window (640 samples from ws)
    static function void window_sums(input logic [7:0] window[], input int doppler, input int rate,
                                     output int sums[3][512]);
      for (int id = 0; id < 3; id++)
        for (int t = 0; t < 128; t++) begin
          chip_i[id][t] = pss_i_sign[id][t];
          chip_q[id][t] = pss_q_sign[id][t];
        end
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int c = 0; c < PASS_SAMPLES; c++) begin
          int index;
          index = pass * OFFSETS + c;
          run_samples[c] = index < WINDOW_SPAN ? window[index] : 8'h00;
        end
        rotate(PASS_SAMPLES, doppler, rate, longint'(pass * OFFSETS));
        for (int lane = 0; lane < OFFSETS; lane++) begin
          int offset;
          offset = pass * OFFSETS + lane;
          if (offset < 512)
            for (int id = 0; id < 3; id++)
              sums[id][offset] = lane_sum(lane, id);
        end
      end
    endfunction

    // the four peak words of one partition
    static function void partition_peaks(input logic [7:0] window[], input int doppler, input int rate,
                                         input bit tag, output logic [31:0] words[4]);
      int sums[3][512];
      peak_t best[4];
      int count;
      window_sums(window, doppler, rate, sums);
      count = 0;
      for (int id = 0; id < 3; id++)
        for (int offset = 0; offset < 512; offset++) begin
          int value;
          bit local_max;
          value = sums[id][offset];
          local_max = value > 0;
          if (offset >= 1 && !(value > sums[id][offset - 1]))
            local_max = 0;
          if (offset <= 510 && !(value >= sums[id][offset + 1]))
            local_max = 0;
          if (local_max) begin
            peak_t candidate;
            int place;
            candidate.sum = value;
            candidate.offset = offset;
            candidate.pss = id;
            place = count;
            while (place > 0 && peak_better(candidate, best[place - 1])) begin
              if (place < 4)
                best[place] = best[place - 1];
              place--;
            end
            if (place < 4)
              best[place] = candidate;
            if (count < 4)
              count++;
          end
        end
      for (int rank = 0; rank < 4; rank++)
        if (rank < count)
          words[rank] = {tag, 2'(rank), 2'(best[rank].pss), 9'(best[rank].offset), 18'(best[rank].sum)};
        else
          words[rank] = 32'h0;
    endfunction

    // SSS sum of 128 samples, rotated as pass 0
    static function int sss_sum(input logic [7:0] samples[], input int doppler, input int rate,
                                input logic [255:0] sss_bits);
      for (int t = 0; t < 128; t++) begin
        run_samples[t] = samples[t];
        chip_i[3][t] = sss_bits[t];
        chip_q[3][t] = sss_bits[128 + t];
      end
      rotate(128, doppler, rate, 0);
      return lane_sum(0, 3);
    endfunction
  endclass

  // tracking loop rule
  class loop_model;
    bit loaded;
    int timing;
    int frequency;
    int timing_rate;
    int frequency_rate;
    int serial;

    function new();
      reset();
    endfunction

    function void reset();
      loaded = 0;
      timing = 0;
      frequency = 0;
      timing_rate = 0;
      frequency_rate = 0;
      serial = 0;
    endfunction

    function loop_model copy();
      loop_model other;
      other = new();
      other.loaded = loaded;
      other.timing = timing;
      other.frequency = frequency;
      other.timing_rate = timing_rate;
      other.frequency_rate = frequency_rate;
      other.serial = serial;
      return other;
    endfunction

    // the correction word that follows from one confirmation
    function logic [47:0] confirm(int offset, int doppler_index, int doppler_spacing, int gain_phase,
                                  int gain_rate);
      int measured_timing;
      int measured_frequency;
      measured_timing = (offset - 256) * 64;
      measured_frequency = sign_extend(longint'(doppler_index) * doppler_spacing * 16, 24);
      if (!loaded) begin
        timing = measured_timing;
        frequency = measured_frequency;
        timing_rate = 0;
        frequency_rate = 0;
        loaded = 1;
      end else begin
        int predicted;
        int error;
        predicted = sign_extend(longint'(timing) + timing_rate, 20);
        error = sign_extend(longint'(measured_timing) - predicted, 20);
        timing = sign_extend(longint'(predicted) + (error >>> gain_phase), 20);
        timing_rate = sign_extend(longint'(timing_rate) + (error >>> gain_rate), 20);
        predicted = sign_extend(longint'(frequency) + frequency_rate, 24);
        error = sign_extend(longint'(measured_frequency) - predicted, 24);
        frequency = sign_extend(longint'(predicted) + (error >>> gain_phase), 24);
        frequency_rate = sign_extend(longint'(frequency_rate) + (error >>> gain_rate), 24);
      end
      serial = serial == 15 ? 1 : serial + 1;
      return {4'(serial), 24'(frequency), 20'(timing)};
    endfunction
  endclass

endpackage
