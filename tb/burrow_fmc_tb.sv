`timescale 1ns/1ps

// Top-level testbench of burrow_fmc, checked against the reference model
module burrow_fmc_tb;
  import fmc_ref_model::*;

  // descriptor bases, chosen so that no tile region of a run overlaps them
  localparam bit [26:0] BASE_HIGH = 27'h7F0_0000;
  localparam bit [26:0] BASE_LOW = 27'h7E0_0000;
  localparam bit [26:0] BASE_ALT_A = 27'h555_0000;
  localparam bit [26:0] BASE_ALT_B = 27'h2AA_8000;
  localparam int TILE_TOP = 24'hFB_FFFF;
  localparam int TILE_TOP_SMALL = 24'h0F_FFFF;

  // ---------------------------------------------------------------------------
  // clocks, resets and ports

  real   period_ns = 1.0;
  real   ring_period_ns = 4.0;
  real   ring_phase_ns = 0.3;
  string test_name = "workload";
  int    seed = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  logic         evict_valid [4];
  logic         evict_ready [4];
  logic [23:0]  evict_tile [4];
  logic [3:0]   evict_sector [4];
  logic         evict_last [4];
  logic [31:0]  evict_be [4];
  logic [255:0] evict_data [4];

  logic         fab_valid;
  logic         fab_ready = 1'b0;
  logic [26:0]  fab_addr;
  logic [63:0]  fab_be;
  logic [511:0] fab_data;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic [47:0]  ring_out_data;

  initial begin
    for (int s = 0; s < 4; s++) begin
      evict_valid[s] = 1'b0;
      evict_tile[s] = '0;
      evict_sector[s] = '0;
      evict_last[s] = 1'b0;
      evict_be[s] = '0;
      evict_data[s] = '0;
    end
  end

  burrow_fmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .evict0_valid   (evict_valid[0]),
    .evict0_ready   (evict_ready[0]),
    .evict0_tile    (evict_tile[0]),
    .evict0_sector  (evict_sector[0]),
    .evict0_last    (evict_last[0]),
    .evict0_be      (evict_be[0]),
    .evict0_data    (evict_data[0]),
    .evict1_valid   (evict_valid[1]),
    .evict1_ready   (evict_ready[1]),
    .evict1_tile    (evict_tile[1]),
    .evict1_sector  (evict_sector[1]),
    .evict1_last    (evict_last[1]),
    .evict1_be      (evict_be[1]),
    .evict1_data    (evict_data[1]),
    .evict2_valid   (evict_valid[2]),
    .evict2_ready   (evict_ready[2]),
    .evict2_tile    (evict_tile[2]),
    .evict2_sector  (evict_sector[2]),
    .evict2_last    (evict_last[2]),
    .evict2_be      (evict_be[2]),
    .evict2_data    (evict_data[2]),
    .evict3_valid   (evict_valid[3]),
    .evict3_ready   (evict_ready[3]),
    .evict3_tile    (evict_tile[3]),
    .evict3_sector  (evict_sector[3]),
    .evict3_last    (evict_last[3]),
    .evict3_be      (evict_be[3]),
    .evict3_data    (evict_data[3]),
    .fab_valid      (fab_valid),
    .fab_ready      (fab_ready),
    .fab_addr       (fab_addr),
    .fab_be         (fab_be),
    .fab_data       (fab_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // the simulator adds +period_ns last, so it overrides any earlier value
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = 0.17 + 0.29 * real'(seed % 7);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // bench state

  fmc_ref_model model;
  fmc_rng       rng;
  fmc_rng       fabric_rng;
  fmc_rng       ring_rng;

  longint cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;
  bit     finished = 1'b0;
  bit     reset_checks = 1'b0;
  bit     started = 1'b0;

  typedef struct {
    bit [47:0] flit;
    int        id;
  } ring_item_t;

  // scoreboard, memory image, ring bookkeeping and write queues, kept in a class
  // so that the simulator compiles each check once instead of at every call
  class bench_board;
    fmc_ref_model model;
    fmc_memory    dut_memory;
    int           errors;
    int           error_limit;
    fmc_close     expect_queue [4][$];
    evict_write_t evict_queue [4][$];
    bit [26:0]    allowed_bases[$];
    bit [26:0]    used_bases[$];
    // tiles that two slices closed at once: between slices the order is free
    bit           order_free[bit [23:0]];
    longint       beats;
    longint       beats_in_reset;
    longint       descriptor_words;
    longint       descriptor_beats;
    longint       sectors_seen;
    ring_item_t   ring_send_queue[$];
    ring_item_t   ring_expect_queue[$];
    bit [31:0]    ring_result[int];
    bit           ring_result_ok[int];
    int           ring_next_id;
    longint       ring_flits_out;

    function new(fmc_ref_model reference);
      model = reference;
      dut_memory = new();
      errors = 0;
      error_limit = 30;
      beats = 0;
      beats_in_reset = 0;
      descriptor_words = 0;
      descriptor_beats = 0;
      sectors_seen = 0;
      ring_next_id = 0;
      ring_flits_out = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR %0.3f ns: %s", $realtime, message);
      end
      if (errors == error_limit) begin
        $display("further errors are not printed");
      end
    endfunction

    function void note(string message);
      $display("%0.3f ns: %s", $realtime, message);
    endfunction

    function void take_closes();
      while (model.new_closes.size() > 0) begin
        fmc_close c;
        c = model.new_closes.pop_front();
        expect_queue[c.slice].push_back(c);
      end
    endfunction

    function void push_write(int slice, bit [23:0] tile, int sector, bit [31:0] be,
                                       bit [255:0] data, bit last);
      evict_write_t write;
      write.tile = tile;
      write.sector = 4'(sector);
      write.be = be;
      write.data = data;
      write.last = last;
      evict_queue[slice].push_back(write);
    endfunction

    function bit base_in(bit [26:0] line, bit [26:0] bases[$], output bit [26:0] base);
      base = '0;
      foreach (bases[i]) begin
        if (line >= bases[i] && line - bases[i] < 27'h10_0000) begin
          base = bases[i];
          return 1;
        end
      end
      return 0;
    endfunction

    function void add_base(bit [26:0] base);
      bit [26:0] found;
      if (!base_in(base, used_bases, found) || found != base) begin
        used_bases.push_back(base);
      end
      foreach (allowed_bases[i]) begin
        if (allowed_bases[i] == base) begin
          return;
        end
      end
      allowed_bases.push_back(base);
    endfunction

    function int expected_total();
      int total;
      total = 0;
      for (int s = 0; s < 4; s++) begin
        total += expect_queue[s].size();
      end
      return total;
    endfunction

    // A close of a flush may be written in any order among the flush's closes, but
    // each close is written whole before the next one starts.
    function int flush_candidate(int slice, bit [23:0] tile);
      int found;
      int i;
      found = -1;
      i = 0;
      while (found < 0 && i < expect_queue[slice].size() && expect_queue[slice][i].flush_group) begin
        if (expect_queue[slice][i].tile == tile) begin
          found = i;
        end
        i++;
      end
      return found;
    endfunction

    // returns the sector count of the close that the sector belongs to, or 0
    function int check_sector(bit [23:0] tile, int sector, bit [255:0] data);
      fmc_close c;
      int slice;
      int pick;
      bit exact;

      // two slices may close one tile at once, so prefer the head that matches exactly
      slice = -1;
      exact = 0;
      for (int s = 0; s < 4; s++) begin
        if (!exact && expect_queue[s].size() > 0) begin
          c = expect_queue[s][0];
          pick = 0;
          if (c.tile != tile && c.next_sector == 0 && c.flush_group) begin
            pick = flush_candidate(s, tile);
          end
          if (pick >= 0) begin
            c = expect_queue[s][pick];
            if (c.tile == tile) begin
              if (c.next_sector == sector && c.sector_data[sector] == data) begin
                exact = 1;
                slice = s;
                if (pick > 0) begin
                  expect_queue[s].delete(pick);
                  expect_queue[s].push_front(c);
                end
              end else if (slice < 0) begin
                slice = s;
                if (pick > 0) begin
                  expect_queue[s].delete(pick);
                  expect_queue[s].push_front(c);
                end
              end
            end
          end
        end
      end

      if (slice < 0) begin
        fail($sformatf("unexpected sector write: tile %06h sector %0d", tile, sector));
        for (int s = 0; s < 4; s++) begin
          if (expect_queue[s].size() > 0) begin
            note($sformatf("  slice %0d waits for tile %06h sector %0d", s, expect_queue[s][0].tile,
                           expect_queue[s][0].next_sector));
          end
        end
        return 0;
      end

      c = expect_queue[slice][0];
      if (sector != c.next_sector) begin
        fail($sformatf("slice %0d tile %06h: sector %0d written, sector %0d expected (close with %0d planes, state %0d)",
                       slice, tile, sector, c.next_sector, c.planes, c.state));
      end else if (data != c.sector_data[sector]) begin
        fail($sformatf("slice %0d tile %06h sector %0d: data %h, expected %h", slice, tile, sector, data,
                       c.sector_data[sector]));
      end
      c.next_sector = sector + 1;
      if (c.next_sector >= c.sector_count()) begin
        void'(expect_queue[slice].pop_front());
      end
      return c.sector_count();
    endfunction

    function void check_descriptor_word(bit [26:0] base, bit [26:0] line, int group,
                                                  bit [31:0] value);
      bit [23:0] tile;
      tile = {20'(line - base), 4'(group)};
      if (value[31:8] != tile || value[7:6] != 0 || value[5:4] == 0 || value[3:0] > 8) begin
        fail($sformatf("descriptor write-back of tile %06h at line %07h: malformed value %08h", tile, line, value));
      end else if (!model.history_has(tile, value)) begin
        fail($sformatf("descriptor write-back of tile %06h: value %08h was never produced", tile, value));
      end
      descriptor_words++;
    endfunction

    function void check_beat(bit [26:0] line, bit [63:0] be, bit [511:0] data);
      bit [26:0] base;
      bit [31:0] half_be;
      int sector;
      int count;
      beats++;
      if (be == 0) begin
        fail($sformatf("fabric beat to line %07h with no byte enabled", line));
        return;
      end

      if (base_in(line, allowed_bases, base)) begin
        descriptor_beats++;
        for (int g = 0; g < 16; g++) begin
          if (be[4*g +: 4] == 4'hF) begin
            check_descriptor_word(base, line, g, data[32*g +: 32]);
          end else if (be[4*g +: 4] != 0) begin
            fail($sformatf("descriptor line %07h: partial word enable %h", line, be[4*g +: 4]));
          end
        end
      end else begin
        for (int half = 0; half < 2; half++) begin
          half_be = be[32*half +: 32];
          if (half_be == 0) begin
            continue;
          end
          if (half_be != '1) begin
            fail($sformatf("line %07h half %0d: partial sector enable %h", line, half, half_be));
          end
          sectors_seen++;
          sector = 2 * int'(line[2:0]) + half;
          count = check_sector(line[26:3], sector, data[256*half +: 256]);
          if (half == 0 && be[63:32] == 0 && sector + 1 < count) begin
            fail($sformatf("tile %06h: sector %0d sent alone although sector %0d follows in its close",
                           line[26:3], sector, sector + 1));
          end
        end
      end
      dut_memory.write(line, be, data);
    endfunction

    // Pending sectors of a cut-short close may or may not have reached memory.
    function void drop_expectations();
      for (int s = 0; s < 4; s++) begin
        while (expect_queue[s].size() > 0) begin
          fmc_close c;
          c = expect_queue[s].pop_front();
          for (int k = c.next_sector; k < c.sector_count(); k++) begin
            model.mark_sector_uncertain(c.tile, k);
          end
        end
      end
    endfunction

    // both images, line by line; descriptor words of an older epoch need only be plausible
    function void compare_images(string where);
      bit [26:0] lines[$];
      bit [26:0] base;
      bit [23:0] tile;
      bit [3:0]  model_written;
      bit [3:0]  dut_written;
      bit [31:0] model_word;
      bit [31:0] dut_word;
      int        mismatches;
      int        compared;

      mismatches = 0;
      compared = 0;
      foreach (model.memory.line_written[line]) begin
        lines.push_back(line);
      end
      foreach (dut_memory.line_written[line]) begin
        if (!model.memory.line_written.exists(line)) begin
          lines.push_back(line);
        end
      end

      foreach (lines[i]) begin
        bit [26:0] line;
        line = lines[i];
        if (base_in(line, used_bases, base)) begin
          for (int g = 0; g < 16; g++) begin
            tile = {20'(line - base), 4'(g)};
            model_written = model.memory.word_written(line, g);
            dut_written = dut_memory.word_written(line, g);
            void'(model.memory.read_word(line, g, model_word));
            void'(dut_memory.read_word(line, g, dut_word));
            if (model.desc_word_certain(line, 4'(g)) && !order_free.exists(tile)) begin
              compared++;
              if (model_written != dut_written || (model_written != 0 && model_word != dut_word)) begin
                mismatches++;
                if (mismatches <= 8) begin
                  fail($sformatf("%s: descriptor of tile %06h at line %07h: memory %08h (bytes %h), model %08h (bytes %h)",
                                 where, tile, line, dut_word, dut_written, model_word, model_written));
                end
              end
            end else if (dut_written == 4'hF && !model.history_has(tile, dut_word)) begin
              mismatches++;
              fail($sformatf("%s: descriptor of tile %06h holds %08h, never produced", where, tile, dut_word));
            end
          end
        end else begin
          for (int half = 0; half < 2; half++) begin
            if (model.sector_uncertain.exists({line, 1'(half)}) || order_free.exists(line[26:3])) begin
              continue;
            end
            compared++;
            if (model.memory.sector_written(line, half) != dut_memory.sector_written(line, half)
                || model.memory.sector_data(line, half) != dut_memory.sector_data(line, half)) begin
              mismatches++;
              if (mismatches <= 8) begin
                fail($sformatf("%s: tile %06h sector %0d differs: memory %h (enables %h), model %h (enables %h)",
                               where, line[26:3], 2 * int'(line[2:0]) + half,
                               dut_memory.sector_data(line, half), dut_memory.sector_written(line, half),
                               model.memory.sector_data(line, half), model.memory.sector_written(line, half)));
              end
            end
          end
        end
      end
      note($sformatf("%s: memory image compared, %0d lines, %0d sectors and words, %0d differences",
                     where, lines.size(), compared, mismatches));
    endfunction

    function void check_ring_out(bit [47:0] flit);
      ring_item_t head;
      bit [1:0] kind;
      bit [7:0] address;
      bit [47:0] expected;
      ring_flits_out++;
      if (ring_expect_queue.size() == 0) begin
        fail($sformatf("unexpected ring flit %012h", flit));
        return;
      end
      head = ring_expect_queue.pop_front();
      kind = head.flit[47:46];
      address = head.flit[39:32];
      if (head.id >= 0) begin
        if (flit[47:46] != (kind | 2'b10) || flit[39:32] != address) begin
          fail($sformatf("ring response %012h does not answer request %012h", flit, head.flit));
          ring_result[head.id] = '0;
          ring_result_ok[head.id] = 0;
          return;
        end
        if (flit[40] != !model.regs.mapped(address)) begin
          fail($sformatf("ring response %012h: unmapped bit wrong for address %02h", flit, address));
        end
        if (kind == FLIT_WRITE && flit[31:0] != head.flit[31:0]) begin
          fail($sformatf("write response %012h does not return the written data %08h", flit, head.flit[31:0]));
        end
        ring_result[head.id] = flit[31:0];
        ring_result_ok[head.id] = 1;
      end else begin
        expected = head.flit;
        if (!expected[47]) begin
          expected[45:40] = expected[45:40] - 6'd1;
        end
        if (flit != expected) begin
          fail($sformatf("ring flit %012h passed as %012h, expected %012h", head.flit, flit, expected));
        end
      end
    endfunction

    function int ring_issue(bit [1:0] kind, bit [7:0] address, bit [31:0] data);
      ring_item_t item;
      item.id = ring_next_id;
      ring_next_id++;
      item.flit = make_flit(kind, 6'd0, address, data);
      ring_send_queue.push_back(item);
      return item.id;
    endfunction

    // a request that times out counts as answered, with ok clear
    function bit ring_answered(int id, int waited);
      if (ring_result_ok.exists(id)) begin
        return 1;
      end
      if (waited > 4000) begin
        fail($sformatf("ring request %0d got no response", id));
        ring_result[id] = '0;
        ring_result_ok[id] = 0;
        return 1;
      end
      return 0;
    endfunction

    function void ring_take(int id, output bit [31:0] data, output bit ok);
      data = ring_result[id];
      ok = ring_result_ok[id];
      ring_result.delete(id);
      ring_result_ok.delete(id);
    endfunction

    function void check_register_value(bit [7:0] address, bit [31:0] value);
      bit [31:0] expected;
      bit [31:0] mask;
      model.expected_read(address, expected, mask);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
      end
    endfunction
  endclass

  bench_board board;

  function automatic void fail(string message);
    board.fail(message);
  endfunction

  function automatic void note(string message);
    board.note(message);
  endfunction

  function automatic void take_closes();
    board.take_closes();
  endfunction

  function automatic void push_write(int slice, bit [23:0] tile, int sector, bit [31:0] be,
                                     bit [255:0] data, bit last);
    board.push_write(slice, tile, sector, be, data, last);
  endfunction

  function automatic void add_base(bit [26:0] base);
    board.add_base(base);
  endfunction

  function automatic int expected_total();
    return board.expected_total();
  endfunction

  function automatic void drop_expectations();
    board.drop_expectations();
  endfunction

  function automatic void compare_images(string where);
    board.compare_images(where);
  endfunction

  function automatic int ring_issue(bit [1:0] kind, bit [7:0] address, bit [31:0] data);
    return board.ring_issue(kind, address, data);
  endfunction

  initial begin
    model = new();
    board = new(model);
    rng = new(longint'(seed));
    fabric_rng = new(longint'(seed) + 1000);
    ring_rng = new(longint'(seed) + 2000);
  end



  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // tile streams

  class tile_plan;
    bit [23:0]    tile;
    evict_write_t writes[$];
  endclass

  class stream_generator;
    fmc_rng     rng;
    int         slice;
    int         tiles_left;
    int         active_target;
    int         min_planes;
    int         max_planes;
    bit         mask_only;
    bit         fewest_writes;
    bit         partition;
    int         drop_percent;
    int         empty_close_percent;
    int         dead_plane_percent;
    int         kill_percent;
    int         partial_percent;
    int         pow2_percent;
    bit [10:0]  index_mask;
    int         tile_low;
    int         tile_high;
    bit         sequential;
    int         skip_percent;
    int         sequence_next;
    tile_plan   active[$];
    bit         used_tiles[bit [23:0]];
    int         generated;

    function new(fmc_rng source, int slice_index, int tile_count);
      rng = source;
      slice = slice_index;
      tiles_left = tile_count;
      active_target = 4;
      min_planes = 1;
      max_planes = 4;
      mask_only = 0;
      fewest_writes = 0;
      partition = 1;
      drop_percent = 0;
      empty_close_percent = 0;
      dead_plane_percent = 5;
      kill_percent = 10;
      partial_percent = 20;
      pow2_percent = 0;
      index_mask = '1;
      tile_low = 0;
      tile_high = TILE_TOP;
      sequential = 0;
      skip_percent = 20;
      sequence_next = 0;
      generated = 0;
    endfunction

    function bit index_active(bit [10:0] index);
      foreach (active[i]) begin
        if (active[i].tile[10:0] == index) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit tile_active(bit [23:0] tile);
      foreach (active[i]) begin
        if (active[i].tile == tile) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // in order with a few tiles skipped, or scattered
    function bit [23:0] next_tile();
      bit [23:0] tile;
      if (sequential) begin
        sequence_next += rng.chance(skip_percent) ? 2 : 1;
        tile = 24'(tile_low + 4 * sequence_next + slice);
        return tile;
      end
      tile = 24'(rng.range(tile_low, tile_high));
      tile[10:0] &= index_mask;
      if (partition) begin
        tile[1:0] = 2'(slice);
      end
      return tile;
    endfunction

    // distinct tiles, and no two open tiles of the slice on one table entry
    function bit [23:0] pick_tile();
      bit [23:0] tile;
      int attempts;
      attempts = 0;
      tile = next_tile();
      while (attempts < 200 && (used_tiles.exists(tile) || index_active(tile[10:0]))) begin
        tile = next_tile();
        attempts++;
      end
      used_tiles[tile] = 1;
      return tile;
    endfunction

    function void shuffle(ref evict_write_t writes[$]);
      evict_write_t swap;
      int j;
      for (int i = writes.size() - 1; i > 0; i--) begin
        j = rng.range(0, i);
        swap = writes[i];
        writes[i] = writes[j];
        writes[j] = swap;
      end
    endfunction

    // 0 to count - 1 in random order, drawn as shuffle draws
    function void permutation(int count, ref int order[$]);
      int swap;
      int j;
      order.delete();
      for (int n = 0; n < count; n++) begin
        order.push_back(n);
      end
      for (int i = count - 1; i > 0; i--) begin
        j = rng.range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    endfunction

    function bit [31:0] random_be(int percent);
      bit [31:0] be;
      be = '0;
      while (be == 0) begin
        for (int k = 0; k < 32; k++) begin
          be[k] = rng.chance(percent);
        end
      end
      return be;
    endfunction

    function bit [255:0] mask_data(int planes[$]);
      bit [255:0] data;
      for (int n = 0; n < 64; n++) begin
        if (planes.size() == 0 || rng.chance(8)) begin
          data[4*n +: 4] = 4'(rng.range(8, 15));
        end else begin
          data[4*n +: 4] = 4'(planes[rng.range(0, planes.size() - 1)]);
        end
      end
      return data;
    endfunction

    // Six planes hold 1, 2, 4, 8, 16 and 32 samples (count_shift 0 to 5), or one plane
    // holds all 64 (count_shift 6), so that any count bit stuck at either value changes
    // which planes are live.
    function bit [255:0] pow2_mask(int plane_shift, int count_shift, output int planes[$]);
      bit [255:0] mask;
      int order[$];
      int position;
      int plane;
      planes.delete();
      if (count_shift >= 6) begin
        planes.push_back(plane_shift % 8);
        return {64{4'(plane_shift % 8)}};
      end
      permutation(64, order);
      mask = '1;
      position = 0;
      for (int k = 0; k < 6; k++) begin
        plane = (k + plane_shift) % 8;
        planes.push_back(plane);
        for (int n = 0; n < (1 << ((k + count_shift) % 6)); n++) begin
          mask[4*order[position] +: 4] = 4'(plane);
          position++;
        end
      end
      return mask;
    endfunction

    function tile_plan build(bit [23:0] tile);
      tile_plan plan;
      evict_write_t write;
      int planes[$];
      int order[$];
      int plane_total;
      int mask_writes;
      bit [31:0] first_be;

      plan = new();
      plan.tile = tile;
      write.tile = tile;
      write.last = 0;

      if (mask_only) begin
        write.sector = 0;
        write.be = '1;
        write.data = mask_data(planes);
        write.last = 1;
        plan.writes.push_back(write);
        return plan;
      end

      // one whole mask write naming two planes, and one whole write to each plane
      if (fewest_writes) begin
        permutation(8, order);
        planes.push_back(order[0]);
        planes.push_back(order[1]);
        write.sector = 0;
        write.be = '1;
        write.data = mask_data(planes);
        write.data[3:0] = 4'(order[0]);
        write.data[7:4] = 4'(order[1]);
        plan.writes.push_back(write);
        foreach (planes[i]) begin
          write.sector = 4'(1 + planes[i]);
          write.data = rng.sector_data();
          plan.writes.push_back(write);
        end
        shuffle(plan.writes);
        plan.writes[plan.writes.size() - 1].last = 1;
        return plan;
      end

      permutation(8, order);
      if (rng.chance(pow2_percent)) begin
        write.sector = 0;
        write.be = '1;
        write.data = pow2_mask(rng.range(0, 7), rng.range(0, 6), planes);
        plan.writes.push_back(write);
        plane_total = planes.size();
        order = planes;
        for (int p = 0; p < 8; p++) begin
          if (!(p inside {planes})) begin
            order.push_back(p);
          end
        end
      end else begin
        plane_total = rng.range(min_planes, max_planes);
        for (int i = 0; i < plane_total; i++) begin
          planes.push_back(order[i]);
        end
        mask_writes = rng.range(1, 3);
        for (int m = 0; m < mask_writes; m++) begin
          write.sector = 0;
          write.be = (m == 0) ? random_be(85) : random_be(40);
          write.data = mask_data(planes);
          plan.writes.push_back(write);
        end
      end

      if (rng.chance(dead_plane_percent) && plane_total < 8) begin
        write.sector = 4'(1 + order[plane_total]);
        write.be = '1;
        write.data = rng.sector_data();
        plan.writes.push_back(write);
      end

      // some planes keep unwritten bytes, which must leave as zeros
      foreach (planes[i]) begin
        write.sector = 4'(1 + planes[i]);
        write.data = rng.sector_data();
        if (rng.chance(50)) begin
          write.be = rng.chance(partial_percent) ? random_be(70) : '1;
          plan.writes.push_back(write);
        end else begin
          first_be = random_be(50);
          write.be = first_be;
          plan.writes.push_back(write);
          write.data = rng.sector_data();
          write.be = rng.chance(partial_percent) ? random_be(50) : ~first_be | random_be(20);
          plan.writes.push_back(write);
        end
      end

      shuffle(plan.writes);

      // a late full mask write that leaves one of the planes with no sample
      if (plane_total > 1 && rng.chance(kill_percent)) begin
        planes.delete(rng.range(0, plane_total - 1));
        write.sector = 0;
        write.be = '1;
        write.data = mask_data(planes);
        plan.writes.push_back(write);
      end
      if (rng.chance(empty_close_percent)) begin
        write.sector = 4'(rng.range(0, 8));
        write.be = '0;
        write.data = rng.sector_data();
        write.last = 1;
        plan.writes.push_back(write);
      end else begin
        plan.writes[plan.writes.size() - 1].last = 1;
      end
      return plan;
    endfunction

    // writes that the slice must drop and count
    function evict_write_t drop_write();
      evict_write_t write;
      bit [23:0] fresh;
      write.data = rng.sector_data();
      write.last = rng.chance(50);
      write.be = random_be(50);
      if (active.size() > 0 && rng.chance(60)) begin
        write.tile = active[rng.range(0, active.size() - 1)].tile;
      end else begin
        fresh = 24'(rng.range(tile_low, tile_high));
        if (partition) begin
          fresh[1:0] = 2'(slice);
        end
        while (used_tiles.exists(fresh) || tile_active(fresh)) begin
          fresh = fresh + 24'd4;
        end
        write.tile = fresh;
      end
      case (rng.range(0, 2))
        0: write.sector = 4'(rng.range(9, 15));
        1: begin
          write.sector = 4'(rng.range(0, 8));
          write.be = '0;
          write.last = 0;
        end
        default: begin
          write.sector = 4'(rng.range(0, 8));
          write.be = '0;
          if (tile_active(write.tile)) begin
            write.last = 0;
          end
        end
      endcase
      return write;
    endfunction

    function bit next(output evict_write_t write);
      int pick;
      while (active.size() < active_target && tiles_left > 0) begin
        active.push_back(build(pick_tile()));
        tiles_left--;
        generated++;
      end
      if (active.size() == 0) begin
        return 0;
      end
      if (drop_percent > 0 && rng.chance(drop_percent)) begin
        write = drop_write();
        return 1;
      end
      pick = rng.range(0, active.size() - 1);
      write = active[pick].writes.pop_front();
      if (active[pick].writes.size() == 0) begin
        active.delete(pick);
      end
      return 1;
    endfunction

    function bit done();
      return tiles_left == 0 && active.size() == 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // eviction drivers

  stream_generator generators [4];
  evict_write_t    evict_current [4];
  bit              evict_hold [4];
  bit              idle_random = 1'b0;
  bit              measuring = 1'b0;
  longint          accept_count [4];
  longint          first_accept [4];
  longint          last_accept [4];
  longint          total_accepts = 0;
  longint          accepts_in_ring_reset = 0;

  // write of flush_edge_write
  bit              edge_write_armed = 1'b0;
  evict_write_t    edge_write;

  initial begin
    for (int s = 0; s < 4; s++) begin
      generators[s] = null;
      evict_hold[s] = 0;
      accept_count[s] = 0;
      first_accept[s] = -1;
      last_accept[s] = -1;
    end
  end


  // The top raises cfg_flush one cycle before slice 0 first samples it high, so
  // a write raised at the falling edge of that cycle is taken at exactly the
  // edge where the slice first reads it. That write is all the falling edge does.
  always @(posedge clk or negedge clk) begin
    if (!clk) begin
`ifdef SLICE_PORTS
      if (edge_write_armed && dut.u_slice0.cfg_flush === 1'b1) begin
        edge_write_armed = 1'b0;
        evict_current[0] = edge_write;
        evict_valid[0] <= 1'b1;
        evict_tile[0] <= edge_write.tile;
        evict_sector[0] <= edge_write.sector;
        evict_last[0] <= edge_write.last;
        evict_be[0] <= edge_write.be;
        evict_data[0] <= edge_write.data;
      end
`endif
    end else begin
      for (int s = 0; s < 4; s++) begin
        bit busy;
        evict_write_t write;
        busy = evict_valid[s];

        if (evict_valid[s] && evict_ready[s]) begin
          if (!rst_n) begin
            fail($sformatf("slice %0d accepted a write while rst_n was low", s));
          end
          model.accept(s, evict_current[s]);
          take_closes();
          if (measuring) begin
            if (first_accept[s] < 0) begin
              first_accept[s] = cycle;
            end
            last_accept[s] = cycle;
            accept_count[s]++;
          end
          total_accepts++;
          if (!ring_rst_n) begin
            accepts_in_ring_reset++;
          end
          last_progress = cycle;
          busy = 0;
        end

        if (!busy) begin
          if (board.evict_queue[s].size() == 0 && generators[s] != null && !evict_hold[s]) begin
            if (generators[s].next(write)) begin
              board.evict_queue[s].push_back(write);
            end
          end
          if (board.evict_queue[s].size() > 0 && !evict_hold[s]) begin
            evict_current[s] = board.evict_queue[s].pop_front();
            evict_valid[s] <= 1'b1;
            evict_tile[s] <= evict_current[s].tile;
            evict_sector[s] <= evict_current[s].sector;
            evict_last[s] <= evict_current[s].last;
            evict_be[s] <= evict_current[s].be;
            evict_data[s] <= evict_current[s].data;
          end else begin
            evict_valid[s] <= 1'b0;
            if (idle_random) begin
              evict_tile[s] <= 24'(rng.word());
              evict_sector[s] <= 4'(rng.word());
              evict_last[s] <= 1'(rng.word());
              evict_be[s] <= rng.word();
              evict_data[s] <= rng.sector_data();
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // sector store writes

  // Every accepted write to sectors 0 to 8 with a byte enabled is written to
  // the store once at most (a later write to the same row may replace it while
  // it waits), and nothing else is. So from a core reset on, no lane of a
  // slice may write its macro more often than the slice took such writes.
  localparam int STORE_SECTORS = 9;

  string  store_lane_path [4][4];
  bit     store_lanes_found = 1'b0;
  bit     store_armed = 1'b0;
  bit     store_lane_failed [4][4];
  longint store_takes [4];
  longint store_takes_at_release [4];
  longint store_writes_at_release [4][4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      store_takes[s] = 0;
      store_takes_at_release[s] = 0;
      for (int l = 0; l < 4; l++) begin
        store_lane_path[s][l] = "";
        store_lane_failed[s][l] = 1'b0;
        store_writes_at_release[s][l] = 0;
      end
    end
  end

  // digit after the first occurrence of key in path, else -1
  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        byte c = path[i + key.len()];
        return (c >= "0" && c <= "9") ? int'(c - "0") : -1;
      end
    end
    return -1;
  endfunction

  // The table's macros are the same model, so store lanes are told by their path.
  function automatic void find_store_lanes();
    string path;
    int    found;
    found = 0;
    if (fakeram_256x64_writes::count.first(path)) begin
      do begin
        int s;
        int l;
        s = digit_after(path, "u_slice");
        l = digit_after(path, "g_lane[");
        if (s >= 0 && s < 4 && l >= 0 && l < 4) begin
          if (store_lane_path[s][l] != "") begin
            fail($sformatf("store lane %0d of slice %0d found twice: %s and %s", l, s, store_lane_path[s][l], path));
          end
          store_lane_path[s][l] = path;
          found++;
        end
      end while (fakeram_256x64_writes::count.next(path));
    end
    if (found != 16) begin
      fail($sformatf("%0d store macros found among the SRAM models, 16 expected", found));
    end
    store_lanes_found = 1'b1;
  endfunction

  function automatic longint lane_writes(int s, int l);
    return fakeram_256x64_writes::count[store_lane_path[s][l]];
  endfunction

  function automatic string store_summary();
    string text;
    text = "store writes since reset, taken and most of a lane:";
    for (int s = 0; s < 4; s++) begin
      longint most;
      most = 0;
      for (int l = 0; l < 4; l++) begin
        if (lane_writes(s, l) - store_writes_at_release[s][l] > most) begin
          most = lane_writes(s, l) - store_writes_at_release[s][l];
        end
      end
      text = {text, $sformatf(" slice %0d %0d/%0d", s, store_takes[s] - store_takes_at_release[s], most)};
    end
    return text;
  endfunction

  always @(posedge clk) begin
    if (!store_lanes_found) begin
      find_store_lanes();
    end
    for (int s = 0; s < 4; s++) begin
      if (evict_valid[s] && evict_ready[s] && evict_sector[s] < STORE_SECTORS && evict_be[s] != '0) begin
        store_takes[s]++;
      end
    end
    if (!rst_n) begin
      store_armed = 1'b0;
    end else if (!store_armed) begin
      store_armed = 1'b1;
      for (int s = 0; s < 4; s++) begin
        store_takes_at_release[s] = store_takes[s];
        for (int l = 0; l < 4; l++) begin
          store_writes_at_release[s][l] = lane_writes(s, l);
        end
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 4; l++) begin
          longint writes;
          longint takes;
          writes = lane_writes(s, l) - store_writes_at_release[s][l];
          takes = store_takes[s] - store_takes_at_release[s];
          if (writes > takes && !store_lane_failed[s][l]) begin
            store_lane_failed[s][l] = 1'b1;
            fail($sformatf("slice %0d store lane %0d: %0d macro writes since reset for %0d writes taken",
                           s, l, writes, takes));
          end
        end
      end
    end
  end

  function automatic bit drivers_idle();
    for (int s = 0; s < 4; s++) begin
      if (evict_valid[s] || board.evict_queue[s].size() > 0) begin
        return 0;
      end
      if (generators[s] != null && !evict_hold[s]) begin
        if (!generators[s].done()) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction


  // ---------------------------------------------------------------------------
  // fabric scoreboard

  int        fab_ready_percent = 100;








  // outputs mean nothing before the first reset has acted
  always @(posedge clk) begin
    if (reset_checks && fab_valid && fab_ready) begin
      if (!rst_n) begin
        board.beats_in_reset++;
        fail("fabric beat while rst_n was low");
      end
      board.check_beat(fab_addr, fab_be, fab_data);
      last_progress = cycle;
    end
    fab_ready <= fabric_rng.chance(fab_ready_percent);
  end




  // ---------------------------------------------------------------------------
  // register ring


  ring_item_t ring_current;
  int         ring_out_ready_percent = 100;
  bit         ring_drop_current = 1'b0;

  always @(posedge ring_clk) begin
    bit busy;
    busy = ring_in_valid;
    if (ring_in_valid && ring_in_ready) begin
      if (!ring_rst_n) begin
        fail("ring_in accepted a flit while ring_rst_n was low");
      end
      if (!ring_drop_current) begin
        board.ring_expect_queue.push_back(ring_current);
      end
      busy = 0;
    end
    if (ring_drop_current) begin
      busy = 0;
      ring_drop_current = 0;
    end
    if (!busy) begin
      if (board.ring_send_queue.size() > 0 && ring_rst_n) begin
        ring_current = board.ring_send_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_current.flit;
      end else begin
        ring_in_valid <= 1'b0;
        if (idle_random) begin
          ring_in_data <= {ring_rng.word(), 16'(ring_rng.word())};
        end
      end
    end
  end


  always @(posedge ring_clk) begin
    if (reset_checks && ring_out_valid && ring_out_ready) begin
      if (!ring_rst_n) begin
        fail("ring_out sent a flit while ring_rst_n was low");
      end
      board.check_ring_out(ring_out_data);
    end
    ring_out_ready <= ring_rng.chance(ring_out_ready_percent);
  end

  // flits in flight are lost in a ring reset, and the waiting requests give up
  function automatic void ring_abort();
    foreach (board.ring_expect_queue[i]) begin
      if (board.ring_expect_queue[i].id >= 0) begin
        board.ring_result[board.ring_expect_queue[i].id] = '0;
        board.ring_result_ok[board.ring_expect_queue[i].id] = 0;
      end
    end
    foreach (board.ring_send_queue[i]) begin
      if (board.ring_send_queue[i].id >= 0) begin
        board.ring_result[board.ring_send_queue[i].id] = '0;
        board.ring_result_ok[board.ring_send_queue[i].id] = 0;
      end
    end
    if (ring_in_valid && ring_current.id >= 0) begin
      board.ring_result[ring_current.id] = '0;
      board.ring_result_ok[ring_current.id] = 0;
    end
    board.ring_expect_queue.delete();
    board.ring_send_queue.delete();
    ring_drop_current = 1;
  endfunction


  task automatic ring_wait(int id, output bit [31:0] data, output bit ok);
    int waited;
    waited = 0;
    while (!board.ring_answered(id, waited)) begin
      @(posedge ring_clk);
      waited++;
    end
    board.ring_take(id, data, ok);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    bit ok;
    ring_wait(ring_issue(FLIT_READ, address, '0), data, ok);
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] echo;
    bit ok;
    // the core may use a new base before the write response comes back
    if (address == REG_DESC_BASE) begin
      add_base(data[26:0]);
    end
    ring_wait(ring_issue(FLIT_WRITE, address, data), echo, ok);
    if (ok) begin
      model.regs.write(address, data);
      if (address == REG_DESC_BASE) begin
        model.apply_writebacks();
      end
    end
  endtask

  task automatic check_register(bit [7:0] address);
    bit [31:0] value;
    reg_read(address, value);
    board.check_register_value(address, value);
  endtask

  // flits for other nodes, which must pass unchanged apart from the hop count
  bit ring_noise = 1'b0;

  initial begin
    forever begin
      @(posedge ring_clk);
      if (ring_noise && ring_rst_n && board.ring_send_queue.size() < 2 && ring_rng.chance(10)) begin
        ring_item_t item;
        item.id = -1;
        item.flit = {ring_rng.word(), 16'(ring_rng.word())};
        if (!item.flit[47] && item.flit[45:40] == 0) begin
          item.flit[45:40] = 6'(ring_rng.range(1, 63));
        end
        board.ring_send_queue.push_back(item);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // reset checks

  bit core_in_reset = 1'b0;
  bit ring_in_reset = 1'b0;

  always @(posedge clk) begin
    if (reset_checks && !rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (evict_ready[s] !== 1'b0) begin
          fail($sformatf("evict%0d_ready is not low during the core reset", s));
        end
      end
      if (fab_valid !== 1'b0) begin
        fail("fab_valid is not low during the core reset");
      end
    end
  end

  always @(posedge ring_clk) begin
    if (reset_checks && !ring_rst_n) begin
      if (ring_in_ready !== 1'b0) begin
        fail("ring_in_ready is not low during the ring reset");
      end
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low during the ring reset");
      end
    end
  end

  // readies fall as the reset is asserted, not at the next edge
  always @(negedge rst_n) begin
    #0.05;
    if (reset_checks && !rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (evict_ready[s] !== 1'b0) begin
          fail($sformatf("evict%0d_ready did not fall with rst_n", s));
        end
      end
      if (fab_valid !== 1'b0) begin
        fail("fab_valid did not fall with rst_n");
      end
    end
  end

  always @(negedge ring_rst_n) begin
    #0.05;
    if (reset_checks && !ring_rst_n) begin
      if (ring_in_ready !== 1'b0) begin
        fail("ring_in_ready did not fall with ring_rst_n");
      end
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid did not fall with ring_rst_n");
      end
    end
  end

  bit flush_active = 1'b0;
  bit flush_aborted = 1'b0;

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    drop_expectations();
    model.core_reset();
    if (flush_active) begin
      flush_aborted = 1'b1;
      flush_active = 1'b0;
    end
    // the core's write-combining buffer is lost, so only the ring's base may appear
    board.allowed_bases.delete();
    if (model.regs.base_valid) begin
      board.allowed_bases.push_back(model.regs.desc_base);
    end
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_abort();
    model.ring_reset();
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
  endtask

  task automatic wait_core_ready(int limit_ring_cycles);
    bit [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[1]) begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls * 4 > limit_ring_cycles) begin
        fail($sformatf("STATUS.CORE_READY not set within %0d ring cycles", limit_ring_cycles));
        return;
      end
    end
  endtask

  task automatic set_base(bit [26:0] base);
    bit [31:0] status;
    reg_write(REG_DESC_BASE, {5'b0, base});
    reg_read(REG_STATUS, status);
    if (!status[0]) begin
      fail("STATUS.BASE_VALID is clear after DESC_BASE was written");
    end
  endtask

  // both resets fall before the first clock edge, so that no edge meets a random state
  task automatic startup(bit [26:0] base);
    #0.09;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.2;
    reset_checks = 1'b1;
    #40.3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_ready(400);
    configure_from_reset(base);
  endtask

  // reset values of the registers, then the descriptor base of the run
  task automatic configure_from_reset(bit [26:0] base);
    check_register(REG_ID);
    check_register(REG_CTRL);
    check_register(REG_STATUS);
    check_register(REG_DESC_BASE);
    set_base(base);
    board.allowed_bases.delete();
    add_base(base);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // every write taken and every expected sector written
  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!drivers_idle() || expected_total() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d closes still expected", limit, expected_total()));
        for (int s = 0; s < 4; s++) begin
          if (board.expect_queue[s].size() > 0) begin
            note($sformatf("  slice %0d waits for tile %06h sector %0d", s, board.expect_queue[s][0].tile,
                           board.expect_queue[s][0].next_sector));
          end
          if (evict_valid[s]) begin
            note($sformatf("  slice %0d write to tile %06h sector %0d not accepted", s, evict_current[s].tile,
                           evict_current[s].sector));
          end
        end
        return;
      end
    end
  endtask

  task automatic set_generators(int tiles, int active);
    for (int s = 0; s < 4; s++) begin
      generators[s] = new(rng, s, tiles);
      generators[s].active_target = active;
      evict_hold[s] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // flush

  task automatic poll_flush_done(output bit [31:0] value, input int limit_ring_cycles);
    int start;
    start = int'(ring_cycle);
    value = '0;
    while (!value[0]) begin
      reg_read(REG_FLUSH, value);
      if (!value[0] && !value[2]) begin
        fail($sformatf("FLUSH reads %08h while a flush is under way, PENDING expected", value));
      end
      if (int'(ring_cycle) - start > limit_ring_cycles) begin
        fail($sformatf("FLUSH.DONE not set within %0d ring cycles", limit_ring_cycles));
        return;
      end
    end
  endtask

  // flush with the eviction drivers stopped, then check DONE and the image
  task automatic do_flush(string where, int requests);
    int id;
    bit [31:0] value;
    bit ok;

    for (int s = 0; s < 4; s++) begin
      evict_hold[s] = 1;
    end
    while (!drivers_idle()) begin
      @(posedge clk);
    end

    // A request behind a waiting one may or may not join it, so the bench
    // cannot tell how often open tiles are written out after a third request.
    if (requests > 2) begin
      for (int s = 0; s < 4; s++) begin
        if (model.slices[s].open_count() > 0) begin
          fail($sformatf("%s: %0d flush requests with %0d tiles open on slice %0d", where, requests,
                         model.slices[s].open_count(), s));
        end
      end
    end
    for (int r = 0; r < requests && r < 2; r++) begin
      model.flush();
    end
    take_closes();
    flush_active = 1;
    flush_aborted = 0;

    // the read right behind the write must not see an old DONE
    void'(ring_issue(FLIT_WRITE, REG_FLUSH, 32'h1));
    id = ring_issue(FLIT_READ, REG_FLUSH, '0);
    ring_wait(id, value, ok);
    if (ok && value[0]) begin
      fail($sformatf("%s: FLUSH read on the flit after the request shows DONE (%08h)", where, value));
    end
    if (ok && !value[2]) begin
      fail($sformatf("%s: FLUSH read on the flit after the request shows no PENDING (%08h)", where, value));
    end
    for (int r = 1; r < requests; r++) begin
      id = ring_issue(FLIT_WRITE, REG_FLUSH, 32'h1);
      ring_wait(id, value, ok);
      reg_read(REG_FLUSH, value);
      if (value[0]) begin
        fail($sformatf("%s: DONE set while a second flush request waits (%08h)", where, value));
      end
    end

    poll_flush_done(value, 20000);
    flush_active = 0;
    if (value[1]) begin
      fail($sformatf("%s: flush reports ABORTED (%08h)", where, value));
    end
    if (value[2]) begin
      fail($sformatf("%s: flush reports PENDING with DONE (%08h)", where, value));
    end
    if (expected_total() > 0) begin
      fail($sformatf("%s: DONE read with %0d closes not yet written", where, expected_total()));
    end
    compare_images(where);

    board.allowed_bases.delete();
    if (model.regs.base_valid) begin
      board.allowed_bases.push_back(model.regs.desc_base);
    end
    for (int s = 0; s < 4; s++) begin
      evict_hold[s] = 0;
    end
  endtask

  task automatic check_counters(bit exact_writebacks);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    repeat (80) @(posedge ring_clk);
    for (int s = 0; s < 4; s++) begin
      check_register(REG_SLICE_DROPPED + 8'(s));
      check_register(REG_SLICE_FORCED + 8'(s));
      check_register(REG_SLICE_CLOSED + 8'(s));
    end
    check_register(REG_ECC_CORRECTED);
    check_register(REG_ECC_ERROR);
    if (exact_writebacks) begin
      check_register(REG_WRITEBACKS);
    end else begin
      reg_read(REG_WRITEBACKS, value);
      note($sformatf("WRITEBACKS reads %0d, model %0d (order between slices is free)", value[15:0],
                     model.table_model.writebacks));
    end
  endtask

  // ---------------------------------------------------------------------------
  // descriptor port monitor, for the throughput target only

`ifdef DESC_MONITOR
  logic       monitor_req_valid [4];
  logic [4:0] monitor_req_slot [4];
  logic       monitor_rsp_valid [4];
  logic [4:0] monitor_rsp_slot [4];

  assign monitor_req_valid[0] = dut.u_slice0.desc_req_valid;
  assign monitor_req_valid[1] = dut.u_slice1.desc_req_valid;
  assign monitor_req_valid[2] = dut.u_slice2.desc_req_valid;
  assign monitor_req_valid[3] = dut.u_slice3.desc_req_valid;
  assign monitor_req_slot[0] = dut.u_slice0.desc_req_slot;
  assign monitor_req_slot[1] = dut.u_slice1.desc_req_slot;
  assign monitor_req_slot[2] = dut.u_slice2.desc_req_slot;
  assign monitor_req_slot[3] = dut.u_slice3.desc_req_slot;
  assign monitor_rsp_valid[0] = dut.u_slice0.desc_rsp_valid;
  assign monitor_rsp_valid[1] = dut.u_slice1.desc_rsp_valid;
  assign monitor_rsp_valid[2] = dut.u_slice2.desc_rsp_valid;
  assign monitor_rsp_valid[3] = dut.u_slice3.desc_rsp_valid;
  assign monitor_rsp_slot[0] = dut.u_slice0.desc_rsp_slot;
  assign monitor_rsp_slot[1] = dut.u_slice1.desc_rsp_slot;
  assign monitor_rsp_slot[2] = dut.u_slice2.desc_rsp_slot;
  assign monitor_rsp_slot[3] = dut.u_slice3.desc_rsp_slot;

  typedef struct {
    longint   sent;
    bit [4:0] slot;
    bit       uncontended;
    int       traffic;
  } update_t;

  localparam int UPDATE_BUCKETS = 32;
  localparam int ALONE = 0;
  localparam int ALL_FOUR = 1;

  // Updates are sorted by the traffic when they were sent: one slice active
  // (ALONE) or all four (ALL_FOUR). The longest bucket also takes every longer update.
  int      update_traffic = ALL_FOUR;
  update_t update_queue [4][$];
  longint  update_histogram [4][2][UPDATE_BUCKETS];
  longint  update_worst [4][2];
  longint  update_count [4][2];
  longint  update_longest = 0;
  longint  update_longest_any = 0;
  longint  update_samples = 0;
  longint  update_total = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 2; t++) begin
        update_worst[s][t] = 0;
        update_count[s][t] = 0;
        for (int b = 0; b < UPDATE_BUCKETS; b++) begin
          update_histogram[s][t][b] = 0;
        end
      end
    end
  end

  // An update counts as uncontended when no other update is outstanding and none
  // leaves another slice in the same cycle, so no arbitration or bank stall can delay it.
  always @(posedge clk) begin
    int outstanding;
    int sent_now;
    longint took;
    update_t update;
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        update_queue[s].delete();
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (monitor_rsp_valid[s]) begin
          if (update_queue[s].size() == 0) begin
            fail($sformatf("slice %0d: descriptor response without a request", s));
          end else begin
            update = update_queue[s].pop_front();
            took = cycle - update.sent;
            if (update.slot != monitor_rsp_slot[s]) begin
              fail($sformatf("slice %0d: response for slot %0d, oldest request was slot %0d", s,
                             monitor_rsp_slot[s], update.slot));
            end
            update_histogram[s][update.traffic][(took < UPDATE_BUCKETS) ? int'(took) : UPDATE_BUCKETS - 1]++;
            update_count[s][update.traffic]++;
            if (took > update_worst[s][update.traffic]) begin
              update_worst[s][update.traffic] = took;
            end
            if (took > update_longest_any) begin
              update_longest_any = took;
            end
            if (update.uncontended) begin
              update_samples++;
              if (took > update_longest) begin
                update_longest = took;
              end
            end
          end
        end
      end
      outstanding = 0;
      sent_now = 0;
      for (int s = 0; s < 4; s++) begin
        outstanding += update_queue[s].size();
        sent_now += int'(monitor_req_valid[s]);
      end
      for (int s = 0; s < 4; s++) begin
        if (monitor_req_valid[s]) begin
          update.sent = cycle;
          update.slot = monitor_req_slot[s];
          update.uncontended = outstanding == 0 && sent_now == 1;
          update.traffic = update_traffic;
          update_queue[s].push_back(update);
          update_total++;
        end
      end
    end
  end

  // each slice alone, the others idle
  task automatic run_alone_streams(int tiles);
    update_traffic = ALONE;
    for (int s = 0; s < 4; s++) begin
      for (int other = 0; other < 4; other++) begin
        generators[other] = null;
      end
      generators[s] = new(rng, s, tiles);
      generators[s].active_target = 4;
      generators[s].sequential = 1;
      generators[s].tile_low = 24'h56_7800;
      wait_quiet(100000);
      // the last responses, before the next slice starts
      wait_cycles(50);
    end
    update_traffic = ALL_FOUR;
  endtask

  task automatic report_update_bound();
    string traffic_name [2];
    string line;
    traffic_name[ALONE] = "alone";
    traffic_name[ALL_FOUR] = "all_four";
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < 4; s++) begin
        $display("FIGURE desc_update_cycles_%s_slice%0d %0d", traffic_name[t], s, update_worst[s][t]);
        line = $sformatf("HISTOGRAM desc_update_cycles_%s_slice%0d", traffic_name[t], s);
        for (int b = 0; b < UPDATE_BUCKETS; b++) begin
          if (update_histogram[s][t][b] != 0) begin
            if (b == UPDATE_BUCKETS - 1) begin
              line = {line, $sformatf(" %0d+:%0d", b, update_histogram[s][t][b])};
            end else begin
              line = {line, $sformatf(" %0d:%0d", b, update_histogram[s][t][b])};
            end
          end
        end
        $display("%s", line);
        if (update_count[s][t] == 0) begin
          fail($sformatf("slice %0d sent no descriptor update with %s traffic", s, traffic_name[t]));
        end
      end
    end
    $display("FIGURE desc_update_cycles %0d", update_longest);
    note($sformatf("descriptor updates: %0d, %0d uncontended, longest with contention %0d cycles",
                   update_total, update_samples, update_longest_any));
    if (update_samples == 0) begin
      fail("no uncontended descriptor update was seen");
    end
    if (update_longest > 7) begin
      fail($sformatf("uncontended descriptor update took %0d cycles, over 7", update_longest));
    end
  endtask
