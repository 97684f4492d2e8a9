module buffer_rules
  import sync_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic                          fill_valid,
  input logic                          fill_ready,
  input logic [15:0]                   fill_own,
  input logic [15:0]                   fill_previous,
  input logic [INDEX_WIDTH-1:0]        fill_index,
  input logic                          fill_tail,
  input logic                          fill_half,
  input logic                          round_busy,
  input half_frame_record_t            replay_record,
  input logic [BANKS-1:0]              sram_write,
  input logic [BANKS-1:0]              sram_read,
  input logic [BANKS-1:0][7:0]         sram_address,
  input logic [BANKS-1:0][63:0]        sram_write_data
);

  // a word taken at cycle c is written at the macro edge that ends cycle c + 2 when nothing is in its way
  localparam int FIRST_WRITE = 2;
  localparam int MOST_WAIT = 2;

  typedef struct {
    longint      taken;
    logic        half;
    int          first;
    int          bank;
    logic [7:0]  address;
    logic [63:0] data;
  } write_t;

  write_t expected[$];
  logic [63:0] own_word;
  logic [63:0] tail_word;
  longint cycle = 0;
  int writes = 0;
  int waits[int];
  int errors = 0;

  function automatic int bank_of(logic half, int index);
    return (half ? HALF_BANKS : 0) + index / 2048;
  endfunction

  // a write into the window of the round in progress waits for the round's end, and is timed from there
  function automatic bit in_window(write_t item);
    return item.half == replay_record.half_frame[0] && item.first <= int'(replay_record.window_start) + WINDOW_SAMPLES - 1
           && item.first + 7 >= int'(replay_record.window_start);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      expected.delete();
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (sram_write[bank] && sram_read[bank]) begin
          errors++;
          $display("BUFFER FAIL: cycle %0d: SRAM %0d reads and writes in one cycle", cycle, bank);
        end
        if (sram_write[bank]) begin
          automatic int found = -1;
          foreach (expected[item]) begin
            if (found < 0 && expected[item].bank == bank) begin
              found = item;
            end
          end
          if (found < 0) begin
            errors++;
            $display("BUFFER FAIL: cycle %0d: SRAM %0d written with no word due", cycle, bank);
          end else begin
            automatic write_t due = expected[found];
            automatic int wait_cycles = int'(cycle - due.taken) - FIRST_WRITE;
            expected.delete(found);
            writes++;
            waits[wait_cycles] = waits.exists(wait_cycles) ? waits[wait_cycles] + 1 : 1;
            if (sram_address[bank] != due.address || sram_write_data[bank] != due.data) begin
              errors++;
              $display("BUFFER FAIL: cycle %0d: SRAM %0d written %h at %0d, expected %h at %0d", cycle, bank,
                       sram_write_data[bank], sram_address[bank], due.data, due.address);
            end
            if (wait_cycles < 0 || wait_cycles > MOST_WAIT) begin
              errors++;
              $display("BUFFER FAIL: cycle %0d: SRAM %0d write waited %0d cycles", cycle, bank, wait_cycles);
            end
          end
        end
      end
      foreach (expected[item]) begin
        if (round_busy && in_window(expected[item])) begin
          expected[item].taken = cycle;
        end
        if (cycle - expected[item].taken > FIRST_WRITE + MOST_WAIT) begin
          errors++;
          $display("BUFFER FAIL: cycle %0d: word taken at cycle %0d for SRAM %0d not written", cycle,
                   expected[item].taken, expected[item].bank);
          expected.delete(item);
          break;
        end
      end

      // word assembly, two samples a take
      if (fill_valid && fill_ready) begin
        automatic int part = fill_index[2:1];
        automatic logic [63:0] own_next = own_word;
        automatic logic [63:0] tail_next = tail_word;
        own_next[16 * part +: 16] = fill_own;
        tail_next[16 * part +: 16] = fill_previous;
        own_word <= own_next;
        tail_word <= tail_next;
        if (part == 3) begin
          automatic int first = {fill_index[INDEX_WIDTH-1:3], 3'd0};
          automatic int tail = HALF_FRAME_SAMPLES + first;
          expected.push_back('{cycle, fill_half, first, bank_of(fill_half, first), 8'((first % 2048) / 8), own_next});
          if (fill_tail) begin
            expected.push_back('{cycle, !fill_half, tail, bank_of(!fill_half, tail), 8'((tail % 2048) / 8), tail_next});
          end
        end
      end
    end
  end

  final begin
    $display("buffer rules: %0d writes, waits of 0, 1 and 2 cycles: %0d, %0d, %0d, %0d errors", writes,
             waits.exists(0) ? waits[0] : 0, waits.exists(1) ? waits[1] : 0, waits.exists(2) ? waits[2] : 0, errors);
    if (errors == 0) begin
      $display("BUFFER PASS");
    end
  end

endmodule

bind hfb_ctrl buffer_rules u_buffer_rules (.*);
