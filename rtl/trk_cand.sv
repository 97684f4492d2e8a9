module trk_cand
  import sync_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            peak_valid,
  input  logic [3:0][31:0]      peak_data,
  output logic [3:0]            peak_ready,
  input  round_info_t [1:0]     round_info,
  input  logic [17:0]           peak_threshold,
  input  logic [15:0]           half_frame,
  input  logic                  frame_start,
  input  logic [3:0]            fill_half_frame,
  input  logic                  scan_start,
  output logic                  scan_done,
  output logic                  cand_valid,
  output logic [7:0]            cand_address,
  output logic [47:0]           cand_entry,
  input  logic                  confirm_write,
  input  logic [7:0]            confirm_address,
  input  logic [16:0]           confirm_key,
  input  logic                  readback_request,
  input  logic [7:0]            readback_address,
  output logic                  readback_valid,
  output logic [47:0]           readback_data,
  output logic                  report_peak_valid,
  output logic                  report_peak_first,
  output logic                  report_peak_tag,
  output logic [31:0]           report_peak_word
);

  localparam int READBACK_DEPTH = 16;
  localparam int CONFIRMED_BIT = 42;
  localparam int STALE_BIT = 43;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_PEAK,
    OP_CONFIRM,
    OP_READBACK,
    OP_SCAN,
    OP_AGE
  } op_t;

  // table clear after reset
  logic [8:0] clear_count;
  logic clearing;

  assign clearing = ~clear_count[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // peak ports, one word every two cycles from a rotating port
  logic phase;
  logic [1:0] port;
  logic [4:0] served;
  logic accept;

  assign accept = |(peak_valid & peak_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      port <= '0;
      served <= '0;
      peak_ready <= '0;
    end else begin
      phase <= ~phase;
      peak_ready <= (!clearing && !phase) ? 4'(1) << port : '0;
      if (accept) begin
        port <= port + 2'd1;
        served <= served + 5'd1;
      end
    end
  end

  // accepted word, also the report copy
  logic word_valid;
  logic [1:0] word_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      report_peak_first <= 1'b0;
      report_peak_tag <= 1'b0;
    end else begin
      word_valid <= accept;
      if (accept) begin
        report_peak_first <= served[3:0] == 4'd0;
        report_peak_tag <= served[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      report_peak_word <= peak_data[port];
      word_port <= port;
    end
  end

  assign report_peak_valid = word_valid;

  // peak decode
  round_info_t info;
  logic [17:0] peak_sum;
  logic peak_due;
  logic [7:0] peak_address;
  logic [27:0] peak_scaled;
  logic [23:0] peak_gain;
  logic [16:0] peak_key;
  logic [3:0] peak_half_frame;

  assign info = round_info[report_peak_word[31]];
  assign peak_sum = report_peak_word[17:0];
  assign peak_due = word_valid && peak_sum > peak_threshold;
  assign peak_address = report_peak_word[26:19];
  assign peak_scaled = {10'd0, peak_sum} << {info.agc_shift, 1'b0};
  assign peak_gain = {2'd0, peak_scaled[27:6]};
  assign peak_key = {info.rate_index[word_port], info.doppler_index[word_port], report_peak_word[18], report_peak_word[28:27]};
  assign peak_half_frame = info.half_frame[3:0];

  // readback queue
  logic [7:0] readback_queue [READBACK_DEPTH];
  logic [3:0] readback_head;
  logic [3:0] readback_tail;
  logic [4:0] readback_count;
  logic readback_pending;

  assign readback_pending = readback_count != '0;

  // confirmation flag request
  logic confirm_pending;
  logic [7:0] confirm_held;
  logic [16:0] confirm_key_held;

  // age sweep
  logic [8:0] sweep_next;
  logic [3:0] sweep_half_frame;
  logic sweep_due;

  assign sweep_due = !sweep_next[8];

  // scan state
  logic scan_active;
  logic scan_generation;
  logic [8:0] scan_next;
  logic [3:0] scan_half_frame;
  logic scan_due;

  assign scan_due = scan_active && !scan_next[8];

  // read and update stages
  op_t s0_op;
  op_t s1_op;
  op_t s2_op;
  logic [7:0] s0_address;
  logic [7:0] s1_address;
  logic [7:0] s2_address;
  logic s0_forward;
  logic s1_forward;
  logic forward_hit;
  logic s0_generation;
  logic s1_generation;
  logic s2_generation;
  logic [23:0] s0_gain;
  logic [23:0] s1_gain;
  logic [16:0] s0_key;
  logic [16:0] s1_key;
  logic [3:0] s0_half_frame;
  logic [3:0] s1_half_frame;
  logic [47:0] read_q;
  logic [47:0] last_data;
  logic write_due;
  logic rmw_read;

  assign write_due = s2_op == OP_PEAK || s2_op == OP_CONFIRM || s2_op == OP_AGE;
  assign rmw_read = s0_op == OP_PEAK || s0_op == OP_CONFIRM || s0_op == OP_AGE;

  // update, first half: key match and score terms
  logic [47:0] entry;
  logic stored_valid;
  logic [23:0] stored_score;
  logic same_key;
  logic [23:0] new_score;
  logic [24:0] addend_score;
  logic [24:0] addend_gain;
  logic [24:0] addend_decay;
  logic [47:0] base;
  logic keep_score;

  // both sources are compared before the forwarding select, to keep it off the compare path
  logic same_key_read;
  logic same_key_last;
  logic gain_above_read;
  logic gain_above_last;
  logic gain_above;
  logic aged_read;
  logic aged_last;
  logic aged;

  assign same_key_read = read_q[0] && read_q[17:1] == s1_key;
  assign same_key_last = last_data[0] && last_data[17:1] == s1_key;
  assign gain_above_read = {s1_gain, 3'b000} > {3'b000, read_q[41:18]};
  assign gain_above_last = {s1_gain, 3'b000} > {3'b000, last_data[41:18]};
  assign aged_read = read_q[0] && 4'(sweep_half_frame - read_q[47:44]) >= 4'd12;
  assign aged_last = last_data[0] && 4'(sweep_half_frame - last_data[47:44]) >= 4'd12;

  assign entry = forward_hit ? last_data : read_q;
  assign stored_valid = entry[0];
  assign stored_score = entry[41:18];
  assign same_key = forward_hit ? same_key_last : same_key_read;
  assign gain_above = forward_hit ? gain_above_last : gain_above_read;
  assign aged = forward_hit ? aged_last : aged_read;
  assign new_score = |s1_gain[23:21] ? '1 : {s1_gain[20:0], 3'b000};

  // score - (score >> 3) + gain
  assign addend_score = {1'b0, stored_score};
  assign addend_gain = {1'b0, s1_gain};
  assign addend_decay = ~{4'd0, stored_score[23:3]};

  always_comb begin
    base = entry;
    keep_score = 1'b0;
    if (s2_op == OP_CONFIRM) begin
      if (same_key) begin
        base[CONFIRMED_BIT] = 1'b1;
      end
      keep_score = 1'b1;
    end else if (s2_op == OP_AGE) begin
      if (aged) begin
        base[STALE_BIT] = 1'b1;
      end
      keep_score = 1'b1;
    end else if (same_key) begin
      base[47:44] = s1_half_frame;
      base[STALE_BIT] = 1'b0;
    end else if (!stored_valid || entry[STALE_BIT] || gain_above) begin
      base = {s1_half_frame, 2'b00, new_score, s1_key, 1'b1};
      keep_score = 1'b1;
    end else begin
      keep_score = 1'b1;
    end
  end

  // update, second half: one carry chain, then straight to the macro input
  logic update_valid;
  logic [7:0] update_address;
  logic [47:0] update_base;
  logic update_keep;
  logic [24:0] partial_sum;
  logic [23:0] partial_carry;
  logic [24:0] total;
  logic [23:0] merged;
  logic [47:0] updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= write_due;
    end
  end

  always_ff @(posedge clk) begin
    if (write_due) begin
      update_address <= s2_address;
      update_base <= base;
      update_keep <= keep_score;
      partial_sum <= addend_score ^ addend_gain ^ addend_decay;
      partial_carry <= 24'((addend_score & addend_gain) | (addend_score & addend_decay) | (addend_gain & addend_decay));
    end
  end

  assign total = partial_sum + {partial_carry, 1'b1};
  assign merged = total[24] ? '1 : total[23:0];
  assign updated = update_keep ? update_base : {update_base[47:42], merged, update_base[17:0]};

  always_ff @(posedge clk) begin
    if (update_valid) begin
      last_data <= updated;
    end
  end

  // slot arbitration: fixed writes, then peak reads, readback, flag, scan, age
  logic mem_enable;
  logic mem_write;
  logic mem_clear;
  logic [7:0] mem_address;
  logic [47:0] mem_write_data;
  logic [47:0] mem_read_data;
  op_t slot_op;
  logic [7:0] slot_address;
  logic plain_allowed;

  // a plain read right after a read-modify-write read would miss its update, so that slot stays empty
  assign plain_allowed = !rmw_read;

  always_comb begin
    slot_op = OP_NONE;
    slot_address = '0;
    if (clearing || write_due) begin
      slot_op = OP_NONE;
    end else if (peak_due) begin
      slot_op = OP_PEAK;
      slot_address = peak_address;
    end else if (readback_pending && plain_allowed) begin
      slot_op = OP_READBACK;
      slot_address = readback_queue[readback_head];
    end else if (confirm_pending && !phase) begin
      slot_op = OP_CONFIRM;
      slot_address = confirm_held;
    end else if (scan_due && plain_allowed) begin
      slot_op = OP_SCAN;
      slot_address = scan_next[7:0];
    end else if (sweep_due && !phase) begin
      slot_op = OP_AGE;
      slot_address = sweep_next[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_clear <= 1'b0;
      s0_op <= OP_NONE;
      s1_op <= OP_NONE;
      s2_op <= OP_NONE;
    end else begin
      mem_enable <= clearing || write_due || slot_op != OP_NONE;
      mem_write <= clearing || write_due;
      mem_clear <= clearing;
      s0_op <= slot_op;
      s1_op <= s0_op;
      s2_op <= s1_op;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      mem_address <= clear_count[7:0];
    end else if (write_due) begin
      mem_address <= s2_address;
    end else begin
      mem_address <= slot_address;
    end
  end

  // write data is not registered again, because the macro's data setup time is negative; the clear
  // flag is taken from the registered slot so that the last clear write (entry 255) also writes zero
  assign mem_write_data = mem_clear ? '0 : updated;

  // forward from the read-modify-write read two slots earlier, whose write lands after this read
  always_ff @(posedge clk) begin
    s0_address <= slot_address;
    s0_forward <= s1_op == OP_PEAK || s1_op == OP_CONFIRM || s1_op == OP_AGE;
    s0_generation <= scan_generation;
    s1_address <= s0_address;
    s1_forward <= s0_forward;
    s1_generation <= s0_generation;
    s2_address <= s1_address;
    forward_hit <= s1_forward && update_address == s1_address;
    s2_generation <= s1_generation;
  end

  // Peak context stays in s1 until the update, because read-modify-write reads are two cycles apart. A flag
  // write carries the candidate's key, so it marks the entry only while the entry still holds that key.
  always_ff @(posedge clk) begin
    if (slot_op == OP_PEAK) begin
      s0_gain <= peak_gain;
      s0_half_frame <= peak_half_frame;
    end
    if (slot_op == OP_PEAK || slot_op == OP_CONFIRM) begin
      s0_key <= slot_op == OP_CONFIRM ? confirm_key_held : peak_key;
    end
    if (s0_op == OP_PEAK) begin
      s1_gain <= s0_gain;
      s1_half_frame <= s0_half_frame;
    end
    if (s0_op == OP_PEAK || s0_op == OP_CONFIRM) begin
      s1_key <= s0_key;
    end
  end

  sram_256x48 u_table (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_write_data),
    .read_data  (mem_read_data)
  );

  // the macro output settles late in the cycle, so it goes straight into this flop
  always_ff @(posedge clk) begin
    read_q <= mem_read_data;
  end

  // readback queue and result
  always_ff @(posedge clk) begin
    if (readback_request) begin
      readback_queue[readback_tail] <= readback_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_head <= '0;
      readback_tail <= '0;
      readback_count <= '0;
      readback_valid <= 1'b0;
    end else begin
      if (readback_request) begin
        readback_tail <= readback_tail + 4'd1;
      end
      if (slot_op == OP_READBACK) begin
        readback_head <= readback_head + 4'd1;
      end
      readback_count <= readback_count + 5'(readback_request) - 5'(slot_op == OP_READBACK);
      readback_valid <= s2_op == OP_READBACK;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_op == OP_READBACK) begin
      readback_data <= entry;
    end
  end

  // confirmation flag request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm_pending <= 1'b0;
      confirm_held <= '0;
      confirm_key_held <= '0;
    end else begin
      if (slot_op == OP_CONFIRM) begin
        confirm_pending <= 1'b0;
      end
      if (confirm_write) begin
        confirm_pending <= 1'b1;
        confirm_held <= confirm_address;
        confirm_key_held <= confirm_key;
      end
    end
  end

  // Every half-frame start, each valid entry that no peak has updated for 12 half-frames or more is marked
  // stale. The 4-bit half-frame field alone would read an entry 16 half-frames old as recent again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_next <= 9'h100;
      sweep_half_frame <= '0;
    end else begin
      if (slot_op == OP_AGE) begin
        sweep_next <= sweep_next + 9'd1;
      end
      if (frame_start) begin
        sweep_next <= '0;
        sweep_half_frame <= fill_half_frame;
      end
    end
  end

  // scan for the best fresh entry
  // The entry read by a scan is registered before it is compared, because the forwarding select and the
  // score compare together would not fit in one cycle ahead of the candidate's load enable.
  logic scan_read;
  logic scan_read_generation;
  logic [7:0] scan_read_address;
  logic [47:0] scan_read_entry;
  logic scan_result;
  logic [3:0] entry_age;
  logic scan_better;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_read <= 1'b0;
    end else begin
      scan_read <= s2_op == OP_SCAN;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_op == OP_SCAN) begin
      scan_read_generation <= s2_generation;
      scan_read_address <= s2_address;
      scan_read_entry <= entry;
    end
  end

  assign scan_result = scan_read && scan_read_generation == scan_generation;
  assign entry_age = scan_half_frame - scan_read_entry[47:44];
  assign scan_better = scan_read_entry[0] && !scan_read_entry[STALE_BIT] && entry_age < 4'd4
      && (!cand_valid || scan_read_entry[41:18] > cand_entry[41:18]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_generation <= 1'b0;
      scan_next <= '0;
      scan_half_frame <= '0;
      scan_done <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      scan_done <= 1'b0;
      if (slot_op == OP_SCAN) begin
        scan_next <= scan_next + 9'd1;
      end
      if (scan_result) begin
        if (scan_better) begin
          cand_valid <= 1'b1;
        end
        if (scan_read_address == 8'd255) begin
          scan_active <= 1'b0;
          scan_done <= 1'b1;
        end
      end
      if (scan_start) begin
        scan_active <= 1'b1;
        scan_generation <= ~scan_generation;
        scan_next <= '0;
        scan_half_frame <= half_frame[3:0];
        scan_done <= 1'b0;
        cand_valid <= 1'b0;
      end
    end
  end

  // no reset, because the candidate is read only while cand_valid is set
  always_ff @(posedge clk) begin
    if (scan_result && scan_better) begin
      cand_address <= scan_read_address;
      cand_entry <= scan_read_entry;
    end
  end

  // one macro access per cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(clearing && write_due) && !(clearing && peak_due) && !(write_due && peak_due));
  assert property (@(posedge clk) disable iff (!rst_n) !(peak_due && phase));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_due && !phase));

  // request limits
  assert property (@(posedge clk) disable iff (!rst_n) !(readback_request && readback_count == 5'(READBACK_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(confirm_write && confirm_pending && slot_op != OP_CONFIRM));

  // own round count against the tag of every nonzero word
  assert property (@(posedge clk) disable iff (!rst_n) !(word_valid && report_peak_word != '0 && report_peak_word[31] != report_peak_tag));

endmodule
