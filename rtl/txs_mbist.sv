// ============================================================================
// txs_mbist.sv
// MATS++ test of one tap SRAM
// ============================================================================

module txs_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] read_syndrome,
  output logic         access_active,
  output logic         access_write,
  output logic [7:0]   access_address,
  output logic         access_pattern,
  output logic         capture,
  output logic         capture_invert,
  output logic         running,
  output logic         done,
  output logic         fail,
  output logic [7:0]   fail_address,
  output logic [1:0]   fail_phase,
  output logic [15:0]  fail_count,
  output logic [127:0] fail_syndrome
);

  // March elements
  localparam logic [1:0] ELEMENT_WRITE_ZERO = 2'd0;
  localparam logic [1:0] ELEMENT_READ_ZERO  = 2'd1;
  localparam logic [1:0] ELEMENT_READ_ONE   = 2'd2;

  logic [1:0] element;
  logic [1:0] step;
  logic [7:0] position;
  logic       position_last;
  logic       step_last;
  logic       access_read;
  logic       expect_one;
  logic [1:0] phase;
  logic       last_access;
  logic [3:1] read_stage;
  logic [2:1] expect_stage;
  logic [3:1] last_stage;
  logic [1:0] phase_stage [1:3];
  logic [7:0] address_stage [1:3];
  logic       mismatch;
  logic       mismatch_counted;
  logic       count_full;
  logic       last_counted;
  logic       first_failure;
  logic       syndrome_enable;
  logic       syndrome_clk;
  logic       engine_enable;
  logic       engine_clk;

  // Current access
  assign access_write   = (element == ELEMENT_WRITE_ZERO) | (step == 2'd1);
  assign access_read    = access_active & ~access_write;
  assign access_pattern = (element == ELEMENT_READ_ZERO);
  assign expect_one     = access_read & (element == ELEMENT_READ_ONE) & (step == 2'd0);
  assign phase          = (element == ELEMENT_READ_ZERO) ? 2'd1 : ((step == 2'd0) ? 2'd2 : 2'd3);
  assign last_access    = (element == ELEMENT_READ_ONE) & (step == 2'd2) & position_last;

  // ==========================================================================
  // Engine clock
  // ==========================================================================

  // The registers below hold between tests, from the edge that clears
  // running to the next start, so the engine is clocked only in a test.
  assign engine_enable = ~rst_n | start | running;

  txs_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ==========================================================================
  // Address sequence
  // ==========================================================================

  // One up-counter serves all three elements. The descending element reads
  // its address inverted, since 255 - position equals ~position.
  assign position_last = (position == 8'd255);
  assign step_last     = (element == ELEMENT_WRITE_ZERO) | ((element == ELEMENT_READ_ZERO) & (step == 2'd1)) | (step == 2'd2);

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      access_active <= 1'b0;
      element       <= ELEMENT_WRITE_ZERO;
      step          <= 2'd0;
      position      <= 8'd0;
    end else if (start) begin
      access_active <= 1'b1;
      element       <= ELEMENT_WRITE_ZERO;
      step          <= 2'd0;
      position      <= 8'd0;
    end else if (access_active) begin
      if (!step_last) begin
        step <= step + 2'd1;
      end else begin
        step     <= 2'd0;
        position <= position + 8'd1;
        if (position_last) begin
          if (element == ELEMENT_READ_ONE) begin
            access_active <= 1'b0;
          end else begin
            element <= element + 2'd1;
          end
        end
      end
    end
  end

  assign access_address = (element == ELEMENT_READ_ONE) ? ~position : position;

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Stage 1 holds the SRAM inputs, stage 2 the read data, stage 3 the capture
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      read_stage   <= '0;
      expect_stage <= '0;
      last_stage   <= '0;
    end else begin
      read_stage   <= {read_stage[2:1], access_read};
      expect_stage <= {expect_stage[1], expect_one};
      last_stage   <= {last_stage[2:1], last_access};
    end
  end

  always_ff @(posedge engine_clk) begin
    phase_stage[1]   <= phase;
    address_stage[1] <= access_address;
    for (int i = 2; i <= 3; i++) begin
      phase_stage[i]   <= phase_stage[i-1];
      address_stage[i] <= address_stage[i-1];
    end
  end

  assign capture        = read_stage[2];
  assign capture_invert = expect_stage[2];

  // ==========================================================================
  // Results
  // ==========================================================================

  assign mismatch      = read_stage[3] & (|read_syndrome);
  assign first_failure = mismatch & ~fail;

  // The count runs one cycle behind the compare to keep the compare path short
  always_ff @(posedge engine_clk) begin
    if (!rst_n | start) begin
      mismatch_counted <= 1'b0;
      last_counted     <= 1'b0;
    end else begin
      mismatch_counted <= mismatch;
      last_counted     <= read_stage[3] & last_stage[3];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n | start) begin
      done         <= 1'b0;
      fail         <= 1'b0;
      fail_address <= 8'd0;
      fail_phase   <= 2'd0;
      fail_count   <= 16'd0;
      count_full   <= 1'b0;
    end else begin
      if (last_counted) begin
        done <= 1'b1;
      end
      if (mismatch_counted & ~count_full) begin
        fail_count <= fail_count + 16'd1;
        count_full <= (fail_count == 16'hfffe);
      end
      if (first_failure) begin
        fail         <= 1'b1;
        fail_address <= address_stage[3];
        fail_phase   <= phase_stage[3];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (last_counted) begin
      running <= 1'b0;
    end
  end

  // Syndrome of the first failure
  assign syndrome_enable = ~rst_n | start | first_failure;

  txs_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (syndrome_enable),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    if (!rst_n | start) begin
      fail_syndrome <= '0;
    end else begin
      fail_syndrome <= read_syndrome;
    end
  end

endmodule
