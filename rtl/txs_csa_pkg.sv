// ============================================================================
// txs_csa_pkg.sv
// Column heights of Dadda carry-save adder trees
// ============================================================================

package txs_csa_pkg;

  localparam int COLUMNS = 32;

  // Number of bits in each column of a bit matrix, column 0 first
  typedef logic [COLUMNS-1:0][7:0] heights_t;

  // Full and half adders of one level, by column
  typedef struct packed {
    heights_t full;
    heights_t half;
  } adders_t;

  // Bits in the columns below a column
  function automatic int bit_offset(heights_t heights, int column);
    int total;
    total = 0;
    for (int index = 0; index < column; index++) begin
      total += int'(heights[index]);
    end
    return total;
  endfunction

  function automatic int bit_count(heights_t heights);
    return bit_offset(heights, COLUMNS);
  endfunction

  function automatic int tallest(heights_t heights);
    int height;
    height = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (int'(heights[column]) > height) begin
        height = int'(heights[column]);
      end
    end
    return height;
  endfunction

  // Largest height of the Dadda series 2, 3, 4, 6, 9, 13, 19 below a height
  function automatic int dadda_goal(int height);
    int goal;
    int next;
    goal = 2;
    next = 3;
    while (next < height) begin
      goal = next;
      next = next * 3 / 2;
    end
    return goal;
  endfunction

  // Fewest adders that bring every column down to the goal, carries counted in the column above
  function automatic adders_t level_adders(heights_t heights, int width);
    adders_t result;
    int      goal;
    int      carries;
    int      height;
    int      excess;
    int      full;
    int      half;
    result  = '0;
    goal    = dadda_goal(tallest(heights));
    carries = 0;
    for (int column = 0; column < width; column++) begin
      height = int'(heights[column]);
      excess = height + carries - goal;
      full   = 0;
      half   = 0;
      if (excess > 0) begin
        full = excess / 2;
        if (full > height / 3) begin
          full = height / 3;
        end
        half = excess - 2 * full;
        if (half > (height - 3 * full) / 2) begin
          half = (height - 3 * full) / 2;
        end
      end
      result.full[column] = 8'(full);
      result.half[column] = 8'(half);
      carries = full + half;
    end
    return result;
  endfunction

  // Heights after levels of the tree, with the carries out of the top column dropped
  function automatic heights_t compress(heights_t heights, int width, int levels);
    heights_t current;
    heights_t next;
    adders_t  adders;
    int       carries;
    current = heights;
    for (int level = 0; level < levels; level++) begin
      adders = level_adders(current, width);
      next   = '0;
      for (int column = 0; column < width; column++) begin
        carries = (column > 0) ? int'(adders.full[column - 1]) + int'(adders.half[column - 1]) : 0;
        next[column] = 8'(int'(current[column]) - 2 * int'(adders.full[column])
                          - int'(adders.half[column]) + carries);
      end
      current = next;
    end
    return current;
  endfunction

  // Levels until every column holds two bits or fewer
  function automatic int depth(heights_t heights, int width);
    int levels;
    levels = 0;
    while (tallest(compress(heights, width, levels)) > 2 && levels < 16) begin
      levels++;
    end
    return levels;
  endfunction

  // One more full-width row, such as a constant
  function automatic heights_t add_row(heights_t heights, int width);
    heights_t result;
    result = heights;
    for (int column = 0; column < width; column++) begin
      result[column] = 8'(int'(heights[column]) + 1);
    end
    return result;
  endfunction

endpackage
