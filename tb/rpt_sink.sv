module rpt_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rpt_valid,
  input  logic [31:0] rpt_data,
  output logic        rpt_ready
);

  import sync_ref_pkg::*;
  import sync_model_pkg::*;
  import sync_stim_pkg::*;

  // ready pattern: 0 always high, 1 held low, 2 random
  int mode = 0;
  int random_percent = 50;
  prng random = new(64'd29);

  report_packet packets[$];
  report_packet assembling;
  bit have_sequence = 0;
  int last_sequence = 0;
  int first_sequence = -1;

  bit held = 0;
  bit reset_acted = 0;
  logic [31:0] held_data;

  initial
    rpt_ready = 1'b1;

  // the report stream starts afresh after a reset
  function automatic void restart();
    assembling = null;
    have_sequence = 0;
    held = 0;
  endfunction

  function automatic void take(logic [31:0] word);
    if (assembling == null) begin
      int kind;
      int length;
      int serial;
      kind = int'(word[7:0]);
      length = int'(word[15:8]);
      serial = int'(word[31:16]);
      if (!(kind == REPORT_STATUS && length == 2 || kind == REPORT_PEAKS && length == 18 ||
            kind == REPORT_READBACK && length == 3)) begin
        fail($sformatf("report header %08h has type %0d and length %0d", word, kind, length));
        return;
      end
      if (have_sequence && serial != ((last_sequence + 1) & 16'hffff))
        fail($sformatf("report sequence number %0d follows %0d", serial, last_sequence));
      if (!have_sequence && first_sequence < 0)
        first_sequence = serial;
      else if (!have_sequence && serial != first_sequence)
        fail($sformatf("first report after reset has sequence number %0d, the first run had %0d",
                       serial, first_sequence));
      have_sequence = 1;
      last_sequence = serial;
      assembling = new(kind, length, serial);
    end else begin
      assembling.words.push_back(word);
      if (assembling.words.size() == assembling.length) begin
        assembling.arrived = now_cycle;
        packets.push_back(assembling);
        assembling = null;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_acted && rpt_valid)
        fail("rpt_valid high in reset");
      reset_acted = 1;
      held = 0;
    end else begin
      if (held && (!rpt_valid || rpt_data != held_data))
        fail($sformatf("report word %08h changed or vanished before it was taken", held_data));
      held = rpt_valid && !rpt_ready;
      held_data = rpt_data;
      if (rpt_valid && rpt_ready)
        take(rpt_data);
    end
    case (mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= 1'b0;
      default: rpt_ready <= random.below(100) < random_percent;
    endcase
  end

endmodule
