// Property unit

// Kept as a unit in synthesis, for the area count per unit
(* keep_hierarchy *)
module cte_property (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pipeline_enable,

  input  logic         lookup_next,
  input  logic         lookup_valid,
  input  logic         lookup_zone,
  input  logic [31:0]  lookup_temperature,

  output logic         map_enable,
  output logic         map_claim,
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
  logic [1:0][31:0]    interpolation_rows;
  logic signed [31:0]  interpolated;
  logic signed [19:0]  scaled;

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

  // Copy the enable without reset to steer the address
  always_ff @(posedge clk) begin
    map_claim <= lookup_next;
  end

  // Carry the row fraction across the map read
  always_ff @(posedge gated_clk) begin
    fraction_delay <= {fraction_delay[1:0], row_fraction};
    map_word <= map_rdata;
  end

  // Interpolate in carry-save form, with the row base as the addend
  cte_carry_save #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(13),
    .PRODUCT_BITS(32)
  ) u_interpolation (
    .wide_factor($signed(map_word[45:30])),
    .narrow_factor($signed({1'b0, fraction_delay[2]})),
    .addend({2'b00, map_word[63:46], 12'd0}),
    .sum(interpolation_rows[0]),
    .carry(interpolation_rows[1])
  );

  always_ff @(posedge gated_clk) begin
    interpolation <= interpolation_rows;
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