`endif

  // ---------------------------------------------------------------------------
  // runs

  task automatic report_rate(string figure, real limit);
    real worst;
    real rate;
    worst = 0.0;
    for (int s = 0; s < 4; s++) begin
      if (accept_count[s] == 0) begin
        fail($sformatf("slice %0d accepted no write", s));
        continue;
      end
      rate = real'(last_accept[s] - first_accept[s]) / real'(accept_count[s]);
      note($sformatf("slice %0d: %0d writes in %0d cycles, %0.3f cycles per write", s, accept_count[s],
                     last_accept[s] - first_accept[s], rate));
      if (rate > worst) begin
        worst = rate;
      end
    end
    $display("FIGURE %s %0.3f", figure, worst);
    if (worst > limit) begin
      fail($sformatf("%s %0.3f is over %0.2f", figure, worst, limit));
    end
    for (int s = 0; s < 4; s++) begin
      accept_count[s] = 0;
      first_accept[s] = -1;
      last_accept[s] = -1;
    end
  endtask

  task automatic run_workload();
    int tiles;
    tiles = 760;
    void'($value$plusargs("tiles=%d", tiles));
    startup(BASE_HIGH);

    set_generators(tiles, 4);
    for (int s = 0; s < 4; s++) begin
      generators[s].active_target = 3 + s;
      generators[s].sequential = 1;
      generators[s].tile_low = 24'h12_3400;
    end
    measuring = 1;
    wait_quiet(400000);
    measuring = 0;
    report_rate("cycles_per_sector", 3.0);
    note($sformatf("table: %0d hits, %0d misses, %0d victims written back before the flush",
                   model.table_model.hits, model.table_model.misses, model.table_model.writebacks));
    if (model.table_model.writebacks == 0) begin
      fail("the workload produced no dirty victims");
    end
`ifdef DESC_MONITOR
    run_alone_streams(100);
    report_update_bound();
