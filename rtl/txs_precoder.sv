// ============================================================================
// txs_precoder.sv
// Modulo-4 partial-response precoder over one word
// ============================================================================

module txs_precoder #(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               symbol_valid,
  input  logic [2*LANES-1:0] symbols,
  output logic [3*LANES-1:0] precoded
);

  // Steps of the parallel prefix
  function automatic int prefix_steps(int lanes);
    int steps;
    steps = 0;
    while ((1 << steps) < lanes) begin
      steps++;
    end
    return steps;
  endfunction

  localparam int STEPS = prefix_steps(LANES);

  logic [1:0]         prefix [STEPS+1][LANES];
  logic [1:0]         difference [LANES];
  logic [1:0]         symbol [LANES];
  logic [1:0]         carried_symbol;
  logic [3*LANES-1:0] precoded_next;

  // Prefix of (-1)^j d[j], so that P[i] = (-1)^i prefix[i]
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane % 2 == 0) begin
        prefix[0][lane] = symbols[2*lane +: 2];
      end else begin
        prefix[0][lane] = 2'd0 - symbols[2*lane +: 2];
      end
    end

    for (int step = 0; step < STEPS; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= (1 << step)) begin
          prefix[step+1][lane] = prefix[step][lane] + prefix[step][lane - (1 << step)];
        end else begin
          prefix[step+1][lane] = prefix[step][lane];
        end
      end
    end
  end

  // b[i] = (-1)^i (prefix[i] - b[-1]) modulo 4
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      difference[lane] = prefix[STEPS][lane] - carried_symbol;
      if (lane % 2 == 0) begin
        symbol[lane] = difference[lane];
      end else begin
        symbol[lane] = 2'd0 - difference[lane];
      end

      // One-hot b = 1, 2, 3, all clear for b = 0
      precoded_next[3*lane]     = symbol[lane] == 2'd1;
      precoded_next[3*lane + 1] = symbol[lane] == 2'd2;
      precoded_next[3*lane + 2] = symbol[lane] == 2'd3;
    end
  end

  // Carried symbol, one modulo-4 subtraction per word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carried_symbol <= '0;
    end else if (symbol_valid) begin
      carried_symbol <= symbol[LANES-1];
    end
  end

  always_ff @(posedge clk) begin
    precoded <= precoded_next;
  end

endmodule
