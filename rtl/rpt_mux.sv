module rpt_mux
  import sync_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               rpt_ready,
  output logic               rpt_valid,
  output logic [31:0]        rpt_data,
  input  logic               status_request,
  input  logic [15:0]        half_frame,
  input  logic [2:0]         agc_shift,
  input  logic [4:0]         valid_bits,
  input  logic               locked,
  input  logic               correction_mismatch,
  input  logic [15:0]        packet_errors,
  output logic [31:0]        status_word1,
  output logic [31:0]        status_word2,
  input  logic               read_request,
  input  logic [8:0]         read_address,
  output logic               read_busy,
  input  logic [31:0]        register_data,
  input  logic               register_known,
  output logic               table_request,
  output logic [7:0]         table_address,
  input  logic               table_valid,
  input  logic [47:0]        table_data,
  input  logic               report_peak_valid,
  input  logic               report_peak_first,
  input  logic               report_peak_tag,
  input  logic [31:0]        report_peak_word,
  input  round_info_t [1:0]  round_info
);

  localparam int QUEUE_WORDS = 32;
  localparam int POINTER_WIDTH = 5;
  localparam logic [7:0] TYPE_STATUS = 8'd1;
  localparam logic [7:0] TYPE_PEAKS = 8'd2;
  localparam logic [7:0] TYPE_READBACK = 8'd3;
  localparam logic [5:0] STATUS_WORDS = 6'd3;
  localparam logic [5:0] READBACK_WORDS = 6'd4;
  localparam logic [5:0] PEAK_WORDS = 6'd19;
  localparam logic [7:0] PEAK_LENGTH = 8'd18;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REGISTER,
    READ_TABLE,
    READ_READY,
    READ_WRITE
  } read_state_t;

  logic readback_admit;
  logic status_admit;
  logic peak_admit;

  // sticky flags and counts
  logic readback_lost;
  logic mismatch_seen;
  logic [15:0] drop_count;

  assign status_word1 = {5'd0, mismatch_seen, readback_lost, locked, valid_bits, agc_shift, half_frame};
  assign status_word2 = {drop_count, packet_errors};

  // readback, one request at a time
  read_state_t read_state;
  logic [8:0] readback_address;
  logic readback_unknown;
  logic [47:0] readback_data;
  logic readback_done;

  assign read_busy = read_state != READ_IDLE;
  assign table_address = readback_address[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      table_request <= 1'b0;
    end else begin
      table_request <= 1'b0;
      case (read_state)
        READ_IDLE: begin
          if (read_request) begin
            read_state <= read_address[8] ? READ_TABLE : READ_REGISTER;
            table_request <= read_address[8];
          end
        end
        READ_REGISTER: begin
          read_state <= READ_READY;
        end
        READ_TABLE: begin
          if (table_valid) begin
            read_state <= READ_READY;
          end
        end
        READ_READY: begin
          read_state <= readback_admit ? READ_WRITE : READ_IDLE;
        end
        default: begin
          if (readback_done) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_IDLE && read_request) begin
      readback_address <= read_address;
    end
    if (read_state == READ_REGISTER) begin
      readback_unknown <= !register_known;
      readback_data <= {16'd0, register_data};
    end
    if (read_state == READ_TABLE) begin
      readback_unknown <= 1'b0;
      readback_data <= table_data;
    end
  end

  // admission, whole reports only, readback before status before peaks
  logic [POINTER_WIDTH-1:0] tail;
  logic [5:0] free_words;
  logic [15:0] sequence_number;
  logic readback_ready;
  logic status_ready;
  logic peak_ready;
  logic [POINTER_WIDTH-1:0] readback_base_next;
  logic [POINTER_WIDTH-1:0] status_base_next;
  logic [POINTER_WIDTH-1:0] peak_base_next;
  logic [5:0] admitted_words;
  logic [5:0] free_after;
  logic [15:0] sequence_after;
  logic [2:0][15:0] sequence_plus;

  assign sequence_plus[0] = sequence_number + 16'd1;
  assign sequence_plus[1] = sequence_number + 16'd2;
  assign sequence_plus[2] = sequence_number + 16'd3;
  logic [1:0] drops;
  logic [1:0] drops_pending;
  logic pop;

  assign readback_ready = read_state == READ_READY;
  assign status_ready = status_request;
  assign peak_ready = report_peak_valid && report_peak_first;

  // room compared against constants so that the three decisions stay shallow
  assign readback_admit = readback_ready && free_words >= READBACK_WORDS;
  assign status_admit = status_ready && free_words >= (readback_admit ? READBACK_WORDS + STATUS_WORDS : STATUS_WORDS);

  always_comb begin
    case ({readback_admit, status_admit})
      2'b00:   peak_admit = peak_ready && free_words >= PEAK_WORDS;
      2'b01:   peak_admit = peak_ready && free_words >= PEAK_WORDS + STATUS_WORDS;
      2'b10:   peak_admit = peak_ready && free_words >= PEAK_WORDS + READBACK_WORDS;
      default: peak_admit = peak_ready && free_words >= PEAK_WORDS + READBACK_WORDS + STATUS_WORDS;
    endcase
  end

  assign readback_base_next = tail;
  assign status_base_next = readback_admit ? tail + POINTER_WIDTH'(READBACK_WORDS) : tail;

  always_comb begin
    case ({readback_admit, status_admit})
      2'b00:   peak_base_next = tail;
      2'b01:   peak_base_next = tail + POINTER_WIDTH'(STATUS_WORDS);
      2'b10:   peak_base_next = tail + POINTER_WIDTH'(READBACK_WORDS);
      default: peak_base_next = tail + POINTER_WIDTH'(READBACK_WORDS + STATUS_WORDS);
    endcase
  end
  assign admitted_words = (readback_admit ? READBACK_WORDS : 6'd0) + (status_admit ? STATUS_WORDS : 6'd0) + (peak_admit ? PEAK_WORDS : 6'd0);
  assign free_after = free_words - admitted_words;

  always_comb begin
    case (2'(readback_admit) + 2'(status_admit) + 2'(peak_admit))
      2'd0:    sequence_after = sequence_number;
      2'd1:    sequence_after = sequence_plus[0];
      2'd2:    sequence_after = sequence_plus[1];
      default: sequence_after = sequence_plus[2];
    endcase
  end
  assign drops = 2'(readback_ready && !readback_admit) + 2'(status_ready && !status_admit) + 2'(peak_ready && !peak_admit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      free_words <= 6'(QUEUE_WORDS);
      sequence_number <= '0;
      drops_pending <= '0;
      drop_count <= '0;
      readback_lost <= 1'b0;
      mismatch_seen <= 1'b0;
    end else begin
      tail <= tail + admitted_words[POINTER_WIDTH-1:0];
      free_words <= pop ? free_after + 6'd1 : free_after;
      sequence_number <= sequence_after;
      drops_pending <= drops;
      if (drop_count > 16'hffff - 16'(drops_pending)) begin
        drop_count <= 16'hffff;
      end else begin
        drop_count <= drop_count + 16'(drops_pending);
      end
      // both flags clear once a status report has taken them, even one that finds no room
      if (readback_ready && !readback_admit) begin
        readback_lost <= 1'b1;
      end else if (status_ready) begin
        readback_lost <= 1'b0;
      end
      if (correction_mismatch) begin
        mismatch_seen <= 1'b1;
      end else if (status_ready) begin
        mismatch_seen <= 1'b0;
      end
    end
  end

  // report writers
  logic [POINTER_WIDTH-1:0] readback_base;
  logic [15:0] readback_sequence;
  logic [2:0] readback_words;
  logic [POINTER_WIDTH-1:0] status_base;
  logic [15:0] status_sequence;
  logic [31:0] status_first;
  logic [31:0] status_second;
  logic [1:0] status_words;
  logic [POINTER_WIDTH-1:0] peak_base;
  logic [15:0] peak_sequence;
  logic [31:0] peak_round;
  logic [31:0] peak_grid;
  logic [1:0] peak_header_words;
  logic [3:0] peak_count;
  logic [3:0] peak_arrivals;
  logic peak_collect;
  logic peak_hold_valid;
  logic [31:0] peak_hold;
  logic take_peak_word;
  logic take_readback;
  logic take_status;
  logic take_peak_header;

  assign take_peak_word = report_peak_valid && (peak_admit || (peak_collect && !report_peak_first));
  assign take_readback = !peak_hold_valid && readback_words != 3'd0;
  assign take_status = !peak_hold_valid && !take_readback && status_words != 2'd0;
  assign take_peak_header = !peak_hold_valid && !take_readback && !take_status && peak_header_words != 2'd0;
  assign readback_done = read_state == READ_WRITE && readback_words == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_words <= '0;
      status_words <= '0;
      peak_header_words <= '0;
      peak_count <= '0;
      peak_arrivals <= '0;
      peak_collect <= 1'b0;
      peak_hold_valid <= 1'b0;
    end else begin
      if (readback_admit) begin
        readback_words <= 3'd4;
      end else if (take_readback) begin
        readback_words <= readback_words - 3'd1;
      end
      if (status_admit) begin
        status_words <= 2'd3;
      end else if (take_status) begin
        status_words <= status_words - 2'd1;
      end
      if (peak_admit) begin
        peak_header_words <= 2'd3;
      end else if (take_peak_header) begin
        peak_header_words <= peak_header_words - 2'd1;
      end
      // peak words wait one cycle in the hold register
      peak_hold_valid <= take_peak_word;
      if (peak_admit) begin
        peak_collect <= 1'b1;
        peak_arrivals <= 4'd1;
      end else if (peak_ready) begin
        peak_collect <= 1'b0;
      end else if (take_peak_word) begin
        peak_arrivals <= peak_arrivals + 4'd1;
        if (peak_arrivals == 4'd15) begin
          peak_collect <= 1'b0;
        end
      end
      if (peak_admit) begin
        peak_count <= '0;
      end else if (peak_hold_valid) begin
        peak_count <= peak_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_admit) begin
      readback_base <= readback_base_next;
      readback_sequence <= sequence_number;
    end
    if (status_admit) begin
      status_base <= status_base_next;
      status_sequence <= readback_admit ? sequence_plus[0] : sequence_number;
      status_first <= status_word1;
      status_second <= status_word2;
    end
    if (take_peak_word) begin
      peak_hold <= report_peak_word;
    end
    if (peak_admit) begin
      peak_base <= peak_base_next;
      case ({readback_admit, status_admit})
        2'b00:   peak_sequence <= sequence_number;
        2'b11:   peak_sequence <= sequence_plus[1];
        default: peak_sequence <= sequence_plus[0];
      endcase
      peak_round <= {round_info[report_peak_tag].half_frame, round_info[report_peak_tag].round_count};
      peak_grid <= {4'd0, round_info[report_peak_tag].window_start, round_info[report_peak_tag].rate_index[0], round_info[report_peak_tag].doppler_index[0]};
    end
  end

  // write port, registered ahead of the gated queue words
  logic write_valid;
  logic [POINTER_WIDTH-1:0] write_address;
  logic [31:0] write_data;
  logic write_next;
  logic [POINTER_WIDTH-1:0] write_address_next;
  logic [31:0] write_data_next;

  always_comb begin
    write_next = 1'b1;
    write_address_next = '0;
    write_data_next = '0;
    if (peak_hold_valid) begin
      write_address_next = peak_base + POINTER_WIDTH'(3) + POINTER_WIDTH'(peak_count);
      write_data_next = peak_hold;
    end else if (take_readback) begin
      write_address_next = readback_base + POINTER_WIDTH'(3'd4 - readback_words);
      case (readback_words)
        3'd4:    write_data_next = {readback_sequence, 8'd3, TYPE_READBACK};
        3'd3:    write_data_next = {22'd0, readback_unknown, readback_address};
        3'd2:    write_data_next = readback_data[31:0];
        default: write_data_next = {16'd0, readback_data[47:32]};
      endcase
    end else if (take_status) begin
      write_address_next = status_base + POINTER_WIDTH'(2'd3 - status_words);
      case (status_words)
        2'd3:    write_data_next = {status_sequence, 8'd2, TYPE_STATUS};
        2'd2:    write_data_next = status_first;
        default: write_data_next = status_second;
      endcase
    end else if (take_peak_header) begin
      write_address_next = peak_base + POINTER_WIDTH'(2'd3 - peak_header_words);
      case (peak_header_words)
        2'd3:    write_data_next = {peak_sequence, PEAK_LENGTH, TYPE_PEAKS};
        2'd2:    write_data_next = peak_round;
        default: write_data_next = peak_grid;
      endcase
    end else begin
      write_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_address_next;
    write_data <= write_data_next;
  end

  // queue words, each on its own gated clock
  logic [QUEUE_WORDS-1:0] word_clock;
  logic [QUEUE_WORDS-1:0] write_slot;
  logic [QUEUE_WORDS-1:0][31:0] queue_word;

  for (genvar word = 0; word < QUEUE_WORDS; word++) begin : g_queue
    assign write_slot[word] = write_valid && write_address == POINTER_WIDTH'(word);

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_slot[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clock[word])
    );

    logic [31:0] stored;

    always_ff @(posedge word_clock[word]) begin
      stored <= write_data;
    end

    assign queue_word[word] = stored;
  end

  // The head word waits in a fetch register, so the output register loads from a flop. The slot due moves
  // in the cycle after a fetch and is held in its own one-hot register, so the head select starts at a flop
  // and rpt_ready reaches only the output, fetch and due registers. A word that is due while it is being
  // written goes straight to the fetch register, so it costs no extra cycle.
  logic [QUEUE_WORDS-1:0] filled;
  logic [QUEUE_WORDS-1:0] fetch_select;
  logic fetched;
  logic [QUEUE_WORDS-1:0] due_select;
  logic [POINTER_WIDTH-1:0] due_pointer;
  logic fetch_valid;
  logic [31:0] fetch_word;
  logic refill;
  logic bypass;
  logic incoming_valid;
  logic [31:0] incoming_word;
  logic [31:0] queue_head;
  logic taken;
  logic load;

  assign load = rpt_ready || !rpt_valid;
  assign refill = !fetch_valid || load;
  assign bypass = write_valid && write_address == due_pointer;
  assign incoming_valid = bypass || |(filled & due_select);
  assign incoming_word = bypass ? write_data : queue_head;
  assign pop = taken;

  always_comb begin
    queue_head = '0;
    for (int word = 0; word < QUEUE_WORDS; word++) begin
      queue_head = queue_head | (queue_word[word] & {32{due_select[word]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      fetch_select <= QUEUE_WORDS'(1);
      due_select <= QUEUE_WORDS'(1);
      due_pointer <= '0;
      fetched <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      filled <= (filled | write_slot) & ~(fetched ? fetch_select : '0);
      fetch_select <= due_select;
      if (refill && incoming_valid) begin
        due_select <= {due_select[QUEUE_WORDS-2:0], due_select[QUEUE_WORDS-1]};
        due_pointer <= due_pointer + POINTER_WIDTH'(1);
      end
      fetched <= refill && incoming_valid;
      if (refill) begin
        fetch_valid <= incoming_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      fetch_word <= incoming_word;
    end
  end

  // The output register also loads while it is empty, so rpt_valid never waits for rpt_ready. The queue lets
  // go of a word one cycle after the output register takes it, so the room counted at admission does not
  // depend on the fetch register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
      taken <= 1'b0;
    end else begin
      taken <= load && fetch_valid;
      if (load) begin
        rpt_valid <= fetch_valid;
        rpt_data <= fetch_word;
      end
    end
  end

endmodule
