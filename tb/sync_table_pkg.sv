// candidate table entry rule: the reference for the table's readbacks and candidates
package sync_table_pkg;

  class cand_table;
    logic [47:0] entry[256];
    // last half-frame count swept, -1 after a clear
    int swept = -1;

    function new();
      clear();
    endfunction

    function void clear();
      for (int a = 0; a < 256; a++)
        entry[a] = 48'h0;
      swept = -1;
    endfunction

    function void update(logic [31:0] word, int doppler_index, int rate_index, int shift,
                         int half_frame, int threshold);
      int sum;
      int offset;
      int pss;
      longint gain;
      longint score;
      logic [47:0] stored;
      logic [6:0] doppler_bits;
      logic [6:0] rate_bits;
      sum = int'(word[17:0]);
      offset = int'(word[26:18]);
      pss = int'(word[28:27]);
      if (sum <= threshold)
        return;
      // The sweep of a half-frame start comes before any peak of that half-frame's replay period. A bench that
      // does not call sweep at each start gets the sweeps up to the peak's half-frame here, so an entry that
      // turns stale at the next start while the period runs is marked only with the next period's first peak.
      if (half_frame > swept)
        for (int count = half_frame - 15 > swept + 1 ? half_frame - 15 : swept + 1; count <= half_frame; count++)
          sweep(count);
      gain = (longint'(sum) << (2 * shift)) >> 6;
      doppler_bits = 7'(doppler_index);
      rate_bits = 7'(rate_index);
      stored = entry[offset >> 1];
      score = longint'(stored[41:18]);
      if (stored[0] && stored[2:1] == 2'(pss) && stored[3] == offset[0] && stored[10:4] == doppler_bits &&
          stored[17:11] == rate_bits) begin
        score = score - (score >> 3) + gain;
        if (score > 24'hffffff)
          score = 24'hffffff;
        stored[41:18] = 24'(score);
        stored[43] = 1'b0;
        stored[47:44] = 4'(half_frame);
      end else if (!stored[0] || stored[43] || 8 * gain > score) begin
        score = 8 * gain;
        if (score > 24'hffffff)
          score = 24'hffffff;
        stored = {4'(half_frame), 1'b0, 1'b0, 24'(score), rate_bits, doppler_bits, offset[0], 2'(pss), 1'b1};
      end
      entry[offset >> 1] = stored;
    endfunction

    // half-frame start with the new half-frame count: every valid entry that no peak has updated for 12
    // half-frames or more turns stale
    function void sweep(int half_frame);
      if (half_frame > swept)
        swept = half_frame;
      for (int a = 0; a < 256; a++)
        if (entry[a][0] && 4'(4'(half_frame) - entry[a][47:44]) >= 4'd12)
          entry[a][43] = 1'b1;
    endfunction

    // best fresh entry that is not stale, lowest index on a tie; -1 for none
    function int best(int half_frame);
      int chosen;
      longint top;
      chosen = -1;
      top = -1;
      for (int a = 0; a < 256; a++) begin
        logic [3:0] age;
        age = 4'(half_frame) - entry[a][47:44];
        if (entry[a][0] && !entry[a][43] && age < 4 && longint'(entry[a][41:18]) > top) begin
          top = longint'(entry[a][41:18]);
          chosen = a;
        end
      end
      return chosen;
    endfunction
  endclass


endpackage
