// Crossing between the register ring and the core. The configuration goes to
// the core as a held word behind a request toggle, and the core answers with an
// acknowledge toggle; status words come back the same way, one word per
// transfer in rotation, into a shadow that the ring reads without waiting.
// Each half is reset by its own reset and by the other domain's reset through
// a synchronizer, and after every reset the ring half sends the whole
// configuration once.
module ring_bridge (
  input  logic             scan_en,

  // ring half
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_enable,
  input  logic [26:0]      ring_base,
  input  logic             ring_base_valid,
  input  logic [38:0]      ring_inject_mask,
  input  logic             ring_cfg_write,
  input  logic             ring_flush_start,
  input  logic             ring_arm_start,
  output logic             ring_link_up,
  output logic             ring_flush_done,
  output logic             ring_arm_done,
  output logic             ring_core_ready,
  output logic [7:0][31:0] ring_status_words,

  // core half
  input  logic             clk,
  input  logic             rst_n,
  output logic             core_link_rst_n,
  output logic             core_enable,
  output logic [26:0]      core_base,
  output logic             core_base_valid,
  output logic [38:0]      core_inject_mask,
  output logic             core_inject_armed,
  input  logic             core_inject_used,
  output logic             core_flush_start,
  input  logic             core_flush_done,
  input  logic             core_table_ready,
  input  logic [7:0][31:0] core_status_words
);

  localparam int CFG_W = 70;
  localparam int STS_W = 38;

  // crossing flops, one of each per direction
  logic             cfg_req;
  logic             cfg_ack;
  logic [CFG_W-1:0] cfg_hold;
  logic             sts_req;
  logic             sts_ack;
  logic [STS_W-1:0] sts_hold;

  // ---------------------------------------------------------------- ring half

  logic ring_core_out_of_reset;
  logic ring_half_rst_n;

  // The synchronizers of the other domain's reset are never cleared by their
  // own domain's reset, which would show the other domain in reset for two
  // edges after a reset of this domain alone.
  fmc_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (ring_core_out_of_reset)
  );

  assign ring_half_rst_n = ring_rst_n && ring_core_out_of_reset;
  assign ring_link_up = ring_half_rst_n;

  // configuration sender
  logic cfg_ack_seen;
  logic cfg_dirty;
  logic cfg_launch;
  logic flush_seq;
  logic flush_outstanding;
  logic arm_seq;
  logic arm_outstanding;

  fmc_sync u_cfg_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_half_rst_n),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_seen)
  );

  assign cfg_launch = cfg_dirty && (cfg_req == cfg_ack_seen);

  // The dirty flag comes out of reset set, so the whole configuration is sent
  // once both domains are running again.
  always_ff @(posedge ring_clk) begin
    if (!ring_half_rst_n) begin
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      cfg_dirty <= (cfg_dirty && !cfg_launch) || ring_cfg_write || ring_flush_start || ring_arm_start;
      if (cfg_launch) begin
        cfg_req <= !cfg_req;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_launch) begin
      cfg_hold <= {arm_seq, flush_seq, ring_inject_mask, ring_base_valid, ring_base, ring_enable};
    end
  end

  // status receiver
  logic                   sts_req_seen;
  logic                   sts_capture;
  logic [2:0]             sts_index;
  logic                   shadow_ready;
  logic                   shadow_flush_seq;
  logic                   shadow_arm_seq;
  logic [7:0]             shadow_clk;

  fmc_sync u_sts_req_sync (
    .clk      (ring_clk),
    .rst_n    (ring_half_rst_n),
    .async_in (sts_req),
    .sync_out (sts_req_seen)
  );

  assign sts_capture = sts_req_seen != sts_ack;
  assign sts_index = sts_hold[34:32];

  always_ff @(posedge ring_clk) begin
    if (!ring_half_rst_n) begin
      sts_ack <= 1'b0;
      shadow_ready <= 1'b0;
      shadow_flush_seq <= 1'b0;
      shadow_arm_seq <= 1'b0;
    end else if (sts_capture) begin
      sts_ack <= !sts_ack;
      shadow_ready <= sts_hold[37];
      shadow_flush_seq <= sts_hold[36];
      shadow_arm_seq <= sts_hold[35];
    end
  end

  // The shadow words are clock gated per word. The gate also opens in reset
  // so that the words clear with the rest of the half.
  for (genvar w = 0; w < 8; w++) begin : g_shadow
    fmc_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (!ring_half_rst_n || (sts_capture && (sts_index == 3'(w)))),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge shadow_clk[w]) begin
      if (!ring_half_rst_n) begin
        word <= 32'd0;
      end else begin
        word <= sts_hold[31:0];
      end
    end

    assign ring_status_words[w] = word;
  end

  assign ring_core_ready = shadow_ready;

  // flush and arm events
  // Each event toggles its sequence bit. It is complete once a status word
  // from the core carries the same bit back.
  logic flush_complete;
  logic arm_complete;

  assign flush_complete = flush_outstanding && (shadow_flush_seq == flush_seq);
  assign arm_complete = arm_outstanding && (shadow_arm_seq == arm_seq);

  always_ff @(posedge ring_clk) begin
    if (!ring_half_rst_n) begin
      flush_seq <= 1'b0;
      flush_outstanding <= 1'b0;
      arm_seq <= 1'b0;
      arm_outstanding <= 1'b0;
      ring_flush_done <= 1'b0;
      ring_arm_done <= 1'b0;
    end else begin
      if (ring_flush_start) begin
        flush_seq <= !flush_seq;
        flush_outstanding <= 1'b1;
      end else if (flush_complete) begin
        flush_outstanding <= 1'b0;
      end
      if (ring_arm_start) begin
        arm_seq <= !arm_seq;
        arm_outstanding <= 1'b1;
      end else if (arm_complete) begin
        arm_outstanding <= 1'b0;
      end
      ring_flush_done <= flush_complete && !ring_flush_start;
      ring_arm_done <= arm_complete && !ring_arm_start;
    end
  end

  // ---------------------------------------------------------------- core half

  logic core_ring_out_of_reset;

  fmc_sync u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (core_ring_out_of_reset)
  );

  assign core_link_rst_n = rst_n && core_ring_out_of_reset;

  // configuration receiver
  logic cfg_req_seen;
  logic cfg_take;
  logic cfg_landed;
  logic flush_seen;
  logic arm_seen;
  logic flush_done_seq;
  logic arm_used_seq;

  fmc_sync u_cfg_req_sync (
    .clk      (clk),
    .rst_n    (core_link_rst_n),
    .async_in (cfg_req),
    .sync_out (cfg_req_seen)
  );

  assign cfg_take = cfg_req_seen != cfg_ack;

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_landed <= 1'b0;
      core_enable <= 1'b1;
      core_base <= 27'd0;
      core_base_valid <= 1'b0;
      core_inject_mask <= 39'd0;
      core_inject_armed <= 1'b0;
      core_flush_start <= 1'b0;
      flush_seen <= 1'b0;
      arm_seen <= 1'b0;
      flush_done_seq <= 1'b0;
      arm_used_seq <= 1'b0;
    end else begin
      core_flush_start <= 1'b0;
      if (core_inject_used) begin
        core_inject_armed <= 1'b0;
        arm_used_seq <= arm_seen;
      end
      if (core_flush_done) begin
        flush_done_seq <= flush_seen;
      end
      if (cfg_take) begin
        cfg_ack <= !cfg_ack;
        cfg_landed <= 1'b1;
        core_enable <= cfg_hold[0];
        core_base <= cfg_hold[27:1];
        core_base_valid <= cfg_hold[28];
        core_inject_mask <= cfg_hold[67:29];
        if (cfg_hold[68] != flush_seen) begin
          flush_seen <= cfg_hold[68];
          core_flush_start <= 1'b1;
        end
        if (cfg_hold[69] != arm_seen) begin
          arm_seen <= cfg_hold[69];
          core_inject_armed <= 1'b1;
        end
      end
    end
  end

  // status sender
  logic       sts_ack_seen;
  logic       sts_launch;
  logic [2:0] sts_next_index;
  logic       sts_hold_clk;

  fmc_sync u_sts_ack_sync (
    .clk      (clk),
    .rst_n    (core_link_rst_n),
    .async_in (sts_ack),
    .sync_out (sts_ack_seen)
  );

  assign sts_launch = core_link_rst_n && (sts_req == sts_ack_seen);

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      sts_req <= 1'b0;
      sts_next_index <= 3'd0;
    end else if (sts_launch) begin
      sts_req <= !sts_req;
      sts_next_index <= sts_next_index + 3'd1;
    end
  end

  fmc_clock_gate u_sts_hold_gate (
    .clk         (clk),
    .enable      (sts_launch),
    .test_enable (scan_en),
    .gated_clk   (sts_hold_clk)
  );

  always_ff @(posedge sts_hold_clk) begin
    sts_hold <= {core_table_ready && cfg_landed,
                 flush_done_seq,
                 arm_used_seq,
                 sts_next_index,
                 core_status_words[sts_next_index]};
  end

endmodule
