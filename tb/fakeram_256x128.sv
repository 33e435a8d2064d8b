// ============================================================================
// fakeram_256x128.sv
// Behavioural model of the 256 x 128 tap SRAM
// ============================================================================

// Folder of the vector files, ending in '/'
`ifndef TXS_CASE_DIR
`define TXS_CASE_DIR "tests/cases/"
`endif

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int FAULT_LIMIT = 16;

  logic [127:0] memory [256];
  logic [127:0] stuck_mask [256];
  logic [127:0] stuck_value [256];

  // ==========================================================================
  // Stuck bits
  // ==========================================================================

  // A run with a file <run>.faults.hex beside its vectors gets its stuck
  // bits, one word each of SRAM, address, bit and value. Every other run has
  // none.
  initial begin
    logic [31:0] faults [FAULT_LIMIT];
    string       run;
    string       path;
    int          handle;
    int          sram_index;

    foreach (stuck_mask[i]) begin
      stuck_mask[i]  = '0;
      stuck_value[i] = '0;
    end
    sram_index = is_sram_b($sformatf("%m")) ? 1 : 0;
    if ($value$plusargs("test=%s", run)) begin
      path   = {`TXS_CASE_DIR, run, ".faults.hex"};
      handle = $fopen(path, "r");
      if (handle != 0) begin
        $fclose(handle);
        foreach (faults[i]) begin
          faults[i] = '1;
        end
        $readmemh(path, faults);
        foreach (faults[i]) begin
          if (faults[i] !== '1 && faults[i][31:24] == sram_index) begin
            stuck_mask[faults[i][23:16]][faults[i][14:8]]  = 1'b1;
            stuck_value[faults[i][23:16]][faults[i][14:8]] = faults[i][0];
          end
        end
      end
    end
  end

  function automatic bit is_sram_b(input string path);
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_sram_b") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Access
  // ==========================================================================

  // A write replaces the word, and the read port returns the word held before
  // the edge, with its stuck bits.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= (memory[addr_in] & ~stuck_mask[addr_in]) | (stuck_value[addr_in] & stuck_mask[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
