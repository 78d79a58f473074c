// Carry-save adder tree

module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // count the rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Slots beyond a level's row count stay undriven and unused. Every sum is
  // taken modulo 2^WIDTH, so the caller sizes WIDTH for the full result.
  wire [LEVELS:0][ROWS-1:0][WIDTH-1:0] partial;

  assign partial[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int TRIPLES = COUNT / 3;

    // compress each group of three rows into two
    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
      wire [WIDTH-1:0] first = partial[level][3 * triple];
      wire [WIDTH-1:0] second = partial[level][3 * triple + 1];
      wire [WIDTH-1:0] third = partial[level][3 * triple + 2];
      wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);

      assign partial[level + 1][2 * triple] = first ^ second ^ third;
      assign partial[level + 1][2 * triple + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    // pass the remaining rows down
    for (genvar rest = 3 * TRIPLES; rest < COUNT; rest++) begin : g_rest
      assign partial[level + 1][rest - TRIPLES] = partial[level][rest];
    end
  end

  assign sum = partial[LEVELS][0];
  assign carry = partial[LEVELS][1];

endmodule
