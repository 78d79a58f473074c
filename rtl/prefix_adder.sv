// Kogge-Stone adder

module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [LEVELS:0][WIDTH-1:0] carry_generate;
  logic [LEVELS:0][WIDTH-1:0] carry_propagate;
  logic [WIDTH-1:0] carry;

  // form bit generate and propagate, carry-in folded into bit 0
  assign half_sum = a ^ b;
  assign carry_generate[0] = (a & b) | WIDTH'(half_sum[0] & carry_in);
  assign carry_propagate[0] = half_sum;

  // merge spans of 2^level bits
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position < SPAN) begin : g_pass
        assign carry_generate[level+1][position] = carry_generate[level][position];
        assign carry_propagate[level+1][position] = carry_propagate[level][position];
      end else begin : g_merge
        assign carry_generate[level+1][position] = carry_generate[level][position]
          | (carry_propagate[level][position] & carry_generate[level][position-SPAN]);
        assign carry_propagate[level+1][position] = carry_propagate[level][position]
          & carry_propagate[level][position-SPAN];
      end
    end
  end

  // add the carries
  assign carry = {carry_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
