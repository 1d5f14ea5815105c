`timescale 1ns/1ps

// The write-back path against its copy with a mutated victim queue, on the same
// random victims, base and fabric ready
module writeback_tb;

  int     seed = 1;
  longint cycles = 1000000;
  bit     flushes = 1'b1;
  longint cycle = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [23:0] push_tile = '0;
  logic [3:0]  push_planes = '0;
  logic [1:0]  push_state = '0;
  logic [26:0] base = 27'h155_0000;
  logic        base_valid = 1'b0;
  logic        drain = 1'b0;
  logic        wb_ready = 1'b0;

  logic [2:0]   original_queued;
  logic         original_empty;
  logic         original_valid;
  logic [26:0]  original_addr;
  logic [63:0]  original_be;
  logic [511:0] original_data;
  logic [2:0]   mutant_queued;
  logic         mutant_empty;
  logic         mutant_valid;
  logic [26:0]  mutant_addr;
  logic [63:0]  mutant_be;
  logic [511:0] mutant_data;

  desc_writeback u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .push        (push),
    .push_tile   (push_tile),
    .push_planes (push_planes),
    .push_state  (push_state),
    .queued      (original_queued),
    .base        (base),
    .base_valid  (base_valid),
    .drain       (drain),
    .empty       (original_empty),
    .wb_valid    (original_valid),
    .wb_ready    (wb_ready),
    .wb_addr     (original_addr),
    .wb_be       (original_be),
    .wb_data     (original_data)
  );

  desc_writeback_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .push        (push),
    .push_tile   (push_tile),
    .push_planes (push_planes),
    .push_state  (push_state),
    .queued      (mutant_queued),
    .base        (base),
    .base_valid  (base_valid),
    .drain       (drain),
    .empty       (mutant_empty),
    .wb_valid    (mutant_valid),
    .wb_ready    (wb_ready),
    .wb_addr     (mutant_addr),
    .wb_be       (mutant_be),
    .wb_data     (mutant_data)
  );

  always #0.5 clk = ~clk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // memory seen through the enabled bytes of each line

  logic [511:0] original_memory [logic [26:0]];
  logic [511:0] mutant_memory [logic [26:0]];
  logic [63:0]  original_written [logic [26:0]];
  logic [63:0]  mutant_written [logic [26:0]];

  function automatic logic [511:0] enabled_bytes(logic [63:0] be, logic [511:0] data);
    logic [511:0] result;
    for (int b = 0; b < 64; b++) begin
      result[8*b +: 8] = be[b] ? data[8*b +: 8] : 8'h00;
    end
    return result;
  endfunction

  function automatic logic [511:0] merge(logic [511:0] old, logic [63:0] be, logic [511:0] data);
    logic [511:0] result;
    result = old;
    for (int b = 0; b < 64; b++) begin
      if (be[b]) begin
        result[8*b +: 8] = data[8*b +: 8];
      end
    end
    return result;
  endfunction

  // Without flushes the lines must also leave in the same order with the same
  // enables; a flush may send a line one cycle earlier in the original, so a
  // later victim of the same line then leaves in a beat of its own.
  typedef struct {
    logic [26:0]  addr;
    logic [63:0]  be;
    logic [511:0] data;
  } line_t;

  line_t  lines_ahead [$];
  longint original_beats = 0;
  longint mutant_beats = 0;

  always @(posedge clk) begin
    if (rst_n && original_valid && wb_ready) begin
      if (!original_memory.exists(original_addr)) begin
        original_memory[original_addr] = '0;
        original_written[original_addr] = '0;
      end
      original_memory[original_addr] = merge(original_memory[original_addr], original_be, original_data);
      original_written[original_addr] |= original_be;
      lines_ahead.push_back('{original_addr, original_be, enabled_bytes(original_be, original_data)});
      original_beats++;
    end
    if (rst_n && mutant_valid && wb_ready) begin
      if (!mutant_memory.exists(mutant_addr)) begin
        mutant_memory[mutant_addr] = '0;
        mutant_written[mutant_addr] = '0;
      end
      mutant_memory[mutant_addr] = merge(mutant_memory[mutant_addr], mutant_be, mutant_data);
      mutant_written[mutant_addr] |= mutant_be;
      mutant_beats++;
      if (!flushes) begin
        if (lines_ahead.size() == 0) begin
          fail($sformatf("mutant line %07h sent ahead of the original's", mutant_addr));
        end else begin
          line_t expected;
          expected = lines_ahead.pop_front();
          if (expected.addr != mutant_addr || expected.be != mutant_be
              || expected.data != enabled_bytes(mutant_be, mutant_data)) begin
            fail($sformatf("line %0d: mutant %07h enables %h, original %07h enables %h",
                           mutant_beats, mutant_addr, mutant_be, expected.addr, expected.be));
          end
        end
      end
    end
  end

  int lines_differing = 0;

  function automatic void compare_memories(string where);
    logic [26:0] addr;
    if (original_memory.size() != mutant_memory.size()) begin
      fail($sformatf("%s: %0d lines written by the original, %0d by the mutant", where,
                     original_memory.size(), mutant_memory.size()));
    end
    if (original_memory.first(addr)) begin
      do begin
        if (!mutant_memory.exists(addr)) begin
          lines_differing++;
          fail($sformatf("%s: line %07h never written by the mutant", where, addr));
        end else if (original_written[addr] != mutant_written[addr]
                     || enabled_bytes(original_written[addr], original_memory[addr])
                        != enabled_bytes(mutant_written[addr], mutant_memory[addr])) begin
          lines_differing++;
          fail($sformatf("%s: line %07h differs, enables %h and %h", where, addr,
                         original_written[addr], mutant_written[addr]));
        end
      end while (original_memory.next(addr));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // the mutated queue's extra entry, and what its take does

  // Beside the mutant's store, a flag for each entry that was also loaded
  // straight into the head, so the entry is a copy of the victim ahead of it.
  bit     copy_flag [4];
  bit     head_copy = 1'b0;
  longint copies_made = 0;
  longint copies_taken = 0;
  logic [29:0] last_taken = '0;

  // Victims taken by one side and not yet by the other. After a flush either
  // side can be ahead, because a line may leave one cycle apart in the two.
  logic [29:0] taken_ahead [$];
  bit          original_ahead = 1'b1;

  function automatic void match_take(bit from_original, logic [29:0] victim);
    string side;
    side = from_original ? "original" : "mutant";
    if (taken_ahead.size() == 0 || original_ahead == from_original) begin
      original_ahead = from_original;
      taken_ahead.push_back(victim);
    end else if (taken_ahead.pop_front() != victim) begin
      fail($sformatf("%s took %07h out of order", side, victim));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      head_copy <= 1'b0;
    end else begin
      if (u_mutant.u_victims.push_store) begin
        copy_flag[u_mutant.u_victims.write_index] <= u_mutant.u_victims.load_head && !u_mutant.u_victims.from_store;
        if (u_mutant.u_victims.load_head && !u_mutant.u_victims.from_store) begin
          copies_made++;
        end
      end
      if (u_mutant.u_victims.load_head) begin
        head_copy <= u_mutant.u_victims.from_store && copy_flag[u_mutant.u_victims.read_index];
      end

      if (u_mutant.u_victims.stored > 3'd4) begin
        fail($sformatf("mutant victim store holds %0d", u_mutant.u_victims.stored));
      end

      if (u_original.victim_take) begin
        match_take(1'b1, u_original.victim);
      end

      // A copy must hit the line that its original went to, with its value
      // already in place, and leave every line as it was.
      if (u_mutant.victim_take && head_copy) begin
        int line;
        copies_taken++;
        line = -1;
        for (int l = 0; l < $size(u_mutant.hit); l++) begin
          if (u_mutant.hit[l]) begin
            line = l;
          end
        end
        if (u_mutant.victim != last_taken) begin
          fail($sformatf("copy %07h taken after %07h", u_mutant.victim, last_taken));
        end
        if (line < 0) begin
          fail($sformatf("copy %07h hit no line", u_mutant.victim));
        end else if (!u_mutant.line_mask[line][u_mutant.victim_index]
                     || u_mutant.line_value[line][u_mutant.victim_index] != u_mutant.victim_value) begin
          fail($sformatf("copy %07h changed line %0d", u_mutant.victim, line));
        end
      end else if (u_mutant.victim_take) begin
        match_take(1'b0, u_mutant.victim);
      end
      if (u_mutant.victim_take) begin
        last_taken <= u_mutant.victim;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // stimulus

  // A few line keys, so lines fill, hit and are evicted often.
  logic [19:0] keys [9];
  longint      stall_left = 0;
  longint      drain_left = 0;
  longint      base_off_left = 0;
  longint      pushes = 0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic idle_until_empty(int limit);
    int waited;
    waited = 0;
    push <= 1'b0;
    drain <= 1'b1;
    wb_ready <= 1'b1;
    base_valid <= 1'b1;
    while (!(original_empty && mutant_empty) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(original_empty && mutant_empty)) begin
      fail($sformatf("not empty %0d cycles into the final flush", limit));
    end
    drain <= 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("flushes=%d", flushes));
    void'($urandom(seed));
    for (int k = 0; k < 9; k++) begin
      keys[k] = 20'($urandom);
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    base_valid <= 1'b1;

    while (cycle < cycles) begin
      @(posedge clk);
      cycle++;

      // The table admits an update only while its victim fits, so a push never
      // finds five victims queued on either side.
      push <= 1'b0;
      if (chance(60) && original_queued < 3'd5 && mutant_queued < 3'd5
          && !(push && (original_queued == 3'd4 || mutant_queued == 3'd4))) begin
        logic [19:0] key;
        key = chance(20) ? 20'($urandom) : keys[$urandom % 9];
        push <= 1'b1;
        push_tile <= {key, 4'($urandom)};
        push_planes <= 4'($urandom);
        push_state <= 2'($urandom);
        pushes++;
      end

      // fabric stalls, long ones now and then
      if (stall_left > 0) begin
        stall_left--;
        wb_ready <= 1'b0;
      end else if (chance(1)) begin
        stall_left = chance(20) ? 200 + $urandom % 2000 : $urandom % 20;
        wb_ready <= 1'b0;
      end else begin
        wb_ready <= chance(80);
      end

      if (base_off_left > 0) begin
        base_off_left--;
        base_valid <= 1'b0;
      end else if (($urandom % 2000) == 0) begin
        base_off_left = 5 + $urandom % 60;
        base_valid <= 1'b0;
      end else begin
        base_valid <= 1'b1;
      end

      if (flushes) begin
        if (drain_left > 0) begin
          drain_left--;
          drain <= 1'b1;
        end else if (($urandom % 500) == 0) begin
          drain_left = 5 + $urandom % 100;
          drain <= 1'b1;
        end else begin
          drain <= 1'b0;
        end
      end
    end

    idle_until_empty(10000);
    compare_memories("end");
    if (lines_ahead.size() != 0 && !flushes) begin
      fail($sformatf("%0d lines of the original never sent by the mutant", lines_ahead.size()));
    end
    if (taken_ahead.size() != 0) begin
      fail($sformatf("%0d victims taken by one side only", taken_ahead.size()));
    end
    if (copies_taken == 0) begin
      fail("the mutant made no copy");
    end

    $display("writeback: %0d cycles, %0d pushes, %0d copies made and %0d taken, %0d lines, %0d of them differing, beats %0d and %0d",
             cycle, pushes, copies_made, copies_taken, original_memory.size(), lines_differing, original_beats, mutant_beats);
    if (errors == 0) begin
      $display("WRITEBACK PASS");
    end else begin
      $display("WRITEBACK FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
