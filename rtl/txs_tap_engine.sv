// ============================================================================
// txs_tap_engine.sv
// SRAM arbiter, tap loader and set records
// ============================================================================

module txs_tap_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              packet_write,
  input  logic              packet_load,
  input  logic              packet_bist,
  input  logic [2:0]        packet_dimension,
  input  logic              packet_broadcast,
  input  logic [5:0]        packet_set,
  input  logic [1:0]        packet_bist_select,
  input  logic [127:0]      packet_tap_word,
  input  logic [63:0]       packet_set_select,
  input  logic              accept_write,
  input  logic              accept_load,
  input  logic              accept_swap,
  input  logic              accept_bist,
  input  logic              seq_ready,
  input  logic              seq_busy,
  input  logic              reload_request,
  output logic              reload_done,
  output logic              engine_free,
  output logic              engine_open,
  output logic              tap_free,
  output logic              load_under_way,
  output logic              write_protected,
  output logic [7:0]        load_words_valid,
  output logic [1:0]        sram_ce,
  output logic [1:0]        sram_we,
  output logic [1:0][7:0]   sram_addr,
  output logic [127:0]      sram_wd,
  input  logic [1:0][127:0] sram_rd,
  output logic [1:0][31:0]  tap_data,
  output logic [1:0][1:0]   tap_addr,
  output logic [7:0]        tap_write,
  output logic [7:0]        tap_swap,
  output logic [5:0]        active_set,
  output logic              active_present,
  output logic [5:0]        shadow_set,
  output logic              shadow_present,
  output logic              active_complete,
  output logic              shadow_complete,
  output logic              engine_busy,
  output logic              return_wait,
  output logic [1:0]        bist_running,
  output logic [1:0]        bist_done,
  output logic [1:0]        bist_fail,
  output logic [1:0][7:0]   bist_address,
  output logic [1:0][1:0]   bist_phase,
  output logic [1:0][15:0]  bist_count,
  output logic [1:0][127:0] bist_syndrome
);

  // Busy times in cycles
  localparam logic [10:0] BUSY_WRITE           = 11'd2;
  localparam logic [10:0] BUSY_WRITE_BROADCAST = 11'd5;
  localparam logic [10:0] BUSY_LOAD            = 11'd24;
  localparam logic [10:0] BUSY_BIST            = 11'd1544;
  localparam logic [4:0]  TAP_BUSY_LOAD        = 5'd24;
  localparam logic [4:0]  TAP_BUSY_SWAP        = 5'd12;

  // Load and reload timing in cycles
  localparam logic [3:0]  LOAD_LAST_READ       = 4'd12;
  localparam logic [3:0]  GAP_SHADOW_LOAD      = 4'd8;
  localparam logic [3:0]  GAP_END              = 4'd11;
  localparam logic [3:0]  TAIL_END             = 4'd11;

  typedef enum logic [2:0] {
    RELOAD_IDLE,
    RELOAD_WAIT,
    RELOAD_ACTIVE,
    RELOAD_GAP,
    RELOAD_SHADOW,
    RELOAD_TAIL,
    RELOAD_DONE
  } reload_state_t;

  logic [10:0] engine_count;
  logic [10:0] engine_load_value;
  logic        engine_accept;
  logic        engine_idle;
  logic [4:0]  tap_count;
  logic        tap_idle;
  logic        tap_by_load;

  logic [1:0][255:0] valid;
  logic [1:0][255:0] valid_next;
  logic [1:0]        valid_load;
  logic [7:0][63:0]  valid_column;
  logic [7:0]        active_words;
  logic [7:0]        shadow_words;
  logic [7:0]        active_marks;
  logic [7:0]        shadow_marks;
  logic [1:0]        mark;
  logic [1:0][3:0]   mark_words;
  logic [1:0]        bist_clear;
  logic [7:0]        bist_clear_words;
  logic              active_hit;
  logic              shadow_hit;
  logic              active_word_valid;
  logic              shadow_word_valid;

  logic [1:0] sram_last;
  logic       control_broadcast;
  logic       write_active;
  logic [1:0] write_index;
  logic [5:0] write_set;
  logic       load_active;
  logic [3:0] load_count;
  logic [5:0] load_set;
  logic [1:0] load_rows;
  logic       load_read;
  logic       load_start;
  logic       reload_load_start;
  logic [5:0] reload_set;

  logic [1:0]   bist_access;
  logic [1:0]   bist_pattern;
  logic         data_enable;
  logic [127:0] data_next;
  logic         data_clk;

  reload_state_t reload_state;
  reload_state_t reload_state_next;
  logic [3:0]    reload_count;
  logic          reload_taps_valid;
  logic          reload_start;
  logic          reload_busy;
  logic          reload_swap;
  logic          upper_last_beat;

  // ==========================================================================
  // Busy counters
  // ==========================================================================

  // Load values come from the P1 flags, so only the final select waits for the decision
  always_comb begin
    if (packet_bist) begin
      engine_load_value = BUSY_BIST - 11'd1;
    end else if (packet_load) begin
      engine_load_value = BUSY_LOAD - 11'd1;
    end else if (packet_broadcast) begin
      engine_load_value = BUSY_WRITE_BROADCAST - 11'd1;
    end else begin
      engine_load_value = BUSY_WRITE - 11'd1;
    end
  end

  assign engine_accept = accept_bist | accept_load | accept_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_count <= '0;
      engine_idle  <= 1'b1;
    end else begin
      if (engine_accept) begin
        engine_count <= engine_load_value;
      end else if (engine_count != 11'd0) begin
        engine_count <= engine_count - 11'd1;
      end
      engine_idle <= ~engine_accept & (engine_count[10:1] == 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_count   <= '0;
      tap_idle    <= 1'b1;
      tap_by_load <= 1'b0;
    end else begin
      if (accept_load) begin
        tap_count <= TAP_BUSY_LOAD - 5'd1;
      end else if (accept_swap) begin
        tap_count <= TAP_BUSY_SWAP - 5'd1;
      end else if (tap_count != 5'd0) begin
        tap_count <= tap_count - 5'd1;
      end
      tap_idle    <= ~(accept_load | accept_swap) & (tap_count[4:1] == 4'd0);
      tap_by_load <= accept_load | (tap_by_load & (tap_count[4:1] != 4'd0));
    end
  end

  // The reload takes the engine in the cycle it starts, ahead of a WRITE. It
  // starts only while the sequencer is busy, which refuses LOAD, SWAP and
  // BIST already, so their paths leave the start out.
  assign engine_free    = engine_idle & ~reload_busy & ~reload_start;
  assign engine_open    = engine_idle & ~reload_busy;
  assign tap_free       = tap_idle & ~reload_busy;
  assign load_under_way = tap_by_load | reload_busy;
  assign engine_busy    = ~engine_idle | reload_busy;

  // ==========================================================================
  // Valid bits and set records
  // ==========================================================================

  // Valid bits are set at the edge that writes the last word of a WRITE
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      mark[r]       = sram_ce[r] & sram_we[r] & sram_last[r];
      mark_words[r] = control_broadcast ? 4'b1111 : (4'b0001 << sram_addr[r][1:0]);
    end
  end

  assign bist_clear       = {2{accept_bist}} & packet_bist_select;
  assign bist_clear_words = {{4{bist_clear[1]}}, {4{bist_clear[0]}}};

  // Each bit is decoded on its own: a variable part-select on the packed
  // array was read differently by the synthesis and the mutation front ends.
  always_comb begin
    valid_next = valid;
    for (int r = 0; r < 2; r++) begin
      for (int w = 0; w < 256; w++) begin
        if (bist_clear[r]) begin
          valid_next[r][w] = 1'b0;
        end else if (mark[r] & (sram_addr[r][7:2] == 6'(w / 4)) & mark_words[r][w % 4]) begin
          valid_next[r][w] = 1'b1;
        end
      end
    end
  end

  // One clock gate per SRAM row
  assign valid_load = mark | bist_clear;

  for (genvar r = 0; r < 2; r++) begin : g_valid
    txs_gated_register #(
      .WIDTH (256)
    ) u_valid (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (valid_load[r]),
      .d       (valid_next[r]),
      .q       (valid[r])
    );
  end

  // Valid bits of the packet's set
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      for (int k = 0; k < 4; k++) begin
        valid_column[k][s]     = valid[0][4*s+k];
        valid_column[k + 4][s] = valid[1][4*s+k];
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      load_words_valid[d] = |(packet_set_select & valid_column[d]);
    end
  end

  // Words being marked in the recorded sets
  always_comb begin
    active_marks = '0;
    shadow_marks = '0;
    for (int r = 0; r < 2; r++) begin
      if (mark[r] & (sram_addr[r][7:2] == active_set)) begin
        active_marks[4*r +: 4] = mark_words[r];
      end
      if (mark[r] & (sram_addr[r][7:2] == shadow_set)) begin
        shadow_marks[4*r +: 4] = mark_words[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set     <= 6'd0;
      active_present <= 1'b0;
      shadow_set     <= 6'd0;
      shadow_present <= 1'b0;
      active_words   <= '0;
      shadow_words   <= '0;
    end else begin
      if (accept_load) begin
        shadow_set     <= packet_set;
        shadow_present <= 1'b1;
        shadow_words   <= load_words_valid;
      end else begin
        shadow_words <= (shadow_words | shadow_marks) & ~bist_clear_words;
      end
      if (accept_swap) begin
        active_set     <= shadow_set;
        active_present <= shadow_present;
        active_words   <= shadow_words | shadow_marks;
      end else begin
        active_words <= (active_words | active_marks) & ~bist_clear_words;
      end
    end
  end

  assign active_complete = active_present & (&active_words);
  assign shadow_complete = shadow_present & (&shadow_words);

  // Write protection
  assign active_hit        = active_present & (packet_set == active_set);
  assign shadow_hit        = shadow_present & (packet_set == shadow_set);
  assign active_word_valid = packet_broadcast ? (|active_words) : active_words[packet_dimension];
  assign shadow_word_valid = packet_broadcast ? (|shadow_words) : shadow_words[packet_dimension];
  assign write_protected   = (active_hit & active_word_valid) | (shadow_hit & shadow_word_valid);

  // ==========================================================================
  // Write and load sequences
  // ==========================================================================

  // A broadcast writes {set, 0} at acceptance and {set, 1..3} after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_index  <= 2'd0;
      write_set    <= 6'd0;
    end else if (accept_write & packet_broadcast) begin
      write_active <= 1'b1;
      write_index  <= 2'd1;
      write_set    <= packet_set;
    end else if (write_active) begin
      write_index <= write_index + 2'd1;
      if (write_index == 2'd3) begin
        write_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_broadcast <= 1'b0;
    end else begin
      control_broadcast <= write_active | (accept_write & packet_broadcast);
    end
  end

  // A load reads one word every four cycles, one beat a cycle on each row
  assign load_start = accept_load | reload_load_start;
  assign load_read  = load_active & (load_count[1:0] == 2'd0);
  assign reload_set = ((reload_state == RELOAD_WAIT) & active_present) ? active_set : shadow_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_count  <= 4'd0;
      load_set    <= 6'd0;
      load_rows   <= 2'b00;
    end else if (load_start) begin
      load_active <= 1'b1;
      load_count  <= 4'd0;
      load_set    <= accept_load ? packet_set : reload_set;
      load_rows   <= accept_load ? {seq_ready, 1'b1} : 2'b10;
    end else if (load_active) begin
      load_count <= load_count + 4'd1;
      if (load_count == LOAD_LAST_READ) begin
        load_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // SRAM rows
  // ==========================================================================

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic         row_write;
    logic         control_ce_next;
    logic         control_we_next;
    logic [7:0]   control_addr_next;
    logic         control_last_next;
    logic         control_load_next;
    logic         control_ce;
    logic         control_we;
    logic [7:0]   control_addr;
    logic         control_last;
    logic         control_load;
    logic         load_data;
    logic [1:0]   load_tile;
    logic         capture;
    logic         shift;
    logic [127:0] word;
    logic [127:0] word_next;
    logic         word_clk;
    logic [1:0]   beat;
    logic [3:0]   beat_write;
    logic         bist_active;
    logic         bist_write;
    logic [7:0]   bist_access_address;
    logic         bist_capture;
    logic         bist_invert;

    assign row_write = accept_write & (packet_broadcast | (packet_dimension[2] == 1'(r)));

    // Fixed priority: BIST, load (packet or reload), write. The address of a
    // refused write is loaded too, which is harmless with the SRAM disabled.
    always_comb begin
      control_ce_next   = 1'b0;
      control_we_next   = 1'b0;
      control_addr_next = control_addr;
      control_last_next = 1'b0;
      control_load_next = 1'b0;
      if (bist_active) begin
        control_ce_next   = 1'b1;
        control_we_next   = bist_write;
        control_addr_next = bist_access_address;
      end else if (load_read & load_rows[r]) begin
        control_ce_next   = 1'b1;
        control_addr_next = {load_set, load_count[3:2]};
        control_load_next = 1'b1;
      end else if (write_active) begin
        control_ce_next   = 1'b1;
        control_we_next   = 1'b1;
        control_addr_next = {write_set, write_index};
        control_last_next = (write_index == 2'd3);
      end else if (packet_write) begin
        control_ce_next   = row_write;
        control_we_next   = row_write;
        control_addr_next = {packet_set, packet_broadcast ? 2'd0 : packet_dimension[1:0]};
        control_last_next = row_write & ~packet_broadcast;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control_ce   <= 1'b0;
        control_we   <= 1'b0;
        control_addr <= 8'd0;
        control_last <= 1'b0;
        control_load <= 1'b0;
        load_data    <= 1'b0;
        load_tile    <= 2'd0;
      end else begin
        control_ce   <= control_ce_next;
        control_we   <= control_we_next;
        control_addr <= control_addr_next;
        control_last <= control_last_next;
        control_load <= control_load_next;
        load_data    <= control_ce & control_load;
        load_tile    <= control_addr[1:0];
      end
    end

    assign sram_ce[r]   = control_ce;
    assign sram_we[r]   = control_we;
    assign sram_addr[r] = control_addr;
    assign sram_last[r] = control_last;

    // Tap beats, one tile of the row after the other
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat       <= 2'd0;
        beat_write <= 4'd0;
      end else if (load_data) begin
        beat       <= 2'd0;
        beat_write <= 4'b0001 << load_tile;
      end else if (beat_write != 4'd0) begin
        if (beat == 2'd3) begin
          beat_write <= 4'd0;
        end else begin
          beat <= beat + 2'd1;
        end
      end
    end

    // Read word, captured the cycle after the read and shifted out by beats
    assign capture   = load_data | bist_capture;
    assign shift     = (beat_write != 4'd0) & (beat != 2'd3);
    assign word_next = capture ? (sram_rd[r] ^ {128{bist_capture & bist_invert}}) : {32'd0, word[127:32]};

    txs_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (capture | shift),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_next;
    end

    assign tap_data[r]         = word[31:0];
    assign tap_addr[r]         = beat;
    assign tap_write[4*r +: 4] = beat_write;

    txs_mbist u_mbist (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .start          (bist_clear[r]),
      .read_syndrome  (word),
      .access_active  (bist_active),
      .access_write   (bist_write),
      .access_address (bist_access_address),
      .access_pattern (bist_pattern[r]),
      .capture        (bist_capture),
      .capture_invert (bist_invert),
      .running        (bist_running[r]),
      .done           (bist_done[r]),
      .fail           (bist_fail[r]),
      .fail_address   (bist_address[r]),
      .fail_phase     (bist_phase[r]),
      .fail_count     (bist_count[r]),
      .fail_syndrome  (bist_syndrome[r])
    );

    assign bist_access[r] = bist_active;
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // Both BIST engines run in step, so either one gives the pattern
  assign data_enable = (|bist_access) | (packet_write & engine_idle);
  assign data_next   = (|bist_access) ? {128{|(bist_access & bist_pattern)}} : packet_tap_word;

  txs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sram_wd <= data_next;
  end

  // ==========================================================================
  // Swap flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_swap <= 8'd0;
    end else begin
      tap_swap[3:0] <= {4{accept_swap}};
      tap_swap[7:4] <= {4{(accept_swap & seq_ready) | reload_swap}};
    end
  end

  // ==========================================================================
  // Return reload of tiles 4 to 7
  // ==========================================================================

  assign reload_taps_valid = (~active_present | (&active_words[7:4])) & (~shadow_present | (&shadow_words[7:4]));
  assign reload_start      = (reload_state == RELOAD_WAIT) & reload_request & seq_busy & (active_present | shadow_present) & reload_taps_valid & engine_idle & tap_idle;
  assign reload_busy       = (reload_state == RELOAD_ACTIVE) | (reload_state == RELOAD_GAP) | (reload_state == RELOAD_SHADOW) | (reload_state == RELOAD_TAIL);
  assign reload_swap       = (reload_state == RELOAD_GAP) & (reload_count == 4'd0);
  assign reload_load_start = reload_start | ((reload_state == RELOAD_GAP) & (reload_count == GAP_SHADOW_LOAD) & shadow_present);
  assign upper_last_beat   = tap_write[7] & (tap_addr[1] == 2'd3);
  assign return_wait       = (reload_state == RELOAD_WAIT) & (active_present | shadow_present) & ~reload_taps_valid;

  // A reload under way runs to its end even if the request falls
  always_comb begin
    reload_state_next = reload_state;
    case (reload_state)
      RELOAD_IDLE: begin
        if (reload_request) begin
          reload_state_next = RELOAD_WAIT;
        end
      end
      RELOAD_WAIT: begin
        if (!reload_request) begin
          reload_state_next = RELOAD_IDLE;
        end else if (!active_present & !shadow_present) begin
          reload_state_next = RELOAD_DONE;
        end else if (reload_start) begin
          reload_state_next = active_present ? RELOAD_ACTIVE : RELOAD_SHADOW;
        end
      end
      RELOAD_ACTIVE: begin
        if (upper_last_beat) begin
          reload_state_next = RELOAD_GAP;
        end
      end
      RELOAD_GAP: begin
        if ((reload_count == GAP_SHADOW_LOAD) & shadow_present) begin
          reload_state_next = RELOAD_SHADOW;
        end else if (reload_count == GAP_END) begin
          reload_state_next = RELOAD_DONE;
        end
      end
      RELOAD_SHADOW: begin
        if (upper_last_beat) begin
          reload_state_next = RELOAD_TAIL;
        end
      end
      RELOAD_TAIL: begin
        if (reload_count == TAIL_END) begin
          reload_state_next = RELOAD_DONE;
        end
      end
      RELOAD_DONE: begin
        if (!reload_request) begin
          reload_state_next = RELOAD_IDLE;
        end
      end
      default: begin
        reload_state_next = RELOAD_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_state <= RELOAD_IDLE;
      reload_count <= 4'd0;
      reload_done  <= 1'b0;
    end else begin
      reload_state <= reload_state_next;
      reload_done  <= (reload_state_next == RELOAD_DONE);
      if (reload_state_next != reload_state) begin
        reload_count <= 4'd0;
      end else if (reload_busy) begin
        reload_count <= reload_count + 4'd1;
      end
    end
  end

endmodule
