// Register-ring node and the ring-side registers. Flits land in a two-entry
// input buffer, and the head flit is either taken (hop count zero), passed on
// with its hop count decreased, or, as a response, passed on unchanged. A taken
// request leaves as its response through the same output register, so flits
// leave in the order in which they arrived.
module ring_node
  import fmc_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,

  // ring ports
  input  logic              ring_in_valid,
  output logic              ring_in_ready,
  input  logic [FLIT_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  input  logic              ring_out_ready,
  output logic [FLIT_W-1:0] ring_out_data,

  // configuration towards the bridge
  output logic              cfg_enable,
  output logic [26:0]       cfg_base,
  output logic              cfg_base_valid,
  output logic [38:0]       cfg_inject_mask,
  output logic              cfg_write,
  output logic              flush_start,
  output logic              arm_start,

  // from the bridge
  input  logic              link_up,
  input  logic              flush_done,
  input  logic              arm_done,
  input  logic              core_ready,
  input  logic [7:0][31:0]  status_words
);

  localparam logic [31:0] ID_VALUE = 32'h464D_4302;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_FLUSH = 8'h02;
  localparam logic [7:0] ADDR_DESC_BASE = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_INJECT_LO = 8'h05;
  localparam logic [7:0] ADDR_INJECT_HI = 8'h06;
  localparam logic [7:0] ADDR_ECC_ERROR = 8'h07;
  localparam logic [7:0] ADDR_ECC_CORRECTED = 8'h08;
  localparam logic [7:0] ADDR_WRITEBACKS = 8'h09;

  // input buffer
  logic [1:0][FLIT_W-1:0] buffer;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] count;
  logic       push;
  logic       pop;
  logic [FLIT_W-1:0] head;

  assign ring_in_ready = ring_rst_n && (count != 2'd2);
  assign push = ring_in_valid && ring_in_ready;
  assign head = buffer[read_slot];

  always_ff @(posedge ring_clk) begin
    if (push) begin
      buffer[write_slot] <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // head flit fields
  logic [1:0]  kind;
  logic [5:0]  hops;
  logic [7:0]  address;
  logic [31:0] wdata;
  logic        is_request;
  logic        take;
  logic        do_write;

  assign kind = head[47:46];
  assign hops = head[45:40];
  assign address = head[39:32];
  assign wdata = head[31:0];
  assign is_request = (kind == FLIT_READ) || (kind == FLIT_WRITE);
  assign take = is_request && (hops == 6'd0);
  assign do_write = pop && take && (kind == FLIT_WRITE);

  // output register
  logic              out_valid;
  logic [FLIT_W-1:0] out_data;
  logic              out_load;

  assign out_load = !out_valid || ring_out_ready;
  assign pop = (count != 2'd0) && out_load;
  assign ring_out_valid = ring_rst_n && out_valid;
  assign ring_out_data = out_data;

  // registers
  logic        enable;
  logic [26:0] base;
  logic        base_valid;
  logic [38:0] inject_mask;
  logic        armed;
  logic        flush_active;
  logic        flush_waiting;
  logic        flush_done_bit;
  logic        flush_aborted;

  // read data
  logic [31:0] rdata;
  logic        unmapped;

  always_comb begin
    rdata = 32'd0;
    unmapped = 1'b0;
    case (address)
      ADDR_ID: rdata = ID_VALUE;
      ADDR_CTRL: rdata[0] = enable;
      ADDR_FLUSH: rdata[2:0] = {flush_active || flush_waiting, flush_aborted, flush_done_bit};
      ADDR_DESC_BASE: rdata[26:0] = base;
      ADDR_STATUS: rdata[1:0] = {core_ready, base_valid};
      ADDR_INJECT_LO: rdata = inject_mask[31:0];
      ADDR_INJECT_HI: rdata = {armed, 24'd0, inject_mask[38:32]};
      ADDR_ECC_ERROR: rdata = status_words[6];
      ADDR_ECC_CORRECTED: rdata[15:0] = status_words[7][15:0];
      ADDR_WRITEBACKS: rdata[15:0] = status_words[7][31:16];
      default: begin
        if (address[7:4] == 4'h1 && address[3:2] != 2'b11) begin
          rdata[15:0] = address[0] ? status_words[{address[3:2], address[1]}][31:16]
                                   : status_words[{address[3:2], address[1]}][15:0];
        end else begin
          unmapped = 1'b1;
        end
      end
    endcase
  end

  // outgoing flit
  logic [FLIT_W-1:0] response;
  logic [FLIT_W-1:0] passed;

  assign response = {(kind == FLIT_READ) ? FLIT_READ_RSP : FLIT_WRITE_RSP,
                     5'd0,
                     unmapped,
                     address,
                     (kind == FLIT_READ) ? rdata : wdata};
  assign passed = is_request ? {kind, hops - 6'd1, head[39:0]} : head;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= pop;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      out_data <= take ? response : passed;
    end
  end

  // configuration writes
  logic write_ctrl;
  logic write_flush;
  logic write_base;
  logic write_inject_lo;
  logic write_inject_hi;

  assign write_ctrl = do_write && (address == ADDR_CTRL);
  assign write_flush = do_write && (address == ADDR_FLUSH) && wdata[0];
  assign write_base = do_write && (address == ADDR_DESC_BASE);
  assign write_inject_lo = do_write && (address == ADDR_INJECT_LO);
  assign write_inject_hi = do_write && (address == ADDR_INJECT_HI);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 1'b1;
      base <= 27'd0;
      base_valid <= 1'b0;
      inject_mask <= 39'd0;
      cfg_write <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= wdata[0];
      end
      if (write_base) begin
        base <= wdata[26:0];
        base_valid <= 1'b1;
      end
      if (write_inject_lo) begin
        inject_mask[31:0] <= wdata;
      end
      if (write_inject_hi) begin
        inject_mask[38:32] <= wdata[6:0];
      end
      cfg_write <= write_ctrl || write_base || write_inject_lo || write_inject_hi;
    end
  end

  // flush state
  // A flush write while one runs is kept as a single waiting flush. Losing the
  // core half of the bridge ends both as done and aborted, because the core
  // will never report them.
  logic flush_active_next;
  logic flush_waiting_next;
  logic flush_done_next;
  logic flush_aborted_next;
  logic flush_start_next;

  always_comb begin
    flush_active_next = flush_active;
    flush_waiting_next = flush_waiting;
    flush_done_next = flush_done_bit;
    flush_aborted_next = flush_aborted;
    flush_start_next = 1'b0;

    if (flush_done && flush_active) begin
      if (flush_waiting) begin
        flush_waiting_next = 1'b0;
        flush_start_next = 1'b1;
      end else begin
        flush_active_next = 1'b0;
        flush_done_next = 1'b1;
      end
    end

    if (write_flush) begin
      flush_done_next = 1'b0;
      flush_aborted_next = 1'b0;
      if (flush_active_next) begin
        flush_waiting_next = 1'b1;
      end else begin
        flush_active_next = 1'b1;
        flush_start_next = 1'b1;
      end
    end

    if (!link_up && (flush_active_next || flush_waiting_next)) begin
      flush_active_next = 1'b0;
      flush_waiting_next = 1'b0;
      flush_done_next = 1'b1;
      flush_aborted_next = 1'b1;
      flush_start_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      flush_active <= 1'b0;
      flush_waiting <= 1'b0;
      flush_done_bit <= 1'b0;
      flush_aborted <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      flush_active <= flush_active_next;
      flush_waiting <= flush_waiting_next;
      flush_done_bit <= flush_done_next;
      flush_aborted <= flush_aborted_next;
      flush_start <= flush_start_next;
    end
  end

  // error injection arm
  // A second ARM write while armed only changes the mask, so at most one
  // injection is ever outstanding in the core.
  logic armed_next;
  logic arm_start_next;

  always_comb begin
    armed_next = armed;
    arm_start_next = 1'b0;
    if (arm_done) begin
      armed_next = 1'b0;
    end
    if (write_inject_hi && wdata[31] && !armed_next) begin
      armed_next = 1'b1;
      arm_start_next = 1'b1;
    end
    if (!link_up) begin
      armed_next = 1'b0;
      arm_start_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
      arm_start <= 1'b0;
    end else begin
      armed <= armed_next;
      arm_start <= arm_start_next;
    end
  end

  assign cfg_enable = enable;
  assign cfg_base = base;
  assign cfg_base_valid = base_valid;
  assign cfg_inject_mask = inject_mask;

endmodule
