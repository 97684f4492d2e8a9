package sync_stim_pkg;

  import sync_ref_pkg::*;

  // xorshift generator, so stimulus does not depend on the simulator's seed
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return int'(state >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % unsigned'(limit));
    endfunction

    function real uniform();
      return (real'(next()) + 0.5) / 4294967296.0;
    endfunction

    function real gauss();
      return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
    endfunction
  endclass

  function automatic logic [31:0] header_word(int kind, int length);
    return {8'h00, 8'(length), 8'(kind), 8'h80};
  endfunction

  // a whole packet; a nonzero damage alters its check word
  function automatic void build_packet(input int kind, input logic [23:0] data[], output logic [31:0] words[],
                                       input logic [23:0] damage = 24'h0);
    logic [23:0] check;
    int length;
    length = data.size();
    words = new[length + 2];
    words[0] = header_word(kind, length);
    check = words[0][31:8];
    for (int k = 0; k < length; k++) begin
      words[k + 1] = {data[k], 8'(k + 1)};
      check ^= data[k];
    end
    words[length + 1] = {check ^ damage, 8'(length + 1)};
  endfunction

  function automatic logic [31:0] sample_word(int i0, int q0, int i1, int q1);
    return {8'(q1), 8'(i1), 8'(q0), 8'(i0)};
  endfunction

  // register values of the five configuration groups
  class bench_config;
    int delay = 2000 * 1024;
    int delay_step = 0;
    int delay_accel = 0;
    int doppler = 0;
    int doppler_step = 0;
    int rate = 0;
    int doppler_spacing = 4095;
    int doppler_span = 2;
    int rate_span = 0;
    int rate_spacing = 0;
    int peak_threshold = 2000;
    int sss_threshold = 4000;
    int ssb_code = 0;
    int gain_phase = 1;
    int sss_distance = 274;
    int gain_rate = 3;
    logic [255:0] sss_reference = 256'h0;
    int agc_target = 10000;
    logic [23:0] spare_bits = 24'h0;

    function void group_data(int kind, output logic [23:0] data[]);
      case (kind)
        TYPE_EPHEM: begin
          data = new[6];
          data[0] = 24'(delay);
          data[1] = 24'(delay_step);
          data[2] = 24'(delay_accel);
          data[3] = 24'(doppler);
          data[4] = 24'(doppler_step);
          data[5] = {spare_bits[23:16], 16'(rate)};
        end
        TYPE_SEARCH: begin
          data = new[3];
          data[0] = {6'(rate_span), 6'(doppler_span), 12'(doppler_spacing)};
          data[1] = {spare_bits[23:16], 16'(rate_spacing)};
          data[2] = {spare_bits[23:18], 18'(peak_threshold)};
        end
        TYPE_TRACK: begin
          data = new[2];
          data[0] = {4'(gain_phase), 2'(ssb_code), 18'(sss_threshold)};
          data[1] = {spare_bits[23:18], 4'(gain_rate), 14'(sss_distance)};
        end
        TYPE_SSSREF: begin
          data = new[16];
          for (int k = 0; k < 16; k++)
            data[k] = {spare_bits[23:16], sss_reference[16 * k +: 16]};
        end
        default: begin
          data = new[1];
          data[0] = 24'(agc_target);
        end
      endcase
    endfunction

    function void packet(int kind, output logic [31:0] words[]);
      logic [23:0] data[];
      group_data(kind, data);
      build_packet(kind, data, words);
    endfunction
  endclass

  function automatic void single_packet(input int kind, input int value, output logic [31:0] words[]);
    logic [23:0] data[];
    data = new[1];
    data[0] = 24'(value);
    build_packet(kind, data, words);
  endfunction

  // front-end signal: one cell with PSS and SSS, its echoes, Doppler and noise
  class fe_signal;
    int pss_id = 1;
    real amplitude = 30.0;
    real noise = 4.0;
    int position = 2000;
    real amplitude_override[int];
    int doppler = 0;
    int sss_distance = 274;
    logic [255:0] sss_reference;
    bit sss_on = 1;
    // delayed copies of the cell, delay in samples and gain against the direct path
    int echo_delay[$];
    real echo_gain[$];
    prng random;

    function new(longint unsigned seed);
      random = new(seed);
      sss_reference = {random.next(), random.next(), random.next(), random.next(),
                       random.next(), random.next(), random.next(), random.next()};
    endfunction

    function real level(int h);
      return amplitude_override.exists(h) ? amplitude_override[h] : amplitude;
    endfunction

    // chips at absolute sample time tau; the cell repeats every half-frame
    function void chip_at(longint tau, output int chip_i, output int chip_q);
      chip_i = 0;
      chip_q = 0;
      for (longint h = tau / HALF_FRAME - 2; h <= tau / HALF_FRAME; h++) begin
        longint r;
        r = tau - h * HALF_FRAME - position;
        if (r >= 0 && r < 128) begin
          chip_i = search_model::pss_i_sign[pss_id][r] ? -1 : 1;
          chip_q = search_model::pss_q_sign[pss_id][r] ? -1 : 1;
        end
        r -= sss_distance;
        if (sss_on && r >= 0 && r < 128) begin
          chip_i = sss_reference[r] ? -1 : 1;
          chip_q = sss_reference[128 + r] ? -1 : 1;
        end
      end
    endfunction

    // sample n of front-end half-frame h, with the timing shift (samples) and frequency removed by the front end
    function void sample(int h, int n, int timing_shift, int frequency_removed, output int i, output int q);
      longint tau;
      longint cycles;
      int chip_i;
      int chip_q;
      real path_i;
      real path_q;
      real phase;
      real gain;
      tau = longint'(h) * HALF_FRAME + n + timing_shift;
      chip_at(tau, chip_i, chip_q);
      path_i = chip_i;
      path_q = chip_q;
      foreach (echo_delay[e]) begin
        chip_at(tau - echo_delay[e], chip_i, chip_q);
        path_i += echo_gain[e] * chip_i;
        path_q += echo_gain[e] * chip_q;
      end
      gain = level(h);
      cycles = (longint'(doppler - frequency_removed) * tau) & 64'hff_ffff;
      phase = 6.283185307179586 * real'(cycles) / 16777216.0;
      i = clamp(gain * (path_i * $cos(phase) - path_q * $sin(phase)) + noise * random.gauss());
      q = clamp(gain * (path_i * $sin(phase) + path_q * $cos(phase)) + noise * random.gauss());
    endfunction

    function int clamp(real value);
      int rounded;
      rounded = int'($floor(value + 0.5));
      if (rounded > 127)
        rounded = 127;
      if (rounded < -127)
        rounded = -127;
      return rounded;
    endfunction

    // the sample words of front-end half-frame h
    function void half_frame(int h, int timing_shift, int frequency_removed, int samples,
                             output logic [31:0] words[]);
      words = new[samples / 2];
      for (int w = 0; w < samples / 2; w++) begin
        int i0;
        int q0;
        int i1;
        int q1;
        sample(h, 2 * w, timing_shift, frequency_removed, i0, q0);
        sample(h, 2 * w + 1, timing_shift, frequency_removed, i1, q1);
        words[w] = sample_word(i0, q0, i1, q1);
      end
    endfunction
  endclass

endpackage
