// ============================================================================
// fakeram_256x128_faults.sv
// Tap SRAM model with stuck bits from a file
// ============================================================================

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
  logic [31:0]  faults [FAULT_LIMIT];
  int           sram_index;
  int           fault_count;

  // Which SRAM this is, from the instance path
  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Faults of this SRAM: one word each of SRAM, address, bit and stuck value
  initial begin
    string path;

    foreach (stuck_mask[i]) begin
      stuck_mask[i]  = '0;
      stuck_value[i] = '0;
    end
    foreach (faults[i]) begin
      faults[i] = '1;
    end
    sram_index  = path_has($sformatf("%m"), "u_sram_b") ? 1 : 0;
    fault_count = 0;
    if ($value$plusargs("sram_faults=%s", path)) begin
      $readmemh(path, faults);
      foreach (faults[i]) begin
        if (faults[i] !== '1 && faults[i][31:24] == sram_index) begin
          stuck_mask[faults[i][23:16]][faults[i][14:8]]  = 1'b1;
          stuck_value[faults[i][23:16]][faults[i][14:8]] = faults[i][0];
          fault_count++;
        end
      end
      $display("%m: %0d stuck bits from %s", fault_count, path);
    end
  end

  // A write replaces the word, and the read port returns the word held
  // before the edge with its stuck bits.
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
