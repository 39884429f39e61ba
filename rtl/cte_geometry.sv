// Geometry unit

// Kept as a unit in synthesis, for the area count per unit
(* keep_hierarchy *)
module cte_geometry (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                pipeline_enable,
  input  logic [13:0]         unburned_stage,
  input  logic [2:0]          slot_cylinder,
  input  logic [2:0]          slot_sub,
  input  logic [12:0]         step_angle,
  input  logic [7:0][12:0]    firing_offset,
  input  logic [7:0][12:0]    valve_closing,
  input  logic [7:0][12:0]    valve_opening,

  output logic                active_early,
  output logic                active,

  output logic                table_enable,
  output logic                table_claim,
  output logic [8:0]          table_addr,
  input  logic [63:0]         table_rdata,
  output logic [63:0]         table_word,

  output logic signed [17:0]  volume_step,
  output logic [17:0]         inverse_volume
);

  logic                gated_clk;

  logic [12:0]         phase;
  logic [12:0]         span;
  logic [12:0]         closing;
  logic [2:0]          sub_step;
  logic [12:0]         distance;

  logic [15:0]         crank_position;
  logic [15:0]         cycle_position;
  logic                falling;
  logic [13:0]         fold;
  logic [13:0]         fold_register;
  logic                negative;

  logic [25:0]         scaled;
  logic [8:0]          row;
  logic [8:0]          row_fraction;
  logic                row_negative;
  logic [8:0]          held_fraction;
  logic                held_negative;

  logic                row_claim;
  logic signed [17:0]  next_step;
  logic [8:0]          volume_fraction;
  logic                volume_negative;
  logic signed [18:0]  volume_difference;
  logic signed [18:0]  volume_base;
  logic signed [18:0]  product_factor;
  logic [30:0]         product_addend;
  logic [1:0][30:0]    product_rows;
  logic [1:0][21:0]    product;
  logic                product_carry;
  logic [9:0]          low_sum;
  logic                product_negative;
  logic signed [30:0]  product_sum;
  logic signed [18:0]  volume_scaled;
  logic signed [18:0]  volume_signed;
  logic signed [17:0]  volume_step_early;
  logic [17:0]         inverse_early;
  logic [17:0]         inverse_first;
  logic [17:0]         inverse_held;

  function automatic logic [12:0] wrap_angle(input logic signed [14:0] angle);
    logic signed [14:0] wrapped;
    if (angle >= 15'sd7200) begin
      wrapped = angle - 15'sd7200;
    end else if (angle >= 15'sd0) begin
      wrapped = angle;
    end else if (angle >= -15'sd7200) begin
      wrapped = angle + 15'sd7200;
    end else begin
      wrapped = angle + 15'sd14400;
    end
    return wrapped[12:0];
  endfunction

  cte_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Find the local angle and the valve span of the slot
  always_ff @(posedge gated_clk) begin
    if (unburned_stage[0]) begin
      phase <= wrap_angle($signed({2'b00, step_angle}) - $signed({2'b00, firing_offset[slot_cylinder]}));
      span <= wrap_angle($signed({2'b00, valve_opening[slot_cylinder]}) - $signed({2'b00, valve_closing[slot_cylinder]}));
      closing <= valve_closing[slot_cylinder];
      sub_step <= slot_sub;
    end
  end

  // Decide between the live and the start-of-cycle word
  assign distance = wrap_angle($signed({2'b00, phase}) - $signed({2'b00, closing}));
  assign active_early = distance < span;

  // Fold the sub-step angle onto half a revolution
  assign crank_position = {phase, sub_step};
  assign cycle_position = (crank_position >= 16'd28800) ? crank_position - 16'd28800 : crank_position;
  assign falling = cycle_position >= 16'd14400;
  assign fold = falling ? 14'(16'd28800 - cycle_position) : cycle_position[13:0];

  always_ff @(posedge gated_clk) begin
    if (unburned_stage[1]) begin
      active <= active_early;
      negative <= falling;
      fold_register <= fold;
    end
  end

  // Scale the fold to table rows. The fold is at most 14400, so the row never passes 511.
  assign scaled = fold_register * 26'd4660;

  always_ff @(posedge gated_clk) begin
    if (unburned_stage[3]) begin
      row <= scaled[25:17];
      row_fraction <= scaled[16:8];
      row_negative <= negative;
    end
  end

  // Read row next in the slot's unburned cycle and the slot's row in its burned cycle. Row 0 follows
  // row 511, because dV is zero at 0 and at 180 degrees.
  assign table_enable = unburned_stage[4] | unburned_stage[5];
  assign table_addr = row_claim ? row : row + 9'd1;

  // Copy the enable and the row select without reset, to steer the address
  always_ff @(posedge clk) begin
    table_claim <= unburned_stage[3] | unburned_stage[4];
    row_claim <= unburned_stage[4];
  end

  always_ff @(posedge gated_clk) begin
    if (unburned_stage[5]) begin
      held_fraction <= row_fraction;
      held_negative <= row_negative;
    end
  end

  always_ff @(posedge gated_clk) begin
    table_word <= table_rdata;
  end

  // Keep the next row's volume step at the step's resolution (dV_word >> 6), with the slot's fraction
  // and sign
  always_ff @(posedge gated_clk) begin
    if (unburned_stage[7]) begin
      next_step <= $signed(table_word[23:6]);
      volume_fraction <= held_fraction;
      volume_negative <= held_negative;
    end
  end

  // Take the change of the volume step over the row when the row's word arrives in stage 8. This
  // register and the product registers below load in every cycle, since only the stage after their
  // load reads them.
  always_ff @(posedge gated_clk) begin
    volume_difference <= 19'(next_step) - 19'($signed(table_word[23:6]));
  end

  // One carry-save product serves both interpolations: the inverse volume from the row's word in
  // stage 8, and the volume step in stage 9, counted back from the next row as
  // next * 512 + difference * (fr9 - 512), which equals row * 512 + difference * fr9. Its
  // multiplier is the fraction with the sign bit set. On the falling half the base is lowered by
  // one, which takes 512 off the product sum, so that inverting the shifted sum negates the step.
  assign volume_base = 19'(next_step) - 19'(volume_negative);
  assign product_factor = unburned_stage[9] ? volume_difference : 19'($signed(table_word[39:24]));
  assign product_addend = unburned_stage[9] ? {{3{volume_base[18]}}, volume_base, 9'd0} : {2'd0, table_word[63:40], 5'd0};

  cte_carry_save #(
    .MULTIPLICAND_BITS(19),
    .MULTIPLIER_BITS(10),
    .PRODUCT_BITS(31)
  ) u_interpolation (
    .wide_factor(product_factor),
    .narrow_factor($signed({unburned_stage[9], volume_fraction})),
    .addend(product_addend),
    .sum(product_rows[0]),
    .carry(product_rows[1])
  );

  // Add the low nine bits of the pair at once, and keep only their carry with the upper bits
  assign low_sum = 10'(product_rows[0][8:0]) + 10'(product_rows[1][8:0]);

  always_ff @(posedge gated_clk) begin
    product[0] <= product_rows[0][30:9];
    product[1] <= product_rows[1][30:9];
    product_carry <= low_sum[9];
    product_negative <= volume_negative;
  end

  // Finish the product: the inverse volume in stage 9, whose addend carries the row base, and the
  // volume step in stage 10 with the sign of the half revolution
  assign product_sum = $signed({product[0] + product[1] + 22'(product_carry), 9'd0});

  always_comb begin
    if (product_sum < 31'sd0) begin
      inverse_early = 18'd0;
    end else if (product_sum[30:11] > 20'd262143) begin
      inverse_early = 18'h3FFFF;
    end else begin
      inverse_early = product_sum[28:11];
    end
  end

  assign volume_scaled = 19'(product_sum >>> 9);
  assign volume_signed = product_negative ? ~volume_scaled : volume_scaled;
  assign volume_step_early = (volume_signed > 19'sd131071) ? 18'sd131071 : 18'(volume_signed);

  // Hold the results until the integrator stages that use them
  always_ff @(posedge gated_clk) begin
    if (unburned_stage[9]) begin
      inverse_first <= inverse_early;
    end
    // The integrator takes the volume step only in stage 11, so loading it at stage 10 is in time
    if (unburned_stage[10]) begin
      volume_step <= volume_step_early;
    end
    if (unburned_stage[11]) begin
      inverse_held <= inverse_first;
    end
    if (unburned_stage[13]) begin
      inverse_volume <= inverse_held;
    end
  end

endmodule
