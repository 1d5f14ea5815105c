// Sector store of one slice: four 256x64 macros side by side behind one port,
// and the queue of merged sectors that wait for it. One read is served a cycle,
// from the queue when a waiting write holds its sector and from the macros
// otherwise, so a read never misses a write accepted ahead of it. The queue keeps
// one entry per row: a later write to a row replaces the earlier one in place.
module slice_store
  import fmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // merge reads, always served in the cycle they are asked for
  input  logic                merge_read,
  input  logic [SLOT_W-1:0]   merge_slot,
  input  logic [SECTOR_W-1:0] merge_sector,
  input  logic [7:0]          merge_row,

  // egress reads
  input  logic                egress_read,
  output logic                egress_grant,
  input  logic [SLOT_W-1:0]   egress_slot,
  input  logic [SECTOR_W-1:0] egress_sector,
  input  logic [7:0]          egress_row,

  // data of the read served in the previous cycle
  output logic [DATA_W-1:0]   read_data,

  // merged sectors
  input  logic                push_valid,
  input  logic [SLOT_W-1:0]   push_slot,
  input  logic [SECTOR_W-1:0] push_sector,
  input  logic [7:0]          push_row,
  input  logic [DATA_W-1:0]   push_data,
  output logic                queue_room
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PTR_W = 2;

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [SLOT_W-1:0]      entry_slot [QUEUE_DEPTH];
  logic [SECTOR_W-1:0]    entry_sector [QUEUE_DEPTH];
  logic [7:0]             entry_row [QUEUE_DEPTH];
  logic [DATA_W-1:0]      entry_data [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0] merge_hit;
  logic [QUEUE_DEPTH-1:0] egress_hit;
  logic [QUEUE_DEPTH-1:0] push_hit;
  logic [QUEUE_DEPTH-1:0] read_hit;
  logic [QUEUE_DEPTH-1:0] first_free;
  logic [QUEUE_DEPTH-1:0] push_target;
  logic [QUEUE_DEPTH-1:0] write_pick;
  logic [PTR_W-1:0]       write_index;
  logic [PTR_W-1:0]       write_ptr;
  logic [2:0]             queue_count;

  logic                   queue_any;
  logic                   queue_full;
  logic                   egress_turn;
  logic                   reading;
  logic                   forwarded;
  logic                   macro_read;
  logic                   macro_write;

  logic                   port_ce;
  logic                   port_we;
  logic [7:0]             port_addr;
  logic [7:0]             write_row;
  logic [DATA_W-1:0]      write_data;
  logic [DATA_W-1:0]      macro_data;
  logic [DATA_W-1:0]      forward_next;
  logic [DATA_W-1:0]      forward_data;
  logic                   read_forwarded;
  logic                   forward_clk;

  // row matches
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      merge_hit[i] = entry_valid[i] && entry_slot[i] == merge_slot && entry_sector[i] == merge_sector;
      egress_hit[i] = entry_valid[i] && entry_slot[i] == egress_slot && entry_sector[i] == egress_sector;
      push_hit[i] = entry_valid[i] && entry_slot[i] == push_slot && entry_sector[i] == push_sector;
    end
  end

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + 3'(entry_valid[i]);
    end
  end

  // One more write may leave the merge only if the entry it needs two cycles
  // from now is already free, counting the write that pushes this cycle.
  assign queue_room = 4'(queue_count) + 4'(push_valid) < 4'(QUEUE_DEPTH);
  assign queue_any = |entry_valid;
  assign queue_full = &entry_valid;

  // port schedule
  assign egress_grant = egress_read && !merge_read && !queue_full && (egress_turn || !queue_any);
  assign reading = merge_read || egress_grant;
  assign read_hit = merge_read ? merge_hit : egress_hit;
  assign forwarded = reading && |read_hit;
  assign macro_read = reading && !forwarded;
  assign macro_write = queue_any && !macro_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_turn <= 1'b0;
    end else if (egress_read && !merge_read && queue_any && !queue_full) begin
      egress_turn <= !egress_turn;
    end
  end

  // write choice, rotating from write_ptr
  always_comb begin
    write_pick = '0;
    write_index = write_ptr;
    for (int step = QUEUE_DEPTH - 1; step >= 0; step--) begin
      if (entry_valid[PTR_W'(write_ptr + PTR_W'(step))]) begin
        write_pick = '0;
        write_pick[PTR_W'(write_ptr + PTR_W'(step))] = 1'b1;
        write_index = PTR_W'(write_ptr + PTR_W'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (macro_write) begin
      write_ptr <= PTR_W'(write_index + 1'b1);
    end
  end

  always_comb begin
    write_row = '0;
    write_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      write_row = write_row | (write_pick[i] ? entry_row[i] : '0);
      write_data = write_data | (write_pick[i] ? entry_data[i] : '0);
    end
  end

  // push target: the entry of the same row, else the lowest free one
  always_comb begin
    first_free = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  assign push_target = (|push_hit) ? push_hit : first_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_valid[i] <= (entry_valid[i] && !(macro_write && write_pick[i])) || (push_valid && push_target[i]);
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [SLOT_W-1:0]   slot;
    logic [SECTOR_W-1:0] sector;
    logic [7:0]          row;
    logic [DATA_W-1:0]   data;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && push_target[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= push_slot;
      sector <= push_sector;
      row <= push_row;
      data <= push_data;
    end

    assign entry_slot[i] = slot;
    assign entry_sector[i] = sector;
    assign entry_row[i] = row;
    assign entry_data[i] = data;
  end

  // forwarded read
  always_comb begin
    forward_next = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      forward_next = forward_next | (read_hit[i] ? entry_data[i] : '0);
    end
  end

  fmc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forwarded),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= forward_next;
  end

  always_ff @(posedge clk) begin
    read_forwarded <= forwarded;
  end

  // The macros' read data is only valid in the cycle after a read, so it is
  // taken straight into the requester's register in that cycle.
  assign read_data = read_forwarded ? forward_data : macro_data;

  // macros
  assign port_ce = macro_read || macro_write;
  assign port_we = macro_write;
  assign port_addr = !macro_read ? write_row : (merge_read ? merge_row : egress_row);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fmc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (port_ce),
      .we    (port_we),
      .addr  (port_addr),
      .wdata (write_data[lane*LANE_W +: LANE_W]),
      .rdata (macro_data[lane*LANE_W +: LANE_W])
    );
  end

  // Entries are unique per row, and the merge never pushes to a row that a read
  // of the same cycle forwards from.
  property no_overflow;
    @(posedge clk) disable iff (!rst_n) !(push_valid && !(|push_hit) && queue_full);
  endproperty
  assert property (no_overflow);

  property merge_read_not_pushed;
    @(posedge clk) disable iff (!rst_n) !(merge_read && push_valid && push_slot == merge_slot && push_sector == merge_sector);
  endproperty
  assert property (merge_read_not_pushed);

endmodule
