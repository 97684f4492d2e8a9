module cfg_regs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               payload_valid,
  input  logic [3:0]         payload_slot,
  input  logic [23:0]        payload_data,
  input  logic [5:1]         config_commit,
  input  logic               frame_start,
  input  logic [8:0]         register_address,
  output logic [31:0]        register_data,
  output logic               register_known,
  input  logic [31:0]        status_word1,
  input  logic [31:0]        status_word2,
  input  logic [15:0]        slip_count,
  input  logic [15:0]        correction_count,
  input  logic [47:0]        last_correction,
  output logic [4:0]         valid_bits,
  output logic               config_ready,
  output logic               ephemeris_new,
  output logic [5:0][23:0]   ephemeris,
  output logic [1:0][23:0]   search,
  output logic [17:0]        peak_threshold,
  output logic [17:0]        sss_threshold,
  output logic [1:0]         ssb_period,
  output logic [3:0]         gain_phase,
  output logic [13:0]        sss_distance,
  output logic [3:0]         gain_rate,
  output logic [255:0]       sss_reference,
  output logic [23:0]        agc_target
);

  localparam int SLOTS = 16;
  localparam int WIDE_SLOTS = 6;
  localparam logic [2:0] GROUP_EPHEM = 3'd1;
  localparam logic [2:0] GROUP_SEARCH = 3'd2;
  localparam logic [2:0] GROUP_TRACK = 3'd3;
  localparam logic [2:0] GROUP_SSSREF = 3'd4;
  localparam logic [2:0] GROUP_AGC = 3'd5;

  // payload staged until the check word accepts the packet
  logic [SLOTS-1:0] stage_clock;
  logic [WIDE_SLOTS-1:0][23:0] stage_wide;
  logic [SLOTS-1:WIDE_SLOTS][15:0] stage_narrow;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (payload_valid && payload_slot == 4'(slot)),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[slot])
    );

    if (slot < WIDE_SLOTS) begin : g_wide
      logic [23:0] stored;

      always_ff @(posedge stage_clock[slot]) begin
        stored <= payload_data;
      end

      assign stage_wide[slot] = stored;
    end else begin : g_narrow
      logic [15:0] stored;

      always_ff @(posedge stage_clock[slot]) begin
        stored <= payload_data[15:0];
      end

      assign stage_narrow[slot] = stored;
    end
  end

  // shadow registers, one gated group per packet type
  logic [5:1] shadow_clock;
  logic [5:0][23:0] shadow_ephem;
  logic [2:0][23:0] shadow_search;
  logic [1:0][23:0] shadow_track;
  logic [15:0][15:0] shadow_reference;
  logic [23:0] shadow_agc;

  // the gates are open in reset, so that the registers also clear when rst_n is low from power-up and never falls
  for (genvar group = 1; group <= 5; group++) begin : g_shadow
    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (config_commit[group] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clock[group])
    );
  end

  always_ff @(posedge shadow_clock[GROUP_EPHEM] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_ephem <= '0;
    end else begin
      shadow_ephem <= stage_wide[5:0];
    end
  end

  always_ff @(posedge shadow_clock[GROUP_SEARCH] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_search <= '0;
    end else begin
      shadow_search <= stage_wide[2:0];
    end
  end

  always_ff @(posedge shadow_clock[GROUP_TRACK] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_track <= '0;
    end else begin
      shadow_track <= stage_wide[1:0];
    end
  end

  always_ff @(posedge shadow_clock[GROUP_SSSREF] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_reference <= '0;
    end else begin
      for (int word = 0; word < WIDE_SLOTS; word++) begin
        shadow_reference[word] <= stage_wide[word][15:0];
      end
      for (int word = WIDE_SLOTS; word < SLOTS; word++) begin
        shadow_reference[word] <= stage_narrow[word];
      end
    end
  end

  always_ff @(posedge shadow_clock[GROUP_AGC] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_agc <= '0;
    end else begin
      shadow_agc <= stage_wide[0];
    end
  end

  // valid bits, and a new EPHEM group replaces the ephemeris at the next half-frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_bits <= '0;
      ephemeris_new <= 1'b0;
    end else begin
      valid_bits <= valid_bits | config_commit;
      if (config_commit[GROUP_EPHEM]) begin
        ephemeris_new <= 1'b1;
      end else if (frame_start) begin
        ephemeris_new <= 1'b0;
      end
    end
  end

  assign ephemeris = shadow_ephem;
  assign search = shadow_search[1:0];

  // working set, copied at each half-frame start
  logic working_clock;

  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (frame_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (working_clock)
  );

  always_ff @(posedge working_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_ready <= 1'b0;
      peak_threshold <= '0;
      sss_threshold <= '0;
      ssb_period <= '0;
      gain_phase <= '0;
      sss_distance <= '0;
      gain_rate <= '0;
      sss_reference <= '0;
      agc_target <= '0;
    end else begin
      config_ready <= &valid_bits;
      peak_threshold <= shadow_search[2][17:0];
      sss_threshold <= shadow_track[0][17:0];
      ssb_period <= shadow_track[0][19:18];
      gain_phase <= shadow_track[0][23:20];
      sss_distance <= shadow_track[1][13:0];
      gain_rate <= shadow_track[1][17:14];
      sss_reference <= shadow_reference;
      agc_target <= shadow_agc;
    end
  end

  // register map readback, registered here from the parser's address in the cycle of the request, so that
  // the wide select and the wire to the report unit take one cycle each
  logic [31:0] selected_data;
  logic selected_known;

  always_comb begin
    selected_data = '0;
    selected_known = 1'b1;
    casez (register_address)
      9'b0_0000_0???: begin
        if (register_address[2:0] < 3'd6) begin
          selected_data = {8'd0, shadow_ephem[register_address[2:0]]};
        end else begin
          selected_known = 1'b0;
        end
      end
      9'b0_0000_10??: begin
        if (register_address[1:0] != 2'd3) begin
          selected_data = {8'd0, shadow_search[register_address[1:0]]};
        end else begin
          selected_known = 1'b0;
        end
      end
      9'b0_0000_110?: selected_data = {8'd0, shadow_track[register_address[0]]};
      9'b0_0001_????: selected_data = {16'd0, shadow_reference[register_address[3:0]]};
      9'h020:         selected_data = {8'd0, shadow_agc};
      9'h040:         selected_data = status_word1;
      9'h041:         selected_data = status_word2;
      9'h042:         selected_data = {correction_count, slip_count};
      9'h043:         selected_data = last_correction[31:0];
      9'h044:         selected_data = {16'd0, last_correction[47:32]};
      default:        selected_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    register_data <= selected_data;
    register_known <= selected_known;
  end

endmodule
