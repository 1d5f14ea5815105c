// Reference model of Burrow-FMC, from the interface specification
package fmc_ref_model;

  localparam int SLICES = 4;
  localparam int SLOTS = 28;
  localparam int OPEN_MAX = 16;
  localparam int TABLE_ENTRIES = 2048;

  localparam bit [1:0] STATE_CLOSED = 2'd1;
  localparam bit [1:0] STATE_FLUSHED = 2'd2;
  localparam bit [1:0] STATE_FORCED = 2'd3;

  localparam bit [1:0] FLIT_READ = 2'd0;
  localparam bit [1:0] FLIT_WRITE = 2'd1;
  localparam bit [1:0] FLIT_READ_RSP = 2'd2;
  localparam bit [1:0] FLIT_WRITE_RSP = 2'd3;

  // register addresses
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_FLUSH = 8'h02;
  localparam bit [7:0] REG_DESC_BASE = 8'h03;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_ECC_INJECT_LO = 8'h05;
  localparam bit [7:0] REG_ECC_INJECT_HI = 8'h06;
  localparam bit [7:0] REG_ECC_ERROR = 8'h07;
  localparam bit [7:0] REG_ECC_CORRECTED = 8'h08;
  localparam bit [7:0] REG_WRITEBACKS = 8'h09;
  localparam bit [7:0] REG_SLICE_DROPPED = 8'h10;
  localparam bit [7:0] REG_SLICE_FORCED = 8'h14;
  localparam bit [7:0] REG_SLICE_CLOSED = 8'h18;

  localparam bit [31:0] ID_VALUE = 32'h464D_4302;

  typedef struct {
    bit [23:0]  tile;
    bit [3:0]   sector;
    bit         last;
    bit [31:0]  be;
    bit [255:0] data;
  } evict_write_t;

  typedef struct {
    bit [23:0] tile;
    bit [31:0] value;
  } writeback_t;

  function automatic bit [26:0] sector_line(bit [23:0] tile, int sector);
    bit [3:0] s;
    s = 4'(sector);
    return {tile, s[3:1]};
  endfunction

  function automatic bit [31:0] descriptor_word(bit [23:0] tile, int planes, bit [1:0] state);
    return {tile, 2'b00, state, 4'(planes)};
  endfunction

  function automatic bit [26:0] descriptor_line(bit [26:0] base, bit [23:0] tile);
    return base + 27'(tile[23:4]);
  endfunction

  function automatic bit [47:0] make_flit(bit [1:0] kind, bit [5:0] hop, bit [7:0] address,
                                          bit [31:0] data);
    return {kind, hop, address, data};
  endfunction

  // ECC_ERROR and ECC_CORRECTED stop at all ones, the other counters wrap
  function automatic bit [15:0] held_count(int unsigned count);
    return (count > 32'hFFFF) ? 16'hFFFF : 16'(count);
  endfunction

  function automatic int popcount64(bit [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // deterministic generator, so a seed gives the same stimulus in every simulator
  class fmc_rng;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low) begin
        return low;
      end
      value = next();
      return low + int'(value[63:32] % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] sector_data();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = word();
      end
      return value;
    endfunction
  endclass

  // one close, as the fabric must see it
  class fmc_close;
    int         slice;
    bit [23:0]  tile;
    bit [1:0]   state;
    int         planes;
    bit [255:0] sector_data[9];
    int         next_sector;
    bit         flush_group;

    function int sector_count();
      return planes + 1;
    endfunction

    function bit [31:0] descriptor();
      return descriptor_word(tile, planes, state);
    endfunction
  endclass

  // an open tile: nine sectors as merged so far
  class fmc_open_tile;
    bit [23:0]  tile;
    longint     serial;
    bit [255:0] sector_data[9];

    function new(bit [23:0] tile_number, longint open_serial);
      tile = tile_number;
      serial = open_serial;
      sector_data[0] = '1;
      for (int s = 1; s < 9; s++) begin
        sector_data[s] = '0;
      end
    endfunction

    function void merge(bit [3:0] sector, bit [31:0] be, bit [255:0] data);
      for (int k = 0; k < 32; k++) begin
        if (be[k]) begin
          sector_data[sector][8*k +: 8] = data[8*k +: 8];
        end
      end
    endfunction

    function int plane_count(int plane);
      int count;
      count = 0;
      for (int n = 0; n < 64; n++) begin
        if (int'(sector_data[0][4*n +: 4]) == plane) begin
          count++;
        end
      end
      return count;
    endfunction

    // renumber live planes densely and build the sectors of the close
    function fmc_close close(bit [1:0] state, int slice);
      fmc_close result;
      int new_number[8];
      int live;
      bit [3:0] pointer;

      result = new();
      result.slice = slice;
      result.tile = tile;
      result.state = state;
      result.next_sector = 0;
      result.flush_group = 0;

      live = 0;
      for (int p = 0; p < 8; p++) begin
        new_number[p] = -1;
        if (plane_count(p) != 0) begin
          new_number[p] = live;
          result.sector_data[1 + live] = sector_data[1 + p];
          live++;
        end
      end
      result.planes = live;

      for (int n = 0; n < 64; n++) begin
        pointer = sector_data[0][4*n +: 4];
        if (pointer < 8) begin
          pointer = 4'(new_number[pointer[2:0]]);
        end
        result.sector_data[0][4*n +: 4] = pointer;
      end
      for (int s = live + 1; s < 9; s++) begin
        result.sector_data[s] = '0;
      end
      return result;
    endfunction
  endclass

  // one slice: open tiles, drops, forced closes and closes
  class fmc_slice_model;
    int           index;
    fmc_open_tile open_tiles[bit [23:0]];
    longint       next_serial;
    int unsigned  dropped;
    int unsigned  forced;
    int unsigned  closed;
    fmc_close     closes[$];

    function new(int slice_index);
      index = slice_index;
      reset();
    endfunction

    function void reset();
      open_tiles.delete();
      closes.delete();
      next_serial = 0;
      dropped = 0;
      forced = 0;
      closed = 0;
    endfunction

    function int open_count();
      return open_tiles.num();
    endfunction

    function bit is_open(bit [23:0] tile);
      return open_tiles.exists(tile);
    endfunction

    function void record_close(bit [23:0] tile, bit [1:0] state, bit flush_group);
      fmc_close result;
      result = open_tiles[tile].close(state, index);
      result.flush_group = flush_group;
      closes.push_back(result);
      closed++;
    endfunction

    function void close_tile(bit [23:0] tile, bit [1:0] state, bit flush_group);
      record_close(tile, state, flush_group);
      open_tiles.delete(tile);
    endfunction

    // The write-out is a close in all but the slot: the tile stays open, so
    // later writes merge into the same content.
    function void write_out(bit [23:0] tile);
      record_close(tile, STATE_FLUSHED, 1);
    endfunction

    function bit [23:0] oldest_open();
      bit [23:0] oldest;
      longint best;
      best = -1;
      oldest = '0;
      foreach (open_tiles[tile]) begin
        if (best < 0 || open_tiles[tile].serial < best) begin
          best = open_tiles[tile].serial;
          oldest = tile;
        end
      end
      return oldest;
    endfunction

    // the four rules of the eviction port, in order
    function void accept(evict_write_t write);
      if (write.sector > 8) begin
        dropped++;
        return;
      end

      if (write.be == 0) begin
        if (write.last && is_open(write.tile)) begin
          close_tile(write.tile, STATE_CLOSED, 0);
        end else begin
          dropped++;
        end
        return;
      end

      if (!is_open(write.tile)) begin
        if (open_count() >= SLOTS) begin
          close_tile(oldest_open(), STATE_FORCED, 0);
          forced++;
        end
        open_tiles[write.tile] = new(write.tile, next_serial);
        next_serial++;
      end
      open_tiles[write.tile].merge(write.sector, write.be, write.data);
      if (write.last) begin
        close_tile(write.tile, STATE_CLOSED, 0);
      end
    endfunction

    // Every open tile is written out at every flush, also one that an earlier
    // flush wrote out and that has taken no write since.
    function void flush();
      foreach (open_tiles[tile]) begin
        write_out(tile);
      end
    endfunction
  endclass

  // direct-mapped descriptor table with SEC-DED, errors tracked as flip counts
  class fmc_desc_table;
    bit          valid[TABLE_ENTRIES];
    bit          dirty[TABLE_ENTRIES];
    bit [12:0]   tag[TABLE_ENTRIES];
    bit [3:0]    planes[TABLE_ENTRIES];
    bit [1:0]    state[TABLE_ENTRIES];
    int          flips[TABLE_ENTRIES];

    int unsigned writebacks;
    int unsigned corrected;
    int unsigned uncorrectable;
    int unsigned hits;
    int unsigned misses;
    bit          error_valid;
    bit [2:0]    error_bank;
    bit [7:0]    error_row;

    bit          inject_armed;
    int          inject_flips;

    writeback_t  writeback_queue[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        valid[i] = 0;
        dirty[i] = 0;
        tag[i] = '0;
        planes[i] = '0;
        state[i] = '0;
        flips[i] = 0;
      end
      writebacks = 0;
      corrected = 0;
      uncorrectable = 0;
      hits = 0;
      misses = 0;
      error_valid = 0;
      error_bank = '0;
      error_row = '0;
      inject_armed = 0;
      inject_flips = 0;
      writeback_queue.delete();
    endfunction

    function bit [23:0] entry_tile(int i);
      bit [10:0] low;
      low = 11'(i);
      return {tag[i], low};
    endfunction

    function void write_back(int i);
      writeback_t victim;
      victim.tile = entry_tile(i);
      victim.value = descriptor_word(victim.tile, int'(planes[i]), state[i]);
      writeback_queue.push_back(victim);
      writebacks++;
    endfunction

    function void write_entry(int i);
      flips[i] = 0;
      if (inject_armed) begin
        flips[i] = inject_flips;
        inject_armed = 0;
      end
    endfunction

    function void arm_injection(int flip_count);
      inject_armed = 1;
      inject_flips = flip_count;
    endfunction

    function bit entry_dirty(bit [23:0] tile);
      int i;
      i = int'(tile[10:0]);
      return valid[i] && dirty[i] && tag[i] == tile[23:11];
    endfunction

    function void update(bit [23:0] tile, int live_planes, bit [1:0] new_state);
      int i;
      bit same;
      i = int'(tile[10:0]);

      if (flips[i] >= 2) begin
        uncorrectable++;
        if (!error_valid) begin
          error_valid = 1;
          error_bank = tile[2:0];
          error_row = tile[10:3];
        end
        misses++;
      end else begin
        if (flips[i] == 1) begin
          corrected++;
        end
        same = valid[i] && tag[i] == tile[23:11];
        if (same) begin
          hits++;
        end else begin
          misses++;
          if (valid[i] && dirty[i]) begin
            write_back(i);
          end
        end
      end

      valid[i] = 1;
      dirty[i] = 1;
      tag[i] = tile[23:11];
      planes[i] = 4'(live_planes);
      state[i] = new_state;
      write_entry(i);
    endfunction

    // flush write-back; callers keep injected errors out of this path
    function void flush();
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (valid[i] && dirty[i]) begin
          write_back(i);
          dirty[i] = 0;
          flips[i] = 0;
        end
      end
    endfunction

    function bit [31:0] error_register();
      return {error_valid, 4'b0, error_bank, error_row, held_count(uncorrectable)};
    endfunction
  endclass

  // byte-addressed memory behind the fabric port, kept as 64-byte lines
  class fmc_memory;
    bit [511:0] line_data[bit [26:0]];
    bit [63:0]  line_written[bit [26:0]];

    function void clear();
      line_data.delete();
      line_written.delete();
    endfunction

    function void write(bit [26:0] line, bit [63:0] be, bit [511:0] data);
      if (!line_data.exists(line)) begin
        line_data[line] = '0;
        line_written[line] = '0;
      end
      for (int k = 0; k < 64; k++) begin
        if (be[k]) begin
          line_data[line][8*k +: 8] = data[8*k +: 8];
        end
      end
      line_written[line] |= be;
    endfunction

    function void write_sector(bit [23:0] tile, int sector, bit [255:0] data);
      bit [511:0] wide;
      bit [63:0] be;
      wide = '0;
      be = '0;
      if (sector % 2 == 0) begin
        wide[255:0] = data;
        be[31:0] = '1;
      end else begin
        wide[511:256] = data;
        be[63:32] = '1;
      end
      write(sector_line(tile, sector), be, wide);
    endfunction

    function void write_descriptor(bit [26:0] base, bit [23:0] tile, bit [31:0] value);
      bit [511:0] wide;
      bit [63:0] be;
      int group;
      group = int'(tile[3:0]);
      wide = '0;
      be = '0;
      wide[32*group +: 32] = value;
      be[4*group +: 4] = 4'hF;
      write(descriptor_line(base, tile), be, wide);
    endfunction

    // returns 1 and the word when all four bytes have been written
    function bit read_word(bit [26:0] line, int group, output bit [31:0] value);
      value = '0;
      if (!line_data.exists(line)) begin
        return 0;
      end
      value = line_data[line][32*group +: 32];
      return line_written[line][4*group +: 4] == 4'hF;
    endfunction

    function bit [3:0] word_written(bit [26:0] line, int group);
      if (!line_written.exists(line)) begin
        return 4'h0;
      end
      return line_written[line][4*group +: 4];
    endfunction

    function bit [31:0] sector_written(bit [26:0] line, int half);
      if (!line_written.exists(line)) begin
        return '0;
      end
      return line_written[line][32*half +: 32];
    endfunction

    function bit [255:0] sector_data(bit [26:0] line, int half);
      if (!line_data.exists(line)) begin
        return '0;
      end
      return line_data[line][256*half +: 256];
    endfunction
  endclass

  // registers as the ring holds them; timing-dependent bits are left to the bench
  class fmc_ring_regs;
    bit        enable;
    bit [26:0] desc_base;
    bit        base_valid;
    bit [31:0] inject_low;
    bit [6:0]  inject_high;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 1;
      desc_base = '0;
      base_valid = 0;
      inject_low = '0;
      inject_high = '0;
    endfunction

    function bit mapped(bit [7:0] address);
      return address <= 8'h09 || (address >= 8'h10 && address <= 8'h1B);
    endfunction

    function void write(bit [7:0] address, bit [31:0] data);
      case (address)
        REG_CTRL: enable = data[0];
        REG_DESC_BASE: begin
          desc_base = data[26:0];
          base_valid = 1;
        end
        REG_ECC_INJECT_LO: inject_low = data;
        REG_ECC_INJECT_HI: inject_high = data[6:0];
        default: ;
      endcase
    endfunction
  endclass

  // the whole block: slices, table, memory image and registers
  class fmc_ref_model;
    fmc_slice_model slices[SLICES];
    fmc_desc_table  table_model;
    fmc_memory      memory;
    fmc_ring_regs   regs;

    // descriptor values ever produced per tile, for checks that cannot be exact
    bit [31:0]      desc_history[bit [23:0]][$];

    // A reset in mid-traffic loses write-backs that the model has already made, so
    // only descriptor words written in the current epoch are compared exactly.
    int             epoch;
    int             desc_word_epoch[bit [30:0]];

    // sectors of closes that a core reset cut short, keyed by {line, half}
    bit             sector_uncertain[bit [27:0]];

    // closes produced by the last call, in order, for the fabric scoreboard
    fmc_close       new_closes[$];

    function new();
      for (int s = 0; s < SLICES; s++) begin
        slices[s] = new(s);
      end
      table_model = new();
      memory = new();
      regs = new();
      epoch = 0;
    endfunction

    function void record_close(fmc_close c);
      bit [31:0] value;
      for (int s = 0; s < c.sector_count(); s++) begin
        memory.write_sector(c.tile, s, c.sector_data[s]);
        sector_uncertain.delete({sector_line(c.tile, s), 1'(s % 2)});
      end
      value = c.descriptor();
      desc_history[c.tile].push_back(value);
      table_model.update(c.tile, c.planes, c.state);
      apply_writebacks();
      new_closes.push_back(c);
    endfunction

    // write-backs wait while the core has no valid descriptor base
    function void apply_writebacks();
      bit [26:0] line;
      while (regs.base_valid && table_model.writeback_queue.size() > 0) begin
        writeback_t victim;
        victim = table_model.writeback_queue.pop_front();
        memory.write_descriptor(regs.desc_base, victim.tile, victim.value);
        line = descriptor_line(regs.desc_base, victim.tile);
        desc_word_epoch[{line, victim.tile[3:0]}] = epoch;
      end
    endfunction

    function void take_closes(int slice);
      while (slices[slice].closes.size() > 0) begin
        record_close(slices[slice].closes.pop_front());
      end
    endfunction

    function void accept(int slice, evict_write_t write);
      slices[slice].accept(write);
      take_closes(slice);
    endfunction

    function void write_out_open_tiles();
      for (int s = 0; s < SLICES; s++) begin
        slices[s].flush();
        take_closes(s);
      end
    endfunction

    function void flush();
      write_out_open_tiles();
      table_model.flush();
      apply_writebacks();
    endfunction

    // open tiles, the table and the counters are lost; pending closes are given by the bench
    function void core_reset();
      epoch++;
      for (int s = 0; s < SLICES; s++) begin
        slices[s].reset();
      end
      table_model.reset();
    endfunction

    function void mark_sector_uncertain(bit [23:0] tile, int sector);
      sector_uncertain[{sector_line(tile, sector), 1'(sector % 2)}] = 1;
    endfunction

    function void new_epoch();
      epoch++;
    endfunction

    // 1: compare exactly, 0: the word may hold any value the tile has had, or none
    function bit desc_word_certain(bit [26:0] line, bit [3:0] group);
      if (!desc_word_epoch.exists({line, group})) begin
        return epoch == 0;
      end
      return desc_word_epoch[{line, group}] == epoch;
    endfunction

    function void ring_reset();
      regs.reset();
    endfunction

    function bit history_has(bit [23:0] tile, bit [31:0] value);
      bit [31:0] values[$];
      if (!desc_history.exists(tile)) begin
        return 0;
      end
      values = desc_history[tile];
      foreach (values[i]) begin
        if (values[i] == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // expected register value and the bits that a read may check
    function void expected_read(bit [7:0] address, output bit [31:0] value, output bit [31:0] mask);
      int slice;
      value = '0;
      mask = '0;
      case (address)
        REG_ID: begin
          value = ID_VALUE;
          mask = '1;
        end
        REG_CTRL: begin
          value = {31'b0, regs.enable};
          mask = 32'h1;
        end
        REG_DESC_BASE: begin
          value = {5'b0, regs.desc_base};
          mask = 32'h07FF_FFFF;
        end
        REG_STATUS: begin
          value = {31'b0, regs.base_valid};
          mask = 32'h1;
        end
        REG_ECC_INJECT_LO: begin
          value = regs.inject_low;
          mask = '1;
        end
        REG_ECC_INJECT_HI: begin
          value = {25'b0, regs.inject_high};
          mask = 32'h7F;
        end
        REG_ECC_ERROR: begin
          value = table_model.error_register();
          mask = 32'h87FF_FFFF;
        end
        REG_ECC_CORRECTED: begin
          value = 32'(held_count(table_model.corrected));
          mask = 32'hFFFF;
        end
        REG_WRITEBACKS: begin
          value = 32'(16'(table_model.writebacks));
          mask = 32'hFFFF;
        end
        default: begin
          if (address >= 8'h10 && address <= 8'h1B) begin
            slice = int'(address[1:0]);
            mask = 32'hFFFF;
            case (address[3:2])
              2'b00: value = 32'(16'(slices[slice].dropped));
              2'b01: value = 32'(16'(slices[slice].forced));
              default: value = 32'(16'(slices[slice].closed));
            endcase
          end
        end
      endcase
    endfunction
  endclass

endpackage
