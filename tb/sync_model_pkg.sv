package sync_model_pkg;

  import sync_ref_pkg::*;

  localparam int GROUPS = 5;
  localparam int GROUP_EPHEM = 0;
  localparam int GROUP_SEARCH = 1;
  localparam int GROUP_TRACK = 2;
  localparam int GROUP_SSSREF = 3;
  localparam int GROUP_AGC = 4;

  class report_packet;
    int kind;
    int length;
    int serial;
    logic [31:0] words[$];
    longint arrived;

    function new(int kind, int length, int serial);
      this.kind = kind;
      this.length = length;
      this.serial = serial;
    endfunction
  endclass

  // what the block holds for one half-frame
  class half_frame_record;
    int count;
    int shift;
    int revision;
    logic [7:0] buffer[HALF_SIZE];
    longint accepted_at[HALF_SIZE];
    int tail_written;
    longint started_at;

    // working set and predictions of the half-frame
    logic [23:0] config_words[GROUPS][16];
    bit searching;
    bit skipped;
    int timing_in_force;
    int frequency_in_force;
    int predicted_start;
    int window_start;
    int predicted_doppler;
    int predicted_rate;

    function new(int count);
      this.count = count;
      revision = 0;
      tail_written = 0;
      for (int i = 0; i < HALF_SIZE; i++) begin
        buffer[i] = 8'h0;
        accepted_at[i] = -1;
      end
    endfunction

    function int doppler_spacing();
      return int'(config_words[GROUP_SEARCH][0][11:0]);
    endfunction

    function int doppler_span();
      return int'(config_words[GROUP_SEARCH][0][17:12]);
    endfunction

    function int rate_span();
      return int'(config_words[GROUP_SEARCH][0][23:18]);
    endfunction

    function int rate_spacing();
      return int'(config_words[GROUP_SEARCH][1][15:0]);
    endfunction

    function int peak_threshold();
      return int'(config_words[GROUP_SEARCH][2][17:0]);
    endfunction

    function int sss_threshold();
      return int'(config_words[GROUP_TRACK][0][17:0]);
    endfunction

    function int ssb_period();
      int code;
      code = int'(config_words[GROUP_TRACK][0][19:18]);
      return code == 0 ? 1 : code == 1 ? 2 : 4;
    endfunction

    function int gain_phase();
      return int'(config_words[GROUP_TRACK][0][23:20]);
    endfunction

    function int sss_distance();
      return int'(config_words[GROUP_TRACK][1][13:0]);
    endfunction

    function int gain_rate();
      return int'(config_words[GROUP_TRACK][1][17:14]);
    endfunction

    function logic [255:0] sss_reference();
      logic [255:0] value;
      for (int k = 0; k < 16; k++)
        value[16 * k +: 16] = config_words[GROUP_SSSREF][k][15:0];
      return value;
    endfunction

    function int hypotheses();
      return (2 * doppler_span() + 1) * (2 * rate_span() + 1);
    endfunction

    // hypothesis number h of the grid walk, i fastest
    function void hypothesis(int number, output int doppler_index, output int rate_index);
      int width;
      width = 2 * doppler_span() + 1;
      number = number % hypotheses();
      doppler_index = number % width - doppler_span();
      rate_index = number / width - rate_span();
    endfunction

    function int hypothesis_number(int doppler_index, int rate_index);
      return (rate_index + rate_span()) * (2 * doppler_span() + 1) + doppler_index + doppler_span();
    endfunction

    function int seed_doppler(int doppler_index);
      return sign_extend(longint'(predicted_doppler) + longint'(doppler_index) * doppler_spacing() * 16, 24);
    endfunction

    function int seed_rate(int rate_index);
      return sign_extend(longint'(predicted_rate) + longint'(rate_index) * rate_spacing(), 16);
    endfunction

    function void window(output logic [7:0] samples[]);
      samples = new[WINDOW_SPAN];
      for (int i = 0; i < WINDOW_SPAN; i++)
        samples[i] = buffer[window_start + i];
    endfunction

    function longint window_complete_at();
      return accepted_at[window_start + WINDOW_SPAN - 1];
    endfunction
  endclass

  typedef struct {
    int address;
    bit unknown;
    logic [47:0] data;
    logic [47:0] mask;
    longint accepted_at;
  } readback_t;

  typedef struct {
    int count;
    int shift;
    logic [4:0] valid;
    int errors;
    longint started_at;
  } status_t;

  class block_model;
    // configuration
    logic [23:0] shadow[GROUPS][16];
    bit shadow_valid[GROUPS];
    logic [23:0] working[GROUPS][16];
    bit working_valid[GROUPS];
    bit ephem_fresh;

    // parser
    bit in_packet;
    int packet_type;
    int packet_len;
    int next_index;
    logic [23:0] check;
    logic [23:0] payload[$];
    int packet_errors;

    // fill
    bit started;
    int count;
    int sample_index;
    longint power;
    int shift;
    int slips;
    half_frame_record records[int];
    int shift_of[int];
    int skipped[$];
    half_frame_record current;
    int last_searched;

    // ephemeris state
    bit ephem_loaded;
    int delay;
    int delay_step;
    int delay_accel;
    int doppler;
    int doppler_step;
    int rate;

    // corrections seen on corr_data, newest last
    logic [47:0] corrections[$];
    int correction_count;
    bit mismatch_pending;

    // expectations for the scoreboard
    status_t statuses[$];
    readback_t readbacks[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int g = 0; g < GROUPS; g++) begin
        shadow_valid[g] = 0;
        working_valid[g] = 0;
        for (int k = 0; k < 16; k++) begin
          shadow[g][k] = 24'h0;
          working[g][k] = 24'h0;
        end
      end
      ephem_fresh = 0;
      in_packet = 0;
      payload.delete();
      packet_errors = 0;
      started = 0;
      count = -1;
      sample_index = 0;
      power = 0;
      shift = 2;
      slips = 0;
      records.delete();
      shift_of.delete();
      skipped.delete();
      current = null;
      last_searched = -100;
      ephem_loaded = 0;
      delay = 0;
      delay_step = 0;
      delay_accel = 0;
      doppler = 0;
      doppler_step = 0;
      rate = 0;
      corrections.delete();
      correction_count = 0;
      mismatch_pending = 0;
      statuses.delete();
      readbacks.delete();
    endfunction

    function logic [4:0] valid_bits();
      logic [4:0] bits;
      for (int g = 0; g < GROUPS; g++)
        bits[g] = shadow_valid[g];
      return bits;
    endfunction

    function void count_error();
      if (packet_errors < 16'hffff)
        packet_errors++;
    endfunction

    // one word taken by the block
    function void take_word(logic [31:0] word, longint cycle);
      if (in_packet) begin
        if (word[7:0] == 8'(next_index)) begin
          if (next_index <= packet_len) begin
            payload.push_back(word[31:8]);
            check ^= word[31:8];
            next_index++;
          end else begin
            in_packet = 0;
            if (word[31:8] == check && packet_length(packet_type) == packet_len)
              apply_packet(cycle);
            else
              count_error();
          end
          return;
        end
        in_packet = 0;
        count_error();
      end
      if (word[7:0] == 8'h80) begin
        in_packet = 1;
        packet_type = int'(word[15:8]);
        packet_len = int'(word[23:16]);
        next_index = 1;
        check = word[31:8];
        payload.delete();
        return;
      end
      take_sample(int'($signed(word[7:0])), int'($signed(word[15:8])), cycle);
      take_sample(int'($signed(word[23:16])), int'($signed(word[31:24])), cycle);
    endfunction

    function void apply_packet(longint cycle);
      case (packet_type)
        TYPE_EPHEM, TYPE_SEARCH, TYPE_TRACK, TYPE_SSSREF, TYPE_AGC: begin
          int group;
          group = packet_type - 1;
          for (int k = 0; k < packet_len; k++)
            shadow[group][k] = group == GROUP_SSSREF ? {8'h0, payload[k][15:0]} : payload[k];
          shadow_valid[group] = 1;
          if (group == GROUP_EPHEM)
            ephem_fresh = 1;
        end
        TYPE_READ:
          readbacks.push_back(read_register(int'(payload[0][8:0]), cycle));
        TYPE_FRAME:
          frame_mark(int'(payload[0][3:0]), cycle);
        default: ;
      endcase
    endfunction

    function readback_t read_register(int address, longint cycle);
      readback_t result;
      result.address = address;
      result.unknown = 0;
      result.data = 48'h0;
      result.mask = 48'hffff_ffff_ffff;
      result.accepted_at = cycle;
      if (address <= 9'h005)
        result.data = {24'h0, shadow[GROUP_EPHEM][address]};
      else if (address >= 9'h008 && address <= 9'h00a)
        result.data = {24'h0, shadow[GROUP_SEARCH][address - 8]};
      else if (address >= 9'h00c && address <= 9'h00d)
        result.data = {24'h0, shadow[GROUP_TRACK][address - 12]};
      else if (address >= 9'h010 && address <= 9'h01f)
        result.data = {32'h0, shadow[GROUP_SSSREF][address - 16][15:0]};
      else if (address == 9'h020)
        result.data = {24'h0, shadow[GROUP_AGC][0]};
      else if (address == 9'h040) begin
        // locked and the two flags depend on timing and are checked elsewhere
        result.data = {16'h0, 5'h0, 1'b0, 1'b0, 1'b0, valid_bits(), 3'(shift), 16'(count < 0 ? 0 : count)};
        result.mask = {16'hffff, 5'h1f, 3'b000, 24'hffffff};
        if (!started)
          result.mask[15:0] = 16'h0;
      end else if (address == 9'h041) begin
        result.data = {16'h0, 16'h0, 16'(packet_errors)};
        result.mask = {16'hffff, 16'h0, 16'hffff};
      end else if (address == 9'h042)
        result.data = {16'h0, 16'(correction_count), 16'(slips)};
      else if (address == 9'h043)
        result.data = {16'h0, corrections.size() > 0 ? corrections[$][31:0] : 32'h0};
      else if (address == 9'h044)
        result.data = {32'h0, corrections.size() > 0 ? corrections[$][47:32] : 16'h0};
      else if (address >= 9'h100) begin
        // candidate table: filled in by the scoreboard from its own table model
        result.mask = 48'h0;
      end else
        result.unknown = 1;
      return result;
    endfunction

    function void correction_sent(logic [47:0] data);
      corrections.push_back(data);
      if (corrections.size() > 2)
        void'(corrections.pop_front());
      if (correction_count < 16'hffff)
        correction_count++;
    endfunction

    function void frame_mark(int serial, longint cycle);
      if (!started) begin
        started = 1;
        start_half_frame(serial, 1, cycle);
      end else if (sample_index == HALF_FRAME)
        start_half_frame(serial, 1, cycle);
      else begin
        // slip: the half-frame in fill restarts in the same half
        if (slips < 16'hffff)
          slips++;
        sample_index = 0;
        power = 0;
        current.revision++;
        if (records.exists(count - 1))
          records[count - 1].revision++;
        for (int i = 0; i < HALF_SIZE; i++)
          current.accepted_at[i] = -1;
      end
    endfunction

    function void start_half_frame(int serial, bit marked, longint cycle);
      half_frame_record record;
      int next_shift;
      // the shift of the new half-frame uses the target that this start copies
      next_shift = 2;
      if (current != null)
        next_shift = agc_shift(power, longint'(shadow_valid[GROUP_AGC] ? shadow[GROUP_AGC][0] : working[GROUP_AGC][0]));

      // working set copy
      for (int g = 0; g < GROUPS; g++)
        if (shadow_valid[g]) begin
          working_valid[g] = 1;
          for (int k = 0; k < 16; k++)
            working[g][k] = shadow[g][k];
        end

      // ephemeris forward differences
      if (ephem_fresh) begin
        delay = int'(working[GROUP_EPHEM][0]);
        delay_step = sign_extend(working[GROUP_EPHEM][1], 24);
        delay_accel = sign_extend(working[GROUP_EPHEM][2], 24);
        doppler = sign_extend(working[GROUP_EPHEM][3], 24);
        doppler_step = sign_extend(working[GROUP_EPHEM][4], 24);
        ephem_fresh = 0;
        ephem_loaded = 1;
      end else if (ephem_loaded) begin
        longint moved;
        moved = (longint'(delay) + delay_step) % (HALF_FRAME * 1024);
        if (moved < 0)
          moved += HALF_FRAME * 1024;
        delay = int'(moved);
        delay_step = sign_extend(longint'(delay_step) + delay_accel, 24);
        doppler = sign_extend(longint'(doppler) + doppler_step, 24);
      end
      rate = sign_extend(working[GROUP_EPHEM][5][15:0], 16);

      count = count + 1;
      shift = current == null ? 2 : next_shift;
      record = new(count);
      record.shift = shift;
      record.started_at = cycle;
      shift_of[count] = shift;
      for (int g = 0; g < GROUPS; g++)
        for (int k = 0; k < 16; k++)
          record.config_words[g][k] = working[g][k];
      record.timing_in_force = 0;
      record.frequency_in_force = 0;

      // a mark-less start puts no correction in force
      if (marked && serial != 0) begin
        bit found;
        found = 0;
        foreach (corrections[n])
          if (int'(corrections[n][47:44]) == serial) begin
            record.timing_in_force = sign_extend(corrections[n][19:0], 20);
            record.frequency_in_force = sign_extend(corrections[n][43:20], 24);
            found = 1;
          end
        if (!found)
          mismatch_pending = 1;
      end
      record.predicted_start = ((delay >> 10) - (record.timing_in_force >>> 6)) % HALF_FRAME;
      if (record.predicted_start < 0)
        record.predicted_start += HALF_FRAME;
      record.window_start = (record.predicted_start - 256 + HALF_FRAME) % HALF_FRAME;
      record.predicted_doppler = sign_extend(longint'(doppler) - record.frequency_in_force, 24);
      record.predicted_rate = rate;
      record.searching = working_valid[0] && working_valid[1] && working_valid[2] && working_valid[3] && working_valid[4];
      record.skipped = 0;
      if (record.searching && last_searched == count - 1 && records.exists(count - 1)) begin
        int gap;
        gap = HALF_FRAME + record.window_start - records[count - 1].window_start;
        if (gap < WINDOW_SPAN)
          record.skipped = 1;
      end
      if (record.skipped)
        skipped.push_back(count);
      if (record.searching && !record.skipped)
        last_searched = count;

      records[count] = record;
      if (records.exists(count - 6))
        records.delete(count - 6);
      current = record;
      sample_index = 0;
      power = 0;

      begin
        status_t status;
        status.count = count;
        status.shift = shift;
        status.valid = valid_bits();
        status.errors = packet_errors;
        status.started_at = cycle;
        statuses.push_back(status);
      end
    endfunction

    function void take_sample(int i, int q, longint cycle);
      if (!started)
        return;
      if (sample_index == HALF_FRAME) begin
        if (slips < 16'hffff)
          slips++;
        start_half_frame(0, 0, cycle);
      end
      power += longint'(i * i + q * q);
      current.buffer[sample_index] = pack_sample(requantize(i, current.shift), requantize(q, current.shift));
      current.accepted_at[sample_index] = cycle;
      if (sample_index < WINDOW_SPAN && records.exists(current.count - 1)) begin
        half_frame_record previous;
        previous = records[current.count - 1];
        previous.buffer[HALF_FRAME + sample_index] = pack_sample(requantize(i, previous.shift),
                                                                  requantize(q, previous.shift));
        previous.accepted_at[HALF_FRAME + sample_index] = cycle;
        previous.tail_written = sample_index + 1;
      end
      sample_index++;
    endfunction
  endclass

endpackage
