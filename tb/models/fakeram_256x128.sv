// Simulation model of fakeram_256x128: a write replaces the word, read data appear after the edge and hold while ce is low

// Log of the tail SRAMs for the top-level testbench, which checks each tail write against the
// reference model and the edges of the block clock that drives every SRAM clock pin. The lint
// run sees the log without the testbench that reads it, so its warnings are off here.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
package fakeram_256x128_log;
  int           tail_probes = 0;
  int           block_clock_edges = 0;
  bit           tail_written [4];
  logic [7:0]   tail_address [4];
  logic [127:0] tail_data [4];
endpackage
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

  // Tail SRAMs are found by their instance names u_tail0 to u_tail3. Icarus takes no
  // package-qualified name on the left of an assignment, so the log is imported.
  import fakeram_256x128_log::*;
  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_tail" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        bank = int'(path[i + 6]) - int'("0");
      end
    end
    if (bank >= 0) begin
      tail_probes |= 1 << bank;
    end
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (bank == 0) begin
      block_clock_edges++;
    end
    if (bank >= 0 && ce_in && we_in) begin
      tail_written[bank] = 1'b1;
      tail_address[bank] = addr_in;
      tail_data[bank] = wd_in;
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
