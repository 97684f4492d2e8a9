module hfb_ctrl
  import sync_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          fill_valid,
  input  logic [15:0]                   fill_own,
  input  logic [15:0]                   fill_previous,
  input  logic [INDEX_WIDTH-1:0]        fill_index,
  input  logic                          fill_tail,
  output logic                          fill_ready,
  input  logic                          fill_half,
  input  logic                          frame_start,
  input  logic                          frame_restart,
  input  logic                          record_valid,
  input  logic                          record_update,
  input  half_frame_record_t            record,
  output logic                          period_open,
  output logic                          period_start,
  output half_frame_record_t            replay_record,
  input  logic                          round_busy,
  input  logic                          pass_valid,
  input  logic [INDEX_WIDTH-1:0]        pass_index,
  input  logic                          pass_half,
  input  logic                          pass_sss,
  input  logic                          pass_last,
  input  logic                          pass_round_first,
  output logic                          pass_accept,
  output logic                          round_end,
  input  logic [INDEX_WIDTH:0]          sss_last,
  output logic                          sss_written,
  output logic [BANKS-1:0]              sram_select,
  output logic [BANKS-1:0]              sram_write,
  output logic [BANKS-1:0]              sram_read,
  output logic [BANKS-1:0][7:0]         sram_address,
  output logic [BANKS-1:0][63:0]        sram_write_data,
  input  logic [BANKS-1:0][63:0]        sram_read_data,
  output logic                          replay_valid,
  output logic                          replay_first,
  output logic                          replay_last,
  output logic                          replay_sss,
  output logic [3:0][2*SAMPLE_WIDTH-1:0] replay_parts
);

  localparam logic [INDEX_WIDTH-1:0] FRAME_END = INDEX_WIDTH'(HALF_FRAME_SAMPLES);
  localparam logic [INDEX_WIDTH-1:0] HALF_END = INDEX_WIDTH'(HALF_SAMPLES - 1);
  localparam logic [INDEX_WIDTH-1:0] WINDOW_SPAN = INDEX_WIDTH'(WINDOW_SAMPLES - 1);
  localparam logic [INDEX_WIDTH-1:0] SKIP_DISTANCE = INDEX_WIDTH'(HALF_FRAME_SAMPLES - WINDOW_SAMPLES);
  localparam logic [INDEX_WIDTH-1:0] CLOSE_MARGIN = INDEX_WIDTH'(64);
  localparam logic [7:0] TAIL_ADDRESS = 8'((HALF_FRAME_SAMPLES % 2048) / 8);
  localparam int WORD_INDEX_WIDTH = INDEX_WIDTH - 3;
  localparam logic [WORD_INDEX_WIDTH-1:0] TAIL_WORD = WORD_INDEX_WIDTH'(HALF_FRAME_SAMPLES / 8);

  function automatic logic [BANKS-1:0] bank_decode(input logic half, input logic [2:0] bank);
    bank_decode = BANKS'(1) << (half ? 4'(bank) + 4'(HALF_BANKS) : 4'(bank));
  endfunction

  function automatic logic word_overlap(
    input logic [WORD_INDEX_WIDTH-1:0] word_index,
    input logic [INDEX_WIDTH-1:0]      first,
    input logic [INDEX_WIDTH-1:0]      last
  );
    word_overlap = {word_index, 3'd0} <= last && {word_index, 3'd7} >= first;
  endfunction

  // replay slot entering the read stage
  logic slot_valid;
  logic slot_first;
  logic slot_last;
  logic slot_sss;
  logic slot_read;
  logic [BANKS-1:0] slot_banks;
  logic [2:0] slot_byte;

  // reads that the macros make at the next edge, and at the edge after
  logic [BANKS-1:0] read_now;
  logic [BANKS-1:0] request_read;
  logic [7:0] request_address;

  assign read_now = slot_read ? slot_banks : '0;

  // replay window in force
  logic [INDEX_WIDTH-1:0] replay_window_end;
  logic [INDEX_WIDTH-1:0] replay_threshold;
  logic replay_close_early;
  logic replay_half;

  assign replay_half = replay_record.half_frame[0];

  // fill word assembly
  logic [63:0] own_word;
  logic own_pending;
  logic own_half;
  logic [WORD_INDEX_WIDTH-1:0] own_word_index;
  logic [BANKS-1:0] own_banks;
  logic [63:0] tail_word;
  logic tail_pending;
  logic tail_half;
  logic [6:0] tail_slot;
  logic [BANKS-1:0] tail_banks;
  logic take;
  logic [1:0] pair;

  assign fill_ready = !own_pending && !tail_pending;
  assign take = fill_valid && fill_ready;
  assign pair = fill_index[2:1];

  always_ff @(posedge clk) begin
    if (take) begin
      // the slices are written at constant offsets, because Yosys writes a variable slice
      // as a part select at a negative offset, which Verilator reads as offset zero
      for (int part = 0; part < 4; part++) begin
        if (pair == 2'(part)) begin
          own_word[16 * part +: 16] <= fill_own;
          if (fill_tail) begin
            tail_word[16 * part +: 16] <= fill_previous;
          end
        end
      end
      if (pair == 2'd3) begin
        own_half <= fill_half;
        own_word_index <= fill_index[INDEX_WIDTH-1:3];
        own_banks <= bank_decode(fill_half, fill_index[INDEX_WIDTH-1:11]);
        tail_half <= !fill_half;
        tail_slot <= fill_index[9:3];
        tail_banks <= bank_decode(!fill_half, 3'(HALF_BANKS - 1));
      end
    end
  end

  // writes wait for reads, and for the end of a round that replays their words
  logic own_overlap;
  logic tail_overlap;
  logic own_go;
  logic tail_go;
  logic window_write_pending;

  // the window changes only when a period opens, and no round starts in that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_overlap <= 1'b0;
      tail_overlap <= 1'b0;
    end else if (take && pair == 2'd3) begin
      own_overlap <= fill_half == replay_half && word_overlap(fill_index[INDEX_WIDTH-1:3], replay_record.window_start, replay_window_end);
      tail_overlap <= fill_half != replay_half && word_overlap(TAIL_WORD + WORD_INDEX_WIDTH'(fill_index[9:3]), replay_record.window_start, replay_window_end);
    end else begin
      own_overlap <= own_half == replay_half && word_overlap(own_word_index, replay_record.window_start, replay_window_end);
      tail_overlap <= tail_half == replay_half && word_overlap(TAIL_WORD + WORD_INDEX_WIDTH'(tail_slot), replay_record.window_start, replay_window_end);
    end
  end

  assign own_go = own_pending && !(round_busy && own_overlap) && !(|(read_now & own_banks));
  assign tail_go = tail_pending && !(round_busy && tail_overlap) && !(|(read_now & tail_banks));
  assign window_write_pending = (own_pending && own_overlap) || (tail_pending && tail_overlap);

  // samples written so far in the half-frame in fill
  logic [INDEX_WIDTH-1:0] own_written;
  logic [INDEX_WIDTH-1:0] tail_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_pending <= 1'b0;
      tail_pending <= 1'b0;
      own_written <= '0;
      tail_written <= '0;
    end else begin
      if (take && pair == 2'd3) begin
        own_pending <= 1'b1;
        tail_pending <= fill_tail;
      end else begin
        if (own_go) begin
          own_pending <= 1'b0;
        end
        if (tail_go) begin
          tail_pending <= 1'b0;
        end
      end
      if (frame_start || frame_restart) begin
        own_written <= '0;
        tail_written <= '0;
      end else begin
        if (own_go) begin
          own_written <= {own_word_index + WORD_INDEX_WIDTH'(1), 3'd0};
        end
        if (tail_go) begin
          tail_written <= INDEX_WIDTH'({tail_slot + 7'd1, 3'd0});
        end
      end
    end
  end

  // A write is taken, and fill_ready freed, when its macro has no read at the next edge. The port registers
  // delay the write itself by a cycle, so a taken write waits here for an edge without a read. That is at
  // most two cycles, as no three reads come in a row, and still ahead of any read that own_written allows.
  logic own_waiting;
  logic tail_waiting;
  logic own_issue;
  logic tail_issue;
  logic [BANKS-1:0] request_write;

  assign own_issue = (own_go || own_waiting) && !(|(request_read & own_banks));
  assign tail_issue = (tail_go || tail_waiting) && !(|(request_read & tail_banks));
  assign request_write = ({BANKS{own_issue}} & own_banks) | ({BANKS{tail_issue}} & tail_banks);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_waiting <= 1'b0;
      tail_waiting <= 1'b0;
    end else begin
      own_waiting <= (own_go || own_waiting) && !own_issue;
      tail_waiting <= (tail_go || tail_waiting) && !tail_issue;
    end
  end

  // Each bank holds its own write data beside its macro, as one register for two macros across the centre
  // column misses their slew limit. The tail word always goes to the last column, and while it is pending the
  // own word, one of the first 640 samples, goes to the first, so the last column picks by tail_pending alone.
  logic [BANKS-1:0] bank_write_clock;
  logic [BANKS-1:0][63:0] bank_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    localparam bit LAST_COLUMN = bank % HALF_BANKS == HALF_BANKS - 1;
    logic own_here;
    logic tail_here;

    assign own_here = own_go && own_banks[bank];
    assign tail_here = LAST_COLUMN && tail_go && tail_banks[bank];

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (own_here || tail_here),
      .test_enable (scan_en),
      .gated_clk   (bank_write_clock[bank])
    );

    always_ff @(posedge bank_write_clock[bank]) begin
      bank_word[bank] <= LAST_COLUMN && tail_pending ? tail_word : own_word;
    end

    assign sram_write_data[bank] = bank_word[bank];
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(own_go && tail_pending && (own_banks[HALF_BANKS-1] || own_banks[BANKS-1])));
  assert property (@(posedge clk) disable iff (!rst_n) !(own_go && own_waiting) && !(tail_go && tail_waiting));

  // half-frame records waiting for their period
  logic previous_period;
  logic [INDEX_WIDTH-1:0] previous_start;
  logic fill_pending;
  logic fill_complete;
  logic fill_opened;
  logic [INDEX_WIDTH-1:0] fill_window_end;
  half_frame_record_t next_record;
  logic next_pending;
  logic next_complete;
  logic [INDEX_WIDTH-1:0] next_window_end;
  logic [1:0] fill_distance;
  logic skip;
  logic fill_done;
  logic next_done;
  logic open_next;
  logic open_fill;
  logic restart_close;
  logic close;

  // a forward wrap is judged only against a previous half-frame with a period of its own
  assign skip = previous_period && previous_start > record.window_start && previous_start - record.window_start > SKIP_DISTANCE;
  assign fill_done = record_valid && fill_window_end < FRAME_END && own_written > fill_window_end;
  assign next_done = next_window_end < FRAME_END || tail_written > next_window_end - FRAME_END;
  assign open_next = !period_open && !round_busy && next_pending && next_complete;
  assign open_fill = !period_open && !round_busy && !next_pending && fill_pending && fill_complete;
  // A slip ends the period whose window the restarted fill writes again: its own half-frame's, or the previous
  // one's through the tail. The round in progress finishes, and the writes into its window wait for it.
  assign restart_close = frame_restart && (fill_distance == 2'd0 || (fill_distance == 2'd1 && replay_window_end >= FRAME_END));

  // the period closes 64 samples of fill before new data reach the window, in the half-frame before when ws < 64
  assign close = period_open && (restart_close || (next_pending && next_complete) || (fill_pending && fill_complete) || (fill_distance == (replay_close_early ? 2'd1 : 2'd2) && own_written > replay_threshold));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_period <= 1'b0;
      previous_start <= '0;
      fill_pending <= 1'b0;
      fill_complete <= 1'b0;
      fill_opened <= 1'b0;
      fill_window_end <= '0;
      next_pending <= 1'b0;
      next_complete <= 1'b0;
      next_window_end <= '0;
      fill_distance <= '0;
    end else begin
      if (frame_start) begin
        previous_period <= fill_pending || fill_opened;
        previous_start <= record.window_start;
        fill_pending <= 1'b0;
        fill_complete <= 1'b0;
        fill_opened <= 1'b0;
        next_pending <= fill_pending && !open_fill;
        next_complete <= fill_complete;
        next_window_end <= fill_window_end;
      end else begin
        if (frame_restart) begin
          fill_complete <= 1'b0;
          if (next_window_end >= FRAME_END) begin
            next_complete <= 1'b0;
          end
        end else if (fill_done) begin
          fill_complete <= 1'b1;
        end
        if (record_update) begin
          fill_window_end <= record.window_start + WINDOW_SPAN;
          fill_pending <= record.config_ready && !skip;
        end else if (open_fill) begin
          fill_pending <= 1'b0;
          fill_opened <= 1'b1;
        end
        if (open_next) begin
          next_pending <= 1'b0;
        end else if (next_pending && next_done && !frame_restart) begin
          next_complete <= 1'b1;
        end
      end
      if (open_next || open_fill) begin
        fill_distance <= {1'b0, open_next} + {1'b0, frame_start};
      end else if (frame_start && fill_distance != 2'd2) begin
        fill_distance <= fill_distance + 2'd1;
      end
    end
  end

  // the record groups load on gated clocks, which keeps the wide enables off the open and start decisions
  logic next_clock;
  logic replay_clock;
  half_frame_record_t opened_record;
  logic [INDEX_WIDTH-1:0] opened_window_end;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (frame_start && fill_pending),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_record <= record;
  end

  // only the next record can open while one waits
  assign opened_record = next_pending ? next_record : record;
  assign opened_window_end = next_pending ? next_window_end : fill_window_end;

  clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (open_next || open_fill),
    .test_enable (scan_en),
    .gated_clk   (replay_clock)
  );

  // no reset, because every reader waits for a period or a round, and the first period loads these
  always_ff @(posedge replay_clock) begin
    replay_record <= opened_record;
    replay_window_end <= opened_window_end;
    replay_close_early <= opened_record.window_start < CLOSE_MARGIN;
    replay_threshold <= opened_record.window_start < CLOSE_MARGIN ? opened_record.window_start + FRAME_END - CLOSE_MARGIN : opened_record.window_start - CLOSE_MARGIN;
  end

  // replay periods
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_open <= 1'b0;
      period_start <= 1'b0;
    end else begin
      period_start <= open_next || open_fill;
      if (open_next || open_fill) begin
        period_open <= 1'b1;
      end else if (close) begin
        period_open <= 1'b0;
      end
    end
  end

  // confirmation samples written, counted from the replayed half-frame
  logic [INDEX_WIDTH:0] sss_beyond;
  logic [INDEX_WIDTH:0] tail_needed;

  assign sss_beyond = sss_last - (INDEX_WIDTH + 1)'(HALF_FRAME_SAMPLES);
  assign tail_needed = sss_beyond < (INDEX_WIDTH + 1)'(TAIL_SAMPLES) ? sss_beyond : (INDEX_WIDTH + 1)'(TAIL_SAMPLES - 1);

  always_comb begin
    case (fill_distance)
      2'd0: begin
        sss_written = sss_last < (INDEX_WIDTH + 1)'(HALF_FRAME_SAMPLES) && {1'b0, own_written} > sss_last;
      end
      2'd1: begin
        sss_written = sss_last < (INDEX_WIDTH + 1)'(HALF_FRAME_SAMPLES)
                      || ({1'b0, tail_written} > tail_needed
                          && (sss_last < (INDEX_WIDTH + 1)'(HALF_SAMPLES) || {1'b0, own_written} > sss_beyond));
      end
      default: begin
        sss_written = 1'b1;
      end
    endcase
  end

  // pass generator, one sample a cycle
  logic generator_active;
  logic generator_first;
  logic generator_sss;
  logic generator_last;
  logic generator_half;
  logic [INDEX_WIDTH-1:0] generator_index;
  logic [7:0] generator_remaining;
  logic generator_final;
  logic generator_zero;
  logic generator_read;
  logic period_gate;

  assign generator_read = generator_active && !generator_zero && (generator_first || generator_index[2:0] == 3'd0);
  assign request_read = generator_read ? bank_decode(generator_half, generator_index[INDEX_WIDTH-1:11]) : '0;
  assign request_address = generator_index[10:3];
  // a write that closes the period reaches the window when ws < 8, so no round may start in the closing cycle
  assign period_gate = (period_open && !close) || !(pass_round_first || pass_sss);
  assign round_end = generator_final && generator_last && !generator_sss;

  // a pass that starts on the last byte of a word right after a read would make three reads in a row
  assign pass_accept = pass_valid && period_gate && !(pass_round_first && window_write_pending)
                       && (!generator_active || (generator_final && !(generator_index[2:0] == 3'd0 && pass_index[2:0] == 3'd7)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_active <= 1'b0;
      generator_final <= 1'b0;
    end else begin
      generator_final <= !pass_accept && generator_active && generator_remaining == 8'd1;
      if (pass_accept) begin
        generator_active <= 1'b1;
      end else if (generator_final) begin
        generator_active <= 1'b0;
      end
    end
  end

  // The pass fields are read only while the generator is active. The zero flag of search samples past the
  // window end is a flop, set as the index passes the window end, so the read requests to the far macros
  // come from flops through few gates. The window end stays put during a search pass, as no period opens
  // while a round is busy.
  always_ff @(posedge clk) begin
    if (pass_accept) begin
      generator_first <= 1'b1;
      generator_sss <= pass_sss;
      generator_last <= pass_last;
      generator_half <= pass_half;
      generator_index <= pass_index;
      generator_remaining <= pass_sss ? 8'(SSS_SAMPLES - 1) : 8'(PASS_CYCLES - 1);
      generator_zero <= !pass_sss && pass_index > replay_window_end;
    end else if (generator_active) begin
      generator_first <= 1'b0;
      generator_remaining <= generator_remaining - 8'd1;
      if (!generator_sss && generator_index == replay_window_end) begin
        generator_zero <= 1'b1;
      end
      if (generator_sss && generator_index == HALF_END) begin
        generator_index <= INDEX_WIDTH'(HALF_SAMPLES - HALF_FRAME_SAMPLES);
        generator_half <= !generator_half;
      end else begin
        generator_index <= generator_index + INDEX_WIDTH'(1);
      end
    end
  end

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_read <= 1'b0;
      slot_banks <= '0;
    end else begin
      slot_valid <= generator_active;
      slot_read <= generator_read;
      slot_banks <= generator_active && !generator_zero ? bank_decode(generator_half, generator_index[INDEX_WIDTH-1:11]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    slot_first <= generator_first;
    slot_last <= generator_last;
    slot_sss <= generator_sss;
    slot_byte <= generator_index[2:0];
  end

  // access stage, the macro drives its word late in this cycle
  logic access_valid;
  logic access_first;
  logic access_last;
  logic access_sss;
  logic [BANKS-1:0] access_banks;
  logic [2:0] access_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_banks <= '0;
    end else begin
      access_valid <= slot_valid;
      access_banks <= slot_banks;
    end
  end

  always_ff @(posedge clk) begin
    access_first <= slot_first;
    access_last <= slot_last;
    access_sss <= slot_sss;
    access_byte <= slot_byte;
  end

  // One block for each macro, with everything that must sit beside it: the port registers, the capture and
  // the byte select, so that only the selected byte of a bank crosses toward the center.
  logic [BANKS-1:0][2*SAMPLE_WIDTH-1:0] bank_sample;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic port_write;
    logic port_select;
    logic [7:0] port_address;
    logic port_read;
    logic access_read;
    logic capture_clock;
    logic [63:0] captured;
    logic [7:0] select_lane;
    logic [2*SAMPLE_WIDTH-1:0] sample;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_write <= 1'b0;
        port_select <= 1'b0;
        access_read <= 1'b0;
      end else begin
        port_write <= request_write[bank];
        port_select <= request_read[bank] || request_write[bank];
        access_read <= port_read;
      end
    end

    always_ff @(posedge clk) begin
      if (request_read[bank]) begin
        port_address <= request_address;
      end else if (tail_banks[bank]) begin
        port_address <= TAIL_ADDRESS + 8'(tail_slot);
      end else begin
        port_address <= own_word_index[7:0];
      end
    end

    // decoded so that the macro never sees a read and a write together, even before the first reset
    assign port_read = port_select && !port_write;
    assign sram_write[bank] = port_write;
    assign sram_select[bank] = port_select;
    assign sram_read[bank] = port_read;
    assign sram_address[bank] = port_address;

    // capture with no logic ahead of the flops, as the macro drives its word late in the access cycle
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (access_read),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= sram_read_data[bank];
    end

    // one-hot lane, zero when the bank is not selected, which also keeps synthesis from merging the copies
    always_ff @(posedge clk) begin
      select_lane <= access_banks[bank] ? 8'd1 << access_byte : '0;
    end

    always_comb begin
      sample = '0;
      for (int lane = 0; lane < 8; lane++) begin
        sample = sample | (captured[8 * lane +: 8] & {8{select_lane[lane]}});
      end
    end

    assign bank_sample[bank] = sample;
  end

  // select stage
  // The ten banks span the die, too far for one cycle to a single register at the center. Each sample
  // register takes only banks beside it: west (columns 0-1 of both rows), east (columns 3-4 of both rows),
  // and the center column's two banks each a register of its own, since they stand at either edge of the
  // center column, about 1.8 mm apart (run T16: every worst path ended in a register that took both). The
  // spine ORs the four parts in the next cycle, which keeps the broadcast at four cycles.
  localparam int WEST_COLUMNS = HALF_BANKS / 2;

  logic select_valid;
  logic select_first;
  logic select_last;
  logic select_sss;
  logic [3:0][2*SAMPLE_WIDTH-1:0] selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= access_first;
    select_last <= access_last;
    select_sss <= access_sss;
  end

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank % HALF_BANKS < WEST_COLUMNS) begin
        selected[0] = selected[0] | bank_sample[bank];
      end else if (bank == WEST_COLUMNS) begin
        selected[1] = selected[1] | bank_sample[bank];
      end else if (bank == HALF_BANKS + WEST_COLUMNS) begin
        selected[3] = selected[3] | bank_sample[bank];
      end else begin
        selected[2] = selected[2] | bank_sample[bank];
      end
    end
  end

  // sample registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_first <= 1'b0;
      replay_last <= 1'b0;
      replay_sss <= 1'b0;
    end else begin
      replay_valid <= select_valid;
      replay_first <= select_valid && select_first;
      replay_last <= select_valid && select_last;
      replay_sss <= select_valid && select_sss;
    end
  end

  always_ff @(posedge clk) begin
    replay_parts <= selected;
  end

endmodule
