module fe_driver (
  input  logic        clk,
  output logic        fe_valid,
  output logic [31:0] fe_data,
  input  logic        fe_ready
);

  import sync_stim_pkg::*;

  // words in stream order; a word marked last ends its item (a sample word or a whole packet)
  logic [31:0] stream_words[$];
  bit stream_last[$];
  logic [31:0] urgent_words[$];
  bit urgent_last[$];

  // pacing
  int sample_gap = 8;
  bit random_gaps = 0;
  int random_limit = 12;
  prng random = new(64'd17);
  // gap of each sample word in turn, used instead of sample_gap when not empty
  int gap_pattern[$];
  int pattern_place = 0;

  bit holding = 0;
  bit drop_held = 0;
  bit item_open = 0;
  bit from_urgent = 0;
  bit held_is_packet = 0;
  int wait_cycles = 0;
  longint transfers = 0;

  initial begin
    fe_valid = 1'b0;
    fe_data = 32'h0;
  end

  function automatic void push_word(logic [31:0] word, bit last);
    stream_words.push_back(word);
    stream_last.push_back(last);
  endfunction

  function automatic void push_packet(logic [31:0] words[]);
    foreach (words[k])
      push_word(words[k], k == words.size() - 1);
  endfunction

  function automatic void push_samples(logic [31:0] words[]);
    foreach (words[k])
      push_word(words[k], 1);
  endfunction

  // a packet sent at the next item boundary, ahead of queued samples
  function automatic void push_urgent(logic [31:0] words[]);
    foreach (words[k]) begin
      urgent_words.push_back(words[k]);
      urgent_last.push_back(k == words.size() - 1);
    end
  endfunction

  function automatic int pending();
    return stream_words.size() + urgent_words.size() + (holding ? 1 : 0);
  endfunction

  function automatic void flush();
    stream_words.delete();
    stream_last.delete();
    urgent_words.delete();
    urgent_last.delete();
    item_open = 0;
  endfunction

  // drop the held word as well, as a front end does when it is reset
  function automatic void abandon();
    flush();
    drop_held = 1;
  endfunction

  always @(posedge clk) begin
    bit available;
    if (drop_held) begin
      drop_held = 0;
      holding = 0;
      wait_cycles = 0;
    end else if (fe_valid && fe_ready) begin
      holding = 0;
      transfers++;
      if (random_gaps)
        wait_cycles = random.below(random_limit + 1);
      else if (held_is_packet)
        wait_cycles = 0;
      else if (gap_pattern.size() > 0) begin
        wait_cycles = gap_pattern[pattern_place] - 1;
        pattern_place = (pattern_place + 1) % gap_pattern.size();
      end else
        wait_cycles = sample_gap - 1;
    end
    if (item_open)
      available = from_urgent ? urgent_words.size() > 0 : stream_words.size() > 0;
    else
      available = urgent_words.size() > 0 || stream_words.size() > 0;
    if (!holding) begin
      if (wait_cycles > 0) begin
        wait_cycles--;
        fe_valid <= 1'b0;
      end else if (available) begin
        logic [31:0] word;
        bit last;
        if (!item_open)
          from_urgent = urgent_words.size() > 0;
        if (from_urgent) begin
          word = urgent_words.pop_front();
          last = urgent_last.pop_front();
        end else begin
          word = stream_words.pop_front();
          last = stream_last.pop_front();
        end
        held_is_packet = !last || item_open || word[7:0] == 8'h80;
        item_open = !last;
        holding = 1;
        fe_valid <= 1'b1;
        fe_data <= word;
      end else
        fe_valid <= 1'b0;
    end
  end

endmodule