`endif
    do_flush("workload flush", 1);
    check_counters(1);
  endtask

  task automatic run_mask_only();
    startup(BASE_HIGH);
    set_generators(620, 2);
    for (int s = 0; s < 4; s++) begin
      generators[s].mask_only = 1;
      generators[s].sequential = 1;
      generators[s].skip_percent = 0;
      generators[s].tile_low = 24'h45_6000;
    end
    measuring = 1;
    wait_quiet(400000);
    measuring = 0;
    note($sformatf("stream: %0d beats, %0d of them descriptor lines with %0d words", board.beats, board.descriptor_beats,
                   board.descriptor_words));
    report_rate("mask_cycles_per_sector", 4.0);
    do_flush("mask-only flush", 1);
    check_counters(1);
    closes_past_wrap(2, 24'h52_0000);
    warm_mask_streams();
  endtask

  // Slice s streams over table entries s * 512 to s * 512 + 511 in order, and
  // the tag moves on every 512 tiles.
  function automatic bit [23:0] warm_tile(bit [12:0] first_tag, int slice, int position);
    return {first_tag + 13'(position / 512), 2'(slice), 9'(position % 512)};
  endfunction

  // pointers 8 to 15 only, so the close writes sector 0 alone
  function automatic bit [255:0] empty_mask(int pattern);
    bit [255:0] mask;
    for (int n = 0; n < 64; n++) begin
      mask[4*n +: 4] = {1'b1, 3'(pattern + n)};
    end
    return mask;
  endfunction

  // mask-only closes on all four slices, slice s starting stagger * s tiles in
  task automatic stream_warm_tiles(bit [12:0] first_tag, int stagger, int count);
    int sent [4];
    bit busy;
    for (int s = 0; s < 4; s++) begin
      sent[s] = 0;
    end
    busy = 1;
    while (busy) begin
      @(posedge clk);
      busy = 0;
      for (int s = 0; s < 4; s++) begin
        if (sent[s] < count && board.evict_queue[s].size() < 2) begin
          push_write(s, warm_tile(first_tag, s, stagger * s + sent[s]), 0, '1, empty_mask(sent[s] + s), 1);
          sent[s]++;
        end
        busy |= sent[s] < count;
      end
    end
    wait_quiet(40000);
  endtask

  // Mask-only tiles through a warm table, where from the second round on each
  // update writes back the dirty descriptor of the tile 512 before it. The
  // port then also carries the write-backs, one beat for every 16 when their
  // lines combine.
  task automatic warm_mask_streams();
    int unsigned writebacks;
    longint words;
    longint beats;
    real per_beat;

    // the first round finds every entry clean
    do_flush("flush before the warm streams", 1);
    writebacks = model.table_model.writebacks;
    words = board.descriptor_words;
    beats = board.descriptor_beats;
    measuring = 1;
    stream_warm_tiles(13'h0C00, 0, 2000);
    measuring = 0;
    writebacks = model.table_model.writebacks - writebacks;
    note($sformatf("warm stream: %0d write-backs, %0d descriptors in %0d write-back beats", writebacks,
                   board.descriptor_words - words, board.descriptor_beats - beats));
    if (writebacks < 4 * (2000 - 512)) begin
      fail($sformatf("warm stream wrote back only %0d victims, at least %0d expected", writebacks, 4 * (2000 - 512)));
    end
    report_rate("mask_victim_cycles_per_write", 4.25);

    // Staggered by four tiles a slice, the four streams cross their write-back
    // lines at different times, which a buffer line per stream must absorb.
    writebacks = model.table_model.writebacks;
    words = board.descriptor_words;
    beats = board.descriptor_beats;
    stream_warm_tiles(13'h0C20, 4, 1280);
    writebacks = model.table_model.writebacks - writebacks;
    words = board.descriptor_words - words;
    beats = board.descriptor_beats - beats;
    if (writebacks < 4 * 1280) begin
      fail($sformatf("staggered stream wrote back only %0d victims, %0d expected", writebacks, 4 * 1280));
    end
    per_beat = (beats == 0) ? 0.0 : real'(words) / real'(beats);
    note($sformatf("staggered stream: %0d descriptors in %0d write-back beats", words, beats));
    $display("FIGURE descriptors_per_writeback_beat %0.2f", per_beat);
    if (per_beat < 15.0) begin
      fail($sformatf("staggered stream: %0.2f descriptors per write-back beat, at least 15 expected", per_beat));
    end
    do_flush("warm mask-only flush", 1);
    check_counters(1);
  endtask

  task automatic expect_count(bit [7:0] address, bit [15:0] count);
    bit [31:0] value;
    reg_read(address, value);
    if (value[15:0] != count) begin
      fail($sformatf("register %02h reads %04h, %04h expected", address, value[15:0], count));
    end
  endtask

  // mask-only closes of new tiles, fed as fast as the slice takes them
  task automatic stream_closes(int slice, ref bit [23:0] tile, input int count);
    while (count > 0) begin
      @(posedge clk);
      if (board.evict_queue[slice].size() < 2) begin
        push_write(slice, tile, 0, '1, {64{4'hF}}, 1);
        tile++;
        count--;
      end
    end
    while (board.evict_queue[slice].size() > 0 || evict_valid[slice]) begin
      @(posedge clk);
    end
  endtask

  // SLICE_CLOSED and WRITEBACKS go on counting past 0xFFFF. Every tile of the
  // stream lands on an entry that the stream made dirty 2,048 tiles earlier,
  // so after the first round each close writes back one victim.
  task automatic closes_past_wrap(int slice, bit [23:0] first_tile);
    bit [23:0] tile;
    tile = first_tile;

    stream_closes(slice, tile, 16'hFFFF - 16'(model.slices[slice].closed));
    wait_quiet(20000);
    check_counters(1);
    expect_count(REG_SLICE_CLOSED + 8'(slice), 16'hFFFF);

    while (16'(model.table_model.writebacks) != 16'hFFFF) begin
      stream_closes(slice, tile, 16'hFFFF - 16'(model.table_model.writebacks));
    end
    wait_quiet(20000);
    check_counters(1);
    expect_count(REG_WRITEBACKS, 16'hFFFF);

    stream_closes(slice, tile, 3);
    wait_quiet(20000);
    check_counters(1);
    expect_count(REG_WRITEBACKS, 16'd2);
    note($sformatf("slice %0d: %0d closes, %0d write-backs in all", slice, model.slices[slice].closed,
                   model.table_model.writebacks));
  endtask

  // Every tile takes the fewest writes that the workload's ranges allow, which
  // nearly fills the fabric port.
  task automatic run_min_tiles();
    startup(BASE_HIGH);
    set_generators(760, 4);
    for (int s = 0; s < 4; s++) begin
      generators[s].active_target = 3 + s;
      generators[s].fewest_writes = 1;
      generators[s].sequential = 1;
      generators[s].tile_low = 24'h34_5600;
    end
    measuring = 1;
    wait_quiet(400000);
    measuring = 0;
    note($sformatf("stream: %0d beats, %0d of them descriptor lines with %0d words", board.beats, board.descriptor_beats,
                   board.descriptor_words));
    // A saturated slice gets one beat in five cycles, and a tile is two beats for three writes.
    report_rate("min_tile_cycles_per_write", 10.0 / 3.0);
    if (model.table_model.writebacks == 0) begin
      fail("the stream produced no dirty victims");
    end
    do_flush("all-minimum flush", 1);
    check_counters(1);
  endtask

  // back-to-back partial mask writes, then a plane, then the closing mask write
  task automatic queue_mask_burst(int slice, bit [23:0] tile, int count);
    bit [255:0] data;
    for (int i = 0; i < count; i++) begin
      data = rng.sector_data();
      for (int n = 0; n < 64; n++) begin
        data[4*n +: 4] = 4'(rng.range(0, 3)) | (rng.chance(10) ? 4'h8 : 4'h0);
      end
      push_write(slice, tile, 0, rng.word() | 32'h1, data, 0);
    end
    push_write(slice, tile, 1 + rng.range(0, 3), '1, rng.sector_data(), 0);
    push_write(slice, tile, 0, rng.word() | 32'h8000_0000, data, 1);
  endtask

  task automatic run_backpressure();
    startup(BASE_HIGH);
    ring_noise = 1;
    ring_out_ready_percent = 70;
    fab_ready_percent = 50;
    // few table entries per slice, so that victims queue while the fabric stalls
    set_generators(110, 5);
    for (int s = 0; s < 4; s++) begin
      generators[s].drop_percent = 3;
      generators[s].empty_close_percent = 10;
      generators[s].pow2_percent = 10;
      generators[s].index_mask = 11'h0FF;
    end
    fork
      begin
        for (int phase = 0; phase < 8; phase++) begin
          wait_cycles(600);
          fab_ready_percent = (phase % 2 == 0) ? 20 : 85;
        end
      end
    join_none
    wait_quiet(400000);

    // back-to-back mask writes to one tile with the fabric stalling
    fab_ready_percent = 30;
    for (int s = 0; s < 4; s++) begin
      queue_mask_burst(s, 24'h10_0000 + 24'(s) + 24'h40 * 24'(s), 12);
      queue_mask_burst(s, 24'h10_0800 + 24'(s), 3);
    end
    wait_quiet(100000);
    fab_ready_percent = 60;
    do_flush("backpressure flush", 1);
    check_counters(1);
    ring_noise = 0;
    run_pacing();
  endtask

  // write-out and read-modify-write pacing of one slice at a time, on an idle block
  int     pacing_slice = -1;
  longint pacing_accepts[$];
  longint pacing_beats[$];

  always @(posedge clk) begin
    if (pacing_slice >= 0) begin
      if (evict_valid[pacing_slice] && evict_ready[pacing_slice]) begin
        pacing_accepts.push_back(cycle);
      end
      if (fab_valid && fab_ready) begin
        pacing_beats.push_back(cycle);
      end
    end
  end

  function automatic void check_gaps(string what, longint times[$], int expected, int limit);
    longint widest;
    widest = 0;
    if (times.size() != expected) begin
      fail($sformatf("%s: %0d seen, %0d expected", what, times.size(), expected));
    end
    for (int i = 1; i < times.size(); i++) begin
      if (times[i] - times[i - 1] > widest) begin
        widest = times[i] - times[i - 1];
      end
    end
    if (widest > limit) begin
      fail($sformatf("%s: %0d cycles apart, at most %0d allowed", what, widest, limit));
    end
  endfunction

  function automatic bit [255:0] plane_mask(int planes);
    bit [255:0] mask;
    for (int n = 0; n < 64; n++) begin
      mask[4*n +: 4] = 4'(n % planes);
    end
    return mask;
  endfunction

  // the mask and every plane, each written whole
  task automatic queue_full_tile(int slice, bit [23:0] tile, int planes);
    push_write(slice, tile, 0, '1, plane_mask(planes), 0);
    for (int p = 0; p < planes; p++) begin
      push_write(slice, tile, 1 + p, '1, rng.sector_data(), 0);
    end
  endtask

  // partial writes over sectors that the tile holds, each to another sector than the write before
  task automatic queue_rewrites(int slice, bit [23:0] tile, int planes, int count);
    for (int r = 0; r < count; r++) begin
      if (r % (planes + 1) == planes) begin
        push_write(slice, tile, 0, rng.word() | 32'h1, plane_mask(planes), 0);
      end else begin
        push_write(slice, tile, 1 + r % (planes + 1), rng.word() | 32'h1, rng.sector_data(), 0);
      end
    end
  endtask

  task automatic settle();
    wait_quiet(20000);
    wait_cycles(12);
  endtask

  task automatic run_pacing();
    bit [23:0] tile;
    int row;
    fab_ready_percent = 100;
    settle();
    for (int s = 0; s < 4; s++) begin
      // each tile on a table entry of its own, so that no victim takes a beat
      row = 32 * s;

      // a close written out while read-modify-writes fill the store's write queue
      tile = 24'h68_0000 + 24'(row++) * 24'h8;
      queue_full_tile(s, tile, 8);
      push_write(s, tile, 0, 32'h1, plane_mask(8), 1);
      for (int t = 0; t < 2; t++) begin
        tile = 24'h68_0000 + 24'(row++) * 24'h8;
        queue_full_tile(s, tile, 8);
        queue_rewrites(s, tile, 8, 40);
        push_write(s, tile, 0, 32'h1, plane_mask(8), 1);
      end
      settle();

      // read-modify-writes alone, then the close of the same tile
      tile = 24'h68_0000 + 24'(row++) * 24'h8;
      queue_full_tile(s, tile, 8);
      settle();
      pacing_accepts.delete();
      pacing_beats.delete();
      pacing_slice = s;
      queue_rewrites(s, tile, 8, 27);
      settle();
      check_gaps($sformatf("slice %0d: read-modify-writes", s), pacing_accepts, 27, 2);
      pacing_accepts.delete();
      push_write(s, tile, 0, 32'h1, plane_mask(8), 1);
      settle();
      check_gaps($sformatf("slice %0d: beats of a close of 8 planes", s), pacing_beats, 5, 3);

      // closes of 1 to 7 planes with every other plane left unwritten, sent as fill
      for (int planes = 1; planes < 8; planes++) begin
        tile = 24'h68_0000 + 24'(row++) * 24'h8;
        pacing_slice = -1;
        for (int p = 0; p < planes; p += 2) begin
          push_write(s, tile, 1 + p, '1, rng.sector_data(), 0);
        end
        settle();
        pacing_beats.delete();
        pacing_slice = s;
        push_write(s, tile, 0, '1, plane_mask(planes), 1);
        settle();
        check_gaps($sformatf("slice %0d: beats of a close of %0d planes", s, planes), pacing_beats,
                   (planes + 2) / 2, 3);
      end
      pacing_slice = -1;
    end
    do_flush("pacing flush", 1);
    check_counters(1);
  endtask

  // Six victims open six lines, then six victims one key bit away (T[4 + key_bit])
  // follow in the same order, so each meets the line it must not join as the oldest.
  // That tries the bit on every line of the buffer, wherever the buffer stood. The
  // partners close with one plane, so a victim that joins the wrong line writes a
  // value its tile never had.
  task automatic split_key_round(int slice, int key_bit, bit opened_high);
    bit [23:0] opened[6];
    bit [23:0] partner[6];
    bit [23:0] start;
    int position;
    int index_position;

    // the six differ in three row bits away from the flipped one
    position = 4 + key_bit;
    index_position = (position >= 5 && position <= 7) ? 8 : 5;
    start = {1'b0, 3'(rng.word()), 1'b0, 8'(rng.word()), 9'(rng.word()), 2'(slice)};
    start[position] = opened_high;
    for (int i = 0; i < 6; i++) begin
      opened[i] = start;
      opened[i][index_position +: 3] = 3'(i);
      partner[i] = opened[i];
      partner[i][position] = !opened_high;
    end

    // Below T[11] the partners hold entries of their own, and each tile is evicted
    // by the same tile with T[23] set. From T[11] up a pair shares one entry, so
    // its two tiles evict each other.
    for (int i = 0; i < 6; i++) begin
      queue_close(slice, opened[i], 0);
    end
    if (position < 11) begin
      for (int i = 0; i < 6; i++) begin
        queue_close(slice, partner[i], 1);
      end
    end

    // six lines
    for (int i = 0; i < 6; i++) begin
      if (position < 11) begin
        queue_close(slice, opened[i] ^ 24'h80_0000, 0);
      end else begin
        queue_close(slice, partner[i], 1);
      end
    end

    // partners, each while the line it must not join is the oldest
    for (int i = 0; i < 6; i++) begin
      if (position < 11) begin
        queue_close(slice, partner[i] ^ 24'h80_0000, 0);
      end else begin
        queue_close(slice, opened[i], 0);
      end
    end
    wait_quiet(20000);
  endtask

  // design review cases on one tile and one bank
  task automatic run_hazards();
    bit [23:0] tile;
    bit [255:0] mask;
    startup(BASE_HIGH);
    ring_noise = 1;

    // full mask, plane, partial mask on consecutive cycles, then more
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 6; i++) begin
        tile = 24'h20_0000 + 24'(s) + 24'(i) * 24'h100;
        mask = '0;
        for (int n = 0; n < 64; n++) begin
          mask[4*n +: 4] = 4'(rng.range(0, 2));
        end
        push_write(s, tile, 0, '1, mask, 0);
        push_write(s, tile, 1, '1, rng.sector_data(), 0);
        push_write(s, tile, 0, rng.word(), {64{4'(rng.range(1, 3))}}, 0);
        push_write(s, tile, 3, rng.word(), rng.sector_data(), 0);
        push_write(s, tile, 0, 32'h0000_FF00 << i, {64{4'h0}}, 0);
        push_write(s, tile, 2, '1, rng.sector_data(), 1);
      end
      // closing mask write straight into its egress read
      for (int i = 0; i < 6; i++) begin
        tile = 24'h21_0000 + 24'(s) + 24'(i) * 24'h100;
        push_write(s, tile, 1 + i, '1, rng.sector_data(), 0);
        push_write(s, tile, 0, rng.word(), {64{4'(i)}}, 1);
        tile = 24'h21_8000 + 24'(s) + 24'(i) * 24'h100;
        push_write(s, tile, 0, '1, {32{4'(i % 2), 4'hF}}, 1);
      end
      // two tiles interleaved on one port
      for (int i = 0; i < 4; i++) begin
        push_write(s, 24'h22_0000 + 24'(s), 0, rng.word(), {64{4'(i)}}, 0);
        push_write(s, 24'h22_0100 + 24'(s), 0, rng.word(), {64{4'(i + 1)}}, 0);
      end
      push_write(s, 24'h22_0000 + 24'(s), 1, '1, rng.sector_data(), 1);
      push_write(s, 24'h22_0100 + 24'(s), 2, '1, rng.sector_data(), 1);
      queue_mask_burst(s, 24'h23_0000 + 24'(s), 20);
    end
    wait_quiet(50000);

    // reopened while closing: the next write comes the cycle after the close
    for (int s = 0; s < 4; s++) begin
      tile = 24'h24_0000 + 24'(s);
      for (int copy = 0; copy < 3; copy++) begin
        push_write(s, tile, 0, rng.word() | 32'h1, {64{4'(copy % 3)}}, 0);
        push_write(s, tile, 1 + copy, '1, rng.sector_data(), 0);
        push_write(s, tile, 1 + (copy + 1) % 3, rng.word(), rng.sector_data(), 1);
      end
      push_write(s, tile, 0, '1, {64{4'hF}}, 1);
      push_write(s, tile, 0, 32'h0000_0001, {64{4'h4}}, 0);
      push_write(s, tile, 5, '1, rng.sector_data(), 1);
    end
    wait_quiet(50000);

    // updates to one bank a few cycles apart, from two slices and from one
    for (int gap = 0; gap < 10; gap++) begin
      fork
        begin
          push_write(0, {11'(gap), 8'(4 * gap), 2'b00, 3'd3}, 0, '1, {64{4'hE}}, 1);
        end
        begin
          wait_cycles(gap);
          push_write(1, {11'(gap), 8'(4 * gap + 1), 2'b00, 3'd3}, 0, '1, {64{4'hE}}, 1);
        end
      join
      wait_quiet(5000);
    end
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 12; i++) begin
        tile = {11'(round + 20), 8'(4 * i + 2), 2'b00, 3'd3};
        push_write(2, tile, 0, '1, {64{4'(round % 2 == 0 ? 4'hF : 4'h0)}}, 1);
        push_write(3, tile + 24'h1, 0, '1, {64{4'hF}}, 1);
      end
      // the same entry twice in a row: the second update reads the first one's result
      for (int i = 0; i < 6; i++) begin
        tile = {11'(round + 40), 8'(4 * i), 2'b00, 3'd5};
        push_write(0, tile, 0, '1, {64{4'hF}}, 1);
        push_write(0, tile, 0, '1, {64{4'h0}}, 0);
        push_write(0, tile, 1, '1, rng.sector_data(), 1);
      end
      wait_quiet(20000);
    end

    // write-back lines one key bit apart
    for (int key_bit = 0; key_bit < 20; key_bit++) begin
      split_key_round(key_bit % 4, key_bit, 0);
      split_key_round(key_bit % 4, key_bit, 1);
    end

    // sustained misses: each slice cycles many tags through two entries
    fab_ready_percent = 90;
    for (int i = 0; i < 60; i++) begin
      for (int s = 0; s < 4; s++) begin
        tile = {13'(i + 100), 9'(s * 3), 2'(s)};
        push_write(s, tile, 0, '1, {64{4'(i % 2 == 0 ? 4'h0 : 4'hF)}}, 0);
        push_write(s, tile, 1, '1, rng.sector_data(), 1);
      end
    end
    wait_quiet(50000);
    if (model.table_model.writebacks < 200) begin
      fail($sformatf("sustained misses gave only %0d write-backs", model.table_model.writebacks));
    end
    fab_ready_percent = 100;

    do_flush("hazards flush", 1);
    check_counters(1);
    ring_noise = 0;
  endtask

  // drops of sectors 9 to 15 and empty writes, mixed into traffic
  task automatic run_drops();
    bit [23:0] tile;
    startup(BASE_HIGH);
    for (int s = 0; s < 4; s++) begin
      tile = 24'h30_0000 + 24'(s);
      push_write(s, tile, 0, '0, rng.sector_data(), 0);
      push_write(s, tile, 0, '0, rng.sector_data(), 1);
      push_write(s, tile, 9, '1, rng.sector_data(), 1);
      push_write(s, tile, 0, 32'h0000_00FF, {64{4'h1}}, 0);
      push_write(s, tile, 15, '1, rng.sector_data(), 1);
      push_write(s, tile, 0, '0, rng.sector_data(), 0);
      push_write(s, tile, 2, '1, rng.sector_data(), 0);
      push_write(s, tile, 12, '1, rng.sector_data(), 0);
      push_write(s, tile, 4, '0, rng.sector_data(), 1);
      push_write(s, tile + 24'h4, 0, '0, rng.sector_data(), 1);
      push_write(s, tile, 0, '1, {64{4'h7}}, 0);
      push_write(s, tile, 8, 32'hFFFF_0000, rng.sector_data(), 0);
      push_write(s, tile, 9 + s, '1, rng.sector_data(), 0);
      push_write(s, tile, 3, '0, rng.sector_data(), 1);
    end
    wait_quiet(20000);
    set_generators(140, 6);
    for (int s = 0; s < 4; s++) begin
      generators[s].drop_percent = 12;
      generators[s].empty_close_percent = 30;
      generators[s].pow2_percent = 10;
    end
    wait_quiet(400000);
    do_flush("drops flush", 1);
    check_counters(1);
    drops_past_wrap();
  endtask

  // each slice's SLICE_DROPPED to 0xFFFF, then past it by slice + 1
  task automatic drops_past_wrap();
    int remaining[4];
    bit busy;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        remaining[s] = (round == 0) ? 16'hFFFF - 16'(model.slices[s].dropped) : s + 1;
      end
      busy = 1;
      while (busy) begin
        @(posedge clk);
        busy = 0;
        for (int s = 0; s < 4; s++) begin
          if (remaining[s] > 0 && board.evict_queue[s].size() < 2) begin
            push_write(s, 24'h31_0000 + 24'(s), 9 + remaining[s] % 7, '1, '0, remaining[s] % 2 == 0);
            remaining[s]--;
          end
          busy |= remaining[s] > 0;
        end
      end
      wait_quiet(20000);
      check_counters(1);
      for (int s = 0; s < 4; s++) begin
        expect_count(REG_SLICE_DROPPED + 8'(s), (round == 0) ? 16'hFFFF : 16'(s));
      end
    end
  endtask

  // at most OPEN_MAX open tiles, then a run that breaks the contract
  task automatic run_open_limit();
    bit [23:0] tile;
    int planes[$];
    bit [255:0] masks [SLOTS + 3];
    startup(BASE_HIGH);
    set_generators(120, OPEN_MAX);
    for (int s = 0; s < 4; s++) begin
      generators[s].max_planes = 2;
      generators[s].pow2_percent = 15;
    end
    wait_quiet(400000);
    for (int s = 0; s < 4; s++) begin
      if (model.slices[s].forced != 0) begin
        fail($sformatf("slice %0d: model forced a close within the contract", s));
      end
    end
    check_counters(1);

    // Every slice opens 31 tiles of one mask, so that every slot holds it. The round
    // closes them with a one-byte mask write of the same value, which adds nothing but
    // reads the stored counts back. Ten rounds give every plane every count from 1 to
    // 32, eight more every plane 64.
    for (int round = 0; round < 18; round++) begin
      int plane_shift;
      int count_shift;
      plane_shift = (round < 10) ? round : round - 10;
      count_shift = (round < 10) ? (2 * round) % 6 : 6;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < SLOTS + 3; i++) begin
          tile = 24'h40_0000 + 24'(round) * 24'h1000 + 24'(s) + 24'(i) * 24'h10;
          masks[i] = generators[s].pow2_mask(plane_shift, count_shift, planes);
          push_write(s, tile, 0, '1, masks[i], 0);
          if (i % 3 == 0) begin
            push_write(s, tile, 1 + planes[i % planes.size()], rng.word(), rng.sector_data(), 0);
          end
        end
        // the first tile was forced out: this opens a second copy, forcing another
        tile = 24'h40_0000 + 24'(round) * 24'h1000 + 24'(s);
        push_write(s, tile, 1, '1, rng.sector_data(), 0);
        push_write(s, tile, 0, '1, {64{4'h0}}, 1);
        // tiles 1 to 3 were forced out as well
        for (int i = 4; i < SLOTS + 3; i++) begin
          push_write(s, tile + 24'(i) * 24'h10, 0, 32'h1, masks[i], 1);
        end
      end
      wait_quiet(100000);
    end
    for (int s = 0; s < 4; s++) begin
      if (model.slices[s].forced < 4 * 18) begin
        fail($sformatf("slice %0d: only %0d forced closes in the model", s, model.slices[s].forced));
      end
    end
    do_flush("open-limit flush", 1);
    check_counters(1);

    for (int variant = 0; variant < 4; variant++) begin
      flush_late_slots(variant);
      close_open_tiles();
    end
    for (int variant = 0; variant < 3; variant++) begin
      force_late_slot(variant);
      shuffle_ages(variant, 120);
      do_flush($sformatf("flush after age shuffle %0d", variant), 1);
      close_open_tiles();
    end
    check_counters(1);
  endtask

  // A flush leaves its tiles open, so the next case closes them first to start
  // from empty slots.
  task automatic close_open_tiles();
    bit [23:0] tiles[$];
    for (int s = 0; s < 4; s++) begin
      tiles.delete();
      foreach (model.slices[s].open_tiles[tile]) begin
        tiles.push_back(tile);
      end
      foreach (tiles[i]) begin
        push_write(s, tiles[i], 0, '0, '0, 1);
      end
    end
    wait_quiet(20000);
    wait_cycles(100);
  endtask

  function automatic bit [255:0] small_mask();
    bit [255:0] mask;
    for (int n = 0; n < 64; n++) begin
      mask[4*n +: 4] = rng.chance(20) ? 4'hF : 4'(rng.range(0, 1));
    end
    return mask;
  endfunction

  task automatic open_tile(int slice, bit [23:0] tile);
    push_write(slice, tile, 0, '1, small_mask(), 0);
  endtask

  task automatic end_tile(int slice, bit [23:0] tile);
    push_write(slice, tile, 1 + rng.range(0, 1), '1, rng.sector_data(), 1);
  endtask

  // Every slice opens tiles into its empty slots up to the highest kept one and
  // closes the others, so that the flush finds open tiles only in late slots.
  task automatic flush_late_slots(int variant);
    int keep[$];
    int highest;
    bit [23:0] tile;
    case (variant)
      0: keep = '{20, 21, 22, 23};
      1: keep = '{23};
      2: keep = '{21, 23, 25};
      default: keep = '{24, 26, 27};
    endcase
    highest = keep[keep.size() - 1];
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i <= highest; i++) begin
        open_tile(s, 24'h60_0000 + 24'(variant) * 24'h1000 + 24'(i) * 24'h10 + 24'(s));
      end
      for (int i = 0; i <= highest; i++) begin
        if (!(i inside {keep})) begin
          end_tile(s, 24'h60_0000 + 24'(variant) * 24'h1000 + 24'(i) * 24'h10 + 24'(s));
        end
      end
    end
    wait_quiet(20000);
    wait_cycles(100);
    do_flush($sformatf("flush of late slots %0d", variant), 1);
  endtask

  // With the fabric stalled, closing tiles hold the first slots, so the last of a
  // few new tiles takes slot 23 while almost nothing is open. Once the slots are
  // full again, the forced closes must still take those tiles first, oldest first,
  // also after a younger tile has closed in between.
  task automatic force_late_slot(int variant);
    int early;
    int waited;
    bit [23:0] base;
    early = (variant == 0) ? 0 : ((variant == 1) ? 3 : 9);
    base = 24'h64_0000 + 24'(variant) * 24'h1000;

    fab_ready_percent = 0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 23 - early; i++) begin
        push_write(s, base + 24'(i) * 24'h10 + 24'(s), 0, '1, small_mask(), 1);
      end
      for (int i = 0; i <= early; i++) begin
        open_tile(s, base + 24'h400 + 24'(i) * 24'h10 + 24'(s));
      end
    end
    waited = 0;
    while (!drivers_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("writes not taken while the fabric stalls, with free slots left");
        break;
      end
    end
    fab_ready_percent = 100;
    wait_quiet(20000);
    wait_cycles(100);

    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 27 - early; i++) begin
        open_tile(s, base + 24'h800 + 24'(i) * 24'h10 + 24'(s));
      end
      end_tile(s, base + 24'h800 + 24'(26 - early) * 24'h10 + 24'(s));
      for (int i = 0; i <= early + 1; i++) begin
        open_tile(s, base + 24'hC00 + 24'(i) * 24'h10 + 24'(s));
      end
    end
    wait_quiet(20000);
  endtask

  // opens, closes and forced closes in random order with the slots nearly full
  task automatic shuffle_ages(int variant, int count);
    bit [23:0] tiles[$];
    bit [23:0] tile;
    int pick;
    for (int s = 0; s < 4; s++) begin
      tiles.delete();
      for (int k = 0; k < count; k++) begin
        pick = rng.range(0, 99);
        if (pick < 55 || tiles.size() == 0) begin
          tile = 24'h68_0000 + 24'(variant) * 24'h1000 + 24'(k) * 24'h10 + 24'(s);
          open_tile(s, tile);
          tiles.push_back(tile);
        end else if (pick < 85) begin
          pick = rng.range(0, tiles.size() - 1);
          end_tile(s, tiles[pick]);
          tiles.delete(pick);
        end else begin
          push_write(s, tiles[rng.range(0, tiles.size() - 1)], 1 + rng.range(0, 1), rng.word() | 32'h1,
                     rng.sector_data(), 0);
        end
      end
    end
    wait_quiet(50000);
  endtask

  // single and double errors, injected through ECC_INJECT_*
  task automatic inject(bit [38:0] flips);
    reg_write(REG_ECC_INJECT_LO, flips[31:0]);
    reg_write(REG_ECC_INJECT_HI, {1'b1, 24'b0, flips[38:32]});
    check_register(REG_ECC_INJECT_LO);
    check_register(REG_ECC_INJECT_HI);
    // give the arm time to cross before the write that it must catch
    repeat (60) @(posedge ring_clk);
    model.table_model.arm_injection(popcount64({25'b0, flips}));
  endtask

  task automatic wait_injected();
    bit [31:0] value;
    int polls;
    value = 32'h8000_0000;
    polls = 0;
    while (value[31]) begin
      reg_read(REG_ECC_INJECT_HI, value);
      polls++;
      if (polls > 100) begin
        fail("ECC_INJECT_HI.ARM never cleared");
        return;
      end
    end
  endtask

  task automatic close_one(int slice, bit [23:0] tile, int planes);
    bit [255:0] mask;
    for (int n = 0; n < 64; n++) begin
      mask[4*n +: 4] = (planes == 0) ? 4'hF : 4'(n % planes);
    end
    push_write(slice, tile, 0, '1, mask, planes == 0);
    for (int p = 0; p < planes; p++) begin
      push_write(slice, tile, 1 + p, '1, rng.sector_data(), p == planes - 1);
    end
    wait_quiet(5000);
    wait_cycles(40);
  endtask

  function automatic bit [38:0] flip_bits(int count);
    bit [38:0] flips;
    int bit_index;
    flips = '0;
    while (popcount64({25'b0, flips}) < count) begin
      bit_index = rng.range(0, 38);
      flips[bit_index] = 1;
    end
    return flips;
  endfunction

  task automatic run_ecc();
    bit [23:0] victim;
    bit [23:0] other;
    bit [31:0] value;
    startup(BASE_HIGH);
    for (int round = 0; round < 8; round++) begin
      int slice;
      slice = round % 4;
      victim = {13'(round + 1), 8'(round * 7), 3'(round)};
      other = {13'(round + 200), 8'(round * 7), 3'(round)};

      // single error: corrected on a miss, the victim written back with its true value
      inject(round == 0 ? 39'h1 << 32 : (round == 1 ? 39'h1 << 13 : flip_bits(1)));
      close_one(slice, victim, round % 3);
      wait_injected();
      close_one(slice, other, 1);

      // single error: corrected on a hit
      inject(flip_bits(1));
      close_one(slice, victim + 24'h8, 2);
      wait_injected();
      close_one(slice, victim + 24'h8, 1);

      // double error: the entry is dropped with no write-back, and latched
      inject(round == 2 ? 39'h3 : flip_bits(2));
      close_one(slice, victim + 24'h10, 3);
      wait_injected();
      close_one(slice, other + 24'h10, 0);
      check_counters(1);
    end
    if (model.table_model.uncorrectable != 8 || model.table_model.corrected != 16) begin
      fail($sformatf("model counted %0d uncorrectable and %0d corrected entries", model.table_model.uncorrectable,
                     model.table_model.corrected));
    end
    do_flush("ecc flush", 1);
    check_counters(1);

    // a core reset clears ARM, and an ARM written during the reset is ignored
    reg_write(REG_ECC_INJECT_HI, 32'h8000_0003);
    repeat (20) @(posedge ring_clk);
    reg_read(REG_ECC_INJECT_HI, value);
    if (!value[31]) begin
      fail($sformatf("ECC_INJECT_HI reads %08h with no table write since ARM was set", value));
    end
    #0.3;
    core_reset_assert();
    #20.0;
    core_reset_release();
    wait_core_ready(300);
    reg_read(REG_ECC_INJECT_HI, value);
    if (value[31]) begin
      fail($sformatf("ECC_INJECT_HI reads %08h after a core reset, ARM not cleared", value));
    end
    #0.3;
    core_reset_assert();
    repeat (4) @(posedge ring_clk);
    reg_write(REG_ECC_INJECT_HI, 32'h8000_0003);
    reg_read(REG_FLUSH, value);
    // a flush written while the core is in reset ends at once
    reg_write(REG_FLUSH, 32'h1);
    reg_read(REG_FLUSH, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("FLUSH reads %08h after a request during a core reset, DONE and ABORTED expected", value));
    end
    core_reset_release();
    wait_core_ready(300);
    reg_read(REG_ECC_INJECT_HI, value);
    if (value[31]) begin
      fail($sformatf("ECC_INJECT_HI reads %08h: ARM written during the core reset was kept", value));
    end
    close_one(0, 24'h0A_0000, 1);
    close_one(0, 24'h0A_0000, 2);
    do_flush("ecc flush after the resets", 1);
    check_counters(1);
  endtask

  // ---------------------------------------------------------------------------
  // error counts held at 0xFFFF

  bit        feed_updates = 1'b0;
  bit [23:0] update_tiles [4] = '{24'h0B_2000, 24'h0B_2001, 24'h0B_2002, 24'h0B_2003};

  // Four entries in turn, so that no update takes its entry from one still in
  // flight, which would hide the injected flips.
  initial begin
    int next;
    next = 0;
    forever begin
      @(posedge clk);
      if (feed_updates && board.evict_queue[0].size() == 0) begin
        push_write(0, update_tiles[next], 0, '1, {64{4'hF}}, 1);
        next = (next + 1) % 4;
      end
    end
  end

  // ARM is written only after a read shows it clear, so every write arms
  // exactly one injection. The model takes each arm on its next update.
  task automatic inject_many(bit [38:0] flips, int count);
    bit [31:0] value;
    bit [31:0] echo;
    bit ok;
    int writes[$];
    reg_write(REG_ECC_INJECT_LO, flips[31:0]);
    while (count > 0) begin
      reg_read(REG_ECC_INJECT_HI, value);
      while (writes.size() > 0 && board.ring_result_ok.exists(writes[0])) begin
        board.ring_take(writes.pop_front(), echo, ok);
      end
      if (!value[31]) begin
        while (model.table_model.inject_armed) begin
          @(posedge clk);
        end
        writes.push_back(ring_issue(FLIT_WRITE, REG_ECC_INJECT_HI, {1'b1, 24'b0, flips[38:32]}));
        model.regs.write(REG_ECC_INJECT_HI, {1'b1, 24'b0, flips[38:32]});
        model.table_model.arm_injection(popcount64({25'b0, flips}));
        count--;
      end
    end
    foreach (writes[i]) begin
      ring_wait(writes[i], echo, ok);
    end
  endtask

  // the last flip is read back by a later update of the same entry
  task automatic settle_updates();
    int unsigned closed;
    wait_injected();
    closed = model.slices[0].closed;
    while (model.slices[0].closed < closed + 8) begin
      @(posedge clk);
    end
    feed_updates = 0;
    wait_quiet(20000);
    repeat (80) @(posedge ring_clk);
  endtask

  task automatic count_errors(bit [38:0] flips, int count, bit [15:0] corrected, bit [15:0] uncorrectable);
    feed_updates = 1;
    inject_many(flips, count);
    settle_updates();
    check_register(REG_ECC_CORRECTED);
    check_register(REG_ECC_ERROR);
    expect_count(REG_ECC_CORRECTED, corrected);
    expect_count(REG_ECC_ERROR, uncorrectable);
    note($sformatf("%0d corrected and %0d uncorrectable entries since reset, counts read as %04h and %04h",
                   model.table_model.corrected, model.table_model.uncorrectable, corrected, uncorrectable));
  endtask

  task automatic run_ecc_saturation();
    bit [38:0] single;
    bit [38:0] double;
    single = 39'h1 << 5;
    double = 39'h3 << 20;
    startup(BASE_HIGH);

    // each count climbs to 0xFFFE and stops at 0xFFFF
    count_errors(single, 65534, 16'hFFFE, 16'h0000);
    count_errors(single, 1, 16'hFFFF, 16'h0000);
    count_errors(single, 3, 16'hFFFF, 16'h0000);
    // The first uncorrectable entry is latched, so it is placed on a known tile
    // with no other update in flight.
    inject(double);
    close_one(0, update_tiles[0], 0);
    wait_injected();
    close_one(0, update_tiles[0], 0);
    count_errors(double, 65533, 16'hFFFF, 16'hFFFE);
    count_errors(double, 1, 16'hFFFF, 16'hFFFF);
    count_errors(double, 3, 16'hFFFF, 16'hFFFF);
    for (int i = 0; i < 4; i++) begin
      count_errors(i % 2 ? single : double, 1, 16'hFFFF, 16'hFFFF);
    end
    check_counters(1);

    // a ring reset clears the shadow, which refills with the core's counts
    #0.3;
    ring_reset_assert();
    #20.0;
    ring_reset_release();
    wait_core_ready(300);
    set_base(BASE_HIGH);
    repeat (80) @(posedge ring_clk);
    expect_count(REG_ECC_CORRECTED, 16'hFFFF);
    expect_count(REG_ECC_ERROR, 16'hFFFF);
    check_register(REG_ECC_ERROR);

    // a core reset clears both, and they count again from zero
    #0.3;
    core_reset_assert();
    #20.0;
    core_reset_release();
    wait_core_ready(300);
    repeat (80) @(posedge ring_clk);
    check_register(REG_ECC_ERROR);
    expect_count(REG_ECC_CORRECTED, 16'h0000);
    expect_count(REG_ECC_ERROR, 16'h0000);
    count_errors(single, 2, 16'd2, 16'd0);
    inject(double);
    close_one(0, update_tiles[1], 0);
    wait_injected();
    close_one(0, update_tiles[1], 0);
    check_counters(1);
    do_flush("flush after the error counts", 1);
    check_counters(1);
  endtask

  task automatic run_flush();
    bit [31:0] value;
    int id;
    bit ok;
    startup(BASE_HIGH);
    ring_noise = 1;

    // flush in mid-traffic, with closes and updates under way
    set_generators(300, 8);
    wait_cycles(1500);
    do_flush("flush in mid-traffic", 1);
    wait_cycles(1200);
    do_flush("second flush in mid-traffic", 1);

    // two flushes in a row, each read on the next flit
    do_flush("back-to-back flush A", 1);
    do_flush("back-to-back flush B", 1);

    // a second request while the first is under way, then a third
    wait_cycles(1500);
    do_flush("flush with one waiting", 2);
    wait_cycles(800);
    do_flush("flush with requests while waiting", 3);
    wait_quiet(400000);

    // ENABLE low holds the ports while closes already under way finish
    for (int s = 0; s < 4; s++) begin
      push_write(s, 24'h50_0000 + 24'(s), 0, '1, {64{4'h0}}, 0);
      push_write(s, 24'h50_0000 + 24'(s), 1, '1, rng.sector_data(), 1);
    end
    wait_cycles(1);
    reg_write(REG_CTRL, 32'h0);
    repeat (20) @(posedge ring_clk);
    for (int s = 0; s < 4; s++) begin
      push_write(s, 24'h50_1000 + 24'(s), 0, '1, {64{4'hF}}, 1);
    end
    repeat (20) @(posedge ring_clk);
    for (int s = 0; s < 4; s++) begin
      if (!evict_valid[s] || evict_current[s].tile != 24'h50_1000 + 24'(s)) begin
        fail($sformatf("slice %0d accepted a write with ENABLE low", s));
      end
    end
    check_register(REG_CTRL);
    reg_write(REG_CTRL, 32'h1);
    wait_quiet(5000);
    do_flush("flush after enable", 1);
    check_counters(1);
    ring_noise = 0;

    // tiles caught by a flush in mid-eviction, on slice 0 and then on all four
    flush_mid_eviction(1, '{4, 0, 0, 0}, 24'h5C_0000);
    flush_mid_eviction(4, '{2, 3, 4, 5}, 24'h5C_0100);
    flush_mid_eviction(4, '{6, 7, 2, 3}, 24'h5C_0200);
    check_counters(1);
  endtask

  // The sign-off bench may not reach into the design, so this run stands
  // apart, in a build with SLICE_PORTS.
  task automatic run_flush_edge();
    startup(BASE_HIGH);
    set_generators(40, 4);
    wait_quiet(100000);
    do_flush("flush before the edge case", 1);
    flush_edge_write();
    check_counters(1);
  endtask

  // samples 64 / planes in a row for each plane, in plane order
  function automatic bit [255:0] banded_mask(int planes);
    bit [255:0] mask;
    for (int n = 0; n < 64; n++) begin
      mask[4*n +: 4] = 4'(n * planes / 64);
    end
    return mask;
  endfunction

  function automatic void expect_sector(string where, bit [23:0] tile, int sector, bit [255:0] data);
    bit [26:0] line;
    line = sector_line(tile, sector);
    if (board.dut_memory.sector_written(line, sector % 2) != '1 || board.dut_memory.sector_data(line, sector % 2) != data) begin
      fail($sformatf("%s: tile %06h sector %0d in memory is %h (enables %h), %h expected", where, tile, sector,
                     board.dut_memory.sector_data(line, sector % 2), board.dut_memory.sector_written(line, sector % 2),
                     data));
    end
  endfunction

  function automatic void expect_descriptor(string where, bit [23:0] tile, int planes, bit [1:0] state);
    bit [31:0] value;
    bit whole;
    whole = board.dut_memory.read_word(descriptor_line(model.regs.desc_base, tile), int'(tile[3:0]), value);
    if (!whole || value != descriptor_word(tile, planes, state)) begin
      fail($sformatf("%s: descriptor of tile %06h in memory is %08h (whole %0d), %08h expected", where, tile, value,
                     whole, descriptor_word(tile, planes, state)));
    end
  endfunction

  // The mask and plane 0 of each tile are in when the flush comes, so the flush
  // writes the tile out as it stands and leaves it open. The other planes then
  // complete the same tile, and its close writes it whole.
  task automatic flush_mid_eviction(int slices, int planes[4], bit [23:0] first_tile);
    bit [255:0] plane_data [4][8];
    bit [23:0] tile;
    string where;

    for (int s = 0; s < slices; s++) begin
      tile = first_tile + 24'(s);
      for (int p = 0; p < planes[s]; p++) begin
        plane_data[s][p] = rng.sector_data();
      end
      push_write(s, tile, 0, '1, banded_mask(planes[s]), 0);
      push_write(s, tile, 1, '1, plane_data[s][0], 0);
    end
    wait_quiet(20000);
    where = $sformatf("flush of tile %06h in mid-eviction", first_tile);
    do_flush(where, 1);
    for (int s = 0; s < slices; s++) begin
      tile = first_tile + 24'(s);
      expect_sector(where, tile, 0, banded_mask(planes[s]));
      expect_sector(where, tile, 1, plane_data[s][0]);
      for (int k = 2; k <= planes[s]; k++) begin
        expect_sector(where, tile, k, '0);
      end
      expect_descriptor(where, tile, planes[s], STATE_FLUSHED);
    end

    for (int s = 0; s < slices; s++) begin
      tile = first_tile + 24'(s);
      for (int p = 1; p < planes[s]; p++) begin
        push_write(s, tile, 1 + p, '1, plane_data[s][p], p == planes[s] - 1);
      end
    end
    wait_quiet(20000);
    where = $sformatf("close of tile %06h after its flush", first_tile);
    do_flush(where, 1);
    for (int s = 0; s < slices; s++) begin
      tile = first_tile + 24'(s);
      expect_sector(where, tile, 0, banded_mask(planes[s]));
      for (int p = 0; p < planes[s]; p++) begin
        expect_sector(where, tile, 1 + p, plane_data[s][p]);
      end
      expect_descriptor(where, tile, planes[s], STATE_CLOSED);
    end
  endtask

  // slice 0's partition ports at each core edge
  typedef struct {
    longint    cycle;
    bit        flush;
    bit        idle_high;
    bit        idle_low;
    bit        take;
    bit [23:0] take_tile;
    bit        request;
    bit [23:0] request_tile;
    bit [1:0]  request_state;
    bit [4:0]  request_slot;
    bit        response;
    bit [4:0]  response_slot;
  } port_sample_t;

  bit           port_watch = 1'b0;
  port_sample_t port_samples[$];

`ifdef SLICE_PORTS
  always @(posedge clk) begin
    port_sample_t sample;
    if (port_watch) begin
      sample.cycle = cycle;
      sample.flush = dut.u_slice0.cfg_flush === 1'b1;
      sample.idle_high = dut.u_slice0.sts_idle === 1'b1;
      sample.idle_low = dut.u_slice0.sts_idle === 1'b0;
      sample.take = dut.u_slice0.evict_valid === 1'b1 && dut.u_slice0.evict_ready === 1'b1;
      sample.take_tile = dut.u_slice0.evict_tile;
      sample.request = dut.u_slice0.desc_req_valid === 1'b1;
      sample.request_tile = dut.u_slice0.desc_req_tile;
      sample.request_state = dut.u_slice0.desc_req_state;
      sample.request_slot = dut.u_slice0.desc_req_slot;
      sample.response = dut.u_slice0.desc_rsp_valid === 1'b1;
      sample.response_slot = dut.u_slice0.desc_rsp_slot;
      port_samples.push_back(sample);
    end
  end
