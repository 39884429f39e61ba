// Property unit

module cte_property (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pipeline_enable,

  input  logic         lookup_valid,
  input  logic         lookup_zone,
  input  logic [31:0]  lookup_temperature,

  output logic         map_enable,
  output logic [8:0]   map_addr,
  input  logic [63:0]  map_rdata,
  output logic [63:0]  map_word,

  output logic [17:0]  inverse_heat_capacity
);

  logic                gated_clk;
  logic                hot;
  logic [11:0]         row_fraction;
  logic [2:0][11:0]    fraction_delay;
  logic [1:0][31:0]    interpolation;
  logic signed [31:0]  interpolated;
  logic signed [19:0]  scaled;

  localparam int MULTIPLICAND_BITS = 16;
  localparam int MULTIPLIER_BITS = 13;
  localparam int PRODUCT_BITS = 32;

  // Multiply into carry-save form: radix-4 Booth rows with complemented sign bits, one row holding
  // the negation bits and the sign constants, one row for the addend, reduced by 3:2 compressors
  function automatic logic [1:0][PRODUCT_BITS-1:0] carry_save_product(
    input logic signed [MULTIPLICAND_BITS-1:0] wide_factor,
    input logic signed [MULTIPLIER_BITS-1:0]   narrow_factor,
    input logic [PRODUCT_BITS-1:0]             addend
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
    return {rows[1], rows[0]};
  endfunction

  cte_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Address the map by zone and temperature row, clamping above 4096 K
  assign hot = lookup_temperature[31];
  assign map_enable = lookup_valid;
  assign map_addr = {lookup_zone, hot ? 8'hFF : lookup_temperature[30:23]};
  assign row_fraction = hot ? 12'hFFF : lookup_temperature[22:11];

  // Carry the row fraction across the map read
  always_ff @(posedge gated_clk) begin
    fraction_delay <= {fraction_delay[1:0], row_fraction};
    map_word <= map_rdata;
  end

  // Interpolate in carry-save form, with the row base as the addend
  always_ff @(posedge gated_clk) begin
    interpolation <= carry_save_product($signed(map_word[45:30]), $signed({1'b0, fraction_delay[2]}), {2'b00, map_word[63:46], 12'd0});
  end

  // Add the two rows and clamp to 18 bits
  assign interpolated = $signed(interpolation[0] + interpolation[1]);
  assign scaled = 20'(interpolated >>> 12);

  always_ff @(posedge gated_clk) begin
    if (scaled < 20'sd0) begin
      inverse_heat_capacity <= 18'd0;
    end else if (scaled > 20'sd262143) begin
      inverse_heat_capacity <= 18'h3FFFF;
    end else begin
      inverse_heat_capacity <= scaled[17:0];
    end
  end

endmodule
