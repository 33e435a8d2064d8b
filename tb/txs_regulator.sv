// ============================================================================
// txs_regulator.sv
// VDD_SW regulator model for the testbench
// ============================================================================

module txs_regulator (
  input  logic        mgmt_clk,
  input  logic [1:0]  mode,
  input  logic [31:0] delay,
  input  logic        sw_off_req,
  output logic        sw_off_ack
);

  // Modes
  localparam logic [1:0] NORMAL     = 2'd0;
  localparam logic [1:0] STUCK_LOW  = 2'd1;
  localparam logic [1:0] STUCK_HIGH = 2'd2;

  logic [1:0]  mode_taken  = NORMAL;
  logic [31:0] delay_taken = 32'd20;
  logic [31:0] count       = '0;

  // Rail in regulation at power-up
  initial sw_off_ack = 1'b0;

  // Settings are taken at the rising edge and the acknowledge moves at the
  // falling edge, so a change of setting never races the acknowledge.
  always @(posedge mgmt_clk) begin
    mode_taken  <= mode;
    delay_taken <= delay;
  end

  // Acknowledge
  always @(negedge mgmt_clk) begin
    case (mode_taken)
      STUCK_LOW: begin
        sw_off_ack <= 1'b0;
        count      <= '0;
      end
      STUCK_HIGH: begin
        sw_off_ack <= 1'b1;
        count      <= '0;
      end
      default: begin
        if ((sw_off_req === 1'b0 || sw_off_req === 1'b1) && sw_off_req !== sw_off_ack) begin
          if (count >= delay_taken) begin
            sw_off_ack <= sw_off_req;
            count      <= '0;
          end else begin
            count <= count + 32'd1;
          end
        end else begin
          count <= '0;
        end
      end
    endcase
  end

endmodule