`endif

  // A new tile's write taken at the edge where cfg_flush first reads high at
  // slice 0. From the next cycle sts_idle must stay low until the tile's
  // write-out has been answered, and then rise.
  task automatic flush_edge_write();
    string where;
    bit [31:0] value;
    int waited;
    int rise;
    int request;
    int answer;
    int early;
    where = "write at the flush edge";
`ifndef SLICE_PORTS
    fail($sformatf("%s: slice 0's ports are not watched in this build (SLICE_PORTS)", where));
    return;
`endif

    wait_quiet(20000);
    wait_cycles(50);
    ring_drain();
    edge_write.tile = 24'h5D_0000;
    edge_write.sector = 0;
    edge_write.be = '1;
    edge_write.data = banded_mask(2);
    edge_write.last = 0;
    edge_write_armed = 1;
    port_samples.delete();
    port_watch = 1;
    flush_active = 1;
    flush_aborted = 0;
    void'(ring_issue(FLIT_WRITE, REG_FLUSH, 32'h1));
    waited = 0;
    while (edge_write_armed && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (edge_write_armed) begin
      edge_write_armed = 0;
      fail($sformatf("%s: cfg_flush never rose at slice 0", where));
    end

    // the write is in the model before the flush
    @(posedge clk);
    #(period_ns / 4.0);
    model.flush();
    take_closes();
    poll_flush_done(value, 20000);
    flush_active = 0;
    port_watch = 0;
    if (value[2:0] != 3'b001) begin
      fail($sformatf("%s: flush ends with FLUSH %08h, DONE alone expected", where, value));
    end
    if (expected_total() > 0) begin
      fail($sformatf("%s: DONE read with %0d closes not yet written", where, expected_total()));
    end
    compare_images(where);

    rise = -1;
    request = -1;
    answer = -1;
    foreach (port_samples[i]) begin
      if (rise < 0 && port_samples[i].flush) begin
        rise = i;
      end
      if (rise >= 0 && request < 0 && port_samples[i].request && port_samples[i].request_tile == edge_write.tile
          && port_samples[i].request_state == STATE_FLUSHED) begin
        request = i;
      end
      if (request >= 0 && answer < 0 && i > request && port_samples[i].response
          && port_samples[i].response_slot == port_samples[request].request_slot) begin
        answer = i;
      end
    end
    if (rise < 0) begin
      fail($sformatf("%s: no sample of cfg_flush high", where));
      return;
    end
    if (!port_samples[rise].take || port_samples[rise].take_tile != edge_write.tile) begin
      fail($sformatf("%s: slice 0 did not take the write at cycle %0d, where cfg_flush first reads high", where,
                     port_samples[rise].cycle));
      return;
    end
    if (request < 0 || answer < 0) begin
      fail($sformatf("%s: no answered write-out update of tile %06h at slice 0", where, edge_write.tile));
      return;
    end
    note($sformatf("%s: taken at cycle %0d, write-out update at %0d, answered at %0d", where,
                   port_samples[rise].cycle, port_samples[request].cycle, port_samples[answer].cycle));
    early = -1;
    for (int i = rise + 1; i <= answer; i++) begin
      if (early < 0 && !port_samples[i].idle_low) begin
        early = i;
      end
    end
    if (early >= 0) begin
      fail($sformatf("%s: sts_idle is not low at cycle %0d, %0d cycles after the edge, before the write-out was answered",
                     where, port_samples[early].cycle, port_samples[early].cycle - port_samples[rise].cycle));
    end
    rise = -1;
    for (int i = answer + 1; i < port_samples.size() && port_samples[i].flush; i++) begin
      if (rise < 0 && port_samples[i].idle_high) begin
        rise = i;
      end
    end
    if (rise < 0) begin
      fail($sformatf("%s: sts_idle did not rise after the write-out was answered", where));
    end

    // the tile is still open, and its own close writes it whole
    board.allowed_bases.delete();
    if (model.regs.base_valid) begin
      board.allowed_bases.push_back(model.regs.desc_base);
    end
    push_write(0, edge_write.tile, 2, '1, rng.sector_data(), 1);
    wait_quiet(20000);
    do_flush("close of the tile written at the flush edge", 1);
  endtask

  // a closing write on every slice, waiting at the port when the reset ends
  int first_access_tiles = 0;

  task automatic present_first_access();
    evict_write_t write;
    for (int s = 0; s < 4; s++) begin
      write.tile = 24'h70_0000 + 24'(first_access_tiles * 4 + s);
      write.sector = 0;
      write.be = '1;
      write.data = {64{4'(first_access_tiles % 3)}};
      write.last = 1;
      board.evict_queue[s].push_front(write);
    end
    first_access_tiles++;
  endtask

  // first access after a reset: the write presented at release and the cycles to its acceptance
  task automatic check_first_access(string which, longint released, longint accept_before[4]);
    longint waited;
    waited = 0;
    while (total_accepts == accept_before[0] && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("%s: first write accepted %0d cycles after release", which, cycle - released));
    if (cycle - released > 6) begin
      fail($sformatf("%s: no write accepted within 6 cycles of the release", which));
    end
  endtask

  task automatic run_resets();
    bit [31:0] value;
    longint released;
    longint accepts_before [4];
    int id;
    bit ok;

    startup(BASE_HIGH);
    ring_noise = 1;
    idle_random = 1;

    // core reset alone in mid-traffic; write-backs then go to the base the ring holds
    set_generators(200, 6);
    wait_cycles(1300);
    #0.37;
    core_reset_assert();
    present_first_access();
    #20.0;
    accepts_before[0] = total_accepts;
    core_reset_release();
    released = cycle;
    check_first_access("core reset", released, accepts_before);
    wait_core_ready(200);
    // the sweep ends within 270 cycles; the rest is the crossing and the polling
    note($sformatf("core reset: CORE_READY read %0d cycles after release", cycle - released));
    if (cycle - released > 400) begin
      fail("CORE_READY took over 400 cycles after a core reset");
    end
    check_register(REG_DESC_BASE);
    check_register(REG_STATUS);
    wait_quiet(400000);
    do_flush("after a core reset", 1);
    check_counters(1);

    // ring reset alone in mid-traffic; core traffic goes on
    set_generators(200, 6);
    wait_cycles(1100);
    #0.61;
    accepts_before[0] = total_accepts;
    ring_reset_assert();
    model.new_epoch();
    #20.0;
    ring_reset_release();
    released = ring_cycle;
    if (total_accepts == accepts_before[0]) begin
      fail("no eviction write was accepted during the ring reset");
    end
    while (ring_in_ready !== 1'b1 && ring_cycle - released < 20) begin
      @(posedge ring_clk);
    end
    note($sformatf("ring reset: ring_in_ready high %0d ring cycles after release", ring_cycle - released));
    if (ring_cycle - released > 4) begin
      fail("ring_in_ready rose more than four ring cycles after ring_rst_n");
    end
    id = ring_issue(FLIT_READ, REG_ID, '0);
    ring_wait(id, value, ok);
    note($sformatf("ring reset: first flit answered %0d ring cycles after release", ring_cycle - released));
    if (ring_cycle - released > 10) begin
      fail("ring reset: the first flit after release took over 10 ring cycles");
    end
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %08h after the ring reset", value));
    end
    check_register(REG_CTRL);
    check_register(REG_STATUS);
    check_register(REG_DESC_BASE);
    check_register(REG_FLUSH);
    wait_cycles(300);
    set_base(BASE_LOW);
    wait_quiet(400000);
    do_flush("after a ring reset", 1);
    check_counters(1);

    // ring reset with dirty entries: nothing may go to base zero before DESC_BASE is written
    for (int i = 0; i < 24; i++) begin
      push_write(i % 4, 24'h60_0000 + 24'(i) * 24'h8 + 24'(i % 4), 0, '1, {64{4'h0}}, 0);
      push_write(i % 4, 24'h60_0000 + 24'(i) * 24'h8 + 24'(i % 4), 1, '1, rng.sector_data(), 1);
    end
    wait_quiet(20000);
    wait_cycles(100);
    #0.2;
    ring_reset_assert();
    #20.0;
    ring_reset_release();
    board.allowed_bases.delete();
    for (int i = 0; i < 16; i++) begin
      push_write(i % 4, 24'h61_0000 + 24'(i) * 24'h8 + 24'(i % 4), 0, '1, {64{4'h0}}, 0);
      push_write(i % 4, 24'h61_0000 + 24'(i) * 24'h8 + 24'(i % 4), 1, '1, rng.sector_data(), 1);
    end
    wait_cycles(3000);
    check_register(REG_STATUS);
    set_base(BASE_HIGH);
    wait_quiet(20000);
    do_flush("after a ring reset with dirty entries", 1);
    check_counters(1);

    // core reset during a flush ends it with DONE and ABORTED
    set_generators(160, 10);
    wait_cycles(1500);
    for (int s = 0; s < 4; s++) begin
      evict_hold[s] = 1;
    end
    while (!drivers_idle()) begin
      @(posedge clk);
    end
    model.flush();
    take_closes();
    flush_active = 1;
    reg_write(REG_FLUSH, 32'h1);
    reg_read(REG_FLUSH, value);
    if (value[0]) begin
      fail("flush finished before the core reset could interrupt it");
    end
    wait_cycles(25);
    #0.45;
    core_reset_assert();
    #20.0;
    core_reset_release();
    for (int s = 0; s < 4; s++) begin
      evict_hold[s] = 0;
    end
    wait_core_ready(200);
    reg_read(REG_FLUSH, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("FLUSH reads %08h after a core reset during the flush, DONE and ABORTED expected", value));
    end
    // the resent configuration must not start another flush
    for (int s = 0; s < 4; s++) begin
      push_write(s, 24'h62_0000 + 24'(s), 0, '1, {64{4'h1}}, 0);
    end
    wait_cycles(600);
    for (int s = 0; s < 4; s++) begin
      if (!model.slices[s].is_open(24'h62_0000 + 24'(s))) begin
        fail($sformatf("slice %0d: tile not opened after the reset", s));
      end
      push_write(s, 24'h62_0000 + 24'(s), 2, '1, rng.sector_data(), 1);
    end
    wait_quiet(400000);
    do_flush("after a core reset during a flush", 1);
    check_counters(1);

    // both resets together at their minimum length, then a first access on each side
    set_generators(100, 6);
    wait_cycles(900);
    #0.13;
    core_reset_assert();
    ring_reset_assert();
    model.new_epoch();
    present_first_access();
    #20.0;
    accepts_before[0] = total_accepts;
    core_reset_release();
    ring_reset_release();
    released = cycle;
    check_first_access("both resets", released, accepts_before);
    wait_core_ready(200);
    check_register(REG_CTRL);
    check_register(REG_STATUS);
    set_base(BASE_LOW);
    wait_quiet(400000);
    do_flush("after both resets", 1);
    check_counters(1);
    ring_noise = 0;
    idle_random = 0;

    for (int later = 0; later < 2; later++) begin
      flush_after_ring_reset(later);
      arm_after_ring_reset(later);
    end
    abandoned_flush();
  endtask

  // A ring reset abandons a flush whose write-out of an open tile on slice 0
  // is held up by the stalled fabric. The update of that write-out waits for
  // DESC_BASE, and until it is answered a write or close to the open tile must
  // wait in the port, which holds at most two writes.
  task automatic abandoned_flush();
    string where;
    bit [31:0] value;
    bit [255:0] planes [8];
    bit [23:0] tile;
    bit [26:0] base;
    bit ok;
    int id;
    int closed;
    int waited;
    bit waiting;
    longint accepts;
    where = "write after an abandoned flush";
    tile = 24'h68_0000;
    base = model.regs.desc_base;

    close_open_tiles();
    do_flush({where, ", the flush before"}, 1);
    push_write(0, tile, 0, '1, banded_mask(8), 0);
    for (int p = 0; p < 8; p++) begin
      planes[p] = rng.sector_data();
      push_write(0, tile, 1 + p, '1, planes[p], 0);
    end
    wait_quiet(20000);
    wait_cycles(50);
    ring_drain();

    // the flush, stuck on the fabric
    fab_ready_percent = 0;
    wait_cycles(4);
    closed = int'(model.slices[0].closed);
    model.write_out_open_tiles();
    take_closes();
    id = ring_issue(FLIT_WRITE, REG_FLUSH, 32'h1);
    ring_wait(id, value, ok);
    repeat (60) @(posedge ring_clk);
    reg_read(REG_FLUSH, value);
    if (value[2:0] != 3'b100) begin
      fail($sformatf("%s: not reached, FLUSH reads %08h before the ring reset, PENDING alone expected", where, value));
    end

    ring_drain();
    #0.3;
    ring_reset_assert();
    #20.0;
    ring_reset_release();
    board.allowed_bases.delete();
    repeat (80) @(posedge ring_clk);
    reg_read(REG_SLICE_CLOSED, value);
    if (value[15:0] != 16'(closed)) begin
      fail($sformatf("%s: not reached, SLICE_CLOSED0 reads %0d after the ring reset, %0d expected with the write-out unsent",
                     where, value[15:0], closed));
    end

    // a plane, the close, then a new tile behind them
    accepts = total_accepts;
    push_write(0, tile, 2, '1, rng.sector_data(), 0);
    push_write(0, tile, 0, '0, '0, 1);
    push_write(0, tile + 24'h1, 0, '1, banded_mask(1), 0);
    push_write(0, tile + 24'h1, 1, '1, rng.sector_data(), 0);
    wait_cycles(200);
    fab_ready_percent = 100;
    waited = 0;
    while (board.expect_queue[0].size() > 0 && board.expect_queue[0][0].state == STATE_FLUSHED && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (board.expect_queue[0].size() > 0 && board.expect_queue[0][0].state == STATE_FLUSHED) begin
      fail($sformatf("%s: not reached, the write-out of tile %06h did not leave once the fabric ran", where, tile));
    end
    wait_cycles(600);

    // nothing behind the write-out may move before DESC_BASE
    note($sformatf("%s: slice 0 took %0d of four writes before DESC_BASE", where, total_accepts - accepts));
    if (total_accepts - accepts > 2) begin
      fail($sformatf("%s: slice 0 took %0d writes with the write-out unanswered, at most two expected", where,
                     total_accepts - accepts));
    end
    waiting = 0;
    foreach (board.expect_queue[0][i]) begin
      if (board.expect_queue[0][i].next_sector != 0) begin
        fail($sformatf("%s: sector %0d of tile %06h (state %0d) written with the write-out unanswered", where,
                       board.expect_queue[0][i].next_sector - 1, board.expect_queue[0][i].tile,
                       board.expect_queue[0][i].state));
      end
      waiting |= board.expect_queue[0][i].tile == tile && board.expect_queue[0][i].state == STATE_CLOSED;
    end
    if (!model.slices[0].is_open(tile) && !waiting) begin
      fail($sformatf("%s: the close of tile %06h written with the write-out unanswered", where, tile));
    end
    reg_read(REG_SLICE_CLOSED, value);
    if (value[15:0] != 16'(closed + 1)) begin
      fail($sformatf("%s: SLICE_CLOSED0 reads %0d before DESC_BASE, %0d expected (the write-out alone)", where,
                     value[15:0], closed + 1));
    end

    set_base(base);
    board.allowed_bases.delete();
    add_base(base);
    wait_quiet(20000);
    if (model.slices[0].is_open(tile)) begin
      fail($sformatf("%s: tile %06h still open after its close", where, tile));
    end
    push_write(0, tile + 24'h1, 0, '0, '0, 1);
    wait_quiet(20000);
    do_flush(where, 1);
    check_counters(1);
  endtask

  // A ring reset of a quiet block, after which the flit under test is the
  // first one taken, or the one behind a read of ID.
  task automatic quiet_ring_reset(bit later);
    wait_quiet(20000);
    wait_cycles(100);
    ring_drain();
    #0.3;
    ring_reset_assert();
    #20.0;
    ring_reset_release();
    board.allowed_bases.delete();
    if (later) begin
      void'(ring_issue(FLIT_READ, REG_ID, '0));
    end
  endtask

  // The core keeps running through a ring reset, so a flush requested right
  // after it is no abort. It waits for DESC_BASE, as do the updates of the
  // tiles that it writes out.
  task automatic flush_after_ring_reset(bit later);
    string where;
    bit [31:0] value;
    bit ok;
    int id;
    bit [23:0] tile;
    where = $sformatf("flush as flit %0d after a ring reset", later + 1);

    do_flush({where, ", the flush before"}, 1);
    for (int s = 0; s < 4; s++) begin
      tile = 24'h66_0000 + 24'(later) * 24'h100 + 24'(s);
      queue_close(s, tile, 1 + s);
      push_write(s, tile + 24'h10, 0, '1, banded_mask(2), 0);
      push_write(s, tile + 24'h10, 2, '1, rng.sector_data(), 0);
    end
    quiet_ring_reset(later);

    model.flush();
    take_closes();
    flush_active = 1;
    flush_aborted = 0;
    id = ring_issue(FLIT_WRITE, REG_FLUSH, 32'h1);
    ring_wait(id, value, ok);
    reg_read(REG_FLUSH, value);
    if (value[2:0] != 3'b100) begin
      fail($sformatf("%s: FLUSH reads %08h, PENDING alone expected", where, value));
    end
    repeat (100) @(posedge ring_clk);
    reg_read(REG_FLUSH, value);
    if (value[2:0] != 3'b100) begin
      fail($sformatf("%s: FLUSH reads %08h with no DESC_BASE yet, PENDING alone expected", where, value));
    end
    check_register(REG_STATUS);

    set_base(later ? BASE_HIGH : BASE_LOW);
    poll_flush_done(value, 20000);
    flush_active = 0;
    if (value[2:0] != 3'b001) begin
      fail($sformatf("%s: flush ends with FLUSH %08h, DONE alone expected", where, value));
    end
    if (expected_total() > 0) begin
      fail($sformatf("%s: DONE read with %0d closes not yet written", where, expected_total()));
    end
    compare_images(where);
    check_counters(1);
    board.allowed_bases.delete();
    board.allowed_bases.push_back(model.regs.desc_base);
    for (int s = 0; s < 4; s++) begin
      push_write(s, 24'h66_0010 + 24'(later) * 24'h100 + 24'(s), 1, '1, rng.sector_data(), 1);
    end
    wait_quiet(20000);
  endtask

  // An ARM taken right after a ring reset stays armed until the table's next
  // entry write, which cannot come before DESC_BASE is written.
  task automatic arm_after_ring_reset(bit later);
    string where;
    bit [31:0] value;
    bit [31:0] arm;
    bit ok;
    int id;
    bit [23:0] tile;
    where = $sformatf("ARM as flit %0d after a ring reset", later + 1);
    tile = 24'h67_0000 + 24'(later) * 24'h100;

    do_flush({where, ", the flush before"}, 1);
    quiet_ring_reset(later);
    arm = {1'b1, 24'b0, 7'h01};
    id = ring_issue(FLIT_WRITE, REG_ECC_INJECT_HI, arm);
    ring_wait(id, value, ok);
    if (ok) begin
      model.regs.write(REG_ECC_INJECT_HI, arm);
      model.table_model.arm_injection(1);
    end
    reg_read(REG_ECC_INJECT_HI, value);
    if (!value[31]) begin
      fail($sformatf("%s: ECC_INJECT_HI reads %08h, ARM expected", where, value));
    end
    repeat (100) @(posedge ring_clk);
    reg_read(REG_ECC_INJECT_HI, value);
    if (!value[31]) begin
      fail($sformatf("%s: ECC_INJECT_HI reads %08h with no DESC_BASE yet, ARM expected", where, value));
    end
    check_register(REG_STATUS);

    set_base(later ? BASE_LOW : BASE_HIGH);
    repeat (40) @(posedge ring_clk);
    reg_read(REG_ECC_INJECT_HI, value);
    if (!value[31]) begin
      fail($sformatf("%s: ECC_INJECT_HI reads %08h with no entry written yet, ARM expected", where, value));
    end

    // the flip lands on this close's entry and is corrected by the next one
    close_one(1, tile, 2);
    wait_injected();
    close_one(1, tile, 1);
    check_counters(1);
    do_flush(where, 1);
  endtask

  // resets at the minimum length, swept across a configuration and a status transfer
  real flush_done_ns = 0.0;

  task automatic ring_drain();
    ring_noise = 0;
    while (board.ring_send_queue.size() > 0 || ring_in_valid) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  // A flush of a clean, idle block always takes the same time, so the time at which
  // DONE crosses back can be measured once and the resets placed around it.
  task automatic measure_flush();
    bit [31:0] value;
    realtime start;
    do_flush("sweep warm-up", 1);
    ring_drain();
    model.flush();
    take_closes();
    start = $realtime;
    void'(ring_issue(FLIT_WRITE, REG_FLUSH, 32'h1));
    value = '0;
    while (!value[0]) begin
      reg_read(REG_FLUSH, value);
      if ($realtime - start > 20000.0) begin
        fail("flush of an idle block did not finish");
        return;
      end
    end
    flush_done_ns = $realtime - start;
    note($sformatf("an idle flush reads DONE %0.1f ns after the request", flush_done_ns));
  endtask

  task automatic run_reset_sweep();
    bit [31:0] value;
    bit [26:0] bases [2];
    int iterations;
    int kind;
    int transfer;
    real offset;
    bit [31:0] ctrl;
    bit [31:0] status;
    bit [31:0] flush_value;

    iterations = 72;
    void'($value$plusargs("sweep=%d", iterations));
    bases[0] = BASE_ALT_A;
    bases[1] = BASE_ALT_B;
    startup(BASE_ALT_A);
    idle_random = 1;
    measure_flush();

    for (int i = 0; i < iterations; i++) begin
      kind = i % 3;
      transfer = (i / 3) % 3;
      offset = real'(i / 9) * 4.0 + real'(i % 4) + 0.21;

      // random traffic first
      ring_noise = 1;
      set_generators(8, 3);
      for (int s = 0; s < 4; s++) begin
        generators[s].tile_high = TILE_TOP_SMALL;
        generators[s].drop_percent = 5;
      end
      fab_ready_percent = 40 + rng.range(0, 60);
      wait_cycles(rng.range(50, 200));
      for (int s = 0; s < 4; s++) begin
        evict_hold[s] = 1;
      end
      while (!drivers_idle()) begin
        @(posedge clk);
      end
      if (transfer == 2) begin
        do_flush($sformatf("sweep %0d before the flush transfer", i), 1);
        for (int s = 0; s < 4; s++) begin
          evict_hold[s] = 1;
        end
      end
      ring_drain();

      // the transfer, and a reset asserted part way through it
      case (transfer)
        0: begin
          void'(ring_issue(FLIT_WRITE, REG_DESC_BASE, {5'b0, bases[(i / 3) % 2]}));
          add_base(bases[(i / 3) % 2]);
        end
        1: void'(ring_issue(FLIT_WRITE, REG_CTRL, 32'h0));
        default: begin
          model.flush();
          take_closes();
          flush_active = 1;
          void'(ring_issue(FLIT_WRITE, REG_FLUSH, 32'h1));
          offset = flush_done_ns - 40.0 + offset * 1.5;
          if (offset < 0.0) begin
            offset = 0.21;
          end
        end
      endcase
      #(offset);
      if (kind != 1) begin
        core_reset_assert();
      end
      if (kind != 0) begin
        ring_reset_assert();
        model.new_epoch();
      end
      #20.0;
      core_reset_release();
      ring_reset_release();
      for (int s = 0; s < 4; s++) begin
        evict_hold[s] = 0;
      end

      // the core must run on what the ring holds
      wait_core_ready(300);
      reg_read(REG_CTRL, ctrl);
      reg_read(REG_DESC_BASE, value);
      reg_read(REG_STATUS, status);
      if (kind != 0 && (ctrl[0] != 1 || status[0] != 0 || value[26:0] != 0)) begin
        fail($sformatf("sweep %0d: registers not reset by the ring reset (CTRL %08h STATUS %08h DESC_BASE %08h)",
                       i, ctrl, status, value));
      end
      if (kind == 0) begin
        repeat (10) @(posedge ring_clk);
        reg_read(REG_FLUSH, flush_value);
        if (transfer == 2 && !flush_value[0]) begin
          fail($sformatf("sweep %0d: FLUSH reads %08h after a core reset during the flush", i, flush_value));
        end
      end
      flush_active = 0;
      model.regs.enable = ctrl[0];
      model.regs.base_valid = status[0];
      model.regs.desc_base = value[26:0];
      board.allowed_bases.delete();
      if (status[0]) begin
        add_base(value[26:0]);
      end
      if (kind == 1) begin
        foreach (bases[b]) begin
          add_base(bases[b]);
        end
      end
      check_register(REG_ECC_INJECT_LO);

      if (!ctrl[0]) begin
        push_write(i % 4, 24'h07_0000 + 24'(i * 4 + i % 4), 0, '1, {64{4'hF}}, 1);
        wait_cycles(60);
        if (!evict_valid[i % 4]) begin
          fail($sformatf("sweep %0d: a write was accepted while CTRL.ENABLE reads 0", i));
        end
        reg_write(REG_CTRL, 32'h1);
      end
      if (!status[0]) begin
        set_base(bases[i % 2]);
      end

      // then traffic and a flush, with every write-back at the base read above
      set_generators(6, 3);
      for (int s = 0; s < 4; s++) begin
        generators[s].tile_high = TILE_TOP_SMALL;
      end
      wait_quiet(20000);
      do_flush($sformatf("sweep %0d (reset %0d, transfer %0d, %0.2f ns)", i, kind, transfer, offset), 1);
      if (board.errors > 0) begin
        break;
      end
    end
    ring_noise = 0;
    check_counters(0);
    idle_random = 0;
  endtask

  // ring registers: every address, read-only writes, unmapped addresses, passing flits
  // both resets on a quiet block, so that every register starts from its reset value again
  task automatic restart(bit [26:0] base);
    wait_quiet(20000);
    #0.3;
    core_reset_assert();
    ring_reset_assert();
    model.new_epoch();
    #20.0;
    core_reset_release();
    ring_reset_release();
    wait_core_ready(300);
    configure_from_reset(base);
  endtask

  task automatic run_registers(bit after_other_run);
    bit [31:0] value;
    if (after_other_run) begin
      restart(BASE_LOW);
    end else begin
      startup(BASE_LOW);
    end
    ring_noise = 1;
    ring_out_ready_percent = 60;
    for (int a = 0; a < 64; a++) begin
      check_register(8'(a));
    end
    check_register(8'hFF);
    for (int a = 0; a < 64; a++) begin
      if (a != REG_FLUSH && a != REG_ECC_INJECT_HI && a != REG_CTRL && a != REG_DESC_BASE) begin
        reg_write(8'(a), rng.word());
      end
    end
    reg_write(REG_ECC_INJECT_HI, 32'h0000_007F);
    for (int a = 0; a < 64; a++) begin
      check_register(8'(a));
    end
    reg_write(REG_ECC_INJECT_LO, '0);
    reg_write(REG_ECC_INJECT_HI, '0);
    set_base(BASE_HIGH);
    check_register(REG_DESC_BASE);
    set_generators(60, 4);
    wait_quiet(100000);
    do_flush("registers flush", 1);
    check_counters(1);
    ring_noise = 0;

    // with test_mode high the resets reach the logic straight from the pins
    wait_quiet(20000);
    test_mode = 1'b1;
    #0.3;
    core_reset_assert();
    ring_reset_assert();
    model.new_epoch();
    #20.0;
    core_reset_release();
    ring_reset_release();
    wait_core_ready(300);
    set_base(BASE_LOW);
    set_generators(20, 3);
    wait_quiet(100000);
    do_flush("flush with test_mode high", 1);
    check_counters(1);
    test_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // descriptor table cases from the pipeline and protocol models (tests/cases/desc_*.txt)

  // Planes first and the closing mask write last. A few empty samples carry random
  // pointers, so that two slices' closes of one tile differ.
  task automatic queue_close(int slice, bit [23:0] tile, int planes);
    bit [255:0] mask;
    for (int n = 0; n < 64; n++) begin
      mask[4*n +: 4] = (planes == 0) ? 4'hF : 4'(n % planes);
    end
    for (int n = 60; n < 64; n++) begin
      mask[4*n +: 4] = 4'(rng.range(8, 15));
    end
    for (int p = 0; p < planes; p++) begin
      push_write(slice, tile, 1 + p, '1, rng.sector_data(), 0);
    end
    push_write(slice, tile, 0, '1, mask, 1);
  endtask

  task automatic fresh_table();
    wait_quiet(20000);
    #0.3;
    core_reset_assert();
    #20.0;
    core_reset_release();
    wait_core_ready(300);
  endtask

  task automatic run_cases();
    bit [23:0] tile_a;
    bit [23:0] tile_b;
    bit [23:0] tile_c;
    bit [23:0] tile_d;
    tile_a = 24'h00_0000;
    tile_b = 24'h00_0800;
    tile_c = 24'h00_0008;
    tile_d = 24'h00_0001;
    startup(BASE_HIGH);

    // bank stall: A from two slices around B on the same entry, at several spacings
    board.order_free[tile_a] = 1;
    for (int gap = 0; gap < 6; gap++) begin
      fork
        begin
          queue_close(1, tile_a, 2);
          wait_cycles(2 + gap);
          queue_close(1, tile_a, 3);
        end
        begin
          wait_cycles(1 + gap);
          queue_close(0, tile_a, 1);
          queue_close(0, tile_b, 1 + gap % 3);
        end
      join
      wait_quiet(20000);
    end

    // bank stall: another row of the bank, and another bank, three cycles behind
    for (int gap = 1; gap < 6; gap++) begin
      fork
        queue_close(0, tile_a + 24'h10_0000, 1);
        begin
          wait_cycles(gap);
          queue_close(1, tile_c + 24'h10_0000, 1);
          queue_close(2, tile_d + 24'h10_0000, 0);
        end
      join
      wait_quiet(20000);
      queue_close(0, tile_a + 24'h10_0000, 2);
      queue_close(1, tile_c + 24'h10_0000, 0);
      wait_quiet(20000);
    end
    do_flush("bank stall cases", 1);

    // bypass distances on one slice, each from a swept table
    for (int k = 0; k < 5; k++) begin
      for (int other = 0; other < 2; other++) begin
        fresh_table();
        queue_close(1, tile_a, 2);
        wait_cycles(k);
        queue_close(1, other ? tile_b : tile_a, 1);
        wait_quiet(20000);
        do_flush($sformatf("bypass case, %s %0d cycles behind", other ? "B" : "A", k), 1);
        check_counters(1);
      end
    end

    // three in a row from two slices
    fresh_table();
    fork
      queue_close(0, tile_a, 1);
      begin
        wait_cycles(1);
        queue_close(1, tile_b, 2);
        wait_cycles(1);
        queue_close(0, tile_a, 3);
      end
    join
    wait_quiet(20000);
    do_flush("three updates of one entry from two slices", 1);

    // flush with a tile open, then a burst of closes beyond the slice's credits
    push_write(0, tile_b, 0, '1, {64{4'h1}}, 0);
    push_write(0, tile_b, 2, '1, rng.sector_data(), 0);
    wait_quiet(20000);
    do_flush("flush with a tile open", 1);
    do_flush("flush with no traffic", 1);
    for (int i = 0; i < 24; i++) begin
      push_write(2, 24'h00_1002 + 24'(i) * 24'h8, 0, '1, {64{4'hF}}, 1);
    end
    wait_quiet(20000);

    // a close in the first cycle after a core reset
    wait_quiet(20000);
    #0.4;
    core_reset_assert();
    push_write(0, 24'h00_2000, 0, '1, {64{4'h0}}, 1);
    #20.0;
    core_reset_release();
    wait_quiet(20000);
    do_flush("close at reset release", 1);

    // victims under fabric back-pressure, on one slice and then on two
    for (int round = 0; round < 2; round++) begin
      fab_ready_percent = 0;
      for (int i = 0; i < 10; i++) begin
        queue_close(0, (i % 2 == 0) ? tile_a + 24'h20_0000 : tile_b + 24'h20_0000, 1 + i % 4);
        if (round == 1) begin
          queue_close(1, (i % 2 == 0) ? tile_b + 24'h20_0000 : tile_a + 24'h20_0000, 1 + (i + 1) % 4);
        end
      end
      if (round == 1) begin
        board.order_free[tile_a + 24'h20_0000] = 1;
        board.order_free[tile_b + 24'h20_0000] = 1;
      end
      wait_cycles(40);
      fab_ready_percent = 100;
      wait_quiet(20000);
      do_flush($sformatf("victims under back-pressure, round %0d", round), 1);
      if (round == 0) begin
        check_counters(1);
      end
    end
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    real limit_ns;
    #0.01;
    limit_ns = (test_name == "ecc_saturation") ? 40_000_000.0 : 2_000_000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
      begin
        forever begin
          @(posedge clk);
          if (!drivers_idle() && cycle - last_progress > 20000 && !core_in_reset) begin
            fail("no eviction write or fabric beat for 20000 cycles");
            finish_run();
          end
          if (board.errors >= board.error_limit) begin
            finish_run();
          end
        end
      end
    join_none

    note($sformatf("run %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns));
    case (test_name)
      "workload": ;
      "mask_only": ;
      "mask_victims": ;
      "backpressure": ;
      "hazards": ;
      "drops": ;
      "open_limit": ;
      "ecc": ;
      "flush": ;
      "flush_edge": ;
      "flush_abandoned": ;
      "mid_eviction": ;
      "resets": ;
      "reset_sweep": ;
      "registers": ;
      "cases": ;
      "min_tiles": ;
      "ecc_saturation": ;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
    started = 1;
  end

  // one process for each run keeps the simulator's code for each of them apart
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mask_only") begin
      run_mask_only();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mask_victims") begin
      startup(BASE_HIGH);
      warm_mask_streams();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "min_tiles") begin
      run_min_tiles();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "hazards") begin
      run_hazards();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drops") begin
      run_drops();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "open_limit") begin
      run_open_limit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc") begin
      run_ecc();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc_saturation") begin
      run_ecc_saturation();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "flush") begin
      run_flush();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mid_eviction") begin
      startup(BASE_HIGH);
      flush_mid_eviction(1, '{4, 0, 0, 0}, 24'h5C_0000);
      flush_mid_eviction(4, '{2, 3, 4, 5}, 24'h5C_0100);
      check_counters(1);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "flush_abandoned") begin
      startup(BASE_HIGH);
      abandoned_flush();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "flush_edge") begin
      run_flush_edge();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_resets();
      run_registers(1);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      run_registers(0);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cases") begin
      run_cases();
      finish_run();
    end
  end

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    note($sformatf("%0d writes accepted, %0d beats, %0d sectors, %0d descriptor words in %0d beats, %0d ring flits out",
                   total_accepts, board.beats, board.sectors_seen, board.descriptor_words, board.descriptor_beats, board.ring_flits_out));
    note(store_summary());
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", board.errors);
    end
    $finish;
  endtask

endmodule
