// Flush barrier in the core. A start from the bridge raises cfg_flush to every
// slice, and once all slices report idle the table writes back its dirty
// entries and drains its write-back buffer. Done is reported only when the
// fabric merge has handed its last beat to the fabric.
module fmc_status_flush (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] slice_idle,
  input  logic       table_busy,
  input  logic       fabric_idle,
  output logic       cfg_flush,
  output logic       table_flush,
  output logic       done
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    SLICES,
    TABLE_START,
    TABLE_WAIT,
    FABRIC
  } state_t;

  state_t     state;
  logic [3:0] slice_idle_q;
  logic [2:0] settle;

  // Slices see cfg_flush through a register and answer through another, so
  // their idle flags are ignored for a few cycles after the flush starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_idle_q <= 4'd0;
    end else begin
      slice_idle_q <= slice_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= 3'd0;
      cfg_flush <= 1'b0;
      table_flush <= 1'b0;
      done <= 1'b0;
    end else begin
      table_flush <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            settle <= 3'd7;
            cfg_flush <= 1'b1;
          end
        end
        SETTLE: begin
          settle <= settle - 3'd1;
          if (settle == 3'd1) begin
            state <= SLICES;
          end
        end
        SLICES: begin
          if (&slice_idle_q && !table_busy) begin
            state <= TABLE_START;
            table_flush <= 1'b1;
          end
        end
        TABLE_START: begin
          state <= TABLE_WAIT;
        end
        TABLE_WAIT: begin
          if (!table_busy) begin
            state <= FABRIC;
          end
        end
        FABRIC: begin
          if (fabric_idle) begin
            state <= IDLE;
            cfg_flush <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
