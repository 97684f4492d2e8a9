module ingest_parser
  import sync_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fe_valid,
  input  logic [31:0]            fe_data,
  output logic                   fe_ready,
  output logic                   sample_valid,
  output logic [31:0]            sample_data,
  output logic [INDEX_WIDTH-1:0] sample_index,
  output logic                   sample_tail,
  input  logic                   sample_ready,
  input  logic                   downstream_idle,
  output logic                   frame_start,
  output logic                   frame_restart,
  output logic                   frame_mark,
  output logic [3:0]             frame_sequence,
  output logic [15:0]            half_frame,
  output logic                   payload_valid,
  output logic [3:0]             payload_slot,
  output logic [23:0]            payload_data,
  output logic [5:1]             config_commit,
  output logic                   read_request,
  output logic [8:0]             read_address,
  input  logic                   read_busy,
  output logic [15:0]            packet_errors,
  output logic [15:0]            slip_count
);

  localparam logic [7:0] HEADER = 8'h80;
  localparam logic [2:0] TYPE_READ = 3'd6;
  localparam logic [2:0] TYPE_FRAME = 3'd7;

  // skid buffer
  logic [1:0][31:0] entry;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic pop;
  logic [31:0] word;
  logic word_valid;

  assign push = fe_valid && fe_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign word = entry[read_pointer];
  assign word_valid = count != 2'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= fe_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      fe_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      fe_ready <= count_next != 2'd2;
    end
  end

  // packet state
  logic in_packet;
  logic [7:0] packet_type;
  logic [7:0] packet_length;
  logic [7:0] payload_count;
  logic [23:0] check;
  logic [8:0] parameter_bits;

  // word classification
  logic is_header;
  logic index_match;
  logic is_check;
  logic type_known;
  logic check_good;

  // indices count modulo 256
  assign is_header = word[7:0] == HEADER;
  assign index_match = word[7:0] == payload_count + 8'd1;
  assign is_check = payload_count == packet_length;
  assign check_good = word[31:8] == check && type_known;

  always_comb begin
    case (packet_type)
      8'd1:    type_known = packet_length == 8'd6;
      8'd2:    type_known = packet_length == 8'd3;
      8'd3:    type_known = packet_length == 8'd2;
      8'd4:    type_known = packet_length == 8'd16;
      8'd5:    type_known = packet_length == 8'd1;
      8'd6:    type_known = packet_length == 8'd1;
      8'd7:    type_known = packet_length == 8'd1;
      default: type_known = 1'b0;
    endcase
  end

  // half-frame state
  logic started;
  logic tail_enabled;
  logic hold;
  logic [INDEX_WIDTH-1:0] sample_count;
  logic half_full;
  logic emit_free;

  assign half_full = sample_count == INDEX_WIDTH'(HALF_FRAME_SAMPLES);
  assign emit_free = !sample_valid || sample_ready;

  // decision on the head word
  logic take_header;
  logic take_payload;
  logic take_check;
  logic take_sample;
  logic drop_sample;
  logic packet_error;
  logic commit_config;
  logic commit_read;
  logic commit_mark;
  logic auto_start;
  logic event_now;

  always_comb begin
    take_header = 1'b0;
    take_payload = 1'b0;
    take_check = 1'b0;
    take_sample = 1'b0;
    drop_sample = 1'b0;
    packet_error = 1'b0;
    commit_config = 1'b0;
    commit_read = 1'b0;
    commit_mark = 1'b0;
    auto_start = 1'b0;
    if (word_valid && !hold) begin
      if (in_packet) begin
        if (!index_match) begin
          packet_error = 1'b1;
        end else if (!is_check) begin
          take_payload = 1'b1;
        end else if (!check_good) begin
          take_check = 1'b1;
          packet_error = 1'b1;
        end else if (packet_type[2:0] == TYPE_READ) begin
          take_check = !read_busy;
          commit_read = !read_busy;
        end else if (packet_type[2:0] == TYPE_FRAME) begin
          take_check = downstream_idle && !sample_valid;
          commit_mark = downstream_idle && !sample_valid;
        end else begin
          take_check = 1'b1;
          commit_config = 1'b1;
        end
      end else if (is_header) begin
        take_header = 1'b1;
      end else if (!started) begin
        drop_sample = 1'b1;
      end else if (half_full) begin
        auto_start = downstream_idle && !sample_valid;
      end else begin
        take_sample = emit_free;
      end
    end
  end

  assign pop = take_header || take_payload || take_check || take_sample || drop_sample;
  assign event_now = commit_mark || auto_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_type <= '0;
      packet_length <= '0;
      payload_count <= '0;
      check <= '0;
      parameter_bits <= '0;
    end else if (take_header) begin
      in_packet <= 1'b1;
      packet_type <= word[15:8];
      packet_length <= word[23:16];
      payload_count <= '0;
      check <= word[31:8];
    end else if (take_payload) begin
      payload_count <= payload_count + 8'd1;
      check <= check ^ word[31:8];
      if (payload_count == 8'd0) begin
        parameter_bits <= word[16:8];
      end
    end else if (take_check || packet_error) begin
      in_packet <= 1'b0;
    end
  end

  // payload toward the configuration shadows, the commit decoded by group so that every shadow enable and
  // valid bit comes straight from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_valid <= 1'b0;
      config_commit <= '0;
      read_request <= 1'b0;
    end else begin
      payload_valid <= take_payload && payload_count < 8'd16;
      for (int group = 1; group <= 5; group++) begin
        config_commit[group] <= commit_config && packet_type[2:0] == 3'(group);
      end
      read_request <= commit_read;
    end
  end

  always_ff @(posedge clk) begin
    if (take_payload) begin
      payload_slot <= payload_count[3:0];
      payload_data <= word[31:8];
    end
    if (commit_read) begin
      read_address <= parameter_bits;
    end
  end

  // frame marks and half-frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      tail_enabled <= 1'b0;
      hold <= 1'b0;
      sample_count <= '0;
      half_frame <= '0;
      frame_start <= 1'b0;
      frame_restart <= 1'b0;
      frame_mark <= 1'b0;
      frame_sequence <= '0;
    end else begin
      hold <= event_now;
      frame_start <= event_now && (!started || half_full);
      frame_restart <= event_now && started && !half_full;
      frame_mark <= commit_mark && (!started || half_full);
      if (commit_mark) begin
        frame_sequence <= parameter_bits[3:0];
      end
      if (event_now) begin
        started <= 1'b1;
        sample_count <= '0;
        if (started && half_full) begin
          tail_enabled <= 1'b1;
          half_frame <= half_frame + 16'd1;
        end
      end else if (take_sample) begin
        sample_count <= sample_count + INDEX_WIDTH'(2);
      end
    end
  end

  // sample word toward requantization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (emit_free) begin
      sample_valid <= take_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample) begin
      sample_data <= word;
      sample_index <= sample_count;
      sample_tail <= tail_enabled && sample_count < INDEX_WIDTH'(TAIL_SAMPLES);
    end
  end

  // error and slip counts, saturating
  logic slip;

  assign slip = auto_start || (commit_mark && started && !half_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_errors <= '0;
      slip_count <= '0;
    end else begin
      if (packet_error && packet_errors != 16'hffff) begin
        packet_errors <= packet_errors + 16'd1;
      end
      if (slip && slip_count != 16'hffff) begin
        slip_count <= slip_count + 16'd1;
      end
    end
  end

endmodule
