// Carry-save multiplier

module cte_carry_save #(
  parameter int MULTIPLICAND_BITS,
  parameter int MULTIPLIER_BITS,
  parameter int PRODUCT_BITS
) (
  input  logic signed [MULTIPLICAND_BITS-1:0] wide_factor,
  input  logic signed [MULTIPLIER_BITS-1:0]   narrow_factor,
  input  logic [PRODUCT_BITS-1:0]             addend,
  output logic [PRODUCT_BITS-1:0]             sum,
  output logic [PRODUCT_BITS-1:0]             carry
);

  localparam int DIGITS = (MULTIPLIER_BITS + 1) / 2;
  localparam int ROWS = DIGITS + 2;

  logic [ROWS-1:0][PRODUCT_BITS-1:0] rows;
  logic [ROWS-1:0][PRODUCT_BITS-1:0] reduced;
  logic [2*DIGITS:0]                 triplets;
  logic [MULTIPLICAND_BITS:0]        selected;
  logic [PRODUCT_BITS-1:0]           constant;
  logic                              one;
  logic                              two;
  logic                              subtract;
  int                                count;
  int                                next;

  // Each Booth row has its sign bit complemented. Row DIGITS collects the negation bits and the sign
  // constants, and the addend enters as one more row, so it needs no adder of its own.
  always_comb begin
    // Recode the multiplier and select each row
    triplets = {{(2 * DIGITS - MULTIPLIER_BITS){narrow_factor[MULTIPLIER_BITS-1]}}, narrow_factor, 1'b0};
    rows = '0;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      one = triplets[2*digit+1] ^ triplets[2*digit];
      two = (triplets[2*digit+2] & ~triplets[2*digit+1] & ~triplets[2*digit]) | (~triplets[2*digit+2] & triplets[2*digit+1] & triplets[2*digit]);
      subtract = triplets[2*digit+2];
      selected = one ? {wide_factor[MULTIPLICAND_BITS-1], wide_factor} : (two ? {wide_factor, 1'b0} : '0);
      selected = selected ^ {(MULTIPLICAND_BITS + 1){subtract}};
      for (int position = 0; position <= MULTIPLICAND_BITS; position++) begin
        if (2 * digit + position < PRODUCT_BITS) begin
          rows[digit][2*digit+position] = (position == MULTIPLICAND_BITS) ? ~selected[position] : selected[position];
        end
      end
      rows[DIGITS][2*digit] = subtract;
      constant = constant - (PRODUCT_BITS'(1) << (2 * digit + MULTIPLICAND_BITS));
    end
    rows[DIGITS] = rows[DIGITS] | constant;
    rows[DIGITS+1] = addend;

    // Reduce three rows to two until two remain
    count = ROWS;
    while (count > 2) begin
      reduced = '0;
      next = 0;
      for (int group = 0; group < count / 3; group++) begin
        reduced[next] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
        reduced[next+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2]) | (rows[3*group+1] & rows[3*group+2])) << 1;
        next = next + 2;
      end
      for (int index = 3 * (count / 3); index < count; index++) begin
        reduced[next] = rows[index];
        next = next + 1;
      end
      rows = reduced;
      count = next;
    end
  end

  assign sum = rows[0];
  assign carry = rows[1];

endmodule
