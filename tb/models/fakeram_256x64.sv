// Simulation model of the kit's 256x64 SRAM: a write replaces the word, and
// rd_out holds the word read on the previous edge with ce_in high

// Writes of every instance, by instance path, for the testbench's store checks.
// The guard lets the model be compiled twice in one build, as the macro model
// and again among the testbench's files.
`ifndef FAKERAM_256X64_WRITES
`define FAKERAM_256X64_WRITES
package fakeram_256x64_writes;
  longint unsigned count [string];
endpackage
`endif

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  string       instance_path;

  initial begin
    instance_path = $sformatf("%m");
    fakeram_256x64_writes::count[instance_path] = 0;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      fakeram_256x64_writes::count[instance_path]++;
    end
  end

endmodule
