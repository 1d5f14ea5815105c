// Four-state check that no valid or ready output of burrow_fmc is unknown
// after each reset, on the RTL and on a netlist.
`timescale 1ns/1ps
module four_state_tb;

  localparam real PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  logic [3:0]   evict_valid = '0;
  logic [3:0]   evict_ready;
  logic [23:0]  evict_tile [4];
  logic [3:0]   evict_sector [4];
  logic [3:0]   evict_last = '0;
  logic [31:0]  evict_be [4];
  logic [255:0] evict_data [4];

  logic         fab_valid;
  logic         fab_ready = 1'b1;
  logic [26:0]  fab_addr;
  logic [63:0]  fab_be;
  logic [511:0] fab_data;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [47:0]  ring_out_data;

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

  // clocks
  // The ring clock starts a third of a core period late, so that its edges
  // never meet the core clock's.
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #(PERIOD_NS / 3.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // control outputs
  wire [7:0] control = {evict_ready, fab_valid, ring_in_ready, ring_out_valid, 1'b0};
  string phase = "power-up";
  bit checking = 1'b0;
  int unknown_samples = 0;
  int samples = 0;

  int accepted = 0;
  int beats = 0;
  int responses = 0;

  always @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (evict_valid[slice] === 1'b1 && evict_ready[slice] === 1'b1) accepted++;
    end
    if (fab_valid === 1'b1 && fab_ready === 1'b1) beats++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) responses++;
  end

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("%t %s: evict_ready %b fab_valid %b ring_in_ready %b ring_out_valid %b", $realtime, phase,
                   evict_ready, fab_valid, ring_in_ready, ring_out_valid);
        end
      end
    end
  end

  // stimulus
  task automatic idle_ports();
    for (int slice = 0; slice < 4; slice++) begin
      evict_tile[slice] = '0;
      evict_sector[slice] = '0;
      evict_be[slice] = '0;
      evict_data[slice] = '0;
    end
    evict_valid = '0;
    evict_last = '0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    @(posedge ring_clk);
    #0.1;
    ring_in_data = {2'd1, 6'd0, address, value};
    ring_in_valid = 1'b1;
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    #0.1;
    ring_in_valid = 1'b0;
  endtask

  // A write holds valid until accepted, and gives up after a bounded wait,
  // because a stuck port is the function bench's business.
  task automatic evict_write(input int slice, input logic [23:0] tile, input logic [3:0] sector,
                             input logic last, input logic [255:0] data);
    @(posedge clk);
    #0.1;
    evict_valid[slice] = 1'b1;
    evict_tile[slice] = tile;
    evict_sector[slice] = sector;
    evict_last[slice] = last;
    evict_be[slice] = '1;
    evict_data[slice] = data;
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      @(posedge clk);
      if (evict_ready[slice] === 1'b1) break;
    end
    #0.1;
    evict_valid[slice] = 1'b0;
  endtask

  // A few closed tiles on every slice: a mask that points every sample at
  // plane 0, then plane 0 with last.
  task automatic traffic(input int round);
    for (int slice = 0; slice < 4; slice++) begin
      automatic int number = slice;
      fork
        begin
          for (int tile = 0; tile < 3; tile++) begin
            evict_write(number, 24'(round * 64 + number * 8 + tile), 4'd0, 1'b0, '0);
            evict_write(number, 24'(round * 64 + number * 8 + tile), 4'd1, 1'b1, {8{32'(round * 7 + tile + 1)}});
          end
        end
      join_none
    end
    wait fork;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    idle_ports();

    // both resets from power-up
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = "after both resets";
    run(SETTLE_CYCLES);
    checking = 1'b1;
    ring_write(8'h03, 32'h100);
    traffic(0);
    run(RUN_CYCLES);

    // core reset alone
    phase = "in core reset";
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    phase = "after core reset";
    run(RUN_CYCLES);
    traffic(1);
    run(RUN_CYCLES);

    // ring reset alone
    phase = "in ring reset";
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    phase = "after ring reset";
    run(RUN_CYCLES / 4);
    ring_write(8'h03, 32'h200);
    traffic(2);
    run(RUN_CYCLES);

    // both again, from a running state
    phase = "in both resets";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = "after both resets again";
    run(RUN_CYCLES);

    $display("four-state: %0d samples, %0d with an unknown control output", samples, unknown_samples);
    $display("four-state: %0d writes accepted, %0d fabric beats, %0d ring responses", accepted, beats, responses);
    if (samples > 0 && accepted > 0 && unknown_samples == 0) $display("FOUR STATE PASS");
    else $error("FOUR STATE FAIL");
    $finish;
  end

  initial begin
    #100us;
    $error("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
